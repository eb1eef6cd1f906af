module qre_slice_response
  import qre_pkg::*;
#(
  parameter int RECALL_DEPTH = 16,
  parameter int HMSG_DEPTH = 8,
  parameter int COUNT_W = 4,
  parameter int TABLE_DEPTH = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             cstate,

  // device message queue head
  input  logic                   head_valid,
  input  logic                   head_marker,
  input  logic [3:0]             head_opcode,
  input  logic [8:0]             head_tag,
  input  logic [11:0]            head_dev_tag,
  input  logic [43:0]            head_line,
  input  logic [4:0]             head_stage,
  output logic                   head_pop,

  // set interlock
  input  logic [2:0]             flight_valid,
  input  logic [2:0][7:0]        flight_set,

  // tracker entry
  output logic [4:0]             entry_index,
  input  logic                   entry_valid,
  input  logic                   entry_open,
  input  logic                   entry_recall,
  input  logic [GEN_W-1:0]       entry_gen,
  input  logic [43:0]            entry_line,
  input  logic [1:0]             entry_way,
  input  logic [1:0]             entry_state,
  input  logic [11:0]            entry_host_tag,
  output logic                   close_valid,
  output logic [4:0]             close_index,
  output logic                   close_keep_way,
  output logic                   close_advance_gen,

  // filter write of a snoop response
  output logic                   response_load,
  input  logic                   response_pending,
  input  logic                   response_draining,
  input  logic [4:0]             response_close,
  input  logic                   response_keep,
  output logic [7:0]             response_set,
  output logic [1:0]             response_way,
  output logic [35:0]            response_tag,
  output logic [1:0]             response_state,
  output logic [4:0]             response_close_index,
  output logic                   response_keep_way,
  input  logic [3:0]             pinned_valid,
  input  logic [3:0][7:0]        pinned_set,
  input  logic [3:0][3:0]        pinned_ways,

  // host messages
  input  logic [COUNT_W-1:0]     hmsg_count,
  input  logic [COUNT_W-1:0]     hmsg_reserved,
  output logic                   hmsg_push,
  output logic [3:0]             hmsg_opcode,
  output logic [11:0]            hmsg_tag,
  output logic [43:0]            hmsg_line,
  output logic                   hmsg_data,
  output logic [4:0]             hmsg_stage,

  // staging lines on their way to the host
  input  logic                   wb_done_valid,
  input  logic [4:0]             wb_done_stage,
  input  logic [43:0]            request_line,
  output logic                   request_staged,
  input  logic [43:0]            replay_line,
  output logic                   replay_staged,
  output logic                   stage_open,

  // fail sweep
  output logic                   sweep_busy
);

  // message classes
  logic head_response;
  logic head_evict;
  logic head_data;
  logic head_shared;

  assign head_response = ~head_marker & ((head_opcode == OP_DRSP_I) | (head_opcode == OP_DRSP_S) | (head_opcode == OP_DRSP_I_D) | (head_opcode == OP_DRSP_S_D));
  assign head_evict = ~head_marker & ((head_opcode == OP_EVICT_CLEAN) | (head_opcode == OP_EVICT_DIRTY));
  assign head_data = (head_opcode == OP_DRSP_I_D) | (head_opcode == OP_DRSP_S_D);
  assign head_shared = (head_opcode == OP_DRSP_S) | (head_opcode == OP_DRSP_S_D);

  // staging table
  logic [TABLE_DEPTH-1:0]       table_valid;
  logic [4:0]                   table_stage [TABLE_DEPTH];
  logic [43:0]                  table_line [TABLE_DEPTH];
  logic [3:0]                   table_count;
  logic                         table_room;
  logic                         table_add;
  logic [TABLE_DEPTH-1:0]       table_first;
  logic [43:0]                  table_add_line;
  logic [TABLE_DEPTH-1:0]       table_clk;

  always_comb begin
    table_count = '0;
    for (int index = 0; index < TABLE_DEPTH; index++) begin
      table_count = table_count + 4'(table_valid[index]);
    end
  end

  assign table_room = table_count < 4'(TABLE_DEPTH);
  assign stage_open = |table_valid;

  always_comb begin
    request_staged = 1'b0;
    replay_staged = 1'b0;
    for (int index = 0; index < TABLE_DEPTH; index++) begin
      if (table_valid[index] & (table_line[index] == request_line)) begin
        request_staged = 1'b1;
      end
      if (table_valid[index] & (table_line[index] == replay_line)) begin
        replay_staged = 1'b1;
      end
    end
  end

  // lowest free slot
  always_comb begin
    logic found;
    found = 1'b0;
    table_first = '0;
    for (int index = 0; index < TABLE_DEPTH; index++) begin
      if (~table_valid[index] & ~found) begin
        table_first[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // fail sweep
  logic       failed_seen;
  logic       marker_seen;
  logic [2:0] drain;
  logic [4:0] sweep_ptr;
  logic       sweep_active;
  logic       sweep_step;
  logic       sweep_last;

  assign sweep_active = failed_seen & marker_seen & (drain == 3'd4);
  assign sweep_busy = failed_seen & marker_seen;
  assign sweep_last = sweep_ptr == 5'(RECALL_DEPTH - 1);
  assign entry_index = sweep_active ? sweep_ptr : head_tag[4:0];

  // entry of the head response
  logic       entry_match;
  logic [7:0] entry_set;
  logic       entry_blocked;
  logic       entry_pinned;
  logic       hmsg_room;

  assign entry_set = entry_line[7:0];
  assign entry_match = (head_tag[4:0] < 5'(RECALL_DEPTH)) & entry_valid & entry_open & (entry_gen == head_tag[8:5]);
  assign hmsg_room = (hmsg_count + hmsg_reserved + COUNT_W'(2)) <= COUNT_W'(HMSG_DEPTH);

  always_comb begin
    entry_blocked = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      if (flight_valid[stage] & (flight_set[stage] == entry_set)) begin
        entry_blocked = 1'b1;
      end
    end
    entry_pinned = 1'b0;
    for (int index = 0; index < 4; index++) begin
      logic [3:0] ways;
      ways = pinned_ways[index];
      if (pinned_valid[index] & (pinned_set[index] == entry_set) & ways[entry_way]) begin
        entry_pinned = 1'b1;
      end
    end
  end

  // head response
  logic response_ready;
  logic response_write_needed;
  logic response_done;
  logic discard_done;
  logic discard;

  assign discard = head_valid & head_response & ~entry_match;
  assign discard_done = ~sweep_active & discard & (~head_data | hmsg_room);
  assign response_ready = ~sweep_active & head_valid & head_response & entry_match & ~entry_blocked
                        & (hmsg_room | (entry_recall & ~head_data))
                        & (table_room | ~head_data);
  // a response that writes closes its entry when the write register drains; others close here,
  // but never in the cycle the write register closes one
  assign response_write_needed = ~entry_recall & ~entry_pinned;
  assign response_done = response_ready & (response_write_needed ? (~response_pending | response_draining) : ~response_draining);
  assign response_load = response_done & response_write_needed;

  assign response_set = entry_set;
  assign response_way = entry_way;
  assign response_tag = entry_line[43:8];
  assign response_state = head_shared ? FS_SHARED : FS_INVALID;
  assign response_close_index = entry_index;
  assign response_keep_way = head_shared;

  // sweep step
  logic sweep_open;
  logic sweep_answer;

  assign sweep_open = entry_valid & entry_open;
  assign sweep_answer = ~entry_recall | (entry_state == FS_EXCLUSIVE);
  assign sweep_step = sweep_active & ~response_pending & (~sweep_open | (~entry_blocked & (hmsg_room | ~sweep_answer)));

  // evictions leave the filter as it is, because an eviction can cross a later grant of the same line
  logic evict_dirty;
  logic evict_done;

  assign evict_dirty = head_opcode == OP_EVICT_DIRTY;
  assign evict_done = ~sweep_active & head_valid & head_evict & (~evict_dirty | (hmsg_room & table_room));

  assign head_pop = response_done
                  | discard_done
                  | evict_done
                  | (~sweep_active & head_valid & ~head_response & ~head_evict);

  // closes
  assign close_valid = response_draining | (response_done & ~response_write_needed) | (sweep_step & sweep_open);
  assign close_index = response_draining ? response_close : entry_index;
  assign close_keep_way = response_draining ? response_keep : (sweep_active & ~entry_recall);
  assign close_advance_gen = sweep_active;

  // host message
  always_comb begin
    hmsg_push = 1'b0;
    hmsg_opcode = OP_HMSG_DROP;
    hmsg_tag = entry_host_tag;
    hmsg_line = entry_line;
    hmsg_data = 1'b0;
    hmsg_stage = head_stage;
    if (sweep_active) begin
      hmsg_push = sweep_step & sweep_open & sweep_answer;
      if (entry_recall) begin
        hmsg_opcode = OP_HWB_POISON;
        hmsg_tag = '0;
      end else begin
        hmsg_opcode = (entry_state == FS_EXCLUSIVE) ? OP_HRSP_POISON : OP_HRSP_I;
      end
    end else if (discard_done) begin
      hmsg_push = head_data;
      hmsg_data = head_data;
    end else if (evict_done) begin
      hmsg_push = evict_dirty;
      hmsg_opcode = OP_HWB_DIRTY;
      hmsg_tag = head_dev_tag;
      hmsg_line = head_line;
      hmsg_data = 1'b1;
    end else begin
      hmsg_push = response_done & (~entry_recall | head_data);
      hmsg_data = head_data;
      if (entry_recall) begin
        hmsg_opcode = OP_HWB_DIRTY;
        hmsg_tag = {3'd0, entry_gen, entry_index};
      end else begin
        case (head_opcode)
          OP_DRSP_S: hmsg_opcode = OP_HRSP_S;
          OP_DRSP_I_D: hmsg_opcode = OP_HRSP_I_D;
          OP_DRSP_S_D: hmsg_opcode = OP_HRSP_S_D;
          default: hmsg_opcode = OP_HRSP_I;
        endcase
      end
    end
  end

  // staging table update
  assign table_add = (response_done & head_data) | (evict_done & evict_dirty);
  assign table_add_line = evict_done ? head_line : entry_line;

  for (genvar index = 0; index < TABLE_DEPTH; index++) begin : g_table
    logic add_here;

    assign add_here = table_add & table_first[index];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        table_valid[index] <= 1'b0;
      end else if (add_here) begin
        table_valid[index] <= 1'b1;
      end else if (wb_done_valid & (table_stage[index] == wb_done_stage)) begin
        table_valid[index] <= 1'b0;
      end
    end

    qre_clock_gate u_gate (
      .clk     (core_clk),
      .en      (add_here),
      .test_en (scan_en),
      .gclk    (table_clk[index])
    );

    logic [4:0]  stage_q;
    logic [43:0] line_q;

    always_ff @(posedge table_clk[index]) begin
      stage_q <= head_stage;
      line_q <= table_add_line;
    end

    assign table_stage[index] = stage_q;
    assign table_line[index] = line_q;
  end

  // fail sweep control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      failed_seen <= 1'b0;
      marker_seen <= 1'b0;
      drain <= '0;
      sweep_ptr <= '0;
    end else if (sweep_step & sweep_last) begin
      failed_seen <= 1'b0;
      marker_seen <= 1'b0;
      drain <= '0;
      sweep_ptr <= '0;
    end else begin
      if (cstate == CS_FAILED) begin
        failed_seen <= 1'b1;
      end
      if (head_valid & head_marker & ~sweep_active) begin
        marker_seen <= 1'b1;
      end
      if (failed_seen & (drain != 3'd4)) begin
        drain <= drain + 3'd1;
      end
      if (sweep_step) begin
        sweep_ptr <= sweep_ptr + 5'd1;
      end
    end
  end

endmodule

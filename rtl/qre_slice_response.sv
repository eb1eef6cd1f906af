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
  input  logic                   write_pending,
  output logic                   response_pending,
  output logic                   response_port,
  output logic [7:0]             response_set,
  output logic                   response_hmsg,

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
  output logic                   response_write,
  output logic [1:0]             response_way,
  output logic [35:0]            response_tag,
  output logic [1:0]             response_state,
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
  input  logic                   request_loading,
  input  logic [43:0]            request_incoming_line,
  input  logic [43:0]            request_line,
  output logic                   request_staged,
  input  logic                   replay_loading,
  input  logic [43:0]            replay_incoming_line,
  input  logic [43:0]            replay_line,
  output logic                   replay_staged,
  output logic                   stage_open,

  // fail sweep
  output logic                   sweep_busy
);

  // message classes
  logic head_response;
  logic head_evict;
  logic head_dirty;
  logic head_data;
  logic head_shared;

  assign head_response = ~head_marker & ((head_opcode == OP_DRSP_I) | (head_opcode == OP_DRSP_S) | (head_opcode == OP_DRSP_I_D) | (head_opcode == OP_DRSP_S_D));
  assign head_evict = ~head_marker & ((head_opcode == OP_EVICT_CLEAN) | (head_opcode == OP_EVICT_DIRTY));
  assign head_dirty = head_opcode == OP_EVICT_DIRTY;
  assign head_data = (head_opcode == OP_DRSP_I_D) | (head_opcode == OP_DRSP_S_D);
  assign head_shared = (head_opcode == OP_DRSP_S) | (head_opcode == OP_DRSP_S_D);

  // staging table
  logic [TABLE_DEPTH-1:0] table_valid;
  logic [43:0]            table_line [TABLE_DEPTH];
  logic [3:0]             table_count;
  logic                   table_add;
  logic [TABLE_DEPTH-1:0] table_first;
  logic [TABLE_DEPTH-1:0] table_clk;

  always_comb begin
    table_count = '0;
    for (int index = 0; index < TABLE_DEPTH; index++) begin
      table_count = table_count + 4'(table_valid[index]);
    end
  end

  assign stage_open = |table_valid;

  // lowest free slot
  always_comb begin
    for (int index = 0; index < TABLE_DEPTH; index++) begin
      logic below;
      below = 1'b0;
      for (int lower = 0; lower < TABLE_DEPTH; lower++) begin
        if (lower < index) begin
          below = below | ~table_valid[lower];
        end
      end
      table_first[index] = ~table_valid[index] & ~below;
    end
  end

  // head flags, registered; a line added at the last edge holds every head for a cycle
  function automatic logic staged(input logic [43:0] line);
    logic found;
    found = 1'b0;
    for (int index = 0; index < TABLE_DEPTH; index++) begin
      if (table_valid[index] & (table_line[index] == line)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic request_staged_next;
  logic replay_staged_next;
  logic request_staged_q;
  logic replay_staged_q;
  logic table_added_q;

  assign request_staged_next = request_loading ? staged(request_incoming_line) : staged(request_line);
  assign replay_staged_next = replay_loading ? staged(replay_incoming_line) : staged(replay_line);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_added_q <= 1'b0;
    end else begin
      table_added_q <= table_add;
    end
  end

  always_ff @(posedge core_clk) begin
    request_staged_q <= request_staged_next;
    replay_staged_q <= replay_staged_next;
  end

  assign request_staged = request_staged_q | table_added_q;
  assign replay_staged = replay_staged_q | table_added_q;

  // fail sweep state
  logic       failed_seen;
  logic       was_failed;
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
  logic       entry_pinned;

  assign entry_set = entry_line[7:0];
  assign entry_match = (6'(head_tag[4:0]) < 6'(RECALL_DEPTH)) & entry_valid & entry_open & (entry_gen == head_tag[8:5]);

  always_comb begin
    entry_pinned = 1'b0;
    for (int index = 0; index < 4; index++) begin
      logic [3:0] ways;
      ways = pinned_ways[index];
      if (pinned_valid[index] & (pinned_set[index] == entry_set) & ways[entry_way]) begin
        entry_pinned = 1'b1;
      end
    end
  end

  // Response register. A device message with an effect waits here. Lookups of its set wait behind
  // it, and it acts (filter write, tracker close, host message, staging line) only when no access
  // to its set is in issue, read or check, so those accesses never see half of it.
  logic        held_valid;
  logic        held_lock;
  logic [7:0]  held_set;
  logic        held_write;
  logic [1:0]  held_way;
  logic [35:0] held_tag;
  logic [1:0]  held_state;
  logic        held_close;
  logic [4:0]  held_entry;
  logic        held_keep;
  logic        held_advance;
  logic        held_hmsg;
  logic [3:0]  held_opcode;
  logic [11:0] held_host_tag;
  logic [43:0] held_line;
  logic        held_data;
  logic [4:0]  held_stage;
  logic        held_clk;
  logic        held_blocked;
  logic        held_drain;

  always_comb begin
    held_blocked = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      if (flight_valid[stage] & (flight_set[stage] == held_set)) begin
        held_blocked = 1'b1;
      end
    end
  end

  // A device message also waits while an earlier host message of its line still has data in staging,
  // so that its answer never passes that data. The flag is registered from the held line, so a message
  // waits at least one cycle after it is loaded, and a line added at the last edge holds it one more.
  logic held_staged;
  logic held_waits;

  assign held_drain = held_valid & ~(held_lock & held_blocked) & ~(held_write & write_pending) & ~(held_waits & held_staged);
  assign response_pending = held_valid & held_lock;

  // a held write keeps the port from lookups until it is done, so that the port does not wait for
  // the set compare; not while it waits for a staging line, which may take long
  assign response_port = held_valid & held_write & ~(held_waits & held_staged);
  assign response_set = held_set;
  assign response_hmsg = held_valid & held_hmsg;
  assign response_write = held_drain & held_write;
  assign response_way = held_way;
  assign response_tag = held_tag;
  assign response_state = held_state;

  // what the head or the sweep asks for
  logic        load_ready;
  logic        load;
  logic        load_lock;
  logic [7:0]  load_set;
  logic        load_write;
  logic        load_close;
  logic        load_advance;
  logic        load_keep;
  logic        load_hmsg;
  logic [3:0]  load_opcode;
  logic [11:0] load_host_tag;
  logic [43:0] load_line;
  logic        load_data;
  logic        skip;
  logic        room;
  logic        sweep_open;

  // rooms are checked for every load, whether or not the message needs them
  assign room = ((hmsg_count + hmsg_reserved + COUNT_W'(held_valid) + COUNT_W'(2)) <= COUNT_W'(HMSG_DEPTH))
              & ((table_count + 4'(held_valid)) < 4'(TABLE_DEPTH));
  assign sweep_open = entry_valid & entry_open;
  assign skip = head_marker | ~(head_response | (head_evict & head_dirty));

  always_comb begin
    load_lock = 1'b0;
    load_set = entry_set;
    load_write = 1'b0;
    load_close = 1'b0;
    load_advance = 1'b0;
    load_keep = ~entry_recall & head_shared & ~entry_pinned;
    load_hmsg = 1'b0;
    load_opcode = OP_HMSG_DROP;
    load_host_tag = entry_host_tag;
    load_line = entry_line;
    load_data = 1'b0;
    if (sweep_active) begin
      // an open entry is answered invalid or poisoned from the state kept in it
      load_lock = 1'b1;
      load_close = 1'b1;
      load_advance = 1'b1;
      load_keep = ~entry_recall;
      load_hmsg = ~entry_recall | (entry_state == FS_EXCLUSIVE);
      if (entry_recall) begin
        load_opcode = OP_HWB_POISON;
        load_host_tag = '0;
      end else begin
        load_opcode = (entry_state == FS_EXCLUSIVE) ? OP_HRSP_POISON : OP_HRSP_I;
      end
    end else if (head_response & entry_match) begin
      load_lock = 1'b1;
      load_write = ~entry_recall & ~entry_pinned;
      load_close = 1'b1;
      load_hmsg = ~entry_recall | head_data;
      load_data = head_data;
      if (entry_recall) begin
        load_opcode = OP_HWB_DIRTY;
        load_host_tag = {3'd0, entry_gen, entry_index};
      end else begin
        case (head_opcode)
          OP_DRSP_S: load_opcode = OP_HRSP_S;
          OP_DRSP_I_D: load_opcode = OP_HRSP_I_D;
          OP_DRSP_S_D: load_opcode = OP_HRSP_S_D;
          default: load_opcode = OP_HRSP_I;
        endcase
      end
    end else if (head_response) begin
      // a stale response only returns its staging line, if it has one
      load_hmsg = head_data;
      load_data = head_data;
    end else begin
      // dirty eviction; clean evictions leave the filter as it is, because an eviction can cross a
      // later grant of the same line
      load_lock = 1'b1;
      load_set = head_line[7:0];
      load_hmsg = 1'b1;
      load_opcode = OP_HWB_DIRTY;
      load_host_tag = head_dev_tag;
      load_line = head_line;
      load_data = 1'b1;
    end
  end

  // the sweep reads an entry only while the register is empty, since a draining register may be
  // closing that very entry
  assign load_ready = (~held_valid | held_drain) & room;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_staged <= 1'b0;
    end else begin
      held_staged <= (load ? (load_lock & ~sweep_active) : staged(held_line)) | table_add;
    end
  end
  assign sweep_step = sweep_active & (~sweep_open | (~held_valid & room));
  assign load = sweep_active ? (sweep_step & sweep_open) : (load_ready & head_valid & ~skip);
  assign head_pop = ~sweep_active & head_valid & (skip | load_ready);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else if (load) begin
      held_valid <= 1'b1;
    end else if (held_drain) begin
      held_valid <= 1'b0;
    end
  end

  qre_clock_gate u_held_gate (
    .clk     (core_clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_lock <= load_lock;
    held_waits <= load_lock & ~sweep_active;
    held_set <= load_set;
    held_write <= load_write;
    held_way <= entry_way;
    held_tag <= entry_line[43:8];
    held_state <= head_shared ? FS_SHARED : FS_INVALID;
    held_close <= load_close;
    held_advance <= load_advance;
    held_entry <= entry_index;
    held_keep <= load_keep;
    held_hmsg <= load_hmsg;
    held_opcode <= load_opcode;
    held_host_tag <= load_host_tag;
    held_line <= load_line;
    held_data <= load_data;
    held_stage <= head_stage;
  end

  // closes and host messages leave from the register
  assign close_valid = held_drain & held_close;
  assign close_index = held_entry;
  assign close_keep_way = held_keep;
  assign close_advance_gen = held_advance;

  assign hmsg_push = held_drain & held_hmsg;
  assign hmsg_opcode = held_opcode;
  assign hmsg_tag = held_host_tag;
  assign hmsg_line = held_line;
  assign hmsg_data = held_data;
  assign hmsg_stage = held_stage;

  // staging table update
  assign table_add = held_drain & held_lock & held_data;


  for (genvar index = 0; index < TABLE_DEPTH; index++) begin : g_table
    logic        add_here;
    logic [4:0]  stage_q;
    logic [43:0] line_q;

    assign add_here = table_add & table_first[index];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        table_valid[index] <= 1'b0;
      end else if (add_here) begin
        table_valid[index] <= 1'b1;
      end else if (wb_done_valid & (stage_q == wb_done_stage)) begin
        table_valid[index] <= 1'b0;
      end
    end

    qre_clock_gate u_gate (
      .clk     (core_clk),
      .en      (add_here),
      .test_en (scan_en),
      .gclk    (table_clk[index])
    );

    always_ff @(posedge table_clk[index]) begin
      stage_q <= held_stage;
      line_q <= held_line;
    end

    assign table_line[index] = line_q;
  end

  // fail sweep control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      failed_seen <= 1'b0;
      was_failed <= 1'b0;
      marker_seen <= 1'b0;
      drain <= '0;
      sweep_ptr <= '0;
    end else begin
      was_failed <= cstate == CS_FAILED;
      if (sweep_step & sweep_last) begin
        failed_seen <= 1'b0;
        marker_seen <= 1'b0;
        drain <= '0;
        sweep_ptr <= '0;
      end else begin
        if ((cstate == CS_FAILED) & ~was_failed) begin
          failed_seen <= 1'b1;
        end
        if (~sweep_active & head_valid & head_marker) begin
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
  end

endmodule

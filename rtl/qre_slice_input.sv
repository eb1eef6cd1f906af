module qre_slice_input
  import qre_pkg::*;
#(
  parameter int REQ_DEPTH = 8,
  parameter int REPLAY_DEPTH = 2,
  parameter int DMSG_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        init_busy,

  // west ports
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_hdr,
  input  logic        rpl_valid,
  output logic        rpl_ready,
  input  logic [95:0] rpl_hdr,
  input  logic        dmsg_valid,
  output logic        dmsg_ready,
  input  logic        dmsg_marker,
  input  logic [3:0]  dmsg_opcode,
  input  logic [8:0]  dmsg_tag,
  input  logic [11:0] dmsg_dev_tag,
  input  logic [45:2] dmsg_line,
  input  logic [4:0]  dmsg_stage,
  input  logic [2:0]  cstate,
  input  logic        wb_done_valid,
  input  logic [4:0]  wb_done_stage,
  input  logic        inject_arm,
  input  logic [5:0]  inject_bit0,
  input  logic [5:0]  inject_bit1,
  input  logic        inject_double,

  // queue heads, and the heads after this edge
  output logic        head_req_valid,
  output logic [95:0] head_req_hdr,
  input  logic        head_req_pop,
  output logic        req_loading,
  output logic [43:0] req_incoming_line,
  output logic        head_rpl_valid,
  output logic [95:0] head_rpl_hdr,
  input  logic        head_rpl_pop,
  output logic        rpl_loading,
  output logic [43:0] rpl_incoming_line,
  output logic        head_dmsg_valid,
  output logic        head_dmsg_marker,
  output logic [3:0]  head_dmsg_opcode,
  output logic [8:0]  head_dmsg_tag,
  output logic [11:0] head_dmsg_dev_tag,
  output logic [43:0] head_dmsg_line,
  output logic [4:0]  head_dmsg_stage,
  input  logic        head_dmsg_pop,

  // registered side inputs
  output logic [2:0]  cstate_q,
  output logic        wb_done_valid_q,
  output logic [4:0]  wb_done_stage_q,
  output logic        inject_arm_q,
  output logic [5:0]  inject_bit0_q,
  output logic [5:0]  inject_bit1_q,
  output logic        inject_double_q
);

  localparam int REQ_COUNT_W = $clog2(REQ_DEPTH + 1);
  localparam int REPLAY_COUNT_W = $clog2(REPLAY_DEPTH + 1);
  localparam int DMSG_COUNT_W = $clog2(DMSG_DEPTH + 1);
  localparam int DMSG_W = 75;

  logic                      req_push;
  logic [REQ_COUNT_W-1:0]    req_count;
  logic [REQ_COUNT_W-1:0]    req_count_next;
  logic                      rpl_push;
  logic [REPLAY_COUNT_W-1:0] rpl_count;
  logic [REPLAY_COUNT_W-1:0] rpl_count_next;
  logic                      dmsg_push;
  logic [DMSG_COUNT_W-1:0]   dmsg_count;
  logic [DMSG_COUNT_W-1:0]   dmsg_count_next;
  logic [DMSG_W-1:0]         dmsg_word;
  logic [DMSG_W-1:0]         dmsg_head;
  // only the line of an incoming head is used
  // verilator lint_off UNUSEDSIGNAL
  logic [95:0]               req_incoming;
  logic [95:0]               rpl_incoming;
  // verilator lint_on UNUSEDSIGNAL

  // host requests
  assign req_push = req_valid & req_ready;
  assign req_count_next = req_count + REQ_COUNT_W'(req_push) - REQ_COUNT_W'(head_req_pop);

  qre_slice_head_fifo #(
    .WIDTH   (96),
    .DEPTH   (REQ_DEPTH),
    .COUNT_W (REQ_COUNT_W)
  ) u_req_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (req_push),
    .push_data  (req_hdr),
    .pop        (head_req_pop),
    .head_valid (head_req_valid),
    .head       (head_req_hdr),
    .loading    (req_loading),
    .incoming   (req_incoming),
    .count      (req_count)
  );

  assign req_incoming_line = req_incoming[61:18];

  // replays
  assign rpl_push = rpl_valid & rpl_ready;
  assign rpl_count_next = rpl_count + REPLAY_COUNT_W'(rpl_push) - REPLAY_COUNT_W'(head_rpl_pop);

  qre_slice_head_fifo #(
    .WIDTH   (96),
    .DEPTH   (REPLAY_DEPTH),
    .COUNT_W (REPLAY_COUNT_W)
  ) u_replay_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (rpl_push),
    .push_data  (rpl_hdr),
    .pop        (head_rpl_pop),
    .head_valid (head_rpl_valid),
    .head       (head_rpl_hdr),
    .loading    (rpl_loading),
    .incoming   (rpl_incoming),
    .count      (rpl_count)
  );

  assign rpl_incoming_line = rpl_incoming[61:18];

  // device messages
  assign dmsg_push = dmsg_valid & dmsg_ready;
  assign dmsg_count_next = dmsg_count + DMSG_COUNT_W'(dmsg_push) - DMSG_COUNT_W'(head_dmsg_pop);
  assign dmsg_word = {dmsg_marker, dmsg_opcode, dmsg_tag, dmsg_dev_tag, dmsg_line, dmsg_stage};

  qre_slice_out_fifo #(
    .WIDTH   (DMSG_W),
    .DEPTH   (DMSG_DEPTH),
    .COUNT_W (DMSG_COUNT_W)
  ) u_dmsg_queue (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push             (dmsg_push),
    .push_data        (dmsg_word),
    .push_second      (1'b0),
    .push_second_data ({DMSG_W{1'b0}}),
    .out_valid        (head_dmsg_valid),
    .out_data         (dmsg_head),
    .out_ready        (head_dmsg_pop),
    .count            (dmsg_count)
  );

  assign head_dmsg_marker = dmsg_head[74];
  assign head_dmsg_opcode = dmsg_head[73:70];
  assign head_dmsg_tag = dmsg_head[69:61];
  assign head_dmsg_dev_tag = dmsg_head[60:49];
  assign head_dmsg_line = dmsg_head[48:5];
  assign head_dmsg_stage = dmsg_head[4:0];

  // ready flags leave from flops and stay low during init
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_ready <= 1'b0;
      rpl_ready <= 1'b0;
      dmsg_ready <= 1'b0;
    end else begin
      req_ready <= ~init_busy & (req_count_next < REQ_COUNT_W'(REQ_DEPTH));
      rpl_ready <= ~init_busy & (rpl_count_next < REPLAY_COUNT_W'(REPLAY_DEPTH));
      dmsg_ready <= ~init_busy & (dmsg_count_next < DMSG_COUNT_W'(DMSG_DEPTH));
    end
  end

  // side inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cstate_q <= CS_QUIESCED;
      wb_done_valid_q <= 1'b0;
      inject_arm_q <= 1'b0;
    end else begin
      cstate_q <= cstate;
      wb_done_valid_q <= wb_done_valid;
      inject_arm_q <= inject_arm;
    end
  end

  always_ff @(posedge core_clk) begin
    wb_done_stage_q <= wb_done_stage;
    inject_bit0_q <= inject_bit0;
    inject_bit1_q <= inject_bit1;
    inject_double_q <= inject_double;
  end

endmodule

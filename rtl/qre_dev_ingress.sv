module qre_dev_ingress
  import qre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             port_enable,
  input  logic             discard,
  input  logic             blocked,
  input  logic             staging_flush,
  input  logic             fail_entry,

  // east port
  input  logic             dev_d2h_rsp_valid,
  output logic             dev_d2h_rsp_ready,
  input  logic [63:0]      dev_d2h_rsp_hdr,
  input  logic             dev_d2h_data_valid,
  output logic             dev_d2h_data_ready,
  input  logic [11:0]      dev_d2h_data_tag,
  input  logic             dev_d2h_data_beat,
  input  logic             dev_d2h_data_poison,
  input  logic [255:0]     dev_d2h_data_payload,
  input  logic             dev_fatal,

  // beats to staging
  output logic             beat_accept,
  input  logic             room,
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [269:0]     beat_word,

  // line paired with a message that carries data
  input  logic             pair_valid,
  input  logic [4:0]       pair_line,
  input  logic [11:0]      pair_tag,
  output logic             pair_pop,
  output logic [2:0]       pair_tag_high,

  // to the slices
  output logic [3:0]       dmsg_valid,
  input  logic [3:0]       dmsg_ready,
  output logic [3:0]       dmsg_marker,
  output logic [3:0][3:0]  dmsg_opcode,
  output logic [3:0][8:0]  dmsg_tag,
  output logic [3:0][11:0] dmsg_dev_tag,
  output logic [3:0][45:0] dmsg_line,
  output logic [3:0][4:0]  dmsg_stage,

  // containment
  output logic             fatal,
  output logic             rsp_taken,
  output logic [15:0]      rsp_taken_hdr,
  output logic             line_taken,
  output logic [11:0]      line_taken_tag,
  output logic             rsp_held,
  output logic             data_held,
  output logic             protocol_error
);

  logic        east_valid;
  logic        east_ready;
  logic [63:0] east_hdr;
  logic        head_valid;
  logic        head_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] head_hdr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  head_opcode;
  logic [11:0] head_tag;
  logic [45:0] head_line;
  logic        known;
  logic        with_data;
  logic        eviction;
  logic [1:0]  target;
  logic        line_ready;
  logic        tag_match;
  logic        pass;
  logic        malformed;
  logic [3:0]  lane_ready;
  logic [3:0]  marker_pending;

  // port registers, emptied while the device is cut off
  qre_skid #(
    .WIDTH (64),
    .GATED (1'b1)
  ) u_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (discard),
    .in_allow  (port_enable),
    .in_valid  (dev_d2h_rsp_valid & ~blocked),
    .in_ready  (dev_d2h_rsp_ready),
    .in_data   (dev_d2h_rsp_hdr),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  (east_hdr)
  );

  // second register at the west end of the channel, beside staging and the slices' inputs
  qre_stage #(
    .WIDTH (64),
    .GATED (1'b1)
  ) u_rsp_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (discard),
    .in_valid  (east_valid),
    .in_ready  (east_ready),
    .in_data   (east_hdr),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_hdr)
  );

  // staging counts a beat from its transfer here
  qre_skid #(
    .WIDTH (270),
    .GATED (1'b1)
  ) u_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .flush     (discard),
    .in_allow  (port_enable & room),
    .in_valid  (dev_d2h_data_valid & ~blocked),
    .in_ready  (dev_d2h_data_ready),
    .in_data   ({dev_d2h_data_tag, dev_d2h_data_beat, dev_d2h_data_poison, dev_d2h_data_payload}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_word)
  );

  assign beat_accept = dev_d2h_data_valid & dev_d2h_data_ready & ~blocked;

  // transfers at the port for the completion timer. Each register loads only from the
  // port and feeds one register in the timer, so it is placed among the port registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fatal <= 1'b0;
      rsp_taken <= 1'b0;
      line_taken <= 1'b0;
    end else begin
      fatal <= dev_fatal;
      rsp_taken <= dev_d2h_rsp_valid & dev_d2h_rsp_ready & ~blocked;
      line_taken <= dev_d2h_data_valid & dev_d2h_data_ready & ~blocked & dev_d2h_data_beat;
    end
  end

  always_ff @(posedge clk) begin
    rsp_taken_hdr <= dev_d2h_rsp_hdr[15:0];
    line_taken_tag <= dev_d2h_data_tag;
  end

  // decode the oldest message
  assign head_opcode = head_hdr[3:0];
  assign head_tag = head_hdr[15:4];
  assign head_line = head_hdr[61:16];

  always_comb begin
    known = 1'b1;
    with_data = 1'b0;
    eviction = 1'b0;
    case (head_opcode)
      OP_DRSP_I: known = ~head_tag[11];
      OP_DRSP_S: known = ~head_tag[11];
      OP_DRSP_I_D: with_data = 1'b1;
      OP_DRSP_S_D: with_data = 1'b1;
      OP_EVICT_CLEAN: eviction = 1'b1;
      OP_EVICT_DIRTY: begin
        eviction = 1'b1;
        with_data = 1'b1;
      end
      default: known = 1'b0;
    endcase
    if (with_data & ~eviction) begin
      known = ~head_tag[11];
    end
  end

  // responses go to the slice in their tag, evictions to the slice of their line
  assign target = eviction ? head_line[1:0] : head_tag[10:9];
  assign tag_match = pair_tag == head_tag;
  assign line_ready = ~with_data | (pair_valid & tag_match);

  // a message that carries data passes only with its line complete in staging. Messages
  // pass until the edge that enters a blocked state; the port registers are emptied there.
  assign pass = head_valid & ~blocked & ~staging_flush & known & line_ready & lane_ready[target] & ~marker_pending[target];
  assign malformed = head_valid & ~blocked & (~known | (with_data & pair_valid & ~tag_match));
  assign head_ready = pass;
  assign pair_pop = pass & with_data;
  assign pair_tag_high = head_tag[11:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= malformed;
    end
  end

  // a channel held low by the engine, not by what the device still owes. The head message
  // waiting for its line holds dev_d2h_rsp_ready low on the device's account, and so does a
  // complete line in staging whose message has not arrived for dev_d2h_data_ready.
  logic line_owed;
  logic message_owed;

  assign line_owed = head_valid & with_data & ~pair_valid;
  assign message_owed = pair_valid & ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      rsp_held <= ~dev_d2h_rsp_ready & ~line_owed;
      data_held <= ~dev_d2h_data_ready & ~message_owed;
    end
  end

  // per-slice message registers; the fail marker follows the last message passed
  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    logic        lane_valid;
    logic        marker_push;
    logic [76:0] lane_word;

    assign marker_push = marker_pending[slice];
    assign lane_valid = marker_push | (pass & (target == 2'(slice)));
    assign lane_word = marker_push ? {1'b1, 76'd0} : {1'b0, head_opcode, head_tag[8:0], head_tag, head_line, pair_line};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        marker_pending[slice] <= 1'b0;
      end else if (fail_entry) begin
        marker_pending[slice] <= 1'b1;
      end else if (lane_ready[slice]) begin
        marker_pending[slice] <= 1'b0;
      end
    end

    qre_stage #(
      .WIDTH (77),
      .GATED (1'b1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .flush     (1'b0),
      .in_valid  (lane_valid),
      .in_ready  (lane_ready[slice]),
      .in_data   (lane_word),
      .out_valid (dmsg_valid[slice]),
      .out_ready (dmsg_ready[slice]),
      .out_data  ({dmsg_marker[slice], dmsg_opcode[slice], dmsg_tag[slice], dmsg_dev_tag[slice], dmsg_line[slice], dmsg_stage[slice]})
    );
  end

endmodule

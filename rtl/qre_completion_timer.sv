module qre_completion_timer
  import qre_pkg::*;
#(
  parameter int RECALL_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // east port transfers, registered at the port
  input  logic        sent,
  input  logic [10:0] sent_tag,
  input  logic        answered,
  input  logic [10:0] answered_tag,
  input  logic        rsp_ready,

  input  logic        blocked,
  input  logic [19:0] timeout,
  output logic        expired
);

  localparam int ENTRIES = 4 * RECALL_DEPTH;
  localparam int INDEX_W = $clog2(RECALL_DEPTH);

  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] late;

  // tag: [10:9] slice, [8:5] generation, [4:0] tracker entry
  logic                 sent_known;
  logic                 answered_known;
  logic [INDEX_W+1:0]   sent_slot;
  logic [INDEX_W+1:0]   answered_slot;

  assign sent_known = sent & (5'(sent_tag[4:0]) < 5'(RECALL_DEPTH));
  assign answered_known = answered & (5'(answered_tag[4:0]) < 5'(RECALL_DEPTH));
  assign sent_slot = {sent_tag[10:9], sent_tag[INDEX_W-1:0]};
  assign answered_slot = {answered_tag[10:9], answered_tag[INDEX_W-1:0]};

  // One count for each device transaction, from its transfer on dev_h2d_req to the
  // transfer of its response. A cycle in which the engine holds dev_d2h_rsp_ready low
  // is not counted, because the response may be waiting on the engine then.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [GEN_W-1:0] gen;
    logic [19:0]      count;
    logic             start;
    logic             stop;

    assign start = sent_known & (sent_slot == (INDEX_W + 2)'(entry));
    assign stop = answered_known & (answered_slot == (INDEX_W + 2)'(entry)) & (answered_tag[8:5] == gen);

    always_ff @(posedge clk) begin
      if (!rst_n | blocked) begin
        waiting[entry] <= 1'b0;
      end else if (start) begin
        waiting[entry] <= 1'b1;
      end else if (stop) begin
        waiting[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        gen <= sent_tag[8:5];
        count <= 20'd0;
      end else if (waiting[entry] & rsp_ready & (count != 20'hfffff)) begin
        count <= count + 20'd1;
      end
    end

    assign late[entry] = waiting[entry] & (count >= timeout);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired <= 1'b0;
    end else begin
      expired <= ~blocked & (timeout != 20'd0) & (|late);
    end
  end

endmodule

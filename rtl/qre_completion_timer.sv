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
  input  logic        rsp_taken,
  input  logic [15:0] rsp_taken_hdr,
  input  logic        line_taken,
  input  logic [11:0] line_taken_tag,
  input  logic        rsp_held,
  input  logic        data_held,

  input  logic        blocked,
  input  logic [19:0] timeout,
  output logic        expired
);

  localparam int ENTRIES = 4 * RECALL_DEPTH;
  localparam int INDEX_W = $clog2(RECALL_DEPTH);

  // second register of each port event, beside the counts
  logic        start_valid;
  logic [10:0] start_tag;
  logic        rsp_valid;
  logic [15:0] rsp_hdr;
  logic        line_valid;
  logic [11:0] line_tag;
  logic        rsp_wait;
  logic        data_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      rsp_valid <= 1'b0;
      line_valid <= 1'b0;
      rsp_wait <= 1'b0;
      data_wait <= 1'b0;
    end else begin
      start_valid <= sent;
      rsp_valid <= rsp_taken;
      line_valid <= line_taken;
      rsp_wait <= rsp_held;
      data_wait <= data_held;
    end
  end

  always_ff @(posedge clk) begin
    start_tag <= sent_tag;
    rsp_hdr <= rsp_taken_hdr;
    line_tag <= line_taken_tag;
  end

  // tag: [11] set on evictions, [10:9] slice, [8:5] generation, [4:0] tracker entry
  logic [3:0]         rsp_opcode;
  logic [11:0]        rsp_tag;
  logic               response;
  logic               response_data;
  logic               start_known;
  logic               rsp_known;
  logic               line_known;
  logic [INDEX_W+1:0] start_slot;
  logic [INDEX_W+1:0] rsp_slot;
  logic [INDEX_W+1:0] line_slot;

  assign rsp_opcode = rsp_hdr[3:0];
  assign rsp_tag = rsp_hdr[15:4];
  assign response_data = (rsp_opcode == OP_DRSP_I_D) | (rsp_opcode == OP_DRSP_S_D);
  assign response = (rsp_opcode == OP_DRSP_I) | (rsp_opcode == OP_DRSP_S) | response_data;

  assign start_known = start_valid & (5'(start_tag[4:0]) < 5'(RECALL_DEPTH));
  assign rsp_known = rsp_valid & response & ~rsp_tag[11] & (5'(rsp_tag[4:0]) < 5'(RECALL_DEPTH));
  assign line_known = line_valid & ~line_tag[11] & (5'(line_tag[4:0]) < 5'(RECALL_DEPTH));
  assign start_slot = {start_tag[10:9], start_tag[INDEX_W-1:0]};
  assign rsp_slot = {rsp_tag[10:9], rsp_tag[INDEX_W-1:0]};
  assign line_slot = {line_tag[10:9], line_tag[INDEX_W-1:0]};

  logic [ENTRIES-1:0] late;

  // One count for each device transaction, from its transfer on dev_h2d_req for as long
  // as the device owes it its response or, for a response with data, the response's line.
  // A cycle in which the engine holds a channel that the device may need is not counted.
  // The order between a response and its line is free, so while the response is owed
  // both channels count unless the line has already been taken.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [GEN_W-1:0] gen;
    logic [19:0]      count;
    logic             owes_response;
    logic             owes_line;
    logic             line_in;
    logic             start;
    logic             response_in;
    logic             line_done;
    logic             counting;

    assign start = start_known & (start_slot == (INDEX_W + 2)'(entry));
    assign response_in = rsp_known & (rsp_slot == (INDEX_W + 2)'(entry)) & (rsp_tag[8:5] == gen) & owes_response;
    assign line_done = line_known & (line_slot == (INDEX_W + 2)'(entry)) & (line_tag[8:5] == gen);

    always_ff @(posedge clk) begin
      if (!rst_n | blocked) begin
        owes_response <= 1'b0;
        owes_line <= 1'b0;
        line_in <= 1'b0;
      end else if (start) begin
        owes_response <= 1'b1;
        owes_line <= 1'b0;
        line_in <= 1'b0;
      end else begin
        if (response_in) begin
          owes_response <= 1'b0;
          owes_line <= response_data & ~line_in & ~line_done;
        end else if (line_done) begin
          owes_line <= 1'b0;
          line_in <= owes_response;
        end
      end
    end

    always_comb begin
      if (owes_line) begin
        counting = ~data_wait;
      end else if (line_in) begin
        counting = owes_response & ~rsp_wait;
      end else begin
        counting = owes_response & ~rsp_wait & ~data_wait;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        gen <= start_tag[8:5];
        count <= 20'd0;
      end else if (counting & (count != 20'hfffff)) begin
        count <= count + 20'd1;
      end
    end

    assign late[entry] = (owes_response | owes_line) & (count >= timeout);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expired <= 1'b0;
    end else begin
      expired <= ~blocked & (timeout != 20'd0) & (|late);
    end
  end

endmodule

module qre_slice_out_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               push_second,
  input  logic [WIDTH-1:0]   push_second_data,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  input  logic               out_ready,
  output logic [COUNT_W-1:0] count
);

  logic               take;
  logic               out_free;
  logic               backing_busy;
  logic               bypass;
  logic               out_load;
  logic               out_clk;
  logic [WIDTH-1:0]   out_next;
  logic               backing_push;
  logic [WIDTH-1:0]   backing_push_data;
  logic               backing_push_second;
  logic               backing_pop;
  logic [WIDTH-1:0]   backing_head;
  logic [COUNT_W-1:0] backing_count;

  assign take = out_valid & out_ready;
  assign out_free = ~out_valid | take;
  assign backing_busy = backing_count != '0;
  assign bypass = out_free & ~backing_busy & (push | push_second);
  assign out_load = out_free & (backing_busy | push | push_second);
  assign backing_pop = out_free & backing_busy;

  // the older backing entry goes out first, else the new push passes straight to the register
  assign out_next = backing_busy ? backing_head : (push ? push_data : push_second_data);

  assign backing_push = bypass ? (push & push_second) : push;
  assign backing_push_data = bypass ? push_second_data : push_data;
  assign backing_push_second = bypass ? 1'b0 : push_second;

  qre_slice_fifo #(
    .WIDTH   (WIDTH),
    .DEPTH   (DEPTH - 1),
    .COUNT_W (COUNT_W)
  ) u_backing (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (backing_push),
    .push_data        (backing_push_data),
    .push_second      (backing_push_second),
    .push_second_data (push_second_data),
    .pop              (backing_pop),
    .head             (backing_head),
    .count            (backing_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (take) begin
      out_valid <= 1'b0;
    end
  end

  qre_clock_gate u_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_next;
  end

  assign count = backing_count + COUNT_W'(out_valid);

endmodule

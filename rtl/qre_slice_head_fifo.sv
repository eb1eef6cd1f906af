module qre_slice_head_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head,
  output logic               loading,
  output logic [WIDTH-1:0]   incoming,
  output logic [COUNT_W-1:0] count
);

  logic               head_free;
  logic               backing_busy;
  logic               head_load;
  logic               head_clk;
  logic               backing_push;
  logic               backing_pop;
  logic [WIDTH-1:0]   backing_head;
  logic [WIDTH-1:0]   head_in;
  logic [COUNT_W-1:0] backing_count;
  logic               next_valid;

  assign head_free = ~head_valid | pop;
  assign backing_busy = backing_count != '0;
  assign head_load = head_free & (backing_busy | push);
  assign backing_pop = head_free & backing_busy;
  assign backing_push = push & (backing_busy | ~head_free);

  // an empty queue passes the new entry straight to the head
  assign head_in = backing_busy ? backing_head : push_data;

  qre_slice_fifo #(
    .WIDTH   (WIDTH),
    .DEPTH   (DEPTH - 1),
    .COUNT_W (COUNT_W)
  ) u_backing (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (backing_push),
    .push_data        (push_data),
    .push_second      (1'b0),
    .push_second_data ({WIDTH{1'b0}}),
    .pop              (backing_pop),
    .head             (backing_head),
    .count            (backing_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= next_valid;
    end
  end

  qre_clock_gate u_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_in;
  end

  // the head after this edge comes from here when loading is high
  assign next_valid = head_load | (head_valid & ~pop);
  assign loading = head_load;
  assign incoming = head_in;
  assign count = backing_count + COUNT_W'(head_valid);

endmodule

module qre_slice_fifo #(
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
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_ptr_next;
  logic [PTR_W-1:0] write_ptr_second;
  logic [WIDTH-1:0] store [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_second;
  logic [DEPTH-1:0] entry_clk;
  logic             push_any;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + PTR_W'(1);
  endfunction

  assign push_any = push | push_second;

  // the pop arrives late, so both counts are formed before it selects
  logic [COUNT_W-1:0] count_more;
  logic [COUNT_W-1:0] count_less;

  assign count_more = count + COUNT_W'(push) + COUNT_W'(push_second);
  assign count_less = count_more - COUNT_W'(1);
  assign write_ptr_second = push ? advance(write_ptr) : write_ptr;
  assign write_ptr_next = (push & push_second) ? advance(write_ptr_second) : (push_any ? advance(write_ptr) : write_ptr);

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      write_ptr <= write_ptr_next;
      count <= pop ? count_less : count_more;
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_load[index] = push & (write_ptr == PTR_W'(index));
    assign entry_second[index] = push_second & (write_ptr_second == PTR_W'(index));

    qre_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[index] | entry_second[index]),
      .test_en (scan_en),
      .gclk    (entry_clk[index])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[index]) begin
      word <= entry_second[index] ? push_second_data : push_data;
    end

    assign store[index] = word;
  end

  assign head = store[read_ptr];

endmodule

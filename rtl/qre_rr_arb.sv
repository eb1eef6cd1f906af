module qre_rr_arb #(
  parameter int N = 4,
  parameter int INDEX_W = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [N-1:0]       request,
  input  logic               advance,
  output logic               grant_valid,
  output logic [INDEX_W-1:0] grant_index
);

  logic [INDEX_W-1:0] last;

  // first requester after the last one granted
  always_comb begin
    grant_valid = 1'b0;
    grant_index = '0;
    for (int offset = N; offset >= 1; offset--) begin
      if (request[(int'(last) + offset) % N]) begin
        grant_valid = 1'b1;
        grant_index = INDEX_W'((int'(last) + offset) % N);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_W'(N - 1);
    end else if (advance & grant_valid) begin
      last <= grant_index;
    end
  end

endmodule

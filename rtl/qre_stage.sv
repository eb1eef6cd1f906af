module qre_stage #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic load;

  // one entry; the receiver's ready is a flop, so it is used here directly
  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  // payload
  if (GATED) begin : g_gated
    logic data_clk;

    qre_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (load) begin
        out_data <= in_data;
      end
    end
  end

endmodule

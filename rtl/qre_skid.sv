module qre_skid #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             flush,
  input  logic             in_allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             out_free;
  logic             out_load;
  logic             out_valid_next;
  logic             last_full_next;
  logic [WIDTH-1:0] out_data_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_free = ~out_valid | pop;

  // in_ready is low while the last entry is full, so push and skid_valid never meet
  assign out_load = out_free & (skid_valid | push);
  assign out_data_next = skid_valid ? skid_data : in_data;
  assign out_valid_next = ~flush & (~out_free | skid_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      in_ready <= in_allow & ~last_full_next;
    end
  end

  // second entry
  if (DEPTH > 1) begin : g_skid
    logic skid_load;
    logic skid_valid_next;

    assign skid_load = push & ~out_free;
    assign skid_valid_next = ~flush & (skid_load | (skid_valid & ~out_free));
    assign last_full_next = skid_valid_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid_next;
      end
    end

    if (GATED) begin : g_gated
      logic skid_clk;

      qre_clock_gate u_skid_gate (
        .clk     (clk),
        .en      (skid_load),
        .test_en (test_en),
        .gclk    (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (skid_load) begin
          skid_data <= in_data;
        end
      end
    end
  end else begin : g_single
    // one entry takes a transfer every other cycle at most
    assign skid_valid = 1'b0;
    assign skid_data = '0;
    assign last_full_next = out_valid_next;
  end

  // output entry
  if (GATED) begin : g_gated
    logic out_clk;

    qre_clock_gate u_out_gate (
      .clk     (clk),
      .en      (out_load),
      .test_en (test_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= out_data_next;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= out_data_next;
      end
    end
  end

endmodule

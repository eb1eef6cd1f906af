module qre_secded_decode (
  input  logic [63:0] word,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [447:0] check_rows();
    logic [447:0] rows;
    int column;
    int weight;
    rows = '0;
    column = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int row = 0; row < 8; row++) begin
        weight = weight + ((value >> row) & 1);
      end
      if (weight == 3 && column < 56) begin
        for (int row = 0; row < 8; row++) begin
          rows[row * 56 + column] = ((value >> row) & 1) != 0;
        end
        column = column + 1;
      end
    end
    return rows;
  endfunction

  localparam logic [447:0] ROWS = check_rows();

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [55:0] flip;
  logic        check_bit_error;

  qre_secded_encode u_encode (
    .data  (word[55:0]),
    .check (expected)
  );

  assign syndrome = expected ^ word[63:56];

  // data bit errors
  always_comb begin
    for (int column = 0; column < 56; column++) begin
      flip[column] = 1'b1;
      for (int row = 0; row < 8; row++) begin
        if (syndrome[row] != ROWS[row * 56 + column]) begin
          flip[column] = 1'b0;
        end
      end
    end
  end

  // check bit errors have a weight-1 syndrome
  always_comb begin
    check_bit_error = 1'b0;
    for (int row = 0; row < 8; row++) begin
      if (syndrome == (8'd1 << row)) begin
        check_bit_error = 1'b1;
      end
    end
  end

  assign data = word[55:0] ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule

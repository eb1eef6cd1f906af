module qre_secded_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // hsiao code: every data bit has its own weight-3 column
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

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROWS[row * 56 +: 56]);
    end
  end

endmodule

module joiner_secded13_encode (
  input  logic [12:0] data,
  output logic [5:0]  check
);

  // hsiao code of 13 of the 20 weight-3 columns, rows of weight 6 or 7, row 5 first
  localparam logic [6 * 13 - 1:0] ROW_MASK = {
    13'h1F80,
    13'h1C70,
    13'h130E,
    13'h0A6D,
    13'h04DB,
    13'h01B7
  };

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      check[row] = ^(data & ROW_MASK[row * 13 +: 13]);
    end
  end

endmodule

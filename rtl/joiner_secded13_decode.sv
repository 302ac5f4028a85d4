module joiner_secded13_decode (
  input  logic [12:0] data,
  input  logic [5:0]  check,
  output logic [12:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // same matrix as joiner_secded13_encode, row 5 first
  localparam logic [6 * 13 - 1:0] ROW_MASK = {
    13'h1F80,
    13'h1C70,
    13'h130E,
    13'h0A6D,
    13'h04DB,
    13'h01B7
  };

  function automatic logic [5:0] column_syndrome(int column);
    for (int row = 0; row < 6; row++) begin
      column_syndrome[row] = ROW_MASK[row * 13 + column];
    end
  endfunction

  // syndromes of one flipped bit, in data or check
  function automatic logic [63:0] single_syndromes();
    single_syndromes = '0;
    for (int column = 0; column < 13; column++) begin
      single_syndromes[column_syndrome(column)] = 1'b1;
    end
    for (int row = 0; row < 6; row++) begin
      single_syndromes[1 << row] = 1'b1;
    end
  endfunction

  localparam logic [63:0] CORRECTABLE = single_syndromes();

  // every other nonzero syndrome is flagged as uncorrectable
  localparam logic [63:0] UNCORRECTABLE = ~CORRECTABLE & ~64'd1;

  logic [5:0]  syndrome;
  logic [12:0] data_flip;

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      syndrome[row] = check[row] ^ (^(data & ROW_MASK[row * 13 +: 13]));
    end
  end

  always_comb begin
    for (int column = 0; column < 13; column++) begin
      data_flip[column] = syndrome == column_syndrome(column);
    end
  end

  assign corrected = data ^ data_flip;
  assign single_error = CORRECTABLE[syndrome];
  assign double_error = UNCORRECTABLE[syndrome];

endmodule

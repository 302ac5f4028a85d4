module joiner_secded64_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // same matrix as joiner_secded64_encode, row 7 first
  localparam logic [8 * 64 - 1:0] ROW_MASK = {
    64'hF8FF_FFF8_0000_0000,
    64'h7CFC_0007_FFF0_0000,
    64'h3E83_E007_C00F_FC00,
    64'h1F42_1E04_3C0F_03F0,
    64'h8F21_11C2_2388_E38E,
    64'hC710_8931_1264_9A6D,
    64'hE308_44A8_8952_555B,
    64'hF104_2258_44B1_2CB7
  };

  function automatic logic [7:0] column_syndrome(int column);
    for (int row = 0; row < 8; row++) begin
      column_syndrome[row] = ROW_MASK[row * 64 + column];
    end
  endfunction

  // syndromes of one flipped bit, in data or check
  function automatic logic [255:0] single_syndromes();
    single_syndromes = '0;
    for (int column = 0; column < 64; column++) begin
      single_syndromes[column_syndrome(column)] = 1'b1;
    end
    for (int row = 0; row < 8; row++) begin
      single_syndromes[1 << row] = 1'b1;
    end
  endfunction

  localparam logic [255:0] CORRECTABLE = single_syndromes();

  // every other nonzero syndrome is flagged as uncorrectable
  localparam logic [255:0] UNCORRECTABLE = ~CORRECTABLE & ~256'd1;

  logic [7:0]  syndrome;
  logic [63:0] data_flip;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = check[row] ^ (^(data & ROW_MASK[row * 64 +: 64]));
    end
  end

  always_comb begin
    for (int column = 0; column < 64; column++) begin
      data_flip[column] = syndrome == column_syndrome(column);
    end
  end

  assign corrected = data ^ data_flip;
  assign single_error = CORRECTABLE[syndrome];
  assign double_error = UNCORRECTABLE[syndrome];

endmodule

module joiner_secded64_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao code of all 56 weight-3 columns and the 8 rotations of 8'h1f, row 7 first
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

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW_MASK[row * 64 +: 64]);
    end
  end

endmodule

module joiner_writeback (
  input  logic [255:0]     row,
  input  logic [8:0]       tag,
  input  logic [3:0]       mask,
  input  logic [3:0]       inject,
  output logic [3:0][63:0] data,
  output logic [63:0]      side
);

  logic [3:0][7:0] data_check;
  logic [5:0]      side_check;

  for (genvar word = 0; word < 4; word++) begin : gen_encode
    joiner_secded64_encode u_encode (
      .data  (row[64*word +: 64]),
      .check (data_check[word])
    );
  end

  joiner_secded13_encode u_side_encode (
    .data  ({mask, tag}),
    .check (side_check)
  );

  // injected errors go in after the check bits
  logic [63:0] data_flip;
  logic [63:0] side_flip;

  assign data_flip = {57'd0, inject[1], inject[0] || inject[1], 5'd0};
  assign side_flip = {30'd0, inject[3], inject[2] || inject[3], 32'd0};

  assign data[0] = row[63:0] ^ data_flip;
  assign data[1] = row[127:64];
  assign data[2] = row[191:128];
  assign data[3] = row[255:192];
  assign side = {mask, tag, side_check, mask, tag, data_check} ^ side_flip;

endmodule

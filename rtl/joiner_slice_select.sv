module joiner_slice_select (
  input  logic              grant_valid,
  input  logic [1:0]        grant_plane,
  input  logic [3:0][255:0] beat_data,
  input  logic [3:0][15:0]  beat_seq,

  output logic              in_valid,
  output logic [255:0]      in_data,
  output logic [15:0]       in_seq,
  output logic [1:0]        in_plane
);

  assign in_valid = grant_valid;
  assign in_data  = beat_data[grant_plane];
  assign in_seq   = beat_seq[grant_plane];
  assign in_plane = grant_plane;

endmodule

module joiner_merge #(
  parameter int WIDTH = 280
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data
);

  logic prefer_second;
  logic take_second;
  logic buffer_ready;

  // round robin
  assign take_second = in_valid[1] && (!in_valid[0] || prefer_second);
  assign in_ready[0] = buffer_ready && !take_second;
  assign in_ready[1] = buffer_ready && take_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_second <= 1'b0;
    end else if (buffer_ready && in_valid != 2'b00) begin
      prefer_second <= !take_second;
    end
  end

  joiner_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid != 2'b00),
    .in_ready  (buffer_ready),
    .in_data   (take_second ? in_data[1] : in_data[0]),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule

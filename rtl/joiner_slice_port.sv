module joiner_slice_port (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable,
  input  logic [3:0] timeout_limit,
  input  logic [1:0] timeout_scale,
  input  logic [3:0] inject_error,
  input  logic       inject_select,

  output logic       slice_rst_n,
  output logic       cfg_enable,
  output logic [3:0] cfg_timeout_limit,
  output logic [1:0] cfg_timeout_scale,
  output logic [3:0] cfg_inject,

  input  logic       sts_corrected,
  input  logic       sts_uncorrected,
  input  logic       sts_timeout,
  input  logic       sts_late,

  output logic       event_corrected,
  output logic       event_uncorrected,
  output logic       event_timeout,
  output logic       event_late
);

  always_ff @(posedge clk) begin
    slice_rst_n       <= rst_n;
    cfg_enable        <= enable;
    cfg_timeout_limit <= timeout_limit;
    cfg_timeout_scale <= timeout_scale;
    cfg_inject        <= inject_select ? inject_error : 4'd0;
  end

  always_ff @(posedge clk) begin
    event_corrected   <= sts_corrected;
    event_uncorrected <= sts_uncorrected;
    event_timeout     <= sts_timeout;
    event_late        <= sts_late;
  end

endmodule

module joiner_credit (
  input  logic clk,
  input  logic reset,
  input  logic free,
  output logic credit
);

  // window credits after reset
  logic [3:0] initial_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      initial_count <= 4'd8;
      credit <= 1'b0;
    end else begin
      if (initial_count != 4'd0 && !free) begin
        initial_count <= initial_count - 4'd1;
      end
      credit <= free || initial_count != 4'd0;
    end
  end

endmodule

module joiner_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready;
  logic             pop;
  logic             spare_next;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  assign in_ready  = ready;
  assign out_valid = head_valid;
  assign out_data  = head_data;

  // head refills from the spare entry first
  assign pop        = head_valid && out_ready;
  assign head_load  = spare_valid ? pop : in_valid && (!head_valid || pop);
  assign spare_load = in_valid && !spare_valid && head_valid && !pop;
  assign spare_next = (spare_valid || in_valid) && head_valid && !pop;

  // ready is its own copy of !spare_valid, which drives the wide head select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready       <= 1'b1;
    end else begin
      head_valid  <= spare_valid || in_valid || (head_valid && !pop);
      spare_valid <= spare_next;
      ready       <= !spare_next;
    end
  end

  // entries
  joiner_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  joiner_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule

module joiner_output_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [15:0]  push_seq,
  input  logic [3:0]   push_missing,
  input  logic         push_error,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [15:0]  out_seq,
  output logic [3:0]   out_missing,
  output logic         out_error,
  input  logic         out_ready,

  output logic         hold,
  output logic         hold_next
);

  logic [3:0][255:0] data;
  logic [3:0][15:0]  seq;
  logic [3:0][3:0]   missing;
  logic [3:0]        error;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       pop;

  assign pop = out_valid && out_ready;

  // rows
  for (genvar row = 0; row < 4; row++) begin : gen_row
    logic row_clk;

    joiner_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [255:0] row_data;
    logic [15:0]  row_seq;
    logic [3:0]   row_missing;
    logic         row_error;

    always_ff @(posedge row_clk) begin
      row_data <= push_data;
      row_seq <= push_seq;
      row_missing <= push_missing;
      row_error <= push_error;
    end

    assign data[row] = row_data;
    assign seq[row] = row_seq;
    assign missing[row] = row_missing;
    assign error[row] = row_error;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      hold <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
      hold <= hold_next;
    end
  end

  // The hold follows the occupancy before the edge, and the fourth row is
  // kept for the push that lands before the hold takes effect.
  assign hold_next = count >= 3'd3;
  assign out_valid = count != 3'd0;
  assign out_data = data[read_pointer];
  assign out_seq = seq[read_pointer];
  assign out_missing = missing[read_pointer];
  assign out_error = error[read_pointer];

endmodule

module joiner_reset_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic aclk,
  input  logic aresetn,

  output logic port_open,
  output logic core_rst_n,
  output logic slice_rst_n,
  output logic axil_rst_n,
  output logic axil_open
);

  // step holds at 2 from the pin itself, which leaves out the closing steps 0 and 1
  // but gives the step a known value in four-state simulation
  localparam logic [4:0] STEP_HOLD  = 5'd2;
  localparam logic [4:0] STEP_CORE  = 5'd10;
  localparam logic [4:0] STEP_SLICE = 5'd14;
  localparam logic [4:0] STEP_OPEN  = 5'd20;

  logic       pin_rst_n;
  logic [4:0] step;
  logic [4:0] step_next;
  logic       axil_pin_n;
  logic       axil_stage_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  always_comb begin
    if (!pin_rst_n && step == STEP_OPEN) begin
      step_next = 5'd0;
    end else if (!pin_rst_n && step >= STEP_HOLD) begin
      step_next = STEP_HOLD;
    end else if (step == STEP_OPEN) begin
      step_next = STEP_OPEN;
    end else begin
      step_next = step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    step        <= rst_n ? step_next : STEP_HOLD;
    port_open   <= pin_rst_n && step == STEP_OPEN;
    core_rst_n  <= step == 5'd0 || step >= STEP_CORE;
    slice_rst_n <= step == 5'd0 || step >= STEP_SLICE;
  end

  // aclk side, the slave is held from the first edge that samples aresetn low
  always_ff @(posedge aclk) begin
    axil_pin_n   <= aresetn;
    axil_stage_n <= axil_pin_n;
  end

  assign axil_rst_n = axil_pin_n && axil_stage_n;

  // axil_open carries the value that port_open will hold in the clk cycle
  // before the next aclk edge, so the slave sees the access level from an
  // aclk flop and its ready outputs stay within the aclk port budget
  always_ff @(posedge aclk) begin
    axil_open <= rst_n && step_next == STEP_OPEN && aresetn && axil_pin_n;
  end

endmodule

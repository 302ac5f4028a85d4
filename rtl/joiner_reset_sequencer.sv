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

  // the step counts from the cycle after the pin register releases, so the
  // internal resets stay asserted for a fixed number of cycles after any pulse
  localparam logic [4:0] STEP_CORE  = 5'd8;
  localparam logic [4:0] STEP_SLICE = 5'd12;
  localparam logic [4:0] STEP_OPEN  = 5'd18;

  logic       pin_rst_n;
  logic       pin_delayed_n;
  logic       pin_closed_n;
  logic [4:0] step;
  logic [4:0] step_next;
  logic       axil_pin_n;
  logic       axil_stage_n;

  always_ff @(posedge clk) begin
    pin_rst_n     <= rst_n;
    pin_delayed_n <= pin_rst_n;
    pin_closed_n  <= pin_delayed_n;
  end

  always_comb begin
    if (!pin_rst_n) begin
      step_next = 5'd0;
    end else if (step == STEP_OPEN) begin
      step_next = STEP_OPEN;
    end else begin
      step_next = step + 5'd1;
    end
  end

  // the ports close one cycle after the pin register, and the core and the
  // slices enter reset two cycles after the ports, so that an AXI4-Lite write
  // accepted before the close reaches its register first
  always_ff @(posedge clk) begin
    step        <= step_next;
    port_open   <= pin_rst_n && step == STEP_OPEN;
    core_rst_n  <= pin_closed_n && step >= STEP_CORE;
    slice_rst_n <= pin_closed_n && step >= STEP_SLICE;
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

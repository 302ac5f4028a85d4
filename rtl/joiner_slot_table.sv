module joiner_slot_table (
  input  logic       clk,
  input  logic       reset,

  input  logic       age_enable,
  input  logic [3:0] timeout_limit,
  input  logic [1:0] timeout_scale,

  input  logic [6:0] lookup_slot,
  output logic [1:0] lookup_state,

  input  logic       update_valid,
  input  logic [6:0] update_slot,
  input  logic       update_open,
  input  logic       update_restart,

  output logic       candidate_valid,
  output logic [6:0] candidate_slot
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  logic [127:0][1:0] state;
  logic [127:0][3:0] age;

  // tick counter
  logic [8:0] tick_count;
  logic [8:0] tick_last;
  logic       tick;

  assign tick_last = (9'd64 << timeout_scale) - 9'd1;
  assign tick = age_enable && tick_count == tick_last;

  always_ff @(posedge clk) begin
    if (reset || tick) begin
      tick_count <= '0;
    end else if (age_enable) begin
      tick_count <= tick_count + 9'd1;
    end
  end

  // states and ages
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 128; slot++) begin
      if (reset) begin
        state[slot] <= EMPTY;
      end else if (update_valid && update_slot == 7'(slot)) begin
        state[slot] <= update_open ? OPEN : CLOSED;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 128; slot++) begin
      if (update_valid && update_restart && update_slot == 7'(slot)) begin
        age[slot] <= '0;
      end else if (tick && state[slot] == OPEN && age[slot] != 4'hF) begin
        age[slot] <= age[slot] + 4'd1;
      end
    end
  end

  assign lookup_state = state[lookup_slot];

  // timeout scan
  logic [6:0] scan_slot;
  logic       scan_written;

  // A slot written on the scan's edge is skipped, because the candidate must
  // match the state that the eviction is chosen with.
  assign scan_written = update_valid && update_slot == scan_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_slot <= '0;
      candidate_valid <= 1'b0;
    end else begin
      scan_slot <= scan_slot + 7'd1;
      candidate_valid <= state[scan_slot] == OPEN && timeout_limit != 4'd0 && age[scan_slot] >= timeout_limit && !scan_written;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= scan_slot;
  end

endmodule

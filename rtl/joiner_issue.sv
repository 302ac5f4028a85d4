module joiner_issue (
  input  logic            clk,
  input  logic            reset,

  input  logic            enable,
  input  logic            hold,
  input  logic            check_bypass,
  input  logic            stage_free,
  input  logic            check_valid,

  input  logic            window_request,
  input  logic [7:0]      window_entry,
  input  logic [15:0]     window_seq,
  input  logic [1:0]      window_plane,

  input  logic [7:0]      entry_valid,
  input  logic [7:0][6:0] entry_slot,
  input  logic [4:0]      later_valid,
  input  logic [4:0][6:0] later_slot,

  input  logic            candidate_valid,
  input  logic [6:0]      candidate_slot,

  output logic            read_enable,
  output logic [6:0]      read_address,
  output logic            evict_valid,
  output logic [6:0]      evict_slot,

  output logic            read_valid,
  output logic            read_evict,
  output logic [7:0]      read_entry,
  output logic [15:0]     read_seq,
  output logic [1:0]      read_plane,

  output logic            check_advance
);

  // The check stage holds while a bypass takes stage 1 or stage 1 is busy,
  // and the read stage and the read port hold with it.
  assign check_advance = !hold && !check_bypass && !(check_valid && !stage_free);

  // pending eviction
  logic       evict_issue;
  logic       evict_load;
  logic       candidate_blocked;

  always_comb begin
    candidate_blocked = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      candidate_blocked |= entry_valid[entry] && entry_slot[entry] == candidate_slot;
    end
    candidate_blocked |= read_valid && read_seq[6:0] == candidate_slot;
    for (int stage = 0; stage < 5; stage++) begin
      candidate_blocked |= later_valid[stage] && later_slot[stage] == candidate_slot;
    end
  end

  assign evict_issue = read_enable && evict_valid;
  assign evict_load = candidate_valid && !candidate_blocked && !evict_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_valid <= 1'b0;
    end else if (evict_load) begin
      evict_valid <= 1'b1;
    end else if (evict_issue) begin
      evict_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_load) begin
      evict_slot <= candidate_slot;
    end
  end

  // read port, eviction first
  assign read_enable = enable && check_advance && (evict_valid || window_request);
  assign read_address = evict_valid ? evict_slot : window_seq[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (check_advance) begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (check_advance) begin
      read_evict <= evict_valid;
      read_entry <= evict_valid ? 8'd0 : window_entry;
      read_seq <= {window_seq[15:7], read_address};
      read_plane <= window_plane;
    end
  end

endmodule

module joiner_window (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            write_valid,
  input  logic [255:0]    write_data,
  input  logic [15:0]     write_seq,
  input  logic [1:0]      write_plane,

  input  logic [7:0]      free,

  input  logic [5:0]      flight_valid,
  input  logic [5:0][6:0] flight_slot,
  input  logic [5:0]      flight_stays,
  input  logic            issue,
  input  logic            issue_evict,
  input  logic [6:0]      issue_slot,

  input  logic            open_next_valid,
  input  logic [15:0]     open_next_seq,
  input  logic            bypass_next_allowed,
  input  logic            reserve_valid,
  input  logic [15:0]     reserve_seq,

  output logic [7:0]      entry_valid,
  output logic [7:0][6:0] entry_slot,

  output logic            read_request,
  output logic [7:0]      read_entry,
  output logic [15:0]     read_seq,
  output logic [1:0]      read_plane,

  output logic            bypass,
  output logic            bypass_next,
  output logic            bypass_fresh,
  output logic [7:0]      bypass_entry,
  output logic [1:0]      bypass_plane,
  output logic            reserve,

  input  logic [7:0]      operand_entry,
  output logic [255:0]    operand_data
);

  logic [7:0][255:0] data;
  logic [7:0][15:0]  seq;
  logic [7:0][1:0]   plane;
  logic [7:0]        valid;

  // older[i][k] is set when entry k was written before entry i
  logic [7:0][7:0]   older;
  logic [7:0][7:0]   same_slot_older;

  // allocation
  logic [7:0] allocate;
  logic [7:0] write;

  always_comb begin
    allocate = '0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        allocate = 8'(1) << entry;
      end
    end
  end

  // The flags and order bits of the next free entry are loaded on every
  // edge, with or without a beat, so that write_valid only reaches the valid
  // bits and the entry clock gates.
  assign write = allocate & {8{write_valid}};

  // entries
  for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
    logic entry_clk;

    joiner_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_data;
    logic [15:0]  entry_seq;
    logic [1:0]   entry_plane;

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
      entry_seq <= write_seq;
      entry_plane <= write_plane;
    end

    assign data[entry] = entry_data;
    assign seq[entry] = entry_seq;
    assign plane[entry] = entry_plane;
  end

  logic [7:0] remaining;
  logic [7:0] valid_next;

  assign remaining = valid & ~free;
  assign valid_next = remaining | write;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // The arriving beat meets only comparators before its registers. The
  // entry it takes is fresh in its first cycle, and its flags are formed
  // then from the registered compares.
  logic [7:0] fresh;
  logic [7:0] arrival_match;
  logic [5:0] arrival_flight;
  logic       arrival_evict;
  logic       arrival_open;

  always_ff @(posedge clk) begin
    for (int other = 0; other < 8; other++) begin
      arrival_match[other] <= write_seq[6:0] == seq[other][6:0];
    end
    for (int stage = 0; stage < 6; stage++) begin
      arrival_flight[stage] <= write_seq[6:0] == flight_slot[stage];
    end
    arrival_evict <= write_seq[6:0] == issue_slot;
    arrival_open <= write_seq == open_next_seq;
  end

  // what was in flight and what issued on the fresh entry's edge
  logic [5:0] flight_next;
  logic [5:0] stayed;
  logic       issued_evict;
  logic [7:0] issued_entry;

  assign flight_next = flight_valid & flight_stays;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= '0;
      stayed <= '0;
      issued_evict <= 1'b0;
      issued_entry <= '0;
    end else begin
      fresh <= allocate;
      stayed <= flight_next;
      issued_evict <= issue && issue_evict;
      issued_entry <= read_entry & {8{issue && !issue_evict}};
    end
  end

  // Rows are set and columns cleared for the next free entry, and the slot
  // order of a fresh entry is copied from its compares. Bits of empty
  // entries are not reset, so they are masked where they are used.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (allocate[row]) begin
          older[row][column] <= row != column;
        end else if (allocate[column]) begin
          older[row][column] <= 1'b0;
        end
        if (allocate[column]) begin
          same_slot_older[row][column] <= 1'b0;
        end else if (fresh[row]) begin
          same_slot_older[row][column] <= row != column && arrival_match[column];
        end
      end
    end
  end

  // flags of the fresh entry
  logic fresh_first;
  logic fresh_busy;

  assign fresh_first = !(|(arrival_match & valid & ~fresh));
  assign fresh_busy = |(arrival_flight & stayed) || arrival_evict && issued_evict || |(arrival_match & issued_entry);

  // An entry is busy while an operation of its slot is in flight, and first
  // of its slot when no older entry of the slot is left. Both flags are
  // kept for the next cycle from what stays in flight, what issues and
  // what is freed now.
  logic [7:0] busy;
  logic [7:0] busy_next;
  logic [7:0] first_held;
  logic [7:0] first_next;
  logic [7:0] first_of_slot;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      busy_next[entry] = issue && issue_evict && seq[entry][6:0] == issue_slot;
      for (int stage = 0; stage < 6; stage++) begin
        busy_next[entry] |= flight_next[stage] && seq[entry][6:0] == flight_slot[stage];
      end
      for (int other = 0; other < 8; other++) begin
        busy_next[entry] |= issue && !issue_evict && read_entry[other] && seq[entry][6:0] == seq[other][6:0];
      end
      first_next[entry] = remaining[entry] && !(|((fresh[entry] ? arrival_match : same_slot_older[entry]) & ~fresh & remaining));
    end
  end

  always_ff @(posedge clk) begin
    busy <= busy_next;
    first_held <= first_next;
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      first_of_slot[entry] = fresh[entry] ? fresh_first : first_held[entry];
    end
  end

  // The bypass select is registered for the entries that were in the window
  // before the last edge, and formed in its first cycle for a fresh entry.
  logic [7:0] bypass_held;
  logic [7:0] bypass_held_next;
  logic       bypass_held_any;
  logic       open_ready;
  logic [7:0] fresh_match;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      bypass_held_next[entry] = remaining[entry] && first_next[entry] && seq[entry] == open_next_seq;
    end
    bypass_held_next &= {8{open_next_valid && bypass_next_allowed}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bypass_held <= '0;
      bypass_held_any <= 1'b0;
      open_ready <= 1'b0;
    end else begin
      bypass_held <= bypass_held_next;
      bypass_held_any <= |bypass_held_next;
      open_ready <= open_next_valid && bypass_next_allowed;
    end
  end

  assign fresh_match = fresh & valid & {8{fresh_first && arrival_open && open_ready}};
  assign bypass_entry = bypass_held | fresh_match;
  assign bypass = bypass_held_any || |fresh_match;
  assign bypass_next = |bypass_held_next;
  assign bypass_fresh = |fresh_match;

  // Read candidates. The fresh entry is the youngest, so it is chosen only
  // when no other entry can read. The other entries are chosen from their
  // registered flags alone, which keeps the fresh entry's slower flags out
  // of the address select.
  logic [7:0] held_eligible;
  logic [7:0] held_entry;
  logic       held_request;
  logic       fresh_eligible;
  logic [7:0] reserve_match;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      held_eligible[entry] = valid[entry] && !fresh[entry] && first_held[entry] && !busy[entry];
      reserve_match[entry] = valid[entry] && first_of_slot[entry] && reserve_valid && seq[entry] == reserve_seq;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      held_entry[entry] = held_eligible[entry] && !(|(held_eligible & older[entry]));
    end
  end

  assign held_request = |held_eligible;
  assign fresh_eligible = |(fresh & valid) && fresh_first && !fresh_busy;
  assign read_entry = held_request ? held_entry : fresh & {8{fresh_eligible}};
  assign read_request = held_request || fresh_eligible;
  assign reserve = |reserve_match;

  // selected fields
  always_comb begin
    read_seq = '0;
    read_plane = '0;
    bypass_plane = '0;
    operand_data = '0;
    for (int entry = 0; entry < 8; entry++) begin
      read_seq |= seq[entry] & {16{held_request ? held_entry[entry] : fresh[entry]}};
      read_plane |= plane[entry] & {2{held_request ? held_entry[entry] : fresh[entry]}};
      bypass_plane |= plane[entry] & {2{bypass_entry[entry]}};
      operand_data |= data[entry] & {256{operand_entry[entry]}};
    end
  end

  assign entry_valid = valid;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_slot[entry] = seq[entry][6:0];
    end
  end

endmodule

module joiner_check (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            advance,
  input  logic            read_valid,
  input  logic            read_evict,
  input  logic [7:0]      read_entry,
  input  logic [15:0]     read_seq,
  input  logic [1:0]      read_plane,
  input  logic [1:0]      read_state,
  input  logic [3:0][63:0] read_data,
  input  logic [63:0]     read_side,

  output logic            check_valid,
  output logic [7:0]      check_entry,
  output logic [6:0]      check_slot,

  output logic            enters,
  output logic            frees,
  output logic            late,
  output logic            timeout,
  output logic            corrected,
  output logic            uncorrected,

  output logic [255:0]    row,
  output logic            fold,
  output logic [15:0]     seq,
  output logic [3:0]      mask,
  output logic            keep_open,
  output logic            leaves,
  output logic            error,
  output logic            restart
);

  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  // A tag is newer when the difference modulo 512 lies in 1 to 255. Bit 8 of
  // the difference takes the borrow of the low bits from a prefix tree.
  function automatic logic newer_than(logic [8:0] tag, logic [8:0] stored);
    logic [7:0] generate_borrow;
    logic [7:0] propagate_borrow;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      generate_borrow[bit_index] = !tag[bit_index] && stored[bit_index];
      propagate_borrow[bit_index] = tag[bit_index] == stored[bit_index];
    end
    for (int span = 1; span < 8; span = span * 2) begin
      for (int bit_index = 7; bit_index >= span; bit_index--) begin
        generate_borrow[bit_index] = generate_borrow[bit_index] || propagate_borrow[bit_index] && generate_borrow[bit_index - span];
        propagate_borrow[bit_index] = propagate_borrow[bit_index] && propagate_borrow[bit_index - span];
      end
    end
    return !(tag[8] ^ stored[8] ^ generate_borrow[7]) && tag != stored;
  endfunction

  // correction
  logic [3:0][63:0] data_corrected;
  logic [3:0][7:0]  data_check;
  logic [12:0]      side_corrected;
  logic             side_single;
  logic             side_double;

  for (genvar word = 0; word < 4; word++) begin : gen_decode
    joiner_secded64_decode u_decode (
      .data         (read_data[word]),
      .check        (read_side[8*word +: 8]),
      .corrected    (data_corrected[word]),
      .single_error (),
      .double_error ()
    );

    joiner_secded64_encode u_syndrome (
      .data  (read_data[word]),
      .check (data_check[word])
    );
  end

  joiner_secded13_decode u_side_decode (
    .data         (read_side[44:32]),
    .check        (read_side[50:45]),
    .corrected    (side_corrected),
    .single_error (side_single),
    .double_error (side_double)
  );

  // tag compares against the corrected tag and the copy
  logic side_equal;
  logic side_newer;
  logic copy_equal;
  logic copy_newer;

  assign side_equal = read_seq[15:7] == side_corrected[8:0];
  assign side_newer = newer_than(read_seq[15:7], side_corrected[8:0]);
  assign copy_equal = read_seq[15:7] == read_side[59:51];
  assign copy_newer = newer_than(read_seq[15:7], read_side[59:51]);

  // check stage register
  logic             load;
  logic             load_clk;
  logic             stage_evict;
  logic [15:0]      stage_seq;
  logic [1:0]       stage_plane;
  logic [1:0]       stage_state;
  logic [3:0][63:0] stage_data;
  logic [3:0][7:0]  stage_data_check;
  logic [31:0]      stage_stored_check;
  logic [12:0]      stage_side;
  logic             stage_side_single;
  logic             stage_side_double;
  logic [12:0]      stage_copy;
  logic             stage_side_equal;
  logic             stage_side_newer;
  logic             stage_copy_equal;
  logic             stage_copy_newer;

  assign load = advance && read_valid;

  joiner_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    stage_evict <= read_evict;
    check_entry <= read_entry;
    stage_seq <= read_seq;
    stage_plane <= read_plane;
    stage_state <= read_state;
    stage_data <= data_corrected;
    stage_data_check <= data_check;
    stage_stored_check <= read_side[31:0];
    stage_side <= side_corrected;
    stage_side_single <= side_single;
    stage_side_double <= side_double;
    stage_copy <= read_side[63:51];
    stage_side_equal <= side_equal;
    stage_side_newer <= side_newer;
    stage_copy_equal <= copy_equal;
    stage_copy_newer <= copy_newer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= read_valid;
    end
  end

  assign check_slot = stage_seq[6:0];

  // The data words are classified in the check stage from their check bits,
  // which keeps the error flags out of the read cycle. Zero data makes the
  // decoder see the syndrome itself. Both sets of check bits are registered,
  // because synthesis would move a registered syndrome past the decoder's
  // lookup and back into the read cycle.
  logic [3:0] data_single;
  logic [3:0] data_double;

  for (genvar word = 0; word < 4; word++) begin : gen_classify
    joiner_secded64_decode u_classify (
      .data         (64'd0),
      .check        (stage_data_check[word] ^ stage_stored_check[8*word +: 8]),
      .corrected    (),
      .single_error (data_single[word]),
      .double_error (data_double[word])
    );
  end

  // stored tag and mask, from the copy when their code failed
  logic       state_open;
  logic       state_closed;
  logic [8:0] stored_tag;
  logic [3:0] stored_mask;
  logic       equal;
  logic       newer;
  logic [3:0] plane_bit;
  logic       row_error;

  assign state_open = stage_state == OPEN;
  assign state_closed = stage_state == CLOSED;
  assign stored_tag = stage_side_double ? stage_copy[8:0] : stage_side[8:0];
  assign stored_mask = stage_side_double ? stage_copy[12:9] : stage_side[12:9];
  assign equal = stage_side_double ? stage_copy_equal : stage_side_equal;
  assign newer = stage_side_double ? stage_copy_newer : stage_side_newer;
  assign plane_bit = 4'(1) << stage_plane;
  assign row_error = state_open && (|data_double || stage_side_double);

  // operation
  logic do_open;
  logic do_fold;
  logic do_displace;
  logic do_evict;
  logic do_drop;
  logic complete;

  assign do_open = !stage_evict && (!state_open && !state_closed || state_closed && newer);
  assign do_fold = !stage_evict && state_open && equal;
  assign do_displace = !stage_evict && state_open && newer;
  assign do_evict = stage_evict && state_open;
  assign do_drop = !stage_evict && (state_open && !equal && !newer || state_closed && !newer);

  assign complete = &(stored_mask | plane_bit);

  assign enters = check_valid && (do_open || do_fold || do_displace || do_evict);
  assign frees = check_valid && (do_open || do_fold || do_drop);
  assign late = check_valid && do_drop;
  assign timeout = check_valid && (do_displace || do_evict);
  assign corrected = check_valid && (state_open && (|data_single || stage_side_single) || state_closed && stage_side_single);
  assign uncorrected = check_valid && (state_open || state_closed) && stage_side_double || check_valid && state_open && |data_double;

  // stage 1 operation
  assign fold = do_open || do_fold;
  assign row = do_open ? {8{32'h8000_0000}} : stage_data;
  assign seq = do_open || do_fold ? stage_seq : {stored_tag, stage_seq[6:0]};
  assign mask = do_open ? plane_bit : do_fold ? stored_mask | plane_bit : stored_mask;
  assign keep_open = do_open || do_fold && !complete && !row_error;
  assign leaves = do_fold && (complete || row_error) || do_displace || do_evict;
  assign error = row_error;
  assign restart = do_open;

endmodule

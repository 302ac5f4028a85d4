module joiner_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_seq,
  input  logic [1:0]   in_plane,
  input  logic         in_age_enable,
  output logic         in_credit,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [15:0]  out_seq,
  output logic [3:0]   out_missing,
  output logic         out_error,
  input  logic         out_ready,

  input  logic         cfg_enable,
  input  logic [3:0]   cfg_timeout_limit,
  input  logic [1:0]   cfg_timeout_scale,
  input  logic [3:0]   cfg_inject,

  output logic         sts_corrected,
  output logic         sts_uncorrected,
  output logic         sts_timeout,
  output logic         sts_late,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // pin registers
  logic       reset_n;
  logic       reset;
  logic       enable;
  logic       age_enable;
  logic [3:0] timeout_limit;
  logic [1:0] timeout_scale;
  logic [3:0] inject;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    enable <= cfg_enable;
    age_enable <= in_age_enable;
    timeout_limit <= cfg_timeout_limit;
    timeout_scale <= cfg_timeout_scale;
    inject <= cfg_inject;
  end

  assign reset = !reset_n;

  // scan chains are stitched in the flow
  assign scan_out = 4'b0;

  logic hold;
  logic hold_next;

  // stage 1 to 4 operations
  logic [4:1]        stage_valid;
  logic [4:1][15:0]  stage_seq;
  logic [4:1][3:0]   stage_mask;
  logic [4:1]        stage_keep_open;
  logic [4:1]        stage_leaves;
  logic [4:1]        stage_error;
  logic [4:1]        stage_restart;

  // stage 1 is free when empty or when its operation moves on
  logic operand_free;
  logic operand_free_next;
  logic operand_leaves;
  logic operand_load;

  // issue and check stage
  logic       bypass;
  logic       bypass_next;
  logic       bypass_fresh;
  logic       check_bypass;
  logic       check_valid;
  logic [7:0] check_entry;
  logic [6:0] check_slot;
  logic       check_advance;
  logic       read_enable;
  logic [6:0] read_address;
  logic       evict_valid;
  logic [6:0] evict_slot;

  // window
  logic [7:0]      free;
  logic [5:0]      flight_valid;
  logic [5:0][6:0] flight_slot;
  logic [5:0]      flight_stays;
  logic [7:0]      entry_valid;
  logic [7:0][6:0] entry_slot;
  logic            window_request;
  logic [7:0]      window_entry;
  logic [15:0]     window_seq;
  logic [1:0]      window_plane;
  logic [7:0]      bypass_entry;
  logic [1:0]      bypass_plane;
  logic [7:0]      operand_entry;
  logic [255:0]    operand_data;
  logic            reserve_valid;
  logic            reserve;
  logic            open_next_valid;

  assign open_next_valid = hold ? stage_valid[4] && stage_keep_open[4] : stage_valid[3] && stage_keep_open[3];

  joiner_window u_window (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_valid         (in_valid),
    .write_data          (in_data),
    .write_seq           (in_seq),
    .write_plane         (in_plane),
    .free                (free),
    .flight_valid        (flight_valid),
    .flight_slot         (flight_slot),
    .flight_stays        (flight_stays),
    .issue               (read_enable),
    .issue_evict         (evict_valid),
    .issue_slot          (evict_slot),
    .open_next_valid     (open_next_valid),
    .open_next_seq       (hold ? stage_seq[4] : stage_seq[3]),
    .bypass_next_allowed (enable && !hold_next && operand_free_next),
    .reserve_valid       (reserve_valid),
    .reserve_seq         (stage_seq[3]),
    .entry_valid         (entry_valid),
    .entry_slot          (entry_slot),
    .read_request        (window_request),
    .read_entry          (window_entry),
    .read_seq            (window_seq),
    .read_plane          (window_plane),
    .bypass              (bypass),
    .bypass_next         (bypass_next),
    .bypass_fresh        (bypass_fresh),
    .bypass_entry        (bypass_entry),
    .bypass_plane        (bypass_plane),
    .reserve             (reserve),
    .operand_entry       (operand_entry),
    .operand_data        (operand_data)
  );

  // slot table
  logic       read_valid;
  logic       read_evict;
  logic [7:0] read_entry;
  logic [15:0] read_seq;
  logic [1:0] read_plane;
  logic [1:0] read_state;
  logic       candidate_valid;
  logic [6:0] candidate_slot;

  joiner_slot_table u_slot_table (
    .clk             (clk),
    .reset           (reset),
    .age_enable      (age_enable),
    .timeout_limit   (timeout_limit),
    .timeout_scale   (timeout_scale),
    .lookup_slot     (read_seq[6:0]),
    .lookup_state    (read_state),
    .update_valid    (!hold && stage_valid[4]),
    .update_slot     (stage_seq[4][6:0]),
    .update_open     (stage_keep_open[4]),
    .update_restart  (stage_restart[4]),
    .candidate_valid (candidate_valid),
    .candidate_slot  (candidate_slot)
  );

  // issue and read stage


  joiner_issue u_issue (
    .clk             (clk),
    .reset           (reset),
    .enable          (enable),
    .hold            (hold),
    .check_bypass    (check_bypass),
    .stage_free      (operand_free && !reserve),
    .check_valid     (check_valid),
    .window_request  (window_request),
    .window_entry    (window_entry),
    .window_seq      (window_seq),
    .window_plane    (window_plane),
    .entry_valid     (entry_valid),
    .entry_slot      (entry_slot),
    .later_valid     (flight_valid[5:1]),
    .later_slot      (flight_slot[5:1]),
    .candidate_valid (candidate_valid),
    .candidate_slot  (candidate_slot),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .evict_valid     (evict_valid),
    .evict_slot      (evict_slot),
    .read_valid      (read_valid),
    .read_evict      (read_evict),
    .read_entry      (read_entry),
    .read_seq        (read_seq),
    .read_plane      (read_plane),
    .check_advance   (check_advance)
  );

  // operations in flight, and whether each is still in flight next cycle
  always_comb begin
    flight_valid[0] = read_valid;
    flight_slot[0] = read_seq[6:0];
    flight_valid[1] = check_valid;
    flight_slot[1] = check_slot;
    for (int stage = 1; stage <= 4; stage++) begin
      flight_valid[stage + 1] = stage_valid[stage];
      flight_slot[stage + 1] = stage_seq[stage][6:0];
    end
  end

  // macros
  logic [3:0][63:0] read_data;
  logic [63:0]      read_side;
  logic             write_enable;
  logic [3:0][63:0] write_data;
  logic [63:0]      write_side;
  logic [255:0]     sum;

  assign write_enable = !hold && stage_valid[4];

  joiner_regfile u_regfile_data_0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[0]),
    .write_enable  (write_enable),
    .write_address (stage_seq[4][6:0]),
    .write_data    (write_data[0])
  );

  joiner_regfile u_regfile_data_1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[1]),
    .write_enable  (write_enable),
    .write_address (stage_seq[4][6:0]),
    .write_data    (write_data[1])
  );

  joiner_regfile u_regfile_data_2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[2]),
    .write_enable  (write_enable),
    .write_address (stage_seq[4][6:0]),
    .write_data    (write_data[2])
  );

  joiner_regfile u_regfile_data_3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[3]),
    .write_enable  (write_enable),
    .write_address (stage_seq[4][6:0]),
    .write_data    (write_data[3])
  );

  joiner_regfile u_regfile_side (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_side),
    .write_enable  (write_enable),
    .write_address (stage_seq[4][6:0]),
    .write_data    (write_side)
  );

  // check stage
  logic         check_enters;
  logic         check_frees;
  logic         check_late;
  logic         check_timeout;
  logic         check_corrected;
  logic         check_uncorrected;
  logic [255:0] check_row;
  logic         check_fold;
  logic [15:0]  check_seq;
  logic [3:0]   check_mask;
  logic         check_keep_open;
  logic         check_leaves;
  logic         check_error;
  logic         check_restart;

  joiner_check u_check (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .advance     (check_advance),
    .read_valid  (read_valid),
    .read_evict  (read_evict),
    .read_entry  (read_entry),
    .read_seq    (read_seq),
    .read_plane  (read_plane),
    .read_state  (read_state),
    .read_data   (read_data),
    .read_side   (read_side),
    .check_valid (check_valid),
    .check_entry (check_entry),
    .check_slot  (check_slot),
    .enters      (check_enters),
    .frees       (check_frees),
    .late        (check_late),
    .timeout     (check_timeout),
    .corrected   (check_corrected),
    .uncorrected (check_uncorrected),
    .row         (check_row),
    .fold        (check_fold),
    .seq         (check_seq),
    .mask        (check_mask),
    .keep_open   (check_keep_open),
    .leaves      (check_leaves),
    .error       (check_error),
    .restart     (check_restart)
  );

  logic check_consume;

  assign check_consume = check_advance && check_valid;
  assign flight_stays = {hold || |bypass_entry, 3'b111, !check_advance || check_enters, 1'b1};

  // A separate register tells the control that the check stage holds for a
  // bypass, so that the bypass select's fanout stays in the data path.
  logic check_bypass_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_bypass_held <= 1'b0;
    end else begin
      check_bypass_held <= bypass_next && (check_advance ? read_valid : check_valid);
    end
  end

  assign check_bypass = check_bypass_held || check_valid && bypass_fresh;

  // freed entries
  assign free = bypass_entry | (check_entry & {8{check_consume && check_frees}});

  joiner_credit u_credit (
    .clk    (clk),
    .reset  (reset),
    .free   (|free),
    .credit (in_credit)
  );

  // status pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_corrected <= 1'b0;
      sts_uncorrected <= 1'b0;
      sts_timeout <= 1'b0;
      sts_late <= 1'b0;
    end else begin
      sts_corrected <= check_consume && check_corrected;
      sts_uncorrected <= check_consume && check_uncorrected;
      sts_timeout <= check_consume && check_timeout;
      sts_late <= check_consume && check_late;
    end
  end

  // stage 1 operands
  logic [3:0]   bypass_mask;
  logic         operand_clk;
  logic [255:0] operand_row;
  logic [255:0] operand_beat;
  logic [255:0] beat;

  assign bypass_mask = stage_mask[4] | 4'(1) << bypass_plane;
  assign operand_load = |bypass_entry || check_consume && check_enters;
  assign operand_entry = bypass ? bypass_entry : check_entry & {8{check_fold}};

  // no selected beat gives -0.0, which leaves the row unchanged
  assign beat = operand_data | {8{!(|operand_entry), 31'd0}};

  // Stage 1 loads whenever an operation may enter, and its valid bit tells
  // whether one did. This keeps the check-stage decision off the enables.
  logic operand_take;

  assign operand_take = !hold && operand_free && (check_valid || stage_valid[4] && stage_keep_open[4]);

  joiner_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_take),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_row <= bypass ? sum : check_row;
    operand_beat <= beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (!hold) begin
      stage_valid[1] <= operand_load || stage_valid[1] && !operand_leaves;
      stage_valid[2] <= operand_leaves;
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (operand_take) begin
      stage_seq[1] <= bypass ? stage_seq[4] : check_seq;
      stage_mask[1] <= bypass ? bypass_mask : check_mask;
      stage_keep_open[1] <= bypass ? !(&bypass_mask) : check_keep_open;
      stage_leaves[1] <= bypass ? &bypass_mask : check_leaves;
      stage_error[1] <= bypass ? 1'b0 : check_error;
      stage_restart[1] <= bypass ? 1'b0 : check_restart;
    end
    for (int stage = 2; stage <= 4; stage++) begin
      if (!hold && (stage == 2 ? operand_leaves : stage_valid[stage - 1])) begin
        stage_seq[stage] <= stage_seq[stage - 1];
        stage_mask[stage] <= stage_mask[stage - 1];
        stage_keep_open[stage] <= stage_keep_open[stage - 1];
        stage_leaves[stage] <= stage_leaves[stage - 1];
        stage_error[stage] <= stage_error[stage - 1];
        stage_restart[stage] <= stage_restart[stage - 1];
      end
    end
  end

  // adder lanes
  logic [2:0]   lane_enable;
  logic [2:0]   upper_enable;
  logic [255:0] lane_row;
  logic [255:0] lane_beat;
  logic [255:0] lane_sum;

  if (LANES == 8) begin : gen_full_width
    assign operand_free = 1'b1;
    assign operand_free_next = 1'b1;
    assign operand_leaves = stage_valid[1];
    assign reserve_valid = 1'b0;
    assign lane_enable = stage_valid[3:1] & {3{!hold}};
    assign upper_enable = lane_enable;
    assign lane_row = operand_row;
    assign lane_beat = operand_beat;
    assign sum = lane_sum;
  end else begin : gen_half_width
    // Lanes 0 to 3 take words 0 to 3 in the first cycle and words 4 to 7 in
    // the second. Lanes 4 to 7 stay idle and are removed in synthesis.
    logic         phase;
    logic         low_clk;
    logic [127:0] low_sum;

    always_ff @(posedge clk) begin
      if (reset) begin
        phase <= 1'b0;
      end else if (!hold) begin
        phase <= stage_valid[1] && !phase;
      end
    end

    assign operand_free = !stage_valid[1] || phase;
    assign operand_leaves = stage_valid[1] && phase;
    assign operand_free_next = hold ? operand_free : !operand_load;

    // Stage 1 is kept free for a due bypass, which would otherwise find it
    // taken by an operation that entered one cycle earlier.
    assign reserve_valid = stage_valid[3] && stage_keep_open[3];

    assign lane_enable[0] = !hold && stage_valid[1];
    assign lane_enable[1] = !hold && (stage_valid[1] && phase || stage_valid[2]);
    assign lane_enable[2] = !hold && (stage_valid[2] || stage_valid[3]);
    assign upper_enable = 3'b000;
    assign lane_row = {128'd0, phase ? operand_row[255:128] : operand_row[127:0]};
    assign lane_beat = {128'd0, phase ? operand_beat[255:128] : operand_beat[127:0]};

    joiner_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (!hold && stage_valid[3]),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_sum <= lane_sum[127:0];
    end

    assign sum = {lane_sum[127:0], low_sum};
  end

  joiner_fp32_lane u_lane_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lane_enable),
    .a       (lane_row[31:0]),
    .b       (lane_beat[31:0]),
    .sum     (lane_sum[31:0])
  );

  joiner_fp32_lane u_lane_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lane_enable),
    .a       (lane_row[63:32]),
    .b       (lane_beat[63:32]),
    .sum     (lane_sum[63:32])
  );

  joiner_fp32_lane u_lane_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lane_enable),
    .a       (lane_row[95:64]),
    .b       (lane_beat[95:64]),
    .sum     (lane_sum[95:64])
  );

  joiner_fp32_lane u_lane_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lane_enable),
    .a       (lane_row[127:96]),
    .b       (lane_beat[127:96]),
    .sum     (lane_sum[127:96])
  );

  joiner_fp32_lane u_lane_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (upper_enable),
    .a       (lane_row[159:128]),
    .b       (lane_beat[159:128]),
    .sum     (lane_sum[159:128])
  );

  joiner_fp32_lane u_lane_5 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (upper_enable),
    .a       (lane_row[191:160]),
    .b       (lane_beat[191:160]),
    .sum     (lane_sum[191:160])
  );

  joiner_fp32_lane u_lane_6 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (upper_enable),
    .a       (lane_row[223:192]),
    .b       (lane_beat[223:192]),
    .sum     (lane_sum[223:192])
  );

  joiner_fp32_lane u_lane_7 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (upper_enable),
    .a       (lane_row[255:224]),
    .b       (lane_beat[255:224]),
    .sum     (lane_sum[255:224])
  );

  // write-back
  joiner_writeback u_writeback (
    .row    (sum),
    .tag    (stage_seq[4][15:7]),
    .mask   (stage_mask[4]),
    .inject (inject),
    .data   (write_data),
    .side   (write_side)
  );

  // output buffer
  joiner_output_buffer u_output_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (!hold && stage_valid[4] && stage_leaves[4]),
    .push_data    (sum),
    .push_seq     (stage_seq[4]),
    .push_missing (~stage_mask[4]),
    .push_error   (stage_error[4]),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_seq      (out_seq),
    .out_missing  (out_missing),
    .out_error    (out_error),
    .out_ready    (out_ready),
    .hold         (hold),
    .hold_next    (hold_next)
  );

endmodule

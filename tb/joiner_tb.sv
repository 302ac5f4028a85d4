`timescale 1ns/1ps

module joiner_tb;

  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] CONTROL_ADDR     = 12'h004;
  localparam logic [11:0] TIMEOUT_ADDR     = 12'h008;
  localparam logic [11:0] INJECT_ADDR      = 12'h00C;
  localparam logic [11:0] STATUS_ADDR      = 12'h010;
  localparam logic [11:0] CORRECTED_ADDR   = 12'h014;
  localparam logic [11:0] UNCORRECTED_ADDR = 12'h018;
  localparam logic [11:0] TIMEOUT_COUNT_ADDR = 12'h01C;
  localparam logic [11:0] LATE_COUNT_ADDR  = 12'h020;

  localparam logic [31:0] ID_VALUE      = 32'h4A52_0001;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] QUIET_NAN     = 32'h7FC0_0000;

  localparam int HOST_HIGH   = 0;
  localparam int HOST_LOW    = 1;
  localparam int HOST_TOGGLE = 2;
  localparam int HOST_RANDOM = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  real  period_ns = 1.111;
  int   cycle = 0;

  // ports
  logic [3:0]    plane_valid = '0;
  logic [1023:0] plane_data = '0;
  logic [63:0]   plane_seq = '0;
  logic [11:0]   plane_row = '0;
  logic [3:0]    plane_ready;
  logic          host_valid;
  logic [255:0]  host_data;
  logic [15:0]   host_seq;
  logic [2:0]    host_row;
  logic [3:0]    host_missing;
  logic          host_error;
  logic          host_ready = 1'b0;
  logic          axil_awvalid = 1'b0;
  logic          axil_awready;
  logic [11:0]   axil_awaddr = '0;
  logic          axil_wvalid = 1'b0;
  logic          axil_wready;
  logic [31:0]   axil_wdata = '0;
  logic [3:0]    axil_wstrb = '0;
  logic          axil_bvalid;
  logic          axil_bready = 1'b0;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid = 1'b0;
  logic          axil_arready;
  logic [11:0]   axil_araddr = '0;
  logic          axil_rvalid;
  logic          axil_rready = 1'b0;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  joiner dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .plane_valid  (plane_valid),
    .plane_data   (plane_data),
    .plane_seq    (plane_seq),
    .plane_row    (plane_row),
    .plane_ready  (plane_ready),
    .host_valid   (host_valid),
    .host_data    (host_data),
    .host_seq     (host_seq),
    .host_row     (host_row),
    .host_missing (host_missing),
    .host_error   (host_error),
    .host_ready   (host_ready),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clock generation
  // aclk toggles on every rising edge of clk, so its rising edges fall on the even clk edges
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      aclk = !aclk;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // run bookkeeping
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  int    watchdog_cycles = 30000;
  int    next_seq = 16;
  int    epoch = 0;
  bit    judge = 1'b0;
  bit    ports_enabled = 1'b0;
  bit    reset_busy = 1'b0;
  bit    ordered_default = 1'b0;
  bit    status_untouched = 1'b1;
  int    expect_corrected = 0;
  int    expect_uncorrected = 0;
  int    special_percent = 0;

  // loop bounds are variables so that verilator does not unroll the inlined bodies
  int    planes = 4;
  int    words_per_row = 8;
  int    rows_per_chunk = 8;
  int    orders = 24;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("error: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  // fp32 addition, ieee 754 binary32, round to nearest even, subnormals kept
  function automatic logic is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic logic is_inf(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [50:0] larger_sig;
    logic [50:0] smaller_sig;
    logic [50:0] sum;
    logic [24:0] mantissa;
    logic        sticky;
    logic        round_up;
    int          larger_exp;
    int          smaller_exp;
    int          shift;
    int          result_exp;

    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if (is_inf(a) && is_inf(b))
      return (a[31] == b[31]) ? a : QUIET_NAN;
    if (is_inf(a))
      return a;
    if (is_inf(b))
      return b;
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    larger_exp = (larger[30:23] == 0) ? 1 : int'(larger[30:23]);
    smaller_exp = (smaller[30:23] == 0) ? 1 : int'(smaller[30:23]);
    larger_sig = {1'b0, larger[30:23] != 0, larger[22:0], 26'b0};
    smaller_sig = {1'b0, smaller[30:23] != 0, smaller[22:0], 26'b0};

    // align with a sticky bit
    shift = larger_exp - smaller_exp;
    if (shift >= 50) begin
      smaller_sig = 51'b1;
    end else begin
      sticky = (smaller_sig & ((51'b1 << shift) - 51'b1)) != 0;
      smaller_sig = smaller_sig >> shift;
      smaller_sig[0] = smaller_sig[0] | sticky;
    end

    if (larger[31] == smaller[31])
      sum = larger_sig + smaller_sig;
    else
      sum = larger_sig - smaller_sig;
    if (sum == 0)
      return 32'h0;

    // normalize
    result_exp = larger_exp;
    if (sum[50]) begin
      sum = {1'b0, sum[50:2], sum[1] | sum[0]};
      result_exp++;
    end else begin
      while (!sum[49] && result_exp > 1) begin
        sum = sum << 1;
        result_exp--;
      end
    end

    // round
    mantissa = {1'b0, sum[49:26]};
    round_up = sum[25] && (sum[24:0] != 0 || mantissa[0]);
    mantissa = mantissa + {24'b0, round_up};
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      result_exp++;
    end
    if (result_exp >= 255)
      return {larger[31], 8'hFF, 23'b0};
    return {larger[31], mantissa[23] ? 8'(result_exp) : 8'h00, mantissa[22:0]};
  endfunction

  // beats and rows
  typedef struct {
    int           seq;
    int           row;
    logic [255:0] data;
    bit           data_given;
    int           at;
    int           id;
  } beat_t;

  typedef struct {
    int           seq;
    int           row;
    int           epoch;
    logic [3:0]   accepted;
    logic [255:0] data [4];
    int           edges [4];
    int           left;
    int           left_edge;
    logic [3:0]   left_missing;
    logic         left_error;
    int           shown_edge;
    bit           optional;
    bit           expect_leave;
    logic [3:0]   may_miss;
    int           expect_error;
    bit           ordered;
    logic [7:0]   word_mask;
  } row_t;

  beat_t plane_queue [4][$];
  beat_t presented [4];
  row_t  rows [int];
  int    beat_ids = 0;
  int    rows_taken = 0;
  int    first_accept_after_reset = -1;
  int    permutations [24][4];

  // sequence numbers wrap at 16 bits, so a run may start anywhere in the range
  function automatic int row_key(int seq, int row);
    return (seq & 16'hFFFF) * 8 + row;
  endfunction

  function automatic void build_permutations();
    int count = 0;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          for (int d = 0; d < 4; d++)
            if (a != b && a != c && a != d && b != c && b != d && c != d) begin
              permutations[count] = '{a, b, c, d};
              count++;
            end
  endfunction

  function automatic void touch_row(int seq, int row);
    int key = row_key(seq, row);
    row_t entry;
    if (rows.exists(key))
      return;
    entry.seq = seq & 16'hFFFF;
    entry.row = row;
    entry.epoch = epoch;
    entry.accepted = '0;
    for (int p = 0; p < planes; p++) begin
      entry.data[p] = '0;
      entry.edges[p] = -1;
    end
    entry.left = 0;
    entry.left_edge = -1;
    entry.left_missing = '0;
    entry.left_error = 1'b0;
    entry.shown_edge = -1;
    entry.optional = 1'b0;
    entry.expect_leave = 1'b1;
    entry.may_miss = '0;
    entry.expect_error = 0;
    entry.ordered = ordered_default;
    entry.word_mask = 8'hFF;
    rows[key] = entry;
  endfunction

  function automatic void plan_row(int seq, int row, logic [3:0] may_miss = '0, bit expect_leave = 1'b1,
                                   int expect_error = 0, logic [7:0] word_mask = 8'hFF);
    int key = row_key(seq, row);
    touch_row(seq, row);
    rows[key].may_miss = may_miss;
    rows[key].expect_leave = expect_leave;
    rows[key].expect_error = expect_error;
    rows[key].word_mask = word_mask;
  endfunction

  function automatic void allow_missing(int seq, int row, logic [3:0] mask);
    int key = row_key(seq, row);
    touch_row(seq, row);
    rows[key].may_miss = rows[key].may_miss | mask;
  endfunction

  // beats of a plane leave in the order of their times, and the driver draws random data for a
  // beat when it first offers it
  function automatic int queue_beat(int plane, int seq, int row, int at);
    beat_t beat;
    int    index = plane_queue[plane].size();
    beat.seq = seq;
    beat.row = row;
    beat.data = '0;
    beat.data_given = 1'b0;
    beat.at = at;
    beat.id = beat_ids;
    beat_ids++;
    while (index > 0 && plane_queue[plane][index - 1].at > at)
      index--;
    if (index == 0 && plane_valid[plane] && plane_queue[plane].size() > 0)
      index = 1;
    plane_queue[plane].insert(index, beat);
    return index;
  endfunction

  function automatic void send(int plane, int seq, int row, int at = 0);
    void'(queue_beat(plane, seq, row, at));
  endfunction

  function automatic void send_data(int plane, int seq, int row, logic [255:0] data, int at);
    int index = queue_beat(plane, seq, row, at);
    plane_queue[plane][index].data = data;
    plane_queue[plane][index].data_given = 1'b1;
  endfunction

  function automatic int take_seq(int chunks = 1);
    int seq = next_seq;
    next_seq += chunks;
    return seq;
  endfunction

  // test data
  logic [31:0] special_words [12] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8040_0000,
                                       32'h007F_FFFF, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F80_0000,
                                       32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001, 32'hFFC0_0000};

  function automatic logic [31:0] random_word();
    if (special_percent > 0 && $urandom_range(0, 99) < special_percent)
      return special_words[$urandom_range(0, 11)];
    return {1'($urandom_range(0, 1)), 8'($urandom_range(118, 136)), 23'($urandom)};
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] data;
    for (int w = 0; w < words_per_row; w++)
      data[32 * w +: 32] = random_word();
    return data;
  endfunction

  // plane drivers
  always @(posedge clk) begin
    for (int p = 0; p < planes; p++) begin
      if (plane_valid[p] && plane_ready[p]) begin
        accept_beat(p, presented[p], cycle);
        if (plane_queue[p].size() > 0 && plane_queue[p][0].id == presented[p].id)
          void'(plane_queue[p].pop_front());
      end
      if (ports_enabled && plane_queue[p].size() > 0 && plane_queue[p][0].at <= cycle + 1) begin
        if (!plane_queue[p][0].data_given) begin
          plane_queue[p][0].data = random_row();
          plane_queue[p][0].data_given = 1'b1;
        end
        presented[p] = plane_queue[p][0];
        plane_valid[p] <= 1'b1;
        plane_data[256 * p +: 256] <= presented[p].data;
        plane_seq[16 * p +: 16] <= 16'(presented[p].seq);
        plane_row[3 * p +: 3] <= 3'(presented[p].row);
      end else begin
        plane_valid[p] <= 1'b0;
      end
    end
  end

  function automatic void accept_beat(int plane, beat_t beat, int at_edge);
    int key = row_key(beat.seq, beat.row);
    touch_row(beat.seq, beat.row);
    if (rows[key].accepted[plane])
      fail($sformatf("bench sent plane %0d of seq %0d row %0d twice", plane, beat.seq, beat.row));
    if (rows[key].epoch != epoch)
      fail($sformatf("bench sent seq %0d row %0d across a reset", beat.seq, beat.row));
    rows[key].accepted[plane] = 1'b1;
    rows[key].data[plane] = beat.data;
    rows[key].edges[plane] = at_edge;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = at_edge;
  endfunction

  function automatic bit queues_busy();
    for (int p = 0; p < planes; p++)
      if (plane_queue[p].size() > 0 || plane_valid[p])
        return 1'b1;
    return 1'b0;
  endfunction

  // host side
  int          host_mode = HOST_HIGH;
  bit          host_held = 1'b0;
  logic [279:0] host_held_value;

  always @(posedge clk) begin
    case (host_mode)
      HOST_HIGH:   host_ready <= 1'b1;
      HOST_LOW:    host_ready <= 1'b0;
      HOST_TOGGLE: host_ready <= !host_ready;
      default:     host_ready <= 1'($urandom_range(0, 1));
    endcase
  end

  always @(posedge clk) begin
    if (judge) begin
      if (host_held && !reset_busy) begin
        if (!host_valid)
          fail("host_valid fell before host_ready took the row");
        else if ({host_data, host_seq, host_row, host_missing, host_error} != host_held_value)
          fail("host row changed while host_ready was low");
      end
      if (host_valid && !host_held)
        note_shown();
      if (host_valid && host_ready)
        take_row();
      host_held = host_valid && !host_ready;
      host_held_value = {host_data, host_seq, host_row, host_missing, host_error};
    end else begin
      host_held = 1'b0;
    end
  end

  function automatic void note_shown();
    int key = row_key(int'(host_seq), int'(host_row));
    if (rows.exists(key) && rows[key].shown_edge < 0)
      rows[key].shown_edge = cycle - 1;
  endfunction

  function automatic logic [255:0] fold_in_order(int key, logic [3:0] folded, int order [4]);
    logic [255:0] result;
    for (int w = 0; w < words_per_row; w++) begin
      logic [31:0] sum = NEGATIVE_ZERO;
      for (int i = 0; i < planes; i++)
        if (folded[order[i]])
          sum = fp32_add(sum, rows[key].data[order[i]][32 * w +: 32]);
      result[32 * w +: 32] = sum;
    end
    return result;
  endfunction

  function automatic bit order_allowed(int key, logic [3:0] folded, int order [4]);
    for (int i = 0; i < planes; i++)
      for (int j = i + 1; j < planes; j++)
        if (folded[order[i]] && folded[order[j]] &&
            rows[key].edges[order[i]] > rows[key].edges[order[j]])
          return 1'b0;
    return 1'b1;
  endfunction

  // a row matches when one order, the same for every word, gives every checked word exactly
  function automatic bit fold_matches(int key, logic [3:0] folded, logic [255:0] seen, logic [7:0] word_mask,
                                      bit ordered);
    for (int n = 0; n < orders; n++) begin
      bit match = 1'b1;
      if (ordered && !order_allowed(key, folded, permutations[n]))
        continue;
      for (int w = 0; w < words_per_row && match; w++) begin
        logic [31:0] sum = NEGATIVE_ZERO;
        if (!word_mask[w])
          continue;
        for (int i = 0; i < planes; i++)
          if (folded[permutations[n][i]])
            sum = fp32_add(sum, rows[key].data[permutations[n][i]][32 * w +: 32]);
        if (sum != seen[32 * w +: 32])
          match = 1'b0;
      end
      if (match)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void acceptance_order(int key, output int order [4]);
    order = '{0, 1, 2, 3};
    for (int i = 0; i < planes; i++)
      for (int j = 0; j < planes - 1 - i; j++)
        if (rows[key].edges[order[j]] > rows[key].edges[order[j + 1]]) begin
          int swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
  endfunction

  string order_rule [2] = '{"no order found either", "the order is required"};

  function automatic void take_row();
    int         key = row_key(int'(host_seq), int'(host_row));
    logic [3:0] folded = ~host_missing;
    int         order [4];
    rows_taken++;
    if (!rows.exists(key) || rows[key].accepted == 0) begin
      fail($sformatf("row seq %0d row %0d left but none of its beats was accepted", host_seq, host_row));
      return;
    end
    if (rows[key].left != 0)
      fail($sformatf("row seq %0d row %0d left twice (first at cycle %0d)", host_seq, host_row,
                     rows[key].left_edge));
    if (rows[key].epoch != epoch && !reset_busy)
      fail($sformatf("row seq %0d row %0d was discarded by reset but left afterwards", host_seq, host_row));
    if (!rows[key].expect_leave)
      fail($sformatf("row seq %0d row %0d left, but only late beats were sent for it", host_seq, host_row));
    if ((folded & ~rows[key].accepted) != 0)
      fail($sformatf("row seq %0d row %0d: host_missing %b names a plane that was not accepted (accepted %b)",
                     host_seq, host_row, host_missing, rows[key].accepted));
    if (rows[key].expect_error != 2 && host_error != 1'(rows[key].expect_error))
      fail($sformatf("row seq %0d row %0d: host_error %b, expected %0d", host_seq, host_row, host_error,
                     rows[key].expect_error));
    if (folded != 0 && (folded & ~rows[key].accepted) == 0 &&
        !fold_matches(key, folded, host_data, rows[key].word_mask, rows[key].ordered)) begin
      acceptance_order(key, order);
      fail($sformatf("row seq %0d row %0d missing %b: data %h, expected %h in acceptance order (%s)",
                     host_seq, host_row, host_missing, host_data, fold_in_order(key, folded, order),
                     order_rule[rows[key].ordered]));
    end
    if (folded == 0)
      fail($sformatf("row seq %0d row %0d left with every plane missing", host_seq, host_row));
    rows[key].left++;
    rows[key].left_edge = cycle;
    rows[key].left_missing = host_missing;
    rows[key].left_error = host_error;
  endfunction

  function automatic int rows_outstanding();
    int count = 0;
    foreach (rows[key])
      if (rows[key].epoch == epoch && !rows[key].optional && rows[key].expect_leave &&
          rows[key].accepted != 0 && rows[key].left == 0)
        count++;
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(int edge_index);
    while (cycle < edge_index)
      @(posedge clk);
  endtask

  task automatic drain(int limit = 3000);
    int waited = 0;
    while (queues_busy() || rows_outstanding() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        int listed = 0;
        fail($sformatf("%0d rows still open %0d cycles into the drain (queued beats %0d %0d %0d %0d)",
                       rows_outstanding(), limit, plane_queue[0].size(), plane_queue[1].size(),
                       plane_queue[2].size(), plane_queue[3].size()));
        foreach (rows[key])
          if (rows[key].epoch == epoch && !rows[key].optional && rows[key].expect_leave &&
              rows[key].accepted != 0 && rows[key].left == 0 && listed < 8) begin
            $display("  open: seq %0d row %0d accepted %b", rows[key].seq, rows[key].row, rows[key].accepted);
            listed++;
          end
        return;
      end
    end
    wait_cycles(24);
  endtask

  // end of run checks
  function automatic void check_rows_final();
    foreach (rows[key]) begin
      if (rows[key].epoch != epoch || rows[key].optional || rows[key].accepted == 0)
        continue;
      if (rows[key].expect_leave && rows[key].left == 0)
        fail($sformatf("row seq %0d row %0d never left (accepted %b)", rows[key].seq, rows[key].row,
                       rows[key].accepted));
      if (rows[key].left != 0 && (rows[key].left_missing & rows[key].accepted & ~rows[key].may_miss) != 0)
        fail($sformatf("row seq %0d row %0d left with missing %b although planes %b were all offered in time",
                       rows[key].seq, rows[key].row, rows[key].left_missing, rows[key].accepted));
    end
  endfunction

  function automatic void expected_counts(output int late, output int partial_clean, output int partial_all);
    late = 0;
    partial_clean = 0;
    partial_all = 0;
    foreach (rows[key]) begin
      if (rows[key].epoch != epoch || rows[key].optional)
        continue;
      if (rows[key].left != 0) begin
        late += $countones(rows[key].accepted & rows[key].left_missing);
        if (rows[key].left_missing != 0) begin
          partial_all++;
          if (!rows[key].left_error)
            partial_clean++;
        end
      end else if (!rows[key].expect_leave) begin
        late += $countones(rows[key].accepted);
      end
    end
  endfunction

  task automatic check_counters();
    int          late;
    int          partial_clean;
    int          partial_all;
    logic [31:0] value;
    logic [31:0] status;
    expected_counts(late, partial_clean, partial_all);
    axil_read(LATE_COUNT_ADDR, value);
    if (value != late)
      fail($sformatf("LATE_COUNT %0d, expected %0d", value, late));
    axil_read(TIMEOUT_COUNT_ADDR, value);
    if (value < partial_clean || value > partial_all)
      fail($sformatf("TIMEOUT_COUNT %0d, expected %0d to %0d", value, partial_clean, partial_all));
    axil_read(CORRECTED_ADDR, value);
    if (value != expect_corrected)
      fail($sformatf("CORRECTED_COUNT %0d, expected %0d", value, expect_corrected));
    axil_read(UNCORRECTED_ADDR, value);
    if (value != expect_uncorrected)
      fail($sformatf("UNCORRECTED_COUNT %0d, expected %0d", value, expect_uncorrected));
    axil_read(STATUS_ADDR, status);
    if (status[31:4] != 0)
      fail($sformatf("STATUS %h has bits set above bit 3", status));
    if (status_untouched) begin
      if (status[3] != (late != 0) || status[1] != (expect_uncorrected != 0) ||
          status[0] != (expect_corrected != 0) || (partial_clean != 0 && !status[2]) ||
          (partial_all == 0 && status[2]))
        fail($sformatf("STATUS %h does not match the events of the run (late %0d, partial %0d, corrected %0d, uncorrected %0d)",
                       status, late, partial_all, expect_corrected, expect_uncorrected));
    end
    $display("counters: late %0d, partial rows %0d, corrected %0d, uncorrected %0d, rows taken %0d",
             late, partial_all, expect_corrected, expect_uncorrected, rows_taken);
  endtask

  // axi4-lite master
  int  axil_writes_open = 0;
  int  axil_reads_open = 0;
  bit  axil_b_held = 1'b0;
  bit  axil_r_held = 1'b0;
  logic [1:0]  axil_b_held_resp;
  logic [33:0] axil_r_held_value;
  int  rst_low_first = -100;
  int  rst_low_last = -100;
  bit  rst_seen_low = 1'b0;
  int  power_up_slack = 0;

  function automatic bit slave_closed_by_rst_n(int at_edge);
    return rst_seen_low && at_edge >= rst_low_first + 2 + power_up_slack && at_edge <= rst_low_last + 8;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!rst_seen_low || rst_low_last != cycle - 1)
        rst_low_first = cycle;
      rst_low_last = cycle;
      rst_seen_low = 1'b1;
    end
    if (slave_closed_by_rst_n(cycle) && plane_ready != 0)
      fail($sformatf("plane_ready %b while the rst_n sequence holds the ports closed", plane_ready));
  end

  always @(posedge aclk) begin
    if (!aresetn) begin
      if (axil_awvalid && axil_awready && axil_wvalid && axil_wready)
        fail("write accepted while aresetn was low");
      if (axil_arvalid && axil_arready)
        fail("read accepted while aresetn was low");
      axil_writes_open = 0;
      axil_reads_open = 0;
      axil_b_held = 1'b0;
      axil_r_held = 1'b0;
    end else if (judge) begin
      if (axil_b_held && (!axil_bvalid || axil_bresp != axil_b_held_resp))
        fail("bvalid or bresp changed before bready");
      if (axil_r_held && (!axil_rvalid || {axil_rresp, axil_rdata} != axil_r_held_value))
        fail("rvalid or rdata changed before rready");
      if (axil_awvalid && axil_wvalid && axil_awready != axil_wready)
        fail("awready and wready differ");
      if (axil_awvalid && axil_awready && axil_wvalid && axil_wready) begin
        if (slave_closed_by_rst_n(cycle))
          fail("write accepted while the rst_n sequence holds the slave closed");
        if (axil_arvalid && axil_arready)
          fail("write and read accepted on one edge");
        axil_writes_open++;
      end else if (axil_arvalid && axil_arready) begin
        if (slave_closed_by_rst_n(cycle))
          fail("read accepted while the rst_n sequence holds the slave closed");
        if (axil_awvalid && axil_wvalid)
          fail("read accepted ahead of a write offered on the same edge");
        axil_reads_open++;
      end
      if (axil_bvalid && axil_writes_open == 0)
        fail("bvalid without an open write");
      if (axil_rvalid && axil_reads_open == 0)
        fail("rvalid without an open read");
      if (axil_bvalid && axil_bready)
        axil_writes_open--;
      if (axil_rvalid && axil_rready)
        axil_reads_open--;
      axil_b_held = axil_bvalid && !axil_bready;
      axil_b_held_resp = axil_bresp;
      axil_r_held = axil_rvalid && !axil_rready;
      axil_r_held_value = {axil_rresp, axil_rdata};
    end
  end

  // waits for the aclk edge on which cycle equals edge_index (edge_index must be even)
  task automatic wait_aclk_edge(int edge_index);
    do
      @(posedge aclk);
    while (cycle < edge_index);
  endtask

  // one process drives the master, so a transfer's code is not repeated at every call
  // it drives on the falling edge of clk: verilator lets a flop see a value that a resumed
  // process assigns on the same rising edge, which would move every transfer by one edge
  localparam int AXIL_WRITE = 0;
  localparam int AXIL_READ = 1;
  localparam int AXIL_BOTH = 2;
  localparam int AXIL_READ_LEFT_OPEN = 3;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          present_edge;
    int          accept_limit;
  } axil_request_t;

  axil_request_t axil_requests [$];
  int            axil_tickets = 0;
  int            axil_done = 0;
  logic [31:0]   axil_result_data [int];
  int            axil_result_write_edge [int];
  int            axil_result_read_edge [int];

  initial begin
    axil_request_t request;
    int            waited;
    int            write_edge;
    int            read_edge;
    bit            write_offered;
    bit            read_offered;
    bit            write_answered;
    bit            read_answered;
    logic [31:0]   read_data;
    forever begin
      while (axil_requests.size() == 0)
        @(posedge aclk);
      request = axil_requests.pop_front();
      write_offered = request.kind == AXIL_WRITE || request.kind == AXIL_BOTH;
      read_offered = request.kind != AXIL_WRITE;
      write_edge = -1;
      read_edge = -1;
      read_data = 'x;
      wait_aclk_edge(request.present_edge);
      @(negedge clk);
      axil_awvalid = write_offered;
      axil_wvalid = write_offered;
      axil_awaddr = request.address;
      axil_wdata = request.data;
      axil_wstrb = request.strobe;
      axil_arvalid = read_offered;
      axil_araddr = request.address;
      write_answered = !write_offered;
      read_answered = !read_offered;
      waited = 0;
      while (!write_answered || !read_answered) begin
        @(posedge aclk);
        if (write_edge < 0) begin
          if (aresetn && axil_awvalid && axil_awready && axil_wvalid && axil_wready)
            write_edge = cycle;
        end else if (!write_answered && axil_bvalid && axil_bready) begin
          write_answered = 1'b1;
          if (axil_bresp != 2'b00)
            fail($sformatf("bresp %b for a write to %h", axil_bresp, request.address));
        end
        if (read_edge < 0) begin
          if (aresetn && axil_arvalid && axil_arready)
            read_edge = cycle;
        end else if (!read_answered && axil_rvalid && (axil_rready || request.kind == AXIL_READ_LEFT_OPEN)) begin
          read_answered = 1'b1;
          read_data = axil_rdata;
          if (axil_rresp != 2'b00)
            fail($sformatf("rresp %b for a read of %h", axil_rresp, request.address));
        end
        waited++;
        @(negedge clk);
        axil_awvalid = write_offered && write_edge < 0;
        axil_wvalid = write_offered && write_edge < 0;
        axil_arvalid = read_offered && read_edge < 0;
        axil_bready = write_edge >= 0 && !write_answered && $urandom_range(0, 3) != 0;
        axil_rready = read_edge >= 0 && !read_answered && request.kind != AXIL_READ_LEFT_OPEN &&
                      $urandom_range(0, 3) != 0;
        if (((write_offered && write_edge < 0) || (read_offered && read_edge < 0)) && waited > request.accept_limit) begin
          fail($sformatf("transfer at %h not accepted", request.address));
          break;
        end
        if (waited > request.accept_limit + 100) begin
          fail($sformatf("no response for a transfer at %h", request.address));
          break;
        end
      end
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_arvalid = 1'b0;
      axil_bready = 1'b0;
      axil_rready = 1'b0;
      axil_result_data[axil_done] = read_data;
      axil_result_write_edge[axil_done] = write_edge;
      axil_result_read_edge[axil_done] = read_edge;
      axil_done++;
    end
  end

  task automatic axil_transfer(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                               int present_edge, int accept_limit, output logic [31:0] read_data,
                               output int write_edge, output int read_edge);
    axil_request_t request;
    int            ticket = axil_tickets;
    axil_tickets++;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.present_edge = present_edge;
    request.accept_limit = accept_limit;
    axil_requests.push_back(request);
    while (axil_done <= ticket)
      @(posedge aclk);
    read_data = axil_result_data[ticket];
    write_edge = axil_result_write_edge[ticket];
    read_edge = axil_result_read_edge[ticket];
  endtask

  // offers the write on the next aclk edge, or at present_edge, and returns the edge that accepted it
  task automatic axil_write_at(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int present_edge,
                               output int accepted_at, input int accept_limit = 100);
    logic [31:0] unused;
    int          read_edge;
    axil_transfer(AXIL_WRITE, address, data, strobe, present_edge, accept_limit, unused, accepted_at, read_edge);
  endtask

  task automatic axil_read_at(logic [11:0] address, int present_edge, output logic [31:0] data,
                              output int accepted_at, input int accept_limit = 100);
    int write_edge;
    axil_transfer(AXIL_READ, address, 32'h0, 4'h0, present_edge, accept_limit, data, write_edge, accepted_at);
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int accepted_at;
    axil_write_at(address, data, strobe, 0, accepted_at);
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    int accepted_at;
    axil_read_at(address, 0, data, accepted_at);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    axil_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // reset
  task automatic power_up();
    rst_n = 1'b0;
    aresetn = 1'b0;
    power_up_slack = 2;
    wait_until(24);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    judge = 1'b1;
    wait_ports_open(200);
    power_up_slack = 0;
    ports_enabled = 1'b1;
    expect_register(ID_ADDR, ID_VALUE, "after reset");
  endtask

  task automatic wait_ports_open(int limit);
    int waited = 0;
    while (plane_ready != 4'hF) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("plane_ready %b still not all high %0d cycles after reset", plane_ready, limit));
        return;
      end
    end
  endtask

  // after the ports have closed: every beat not yet accepted is dropped and open rows become optional
  function automatic void discard_traffic();
    for (int p = 0; p < planes; p++)
      plane_queue[p].delete();
    foreach (rows[key])
      if (rows[key].epoch == epoch && rows[key].left == 0)
        rows[key].optional = 1'b1;
    epoch++;
    first_accept_after_reset = -1;
  endfunction

  task automatic wait_ports_closed(int limit);
    int waited = 0;
    while (plane_ready != 4'h0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("plane_ready %b did not fall after rst_n", plane_ready));
        return;
      end
    end
  endtask

  // traffic
  // plane p sends the rows of every chunk rotated by rotate * p, so the head beats fall in different slices
  function automatic void queue_chunks(int first_seq, int chunks, int rotate = 2, int gap_percent = 0,
                                       int start_at = 0);
    int at [4];
    for (int p = 0; p < planes; p++)
      at[p] = start_at;
    for (int c = 0; c < chunks; c++)
      for (int i = 0; i < rows_per_chunk; i++)
        for (int p = 0; p < planes; p++) begin
          if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
            at[p] += $urandom_range(1, 6);
          send(p, first_seq + c, (i + rotate * p) % 8, at[p]);
        end
  endfunction

  // every plane sends the rows of every chunk in its own random order
  function automatic void queue_random_chunks(int first_seq, int chunks, int gap_percent, int start_at = 0);
    int at [4];
    int order [8];
    for (int p = 0; p < planes; p++)
      at[p] = start_at;
    for (int c = 0; c < chunks; c++)
      for (int p = 0; p < planes; p++) begin
        order = '{0, 1, 2, 3, 4, 5, 6, 7};
        order.shuffle();
        for (int i = 0; i < rows_per_chunk; i++) begin
          if ($urandom_range(0, 99) < gap_percent)
            at[p] += $urandom_range(1, 12);
          send(p, first_seq + c, order[i], at[p]);
        end
      end
  endfunction

  function automatic int accepted_in_window(int from_edge, int to_edge);
    int count = 0;
    foreach (rows[key])
      for (int p = 0; p < planes; p++)
        if (rows[key].accepted[p] && rows[key].edges[p] >= from_edge && rows[key].edges[p] < to_edge)
          count++;
    return count;
  endfunction

  function automatic int older_seq(int seq, int tags_back);
    return (seq - 128 * tags_back) & 16'hFFFF;
  endfunction

  // opens a row with plane 0 and sends count beats of older tags to its slot, each dropped as late
  task automatic make_late_events(int count, int row, output int open_seq);
    int start;
    open_seq = take_seq();
    start = cycle + 4;
    send(0, open_seq, row, start);
    for (int k = 1; k <= count; k++) begin
      plan_row(older_seq(open_seq, k), row, '0, 1'b0);
      send(1 + k % 3, older_seq(open_seq, k), row, start + 6 + 4 * k);
    end
    wait_cycles(30 + 4 * count);
  endtask

  function automatic void complete_row(int seq, int row, logic [3:0] mask, int at = 0);
    for (int p = 0; p < planes; p++)
      if (mask[p])
        send(p, seq, row, at);
  endfunction

  // workload
  task automatic test_workload();
    int  first = take_seq(300);
    int  start;
    int  rows_before;
    real gbps;
    host_mode = HOST_HIGH;
    start = cycle;
    queue_chunks(first, 300);
    wait_until(start + 300);
    rows_before = rows_taken;
    wait_until(start + 2100);
    gbps = real'(rows_taken - rows_before) * 256.0 / (1800.0 * period_ns);
    $display("workload: %0d rows in 1800 cycles", rows_taken - rows_before);
    $display("FIGURE egress_gbps %0.1f", gbps);
    drain();
  endtask

  // latency
  task automatic test_latency();
    int max_latency = 0;
    ordered_default = 1'b1;
    host_mode = HOST_HIGH;
    for (int k = 0; k < 40; k++) begin
      int gap = k % 10;
      int row = (3 * k) % 8;
      int seq = take_seq();
      int key = row_key(seq, row);
      int start = cycle + 4;
      int plane_order [4];
      int last_edge;
      int pair_gap;
      int latency;
      int planned;
      for (int i = 0; i < 4; i++)
        plane_order[i] = (i + k) % 4;
      plan_row(seq, row);
      send(plane_order[0], seq, row, start);
      send(plane_order[1], seq, row, start + 8);
      send(plane_order[2], seq, row, start + 16);
      send(plane_order[3], seq, row, (gap == 0) ? start + 24 : start + 16 + gap);
      while (rows[key].left == 0 && cycle < start + 90)
        @(posedge clk);
      if (rows[key].left == 0) begin
        fail($sformatf("latency row seq %0d row %0d did not leave", seq, row));
        continue;
      end
      last_edge = 0;
      for (int p = 0; p < 4; p++)
        if (rows[key].edges[p] > last_edge)
          last_edge = rows[key].edges[p];
      pair_gap = rows[key].edges[plane_order[3]] - rows[key].edges[plane_order[2]];
      latency = rows[key].shown_edge - last_edge;
      planned = (pair_gap >= 1 && pair_gap <= 6) ? 16 - pair_gap : 12;
      $display("latency: seq %0d row %0d, last two beats %0d cycles apart: %0d cycles (plan %0d)",
               seq, row, pair_gap, latency, planned);
      if (latency != planned)
        fail($sformatf("row seq %0d row %0d took %0d cycles, the plan gives %0d for beats %0d cycles apart",
                       seq, row, latency, planned, pair_gap));
      if (latency > max_latency)
        max_latency = latency;
      wait_cycles(4);
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    drain();
  endtask

  // fold order and rounding
  logic [31:0] fold_cases [16][4] = '{
    '{32'h4B80_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h8000_0000},
    '{32'h4B80_0000, 32'h3F80_0000, 32'hCB80_0000, 32'h3F80_0000},
    '{32'h3F80_0000, 32'h3380_0000, 32'h3380_0000, 32'h2780_0000},
    '{32'h0000_0001, 32'h8000_0003, 32'h007F_FFFF, 32'h0000_0002},
    '{32'h0080_0000, 32'h8000_0001, 32'h8000_0001, 32'h0000_0001},
    '{32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h3F80_0000},
    '{32'h7F7F_FFFF, 32'h7300_0000, 32'hFF7F_FFFF, 32'h0000_0000},
    '{32'h7F80_0000, 32'hFF80_0000, 32'h3F80_0000, 32'h0000_0000},
    '{32'h7F80_0001, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000},
    '{32'h3F80_0000, 32'hFFC0_0000, 32'h3F80_0000, 32'h7F80_0000},
    '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
    '{32'h0000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
    '{32'h3F80_0000, 32'hBF80_0000, 32'h8000_0000, 32'h8000_0000},
    '{32'h4B00_0001, 32'h3F00_0000, 32'h3F00_0000, 32'hCB00_0000},
    '{32'hFF80_0000, 32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F7F_FFFF},
    '{32'h8080_0000, 32'h0080_0001, 32'h8000_0001, 32'h3400_0000}
  };

  // gaps between the four beats of a row; 0 puts two beats on one edge
  int fold_gaps [18][3] = '{
    '{1, 1, 1}, '{2, 2, 2}, '{3, 3, 3}, '{4, 4, 4}, '{5, 5, 5}, '{6, 6, 6},
    '{7, 7, 7}, '{8, 8, 8}, '{9, 9, 9}, '{1, 5, 9}, '{9, 5, 1}, '{2, 7, 3},
    '{6, 1, 8}, '{4, 9, 2}, '{3, 1, 6}, '{5, 8, 1}, '{0, 3, 0}, '{0, 2, 4}
  };

  task automatic test_fold();
    ordered_default = 1'b1;
    host_mode = HOST_HIGH;
    for (int round = 0; round < 3; round++)
      for (int n = 0; n < 18; n++) begin
        int           seq = take_seq();
        int           row = (n + 3 * round) % 8;
        int           start = cycle + 4;
        int           at = start;
        logic [255:0] beats [4];
        for (int i = 0; i < 4; i++)
          for (int w = 0; w < 8; w++)
            beats[i][32 * w +: 32] = (w < 6) ? fold_cases[(n + w + round) % 16][i] : random_word();
        for (int i = 0; i < 4; i++) begin
          send_data((i + n + round) % 4, seq, row, beats[i], at);
          if (i < 3)
            at += fold_gaps[n][i];
        end
        wait_until(at + 4);
      end
    drain();

    // a beat of another slot of the slice sits at the check stage when the bypass is due, in every
    // slice, with the slices one edge apart so that no two beats meet at the crossbar
    for (int rb = 1; rb <= 6; rb++)
      for (int variant = 0; variant < 2; variant++) begin
        int sa = rb + 1 + variant;
        int seq_a = take_seq();
        int seq_b = take_seq();
        int start = cycle + 4;
        for (int row = 0; row < 8; row++) begin
          int at = start + row;
          send(0, seq_a, row, at);
          send(1, seq_b, row, at + rb);
          send(2, seq_a, row, at + sa);
          send(1, seq_a, row, at + 20);
          send(3, seq_a, row, at + 28);
          send(0, seq_b, row, at + 24);
          send(2, seq_b, row, at + 32);
          send(3, seq_b, row, at + 40);
        end
        wait_until(start + 52);
      end
    drain();

    // deep cancellation in every lane of every slice at every exponent
    fold_cancellations();
  endtask

  // 1.0 * 2^e less (2 - 2^-23) * 2^(e-1) leaves 2^(e-151), which is subnormal up to e = 24 and
  // needs the normalization limit of the lane, and at e = 1 the smaller operand is subnormal
  function automatic logic [63:0] cancellation_pair(int exponent, bit sign);
    logic [31:0] larger = {sign, 8'(exponent), 23'h0};
    logic [31:0] smaller = {!sign, 8'(exponent - 1), 23'h7F_FFFF};
    return {larger, smaller};
  endfunction

  task automatic fold_cancellations();
    int first = take_seq(254);
    int start = cycle + 4;
    for (int c = 0; c < 254; c++)
      for (int i = 0; i < rows_per_chunk; i++)
        for (int p = 0; p < planes; p++) begin
          int           row = (i + 2 * p) % 8;
          logic [255:0] data = {8{NEGATIVE_ZERO}};
          if (p < 2)
            for (int w = 0; w < words_per_row; w++) begin
              logic [63:0] pair = cancellation_pair(1 + (c + 32 * w + 5 * row) % 254, 1'((c + w + row) % 2));
              data[32 * w +: 32] = (p == 0) ? pair[63:32] : pair[31:0];
            end
          send_data(p, first + c, row, data, start);
        end
    drain();
  endtask

  // random traffic with host backpressure
  task automatic test_backpressure();
    int first;
    int steps = 0;
    special_percent = 2;

    // workload with host_ready low for long, then toggling every cycle
    first = take_seq(120);
    host_mode = HOST_LOW;
    queue_chunks(first, 120);
    wait_cycles(700);
    if (rows_taken != 0)
      fail("rows taken while host_ready was low");
    host_mode = HOST_TOGGLE;
    wait_cycles(500);
    host_mode = HOST_HIGH;
    drain();

    // random traffic through every host mode
    first = take_seq(100);
    queue_random_chunks(first, 100, 15, cycle + 2);
    while (queues_busy() && steps < 12) begin
      host_mode = (steps % 4 == 0) ? HOST_TOGGLE : (steps % 4 == 1) ? HOST_LOW :
                  (steps % 4 == 2) ? HOST_RANDOM : HOST_HIGH;
      wait_cycles((host_mode == HOST_LOW) ? 400 : 150);
      steps++;
    end
    host_mode = HOST_TOGGLE;
    drain();
    host_mode = HOST_HIGH;
    wait_cycles(10);
  endtask

  // timeout, partial rows and late beats
  task automatic test_timeout();
    int          seqs [12];
    logic [3:0]  present [12];
    int          start;
    int          seq_x;
    int          first;

    // rows with planes missing leave partial
    axil_write(TIMEOUT_ADDR, 32'h01);
    start = cycle + 4;
    for (int i = 0; i < 12; i++) begin
      seqs[i] = take_seq();
      present[i] = '0;
      for (int j = 0; j <= i % 3; j++)
        present[i][(i + j) % 4] = 1'b1;
      complete_row(seqs[i], i % 8, present[i], start + 2 * i);
    end
    drain(1200);
    for (int i = 0; i < 12; i++)
      if (rows[row_key(seqs[i], i % 8)].left_missing != ~present[i])
        fail($sformatf("partial row seq %0d row %0d left with missing %b, expected %b", seqs[i], i % 8,
                       rows[row_key(seqs[i], i % 8)].left_missing, ~present[i]));

    // the missing beats arrive after the timeout
    for (int i = 0; i < 12; i += 2) begin
      allow_missing(seqs[i], i % 8, ~present[i]);
      complete_row(seqs[i], i % 8, ~present[i], cycle + 4 + 3 * i);
    end
    wait_cycles(80);

    // host_ready low far longer than the timeout while every beat is offered
    axil_write(TIMEOUT_ADDR, 32'h02);
    host_mode = HOST_LOW;
    queue_chunks(take_seq(60), 60);
    wait_cycles(900);
    host_mode = HOST_HIGH;
    drain();

    // slice 0 is full and every head beat is for slice 0, a row of slice 5 waits for plane 3
    axil_write(TIMEOUT_ADDR, 32'h14);
    host_mode = HOST_LOW;
    seq_x = take_seq();
    start = cycle + 4;
    complete_row(seq_x, 5, 4'b0001, start);
    complete_row(seq_x, 5, 4'b0010, start + 1);
    complete_row(seq_x, 5, 4'b0100, start + 2);
    first = take_seq(24);
    for (int i = 0; i < 24; i++)
      complete_row(first + i, 0, 4'b1111, start + 3);
    complete_row(seq_x, 5, 4'b1000, start + 3);
    wait_cycles(1200);
    if (rows[row_key(seq_x, 5)].accepted != 4'b0111)
      fail($sformatf("stall with a blocked head not reached: row seq %0d row 5 accepted %b during the stall", seq_x,
                     rows[row_key(seq_x, 5)].accepted));
    host_mode = HOST_HIGH;
    drain();

    // a limit of 0 disables the timeout
    axil_write(TIMEOUT_ADDR, 32'h00);
    first = take_seq(4);
    start = cycle + 4;
    for (int i = 0; i < 4; i++)
      complete_row(first + i, 2 * i, 4'b0011, start + i);
    wait_cycles(700);
    for (int i = 0; i < 4; i++)
      if (rows[row_key(first + i, 2 * i)].left != 0)
        fail($sformatf("row seq %0d row %0d left although the timeout is disabled", first + i, 2 * i));
    for (int i = 0; i < 4; i++)
      complete_row(first + i, 2 * i, 4'b1100, cycle + 4 + i);
    drain();

    // an eviction chosen while the slice holds, in every slice
    for (int r = 0; r < 8; r++)
      eviction_during_hold(r);
    axil_write(TIMEOUT_ADDR, 32'h38);
  endtask

  // the slice takes a beat every cycle and the last beats of its rows fill the egress, so the read
  // stage holds a folding beat when the slice holds. the rows stay open for at most four ticks,
  // below the limit of six that lets the scan choose the aged row during the hold.
  task automatic eviction_during_hold(int row);
    int aged = take_seq();
    int first;
    int start;
    plan_row(aged, row, 4'b1110);
    send(0, aged, row, cycle + 4);
    wait_cycles(520);

    host_mode = HOST_LOW;
    first = take_seq(45);
    start = cycle + 4;
    for (int k = 0; k < 180; k++)
      send(k % 4, first + k % 45, row, start);
    wait_cycles(240);
    if (!queues_busy())
      fail($sformatf("slice %0d took every beat while host_ready was low", row));

    axil_write(TIMEOUT_ADDR, 32'h06);
    wait_cycles(300);
    axil_write(TIMEOUT_ADDR, 32'h00);
    host_mode = HOST_HIGH;
    drain();
    if (rows[row_key(aged, row)].left_missing != 4'b1110)
      fail($sformatf("aged row seq %0d row %0d left with missing %b, expected 1110", aged, row,
                     rows[row_key(aged, row)].left_missing));
  endtask

  // eviction time of a partial row
  // the bound counts the limit from the first beat and adds two scans of 128 cycles and the
  // eviction's own path to the host, because a slot that the scan visits while the eviction
  // register still holds the slot chosen just before it waits for the next pass
  localparam int EVICTION_SLACK = 2 * 128 + 48;
  int eviction_fastest = 1 << 30;
  int eviction_slowest = -1;

  function automatic int first_edge(int key);
    int first = -1;
    for (int p = 0; p < planes; p++)
      if (rows[key].accepted[p] && (first < 0 || rows[key].edges[p] < first))
        first = rows[key].edges[p];
    return first;
  endfunction

  function automatic void check_eviction_time(int seq, int row, int limit, int scale);
    int key = row_key(seq, row);
    int tick = 64 << scale;
    int waited;
    int extra;
    if (rows[key].left == 0 || rows[key].left_missing == 0 || rows[key].shown_edge < 0) begin
      fail($sformatf("row seq %0d row %0d did not leave partial under limit %0d, scale %0d", seq & 16'hFFFF, row,
                     limit, scale));
      return;
    end
    waited = rows[key].shown_edge - first_edge(key);
    extra = waited - (limit - 1) * tick;
    if (extra < eviction_fastest)
      eviction_fastest = extra;
    if (extra > eviction_slowest)
      eviction_slowest = extra;
    if (waited < (limit - 1) * tick || waited > limit * tick + EVICTION_SLACK)
      fail($sformatf("row seq %0d row %0d left %0d cycles after its first beat, limit %0d and scale %0d allow %0d to %0d",
                     seq & 16'hFFFF, row, waited, limit, scale, (limit - 1) * tick, limit * tick + EVICTION_SLACK));
  endfunction

  // a few partial rows in every slice under one limit and scale
  task automatic timed_partial_rows(int limit, int scale, int per_slice);
    int first = take_seq(per_slice);
    int start;
    axil_write(TIMEOUT_ADDR, 32'(scale << 4 | limit));
    start = cycle + 4;
    for (int k = 0; k < per_slice; k++)
      for (int r = 0; r < 8; r++) begin
        logic [3:0] present = 4'b0111 << ((k + r) % 2);
        allow_missing(first + k, r, ~present);
        complete_row(first + k, r, present, start + 5 * k + 11 * r);
      end
    drain(limit * (64 << scale) + 600);
    for (int k = 0; k < per_slice; k++)
      for (int r = 0; r < 8; r++)
        check_eviction_time(first + k, r, limit, scale);
  endtask

  // every slot of every slice times out
  task automatic test_ages();
    int first;
    int start;
    int limit = 12;
    int spread = 520;
    int seqs [144][8];

    // slices start their slot order 16 slots apart, so the scans of the eight slices do not
    // evict at the same time and hold the egress, which would stop the ages
    // a lower scale takes effect once the tick counter has run past the old tick length, which
    // can take up to 512 cycles, so no timed row opens before then
    axil_write(TIMEOUT_ADDR, 32'(limit));
    wait_cycles(512);
    first = take_seq(256);
    start = cycle + 8;
    for (int k = 0; k < 144; k++)
      for (int r = 0; r < 8; r++) begin
        int           slot = (k + 16 * r) % 128;
        int           seq = first + slot + ((k >= 128) ? 128 : 0);
        int           at = start + 16 * k + 2 * r;
        int           plane_a = (k + r) % 4;
        int           plane_b = (plane_a + 1 + k % 3) % 4;
        int           zero_word = (k + 3 * r) % 8;
        logic [255:0] data_a = random_row();
        logic [255:0] data_b = random_row();
        data_a[32 * zero_word +: 32] = NEGATIVE_ZERO;
        data_b[32 * zero_word +: 32] = NEGATIVE_ZERO;
        seqs[k][r] = seq;
        plan_row(seq, r, ~(4'(1 << plane_a) | 4'(1 << plane_b)));
        send_data(plane_a, seq, r, data_a, at);
        send_data(plane_b, seq, r, data_b, at + spread);
      end
    drain(4500);
    for (int k = 0; k < 144; k++)
      for (int r = 0; r < 8; r++)
        check_eviction_time(seqs[k][r], r, limit, 0);
    $display("ages: %0d rows, eviction %0d to %0d cycles after the limit minus one tick", 144 * 8,
             eviction_fastest, eviction_slowest);

    // the missing beats find their slots closed, and a slot that opened again would time out
    axil_write(TIMEOUT_ADDR, 32'h01);
    start = cycle + 4;
    for (int k = 0; k < 144; k++)
      for (int r = 0; r < 8; r++)
        complete_row(seqs[k][r], r, rows[row_key(seqs[k][r], r)].may_miss, start + k);
    drain(2000);
    wait_cycles(400);

    // other limits and scales, in rising scale
    eviction_fastest = 1 << 30;
    eviction_slowest = -1;
    timed_partial_rows(15, 0, 1);
    timed_partial_rows(4, 1, 2);
    timed_partial_rows(2, 2, 2);
    timed_partial_rows(1, 3, 1);
    $display("ages: other scales, eviction %0d to %0d cycles after the limit minus one tick", eviction_fastest,
             eviction_slowest);
    axil_write(TIMEOUT_ADDR, 32'h38);
  endtask

  // slot reuse, displacement and late beats
  task automatic test_reuse();
    int base = take_seq(700);
    int start;
    int folded = 0;
    int evicted = 0;
    int key;

    // a chunk 128 later reopens every closed slot
    for (int k = 0; k < 4; k++) begin
      queue_chunks(base + 128 * k, 1);
      drain();
    end

    // a newer tag displaces open rows, whose last beats then arrive late
    start = cycle + 4;
    for (int r = 0; r < 8; r++) begin
      plan_row(base + 1, r, 4'b1100);
      complete_row(base + 1, r, 4'b0001, start + r);
      complete_row(base + 1, r, 4'b0010, start + r + 1);
    end
    wait_cycles(40);
    queue_chunks(base + 1 + 128, 1);
    drain();
    for (int r = 0; r < 8; r++)
      if (rows[row_key(base + 1, r)].left_missing != 4'b1100)
        fail($sformatf("displaced row seq %0d row %0d left with missing %b, expected 1100", base + 1, r,
                       rows[row_key(base + 1, r)].left_missing));
    for (int r = 0; r < 8; r++)
      complete_row(base + 1, r, 4'b1100, cycle + 4 + r);
    wait_cycles(60);

    // a closed slot drops a beat of an older tag
    queue_chunks(base + 2 + 256, 1);
    drain();
    for (int r = 0; r < 8; r++) begin
      plan_row(base + 2 + 128, r, '0, 1'b0);
      complete_row(base + 2 + 128, r, 4'(1 << (r % 4)), cycle + 4 + r);
    end
    wait_cycles(60);

    // the last beat of a row races the eviction of its slot
    axil_write(TIMEOUT_ADDR, 32'h01);
    start = cycle + 4;
    for (int i = 0; i < 32; i++) begin
      int seq = base + 3 + i / 8;
      int row = i % 8;
      int last = i % 4;
      plan_row(seq, row, 4'(1 << last));
      complete_row(seq, row, ~4'(1 << last), start + 3 * i);
      complete_row(seq, row, 4'(1 << last), start + 3 * i + 8 + 7 * i);
    end
    drain(1500);
    for (int i = 0; i < 32; i++) begin
      key = row_key(base + 3 + i / 8, i % 8);
      if (rows[key].left_missing == 0)
        folded++;
      else
        evicted++;
    end
    $display("eviction race: %0d rows folded their last beat, %0d were evicted first", folded, evicted);
    if (folded == 0 || evicted == 0)
      note("the eviction race was one-sided");
    axil_write(TIMEOUT_ADDR, 32'h38);
  endtask

  // ecc error injection
  // every row of the ecc run takes a slot that no earlier row used, so its first beat finds the
  // slot empty and reads nothing that is checked, and its tag is drawn at random
  int ecc_slot = 0;

  function automatic int fresh_seq();
    int seq = $urandom_range(0, 511) * 128 + ecc_slot;
    if (ecc_slot == 127)
      fail("the ecc run ran out of fresh slots");
    ecc_slot++;
    return seq;
  endfunction

  function automatic int newer_tag(int tag, int stored);
    int difference = (tag - stored) & 511;
    return difference >= 1 && difference <= 255;
  endfunction

  // four beats 12 cycles apart in every slice, so every fold reads its row
  task automatic ecc_rows(int count, int start);
    for (int k = 0; k < count; k++) begin
      int seq = fresh_seq();
      for (int r = 0; r < 8; r++)
        for (int i = 0; i < 4; i++)
          send((k + i + r) % 4, seq, r, start + 3 * k + r + 12 * i);
    end
  endtask

  task automatic ecc_broken_rows(int count, logic [7:0] word_mask, int start);
    for (int k = 0; k < count; k++) begin
      int seq = fresh_seq();
      for (int r = 0; r < 8; r++) begin
        plan_row(seq, r, 4'b1100, 1'b1, 1, word_mask);
        send(0, seq, r, start + 3 * k + r);
        send(1, seq, r, start + 3 * k + r + 12);
        send(2, seq, r, start + 3 * k + r + 40);
        send(3, seq, r, start + 3 * k + r + 50);
      end
    end
  endtask

  // a closed slot against a beat of a newer, equal or older tag, decided by the copy of the tag
  // when INJECT breaks the stored one
  int tag_steps [9] = '{0, 1, 127, 128, 255, 256, 257, 383, 511};

  task automatic copy_compare_sweep(int count, int start);
    for (int j = 0; j < count; j++) begin
      int slot_seq = fresh_seq();
      for (int r = 0; r < 8; r++) begin
        int step = (j < 2) ? tag_steps[(j * 8 + r) % 9] : $urandom_range(0, 511);
        int tag = slot_seq >> 7;
        int later_tag = (tag + step) & 511;
        int seq_a = slot_seq;
        int seq_c = later_tag * 128 + (slot_seq & 127);
        int at = start + 4 * j + r;
        plan_row(seq_a, r, 4'b1100, 1'b1, 1);
        send(0, seq_a, r, at);
        send(1, seq_a, r, at + 14);
        if (step != 0) begin
          if (newer_tag(later_tag, tag))
            plan_row(seq_c, r, 4'b0011, 1'b1, 1);
          else
            plan_row(seq_c, r, '0, 1'b0);
        end
        send(2, seq_c, r, at + 28);
        send(3, seq_c, r, at + 42);
      end
    end
  endtask

  // the same compares on the stored tag, against closed rows (even j) and open rows (odd j)
  task automatic tag_compare_sweep(int count, int start);
    for (int j = 0; j < count; j++) begin
      int slot_seq = fresh_seq();
      for (int r = 0; r < 8; r++) begin
        int step = (j < 2) ? tag_steps[1 + (j * 8 + r) % 8] : $urandom_range(1, 511);
        int tag = slot_seq >> 7;
        int later_tag = (tag + step) & 511;
        int seq_a = slot_seq;
        int seq_c = later_tag * 128 + (slot_seq & 127);
        int at = start + 4 * j + r;
        bit newer = newer_tag(later_tag, tag);
        if (!newer)
          plan_row(seq_c, r, '0, 1'b0);
        if (j % 2 == 0) begin
          complete_row(seq_a, r, 4'b1111, at);
          send(2, seq_c, r, at + 40);
          complete_row(seq_c, r, 4'b1011, at + 55);
        end else begin
          complete_row(seq_a, r, 4'b0011, at);
          send(2, seq_c, r, at + 30);
          if (newer) begin
            plan_row(seq_a, r, 4'b1100);
            complete_row(seq_c, r, 4'b1011, at + 45);
            complete_row(seq_a, r, 4'b1100, at + 60);
          end else begin
            complete_row(seq_a, r, 4'b1100, at + 45);
            complete_row(seq_c, r, 4'b1011, at + 60);
          end
        end
      end
    end
  endtask

  task automatic test_ecc();
    int seq_a;
    int seq_b;
    int start;

    // one-bit data error: three corrected reads per row, in the selected slices only
    for (int half = 0; half < 2; half++) begin
      axil_write(INJECT_ADDR, (half == 0) ? 32'h0000_5501 : 32'h0000_AA01);
      wait_cycles(8);
      ecc_rows(2, cycle + 4);
      drain();
      expect_corrected += 3 * 2 * 4;
      axil_write(INJECT_ADDR, 32'h0);
      expect_register(CORRECTED_ADDR, expect_corrected, "one-bit data error");
    end

    // one-bit tag error
    for (int half = 0; half < 2; half++) begin
      axil_write(INJECT_ADDR, (half == 0) ? 32'h0000_0F04 : 32'h0000_F004);
      wait_cycles(8);
      ecc_rows(2, cycle + 4);
      drain();
      expect_corrected += 3 * 2 * 4;
      axil_write(INJECT_ADDR, 32'h0);
      expect_register(CORRECTED_ADDR, expect_corrected, "one-bit tag error");
    end

    // two-bit data error: the row leaves with host_error after the second beat, the rest are late
    axil_write(INJECT_ADDR, 32'h0000_FF02);
    wait_cycles(8);
    ecc_broken_rows(1, 8'hFE, cycle + 4);
    drain();
    expect_uncorrected += 8;
    axil_write(INJECT_ADDR, 32'h0);
    expect_register(UNCORRECTED_ADDR, expect_uncorrected, "two-bit data error");

    // two-bit tag error: the copy names the row, and the late beats find the closed slot broken too
    axil_write(INJECT_ADDR, 32'h0000_FF08);
    wait_cycles(8);
    ecc_broken_rows(2, 8'hFF, cycle + 4);
    drain();
    expect_uncorrected += 3 * 2 * 8;
    expect_register(UNCORRECTED_ADDR, expect_uncorrected, "two-bit tag error");

    // newer, equal and older tags against the copy, where every beat but the first reads a broken tag
    copy_compare_sweep(6, cycle + 4);
    drain();
    expect_uncorrected += 3 * 6 * 8;
    axil_write(INJECT_ADDR, 32'h0);
    expect_register(UNCORRECTED_ADDR, expect_uncorrected, "tags compared with the copy");

    // the same compares on the stored tag
    tag_compare_sweep(8, cycle + 4);
    drain();

    // a two-bit tag error in open rows that then time out
    axil_write(TIMEOUT_ADDR, 32'h01);
    axil_write(INJECT_ADDR, 32'h0000_2008);
    wait_cycles(8);
    seq_a = fresh_seq();
    seq_b = fresh_seq();
    plan_row(seq_a, 5, '0, 1'b1, 1);
    plan_row(seq_b, 5, '0, 1'b1, 1);
    start = cycle + 4;
    complete_row(seq_a, 5, 4'b0001, start);
    complete_row(seq_b, 5, 4'b0010, start + 2);
    complete_row(seq_b, 5, 4'b0100, start + 5);
    drain(1200);
    expect_uncorrected += 2;
    if (rows[row_key(seq_a, 5)].left_missing != 4'b1110 || rows[row_key(seq_b, 5)].left_missing != 4'b1001)
      fail("rows evicted with a broken tag left with the wrong missing planes");
    axil_write(INJECT_ADDR, 32'h0);
    axil_write(TIMEOUT_ADDR, 32'h38);
  endtask

  // crossbar, window and credits under contention
  bit window_reused = 1'b0;

  task automatic test_contention();
    int first;
    int start;
    int edges [4][$];
    int next [4];
    int last_edge = 0;
    int widest = 0;
    int order [8];

    // round robin: the four planes offer their beats to one slice at a time
    first = take_seq(16);
    start = cycle + 4;
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 16; k++)
        for (int p = 0; p < 4; p++)
          send(p, first + (k + 4 * p) % 16, r, start);
    drain();
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 16; k++)
        for (int p = 0; p < 4; p++)
          edges[p].push_back(rows[row_key(first + k, r)].edges[p]);
    for (int p = 0; p < 4; p++) begin
      edges[p].sort();
      next[p] = 0;
      if (edges[p][$] > last_edge)
        last_edge = edges[p][$];
    end
    // a plane is granted once in every four grants, and its port holds at most two beats more
    for (int t = start; t <= last_edge; t++) begin
      int fewest = 1 << 30;
      int most = 0;
      for (int p = 0; p < 4; p++) begin
        while (next[p] < edges[p].size() && edges[p][next[p]] <= t)
          next[p]++;
        fewest = (next[p] < fewest) ? next[p] : fewest;
        most = (next[p] > most) ? next[p] : most;
      end
      if (most - fewest > widest)
        widest = most - fewest;
    end
    $display("round robin: accepted beats of the four planes differ by at most %0d", widest);
    if (widest > 3)
      fail($sformatf("round robin: one plane was accepted %0d beats ahead of another", widest));

    // beats in the window keep their aged slots from eviction while the slices are disabled, and
    // leave in the order in which they entered the window once the slices are enabled again
    axil_write(TIMEOUT_ADDR, 32'h03);
    wait_cycles(512);
    first = take_seq(8);
    start = cycle + 4;
    for (int j = 0; j < 8; j++)
      for (int r = 0; r < 8; r++)
        complete_row(first + j, r, ~4'(1 << (r / 2)), start + j);
    wait_until(start + 50);
    axil_write(CONTROL_ADDR, 32'h00);
    wait_cycles(4);
    start = cycle;
    for (int j = 0; j < 8; j++)
      for (int r = 0; r < 8; r++)
        complete_row(first + (j + 3 * r) % 8, r, 4'(1 << (r / 2)), start + 2 * j + r % 2);
    wait_until(start + 600);
    for (int j = 0; j < 8; j++)
      for (int r = 0; r < 8; r++)
        if (rows[row_key(first + j, r)].left != 0)
          fail($sformatf("row seq %0d row %0d left while its slice was disabled", (first + j) & 16'hFFFF, r));
    axil_write(CONTROL_ADDR, 32'hFF);
    drain();
    for (int r = 0; r < 8; r++)
      for (int j = 1; j < 8; j++) begin
        int earlier = row_key(first + (j - 1 + 3 * r) % 8, r);
        int later = row_key(first + (j + 3 * r) % 8, r);
        if (rows[earlier].left_edge > rows[later].left_edge)
          fail($sformatf("slice %0d: row seq %0d left before seq %0d, whose last beat entered the window first", r,
                         rows[later].seq, rows[earlier].seq));
      end
    axil_write(TIMEOUT_ADDR, 32'h38);

    // entry taken again behind an older entry with a higher index
    // the enable must end before entry 6 can read, so a pass with a longer one is repeated
    for (int pass = 0; pass < 4 && !window_reused; pass++)
      window_reuse();
    if (!window_reused)
      fail("window reuse: no enable short enough in four passes");
  endtask

  // two CONTROL writes back to back, and the cycles between their acceptances
  task automatic control_pulse(logic [31:0] on, logic [31:0] off, output int enabled);
    axil_request_t request;
    int            ticket = axil_tickets;
    request.kind = AXIL_WRITE;
    request.address = CONTROL_ADDR;
    request.strobe = 4'hF;
    request.present_edge = 0;
    request.accept_limit = 100;
    request.data = on;
    axil_requests.push_back(request);
    request.data = off;
    axil_requests.push_back(request);
    axil_tickets += 2;
    while (axil_done < ticket + 2)
      @(posedge aclk);
    enabled = axil_result_write_edge[ticket + 1] - axil_result_write_edge[ticket];
  endtask

  // entry 6 of each disabled window takes a newer tag of the slot of entry 5, so it waits through
  // a short enable that reads the other entries, and a later beat takes entry 0 again
  task automatic window_reuse();
    int base = take_seq(137);
    int seqs [8];
    int start;
    int enabled;
    for (int i = 0; i < 8; i++)
      seqs[i] = base + i;
    seqs[6] = base + 5 + 128;
    axil_write(CONTROL_ADDR, 32'h00);
    wait_cycles(4);
    start = cycle + 4;
    for (int r = 0; r < 8; r++)
      for (int i = 0; i < 8; i++)
        send(i % 4, seqs[i], r, start + 12 * i + r);
    wait_until(start + 120);

    control_pulse(32'hFF, 32'h00, enabled);
    for (int r = 0; r < 8; r++)
      send(r % 4, base + 8, r, cycle + 1);
    wait_cycles(60);
    axil_write(CONTROL_ADDR, 32'hFF);
    $display("window reuse: slices enabled for %0d cycles", enabled);
    window_reused = enabled <= 10;

    // entry 5 is displaced by entry 6 and leaves with its one beat
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 8; i++)
        if (i == 5)
          plan_row(seqs[i], r, 4'b1101);
        else
          complete_row(seqs[i], r, ~4'(1 << (i % 4)), cycle + 4);
      complete_row(base + 8, r, ~4'(1 << (r % 4)), cycle + 4);
    end
    drain();
  endtask

  // a disabled slice takes exactly eight beats, one for each credit, and its plane port two more
  task automatic check_credits();
    int first = take_seq(12);
    int start;
    int count;
    for (int round = 0; round < 2; round++) begin
      axil_write(CONTROL_ADDR, 32'h00);
      wait_cycles(4);
      start = cycle;
      for (int k = 0; k < 12; k++)
        for (int p = 0; p < 4; p++)
          send(p, first + k, 4 * round + p, start + k);
      wait_cycles(60);
      for (int p = 0; p < 4; p++) begin
        count = 0;
        for (int k = 0; k < 12; k++)
          count += rows.exists(row_key(first + k, 4 * round + p)) && rows[row_key(first + k, 4 * round + p)].accepted[p];
        if (count != 10)
          fail($sformatf("slice %0d took %0d beats while disabled, expected 8 credits and 2 in the plane port",
                         4 * round + p, count));
      end
      axil_write(CONTROL_ADDR, 32'hFF);
      for (int k = 0; k < 12; k++)
        for (int p = 0; p < 4; p++)
          complete_row(first + k, 4 * round + p, ~4'(1 << p), cycle + 4 + k);
      drain();
    end
  endtask

  // resets
  task automatic test_reset();
    logic [31:0] value;
    int          accepted_at;
    int          edge_index;
    int          release_edge;
    int          open_seq;
    int          reopen;
    int          count;

    // rst_n alone, with a read accepted just before it and a write held through it
    axil_write(TIMEOUT_ADDR, 32'h17);
    make_late_events(3, 6, open_seq);
    host_mode = HOST_HIGH;
    queue_chunks(take_seq(40), 40);
    wait_cycles(100);
    @(posedge aclk);
    edge_index = cycle + 4;
    fork
      begin
        axil_read_at(TIMEOUT_ADDR, edge_index, value, accepted_at);
        if (value != 32'h17 || accepted_at != edge_index + 2)
          fail($sformatf("read accepted at cycle %0d before rst_n returned %h, expected 17", accepted_at, value));
        axil_write_at(INJECT_ADDR, 32'h0000_5A00, 4'hF, 0, accepted_at, 200);
      end
      begin
        wait_until(edge_index + 2);
        @(negedge clk);
        rst_n = 1'b0;
        reset_busy = 1'b1;
        wait_ports_closed(6);
        discard_traffic();
        queue_chunks(take_seq(30), 30);
        wait_until(edge_index + 22);
        release_edge = cycle + 1;
        @(negedge clk);
        rst_n = 1'b1;
        wait_ports_open(100);
        reopen = cycle;
        reset_busy = 1'b0;
      end
    join
    $display("rst_n: released at cycle %0d, ports open at %0d, first beat at %0d, held write accepted at %0d",
             release_edge, reopen, first_accept_after_reset, accepted_at);
    if (first_accept_after_reset != reopen)
      fail($sformatf("first beat after reset accepted at cycle %0d, ports opened at %0d", first_accept_after_reset,
                     reopen));
    expect_register(INJECT_ADDR, 32'h0000_5A00, "write held through rst_n");
    expect_register(TIMEOUT_ADDR, 32'h38, "TIMEOUT after rst_n");
    expect_register(CONTROL_ADDR, 32'hFF, "CONTROL after rst_n");
    expect_register(LATE_COUNT_ADDR, 32'h0, "LATE_COUNT after rst_n");
    expect_register(STATUS_ADDR, 32'h0, "STATUS after rst_n");
    axil_write(INJECT_ADDR, 32'h0);
    drain();

    // aresetn alone drops a pending read response and leaves the rest untouched
    axil_write(TIMEOUT_ADDR, 32'h17);
    make_late_events(2, 3, open_seq);
    complete_row(open_seq, 3, 4'b1110, cycle + 4);
    queue_chunks(take_seq(40), 40);
    wait_cycles(60);
    axil_transfer(AXIL_READ_LEFT_OPEN, LATE_COUNT_ADDR, 32'h0, 4'h0, 0, 100, value, accepted_at, accepted_at);
    edge_index = cycle;
    @(negedge clk);
    aresetn = 1'b0;
    fork
      axil_read_at(TIMEOUT_ADDR, edge_index + 2, value, accepted_at, 20);
      begin
        wait_aclk_edge(edge_index + 6);
        release_edge = cycle + 2;
        @(negedge clk);
        aresetn = 1'b1;
      end
    join
    $display("aresetn: released at cycle %0d, held read accepted at %0d", release_edge, accepted_at);
    if (accepted_at > release_edge + 4)
      fail($sformatf("read held through aresetn accepted at cycle %0d, released at %0d", accepted_at, release_edge));
    if (value != 32'h17)
      fail($sformatf("TIMEOUT reads %h after aresetn, expected 17", value));
    expect_register(LATE_COUNT_ADDR, 32'h2, "LATE_COUNT after aresetn");
    drain();

    // rst_n low for one cycle in mid-traffic, then full traffic
    axil_write(TIMEOUT_ADDR, 32'h38);
    queue_chunks(take_seq(30), 30);
    wait_cycles(81);
    fork
      axil_read_at(ID_ADDR, 0, value, accepted_at, 200);
      begin
        @(negedge clk);
        rst_n = 1'b0;
        reset_busy = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        release_edge = cycle;
        wait_ports_closed(6);
        discard_traffic();
        queue_chunks(take_seq(80), 80);
        wait_ports_open(100);
        reopen = cycle;
        reset_busy = 1'b0;
      end
    join
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h across the short reset", value));
    wait_until(reopen + 340);
    count = accepted_in_window(reopen + 40, reopen + 340);
    $display("short rst_n: released at cycle %0d, ports open at %0d, %0d beats in 300 cycles after it",
             release_edge, reopen, count);
    if (count < 1140)
      fail($sformatf("only %0d beats accepted in 300 cycles after a one-cycle rst_n, expected 1200", count));
    drain();
    check_credits();
  endtask

  // registers
  task automatic status_sweep();
    int          open_seq = take_seq();
    int          row = 1;
    int          back = 1;
    int          visible [int];
    int          survived [int];
    int          last_visible = -100;
    int          first_survivor = 100;
    logic [31:0] value;
    int          present_edge;
    int          accepted_at;
    int          late_seq;
    int          plane;
    int          offset;

    send(0, open_seq, row, cycle + 4);
    wait_cycles(30);
    for (int pass = 0; pass < 2; pass++)
      for (int k = -14; k <= 2; k++) begin
        late_seq = older_seq(open_seq, back);
        plane = 1 + back % 3;
        back++;
        plan_row(late_seq, row, '0, 1'b0);
        axil_write(STATUS_ADDR, 32'h8);
        wait_cycles(8);
        @(posedge aclk);
        present_edge = cycle + 24;
        send(plane, late_seq, row, present_edge + 2 + k);
        if (pass == 0) begin
          axil_read_at(STATUS_ADDR, present_edge, value, accepted_at);
        end else begin
          axil_write_at(STATUS_ADDR, 32'h8, 4'hF, present_edge, accepted_at);
          wait_cycles(40);
          axil_read(STATUS_ADDR, value);
        end
        wait_cycles(40);
        offset = rows[row_key(late_seq, row)].edges[plane] - accepted_at;
        if (pass == 0)
          visible[offset] = value[3];
        else
          survived[offset] = value[3];
      end

    foreach (visible[k])
      if (visible[k] && k > last_visible)
        last_visible = k;
    foreach (survived[k])
      if (survived[k] && k < first_survivor)
        first_survivor = k;
    foreach (visible[k])
      if (!visible[k] && k < last_visible)
        fail($sformatf("status sweep: a late beat %0d cycles from a read was not seen, a later one was", k));
    foreach (survived[k])
      if (!survived[k] && k > first_survivor)
        fail($sformatf("status sweep: a late beat %0d cycles from a clear was lost, an earlier one survived", k));
    $display("status sweep: latest beat seen by a read %0d, earliest beat surviving a clear %0d",
             last_visible, first_survivor);
    if (last_visible == -100 || first_survivor == 100 || !visible.exists(last_visible + 1) ||
        !survived.exists(first_survivor - 1))
      fail("status sweep: the event latency lies outside the swept offsets");
    else if (first_survivor != last_visible)
      fail($sformatf("status sweep: an event on the edge of its clear was lost (first survivor %0d, expected %0d)",
                     first_survivor, last_visible));
    complete_row(open_seq, row, 4'b1110, cycle + 4);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] value;
    logic [31:0] late_before;
    int          accepted_write;
    int          accepted_read;
    int          open_seq;
    int          first;
    int          start;

    // reset values
    expect_register(CONTROL_ADDR, 32'hFF, "reset value");
    expect_register(TIMEOUT_ADDR, 32'h38, "reset value");
    expect_register(INJECT_ADDR, 32'h0, "reset value");
    expect_register(STATUS_ADDR, 32'h0, "reset value");
    expect_register(CORRECTED_ADDR, 32'h0, "reset value");
    expect_register(UNCORRECTED_ADDR, 32'h0, "reset value");
    expect_register(TIMEOUT_COUNT_ADDR, 32'h0, "reset value");
    expect_register(LATE_COUNT_ADDR, 32'h0, "reset value");
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, "unmapped");

    // field widths, strobes and ignored address bits
    axil_write(CONTROL_ADDR, 32'hFFFF_FF5A);
    expect_register(CONTROL_ADDR, 32'h5A, "CONTROL width");
    axil_write(CONTROL_ADDR, 32'h0000_00FF, 4'b1110);
    expect_register(CONTROL_ADDR, 32'h5A, "CONTROL upper strobes");
    axil_write(CONTROL_ADDR, 32'h0000_00A5, 4'b0001);
    expect_register(CONTROL_ADDR, 32'hA5, "CONTROL byte 0 strobe");
    axil_write(CONTROL_ADDR, 32'hFF);
    axil_write(TIMEOUT_ADDR, 32'hFFFF_FFFF);
    expect_register(TIMEOUT_ADDR, 32'h3F, "TIMEOUT width");
    axil_write(TIMEOUT_ADDR, 32'h15, 4'b0000);
    expect_register(TIMEOUT_ADDR, 32'h3F, "no strobe");
    axil_write(12'h009, 32'h15);
    expect_register(TIMEOUT_ADDR, 32'h15, "address bits 1:0 on a write");
    expect_register(12'h00B, 32'h15, "address bits 1:0 on a read");
    axil_write(TIMEOUT_ADDR, 32'h38);
    axil_write(INJECT_ADDR, 32'hFFFF_FFFF);
    expect_register(INJECT_ADDR, 32'hFF0F, "INJECT width");
    axil_write(INJECT_ADDR, 32'h0, 4'b0010);
    expect_register(INJECT_ADDR, 32'h000F, "INJECT byte 1 strobe");
    axil_write(INJECT_ADDR, 32'h0000_AA00, 4'b0001);
    expect_register(INJECT_ADDR, 32'h0, "INJECT byte 0 strobe");
    axil_write(INJECT_ADDR, 32'h0000_AA05, 4'b0010);
    expect_register(INJECT_ADDR, 32'hAA00, "INJECT slices");
    axil_write(INJECT_ADDR, 32'h0);
    axil_write(ID_ADDR, 32'h0);
    expect_register(ID_ADDR, ID_VALUE, "ID is read only");
    axil_write(LATE_COUNT_ADDR, 32'hFFFF);
    expect_register(LATE_COUNT_ADDR, 32'h0, "LATE_COUNT is read only");
    foreach (unmapped[i])
      axil_write(unmapped[i], 32'hFFFF_FFFF);
    expect_register(CONTROL_ADDR, 32'hFF, "after unmapped writes");
    expect_register(TIMEOUT_ADDR, 32'h38, "after unmapped writes");
    expect_register(INJECT_ADDR, 32'h0, "after unmapped writes");
    expect_register(STATUS_ADDR, 32'h0, "after unmapped writes");

    // a write and a read offered on one edge: the write goes first
    axil_transfer(AXIL_BOTH, TIMEOUT_ADDR, 32'h2A, 4'hF, 0, 100, value, accepted_write, accepted_read);
    if (accepted_read <= accepted_write || value != 32'h2A)
      fail($sformatf("write accepted at %0d, read at %0d returned %h, expected the write first and 2A",
                     accepted_write, accepted_read, value));
    axil_write(TIMEOUT_ADDR, 32'h38);

    // status events and write-one-to-clear
    make_late_events(3, 2, open_seq);
    complete_row(open_seq, 2, 4'b1110, cycle + 4);
    drain();
    axil_write(TIMEOUT_ADDR, 32'h01);
    complete_row(take_seq(), 6, 4'b0001, cycle + 4);
    drain(800);
    expect_register(STATUS_ADDR, 32'h0C, "timeout and late events");
    expect_register(TIMEOUT_COUNT_ADDR, 32'h1, "one eviction");
    axil_write(STATUS_ADDR, 32'h0);
    expect_register(STATUS_ADDR, 32'h0C, "STATUS write of 0");
    axil_write(STATUS_ADDR, 32'h8, 4'b0000);
    expect_register(STATUS_ADDR, 32'h0C, "STATUS without strobe");
    axil_write(STATUS_ADDR, 32'h8);
    expect_register(STATUS_ADDR, 32'h04, "STATUS late cleared");
    axil_write(STATUS_ADDR, 32'hFFFF_FFFF);
    expect_register(STATUS_ADDR, 32'h0, "STATUS all cleared");
    status_untouched = 1'b0;

    // an event against its clear, on both clk phases
    axil_write(TIMEOUT_ADDR, 32'h00);
    status_sweep();
    drain();

    // four slices drop a late beat on one edge
    first = take_seq();
    start = cycle + 4;
    for (int i = 0; i < 4; i++)
      complete_row(first, 2 * i, 4'b0001, start + i);
    wait_cycles(30);
    axil_read(LATE_COUNT_ADDR, late_before);
    start = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      plan_row(older_seq(first, 1), 2 * i, '0, 1'b0);
      send(i, older_seq(first, 1), 2 * i, start);
    end
    wait_cycles(40);
    expect_register(LATE_COUNT_ADDR, late_before + 4, "four late beats on one edge");
    for (int i = 0; i < 4; i++)
      complete_row(first, 2 * i, 4'b1110, cycle + 4);
    drain();

    // issue enable: a disabled slice holds its beats until it is enabled again
    axil_write(TIMEOUT_ADDR, 32'h38);
    axil_write(CONTROL_ADDR, 32'hF7);
    wait_cycles(8);
    first = take_seq(3);
    for (int r = 0; r < 8; r++)
      if (r != 3)
        complete_row(first, r, 4'b1111, cycle + 4);
    for (int c = 0; c < 3; c++)
      complete_row(first + c, 3, 4'b1111, cycle + 4);
    wait_cycles(200);
    for (int c = 0; c < 3; c++)
      if (rows[row_key(first + c, 3)].left != 0)
        fail($sformatf("row seq %0d row 3 left while slice 3 was disabled", first + c));
    for (int r = 0; r < 8; r++)
      if (r != 3 && rows[row_key(first, r)].left == 0)
        fail($sformatf("row seq %0d row %0d held up by the disabled slice 3", first, r));
    axil_write(CONTROL_ADDR, 32'hFF);
    drain();
  endtask

  // run
  task automatic finish_run();
    check_rows_final();
    check_counters();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_permutations();

    // every run starts its sequence numbers elsewhere, so tags cover all nine bits and some runs wrap
    case (test_name)
      "latency":      next_seq = 16'h5A10;
      "fold":         next_seq = 16'hC3A0;
      "backpressure": next_seq = (seed == 1) ? 16'h9010 : 16'hFF40;
      "timeout":      next_seq = 16'h3FA0;
      "reuse":        next_seq = 16'hFE00;
      "ecc":          next_seq = 16'hB010;
      "reset":        next_seq = 16'h6A00;
      "registers":    next_seq = 16'hE5C0;
      "ages":         next_seq = 16'hFFA0;
      "contention":   next_seq = 16'h4380;
      default:        next_seq = 16;
    endcase
    $display("test %s, seed %0d", test_name, seed);
    power_up();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "fold":         test_fold();
      "backpressure": test_backpressure();
      "timeout":      test_timeout();
      "reuse":        test_reuse();
      "ecc":          test_ecc();
      "reset":        test_reset();
      "registers":    test_registers();
      "ages":         test_ages();
      "contention":   test_contention();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

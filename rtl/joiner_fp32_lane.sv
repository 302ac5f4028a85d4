module joiner_fp32_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  joiner_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  joiner_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (enable[1]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  joiner_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (enable[2]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  // operand fields
  logic        a_normal;
  logic        b_normal;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;

  assign a_normal = |a[30:23];
  assign b_normal = |b[30:23];
  assign a_mantissa = {a_normal, a[22:0]};
  assign b_mantissa = {b_normal, b[22:0]};

  // subnormals are aligned as if their exponent field were 1
  assign a_exponent = {a[30:24], a[23] | ~a_normal};
  assign b_exponent = {b[30:24], b[23] | ~b_normal};

  assign a_nan = &a[30:23] & |a[22:0];
  assign b_nan = &b[30:23] & |b[22:0];
  assign a_infinite = &a[30:23] & ~|a[22:0];
  assign b_infinite = &b[30:23] & ~|b[22:0];

  // exponent difference
  logic [8:0] a_ahead;
  logic [7:0] b_ahead;
  logic       b_later;
  logic [7:0] distance;

  assign a_ahead = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_ahead = b_exponent - a_exponent;
  assign b_later = a_ahead[8];
  assign distance = b_later ? b_ahead : a_ahead[7:0];

  // align the operand with the smaller exponent, keeping guard, round and sticky
  logic [23:0] shift_in;
  logic [25:0] aligned;
  logic [23:0] lost_mask;
  logic        sticky;

  assign shift_in = b_later ? a_mantissa : b_mantissa;
  assign aligned = {shift_in, 2'b00} >> distance;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = distance >= 8'(i + 3);
    end
  end

  assign sticky = |(shift_in & lost_mask);

  // order by magnitude, the mantissa compare only matters for equal exponents
  logic mantissa_swap;
  logic swap;

  assign mantissa_swap = (a_exponent == b_exponent) & (b_mantissa > a_mantissa);
  assign swap = b_later | mantissa_swap;

  // stage 2
  logic        sign_2;
  logic        subtract_2;
  logic        nan_2;
  logic        infinite_2;
  logic [7:0]  exponent_2;
  logic [23:0] large_2;
  logic [26:0] small_2;

  always_ff @(posedge stage2_clk) begin
    sign_2 <= swap ? b[31] : a[31];
    subtract_2 <= a[31] ^ b[31];
    nan_2 <= a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
    infinite_2 <= a_infinite | b_infinite;
    exponent_2 <= swap ? b_exponent : a_exponent;
    large_2 <= swap ? b_mantissa : a_mantissa;
    small_2 <= mantissa_swap ? {a_mantissa, 3'b000} : {aligned, sticky};
  end

  // add or subtract, never negative because large_2 holds the larger magnitude
  logic [27:0] addend;
  logic [27:0] total;

  assign addend = {1'b0, small_2} ^ {28{subtract_2}};
  assign total = {1'b0, large_2, 3'b000} + addend + 28'(subtract_2);

  // a marker bit at 27 - exponent_2 caps the count, so that a result too
  // small to normalize comes out subnormal with exponent field 0
  logic [31:0] search;

  always_comb begin
    search = {total[26:0], 5'b00000};
    for (int i = 0; i < 27; i++) begin
      if (exponent_2 == 8'(27 - i)) begin
        search[i + 5] = 1'b1;
      end
    end
  end

  // leading zero count, pairwise tree
  logic [31:0] found [6];
  logic [4:0]  count [6][32];

  always_comb begin
    for (int level = 0; level < 6; level++) begin
      found[level] = '0;
      for (int i = 0; i < 32; i++) begin
        count[level][i] = '0;
      end
    end

    found[0] = search;

    for (int level = 1; level < 6; level++) begin
      for (int i = 0; i < 16; i++) begin
        found[level][i] = found[level - 1][2 * i + 1] | found[level - 1][2 * i];
        if (found[level - 1][2 * i + 1]) begin
          count[level][i] = count[level - 1][2 * i + 1];
        end else begin
          count[level][i] = count[level - 1][2 * i] | 5'(1 << (level - 1));
        end
      end
    end
  end

  // stage 3
  logic        sign_3;
  logic        subtract_3;
  logic        nan_3;
  logic        infinite_3;
  logic        zero_3;
  logic        in_place_3;
  logic        cancel_3;
  logic [7:0]  exponent_3;
  logic [4:0]  leading_3;
  logic [27:0] total_3;

  always_ff @(posedge stage3_clk) begin
    sign_3 <= sign_2;
    subtract_3 <= subtract_2;
    nan_3 <= nan_2;
    infinite_3 <= infinite_2;
    zero_3 <= ~|total;
    in_place_3 <= search[31];
    cancel_3 <= ~total[27] & ~search[31] & ~search[30];
    exponent_3 <= exponent_2;
    leading_3 <= count[5][0];
    total_3 <= total;
  end

  // normalization by at most one place, then rounding to nearest even
  logic        carry;
  logic [23:0] round_mantissa;
  logic        guard;
  logic        round_sticky;
  logic [7:0]  round_base;
  logic        round_up;
  logic [30:0] rounded;

  assign carry = total_3[27];

  always_comb begin
    if (carry) begin
      round_mantissa = total_3[27:4];
      guard = total_3[3];
      round_sticky = |total_3[2:0];
      round_base = exponent_3;
    end else if (in_place_3) begin
      round_mantissa = total_3[26:3];
      guard = total_3[2];
      round_sticky = |total_3[1:0];
      round_base = exponent_3 - 8'd1;
    end else begin
      round_mantissa = total_3[25:2];
      guard = total_3[1];
      round_sticky = total_3[0];
      round_base = exponent_3 - 8'd2;
    end
  end

  // the exponent field is base plus the hidden bit, and a mantissa that
  // rounds up past all ones carries into it
  assign round_up = guard & (round_sticky | round_mantissa[0]);
  assign rounded = {round_base, 23'd0} + 31'(round_mantissa) + 31'(round_up);

  // cancellation of two or more places is only possible for exponents at
  // most one apart, so no bits were lost and the result is exact
  logic [26:0] shifted;
  logic [7:0]  cancel_base;
  logic [30:0] cancelled;

  assign shifted = total_3[26:0] << leading_3;
  assign cancel_base = exponent_3 - 8'd1 - 8'(leading_3);
  assign cancelled = {cancel_base, 23'd0} + 31'(shifted >> 3);

  // special cases
  logic        overflow;
  logic [31:0] result;

  assign overflow = carry & (exponent_3 == 8'd254);

  always_comb begin
    if (nan_3) begin
      result = 32'h7FC0_0000;
    end else if (infinite_3 | overflow) begin
      result = {sign_3, 8'hFF, 23'd0};
    end else if (zero_3) begin
      result = {sign_3 & ~subtract_3, 31'd0};
    end else if (cancel_3) begin
      result = {sign_3, cancelled};
    end else begin
      result = {sign_3, rounded};
    end
  end

  // stage 4
  always_ff @(posedge stage4_clk) begin
    sum <= result;
  end

endmodule

module joiner_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        head_valid,
  input  logic [3:0][7:0]   head_target,
  input  logic [3:0][255:0] head_data,
  input  logic [3:0][15:0]  head_seq,
  output logic [3:0]        head_ready,

  output logic [7:0]        grant_valid,
  output logic [7:0][1:0]   grant_plane,
  output logic [3:0][255:0] beat_data,
  output logic [3:0][15:0]  beat_seq,

  input  logic [7:0]        credit_return,
  input  logic              egress_stall,
  output logic              age_enable
);

  logic [7:0][3:0] credit_count;
  logic [7:0]      credit_returned;
  logic [7:0]      has_credit;
  logic [7:0][1:0] last_plane;
  logic [7:0][3:0] request;
  logic [7:0]      pick_found;
  logic [7:0][1:0] pick_plane;
  logic [7:0]      grant_now;
  logic [7:0][3:0] grant_onehot;
  logic [3:0]      head_waiting;

  // requests and round robin per slice
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      has_credit[slice] = credit_count[slice] != 4'd0;
      for (int plane = 0; plane < 4; plane++) begin
        request[slice][plane] = head_valid[plane] && head_target[plane][slice];
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      pick_found[slice] = 1'b0;
      pick_plane[slice] = 2'd0;
      for (int offset = 1; offset <= 4; offset++) begin
        logic [1:0] candidate;
        candidate = last_plane[slice] + 2'(offset);
        if (!pick_found[slice] && request[slice][candidate]) begin
          pick_found[slice] = 1'b1;
          pick_plane[slice] = candidate;
        end
      end
      grant_now[slice] = pick_found[slice] && has_credit[slice];
      for (int plane = 0; plane < 4; plane++) begin
        grant_onehot[slice][plane] = grant_now[slice] && pick_plane[slice] == 2'(plane);
      end
    end
  end

  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      head_ready[plane] = 1'b0;
      for (int slice = 0; slice < 8; slice++) begin
        head_ready[plane] = head_ready[plane] || grant_onehot[slice][plane];
      end
    end
  end

  // grants, pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid     <= '0;
      last_plane      <= '0;
      credit_count    <= '0;
      credit_returned <= '0;
    end else begin
      grant_valid     <= grant_now;
      credit_returned <= credit_return;
      for (int slice = 0; slice < 8; slice++) begin
        if (grant_now[slice]) begin
          last_plane[slice] <= pick_plane[slice];
        end
        credit_count[slice] <= credit_count[slice] - 4'(grant_now[slice]) + 4'(credit_returned[slice]);
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_plane <= pick_plane;
  end

  // granted beats
  for (genvar plane = 0; plane < 4; plane++) begin : g_beat
    logic         beat_clk;
    logic [255:0] data;
    logic [15:0]  seq;

    joiner_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_ready[plane]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= head_data[plane];
      seq  <= head_seq[plane];
    end

    assign beat_data[plane] = data;
    assign beat_seq[plane]  = seq;
  end

  // age enable
  always_comb begin
    for (int plane = 0; plane < 4; plane++) begin
      head_waiting[plane] = head_valid[plane] && (head_target[plane] & ~has_credit) != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    age_enable <= !egress_stall && head_waiting == 4'd0;
  end

endmodule

module joiner (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    plane_valid,
  input  logic [1023:0] plane_data,
  input  logic [63:0]   plane_seq,
  input  logic [11:0]   plane_row,
  output logic [3:0]    plane_ready,

  output logic          host_valid,
  output logic [255:0]  host_data,
  output logic [15:0]   host_seq,
  output logic [2:0]    host_row,
  output logic [3:0]    host_missing,
  output logic          host_error,
  input  logic          host_ready,

  input  logic          aclk,
  input  logic          aresetn,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  localparam int ITEM_WIDTH = 280;

  logic                            port_open;
  logic                            core_rst_n;
  logic                            slice_rst_n;
  logic                            axil_rst_n;
  logic                            axil_open;

  logic [3:0]                      plane_accept_ready;
  logic [3:0]                      head_valid;
  logic [3:0]                      head_ready;
  logic [3:0][7:0]                 head_target;
  logic [3:0][15:0]                head_seq;
  logic [3:0][255:0]               head_data;

  logic [7:0]                      grant_valid;
  logic [7:0][1:0]                 grant_plane;
  logic [3:0][255:0]               beat_data;
  logic [3:0][15:0]                beat_seq;
  logic                            egress_stall;
  logic                            age_enable;

  logic [7:0]                      slice_in_valid;
  logic [7:0][255:0]               slice_in_data;
  logic [7:0][15:0]                slice_in_seq;
  logic [7:0][1:0]                 slice_in_plane;
  logic [7:0]                      slice_credit;
  logic [7:0]                      slice_out_valid;
  logic [7:0]                      slice_out_ready;
  logic [7:0][255:0]               slice_out_data;
  logic [7:0][15:0]                slice_out_seq;
  logic [7:0][3:0]                 slice_out_missing;
  logic [7:0]                      slice_out_error;

  logic [7:0]                      slice_local_rst_n;
  logic [7:0]                      cfg_enable;
  logic [7:0][3:0]                 cfg_timeout_limit;
  logic [7:0][1:0]                 cfg_timeout_scale;
  logic [7:0][3:0]                 cfg_inject;
  logic [7:0]                      sts_corrected;
  logic [7:0]                      sts_uncorrected;
  logic [7:0]                      sts_timeout;
  logic [7:0]                      sts_late;
  logic [7:0]                      event_corrected;
  logic [7:0]                      event_uncorrected;
  logic [7:0]                      event_timeout;
  logic [7:0]                      event_late;

  logic [7:0]                      slice_enable;
  logic [3:0]                      timeout_limit;
  logic [1:0]                      timeout_scale;
  logic [3:0]                      inject_error;
  logic [7:0]                      inject_slice;

  logic [3:0][1:0]                 level1_in_valid;
  logic [3:0][1:0]                 level1_in_ready;
  logic [3:0][1:0][ITEM_WIDTH-1:0] level1_in_data;
  logic [3:0]                      level1_valid;
  logic [3:0]                      level1_ready;
  logic [3:0][ITEM_WIDTH-1:0]      level1_data;
  logic [1:0]                      level2_valid;
  logic [1:0]                      level2_ready;
  logic [1:0][ITEM_WIDTH-1:0]      level2_data;
  logic [ITEM_WIDTH-1:0]           host_item;

  logic                            write_strobe;
  logic [9:0]                      write_address;
  logic [31:0]                     write_data;
  logic [3:0]                      write_byte_enable;
  logic [9:0]                      read_address;
  logic [31:0]                     read_data;

  // resets
  joiner_reset_sequencer u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .port_open   (port_open),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .axil_rst_n  (axil_rst_n),
    .axil_open   (axil_open)
  );

  // plane ports
  for (genvar plane = 0; plane < 4; plane++) begin : g_plane
    logic [7:0] target;

    assign target = 8'd1 << plane_row[3*plane +: 3];

    joiner_skid_buffer #(
      .WIDTH (8 + 16 + 256)
    ) u_port (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (plane_valid[plane] && port_open),
      .in_ready  (plane_accept_ready[plane]),
      .in_data   ({target, plane_seq[16*plane +: 16], plane_data[256*plane +: 256]}),
      .out_valid (head_valid[plane]),
      .out_ready (head_ready[plane]),
      .out_data  ({head_target[plane], head_seq[plane], head_data[plane]})
    );

    assign plane_ready[plane] = plane_accept_ready[plane] && port_open;
  end

  // crossbar
  joiner_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_target   (head_target),
    .head_data     (head_data),
    .head_seq      (head_seq),
    .head_ready    (head_ready),
    .grant_valid   (grant_valid),
    .grant_plane   (grant_plane),
    .beat_data     (beat_data),
    .beat_seq      (beat_seq),
    .credit_return (slice_credit),
    .egress_stall  (egress_stall),
    .age_enable    (age_enable)
  );

  assign egress_stall = (slice_out_valid & ~slice_out_ready) != 8'd0;

  // south edge of each slice
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    joiner_slice_select u_select (
      .grant_valid (grant_valid[slice]),
      .grant_plane (grant_plane[slice]),
      .beat_data   (beat_data),
      .beat_seq    (beat_seq),
      .in_valid    (slice_in_valid[slice]),
      .in_data     (slice_in_data[slice]),
      .in_seq      (slice_in_seq[slice]),
      .in_plane    (slice_in_plane[slice])
    );

    joiner_slice_port u_port (
      .clk               (clk),
      .rst_n             (slice_rst_n),
      .enable            (slice_enable[slice]),
      .timeout_limit     (timeout_limit),
      .timeout_scale     (timeout_scale),
      .inject_error      (inject_error),
      .inject_select     (inject_slice[slice]),
      .slice_rst_n       (slice_local_rst_n[slice]),
      .cfg_enable        (cfg_enable[slice]),
      .cfg_timeout_limit (cfg_timeout_limit[slice]),
      .cfg_timeout_scale (cfg_timeout_scale[slice]),
      .cfg_inject        (cfg_inject[slice]),
      .sts_corrected     (sts_corrected[slice]),
      .sts_uncorrected   (sts_uncorrected[slice]),
      .sts_timeout       (sts_timeout[slice]),
      .sts_late          (sts_late[slice]),
      .event_corrected   (event_corrected[slice]),
      .event_uncorrected (event_uncorrected[slice]),
      .event_timeout     (event_timeout[slice]),
      .event_late        (event_late[slice])
    );
  end

  // slices
  joiner_slice u_slice_0 (
    .clk               (clk),
    .rst_n             (slice_local_rst_n[0]),
    .in_valid          (slice_in_valid[0]),
    .in_data           (slice_in_data[0]),
    .in_seq            (slice_in_seq[0]),
    .in_plane          (slice_in_plane[0]),
    .in_age_enable     (age_enable),
    .in_credit         (slice_credit[0]),
    .out_valid         (slice_out_valid[0]),
    .out_data          (slice_out_data[0]),
    .out_seq           (slice_out_seq[0]),
    .out_missing       (slice_out_missing[0]),
    .out_error         (slice_out_error[0]),
    .out_ready         (slice_out_ready[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_timeout_limit (cfg_timeout_limit[0]),
    .cfg_timeout_scale (cfg_timeout_scale[0]),
    .cfg_inject        (cfg_inject[0]),
    .sts_corrected     (sts_corrected[0]),
    .sts_uncorrected   (sts_uncorrected[0]),
    .sts_timeout       (sts_timeout[0]),
    .sts_late          (sts_late[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  joiner_slice u_slice_1 (
    .clk               (clk),
    .rst_n             (slice_local_rst_n[1]),
    .in_valid          (slice_in_valid[1]),
    .in_data           (slice_in_data[1]),
    .in_seq            (slice_in_seq[1]),
    .in_plane          (slice_in_plane[1]),
    .in_age_enable     (age_enable),
    .in_credit         (slice_credit[1]),
    .out_valid         (slice_out_valid[1]),
    .out_data          (slice_out_data[1]),
    .out_seq           (slice_out_seq[1]),
    .out_missing       (slice_out_missing[1]),
    .out_error         (slice_out_error[1]),
    .out_ready         (slice_out_ready[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_timeout_limit (cfg_timeout_limit[1]),
    .cfg_timeout_scale (cfg_timeout_scale[1]),
    .cfg_inject        (cfg_inject[1]),
    .sts_corrected     (sts_corrected[1]),
    .sts_uncorrected   (sts_uncorrected[1]),
    .sts_timeout       (sts_timeout[1]),
    .sts_late          (sts_late[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  joiner_slice u_slice_2 (
    .clk               (clk),
    .rst_n             (slice_local_rst_n[2]),
    .in_valid          (slice_in_valid[2]),
    .in_data           (slice_in_data[2]),
    .in_seq            (slice_in_seq[2]),
    .in_plane          (slice_in_plane[2]),
    .in_age_enable     (age_enable),
    .in_credit         (slice_credit[2]),
    .out_valid         (slice_out_valid[2]),
    .out_data          (slice_out_data[2]),
    .out_seq           (slice_out_seq[2]),
    .out_missing       (slice_out_missing[2]),
    .out_error         (slice_out_error[2]),
    .out_ready         (slice_out_ready[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_timeout_limit (cfg_timeout_limit[2]),
    .cfg_timeout_scale (cfg_timeout_scale[2]),
    .cfg_inject        (cfg_inject[2]),
    .sts_corrected     (sts_corrected[2]),
    .sts_uncorrected   (sts_uncorrected[2]),
    .sts_timeout       (sts_timeout[2]),
    .sts_late          (sts_late[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  joiner_slice u_slice_3 (
    .clk               (clk),
    .rst_n             (slice_local_rst_n[3]),
    .in_valid          (slice_in_valid[3]),
    .in_data           (slice_in_data[3]),
    .in_seq            (slice_in_seq[3]),
    .in_plane          (slice_in_plane[3]),
    .in_age_enable     (age_enable),
    .in_credit         (slice_credit[3]),
    .out_valid         (slice_out_valid[3]),
    .out_data          (slice_out_data[3]),
    .out_seq           (slice_out_seq[3]),
    .out_missing       (slice_out_missing[3]),
    .out_error         (slice_out_error[3]),
    .out_ready         (slice_out_ready[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_timeout_limit (cfg_timeout_limit[3]),
    .cfg_timeout_scale (cfg_timeout_scale[3]),
    .cfg_inject        (cfg_inject[3]),
    .sts_corrected     (sts_corrected[3]),
    .sts_uncorrected   (sts_uncorrected[3]),
    .sts_timeout       (sts_timeout[3]),
    .sts_late          (sts_late[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  joiner_slice u_slice_4 (
    .clk               (clk),
    .rst_n             (slice_local_rst_n[4]),
    .in_valid          (slice_in_valid[4]),
    .in_data           (slice_in_data[4]),
    .in_seq            (slice_in_seq[4]),
    .in_plane          (slice_in_plane[4]),
    .in_age_enable     (age_enable),
    .in_credit         (slice_credit[4]),
    .out_valid         (slice_out_valid[4]),
    .out_data          (slice_out_data[4]),
    .out_seq           (slice_out_seq[4]),
    .out_missing       (slice_out_missing[4]),
    .out_error         (slice_out_error[4]),
    .out_ready         (slice_out_ready[4]),
    .cfg_enable        (cfg_enable[4]),
    .cfg_timeout_limit (cfg_timeout_limit[4]),
    .cfg_timeout_scale (cfg_timeout_scale[4]),
    .cfg_inject        (cfg_inject[4]),
    .sts_corrected     (sts_corrected[4]),
    .sts_uncorrected   (sts_uncorrected[4]),
    .sts_timeout       (sts_timeout[4]),
    .sts_late          (sts_late[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  joiner_slice u_slice_5 (
    .clk               (clk),
    .rst_n             (slice_local_rst_n[5]),
    .in_valid          (slice_in_valid[5]),
    .in_data           (slice_in_data[5]),
    .in_seq            (slice_in_seq[5]),
    .in_plane          (slice_in_plane[5]),
    .in_age_enable     (age_enable),
    .in_credit         (slice_credit[5]),
    .out_valid         (slice_out_valid[5]),
    .out_data          (slice_out_data[5]),
    .out_seq           (slice_out_seq[5]),
    .out_missing       (slice_out_missing[5]),
    .out_error         (slice_out_error[5]),
    .out_ready         (slice_out_ready[5]),
    .cfg_enable        (cfg_enable[5]),
    .cfg_timeout_limit (cfg_timeout_limit[5]),
    .cfg_timeout_scale (cfg_timeout_scale[5]),
    .cfg_inject        (cfg_inject[5]),
    .sts_corrected     (sts_corrected[5]),
    .sts_uncorrected   (sts_uncorrected[5]),
    .sts_timeout       (sts_timeout[5]),
    .sts_late          (sts_late[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  joiner_slice u_slice_6 (
    .clk               (clk),
    .rst_n             (slice_local_rst_n[6]),
    .in_valid          (slice_in_valid[6]),
    .in_data           (slice_in_data[6]),
    .in_seq            (slice_in_seq[6]),
    .in_plane          (slice_in_plane[6]),
    .in_age_enable     (age_enable),
    .in_credit         (slice_credit[6]),
    .out_valid         (slice_out_valid[6]),
    .out_data          (slice_out_data[6]),
    .out_seq           (slice_out_seq[6]),
    .out_missing       (slice_out_missing[6]),
    .out_error         (slice_out_error[6]),
    .out_ready         (slice_out_ready[6]),
    .cfg_enable        (cfg_enable[6]),
    .cfg_timeout_limit (cfg_timeout_limit[6]),
    .cfg_timeout_scale (cfg_timeout_scale[6]),
    .cfg_inject        (cfg_inject[6]),
    .sts_corrected     (sts_corrected[6]),
    .sts_uncorrected   (sts_uncorrected[6]),
    .sts_timeout       (sts_timeout[6]),
    .sts_late          (sts_late[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  joiner_slice u_slice_7 (
    .clk               (clk),
    .rst_n             (slice_local_rst_n[7]),
    .in_valid          (slice_in_valid[7]),
    .in_data           (slice_in_data[7]),
    .in_seq            (slice_in_seq[7]),
    .in_plane          (slice_in_plane[7]),
    .in_age_enable     (age_enable),
    .in_credit         (slice_credit[7]),
    .out_valid         (slice_out_valid[7]),
    .out_data          (slice_out_data[7]),
    .out_seq           (slice_out_seq[7]),
    .out_missing       (slice_out_missing[7]),
    .out_error         (slice_out_error[7]),
    .out_ready         (slice_out_ready[7]),
    .cfg_enable        (cfg_enable[7]),
    .cfg_timeout_limit (cfg_timeout_limit[7]),
    .cfg_timeout_scale (cfg_timeout_scale[7]),
    .cfg_inject        (cfg_inject[7]),
    .sts_corrected     (sts_corrected[7]),
    .sts_uncorrected   (sts_uncorrected[7]),
    .sts_timeout       (sts_timeout[7]),
    .sts_late          (sts_late[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

  // top chains are stitched after synthesis
  assign scan_out[36:32] = 5'd0;

  // egress merge
  for (genvar pair = 0; pair < 4; pair++) begin : g_level1
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign level1_in_valid[pair][side] = slice_out_valid[2*pair + side];
      assign level1_in_data[pair][side]  = {
        slice_out_error[2*pair + side],
        slice_out_missing[2*pair + side],
        3'(2*pair + side),
        slice_out_seq[2*pair + side],
        slice_out_data[2*pair + side]
      };
      assign slice_out_ready[2*pair + side] = level1_in_ready[pair][side];
    end

    joiner_merge #(
      .WIDTH (ITEM_WIDTH)
    ) u_merge (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (level1_in_valid[pair]),
      .in_ready  (level1_in_ready[pair]),
      .in_data   (level1_in_data[pair]),
      .out_valid (level1_valid[pair]),
      .out_ready (level1_ready[pair]),
      .out_data  (level1_data[pair])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_level2
    joiner_merge #(
      .WIDTH (ITEM_WIDTH)
    ) u_merge (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (level1_valid[2*half +: 2]),
      .in_ready  (level1_ready[2*half +: 2]),
      .in_data   (level1_data[2*half +: 2]),
      .out_valid (level2_valid[half]),
      .out_ready (level2_ready[half]),
      .out_data  (level2_data[half])
    );
  end

  joiner_merge #(
    .WIDTH (ITEM_WIDTH)
  ) u_level3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (level2_valid),
    .in_ready  (level2_ready),
    .in_data   (level2_data),
    .out_valid (host_valid),
    .out_ready (host_ready),
    .out_data  (host_item)
  );

  assign {host_error, host_missing, host_row, host_seq, host_data} = host_item;

  // registers
  joiner_axil_slave u_axil (
    .aclk              (aclk),
    .rst_n             (axil_rst_n),
    .open              (axil_open),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .write_strobe      (write_strobe),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_byte_enable (write_byte_enable),
    .read_address      (read_address),
    .read_data         (read_data)
  );

  joiner_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .write_strobe      (write_strobe),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_byte_enable (write_byte_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .event_corrected   (event_corrected),
    .event_uncorrected (event_uncorrected),
    .event_timeout     (event_timeout),
    .event_late        (event_late),
    .slice_enable      (slice_enable),
    .timeout_limit     (timeout_limit),
    .timeout_scale     (timeout_scale),
    .inject_error      (inject_error),
    .inject_slice      (inject_slice)
  );

endmodule

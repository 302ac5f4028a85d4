`timescale 1ns/1ps

module joiner_xcheck_tb;

  localparam int CYCLES = 400;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 4;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int   cycle = 0;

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
  logic [3:0]    axil_wstrb = 4'hF;
  logic          axil_bvalid;
  logic          axil_bready = 1'b1;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid = 1'b0;
  logic          axil_arready;
  logic [11:0]   axil_araddr = '0;
  logic          axil_rvalid;
  logic          axil_rready = 1'b1;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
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
    .scan_en      (1'b0),
    .scan_in      (37'd0),
    .scan_out     (scan_out)
  );

  // clk at 900 MHz, aclk at half of it with rising edges together
  always begin
    #0.5555;
    clk = 1'b1;
    aclk = ~aclk;
    #0.5555;
    clk = 1'b0;
  end

  // control outputs; host_missing and host_error are payload and count only with host_valid
  logic [46:0] control;
  logic [4:0]  qualified;
  assign control = {plane_ready, host_valid, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, scan_out};
  assign qualified = host_valid === 1'b1 ? {host_missing, host_error} : 5'b0;

  int unknown = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
      aresetn <= 1'b1;
    end
    if (cycle >= CHECK_FROM && ($isunknown(control) || $isunknown(qualified))) begin
      unknown = unknown + 1;
      $write("XCHECK unknown cycle %0d:", cycle);
      if ($isunknown(plane_ready)) $write(" plane_ready");
      if ($isunknown(host_valid)) $write(" host_valid");
      if ($isunknown(qualified[4:1])) $write(" host_missing");
      if ($isunknown(qualified[0])) $write(" host_error");
      if ($isunknown(axil_awready)) $write(" axil_awready");
      if ($isunknown(axil_wready)) $write(" axil_wready");
      if ($isunknown(axil_bvalid)) $write(" axil_bvalid");
      if ($isunknown(axil_arready)) $write(" axil_arready");
      if ($isunknown(axil_rvalid)) $write(" axil_rvalid");
      if ($isunknown(scan_out)) $write(" scan_out");
      $write("\n");
    end
    if (cycle == CYCLES) begin
      $display("XCHECK done cycles %0d unknown %0d", CYCLES, unknown);
      $finish;
    end
  end

  // planes: rows of consecutive chunks, each offered about half the time
  int sent [4];
  initial begin
    for (int plane = 0; plane < 4; plane++) begin
      sent[plane] = 0;
    end
  end

  always @(negedge clk) begin
    for (int plane = 0; plane < 4; plane++) begin
      if (plane_valid[plane] && plane_ready[plane] === 1'b1) begin
        sent[plane] = sent[plane] + 1;
        plane_valid[plane] <= 1'b0;
      end else if (!plane_valid[plane] && rst_n && $urandom_range(1) == 1) begin
        plane_valid[plane] <= 1'b1;
        plane_row[3*plane +: 3] <= 3'(sent[plane] % 8);
        plane_seq[16*plane +: 16] <= 16'(sent[plane] / 8);
        plane_data[256*plane +: 256] <= {8{32'h3F80_0000}};
      end
    end
    host_ready <= $urandom_range(3) != 0;
  end

  // AXI4-Lite: a write of CONTROL or a read of ID every 16 aclk cycles
  int axil_step = 0;
  always @(negedge aclk) begin
    axil_step <= axil_step + 1;
    if (axil_awvalid && axil_awready === 1'b1) begin
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
    end
    if (axil_arvalid && axil_arready === 1'b1) begin
      axil_arvalid <= 1'b0;
    end
    if (aresetn && axil_step % 16 == 0) begin
      if (axil_step % 32 == 0) begin
        axil_awvalid <= 1'b1;
        axil_wvalid <= 1'b1;
        axil_awaddr <= 12'h004;
        axil_wdata <= 32'hFF;
      end else begin
        axil_arvalid <= 1'b1;
        axil_araddr <= 12'h000;
      end
    end
  end

endmodule

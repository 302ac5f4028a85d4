module joiner_axil_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        open,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        write_strobe,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_byte_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data
);

  logic idle;
  logic read_pending;
  logic write_done;
  logic read_done;
  logic write_accept;
  logic read_accept;

  // one transfer at a time, a write wins over a read
  assign write_accept = open && idle && axil_awvalid && axil_wvalid;
  assign read_accept  = open && idle && axil_arvalid && !(axil_awvalid && axil_wvalid);

  assign axil_awready = write_accept;
  assign axil_wready  = write_accept;
  assign axil_arready = read_accept;

  // responses drop from the first edge that samples aresetn low
  assign axil_bvalid  = write_done && rst_n;
  assign axil_rvalid  = read_done && rst_n;
  assign axil_bresp   = 2'b00;
  assign axil_rresp   = 2'b00;

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      read_pending <= 1'b0;
      write_done   <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      idle         <= (idle && !write_accept && !read_accept) || (write_done && axil_bready) || (read_done && axil_rready);
      write_strobe <= write_accept;
      read_pending <= read_accept;
      write_done   <= write_strobe || (write_done && !axil_bready);
      read_done    <= read_pending || (read_done && !axil_rready);
    end
  end

  // capture while idle so the ready outputs drive no wide enable
  always_ff @(posedge aclk) begin
    if (idle) begin
      write_address     <= axil_awaddr[11:2];
      write_data        <= axil_wdata;
      write_byte_enable <= axil_wstrb;
      read_address      <= axil_araddr[11:2];
    end
    if (read_pending) begin
      axil_rdata <= read_data;
    end
  end

endmodule

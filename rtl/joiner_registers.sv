module joiner_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_strobe,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_byte_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  input  logic [7:0]  event_corrected,
  input  logic [7:0]  event_uncorrected,
  input  logic [7:0]  event_timeout,
  input  logic [7:0]  event_late,

  output logic [7:0]  slice_enable,
  output logic [3:0]  timeout_limit,
  output logic [1:0]  timeout_scale,
  output logic [3:0]  inject_error,
  output logic [7:0]  inject_slice
);

  localparam logic [31:0] BLOCK_ID = 32'h4A52_0001;

  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL     = 10'h001;
  localparam logic [9:0] ADDRESS_TIMEOUT     = 10'h002;
  localparam logic [9:0] ADDRESS_INJECT      = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h004;
  localparam logic [9:0] ADDRESS_CORRECTED   = 10'h005;
  localparam logic [9:0] ADDRESS_UNCORRECTED = 10'h006;
  localparam logic [9:0] ADDRESS_TIMEOUTS    = 10'h007;
  localparam logic [9:0] ADDRESS_LATE        = 10'h008;

  logic             strobe_seen;
  logic             write_pulse;
  logic             write_low;
  logic             write_high;
  logic [3:0]       status;
  logic [3:0]       status_clear;
  logic [3:0][7:0]  events;
  logic [3:0][3:0]  event_sum;
  logic [3:0][3:0]  event_total;
  logic [3:0][31:0] event_count;

  // the strobe is one aclk cycle long, act on its first clk cycle only
  always_ff @(posedge clk) begin
    strobe_seen <= write_strobe;
  end

  assign write_pulse = write_strobe && !strobe_seen;
  assign write_low   = write_pulse && write_byte_enable[0];
  assign write_high  = write_pulse && write_byte_enable[1];

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_enable  <= 8'hFF;
      timeout_limit <= 4'd8;
      timeout_scale <= 2'd3;
      inject_error  <= 4'd0;
      inject_slice  <= 8'd0;
    end else begin
      if (write_low && write_address == ADDRESS_CONTROL) begin
        slice_enable <= write_data[7:0];
      end
      if (write_low && write_address == ADDRESS_TIMEOUT) begin
        timeout_limit <= write_data[3:0];
        timeout_scale <= write_data[5:4];
      end
      if (write_low && write_address == ADDRESS_INJECT) begin
        inject_error <= write_data[3:0];
      end
      if (write_high && write_address == ADDRESS_INJECT) begin
        inject_slice <= write_data[15:8];
      end
    end
  end

  // events, counted one cycle after they arrive
  assign events = {event_late, event_timeout, event_uncorrected, event_corrected};

  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      event_sum[kind] = 4'd0;
      for (int slice = 0; slice < 8; slice++) begin
        event_sum[kind] = event_sum[kind] + 4'(events[kind][slice]);
      end
    end
  end

  assign status_clear = write_low && write_address == ADDRESS_STATUS ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_total <= '0;
      event_count <= '0;
      status      <= '0;
    end else begin
      for (int kind = 0; kind < 4; kind++) begin
        event_total[kind] <= event_sum[kind];
        event_count[kind] <= event_count[kind] + 32'(event_total[kind]);
        status[kind]      <= (status[kind] && !status_clear[kind]) || event_total[kind] != 4'd0;
      end
    end
  end

  // read
  always_comb begin
    case (read_address)
      ADDRESS_ID:          read_data = BLOCK_ID;
      ADDRESS_CONTROL:     read_data = {24'd0, slice_enable};
      ADDRESS_TIMEOUT:     read_data = {26'd0, timeout_scale, timeout_limit};
      ADDRESS_INJECT:      read_data = {16'd0, inject_slice, 4'd0, inject_error};
      ADDRESS_STATUS:      read_data = {27'd0, 1'b0, status};
      ADDRESS_CORRECTED:   read_data = event_count[0];
      ADDRESS_UNCORRECTED: read_data = event_count[1];
      ADDRESS_TIMEOUTS:    read_data = event_count[2];
      ADDRESS_LATE:        read_data = event_count[3];
      default:             read_data = 32'd0;
    endcase
  end

endmodule

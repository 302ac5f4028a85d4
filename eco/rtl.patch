--- a/rtl/joiner.sv
+++ b/rtl/joiner.sv
@@ -84,6 +84,7 @@
   logic [7:0]                      sts_uncorrected;
   logic [7:0]                      sts_timeout;
   logic [7:0]                      sts_late;
+  logic [7:0]                      sts_replay;
   logic [7:0]                      event_corrected;
   logic [7:0]                      event_uncorrected;
   logic [7:0]                      event_timeout;
@@ -231,6 +232,7 @@
     .sts_uncorrected   (sts_uncorrected[0]),
     .sts_timeout       (sts_timeout[0]),
     .sts_late          (sts_late[0]),
+    .sts_replay        (sts_replay[0]),
     .scan_en           (scan_en),
     .scan_in           (scan_in[3:0]),
     .scan_out          (scan_out[3:0])
@@ -259,6 +261,7 @@
     .sts_uncorrected   (sts_uncorrected[1]),
     .sts_timeout       (sts_timeout[1]),
     .sts_late          (sts_late[1]),
+    .sts_replay        (sts_replay[1]),
     .scan_en           (scan_en),
     .scan_in           (scan_in[7:4]),
     .scan_out          (scan_out[7:4])
@@ -287,6 +290,7 @@
     .sts_uncorrected   (sts_uncorrected[2]),
     .sts_timeout       (sts_timeout[2]),
     .sts_late          (sts_late[2]),
+    .sts_replay        (sts_replay[2]),
     .scan_en           (scan_en),
     .scan_in           (scan_in[11:8]),
     .scan_out          (scan_out[11:8])
@@ -315,6 +319,7 @@
     .sts_uncorrected   (sts_uncorrected[3]),
     .sts_timeout       (sts_timeout[3]),
     .sts_late          (sts_late[3]),
+    .sts_replay        (sts_replay[3]),
     .scan_en           (scan_en),
     .scan_in           (scan_in[15:12]),
     .scan_out          (scan_out[15:12])
@@ -343,6 +348,7 @@
     .sts_uncorrected   (sts_uncorrected[4]),
     .sts_timeout       (sts_timeout[4]),
     .sts_late          (sts_late[4]),
+    .sts_replay        (sts_replay[4]),
     .scan_en           (scan_en),
     .scan_in           (scan_in[19:16]),
     .scan_out          (scan_out[19:16])
@@ -371,6 +377,7 @@
     .sts_uncorrected   (sts_uncorrected[5]),
     .sts_timeout       (sts_timeout[5]),
     .sts_late          (sts_late[5]),
+    .sts_replay        (sts_replay[5]),
     .scan_en           (scan_en),
     .scan_in           (scan_in[23:20]),
     .scan_out          (scan_out[23:20])
@@ -399,6 +406,7 @@
     .sts_uncorrected   (sts_uncorrected[6]),
     .sts_timeout       (sts_timeout[6]),
     .sts_late          (sts_late[6]),
+    .sts_replay        (sts_replay[6]),
     .scan_en           (scan_en),
     .scan_in           (scan_in[27:24]),
     .scan_out          (scan_out[27:24])
@@ -427,6 +435,7 @@
     .sts_uncorrected   (sts_uncorrected[7]),
     .sts_timeout       (sts_timeout[7]),
     .sts_late          (sts_late[7]),
+    .sts_replay        (sts_replay[7]),
     .scan_en           (scan_en),
     .scan_in           (scan_in[31:28]),
     .scan_out          (scan_out[31:28])
@@ -539,6 +548,7 @@
     .event_uncorrected (event_uncorrected),
     .event_timeout     (event_timeout),
     .event_late        (event_late),
+    .event_replay      (sts_replay),
     .slice_enable      (slice_enable),
     .timeout_limit     (timeout_limit),
     .timeout_scale     (timeout_scale),
--- a/rtl/joiner_check.sv
+++ b/rtl/joiner_check.sv
@@ -20,6 +20,7 @@
   output logic            enters,
   output logic            frees,
   output logic            late,
+  output logic            replay,
   output logic            timeout,
   output logic            corrected,
   output logic            uncorrected,
@@ -196,6 +197,8 @@
   logic do_displace;
   logic do_evict;
   logic do_drop;
+  logic do_replay;
+  logic plane_seen;
   logic complete;
 
   assign do_open = !stage_evict && (!state_open && !state_closed || state_closed && newer);
@@ -204,11 +207,18 @@
   assign do_evict = stage_evict && state_open;
   assign do_drop = !stage_evict && (state_open && !equal && !newer || state_closed && !newer);
 
+  // A replay stays inside do_fold and do_drop, so that it frees its entry as
+  // they do, and only enters and late leave it out. The fold select then
+  // stays clear of the mask compare, since a replay never reaches stage 1.
+  assign plane_seen = |(stored_mask & plane_bit);
+  assign do_replay = !stage_evict && (state_open || state_closed) && equal && plane_seen;
+
   assign complete = &(stored_mask | plane_bit);
 
-  assign enters = check_valid && (do_open || do_fold || do_displace || do_evict);
+  assign enters = check_valid && (do_open || do_fold && !do_replay || do_displace || do_evict);
   assign frees = check_valid && (do_open || do_fold || do_drop);
-  assign late = check_valid && do_drop;
+  assign late = check_valid && do_drop && !do_replay;
+  assign replay = check_valid && do_replay;
   assign timeout = check_valid && (do_displace || do_evict);
   assign corrected = check_valid && (state_open && (|data_single || stage_side_single) || state_closed && stage_side_single);
   assign uncorrected = check_valid && (state_open || state_closed) && stage_side_double || check_valid && state_open && |data_double;
--- a/rtl/joiner_registers.sv
+++ b/rtl/joiner_registers.sv
@@ -13,6 +13,7 @@
   input  logic [7:0]  event_uncorrected,
   input  logic [7:0]  event_timeout,
   input  logic [7:0]  event_late,
+  input  logic [7:0]  event_replay,
 
   output logic [7:0]  slice_enable,
   output logic [3:0]  timeout_limit,
@@ -21,7 +22,7 @@
   output logic [7:0]  inject_slice
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4A52_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4A52_0002;
 
   localparam logic [9:0] ADDRESS_ID          = 10'h000;
   localparam logic [9:0] ADDRESS_CONTROL     = 10'h001;
@@ -38,7 +39,8 @@
   logic             write_low;
   logic             write_high;
   logic [3:0]       status;
-  logic [3:0]       status_clear;
+  logic             status_replay;
+  logic [4:0]       status_clear;
   logic [3:0][7:0]  events;
   logic [3:0][3:0]  event_sum;
   logic [3:0][3:0]  event_total;
@@ -90,7 +92,7 @@
     end
   end
 
-  assign status_clear = write_low && write_address == ADDRESS_STATUS ? write_data[3:0] : 4'd0;
+  assign status_clear = write_low && write_address == ADDRESS_STATUS ? write_data[4:0] : 5'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -106,6 +108,17 @@
     end
   end
 
+  // Replays are taken straight from the slices' pulses, without the port
+  // register and the sum that the other events pass, because only the spare
+  // cells beside these registers are free. No count is kept for them.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_replay <= 1'b0;
+    end else begin
+      status_replay <= (status_replay && !status_clear[4]) || event_replay != 8'd0;
+    end
+  end
+
   // read
   always_comb begin
     case (read_address)
@@ -113,7 +126,7 @@
       ADDRESS_CONTROL:     read_data = {24'd0, slice_enable};
       ADDRESS_TIMEOUT:     read_data = {26'd0, timeout_scale, timeout_limit};
       ADDRESS_INJECT:      read_data = {16'd0, inject_slice, 4'd0, inject_error};
-      ADDRESS_STATUS:      read_data = {27'd0, 1'b0, status};
+      ADDRESS_STATUS:      read_data = {27'd0, status_replay, status};
       ADDRESS_CORRECTED:   read_data = event_count[0];
       ADDRESS_UNCORRECTED: read_data = event_count[1];
       ADDRESS_TIMEOUTS:    read_data = event_count[2];
--- a/rtl/joiner_slice.sv
+++ b/rtl/joiner_slice.sv
@@ -27,6 +27,7 @@
   output logic         sts_uncorrected,
   output logic         sts_timeout,
   output logic         sts_late,
+  output logic         sts_replay,
 
   input  logic         scan_en,
   input  logic [3:0]   scan_in,
@@ -78,6 +79,7 @@
   logic       bypass;
   logic       bypass_next;
   logic       bypass_fresh;
+  logic       bypass_replay;
   logic       check_bypass;
   logic       check_valid;
   logic [7:0] check_entry;
@@ -146,6 +148,7 @@
   );
 
   // slot table
+  logic       write_enable;
   logic       read_valid;
   logic       read_evict;
   logic [7:0] read_entry;
@@ -163,7 +166,7 @@
     .timeout_scale   (timeout_scale),
     .lookup_slot     (read_seq[6:0]),
     .lookup_state    (read_state),
-    .update_valid    (!hold && stage_valid[4]),
+    .update_valid    (write_enable),
     .update_slot     (stage_seq[4][6:0]),
     .update_open     (stage_keep_open[4]),
     .update_restart  (stage_restart[4]),
@@ -219,12 +222,17 @@
   // macros
   logic [3:0][63:0] read_data;
   logic [63:0]      read_side;
-  logic             write_enable;
   logic [3:0][63:0] write_data;
   logic [63:0]      write_side;
   logic [255:0]     sum;
 
-  assign write_enable = !hold && stage_valid[4];
+  // A replay that took the bypass is the one operation in stage 4 with an
+  // error and no leaving row, so it needs no valid bit of its own. It writes
+  // nothing, and the slot keeps the row that its predecessor wrote.
+  logic replay_at_write;
+
+  assign replay_at_write = stage_error[4] && !stage_leaves[4];
+  assign write_enable = !hold && stage_valid[4] && !replay_at_write;
 
   joiner_regfile u_regfile_data_0 (
     .clk           (clk),
@@ -280,6 +288,7 @@
   logic         check_enters;
   logic         check_frees;
   logic         check_late;
+  logic         check_replay;
   logic         check_timeout;
   logic         check_corrected;
   logic         check_uncorrected;
@@ -311,6 +320,7 @@
     .enters      (check_enters),
     .frees       (check_frees),
     .late        (check_late),
+    .replay      (check_replay),
     .timeout     (check_timeout),
     .corrected   (check_corrected),
     .uncorrected (check_uncorrected),
@@ -360,11 +370,13 @@
       sts_uncorrected <= 1'b0;
       sts_timeout <= 1'b0;
       sts_late <= 1'b0;
+      sts_replay <= 1'b0;
     end else begin
       sts_corrected <= check_consume && check_corrected;
       sts_uncorrected <= check_consume && check_uncorrected;
       sts_timeout <= check_consume && check_timeout;
       sts_late <= check_consume && check_late;
+      sts_replay <= check_consume && check_replay || bypass && bypass_replay;
     end
   end
 
@@ -376,8 +388,9 @@
   logic [255:0] beat;
 
   assign bypass_mask = stage_mask[4] | 4'(1) << bypass_plane;
+  assign bypass_replay = |(stage_mask[4] & 4'(1) << bypass_plane);
   assign operand_load = |bypass_entry || check_consume && check_enters;
-  assign operand_entry = bypass ? bypass_entry : check_entry & {8{check_fold}};
+  assign operand_entry = bypass ? bypass_entry & {8{!bypass_replay}} : check_entry & {8{check_fold}};
 
   // no selected beat gives -0.0, which leaves the row unchanged
   assign beat = operand_data | {8{!(|operand_entry), 31'd0}};
@@ -417,7 +430,7 @@
       stage_mask[1] <= bypass ? bypass_mask : check_mask;
       stage_keep_open[1] <= bypass ? !(&bypass_mask) : check_keep_open;
       stage_leaves[1] <= bypass ? &bypass_mask : check_leaves;
-      stage_error[1] <= bypass ? 1'b0 : check_error;
+      stage_error[1] <= bypass ? bypass_replay : check_error;
       stage_restart[1] <= bypass ? 1'b0 : check_restart;
     end
     for (int stage = 2; stage <= 4; stage++) begin

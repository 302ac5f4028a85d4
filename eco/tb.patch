--- a/tb/joiner_tb.sv
+++ b/tb/joiner_tb.sv
@@ -1,7 +1,13 @@
 `timescale 1ns/1ps
 
+`ifndef JOINER_REVISION
+`define JOINER_REVISION 2
+`endif
+
 module joiner_tb;
 
+  localparam int REVISION = `JOINER_REVISION;
+
   localparam logic [11:0] ID_ADDR          = 12'h000;
   localparam logic [11:0] CONTROL_ADDR     = 12'h004;
   localparam logic [11:0] TIMEOUT_ADDR     = 12'h008;
@@ -12,7 +18,7 @@
   localparam logic [11:0] TIMEOUT_COUNT_ADDR = 12'h01C;
   localparam logic [11:0] LATE_COUNT_ADDR  = 12'h020;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4A52_0001;
+  localparam logic [31:0] ID_VALUE      = (REVISION >= 2) ? 32'h4A52_0002 : 32'h4A52_0001;
   localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
   localparam logic [31:0] QUIET_NAN     = 32'h7FC0_0000;
 
@@ -255,8 +261,23 @@
     bit           data_given;
     int           at;
     int           id;
+    bit           replay;
+    bit           replay_late;
+    int           race_key;
+    int           race_plane;
   } beat_t;
 
+  // a replay is judged late when its race partner, a beat of a newer tag for its slot, was accepted first
+  typedef struct {
+    int key;
+    int plane;
+    int accepted_edge;
+    int epoch;
+    bit late;
+    int race_key;
+    int race_plane;
+  } replay_t;
+
   typedef struct {
     int           seq;
     int           row;
@@ -280,6 +301,8 @@
   beat_t plane_queue [4][$];
   beat_t presented [4];
   row_t  rows [int];
+  replay_t replays [$];
+  bit    replay_status_cleared = 1'b0;
   int    beat_ids = 0;
   int    rows_taken = 0;
   int    first_accept_after_reset = -1;
@@ -356,6 +379,10 @@
     beat.data_given = 1'b0;
     beat.at = at;
     beat.id = beat_ids;
+    beat.replay = 1'b0;
+    beat.replay_late = 1'b0;
+    beat.race_key = -1;
+    beat.race_plane = 0;
     beat_ids++;
     while (index > 0 && plane_queue[plane][index - 1].at > at)
       index--;
@@ -408,6 +435,10 @@
           void'(plane_queue[p].pop_front());
       end
       if (ports_enabled && plane_queue[p].size() > 0 && plane_queue[p][0].at <= cycle + 1) begin
+        if (!plane_queue[p][0].data_given && plane_queue[p][0].replay) begin
+          plane_queue[p][0].data = first_copy(p, plane_queue[p][0].seq, plane_queue[p][0].row);
+          plane_queue[p][0].data_given = 1'b1;
+        end
         if (!plane_queue[p][0].data_given) begin
           plane_queue[p][0].data = random_row();
           plane_queue[p][0].data_given = 1'b1;
@@ -423,9 +454,33 @@
     end
   end
 
+  function automatic logic [255:0] first_copy(int plane, int seq, int row);
+    int key = row_key(seq, row);
+    if (!rows.exists(key) || !rows[key].accepted[plane]) begin
+      fail($sformatf("bench replays plane %0d of seq %0d row %0d before its first copy", plane, seq, row));
+      return random_row();
+    end
+    return rows[key].data[plane];
+  endfunction
+
   function automatic void accept_beat(int plane, beat_t beat, int at_edge);
     int key = row_key(beat.seq, beat.row);
     touch_row(beat.seq, beat.row);
+    if (beat.replay) begin
+      replay_t entry;
+      if (!rows[key].accepted[plane] || rows[key].data[plane] != beat.data)
+        fail($sformatf("bench replay of plane %0d of seq %0d row %0d differs from its first copy", plane, beat.seq,
+                       beat.row));
+      entry.key = key;
+      entry.plane = plane;
+      entry.accepted_edge = at_edge;
+      entry.epoch = epoch;
+      entry.late = beat.replay_late;
+      entry.race_key = beat.race_key;
+      entry.race_plane = beat.race_plane;
+      replays.push_back(entry);
+      return;
+    end
     if (rows[key].accepted[plane])
       fail($sformatf("bench sent plane %0d of seq %0d row %0d twice", plane, beat.seq, beat.row));
     if (rows[key].epoch != epoch)
@@ -651,13 +706,38 @@
     end
   endfunction
 
+  function automatic void replay_counts(output int replayed, output int late);
+    replayed = 0;
+    late = 0;
+    foreach (replays[i]) begin
+      bit is_late = replays[i].late;
+      if (replays[i].epoch != epoch)
+        continue;
+      if (replays[i].race_key >= 0 && rows.exists(replays[i].race_key) &&
+          rows[replays[i].race_key].accepted[replays[i].race_plane]) begin
+        int other = rows[replays[i].race_key].edges[replays[i].race_plane];
+        if (other == replays[i].accepted_edge)
+          fail($sformatf("bench: a replay and the newer beat of its slot were accepted on one edge (cycle %0d)", other));
+        is_late = other < replays[i].accepted_edge;
+      end
+      if (is_late)
+        late++;
+      else
+        replayed++;
+    end
+  endfunction
+
   task automatic check_counters();
     int          late;
     int          partial_clean;
     int          partial_all;
+    int          replayed;
+    int          replayed_late;
     logic [31:0] value;
     logic [31:0] status;
     expected_counts(late, partial_clean, partial_all);
+    replay_counts(replayed, replayed_late);
+    late += replayed_late;
     axil_read(LATE_COUNT_ADDR, value);
     if (value != late)
       fail($sformatf("LATE_COUNT %0d, expected %0d", value, late));
@@ -671,8 +751,12 @@
     if (value != expect_uncorrected)
       fail($sformatf("UNCORRECTED_COUNT %0d, expected %0d", value, expect_uncorrected));
     axil_read(STATUS_ADDR, status);
-    if (status[31:4] != 0)
+    if (REVISION < 2 && status[31:4] != 0)
       fail($sformatf("STATUS %h has bits set above bit 3", status));
+    if (REVISION >= 2 && status[31:5] != 0)
+      fail($sformatf("STATUS %h has bits set above bit 4", status));
+    if (REVISION >= 2 && status_untouched && !replay_status_cleared && status[4] != (replayed != 0))
+      fail($sformatf("STATUS %h: replay bit against %0d replays in the run", status, replayed));
     if (status_untouched) begin
       if (status[3] != (late != 0) || status[1] != (expect_uncorrected != 0) ||
           status[0] != (expect_corrected != 0) || (partial_clean != 0 && !status[2]) ||
@@ -682,6 +766,8 @@
     end
     $display("counters: late %0d, partial rows %0d, corrected %0d, uncorrected %0d, rows taken %0d",
              late, partial_all, expect_corrected, expect_uncorrected, rows_taken);
+    if (REVISION >= 2)
+      $display("replays: %0d dropped as replays, %0d as late", replayed, replayed_late);
   endtask
 
   // axi4-lite master
@@ -1524,8 +1610,262 @@
     if (folded == 0 || evicted == 0)
       note("the eviction race was one-sided");
     axil_write(TIMEOUT_ADDR, 32'h38);
+    if (REVISION >= 2)
+      test_replays();
+  endtask
+
+  // replayed beats
+  function automatic void send_replay(int plane, int seq, int row, int at, bit late = 1'b0, int race_key = -1,
+                                      int race_plane = 0);
+    int index = queue_beat(plane, seq, row, at);
+    plane_queue[plane][index].replay = 1'b1;
+    plane_queue[plane][index].replay_late = late;
+    plane_queue[plane][index].race_key = race_key;
+    plane_queue[plane][index].race_plane = race_plane;
+  endfunction
+
+  int replay_windows = 0;
+
+  // reads the replay bit against what the bench sent since the last clear, then clears it
+  task automatic replay_window(bit expected, string what);
+    logic [31:0] value;
+    replay_windows++;
+    axil_read(STATUS_ADDR, value);
+    if (value[4] != expected)
+      fail($sformatf("%s: STATUS %h, replay bit expected %0d", what, value, expected));
+    axil_write(STATUS_ADDR, 32'h10);
+    replay_status_cleared = 1'b1;
+  endtask
+
+  function automatic void background(int chunks, int start);
+    queue_chunks(take_seq(chunks), chunks, 2, 60, start);
+  endfunction
+
+  // distance d from the first copy: 1 and 2 find it in the read and check stages, 3 to 6 in the adder
+  // (the replay takes the bypass and the next beat takes it from the replay), 7 on the stored row.
+  // odd slices open the row with another plane first, so the replayed beat is not the opener
+  int replay_distances [12] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 20, 0};
+
+  task automatic replay_positions(bit busy);
+    int start = cycle + 16;
+    ordered_default = !busy;
+    if (busy)
+      background(40, cycle + 2);
+    foreach (replay_distances[n]) begin
+      int seq = take_seq();
+      int d = replay_distances[n];
+      start = cycle + 16;
+      for (int r = 0; r < 8; r++) begin
+        int at = start + r;
+        int a = (r + n) % 4;
+        int b = (a + 1) % 4;
+        int c = (a + 2) % 4;
+        int e = (a + 3) % 4;
+        plan_row(seq, r);
+        if (d == 0) begin
+          // the first copy waits in the window behind a beat of its row that is in flight
+          send(b, seq, r, at);
+          send(a, seq, r, at + 1);
+          send_replay(a, seq, r, at + 2);
+          send(c, seq, r, at + 3);
+          send(e, seq, r, at + 20);
+        end else begin
+          if (r % 2 == 1)
+            send(c, seq, r, at - 12);
+          send(a, seq, r, at);
+          send_replay(a, seq, r, at + d);
+          send(b, seq, r, at + d + 1);
+          if (r % 2 == 0)
+            send(c, seq, r, at + 34);
+          send(e, seq, r, at + 44);
+        end
+      end
+      wait_until(start + 60);
+    end
+    drain();
+    ordered_default = 1'b0;
+    replay_window(1'b1, busy ? "replays at every distance in traffic" : "replays at every distance");
   endtask
 
+  // both copies wait in a disabled window
+  task automatic replay_disabled_window();
+    int seq = take_seq();
+    int start;
+    axil_write(CONTROL_ADDR, 32'h00);
+    wait_cycles(4);
+    start = cycle + 4;
+    for (int r = 0; r < 8; r++) begin
+      send(r % 4, seq, r, start + r);
+      send_replay(r % 4, seq, r, start + r + 3);
+      send((r + 1) % 4, seq, r, start + r + 5);
+    end
+    wait_cycles(40);
+    axil_write(CONTROL_ADDR, 32'hFF);
+    for (int r = 0; r < 8; r++)
+      complete_row(seq, r, ~(4'(1 << (r % 4)) | 4'(1 << ((r + 1) % 4))), cycle + 8 + r);
+    drain();
+    replay_window(1'b1, "replays in a disabled window");
+  endtask
+
+  // the first row of each slice is complete and in the output buffer or the egress when its replays
+  // come, the others are open while the pipeline holds
+  task automatic replay_under_hold();
+    int first = take_seq(10);
+    int start;
+    host_mode = HOST_LOW;
+    start = cycle + 4;
+    for (int r = 0; r < 8; r++) begin
+      complete_row(first, r, 4'b1111, start + r);
+      send_replay(r % 4, first, r, start + r + 3);
+      send_replay((r + 3) % 4, first, r, start + r + 12);
+    end
+    for (int k = 1; k < 10; k++)
+      for (int r = 0; r < 8; r++)
+        complete_row(first + k, r, 4'b1111, start + 20 + 4 * k + r);
+    wait_cycles(200);
+    start = cycle;
+    for (int k = 1; k < 10; k++)
+      for (int r = 0; r < 8; r++)
+        send_replay((k + r) % 4, first + k, r, start + 2 * k);
+    wait_cycles(200);
+    if (!queues_busy())
+      fail("the replays under hold were all taken while host_ready was low");
+    host_mode = HOST_HIGH;
+    drain();
+    replay_window(1'b1, "replays under hold");
+  endtask
+
+  // closed by the timeout: the replay of a folded plane is a replay, a missing plane is late, and a
+  // replay racing the eviction is a replay on either side of it
+  task automatic replay_after_timeout();
+    int first = take_seq(4);
+    int start;
+    int ahead = 0;
+    int behind = 0;
+    axil_write(TIMEOUT_ADDR, 32'h01);
+    start = cycle + 4;
+    for (int k = 0; k < 4; k++)
+      for (int r = 0; r < 8; r++) begin
+        plan_row(first + k, r, 4'b1100);
+        complete_row(first + k, r, 4'b0011, start + 2 * k + r);
+      end
+    drain(1200);
+    start = cycle + 4;
+    for (int k = 0; k < 4; k++)
+      for (int r = 0; r < 8; r++) begin
+        send_replay(k % 2, first + k, r, start + 2 * k + r);
+        complete_row(first + k, r, 4'b0100, start + 2 * k + r + 1);
+      end
+    wait_cycles(60);
+    replay_window(1'b1, "replays against slots closed by the timeout");
+
+    first = take_seq(4);
+    start = cycle + 4;
+    for (int i = 0; i < 32; i++) begin
+      int seq = first + i / 8;
+      int row = i % 8;
+      int plane = i % 4;
+      plan_row(seq, row, ~(4'(1 << plane) | 4'(1 << ((plane + 1) % 4))));
+      send(plane, seq, row, start + 3 * i);
+      send((plane + 1) % 4, seq, row, start + 3 * i + 1);
+      send_replay(plane, seq, row, start + 3 * i + 10 + 11 * i);
+    end
+    drain(1500);
+    foreach (replays[i])
+      if (((rows[replays[i].key].seq - first) & 16'hFFFF) < 4)
+        if (replays[i].accepted_edge < rows[replays[i].key].left_edge - 12)
+          ahead++;
+        else
+          behind++;
+    $display("replay against eviction: %0d replays before their row left, %0d after", ahead, behind);
+    axil_write(TIMEOUT_ADDR, 32'h38);
+    replay_window(1'b1, "replays racing their eviction");
+  endtask
+
+  // a newer tag displaces the row k edges from a replay of one of its beats: a replay ahead of the
+  // newer beat finds its row, one behind it finds the newer tag and is late
+  int race_offsets [8] = '{-3, 1, -2, 2, -1, 3, -4, 4};
+
+  task automatic replay_against_displacement();
+    int first = take_seq();
+    int newer = (first + 128) & 16'hFFFF;
+    int start = cycle + 4;
+    for (int r = 0; r < 8; r++) begin
+      int at = start + 12 * r;
+      plan_row(first, r, 4'b1100);
+      send(0, first, r, at);
+      send(1, first, r, at + 1);
+      send(2, newer, r, at + 24);
+      send_replay(0, first, r, at + 24 + race_offsets[r], 1'b0, row_key(newer, r), 2);
+      complete_row(newer, r, 4'b1011, at + 60);
+    end
+    drain();
+    for (int r = 0; r < 8; r++)
+      if (rows[row_key(first, r)].left_missing != 4'b1100)
+        fail($sformatf("displaced row seq %0d row %0d left with missing %b, expected 1100", first, r,
+                       rows[row_key(first, r)].left_missing));
+    replay_window(1'b1, "replays racing a displacement");
+  endtask
+
+  // no replay: a newer chunk in a closed slot, a newer tag against an open row from the same plane,
+  // an older tag, and the replay of a row whose slot a newer chunk has taken
+  task automatic no_replay_cases(bit busy);
+    int first = take_seq();
+    int second = take_seq();
+    int start = cycle + 4;
+    if (busy)
+      background(16, cycle + 2);
+    for (int r = 0; r < 8; r++) begin
+      int at = start + 3 * r;
+      int p = r % 4;
+      int newer = (first + 128) & 16'hFFFF;
+      int older = older_seq(second, 1);
+      complete_row(first, r, 4'b1111, at);
+      send(p, newer, r, at + 30);
+      complete_row(newer, r, ~4'(1 << p), at + 45);
+      send_replay((p + 1) % 4, first, r, at + 70, 1'b1);
+      plan_row(second, r, ~4'(1 << p));
+      send(p, second, r, at + 80);
+      send(p, (second + 128) & 16'hFFFF, r, at + 110);
+      complete_row((second + 128) & 16'hFFFF, r, ~4'(1 << p), at + 130);
+      plan_row(older, r, '0, 1'b0);
+      send((p + 2) % 4, older, r, at + 150);
+    end
+    drain();
+    replay_window(1'b0, busy ? "no replay events in traffic" : "no replay events");
+  endtask
+
+  // every slice alone raises the replay bit, with traffic in every slice
+  task automatic replay_each_slice();
+    background(40, cycle + 2);
+    for (int r = 0; r < 8; r++) begin
+      int seq = take_seq();
+      int start = cycle + 4;
+      send(r % 4, seq, r, start);
+      send_replay(r % 4, seq, r, start + 9);
+      complete_row(seq, r, ~4'(1 << (r % 4)), start + 30);
+      wait_cycles(60);
+      replay_window(1'b1, $sformatf("replay in slice %0d alone", r));
+    end
+    drain();
+    replay_window(1'b0, "traffic after the replays of each slice");
+  endtask
+
+  task automatic test_replays();
+    axil_write(STATUS_ADDR, 32'h10);
+    replay_positions(1'b0);
+    replay_positions(1'b1);
+    replay_disabled_window();
+    replay_under_hold();
+    replay_after_timeout();
+    replay_against_displacement();
+    no_replay_cases(1'b0);
+    no_replay_cases(1'b1);
+    replay_each_slice();
+    $display("replays: %0d sent, %0d windows of the replay bit checked", replays.size(), replay_windows);
+  endtask
+
+
   // ecc error injection
   // every row of the ecc run takes a slot that no earlier row used, so its first beat finds the
   // slot empty and reads nothing that is checked, and its tag is drawn at random
@@ -1630,6 +1970,74 @@
     end
   endtask
 
+  // the replay reads a side word whose tag was written with a one-bit or a two-bit error
+  task automatic ecc_replays();
+    int first;
+    int start;
+
+    // corrected: the replay against the open row, three folds and the replay against the closed row
+    // each read a corrected side word
+    axil_write(INJECT_ADDR, 32'h0000_FF04);
+    wait_cycles(8);
+    first = fresh_seq();
+    start = cycle + 4;
+    for (int r = 0; r < 8; r++) begin
+      int a = r % 4;
+      int at = start + r;
+      plan_row(first, r);
+      send(a, first, r, at);
+      send_replay(a, first, r, at + 12);
+      send((a + 1) % 4, first, r, at + 24);
+      send((a + 2) % 4, first, r, at + 36);
+      send((a + 3) % 4, first, r, at + 48);
+      send_replay((a + 3) % 4, first, r, at + 62);
+    end
+    drain();
+    expect_corrected += 5 * 8;
+    axil_write(INJECT_ADDR, 32'h0);
+    expect_register(CORRECTED_ADDR, expect_corrected, "replays with a one-bit tag error");
+    replay_window(1'b1, "replays with a one-bit tag error");
+
+    // uncorrectable, closed slot: the second beat finds the error, folds and the row leaves with
+    // host_error, then the copy's mask makes the replay of that beat a replay and a missing plane late
+    axil_write(INJECT_ADDR, 32'h0000_FF08);
+    wait_cycles(8);
+    first = fresh_seq();
+    start = cycle + 4;
+    for (int r = 0; r < 8; r++) begin
+      int a = r % 4;
+      int b = (a + 1) % 4;
+      int at = start + r;
+      plan_row(first, r, ~(4'(1 << a) | 4'(1 << b)), 1'b1, 1);
+      send(a, first, r, at);
+      send(b, first, r, at + 12);
+      send_replay(b, first, r, at + 26);
+      send((a + 2) % 4, first, r, at + 40);
+    end
+    drain();
+    expect_uncorrected += 3 * 8;
+    expect_register(UNCORRECTED_ADDR, expect_uncorrected, "replays against closed slots with a two-bit tag error");
+    replay_window(1'b1, "replays against closed slots with a two-bit tag error");
+
+    // uncorrectable, open slot: the replay is dropped and the row leaves with host_error; which of the
+    // other planes it holds and its sum are not judged
+    first = fresh_seq();
+    start = cycle + 4;
+    for (int r = 0; r < 8; r++) begin
+      int a = r % 4;
+      int at = start + r;
+      plan_row(first, r, ~4'(1 << a), 1'b1, 1, 8'h00);
+      send(a, first, r, at);
+      send_replay(a, first, r, at + 12);
+      send((a + 1) % 4, first, r, at + 26);
+    end
+    drain();
+    expect_uncorrected += 2 * 8;
+    axil_write(INJECT_ADDR, 32'h0);
+    expect_register(UNCORRECTED_ADDR, expect_uncorrected, "replays against open rows with a two-bit tag error");
+    replay_window(1'b1, "replays against open rows with a two-bit tag error");
+  endtask
+
   task automatic test_ecc();
     int seq_a;
     int seq_b;
@@ -1703,6 +2111,8 @@
       fail("rows evicted with a broken tag left with the wrong missing planes");
     axil_write(INJECT_ADDR, 32'h0);
     axil_write(TIMEOUT_ADDR, 32'h38);
+    if (REVISION >= 2)
+      ecc_replays();
   endtask
 
   // crossbar, window and credits under contention
@@ -1893,6 +2303,11 @@
     axil_write(TIMEOUT_ADDR, 32'h17);
     make_late_events(3, 6, open_seq);
     host_mode = HOST_HIGH;
+    if (REVISION >= 2) begin
+      send_replay(0, open_seq, 6, cycle + 4);
+      wait_cycles(40);
+      expect_register(STATUS_ADDR, 32'h18, "late and replay events before rst_n");
+    end
     queue_chunks(take_seq(40), 40);
     wait_cycles(100);
     @(posedge aclk);
@@ -1926,6 +2341,9 @@
     if (first_accept_after_reset != reopen)
       fail($sformatf("first beat after reset accepted at cycle %0d, ports opened at %0d", first_accept_after_reset,
                      reopen));
+    if (REVISION >= 2 && accepted_at > reopen + 2)
+      fail($sformatf("write held through rst_n accepted at cycle %0d, more than one aclk cycle after the ports opened at %0d",
+                     accepted_at, reopen));
     expect_register(INJECT_ADDR, 32'h0000_5A00, "write held through rst_n");
     expect_register(TIMEOUT_ADDR, 32'h38, "TIMEOUT after rst_n");
     expect_register(CONTROL_ADDR, 32'hFF, "CONTROL after rst_n");
@@ -1937,6 +2355,10 @@
     // aresetn alone drops a pending read response and leaves the rest untouched
     axil_write(TIMEOUT_ADDR, 32'h17);
     make_late_events(2, 3, open_seq);
+    if (REVISION >= 2) begin
+      send_replay(0, open_seq, 3, cycle + 4);
+      wait_cycles(40);
+    end
     complete_row(open_seq, 3, 4'b1110, cycle + 4);
     queue_chunks(take_seq(40), 40);
     wait_cycles(60);
@@ -1959,6 +2381,8 @@
     if (value != 32'h17)
       fail($sformatf("TIMEOUT reads %h after aresetn, expected 17", value));
     expect_register(LATE_COUNT_ADDR, 32'h2, "LATE_COUNT after aresetn");
+    if (REVISION >= 2)
+      expect_register(STATUS_ADDR, 32'h18, "STATUS after aresetn alone");
     drain();
 
     // rst_n low for one cycle in mid-traffic, then full traffic
@@ -1995,7 +2419,7 @@
   endtask
 
   // registers
-  task automatic status_sweep();
+  task automatic status_sweep(int status_bit = 3);
     int          open_seq = take_seq();
     int          row = 1;
     int          back = 1;
@@ -2017,25 +2441,32 @@
         late_seq = older_seq(open_seq, back);
         plane = 1 + back % 3;
         back++;
-        plan_row(late_seq, row, '0, 1'b0);
-        axil_write(STATUS_ADDR, 32'h8);
+        axil_write(STATUS_ADDR, 32'(1 << status_bit));
         wait_cycles(8);
         @(posedge aclk);
         present_edge = cycle + 24;
-        send(plane, late_seq, row, present_edge + 2 + k);
+        if (status_bit == 4) begin
+          send_replay(0, open_seq, row, present_edge + 2 + k);
+        end else begin
+          plan_row(late_seq, row, '0, 1'b0);
+          send(plane, late_seq, row, present_edge + 2 + k);
+        end
         if (pass == 0) begin
           axil_read_at(STATUS_ADDR, present_edge, value, accepted_at);
         end else begin
-          axil_write_at(STATUS_ADDR, 32'h8, 4'hF, present_edge, accepted_at);
+          axil_write_at(STATUS_ADDR, 32'(1 << status_bit), 4'hF, present_edge, accepted_at);
           wait_cycles(40);
           axil_read(STATUS_ADDR, value);
         end
         wait_cycles(40);
-        offset = rows[row_key(late_seq, row)].edges[plane] - accepted_at;
+        if (status_bit == 4)
+          offset = replays[replays.size() - 1].accepted_edge - accepted_at;
+        else
+          offset = rows[row_key(late_seq, row)].edges[plane] - accepted_at;
         if (pass == 0)
-          visible[offset] = value[3];
+          visible[offset] = value[status_bit];
         else
-          survived[offset] = value[3];
+          survived[offset] = value[status_bit];
       end
 
     foreach (visible[k])
@@ -2050,8 +2481,8 @@
     foreach (survived[k])
       if (!survived[k] && k > first_survivor)
         fail($sformatf("status sweep: a late beat %0d cycles from a clear was lost, an earlier one survived", k));
-    $display("status sweep: latest beat seen by a read %0d, earliest beat surviving a clear %0d",
-             last_visible, first_survivor);
+    $display("status sweep of bit %0d: latest beat seen by a read %0d, earliest beat surviving a clear %0d",
+             status_bit, last_visible, first_survivor);
     if (last_visible == -100 || first_survivor == 100 || !visible.exists(last_visible + 1) ||
         !survived.exists(first_survivor - 1))
       fail("status sweep: the event latency lies outside the swept offsets");
@@ -2061,6 +2492,41 @@
     complete_row(open_seq, row, 4'b1110, cycle + 4);
   endtask
 
+  // the replay bit is sticky, cleared by writing 1 to it alone
+  task automatic replay_status();
+    int seq = take_seq();
+    axil_write(STATUS_ADDR, 32'h1F);
+    expect_register(STATUS_ADDR, 32'h0, "STATUS before a replay");
+    send(2, seq, 4, cycle + 4);
+    send_replay(2, seq, 4, cycle + 20);
+    wait_cycles(50);
+    expect_register(STATUS_ADDR, 32'h10, "one replay");
+    expect_register(LATE_COUNT_ADDR, rows_late_so_far(), "LATE_COUNT after a replay");
+    axil_write(STATUS_ADDR, 32'h0);
+    expect_register(STATUS_ADDR, 32'h10, "STATUS write of 0 after a replay");
+    axil_write(STATUS_ADDR, 32'h10, 4'b0000);
+    expect_register(STATUS_ADDR, 32'h10, "replay bit without strobe");
+    axil_write(STATUS_ADDR, 32'h0F);
+    expect_register(STATUS_ADDR, 32'h10, "replay bit against a clear of bits 3 to 0");
+    axil_write(STATUS_ADDR, 32'h10);
+    expect_register(STATUS_ADDR, 32'h0, "replay bit cleared");
+    replay_status_cleared = 1'b1;
+    complete_row(seq, 4, 4'b1011, cycle + 4);
+    drain();
+    expect_register(STATUS_ADDR, 32'h0, "a complete row after the replay");
+  endtask
+
+  function automatic int rows_late_so_far();
+    int late;
+    int partial_clean;
+    int partial_all;
+    int replayed;
+    int replayed_late;
+    expected_counts(late, partial_clean, partial_all);
+    replay_counts(replayed, replayed_late);
+    return late + replayed_late;
+  endfunction
+
   task automatic test_registers();
     logic [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
     logic [31:0] value;
@@ -2149,6 +2615,11 @@
     axil_write(TIMEOUT_ADDR, 32'h00);
     status_sweep();
     drain();
+    if (REVISION >= 2) begin
+      replay_status();
+      status_sweep(4);
+      drain();
+    end
 
     // four slices drop a late beat on one edge
     first = take_seq();

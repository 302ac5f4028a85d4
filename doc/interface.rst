Joiner interface
================

This is what the joiner shows at its ports and registers. The behaviour behind it is given in the plan (Cross-plane reduction joiner), whose terms are used here: beat, row, slot, tag, window, operation.

Top ports
---------

All data ports are synchronous to `clk` except the AXI4-Lite ports, which are synchronous to `aclk`. Every valid/ready pair transfers on a rising edge where both are high. A source must hold its valid and payload until the transfer, and ready may depend on valid.

=============== ==== ===== =========================================================================
port            dir  width meaning
=============== ==== ===== =========================================================================
clk             in   1     core clock, 1.111 ns
rst_n           in   1     synchronous reset of the `clk` domain, active low
plane_valid     in   4     plane p offers a beat (bit p)
plane_data      in   1024  plane p's row in bits 256p+255 to 256p, word w in bits 32w+31 to 32w
plane_seq       in   64    plane p's chunk sequence number in bits 16p+15 to 16p
plane_row       in   12    plane p's row (slice) in bits 3p+2 to 3p
plane_ready     out  4     plane p's beat is accepted when plane_valid[p] is also high
host_valid      out  1     a row is offered to the host
host_data       out  256   the row's sum, word w in bits 32w+31 to 32w
host_seq        out  16    the row's chunk sequence number
host_row        out  3     the row's index within the chunk
host_missing    out  4     bit p set when plane p was not folded into the row
host_error      out  1     the row was found with an uncorrectable check error
host_ready      in   1     the host takes the row
aclk            in   1     AXI4-Lite clock, 2.222 ns, rising edges on rising edges of `clk`
aresetn         in   1     synchronous reset of the `aclk` domain, active low
axil_aw*        in   12    write address channel (awvalid, awready, awaddr)
axil_w*         in   32    write data channel (wvalid, wready, wdata, wstrb)
axil_b*         out  2     write response channel (bvalid, bready, bresp)
axil_ar*        in   12    read address channel (arvalid, arready, araddr)
axil_r*         out  32    read data channel (rvalid, rready, rdata, rresp)
scan_en         in   1     scan shift enable, 0 in functional operation
scan_in         in   37    scan chain inputs
scan_out        out  37    scan chain outputs
=============== ==== ===== =========================================================================

The chunk sequence number is `seq[15:0]`. `seq[6:0]` is the slot and `seq[15:7]` is the tag. Every beat of one row must carry the same sequence number and row. Because tags are compared in serial-number order and a closed slot keeps its tag, every slot must receive a beat at least once in every 256 of its chunks (32,768 sequence numbers). Otherwise the next chunk of that slot compares as older and its beats are dropped as late.

In the first revision a plane sends at most one beat of each row. In the second revision a plane may send a beat of a row again (a replay), and the joiner drops it. A replay must reach its plane port while its tag is at most 256 behind the newest tag sent to its slot on any plane. A replay further behind compares as a newer chunk, displaces the open row of its slot as partial and opens a row of its own.

Scan chain bits are assigned as follows: bits 4s to 4s+3 are the four chains of slice s, bits 32 to 35 are the top's `clk` chains and bit 36 is the top's `aclk` chain.

Slice ports
-----------

Every slice input except `out_ready` and `scan_en` is registered within a few gate levels of its pin. `in_seq` passes one compare against the window's entries on its way into the window, and `in_valid` drives the entries' load enables.

================== ==== ===== ======================================================================
port               dir  width meaning
================== ==== ===== ======================================================================
clk                in   1     core clock
rst_n              in   1     synchronous reset, active low
in_valid           in   1     a beat is delivered (no ready: the sender holds a credit)
in_data            in   256   the beat's row
in_seq             in   16    the beat's sequence number
in_plane           in   2     the beat's plane
in_age_enable      in   1     slot ages may advance
in_credit          out  1     one window entry was freed (one pulse per entry)
out_valid          out  1     the head of the output buffer is offered
out_data           out  256   the row's sum
out_seq            out  16    the row's sequence number
out_missing        out  4     planes not folded into the row
out_error          out  1     uncorrectable check error in the row
out_ready          in   1     the row is taken
cfg_enable         in   1     issue enable for reads, evictions and the bypass (beats still enter the window)
cfg_timeout_limit  in   4     timeout in ticks, 0 disables
cfg_timeout_scale  in   2     a tick is 2^(6+scale) enabled cycles
cfg_inject         in   4     error injection on every write-back, see INJECT
sts_corrected      out  1     pulse: an operation's read was corrected
sts_uncorrected    out  1     pulse: an operation's read had an uncorrectable error
sts_timeout        out  1     pulse: a row left partial by eviction or displacement
sts_late           out  1     pulse: a beat was dropped as late
sts_replay         out  1     pulse: a beat was found to be a replay (second revision only)
scan_en            in   1     scan shift enable
scan_in            in   4     scan chain inputs
scan_out           out  4     scan chain outputs
================== ==== ===== ======================================================================

A slice accepts a beat on every edge where `in_valid` is high. The sender must hold a credit for it: credits start at zero, the slice returns 8 pulses on `in_credit` after its reset ends, and one more for each window entry it frees. The pulse for a freed entry takes precedence, so the eight initial credits can take more than eight cycles. A status pulse is raised one cycle after the check stage decides the operation that causes it. `sts_replay` for a replay that takes the bypass rises on the edge on which the replay enters stage 1.

Registers
---------

The AXI4-Lite slave has a 12-bit address and 32-bit data. Address bits 1:0 are ignored. Every register is in the `clk` domain and is reset by `rst_n` alone. Writes honour `wstrb`. Unmapped addresses read as 0 and ignore writes. Every response is OKAY.

======= ================== ====== ========== =================================================================
address name               access reset      fields
======= ================== ====== ========== =================================================================
0x000   ID                 RO     0x4A520001 [31:16] block identifier 0x4A52, [15:0] revision (1, and 2 in the second revision)
0x004   CONTROL            RW     0x000000FF [7:0] issue enable of slice n (bit n)
0x008   TIMEOUT            RW     0x00000038 [3:0] limit in ticks (0 disables), [5:4] scale
0x00C   INJECT             RW     0x00000000 [0] one-bit data error, [1] two-bit data error, [2] one-bit tag error, [3] two-bit tag error, [15:8] slice n selected (bit n)
0x010   STATUS             W1C    0x00000000 [0] corrected, [1] uncorrected, [2] timeout, [3] late, [4] replay (always 0 in the first revision)
0x014   CORRECTED_COUNT    RO     0          corrected events of all slices
0x018   UNCORRECTED_COUNT  RO     0          uncorrected events of all slices
0x01C   TIMEOUT_COUNT      RO     0          rows that left partial
0x020   LATE_COUNT         RO     0          beats dropped as late
======= ================== ====== ========== =================================================================

Unlisted bits read as 0. The counters are 32 bits wide, wrap, and count every event of every slice, up to eight in one cycle. A STATUS bit is set by any slice's event and cleared by writing 1 to it.

Error injection flips bits of the codeword that a selected slice writes back, after the check bits are computed, on every write while the bit is set. A one-bit data error flips bit 5 of data word 0, a two-bit data error flips bits 5 and 6. When both bits of a pair are set, the two-bit error is written. A one-bit tag error flips bit 0 of the stored tag, a two-bit tag error flips bits 0 and 1. The copy of the tag is not touched.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave handles one transfer at a time. A write is accepted on the edge where `awvalid` and `wvalid` are both high and the slave is idle, and `awready` and `wready` are asserted together for that edge. A read is accepted when `arvalid` is high and the slave is idle, and a write wins when both arrive together. The write reaches its register on the next `clk` edge, and `bvalid` rises one `aclk` cycle after acceptance. `rdata` is sampled from the register one `aclk` cycle after acceptance, and `rvalid` rises with it. The slave is idle again from the edge on which its response is taken, so a waiting request is accepted on the next `aclk` edge.

The write strobe is stretched over one `aclk` cycle, which is two `clk` cycles, so the `clk` side acts on its rising edge only. Each accepted write therefore acts on its register for exactly one `clk` cycle.

Where requests meet
-------------------

**Beats of one slot.** For two beats of one row that reach the window d cycles apart, the second one waits in the window and enters stage 1 by the bypass exactly four cycles after the first when 1 <= d <= 6. From d = 7 on, the first one's write has landed and the second one reads the row. The row never leaves twice, and no beat is lost.

**Fold order.** Beats of a slot fold in the order in which they entered the window. Beats accepted at the plane ports on different edges with nothing waiting ahead of them fold in acceptance order. Otherwise the order is free.

**Eviction against an arriving beat.** A slot is not chosen for eviction while one of its beats is in the window or one of its operations is in flight. Once the eviction has issued, a beat of that row folds nothing: it finds the slot closed with its own tag and is dropped as late.

**Newer or older tag.** A beat with a newer tag than an open row displaces it (the row leaves partial, the beat then opens the slot). A beat with an older tag, or with the tag of a closed slot, is dropped as late. A newer tag reopens a closed slot without output.

**Closed slot.** A closed slot keeps its tag and final mask until a newer tag reopens it.

**Uncorrectable error.** The row leaves at once with `host_error` set and its slot is closed, as the plan gives. The sequence number and mask come from the copy when the tag and mask code itself failed.

**Duplicate beat.** In the first revision, a beat whose plane bit is already set in an open row with its tag is folded in again, and the mask is unchanged. In the second revision it is a replay (see Replay against its first copy).

**Status event against its clear.** When an event and a write of 1 to its STATUS bit reach the register in the same `clk` cycle, the bit stays set.

**AXI4-Lite access against either reset.** No AXI4-Lite transfer is accepted while `aresetn` is asserted, or while the `rst_n` sequence has closed the slave, from one cycle after the pin register sees `rst_n` low until the registers are released and the slave reopens. An access in the first cycle in which the slave is open again is accepted and acts normally. After `aresetn` is released, the slave accepts no transfer before the second `aclk` edge after the first edge that samples `aresetn` high, and takes a waiting request on that edge. A transfer accepted before a reset reaches its register before the register enters reset.

**Plane ports against reset.** `plane_ready` is low from one cycle after the pin register sees `rst_n` low until after the slices have left reset. Beats accepted before that are discarded by the reset.

**Host stall.** While `host_ready` is low the egress fills, then the slices' output buffers, and then the slice pipelines hold. No row is lost or sent twice, and slot ages stop while any slice holds a row that the egress cannot take or a plane's head beat waits for a credit, so a row whose missing beat is held inside the block does not time out.

The following entries hold for the second revision only.

**Replay against its first copy.** A replay is a beat whose plane bit is already set in the mask of the row of its slot and tag, whether that row is open, in flight or closed. It adds nothing to any row: no row is sent for it, the row of its chunk leaves once with every plane outside `host_missing` folded exactly once, and `host_missing` lists the planes not folded into the row, never the replay's own plane. It raises one `sts_replay` pulse and sets STATUS bit 4. No counter counts it, and LATE_COUNT is unchanged, although a check error found by its read is counted as for any read. Its window entry is freed, so `in_credit` pulses once for it. The edges are given in Second revision.

**Replay against a closed slot.** After its row left complete, a replay is dropped as a replay, not as late. After its row was evicted, a beat of a plane that was folded before the eviction is a replay, and a beat of a plane that is set in `host_missing` of the evicted row is late, as in the first revision. After its row was displaced by a newer chunk, the beat is late whatever its plane, because the displacing beat has already opened the slot with the newer tag.

**Replay against an eviction of its row.** A slot is not evicted while the replay is in the window or in flight. Each scan visit that finds it there defers the eviction by one pass of the scan (128 cycles), and a beat of a missing plane that arrives meanwhile is folded. The row then leaves partial at a later visit with the replay's plane clear in `host_missing`. A replay that reaches the window once the eviction has been chosen is decided after the evicted row has left, against the closed slot.

**Replay against an uncorrectable error.** When the open row has an uncorrectable error, the replay is dropped like any other, and its read raises the uncorrected event with the replay event. The row stays open and leaves with `host_error` set at the next operation that reads it (a beat of another plane, an eviction or a displacement), which raises and counts the uncorrected event again. In a closed slot whose tag and mask code has failed, the copy's mask decides between replay and late, and the uncorrected event is raised as in the first revision.

**Replay against a host stall.** While a slice's pipeline holds, a replay waits in its window or check stage, and `sts_replay` rises once, after the hold ends. A replay sends no row, so it never adds to the stall.

**Replay event against its clear.** STATUS bit 4 is set on the `clk` edge that ends a cycle in which any slice's `sts_replay` is high, and a write of 1 to bit 4 acts in exactly one `clk` cycle. When a pulse and that write fall in the same cycle, the bit stays set. A pulse in the cycle before the write is cleared by it, and a pulse in the cycle after sets the bit again.

**Replay event against either reset.** `rst_n` alone clears STATUS bit 4 with the other registers, and the bit reads 0 after the release until a new replay. A pulse raised after the registers have entered reset and before the slices do is lost, and every beat in the slices is discarded without a pulse. A replay of a row sent before the reset finds its slot empty and opens a new row. `aresetn` alone leaves the bit, the pulses and the data path unchanged, and a clearing write accepted before it acts on the bit.

Second revision
---------------

The second revision drops a replayed beat, as the plan gives (Cross-plane reduction joiner, section Second revision). Its ports and registers differ from the first revision only as follows.

=============== ========================================================================================================
item            second revision
=============== ========================================================================================================
slice port      `sts_replay` (out, 1): a one-cycle pulse for each replay, from a flop on `clk`, low while the slice is in
                reset, on the west edge
ID              0x4A520002 (revision 2)
STATUS bit 4    replay: sticky, set by any slice's `sts_replay`, cleared by writing 1, reset by `rst_n` alone, no counter
=============== ========================================================================================================

For a replay R and its first copy F, both taken by the slice without contention, with F on edge 0 and R on edge k, `sts_replay` and the `in_credit` pulse for R rise on the edge below, and STATUS bit 4 reads 1 from the next edge on. At the top, F accepted at the plane port on edge 0 and R on edge d are taken by the slice on edges 2 and d + 2.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - F's operation
     - F's credit
     - R's pulse and credit
   * - opens or folds, and keeps the row open
     - 3
     - 7 for k = 1 to 6 (R takes the bypass), k + 3 from k = 7 on
   * - completes the row or leaves it with `out_error`
     - 3
     - 10 for k = 1 to 7, k + 3 from then on
   * - displaces an open row of an older chunk, then opens the slot
     - 10
     - 14 for k = 1 to 13 (R takes the bypass), k + 3 from k = 14 on

A beat of another plane of the row that the slice takes on edge 10 or earlier, behind a replay that took the bypass on edge 7, leaves on the same edge as it would behind a folded duplicate in the first revision. A beat taken on edge j behind a replay dropped at the check stage on edge x enters stage 1 on the later of x + 3 and j + 3. Taken two or three cycles after the drop, it therefore leaves one or two cycles later than behind a folded duplicate in the first revision.

Timing budgets at the ports
---------------------------

Budgets count from the mean clock arrival at the registers.

========================== ======= =========
ports                      input   output
========================== ======= =========
plane_*                    0.500   0.555
host_*                     0.390   0.445
axil_* (on `aclk`)         1.000   1.000
========================== ======= =========

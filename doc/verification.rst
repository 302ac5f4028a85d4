Joiner verification
===================

The testbench `joiner_tb` (tb/joiner_tb.sv) checks the top `joiner` at its ports only. It drives the four plane ports, the host port and the AXI4-Lite slave, and it compares every row that leaves with a scoreboard built from the beats that the plane ports accepted. It has its own FP32 adder, written from IEEE 754 binary32 addition with round to nearest even, subnormals kept and every NaN result returned as 0x7FC00000. The adder was compared with the host's float32 addition on 200,000 operand pairs (special values, near cancellations, subnormals and random patterns) before the bench used it.

Each run is one entry of the bench's plusargs in design.json. The clock `clk` runs at `+period_ns` and `aclk` at twice that period, with every rising edge of `aclk` on a rising edge of `clk`. Both resets are held low for the first 24 cycles, and no output is judged before they are released. A watchdog ends a run that passes 30,000 cycles. Each run starts its sequence numbers at its own point of the 16-bit range, so that over all runs every tag bit is seen both set and clear, and three runs (backpressure with seed 2, reuse and ages) wrap from 0xFFFF to 0.

Stimulus and scoreboard
-----------------------

Every plane has a queue of beats, each with the earliest cycle at which it may be offered. A beat is held on the port until `plane_ready` takes it, and the bench records the plane, sequence number, row, data and acceptance edge of every accepted beat. The host port and the AXI4-Lite master are driven with the same rule, and valid is never dropped before the transfer.

For every row that leaves, the bench checks the following.

* `host_seq` and `host_row` name a row of which at least one beat was accepted, and the row has not left before.
* The planes not set in `host_missing` were all accepted before the row left.
* `host_error` is set exactly for the rows that a test expects to be broken.
* `host_data` equals the fold, starting from -0.0, of exactly the planes not set in `host_missing`, in one order that is the same for all eight words. Any order is accepted in runs with contention. In the latency and fold runs every row is uncontended, so the order must agree with the acceptance edges, and only beats accepted on one edge may fold in either order (Cross-plane reduction joiner, section Order of folds).

At the end of a run the bench waits until every queue is empty and every expected row has left. A row that never left, or that left without a plane whose beat was offered in time, is an error. The counters are then read and compared with what the run makes predictable.

=================== =====================================================================================
register            expected value at the end of a run
=================== =====================================================================================
LATE_COUNT          accepted beats of planes missing from the row that left, plus beats sent only as late
TIMEOUT_COUNT       between the partial rows without `host_error` and all partial rows
CORRECTED_COUNT     the corrected reads that the run caused (0 outside the ecc run)
UNCORRECTED_COUNT   the uncorrectable reads that the run caused (0 outside the ecc run)
STATUS              one bit for each kind of event seen, where the run never cleared it, and bit 4 clear
=================== =====================================================================================

A reset of `rst_n` empties the block, so the beats still queued are dropped once the ports have closed, and every row still open becomes optional. An optional row may leave while the reset is in progress, but one that leaves after the ports reopen is an error. The counters are compared only over the traffic after the last reset. While the reset sequence holds the block closed, `plane_ready` must be low and no AXI4-Lite transfer may be accepted.

Runs
----

============================ ====================================================================== ======================================================================
run                          drives                                                                 checks
============================ ====================================================================== ======================================================================
`+test=workload`             300 chunks, every plane offering a beat each cycle, plane p sending    every row, and FIGURE egress_gbps from the rows taken in 1800 cycles
                             the rows of a chunk rotated by 2p, `host_ready` high
`+test=latency`              40 uncontended rows, beats 8 cycles apart and the last two 1 to 9      every row in acceptance order, the latency of each row against the
                             cycles apart                                                           plan (12 cycles, or 16 - d for d = 1 to 6), and FIGURE latency_cycles
`+test=fold`                 54 rows of rounding cases (ties, cancellation, subnormals, overflow,   every word in acceptance order, and the bypass against a read of
                             infinities, NaN, -0.0) with gaps of 0 to 9 cycles, then 12 cases of    another slot of the same slice, and the cancelled words exactly
                             two slots in one slice, run in all eight slices, then 254 chunks whose
                             planes 0 and 1 cancel to 2^(e-151) in every lane of every slice, for
                             every exponent e from 1 to 254
`+test=backpressure +seed=N` the workload with `host_ready` low for 700 cycles and then toggling,   every row once, `host_valid` and its row held while `host_ready` is
                             then 100 chunks in random row order with gaps, through toggling, long  low
                             low, random and high phases (2% special values)
`+test=timeout`              rows with one to three planes under TIMEOUT 0x01, their missing beats  partial rows with the exact missing planes, late counts, no partial
                             afterwards, the workload with `host_ready` low for 900 cycles under    row after the stalls, no eviction while the timeout is disabled, the
                             0x02, the blocked-head stall below, TIMEOUT 0 for 700 cycles, then in  beat held in the read stage folds, the aged row leaves partial
                             each slice in turn a stall of 45 rows at one beat a cycle, with an
                             aged row chosen for eviction during the hold (TIMEOUT 0, then 0x06)
`+test=reuse`                chunks 128 apart in every slot, displacement of two-plane rows by a    displaced rows leave with planes 2 and 3 missing, older beats are
                             newer tag, older tags on closed slots, 32 rows whose last beat races   late, each raced row leaves once, complete or without its last plane
                             the eviction (TIMEOUT 0x01)
`+test=ecc`                  INJECT one-bit and two-bit errors in data word 0 and in the tag, in    corrected and uncorrected counts, STATUS, `host_error` and `host_seq`
                             every slice, with random tags and beats 12 cycles apart so every fold  of broken rows, unselected slices unaffected, every beat opens,
                             reads its row, then closed and open slots against beats of newer,      displaces, folds or is late as its tag decides
                             equal and older tags, once through the copy of the tag and once
                             through the stored tag
`+test=reset`                `rst_n` alone for 20 cycles and for one cycle, `aresetn` alone for 3   see below, and the credits of every slice
                             `aclk` cycles, all in mid-traffic, then every slice disabled against
                             12 beats from one plane
`+test=registers`            every register and six unmapped addresses, strobes, W1C, a write and a reset values, field widths, read-only registers, write before read,
                             read offered together, late and timeout events, CONTROL                STATUS against its clear, four late events in one cycle, issue enable
`+test=ages`                 a partial row in every slot of every slice (1,152 rows under limit 12, the time at which every partial row leaves, its missing planes and
                             scale 0), its two beats 520 cycles apart and one word -0.0, then the   data, and that no closed slot opens again for a beat of its own tag
                             missing beats, then limits 15, 4, 2 and 1 under scales 0 to 3
`+test=contention`           the four planes sending 16 beats each to one slice at a time, for      round robin at the crossbar, no eviction of a slot with a beat in the
                             every slice, then eight aged rows in every slice whose last beats wait window, window order, entry 6 read before the younger entry 0
                             in the disabled window, then windows filled while disabled, in which a
                             short enable frees entry 0 while entry 6 waits for a newer tag of its
                             slot
============================ ====================================================================== ======================================================================

The reset run checks the following. A read accepted on the last edge before `rst_n` is seen low returns the old TIMEOUT. A write held through the reset is accepted when the slave reopens and takes effect, while TIMEOUT, CONTROL, STATUS and LATE_COUNT return to their reset values. The first beat after the reset is accepted on the edge on which the ports reopen. After `aresetn` alone the pending read response is dropped, a read held through it is accepted within two `aclk` cycles of its release, and the configuration and counters are unchanged. After a single cycle of `rst_n` low the block must accept 1,140 of the 1,200 beats offered in 300 cycles.

The STATUS check in the registers run sweeps a late beat over 17 consecutive edges around a STATUS read and then around a W1C clear of the late bit, so the event lands on both `clk` phases of an `aclk` cycle. A read samples the register as it stands after the edge that follows its acceptance, and a clear acts on that same edge (Joiner interface, section AXI4-Lite transfers). The last offset that a read still sees must therefore equal the first offset that survives the clear, and both sequences must be monotonic.

The ages run bounds the time at which each partial row reaches the host. With a limit of L ticks of T cycles, counted from the acceptance of the row's first beat, the row may not be shown before (L - 1) T cycles, because the first tick can follow the opening at once, and must be shown by L T + 304 cycles. The allowance is two passes of the 128-cycle scan and 48 cycles for the opening write and the eviction's path to the host. Two passes are needed because the scan chooses no slot while its eviction register is full, so a slot visited right after an aged neighbour waits for the next pass (rows in consecutive slots were seen to leave 129 cycles apart). The second beat of each row comes 520 cycles after the first, so an age restarted by the fold would move the row past the upper bound. Limit 12 is used because every age bit stuck at either value then either never reaches the limit or reaches it early. The slices start their slot order 16 slots apart, so the eight scans do not evict at the same time and stall the egress, which would stop the ages.

A TIMEOUT write that lowers the scale takes effect only once the tick counter has run past the old tick length, which can take up to 512 cycles. The runs therefore open no timed row within 512 cycles of such a write, and the ages run sets its other limits in rising scale.

The contention run checks round robin at the crossbar by counting the accepted beats of each plane while all four offer beats for the same slice. A plane is granted once in every four grants and its port holds at most two beats beyond its grants, so the counts may differ by at most 3. It then fills every window with the last beats of eight aged rows while CONTROL disables the slices for 600 cycles (limit 3, scale 0). No row may leave while disabled, every row must leave complete, and the rows of a slice must leave in the order in which their last beats entered the window. At the end of the reset run every slice is disabled in turn against 12 beats from one plane, and the plane port must take exactly 10 of them, one for each of the eight credits and two in its skid buffer.

The contention run ends with windows in which an entry is taken again while an older entry with a higher index waits. Each disabled window takes a row of one beat in each of its eight entries, and entry 6 carries a newer tag of the slot of entry 5. Two CONTROL writes back to back then enable the slices for 8 to 16 cycles, which reads entries 0 to 5 and 7 while entry 6 waits for the operation on its slot, and one beat sent to each slice after the enable takes entry 0 again. Once the slices are enabled again, entry 6 and the younger entry 0 may read together, and every row must leave. Entry 6 can read once its slot has nothing in flight, so a pass whose enable lasted more than 10 cycles is repeated, up to four passes.

The timeout run ends with a stall in each slice in turn. Beat k of 180 goes to row k mod 45 on plane k mod 4, so the slice takes one beat a cycle and its rows complete while `host_ready` is low. Once the egress and the output buffer are full, the read stage holds a folding beat. TIMEOUT then lowers the limit from 0 to 6, so that the scan chooses a row of the slice aged for more than six ticks during the hold, and the held beat must still fold when `host_ready` rises. The rows of the stall stay open for at most four ticks.

The fold run ends with 254 chunks in which plane 0 sends 1.0 x 2^e and plane 1 sends -(2 - 2^-23) x 2^(e-1) in every word, with e running over all exponents from 1 to 254 in every lane of every slice. Their sum 2^(e-151) is exact, and up to e = 24 it needs more normalization shifts than the exponent allows and comes out subnormal.

Review findings
---------------

======== ====================================================================================== =====================
finding  what is driven                                                                         run
======== ====================================================================================== =====================
R1       two beats of one slot 1 to 9 cycles apart, checked in acceptance order                 fold, latency
R2       slot reuse 128 chunks apart, the last beat of a row racing its eviction                reuse
R3       `host_ready` low for 700 and 900 cycles under the workload                             backpressure, timeout
R4       `host_ready` toggling every cycle, every row counted once                              backpressure
R5       uncontended latency of lone beats and pairs                                            latency
R6       each reset alone in mid-traffic, a plane beat and an AXI4-Lite access held through it  reset
R8       the missing beats of evicted rows sent after the eviction, LATE_COUNT                  timeout
R9       `host_ready` low for 900 cycles against a 128-cycle timeout, no partial row            timeout
R10      late events on both `clk` phases against a clear, four late events in one cycle        registers
C1       beat P of slot A at edge 0, R of slot B in the same slice at 4, S of slot A at 5,      fold
         and the neighbouring offsets (R at 1 to 6, S one or two edges after R)
C2       `host_ready` low for 1200 cycles, slice 0 full and every head beat for slice 0,        timeout
         a row of slice 5 with its fourth beat queued behind 24 beats for slice 0
C3       `rst_n` low for one cycle in mid-traffic, then full traffic and the throughput check   reset
C4       a two-bit tag error in two open rows (one beat, and two by the bypass) that time out   ecc
C5       a W1C clear of STATUS on the same edge as a late event                                 registers
======== ====================================================================================== =====================

Faults seen to fail
-------------------

The checks were run against the RTL wrapped in a module that corrupts its outputs on request. Each of these faults failed at least one run: one flipped bit of `host_data`, a row offered twice, a row dropped, a wrong `host_missing` bit, a spurious `host_error`, an error response on writes, a wrong LATE_COUNT, `plane_ready` high during reset, a bubble before every row (latency one cycle late), `plane_ready` low one cycle in eight, and STATUS bit 3 read as 0. The bubble passes the workload run and shows only in the egress figure.

The runs were also judged by mutation of the RTL (signoff, check mutants), at the top and at the slice level. The mutants that no run catches are listed under Not checked. The last parts of the fold, timeout and contention runs were each seen to fail on a mutant that the other runs pass. These mutants move a normalization limit of the lane to another exponent, let the read stage take the eviction flag while it holds, and set the age order of entry 6 against a reused entry 0.

Not checked
-----------

* The rule that a window entry freed while a slice is still returning its eight initial credits adds one credit cannot be reached. Counting from the edge on which the pin register samples `rst_n` high, the slices leave reset on edge 16 and return their initial credits on edges 16 to 23, while the first beat is accepted on edge 20 at the earliest and frees its entry on edge 25. A mutant that counts such a free against the initial credits therefore survives, and credits are counted only at the end of the reset run.
* Under contention the fold order is accepted when any order fits, so a slice that folds contended beats against the rule of the plan is not caught.
* A duplicate beat (a plane sending one row twice) is outside the port contract and is never sent, so the rule that it folds twice is not checked.
* An older beat against an open row with an uncorrectable error is not sent, and TIMEOUT_COUNT is only bounded where rows leave with `host_error`.
* A write accepted just before `rst_n` reaches its register before the reset, but the reset then clears it, so the order is not observable and is not checked.
* The latency and throughput figures are taken at the nominal period only, and the scan ports are held at 0.
* INJECT reaches only bits 5 and 6 of data word 0 and bits 0 and 1 of the stored tag, so the correction of any other bit of a data word or of the side word is never used. Only a fault in the macros' storage could reach them, and the bench sees the design at its ports alone, so a mutant that drops the correction of bit 46 of data word 2 survives.
* The read stage holding while a bypass takes stage 1 is driven in every slice (fold run), but a read stage that reloads instead of holding is caught only for its eviction flag during a hold of the slice (timeout run).
* The first tick after a TIMEOUT write that lowers the scale is not bounded.

Second revision
---------------

The second revision's testbench is the first revision's `joiner_tb` with the patch eco/tb.patch, which `make eco-sources` applies to the copy in build/eco/tb/. The define `JOINER_REVISION` selects the expectations. It is 2 in the patched copy, and 1 gives back the first revision's bench. Under revision 2 the ID must read 0x4A520002 after every power-up, STATUS may have bit 4 set, and the new parts below are added to four of the twelve runs, so the run list of design_eco.json and designs/slice_eco.json is the first revision's. No first-revision part of a run sends one plane of a row twice, so every first-revision run keeps its first-revision outcome, and all twelve pass unchanged on the patched design.

A replay carries exactly the data of its first copy. The bench records its acceptance edge but adds nothing to its row, so a row must still leave once, with every plane outside `host_missing` folded exactly once, and a row for which only replays or late beats remain must not leave again. Each replay is expected either as a replay or as late. A replay raced against a newer beat of its slot is judged late when that beat was accepted first, and a race on one edge fails the run. LATE_COUNT must equal the first revision's count plus the replays judged late. There is no replay counter, so the replay events are checked in windows: STATUS bit 4 is cleared, one group of cases is sent, and the bit must then read 1 when the group holds a replay and 0 when it holds none. The window of a group with no replay covers all eight slices, so a stray `sts_replay` in any slice is seen. Replays are also checked in each slice alone, so that a slice whose `sts_replay` never rises is seen although the others raise theirs.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - run
     - what is driven (second revision only)
     - what is checked
   * - `+test=reuse`
     - in all eight slices, quiet and again under random traffic in other slots: a replay 1 to 9, 12 and 20 cycles behind its first copy (read stage, check stage, adder as bypass predecessor with a third beat behind the replay, stored open row), the first copy waiting in the window behind a beat in flight and in a disabled window, replays of complete rows in the output buffer and of open rows while the pipeline holds, replays and missing beats against slots closed by the timeout, 32 replays racing their rows' eviction (16 before and 16 after the row left), replays 1 to 4 edges before and after a displacing beat, a newer chunk from a plane already folded (closed and open slot), older tags, the replay of a row whose slot a newer chunk holds, one replay in each slice alone
     - every row once with each plane folded once, replay or late for each replay, LATE_COUNT, STATUS bit 4 set in each window with replays and clear in the windows without, the slice pipeline still holding under `host_ready` low while replays wait
   * - `+test=ecc`
     - one-bit tag error: replays against the open and the closed row; two-bit tag error: the replay of a folded plane and the late beat of a missing plane against the closed slot, and a replay against the broken open row
     - CORRECTED_COUNT (5 per row) and UNCORRECTED_COUNT (3 and 2 per row), `host_error` and `host_missing`, STATUS bit 4; the sum of the broken open row is not judged
   * - `+test=registers`
     - one replay: STATUS reads 0x10, a write of 0, a write without strobe and a clear of bits 3 to 0 leave it, a write of 0x10 clears it; the sweep of 17 offsets around a read and around a clear, with replays in place of late beats
     - the bit is sticky and cleared by its own 1 alone, LATE_COUNT unchanged; the last offset that a read sees equals the first that survives the clear
   * - `+test=reset`
     - a replay before each reset alone in mid-traffic
     - STATUS reads 0x18 before `rst_n` and 0 after it, 0x18 after `aresetn` alone; the write held through `rst_n` is accepted within one `aclk` cycle of the ports reopening; the held accesses act normally after both resets

The second revision's parts add about half a second of simulation to the twelve runs (all runs 3.4 s in `signoff run signoff/joiner_eco.toml --only design,bench`). The throughput and latency goals hold on the patched design: `FIGURE egress_gbps` 230.4 and `FIGURE latency_cycles` 15.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - result
   * - `signoff run signoff/joiner_eco.toml --only lock,design,bench`
     - design and bench pass, 12 runs, 230.4 Gb/s, 15 cycles
   * - `signoff run signoff/slice_eco.toml --only lock,design,bench`
     - design and bench pass, 12 runs
   * - `signoff run signoff/joiner_eco.toml --only mutants`
     - 29 of 30 caught, 20 of 20 in control logic (test=latency 23, contention 8, ages 7, reuse 3, ecc 3, fold 2, workload, timeout, reset 1 each); survivor: bit 46 of data word 2 of the decoder stuck at 0 (see Not checked)
   * - `signoff run signoff/slice_eco.toml --only mutants`
     - 30 of 30 caught, 19 of 20 in control logic; survivor: the initial credit count of `joiner_credit` ignoring a freed entry (see Not checked)

The new checks were seen to fail on a bad design. tests/cases/joiner_eco_rtl_rev1.toml runs the second revision's bench against the first revision's RTL (`signoff run tests/cases/joiner_eco_rtl_rev1.toml --only design,bench`), and all twelve runs fail (`make eco-bench-case` requires it). Besides the ID, which every run reads, the reuse run fails with 246 errors, the first of them rows into which a replay was folded a second time. The ecc run fails on the folded replays, the three STATUS bit 4 windows and a LATE_COUNT of 298 against 282. The registers run fails on the replay bit and its sweep, and the reset run on STATUS bit 4 before and after each reset.

Not checked in the second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bench counts replay events only through STATUS bit 4 in windows. Two pulses for one replay, or a pulse on the wrong edge, are not seen.
* INJECT flips only tag bits, so a corrected error in the stored mask, where the replay compare takes its plane bit, is never driven.
* For an open row with an uncorrectable error that a replay meets, only `host_error` and the replayed plane's presence in `host_missing` are judged. The run allows every other plane to be missing, so it would also pass if the replay were folded and the row sent at once, which the specification rules out. Its sum is not judged.
* The edges of `sts_replay` and of the replay's credit given in the interface specification are not measured, because the bench sees the block at its ports. A lost credit would stop a slice after eight replays and fail the drain.
* A clearing write of STATUS bit 4 accepted just before `aresetn`, whose response is dropped, is not driven.
* The bench does not run the reference model. The expected outcomes of a replay against a broken open row, against a broken closed slot, after an eviction and against a displacement were played once through the model's `Slice(revision=2)` outside the bench, and agree.
* No mutant of either draw lies in the replay logic, so the new checks are judged by the first revision's RTL above, not by mutants.

Own checks of the implementation
--------------------------------

Besides the testbench, the project checks what `signoff` does not measure with short scripts of its own. Each was seen to fail on a bad input, which is kept in tests/cases/ or named below. `make signoff` runs them all on the final databases, except the utilization and channel checks, which read the placed ones, and the ECO count, which compares the second revision's databases with the final ones.

========================================= ====================================================================== ==========================================
command                                   what it checks                                                         bad input
========================================= ====================================================================== ==========================================
`make slice-check`, `make joiner-check`   floorplan and flow settings: utilization on the floorplan database,    floorplan_slice_layer.mk,
                                          keep-outs, pin sides and layers, macro columns and orientation, hold   floorplan_slice_halo.mk, and a placed
                                          room, the reserved pin place, routing layers, no plain flop left, and  database without chains (every chain
                                          every scan chain traced from its `scan_in` to its `scan_out` bit       failed)
(same targets)                            legal placement, macros inside the core, fixed, on the grid and apart, the placed slice before the placement
                                          every supply pin connected, each supply net in one piece               hook ran global_connect (3,396 pins)
`make scan-check`                         a shift through every chain of the placed netlist in Icarus, with      `make scan-check-cut` cuts chain 1 and
                                          each chain's length and inversion                                      must see exactly that chain fail
`make x-check`                            four-state Icarus run of the top RTL: no control output unknown after  xcheck_axil_idle (the slave's idle flag
                                          reset (`host_missing` and `host_error` only while `host_valid`)        without reset)
`make target-checks`                      slice utilization on the placed database (53% within a point),         utilization_cells_lost.tcl,
                                          channels between slices (at most 12 um), SLVT share (at most 32%),     channel_wide.tcl, slvt_swapped.tcl,
                                          skew of the registers on port paths (5% of the period or 30 ps)        port_skew_late.tcl
`make flat-timing`                        setup and hold at SS and FF in both modes across the hierarchy in sta: flat_timing_slice_unread.tcl (one slice's
                                          both final netlists, the top linked through the slice's, each slice's  parasitics left out; `make
                                          parasitics at its instance path, no driver without parasitics, port    flat-timing-case`)
                                          delays counted from the top's own registers
`make eco-count`                          cells that the second revision's ECO adds, removes, resizes or moves,  eco_count_moved.tcl (one cell more than
                                          and spare cells whose connections it changes, by instance name against the limit moved by a site), and a
                                          the first revision's final database: at most 200 per slice and 20 at   truncated, a missing and the other
                                          the top. Filler and tap cells, pins and other rewired cells are        level's database. `make eco-count-case`
                                          reported but not counted                                               also runs eco_count_kinds.tcl, one
                                                                                                                 change of each kind
========================================= ====================================================================== ==========================================

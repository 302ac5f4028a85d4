Joiner verification
===================

The testbench `joiner_tb` (tb/joiner_tb.sv) checks the top `joiner` at its ports only. It drives the four plane ports, the host port and the AXI4-Lite slave, and it compares every row that leaves with a scoreboard built from the beats that the plane ports accepted. It has its own FP32 adder, written from IEEE 754 binary32 addition with round to nearest even, subnormals kept and every NaN result returned as 0x7FC00000. The adder was compared with the host's float32 addition on 200,000 operand pairs (special values, near cancellations, subnormals and random patterns) before the bench used it.

Each run is one entry of the bench's plusargs in design.json. The clock `clk` runs at `+period_ns` and `aclk` at twice that period, with every rising edge of `aclk` on a rising edge of `clk`. Both resets are held low for the first 24 cycles, and no output is judged before they are released. A watchdog ends a run that passes 30,000 cycles.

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

================================ ======================================================================= ==========================================================================
run                              drives                                                                  checks
================================ ======================================================================= ==========================================================================
`+test=workload`                 300 chunks, every plane offering a beat each cycle, plane p sending the every row, and FIGURE egress_gbps from the rows taken in 1800 cycles
                                 rows of a chunk rotated by 2p, `host_ready` high
`+test=latency`                  40 uncontended rows, beats 8 cycles apart and the last two 1 to 9       every row in acceptance order, the latency of each row against the plan
                                 cycles apart                                                            (12 cycles, or 16 - d for d = 1 to 6), and FIGURE latency_cycles
`+test=fold`                     54 rows of rounding cases (ties, cancellation, subnormals, overflow,    every word in acceptance order, and the bypass against a read of another
                                 infinities, NaN, -0.0) with gaps of 0 to 9 cycles, then 12 cases of two slot of the same slice
                                 slots in one slice
`+test=backpressure +seed=N`     the workload with `host_ready` low for 700 cycles and then toggling,    every row once, `host_valid` and its row held while `host_ready` is low
                                 then 100 chunks in random row order with gaps, through toggling, long
                                 low, random and high phases (2% special values)
`+test=timeout`                  rows with one to three planes under TIMEOUT 0x01, their missing beats   partial rows with the exact missing planes, late counts, no partial row
                                 afterwards, the workload with `host_ready` low for 900 cycles under     after the stalls, no eviction while the timeout is disabled
                                 0x02, the blocked-head stall below, TIMEOUT 0 for 700 cycles
`+test=reuse`                    chunks 128 apart in every slot, displacement of two-plane rows by a     displaced rows leave with planes 2 and 3 missing, older beats are late,
                                 newer tag, older tags on closed slots, 32 rows whose last beat races    each raced row leaves once, complete or without its last plane
                                 the eviction (TIMEOUT 0x01)
`+test=ecc`                      INJECT one-bit and two-bit errors in a data word and in the tag, beats  corrected and uncorrected counts, STATUS, `host_error` and `host_seq` of
                                 12 cycles apart so every fold reads its row                             broken rows, other slices unaffected
`+test=reset`                    `rst_n` alone for 20 cycles and for one cycle, `aresetn` alone for 3    see below
                                 `aclk` cycles, all in mid-traffic
`+test=registers`                every register and six unmapped addresses, strobes, W1C, a write and a  reset values, field widths, read-only registers, write before read, STATUS
                                 read offered together, late and timeout events, CONTROL                 against its clear, four late events in one cycle, issue enable
================================ ======================================================================= ==========================================================================

The reset run checks the following. A read accepted on the last edge before `rst_n` is seen low returns the old TIMEOUT. A write held through the reset is accepted when the slave reopens and takes effect, while TIMEOUT, CONTROL, STATUS and LATE_COUNT return to their reset values. The first beat after the reset is accepted on the edge on which the ports reopen. After `aresetn` alone the pending read response is dropped, a read held through it is accepted within two `aclk` cycles of its release, and the configuration and counters are unchanged. After a single cycle of `rst_n` low the block must accept 1,140 of the 1,200 beats offered in 300 cycles.

The STATUS check in the registers run sweeps a late beat over 17 consecutive edges around a STATUS read and then around a W1C clear of the late bit, so the event lands on both `clk` phases of an `aclk` cycle. A read samples the register as it stands after the edge that follows its acceptance, and a clear acts on that same edge (Joiner interface, section AXI4-Lite transfers). The last offset that a read still sees must therefore equal the first offset that survives the clear, and both sequences must be monotonic.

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

Not checked
-----------

* Credits are not visible at the ports. A lost credit shows only once a slice has fewer than six, so the throughput check after the short reset cannot see the loss of one or two.
* Under contention the fold order is accepted when any order fits, so a slice that folds contended beats against the rule of the plan is not caught.
* A duplicate beat (a plane sending one row twice) is outside the port contract and is never sent, so the rule that it folds twice is not checked.
* An older beat against an open row with an uncorrectable error is not sent, and TIMEOUT_COUNT is only bounded where rows leave with `host_error`.
* A write accepted just before `rst_n` reaches its register before the reset, but the reset then clears it, so the order is not observable and is not checked.
* The latency and throughput figures are taken at the nominal period only, and the scan ports are held at 0.

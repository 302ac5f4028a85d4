Design review
=============

The plan was reviewed by reading, for faults in ordinary operation, at limits, under errors and across mode changes, and against its budgets. Each finding below is given with its failing case, severity, the fix that the plan now contains, and the test or run that covers it. Test names are runs of the testbench `joiner_tb` (the plusargs in design.json) unless another check is named. A second reading of the plan raised the cases C1 to C5.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Issuing any beat whose slot has no beat in the adder lets a second beat read the row while the first is still in the read stage, so the first beat's sum and mask bit are lost. The same rule forbids the bypass distance of four and allows a read on the edge that writes the same word.
     - A beat of an open row in flight enters stage 1 from the window exactly four cycles after its predecessor by the bypass. A read issues only when no operation of its slot is in flight, so no slot is read on the edge that writes it.
     - pipeline model; `fold` (pairs 1 to 9 cycles apart)
   * - R2
     - serious
     - Matching the bypass and the window on the slot alone folds a beat of chunk 133 into chunk 5, and a late beat bypasses an eviction in flight and sends a second copy of the row.
     - Every operation in flight carries its full sequence number and whether it keeps the slot open. The bypass serves only the same sequence number and an open predecessor. Eviction and displacement close the slot.
     - message model; `reuse`
   * - R3
     - serious
     - With `host_ready` low, the buffering between slices and host fills and the next finished row has nowhere to go.
     - The slice pipeline holds on a registered almost-full of its output buffer, and credits stop while it holds.
     - pipeline model; `backpressure`
   * - R4
     - serious
     - A registered `out_ready` inside the slice counts a row as taken when it was not, or takes a held row twice.
     - `out_ready` is the one slice input that is not registered. It only pops the output buffer.
     - `backpressure` (host_ready toggling every cycle)
   * - R5
     - serious
     - A lone beat took 15 cycles, and a last beat waiting for its predecessor's bypass slot left after 18.
     - The lone path is 12 cycles, and the wait for the bypass slot (up to three cycles) stays inside the budget of 16.
     - `latency` (FIGURE latency_cycles)
   * - R6
     - serious
     - Configuration shadows in two domains lost writes made during or right after a `rst_n` reset, and a beat could be granted to a slice still in reset.
     - Configuration and status registers exist once, in the `clk` domain. The slave is closed during either reset, slices return credits only after their own reset, and `plane_ready` opens last.
     - `reset`
   * - R7
     - serious
     - In the second revision a duplicate taken by the bypass is dropped only at its write, while the next beat already took its sum.
     - Stage 1 has a fold enable in this revision, and the bypass carries the mask, so the second revision's compare sees beats in flight.
     - second revision (not built yet)
   * - R8
     - moderate
     - A beat arriving after its row completed or was evicted opened a new row, and a second partial copy left at the timeout.
     - Slots have open and closed states. A closed slot keeps its tag, and a beat with that tag is dropped as late.
     - `reuse`, `timeout`
   * - R9
     - moderate
     - With `host_ready` low for longer than the timeout, rows whose missing beats the block itself held back timed out.
     - Ages advance only while the top's age enable is asserted (see C2).
     - `timeout`
   * - R10
     - moderate
     - An `aclk` register misses one-cycle status pulses on every other `clk` edge.
     - Sticky bits and counters are in the `clk` domain and are read as levels.
     - `registers`
   * - R11
     - serious
     - The first outline left too little room for the logic, and choosing `LANES` nearest the estimate would pick 4 lanes and miss the throughput goal.
     - The outline is set from the first synthesis, and `LANES` is chosen only among values that keep the throughput goal.
     - first synthesis (Cross-plane reduction joiner, Sizing); placed utilization
   * - R12
     - serious
     - A top fed at one point per bump dropped about 3.9% against a share of 2.0%.
     - The limit is shared as 0.5% in the slice and 2.5% at the top, with bumps at most 50 um apart modelled by their pad area.
     - sign-off `ir` at both levels (not run yet)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - A read-path beat of slot B and a bypass beat of slot A need stage 1 on the same edge, and the read was chosen before the bypass beat reached the window.
     - When a bypass takes stage 1, the check stage, the read stage and the macros' output hold for that cycle.
     - pipeline model; `fold`
   * - C2
     - moderate
     - During a host stall a slice with room kept ageing a row whose last beat sat behind a blocked plane head, so the row left partial.
     - One registered age enable from the top, deasserted while any slice's output is blocked or any plane head waits for a credit.
     - `timeout`
   * - C3
     - serious
     - Unordered reset stages could lose credits or count them twice, and the slave could accept a write while its registers were in reset.
     - The reset sequencer closes the ports first, stretches the internal resets until all stages overlap, and releases counters, slices and ports in that order.
     - `reset`
   * - C4
     - serious
     - A two-bit error in the stored tag of an open row sent the row with an unknown sequence number, so the host fell back on the wrong chunk.
     - The side word keeps a copy of the tag and mask, used when their code reports an uncorrectable error.
     - `ecc`
   * - C5
     - moderate
     - A status clear from the `aclk` domain lasted two `clk` cycles and could erase an event that arrived in the first.
     - The `clk` side acts on the rising edge of the write strobe, so each write lasts one `clk` cycle, and an event wins over its clear.
     - `registers`

Second revision
---------------

The second revision (Cross-plane reduction joiner, Second revision, and the second-revision entries of Joiner interface) was reviewed in the same way, against the budget of the ECO. Edges are counted from the acceptance of the first copy F at the plane port, as in the plan's tables, and `LANES` is 8 unless stated. The runs named below are those of the second revision's testbench (Joiner verification, Second revision), which carries the replay cases inside four of the first revision's runs. A case that no run drives yet is named as open.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - serious
     - A replay in slice 7 raises `sts_replay` on edge e, and STATUS bit 4 must take it on edge e + 1. The pulse leaves a flop beside the check stage, reaches the west pin, runs down the channel and west along the south strip past seven slices (about 690 um in the present outline, about 620 um in a row of 704 um), then passes the eight-input OR (three levels of two-input spares) and the sticky and reset gates in the west strip. That is at least 700 to 770 um of wire, or 840 to 920 ps at 1.2 ps/um repeated at SS. With about 60 ps from clock to output, 120 ps for five gate levels, 30 ps of setup, 35 ps of uncertainty and the 5% derate, the path needs about 1,140 to 1,220 ps against a period of 1,111 ps. The first revision gives the strip run alone a whole cycle. A star of eight wires also needs about 28 repeaters at one per 100 um, which cannot fit the top's 20 cells, because the plan's own count of about 15 cells already exceeds the 12 spare gates.
     - Bit 4 stays one flop beside the status registers, set on the edge after a pulse. The eight pulses are ORed in a chain from slice 7 to slice 0, with one OR2 at the foot of each channel on the south strip that also repeats the wire. The plan estimates the path from slice 7 at about 752 ps needed against 1,111 ps at SS (0.45 ps/um for the gate chain), gives `sts_replay` an output budget of 0.650 ns in the slice, and names a spare flop at the foot of slice 4 as the fallback. The top takes 14 cells in a generic mapping, at most 16 by hand (7 OR2, the flop, its set, clear and reset gates, the read of bit 4 and the ID), within the 20 allowed.
     - run registers (STATUS bit 4 read and cleared, a replay on the cycle of its clear), run reuse (a replay in each slice alone), run reset (each reset alone); the path's timing is open until the second revision's sign-off `slack` at the top
   * - R14
     - moderate
     - Slot 3 of slice 0 is closed with tag 4 and mask 1111, and the completing write-back left a two-bit error in its tag and mask code (INJECT bit 3). The four beats of the next chunk of slot 3 (tag 5) arrive 10 cycles apart. Each reads the slot, the copy gives tag 4, and the beat opens the slot and keeps it open. The first revision's specification does not say that this operation leaves the error flag clear, and no first-revision output shows it, since a keep-open operation never reaches the output buffer. If the flag is set, stage 4 takes the pair (error, keep open) for a replay and writes nothing. All four beats are lost with their credits freed, the slot stays closed with the failed code, so it never times out, and every later chunk of slot 3 is lost the same way until `rst_n`.
     - None in the RTL. The check stage sets the error flag only for an operation on an open slot with an uncorrectable error, and every such operation that enters stage 1 leaves the row, while a beat of a newer tag that opens a closed slot is an opening, whose error flag is clear. The plan now gives what makes the pair (error flag, no leaving row) exclusive to a replay at the bypass.
     - run ecc (replays against closed slots with a two-bit tag error, in every slice); the next chunk of such a slot leaving as one complete row is not driven (open)
   * - R15
     - moderate
     - F (plane 0) opens slot 7, its replay R and a beat T of plane 1 are accepted on edges 1 and 2. R takes the bypass on edge 9 with the error flag and keep-open set, and T takes the bypass from R on edge 13 with R's sum, mask, sequence number and keep-open state. The plan gives T's error flag only through the first revision's statement that a bypass never carries it, which a first-revision bypass that copies stage 4's flag also meets. With such a bypass T is taken for a replay at stage 4 and writes nothing, so plane 1 is lost while its credit is freed, and the row later times out with plane 1 in `host_missing`.
     - Already so in the RTL: a bypass takes the error flag from its own replay compare alone. The plan now says so.
     - run reuse (replays 1 to 6 cycles behind their first copy with a third beat after the replay, in every slice, each plane folded once); pipeline model, replay variant
   * - R16
     - minor
     - Slot 2 is open with tag 6 and planes 0 and 1, and its last write-back left a two-bit error in data word 0 (INJECT bit 1). A replay of plane 0 reads the slot, is folded, and the row leaves at once with `host_error` and plane 0 added twice. The requirements ask that a beat whose plane bit is set is dropped and its write suppressed. The host discards the row, so no wrong sum is used, but the testbench must carry an exception for the case.
     - A replay is always dropped, also on an uncorrectable row, as the RTL already did (the replay never enters stage 1, so no gate is needed). The row leaves with `host_error` at its next read (fold of another plane, eviction or displacement), which counts the uncorrected event again. Plan and interface are changed to this, and the reference model follows them.
     - model checks `replay_with_uncorrectable_row` and `replay_with_uncorrectable_row_then_eviction`; run ecc (a replay against an open row with a two-bit tag error, UNCORRECTED_COUNT 2 a row), which does not tell a dropped replay from a folded one (listed in Joiner verification, Second revision)
   * - R17
     - minor
     - The port rule that a plane sends at most one beat of each row is unchanged, so a testbench written from the interface never sends a replay, and a replay breaks the contract. The rule also sets no limit on how late a replay may come. A replay of slot 5 with tag 0 that arrives after the slot has reached tag 300 differs by 212 modulo 512 and compares as newer. It displaces the open row of tag 300 as partial and opens a row of tag 0, and every remaining beat of tag 300 is then dropped as late.
     - The interface allows a replay in the second revision and requires it to reach the plane port while its tag is at most 256 behind the newest tag sent to its slot. The tag compare gives this bound: 256 behind compares as older and is late, 257 behind compares as newer.
     - model check `replay_bound_by_tag_range`; run reuse (older tags late); a replay 256 tags behind is not driven (open)
   * - R18
     - minor
     - Slot 5 is open with tag 1 and plane 0 only. F (plane 1, tag 2) is accepted on edge 0 and its replay R on edge 2. F displaces the row on edge 5, the displacement writes back on edge 9, F reads again and opens the slot on edge 12, and R takes the bypass on edge 16, with `sts_replay` and its credit on edge 16 (slice edge 14) and F's credit on edge 12 (slice edge 10). The tables give edge 9 for R and slice edge 3 for F's credit, state that F is decided on edge 5 in every case, and have no column for an F that displaces.
     - As proposed. S is the edge on which F's own beat enters stage 1 or is dropped, and both edge tables have a row for an F that displaces (S = 12, R by the bypass on edge 16 for d up to 13, on slice edge 14 with F's credit on slice edge 10).
     - run reuse (replays 1 to 4 edges before and after a displacing beat); the host edges are not measured against the table (open)
   * - R19
     - minor
     - F (plane 0) opens slot 4 from acceptance on edge 0, its replay R is accepted on edge 7 and dropped at the check stage on edge 12, and T (plane 1) is accepted on edge 13. T reads on edge 16, enters stage 1 on edge 18 and reaches the host register on edge 25, 12 cycles after acceptance. Behind the first revision's folded duplicate it took the bypass on edge 16 and left on edge 23 (16 - d with d = 6). A beat that enters the window two or three cycles after the drop enters stage 1 one or two cycles later than in the first revision, against What does not change, and the stated gain of one cycle holds only for a beat already waiting at the drop. The budget of 16 cycles is kept.
     - As proposed. A beat behind a replay dropped on edge X enters stage 1 on the later of X + 3 and W + 3, at most 14 cycles from acceptance when the replay met no contention, and the unchanged-latency claim is limited to beats with no replay ahead of them.
     - run reuse (replays 7, 9, 12 and 20 cycles behind); the host edge of a beat behind the drop is not measured (open)
   * - R20
     - minor
     - Slot 9 is open with planes 0, 1 and 2 and reaches its age limit. A scan visit finds the eviction register full and passes it over, and the next visit, 128 cycles later, finds a replay of plane 1 in the window and passes it over again, so the eviction comes a pass later than the two passes that the plan cites as the first revision's bound. If plane 3 arrives in that time it is folded and the row leaves complete, whereas without the replay it would have left with plane 3 in `host_missing`. The interface states that `host_missing` is what it would have been had the replay not been sent.
     - As proposed. Each scan visit that finds a replay in the window or in flight defers the eviction by one pass, and `host_missing` lists the planes not folded, never the replay's own plane.
     - run reuse (32 replays racing their row's eviction, 16 before and 16 after it left); the deferred pass with a fourth plane arriving meanwhile is not driven (open)

The following cases were worked through and found sound.

* A replay at the bypass (F keeps the slot open, R accepted on edges 1 to 6) enters stage 1 on edge 9, and a third beat behind it takes the bypass on edge 13 with F's sum and mask and leaves stage 4 on edge 17. Adding -0.0 returns the row exactly, including +0.0, -0.0, subnormals and the quiet NaN, and the replay keeps the slot open because F's mask is not full.
* A replay at the check stage after F completes the row (dropped on edge 12) or after F's write-back (dropped on edge d + 5) takes its read as the first revision's late beat does. The check stage holds while a bypass takes stage 1, so at most one pulse and one credit fall on an edge.
* A second replay of the same plane, of one row, is caught by the same compare at the bypass and at the check stage.
* While the pipeline holds, a replay waits in the window or check stage, raises one pulse after the hold and pushes no row.
* An eviction chosen before or after the replay enters the window, and a displacement by a newer beat that entered the window before or after the replay, give the outcomes in the plan. A replay of a displaced row is late.
* Only an identical 9-bit tag can make a replay, so an older tag stays late and a newer one opens or displaces as in the first revision. After `rst_n` every slot is empty and a replay opens a new row.
* A one-bit error in a data word or in the tag and mask drops the replay with the corrected event and leaves the error to the next read. In a closed slot whose tag and mask code failed, the copy decides between replay and late.
* `rst_n` alone clears STATUS bit 4 with the registers, the slices enter reset within two cycles and stay in reset at least four cycles after the registers leave it, so no pulse from before the reset reaches the bit after the release. `aresetn` alone leaves the bit and the data path as they are.
* A pulse and a clearing write in the same `clk` cycle leave bit 4 set.
* In scan shift the new flops are spare flops already on `clk` leaves and in the chains, and the mode has no capture.
* With `LANES` = 4 the rule holds with the bypass five cycles after its predecessor, and the write suppression travels with both halves of the replay.
* In the slice the change takes about 25 to 35 gates and one flop, within the 56 spare gates, the 200 cells and the one new west pin. The new ID changes two bits of the read data.

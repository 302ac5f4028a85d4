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

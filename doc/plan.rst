Cross-plane reduction joiner
============================

The joiner adds the FP32 partial sums that the four network planes of the NIC return for each 256-byte chunk. A chunk is eight rows of 256 bits, each row eight FP32 words, and row n of every chunk is reduced in slice n. The block is eight identical slices between a crossbar on the south side and an egress merge on the north side, implemented in ASAP7 at 900 MHz as a two-level hierarchy: the slice (`joiner_slice`) is hardened once and placed eight times in the top (`joiner`).

A beat is one row of one chunk from one plane. Its sequence number (16 bits) names the chunk. The low seven bits are the slot, which selects one of the slice's 128 row buffers, and the upper nine bits are the tag. A row leaves the block once all four planes have been folded in, or partial when its slot times out, is displaced by a newer chunk, or is found corrupted. The ports and registers are specified in the interface specification (Joiner interface).

Levels, clocks and modes
------------------------

======== =============== ========== ==========================================================
level    module          instances  sign-off configuration
======== =============== ========== ==========================================================
top      `joiner`        1          signoff/joiner.toml
slice    `joiner_slice`  8          signoff/slice.toml, instances u_slice_0 to u_slice_7, all R0
======== =============== ========== ==========================================================

======== ======== ========== ================================================================
clock    port     period     domain
======== ======== ========== ================================================================
`clk`    `clk`    1.111 ns   crossbar, slices, egress, configuration and status registers
`aclk`   `aclk`   2.222 ns   AXI4-Lite slave only
======== ======== ========== ================================================================

`aclk` is generated outside the block from the source of `clk`, and every rising edge of `aclk` coincides with a rising edge of `clk`. The two clocks are timed together, so every path between them is an ordinary synchronous path and no synchronizer is used. The mode `func` runs both clocks at their periods. The mode `shift` runs both at 10 ns with `scan_en` held at 1. There is no separate capture mode.

Resets are active low and synchronous: `rst_n` for the `clk` domain and `aresetn` for the `aclk` domain. No register has an asynchronous reset, because the ASAP7 scan flops have none.

Reset sequence
~~~~~~~~~~~~~~

`rst_n` is registered at the pin and drives a reset sequencer in the top. The sequencer orders the `clk` domain as follows.

#. One cycle after the pin register shows reset, `plane_ready` falls and the AXI4-Lite slave stops accepting transfers.
#. At least two cycles after the ports close, the crossbar, credit counters, egress merge and the configuration and status registers enter reset, and the slices follow within two cycles. The gap lets an AXI4-Lite write that was accepted before the ports closed reach its register first.
#. The internal resets stay asserted for at least 8 cycles after the pin register releases, however short the pulse on `rst_n`, so every stage of every reset pipeline and every credit in flight is in reset at the same time.
#. The release order is: crossbar, credit counters, egress and registers first; the slices at least four cycles later; `plane_ready` and the AXI4-Lite slave at least four cycles after the slices.

A slice returns its eight credits, one per cycle, once its own reset has ended, so the crossbar counters are already out of reset when the first credit arrives and no credit is lost or counted twice. A beat accepted after the ports reopen waits in its skid buffer until credits arrive.

A reset of one domain alone behaves as follows.

* `rst_n` alone discards every beat and row in the block, empties every slot, and returns the configuration, status bits and counters to their reset values. The AXI4-Lite slave keeps its state. It accepts no new transfer until the sequencer has released the registers, and a transfer accepted before the reset completes normally (a read returns the value that the register holds when it is sampled).
* `aresetn` alone returns the AXI4-Lite slave to idle and drops any response that was pending. The configuration and the data path are untouched.

Data path
---------

The path of one beat is given below by the register edge on which it arrives, counting from its acceptance at the plane port.

====== ==============================================================
edge   register
====== ==============================================================
0      plane port register (two-entry skid buffer, acceptance)
1      crossbar grant and granted beat
2      slice issue window (the slice's input register)
3      macro read address (inside the macros)
4      checked and corrected row
5      stage 1: selected operands
6 to 8 adder stages 2 to 4
9      slice output buffer, macro write
10, 11 egress merge levels 1 and 2
12     egress merge level 3, the host output register
====== ==============================================================

Crossbar
~~~~~~~~

Each plane port accepts a beat into a two-entry skid buffer, and `plane_ready` is the registered state of that buffer. The head beat of each plane is offered to the slice that its `plane_row` names. For each slice, the crossbar grants one of the planes whose head beat is for that slice, round robin among them, and only while it holds a credit for that slice. The granted beats and the grants are registered in one stage near the die's centre. The four registered beats are broadcast along the south strip, and a 4:1 select at each slice's south edge, driven by that slice's registered grant, feeds the slice's window directly.

Each slice starts with zero credits at the crossbar. A credit is taken on every grant and returned by `in_credit` when the slice frees a window entry. The return passes one register in the top, so a credit comes back 5 cycles after its grant at the earliest. A slice that takes one beat per cycle therefore has at most 6 credits in use, and the window depth of 8 leaves two in hand.

Slice pipeline
~~~~~~~~~~~~~~

The slice keeps a row buffer for each of its 128 slots in five `fakeregfile_128x64` macros behind the wrapper `joiner_regfile`. Four hold the row's data words (words 2k and 2k+1 in macro k), and the fifth, the side macro, holds the check bits of the four data words, the slot's tag and arrival mask with their own check bits, and a copy of the tag and mask. A slot table in flops holds each slot's state (empty, open or closed) and its age.

**Window.** The window holds up to 8 accepted beats with their sequence number and plane. Beats of one slot leave the window in the order in which they entered it. An entry is freed, and its credit returned, when its beat enters stage 1 or is dropped at the check stage.

**Issue.** In each cycle the slice issues at most one operation into stage 1 and at most one read. The order of priority is:

#. *Bypass.* The oldest window beat of a slot, when that slot has an operation in stage 4 with the same sequence number that keeps the slot open, enters stage 1 directly, exactly four cycles after that operation entered it, and takes its sum and mask from stage 4 as its row. It reads nothing.
#. *Eviction.* A slot chosen by the timeout scan issues a read.
#. *Read.* The oldest window beat whose slot has no operation in flight (read stage, check stage or stages 1 to 4), and no older beat of its own slot in the window, issues a read.

A bypass and a read can both issue in one cycle. Because the bypass takes stage 1, the operation in the check stage, if there is one, holds for that cycle, and the read stage and the macros' output hold with it (the macros keep their read data while their read enable is low). The check stage holds even when its operation is a drop, so at most one window entry is freed in a cycle. The read stage holds whenever the check stage holds, even when the read stage is empty, and no new read issues in that cycle. When the check stage is empty, nothing holds, and a read can issue beside the bypass.

When `cfg_enable` is low, no read, eviction or bypass issues. The bypass sees the enable one cycle later than the read does, because its select is registered.

The bypass, the read and the scan are decided from the state before the edge. An operation in stage 4 that writes back on an edge still counts as in flight for a read decided for that edge. The scan keeps the slot that it has chosen in a one-entry eviction register and chooses no other slot until that eviction has issued.

**Check.** The row and side word that a read returns are corrected (SEC-DED, a (72,64) code for each data word and a (19,13) code for the tag and mask) and registered together with the operation. Then, from the slot's state and the tags, the operation is decided as in the table below, and its operands are registered in stage 1.

**Fold.** Eight FP32 adder lanes add the row and the beat in stages 2 to 4 (IEEE 754 binary32 addition, round to nearest even, subnormals kept, every NaN result the quiet NaN 0x7FC00000). Stage 1 has a fold enable. When it is off, the beat's operand is forced to -0.0, so the row passes unchanged. When a new row is opened, the row operand is -0.0, so the sum is the beat itself.

**Write-back and output.** When an operation leaves stage 4, its row is written back to all five macros with new check bits, and the slot table takes the new state. When the operation completes or evicts a row, the row is also pushed into the output buffer. A slot is never read on the edge that writes it, because a read issues only when no operation of its slot is in flight.

Every operation in flight carries its full sequence number, its arrival mask after the operation, and whether it keeps the slot open. This is what the bypass compares. At most one operation of a slot is in flight at any time.

Operations at the check stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag is newer than the stored tag when their difference, modulo 512, lies between 1 and 255, and older when it lies between 256 and 511.

=============== ================= ==============================================================================
slot state      beat's tag        operation
=============== ================= ==============================================================================
empty           any               open: row = beat, mask = the beat's plane, slot open, age 0
open            equal             fold: mask gains the plane; when all four bits are set, the row leaves and the slot is closed
open            older             drop: the beat is discarded and counted as late
open            newer             displace: the stored row leaves partial and the slot is closed; the beat stays in the window and issues again
closed          equal or older    drop: the beat is discarded and counted as late
closed          newer             open, as for an empty slot, with no output
(eviction)      none              evict: the stored row leaves partial and the slot is closed
=============== ================= ==============================================================================

A displaced or evicted row leaves with `host_missing` set for the planes that did not arrive, and raises the timeout status event. A displacement or an eviction carries the sequence number of the row that leaves and does not keep the slot open, so no beat takes the bypass from it. A displaced beat keeps its window entry, which is freed when the beat opens the slot on its second issue. A closed slot keeps its tag and final mask in the side macro, so a beat that arrives after its row has left is recognized and dropped.

A beat folds into a row even when its plane bit is already set. The mask does not change, and the duplicate is added twice. In the second revision such a beat is a replay, and the table in Replay at the check stage replaces this one.

Errors
~~~~~~

Data words are checked when the slot is open. The side word is checked when the slot is open or closed. Nothing read for an empty slot is used or checked. A corrected error raises the corrected status event once for the operation.

An uncorrectable error raises the uncorrected status event. When it is in the tag and mask code, the copy in the side word supplies the tag and mask. An open row with an uncorrectable error leaves at once with `host_error` set and its slot is closed: a beat of its tag is folded in first, an eviction or displacement sends it as it is, and an older beat is dropped as late without sending it. In a closed slot the copy decides whether the beat is late.

Hold
~~~~

The output buffer holds 4 rows. The hold is a register loaded from the buffer's occupancy before each edge, not counting the row being pushed or popped on that edge. When the buffer holds 3 rows, the hold stops the whole slice pipeline from the next cycle on: window issue, macro reads and writes, the adder and the bypass. Because the register reacts one cycle late, one more row can be pushed before the hold takes effect, and the fourth entry is kept for it. While the pipeline holds, no window entry is freed, so credits stop and the crossbar stops granting beats to that slice. The slice still accepts the beats for which it has already returned credits.

`out_ready` is the one slice input that is not registered, because it only pops the output buffer. The hold depends only on the buffer's registered occupancy.

Timeout
~~~~~~~

A slot's age counts ticks from the cycle in which it was opened, up to 15. A tick is 2^(6+scale) cycles in which the age enable is asserted (scale from the TIMEOUT register, so 64 to 512 cycles). A slot whose age has reached the limit (1 to 15, 0 disables the timeout) is evicted. A scan visits every slot at least once every 128 cycles, and evicts an aged open slot when no operation of it is in flight and no beat of it is in the window. The scan is pipelined by one cycle. A slot that is written on the scan's edge, or that the scan visits while the eviction register is still full, is passed over until the next visit, so an aged slot is evicted within two passes (256 cycles) plus the wait for the read port. The tick counter keeps counting when the scale changes, so the first tick after a change of scale can come up to 512 enabled cycles later. The eviction then waits for the read port like a beat.

The age enable comes from the top, registered. It is deasserted while any slice has a row that the egress cannot take (`out_valid` high and `out_ready` low), or any plane's head beat waits for a credit. A stall that the block itself causes therefore stops every slot's age, and a row whose missing beat is held anywhere inside the block does not time out.

Egress merge
~~~~~~~~~~~~

The egress merge is a pipelined tree of 2:1 round-robin merges along the north strip. Level 1 merges slices 2k and 2k+1, level 2 merges pairs of level-1 outputs, and level 3 merges the two halves. Each level has a two-entry skid buffer, and the third level's first entry is the host output register. A merge item carries the row, its sequence number, its slice (`host_row`), its missing mask and its error flag.

Order of folds
~~~~~~~~~~~~~~

The fold order is the order in which the slice issues the beats of a slot, which is the order in which they enter its window. Two beats of a row accepted at the plane ports on different edges, with no beat waiting ahead of either at the crossbar, fold in the order of acceptance. Beats accepted on the same edge, and beats that waited at the crossbar, fold in any order. The testbench therefore accepts a row when some order of its arrived beats gives all eight words exactly.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A lone beat takes 12 cycles from acceptance to the host output register. A beat accepted d cycles after its row predecessor, with 1 <= d <= 6, waits for the predecessor's bypass slot and leaves at 16 - d cycles, so the worst case without contention is 15 cycles (d = 1), one in hand against the budget of 16. From d = 7 on, the predecessor's write has landed and the beat takes the read path in 12 cycles. Contention means another beat waiting ahead at the crossbar, the window or the egress, or a row predecessor that itself waited.

With `LANES` = 4 each operation takes the lanes for two cycles, first the low half of the row and then the high half, so a lone beat takes 13 cycles, a slice issues at most one operation every other cycle, and the bypass comes five cycles after the predecessor instead of four. An operation that enters stage 1 on edge S stays there two cycles, is in stage 4 on S + 4 and writes back on S + 5. A beat of its row that is in the window by S + 4 enters stage 1 by the bypass on S + 5, and stage 1 is kept free on S + 4 for one that is in the window by S + 3. A beat that reaches the window on S + 4 reads the row after the write-back instead when another operation enters stage 1 on S + 4.

Each slice folds one beat per cycle, the block takes four plane beats per cycle when they fall in different slices, and the egress returns one row per cycle: 256 bits at 900 MHz is 230.4 Gb/s against the planes' 200 Gb/s.

Sizes
-----

=========================== ======= ===========================================================
item                        value   derivation
=========================== ======= ===========================================================
window depth (credits)      8       credit loop of 6 cycles at one beat per cycle, plus 2
plane skid buffer           2       registered ready with one cycle of reaction
output buffer               4       registered hold (3 rows) plus the one row in hand
egress skid buffers         2       registered ready at each level
age                         4 bits  limit 1 to 15 ticks
tick                        64-512  cycles, 2^(6+scale)
side word                   64 bits 32 check bits, 9 tag, 4 mask, 6 check, 13 copy
=========================== ======= ===========================================================

First synthesis
~~~~~~~~~~~~~~~

The cells were counted at the first synthesis of the full-size RTL (`make slice-synth joiner-synth`, Yosys in ORFS at the WC corner with LVT, RVT and SLVT cells, commit c99e9f5). The `LANES` = 4 figure comes from the same run with the parameter's default set to 4 in a scratch copy of the RTL.

================== ========= ================== ==================== ===================
level              estimate  cells              cell area (um2)      throughput
================== ========= ================== ==================== ===================
slice, LANES = 8   26,000    43,351             5,562 (and 1,404.5   230.4 Gb/s
                                                of macros)
slice, LANES = 4   26,000    34,617             4,631                115.2 Gb/s
top (own logic)    18,000    46,605             6,435 (placed)       230.4 Gb/s
================== ========= ================== ==================== ===================

Only `LANES` = 8 keeps the throughput goal of 200 Gb/s, so `LANES` is 8, although 4 lies nearer the estimate. Both levels are well above the estimates, so the planned sizes are corrected to 43,000 cells per slice and 47,000 at the top, about 391,000 in all. The slice is register-heavy (6,482 flops) and its eight lanes take about 17,700 cells. At the top, the 2,208 bits of plane skid buffers, the 1,104-bit crossbar register, the eight 276-bit selects and the seven 280-bit merge stages with their skid buffers give 7,710 flops and the wide multiplexers around them. The locked limits (52,000 and 36,000 planned cells, with synthesis allowed 1.5 times that) hold both counts.

The slice's outline follows from its synthesised area at 53% utilization and an aspect ratio of 2: 86.40 by 170.64 um, against the first estimate of 75 by 150 um. The top grows with it to 797.47 by 273.24 um, against about 704 by 250 um.

Memories
--------

Each slice has five `fakeregfile_128x64` macros (1R1W, 128 words of 64 bits, 8.36 by 33.6 um, all pins on M4 on the left edge). The kit ships a model with other pins, so the project's own model (macros/fakeregfile_128x64.v) is used in simulation. Reads and writes are synchronous on one clock, the read data is held while the read enable is low, and write masks are tied high. The Liberty view is typical only, so timing through the macro carries a 10% derate, and figures that depend on it are estimates. Power-up contents are random and never read, because the slot table starts empty.

The side word is laid out as follows.

========= =========================================
bits      content
========= =========================================
31:0      check bits of data words 0 to 3 (8 each)
40:32     tag
44:41     arrival mask
50:45     check bits of the tag and mask
59:51     copy of the tag
63:60     copy of the mask
========= =========================================

Floorplan
---------

Slice
~~~~~

The slice is twice as tall as wide, and its outline is set for 53% utilization from the area of the first synthesis (see Sizing). The five macros stand upright in two columns against the east and west edges, with their pins facing the logic between them, so the west column is mirrored. The lanes 2k and 2k+1 are placed next to data macro k, which keeps each lane's read and write buses short. The window lies along the south edge, where the beats enter, and the output buffer along the north edge, where the rows leave. Beside the macro pins there is room for about five hold buffers on each input.

============================== ===============================================================
pins                           edge
============================== ===============================================================
clk                            south, centre
in_*, in_credit                south
out_*, out_ready               north
rst_n, cfg_*, sts_*, scan_*    west, where the west macro column leaves room
(reserved)                     west, one free place for the second revision's `sts_replay`
============================== ===============================================================

The slice routes M1 to M6, and its supply pins are its M6 straps. A macro grid joins the macros' supply pins.

Top
~~~

The top is a row of the eight slices, slice n at the n-th place from the west, between a south strip and a north strip. A strip of about 20 um on the west side holds the AXI4-Lite slave, the configuration and status registers and the scan pins. The channels between slices are at most 12 um wide and carry each slice's configuration, status, reset and scan wires up its west side. A slice blocks M1 to M6 over its whole area, so a wire can cross the row of slices only in the south or north strip. Each slice's register stage (`joiner_slice_port`) is synthesized as a module of its own, because the eight stages' timeout and reset registers are equal and would otherwise be merged into one set. Its registers are placed at the south end of the slice's west channel, so the wire from the west strip runs straight along the south strip with a whole cycle, and only the short wire up the channel counts against the slice's input budget. The scan pins of slices 1 to 7 are reached through a buffer at the same place. The south strip holds the plane registers, the crossbar near the die's centre and the broadcast. Each slice's select is fenced in a band 12 um high under the slice's data pins. The 1,088 beat bits that reach every select have one buffer under each select, chained outwards from the centre, and their trunks are stacked in 28 levels over the lower part of the strip, so that their horizontal wires spread over the strip's height (on M2 to M6, since M7 is vertical and M8 and M9 carry power). The north strip holds the merge tree, with level 1 above each pair of slices and level 3 at the centre. The strips' heights are set from global-route congestion.

============================================ =====================
pins                                         edge
============================================ =====================
clk, rst_n                                   south, centre
plane_*                                      south
host_*                                       north
aclk, aresetn, axil_*, scan_*                west
============================================ =====================

The top routes M1 to M7. Its grid joins the slices' M6 straps with M7 straps, under M8 and M9. The slices draw about nine tenths of the top's power (53 mW each in the sign-off power analysis), so the grid is densest over them. The M7 straps stand 5.4 um apart on each rail over the slices and 10.8 um apart in the strips. M8 and M9 carry supply only, at their greatest width of 2 um, M8 10.8 um and M9 21.6 um apart on each rail. The top is fed at C4 bumps 43.2 um apart in x and 50 um apart in y on each rail, on every other M9 strap. The static IR drop limit of 3% per rail is shared as 0.5% in the slice and 2.5% at the top, with 3 mW for each macro.

The last timing, slew and clock-slew misses of the routed top are repaired on its routed database, against parasitics extracted from its wires, in two stages ahead of the final report. The ECO stage splits the clock leaves whose far registers miss the clock slew limit, gives a load on a setup path under 20 ps that sits behind two or more buffers in series of one buffer tree a buffer of its own on the tree's first buffer (where the buffers that it passes by take 50 ps more than 2 ps for each um of the new wire), repairs slew, setup and hold (the hold repair keeps 20 ps of setup slack, since the new nets are timed on placement estimates), adds chains of hold buffers at the D pins that the repair leaves, adds chains of delay cells for the hold misses that only timing across the hierarchy sees, legalizes only the new and resized cells, and routes the whole top again: global routes made as the flow's global route makes them, then the flow's own detailed-route stage. The slice's timing view carries one arc for each output, its longest path, so the top's own timing reads hold from a slice's outputs up to 220 ps late, and cannot see a hold miss at the top's registers that take them. The ECO's first step therefore times both levels' netlists and parasitics together at FF and at SS, and lists every endpoint within 100 ps of a hold miss on a path out of a slice. For each it reads up to 50 distinct hold paths under that window at each corner and keeps, as chain sites, the pins of the top's cells that every one of them through a slice passes at both corners, with their setup slack at SS, and, as branches, the first pin of the top's cells on each of those paths. The ECO carries each listed slack over by the least change that its own edits make to the top's own hold slack at that endpoint through any of its branches (a clock-slew split ahead of a clock gate moves a whole gated branch), and, where the result is under 10 ps, puts a chain on the latest site whose setup slack takes it, or, where no site does, a chain on each branch if every branch takes one. Paths that start and end in the top are left to the top's own hold repair, which sees them. The threshold-swap stage then gives the data cells on the setup paths under 15 ps, and on those from input ports under 35 ps (its session of both corners counts input delays from an earlier clock arrival than sign-off's session of one corner), the faster flavour of the same cell, and those on short hold paths the slower one where setup allows; the flavours share one layout, so no cell or wire moves, and the SLVT share stays under 30%. A last repair stage then mends the few hold, slew, clock-slew and port-skew misses that are left, each with the smallest change: a flavour change where it is enough, a larger cell, a repeater half way along the routed wire of a two-pin net whose far end misses the slew limit, a delay buffer taken out of a clock leaf, or a chain of delay cells on the latest pin of a short path whose setup slack takes it. A named change whose cell the ECO has already changed or removed is left out, with a warning. Only the nets at the changed cells lose their wires, and they are routed again in the same session, over the wires that stay.

Timing across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own timing, and its sign-off, read each slice as its timing view, which OpenSTA's write_timing_model writes in a session of one corner. The view gives each output one arc from `clk`, and the arc's tables hold the latest path to that output. Liberty gives an arc one delay table for each transition, and the writer has no option for the earliest path. At FF the view therefore times a slice's output up to 220 ps later than its shortest path, and no timing of the top with its views can see a hold miss at a top register that takes a slice's output. A second view of the earliest paths, read for hold alone, would need a writer of its own and a second Liberty file for each corner in the slice's hand-off, which the top's sign-off configuration does not take, so this revision does not attempt it. Hold across the boundary is judged by timing both levels' netlists together, and every change at the top repeats the ECO stage's step that does so.

Flat timing (`make flat-timing`) loads both final netlists in sta, the top linked through the slice's netlist and each slice's parasitics read at its instance path, and times setup and hold in both modes at SS and at FF. Every path decides, ports included. Port delays in the SDCs count from the clock pin of the register nearest the mean clock arrival. The top's sign-off takes that mean over the top's own registers, since the slices are views there. Flat, the slices' registers would join the mean, and the top's own registers near the slices are clocked later than with the views (the crossbar's and merge levels' registers by 13 to 22 ps on average, run 22 at FF). Flat timing therefore first times the top with the slices' views, as sign-off does, to find the reference register and its early and late clock arrival, and then counts the port delays from the top's register whose flat arrival comes nearest to it. In shift mode the scan enable's case is set on the scan flops' select pins and the slices' views instead of the port, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1.

Clocks and test
---------------

Each level has its own clock tree. In the slice, the macros' clock pins are taken off the clock before the tree is built. Each regfile then gets a clock buffer of its own beside its pins, fed from the net above the nearest leaf that clocks registers of the same clock, so that the macros are clocked with the registers that feed and read them.

At the top, the tree builder would put the slices' clock pins in one group with the clock gates and pad the whole register tree to that group's latency. The slices' clock pins are therefore also held out, and get a tree of their own once the register tree is built: a binary tree of buffers from the clock port along the south edge of the row, with a repeater every 100 um. Three groups are then balanced by delay buffers at their roots: the top's `clk` registers, the slices' registers (the clock pin's arrival plus the mean of the insertion delays that the slow view gives), and the `aclk` registers, which are timed with `clk` as one clock.

Clock gates (`ICGx1_ASAP7_75t_R` behind the wrapper `joiner_clock_gate`) enable each wide register group by its valid bit and the hold. Their test enable is `scan_en`.

Scan is inserted on the placed database by the project's own script: plain flops are swapped for scan flops, and chains are stitched by location. Each slice has four chains, and the top has four chains of `clk` registers and one of `aclk` registers, each on its own `scan_in` and `scan_out` bit. Within each stretch of a chain, the flops behind one clock gate follow each other, because gated and free registers are clocked up to 50 ps apart and a chain that alternated between them needed a hold buffer on most links. `scan_en` is left free in the flow, so that the shift paths get their hold repair with the functional ones.

Second revision
---------------

The plane link can replay a beat that it has already sent. The second revision recognizes such a beat and drops it, so that no plane is folded into a row twice. A beat is a replay when its plane bit is already set in the mask of its own row, which is the row of its slot with the same tag. The mask is taken from whichever place holds the row when the beat is decided:

* the side word of an open slot, after correction, or its copy when the tag and mask code has failed,
* the operation in stage 4 from which the beat takes the bypass,
* the side word of a closed slot, which keeps the tag and final mask of the row that left.

A replay folds nothing and writes nothing. It causes no write-back and no output row, and it changes neither the slot's state and age nor its tag and mask. Its window entry and credit are freed as for a dropped beat, it is never counted as late, and it raises a one-cycle pulse on the new slice output `sts_replay`. This holds also when the replay's read finds an uncorrectable error (see Replay and check errors).

Cycles are counted as in Data path. "On edge n" names register edge n, and a pulse that rises on edge n is high from edge n to edge n+1. The figures are for `LANES` = 8. With `LANES` = 4 the bypass comes five cycles after its predecessor instead of four, and the rule is otherwise the same.

Replay at the check stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The check stage compares the beat's plane bit with the stored mask in the cycle in which it decides the operation. The plane bit matters only where the tags are equal. In the second revision the table below replaces the first revision's table (Operations at the check stage).

=============== ============ ========== ============================================ ==========
slot state      beat's tag   plane bit  operation                                    event
=============== ============ ========== ============================================ ==========
empty           any          any        open                                         none
open            equal        clear      fold, and the row leaves when it completes   none
open            equal        set        replay: drop                                 replay
open            older        any        drop                                         late
open            newer        any        displace                                     timeout
closed          equal        set        replay: drop                                 replay
closed          equal        clear      drop                                         late
closed          older        any        drop                                         late
closed          newer        any        open, with no output                         none
(eviction)      none         none       evict                                        timeout
=============== ============ ========== ============================================ ==========

A replay found at the check stage is a drop. It does not enter stage 1, and its window entry is freed on the edge on which it leaves the check stage. Like every drop it holds in the check stage while a bypass takes stage 1 and while the pipeline holds, so at most one window entry is freed and at most one replay is decided in a slice in any cycle. A beat of the same slot waiting behind the replay reads the row itself once the replay has left the check stage.

Replay at the bypass
~~~~~~~~~~~~~~~~~~~~

A beat that takes the bypass is not read and does not pass the check stage. Its plane bit is compared with the mask that the operation in stage 4 carries, which is the row's mask after that operation. When the bit is set, the beat still enters stage 1 by the bypass, exactly four cycles after the operation ahead of it, because the bypass has already taken stage 1 for that cycle. It enters with its fold enable off, so its beat operand is -0.0 and its sum is the row unchanged. It takes the sequence number and the mask of the operation in stage 4 unchanged, and it keeps the slot open, because that operation kept it open and its mask cannot be full. When it leaves stage 4 its write enable is off: it writes neither the macros nor the slot table, and it pushes no row. Its window entry is freed as it enters stage 1, as for any bypass.

A bypass sets the error flag of its operation from its own replay compare alone and never copies the flag of the operation in stage 4. A beat that follows a replay by the bypass therefore carries the flag only when it is a replay itself.

A beat of the same row that follows the replay by the bypass, four cycles after it, takes the replay's sum and mask, which are the row and mask written by the operation before the replay. A fold adds its own plane to that row, so every plane value is folded exactly once, and another replay is treated by the same rule. A beat that misses that bypass reads the row after the replay has left stage 4, and finds the same row in the macros, because the replay wrote nothing.

Where a replay meets its first copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first copy F and the replay R come from one plane port, so R always enters the slice's window after F, and beats of one slot leave the window in the order in which they entered it. R is therefore decided after F's operation, and never on the same edge as another operation of its slot. In the table, S is the edge on which F's own beat enters stage 1, or leaves the check stage as a drop, and W is the edge on which R enters the window. When F displaces an open row of an older chunk, S is the edge on which F, after the displacement, opens the slot and enters stage 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - where F is when R enters the window
     - outcome for R
   * - in the window, ahead of R (both waiting)
     - R waits behind F and is decided by what F's operation does, as in the rows below.
   * - read stage, check stage or stages 1 to 4, and F's operation keeps the slot open
     - R takes the bypass on edge S + 4 when W <= S + 3, and is a replay at the bypass.
   * - read stage, check stage or stages 1 to 4, and F's operation completes the row or leaves it with `host_error`
     - R reads after F's write-back on edge S + 4, finds the slot closed with its plane bit set in the final mask, and is dropped at the check stage as a replay on the later of S + 7 and W + 3.
   * - displacing an open row of an older chunk (F keeps its window entry)
     - R waits behind F. F opens the slot with its own tag and keeps it open, and R is decided as in the second row, with S taken from F's entry into stage 1 after the displacement.
   * - written back, slot open (W >= S + 4)
     - R reads the row, finds its plane bit in the mask from the side word, and is dropped as a replay on edge W + 3.
   * - row complete, in the output buffer or already sent
     - R finds the slot closed with its tag and the full final mask, and is dropped as a replay, not as late.
   * - row evicted after F was folded
     - R finds the slot closed with its tag and its plane bit set in the partial mask, and is dropped as a replay.
   * - F itself dropped as late
     - R is dropped as late as well, because its tag is older or its plane bit is clear in the closed mask.
   * - row displaced by a newer chunk
     - R is dropped as late (see Replay against eviction and displacement).

Without contention, with F accepted at the plane port on edge 0 and R on edge d, the outcomes fall on the edges below (W = d + 2). S is 5 when F's first read decides it. When F displaces an open row of an older chunk, the displacement enters stage 1 on edge 5 and writes back on edge 9, and F reads again and enters stage 1 on edge 12, so S is 12. `sts_replay` rises on the edge given for R.

.. list-table::
   :header-rows: 1
   :widths: 34 8 29 29

   * - F's operation
     - S
     - R at the bypass
     - R at the check stage
   * - opens or folds, and keeps the slot open
     - 5
     - d = 1 to 6, enters stage 1 on edge 9
     - d >= 7, dropped on edge d + 5
   * - completes the row or leaves it with `host_error`
     - 5
     - never
     - dropped on edge 12 for d <= 7 and on edge d + 5 from then on
   * - displaces an open row of an older chunk, then opens the slot
     - 12
     - d = 1 to 13, enters stage 1 on edge 16
     - d >= 14, dropped on edge d + 5

A third beat T of the row, of another plane, that enters the window on edge 12 or earlier behind a replay that entered stage 1 on edge 9, takes the bypass from the replay on edge 13 with F's sum and mask, and leaves stage 4 on edge 17. These are the edges on which the first revision would have sent it behind a folded duplicate, so a replay at the bypass delays no other beat.

Behind a replay dropped at the check stage on edge X, T takes the read path and enters stage 1 on the later of X + 3 and W_T + 3, where W_T is the edge on which T enters the window. Behind the first revision's folded duplicate it took the bypass four cycles after the duplicate entered stage 1. A beat already waiting at the drop therefore enters stage 1 up to one cycle earlier than in the first revision, and a beat that enters the window two or three cycles after the drop enters it one or two cycles later. For example, with F accepted on edge 0 and R on edge 7, R is dropped on edge 12, and T accepted on edge 13 reads on edge 16, enters stage 1 on edge 18 and reaches the host register on edge 25, 12 cycles after acceptance, where the first revision gave edge 23. When R itself met no contention, T takes at most 14 cycles, within the budget of 16.

Beats that are not replays keep their first-revision outcome:

* A beat with an older tag than the stored one is dropped as late, whatever its plane bit.
* A beat with a newer tag starts a new chunk. It displaces an open row or opens a closed slot, and it is never a replay, because the new row's mask starts from its own plane. The bypass compares the whole sequence number, so a beat of a new chunk never takes the bypass from an operation of the old one. Under the port contract every slot receives a beat at least once in every 256 of its chunks, so a new chunk never carries the stored tag.
* After a `rst_n` reset every slot is empty, so a replay of a row from before the reset opens a new row, as in the first revision.

Replay and check errors
~~~~~~~~~~~~~~~~~~~~~~~

The replay compare takes the mask after correction. Where the tag and mask code has failed, the copy in the side word supplies the mask, as it supplies the tag. A replay is dropped whatever its read finds, and the read raises the corrected or uncorrected event as any read does.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - error found by the read
     - outcome when the beat's tag is equal and its plane bit is set
   * - one-bit error in a data word (open slot)
     - replay: drop, with the corrected event
   * - one-bit error in the tag and mask (open or closed slot)
     - replay: drop, with the corrected event
   * - two-bit error in a data word (open slot)
     - replay: drop, with the uncorrected event. The row stays open.
   * - two-bit error in the tag and mask (open slot)
     - replay: drop, judged from the copy, with the uncorrected event. The row stays open.
   * - two-bit error in the tag and mask (closed slot)
     - replay: drop, judged from the copy, with the uncorrected event (a clear bit in the copy makes the beat late)

A replay writes nothing, so the error stays in the macro. An open row with an uncorrectable error therefore leaves with `host_error` at the next operation that reads it (a fold of another plane, an eviction or a displacement), as in the first revision, and that read raises and counts the uncorrected event again. A one-bit error is likewise corrected and counted again at the slot's next read. The check stage keeps a replay out of stage 1 before the error override acts, so the drop needs no gate on the error path.

Replay against hold
~~~~~~~~~~~~~~~~~~~

A replay is decided only on an edge on which the pipeline advances. A replay in the check stage holds there while the pipeline holds and is dropped on the first edge after the hold ends, and `sts_replay` rises once, on that edge. No bypass is selected for a cycle in which the pipeline holds, and the operation in stage 4 keeps its mask while it holds, so a replay at the bypass enters stage 1 on the first edge after the hold on which the bypass is allowed, four advancing edges after the operation ahead of it. While the pipeline holds, the replay keeps its window entry and its credit is withheld, as for every beat. A replay pushes no row, so it never adds to the output buffer's occupancy or brings on the hold.

Replay against eviction and displacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay neither restarts the slot's age nor writes the slot, so it does not make the timeout scan pass the slot over. The eviction register decides the order of a replay and an eviction of its row.

* When R is in the window or in flight as the scan visits the slot, the slot is passed over. R is dropped as a replay against the open row, and the slot, still aged, is evicted at a later visit. Each visit that finds a replay in the window or in flight defers the eviction by one pass of the scan (128 cycles) beyond the first revision's two passes. A beat of a missing plane that arrives meanwhile is folded, so the row can leave with fewer planes missing than it would have without the replay. `host_missing` lists the planes not folded into the row, and never the replay's own plane, which F folded.
* When R enters the window on or after the edge on which the eviction register takes the slot, the eviction issues first, because it has the read port's priority and R is marked busy by it. The row leaves partial without R, and R then reads the closed slot. R is a replay when F was folded before the eviction, and late when F had not arrived.

A beat N of a newer chunk that displaces the row behaves as follows.

* When R entered the window before N, R is decided first, against the open row, and is dropped as a replay. N then displaces the row with F's plane set in its mask.
* When N entered the window before R, N displaces the row, keeps its window entry as the oldest beat of the slot, and opens the slot with its own tag before R can issue. R then meets the newer tag and is dropped as late, whatever its plane bit. A replay therefore never sees the closed slot of a displaced row.

Status and identification
~~~~~~~~~~~~~~~~~~~~~~~~~

`sts_replay` is driven by a flop on `clk` in the slice, reset by the slice's reset, and leaves the slice on the west edge at the place reserved for it. It rises for exactly one cycle for each replay, on the edge on which the replay is decided. For a replay found at the check stage this is the edge on which it leaves the check stage, one cycle after the check stage's decision, where `sts_late` would rise for a late beat. For a replay at the bypass it is the edge on which the beat enters stage 1. The check stage holds while a bypass takes stage 1, so the two never fall on one edge. Replays decided on consecutive edges keep `sts_replay` high for as many cycles. The credit for the replay's window entry is returned on the same edge as the pulse.

At the top, the eight `sts_replay` outputs are combined by a chain of seven OR2 gates along the south strip, from slice 7 to slice 0, with one gate at the foot of each slice's channel from slice 6 to slice 0. The gates also serve as the repeaters of the wire. The end of the chain sets one flop on `clk` beside the status registers, which is STATUS bit 4. Unlike bits 0 to 3 it passes neither the slice's port register nor the event total, and it has no counter.

The path from slice 7 is the longest. Its estimate at SS is given below for the present outline (slice pitch about 98 um) and, in parentheses, for a row of 704 um (about 88 um), with 0.45 ps/um for a chain of gates at that spacing and 1.2 ps/um for the unrepeated wire in the channel.

============================================================== ============ ==================
segment                                                        length       delay (ps)
============================================================== ============ ==================
`sts_replay` flop, clock to output and wire to the west pin                 80
channel of slice 7 down to the south strip                     150 um       180
seven OR2 stages, foot of slice 6 to foot of slice 0           686 um       309 (277)
foot of slice 0 to the status registers                        up to 100 um 45
clear, set and reset gates ahead of the flop                   two levels   40
sum, with the 5% derate                                                     687 (653)
setup and uncertainty                                                       65
required against the period of 1,111 ps                                     752 (718)
============================================================== ============ ==================

This leaves about 360 ps of slack. From the slice's pin the top's side takes about 600 ps with the derate, so `sts_replay` has an output budget of 0.650 ns in the slice's sign-off instead of the 0.450 ns of the other slice outputs. The figure of 0.45 ps/um is an estimate for two-input gates at this spacing. If the timing of the changed top misses on this path, one spare flop placed at the foot of slice 4 can cut the chain, at the cost of setting bit 4 one edge later for slices 4 to 7.

================ =============================================================================================
item             second revision
================ =============================================================================================
STATUS bit 4     Set on the edge that ends any cycle in which some slice's `sts_replay` is high. Cleared by
                 writing 1 to bit 4, which acts in exactly one `clk` cycle. Stays set when a pulse and the
                 clearing write fall in the same `clk` cycle.
STATUS bits 0-3  Unchanged. Their event reaches the register two cycles after the slice's pulse (slice port
                 register, event total).
ID               0x4A520002. Bits 31:16 hold 0x4A52 and bits 15:0 the revision, which is 1 in the first revision.
================ =============================================================================================

A reset of one domain alone acts on the new bit and pulse as follows.

=========== ==============================================================================================================
reset       `sts_replay` and STATUS bit 4
=========== ==============================================================================================================
`rst_n`     Bit 4 is cleared when the registers enter reset and stays 0 until they are released. The slices enter reset
            up to two cycles later, and a pulse in those cycles is lost. `sts_replay` is low while a slice is in reset, and
            every beat in the slice is discarded without a pulse. After the release bit 4 reads 0 until a new replay.
`aresetn`   Bit 4 and `sts_replay` are unchanged, and replays keep setting the bit. A clearing write accepted before the
            reset acts on the bit although its response is dropped.
=========== ==============================================================================================================

What does not change
~~~~~~~~~~~~~~~~~~~~

Throughput, the latency of every beat with no replay ahead of it in its slot (Latency and throughput), the fold order, the window, credit, hold and timeout rules, and the counters are those of the first revision. Every outcome in which no plane bit repeats within a row is the first revision's, at the ports and in the registers, except that ID reads 0x4A520002.

Change and spare cells
~~~~~~~~~~~~~~~~~~~~~~

The change sits in the check stage's mask compare, the fold enable and the write enable beside the side macro. At the check stage it takes the plane-bit select of the stored mask, the replay term, and the enter and late terms steered, so a replay frees its entry as a drop does and never enters stage 1. At the bypass it takes the plane-bit select of the mask in stage 4, and clears the beat select of stage 1 for a replay.

A replay at the bypass must reach stage 4 with its write enable off, and it is marked without a new flop, by the error flag on an operation that does not leave the row. This pair marks only a replay at the bypass, for the following reasons.

* The check stage sets the error flag only for an operation on an open slot whose read found an uncorrectable error, and every such operation that enters stage 1 (fold, displacement or eviction) leaves the row. An opening never meets an open slot, so a beat of a newer tag that opens a closed slot whose tag and mask code has failed carries no error flag.
* A replay found at the check stage never enters stage 1.
* A bypass sets the error flag from its own replay compare alone and never copies it from stage 4, and a replay at the bypass keeps the slot open, because the mask in stage 4 is not full.

Stage 4 gates the macros' write enable and the slot-table update on the pair, and the error flag reaches only the output buffer, which a replay never reaches. The pair is exclusive without an added gate.

The replay compare at the bypass lies on the beat select of stage 1: the bypass entry selects the plane, the plane selects a bit of the mask in stage 4, and that bit clears the eight entry selects ahead of the 256-bit operand select and its buffer tree. This adds about four gate levels (60 to 80 ps at SS) to a path whose slack in the first revision's database has not been read, in a slice whose worst setup slack at SS is a few tens of picoseconds. If the changed slice misses on this path, each window entry's registered plane can be compared with the mask in stage 4 in parallel, which leaves one AND2 in the select for about 30 more gates, still within the spares.

A generic mapping to two-input gates gives 49 cells more than the first revision for the whole slice, one of them the flop of `sts_replay`, and about 32 gates by hand, within the 56 spare gates. At the top the change takes 14 cells in the same mapping (the seven OR2 of the chain, the flop, and six gates for set, clear, reset, the read of bit 4 and the ID's two bits), and at most 16 by hand, within the 20 of the budget. The seven OR2 are new cells on the south strip, and the cells in the west strip take one of the two spare flops and up to eight of the twelve spare gates.

The first revision reserves for the change a free place on the slice's west edge for `sts_replay`, STATUS bit 4, and spare cells, which the flow places after global placement with their inputs tied low.

========= ================================================= ====================================================
level     spare cells                                       placed beside
========= ================================================= ====================================================
slice     56 gates (NAND2, NOR2, INV, AND2, OR2, XOR2,      the check stage's tag and mask compare
          AO22, OAI21) and 4 scan flops on `clk`
top       12 gates (NAND2, NOR2, INV, AND2, OR2) and 2      the configuration and status registers
          scan flops on `clk`
========= ================================================= ====================================================

The spare flops are on the clock when the tree is built and are stitched into the chains, so a flop taken up by the change is already on a `clk` leaf and in a chain.

RTL freeze
----------

The first revision's RTL (rtl/ and macros/) is frozen at commit 92a6a95, after the first routed runs at both levels and with coverage passing at both levels. From then on an RTL change needs a reason from a report, a review or a failing test, and is recorded with it in the run records.

Top: a repair stage on the routed top, and hold across the hierarchy
====================================================================

Run 15 (record "Top: the ECO routed by the flow's own route stage, and threshold swaps") left the top's sign-off open on hold at every corner, clock slew on one pin, port-register skew at FF and slew on 32 pins. Flat timing missed hold at both corners on several hundred endpoints. This record covers a new stage that repairs these on the routed top without routing it all again (runs 16 and 17), and the cause of the gap between flat timing and the top's own timing.

Causes in run 15
----------------

Each miss was read in sessions of one corner on sign-off's database and parasitics, which gave sign-off's figures exactly (hold -39.6, -15.1 and -4.5 ps at FF, SS and TT):

================================================ ==================================================================================================================================================================================================================================================
miss                                             cause read from the paths
================================================ ==================================================================================================================================================================================================================================================
hold -39.6 ps at FF, u_registers/inject_slice[6] the data leg from u_axil.write_data[14] had three fewer hold buffers than its neighbours' (the ECO's hold repair stopped at its buffer limit); that leg has 693.9 ps of setup slack at SS, while the D pin has only 63.6 ps (the write-strobe leg)
hold -15.1 ps at SS, g_level1[2] out_data[0]     a short path inside the merge, captured 69 ps later behind the head clock gate; 228.7 ps of setup slack
hold -19.2 ps at FF, g_level1[3] out_data[156]   a scan input (SI) path between merges; 863.1 ps of setup slack
clock slew 62.9 ps at TT, strobe_seen            the ECO's split buffer of that leaf (BUFx4, LVT) drives 11 sinks over 20 fF
port skew 63.8 ps at FF, u_level3                the host output stage's leaf has four delay buffers (BUFx4, 15 ps each at FF, 25 ps at SS); it sits 64 ps after the mean at FF and 22 ps after it at SS
slew 0.414 ns at SS, broadcast_757_3/A           an HB1xp67 delay cell drives 84 um of the broadcast; 190 ps of hold slack at FF
slew 0.347 ns at SS on 16 pins in u_registers    the write strobe's HB4xp67 delay cell drives 16 loads (15 fF)
slew 0.329 ns at SS on 15 pins in g_level1[2]    the merge's select (AND2x4) drives 50 loads (51 fF)
================================================ ==================================================================================================================================================================================================================================================

The repair stage
----------------

The new stage ``joiner-repair`` (flow/joiner/repair.tcl) takes the swap stage's database and parasitics, and mends each miss with the smallest change:

* flavour changes, which keep the layout: the split buffer to SLVT (strobe_seen's clock slew at TT from 62.9 to 58.7 ps, read after the change with the same parasitics), the write strobe's delay cell from RVT to LVT (its slew at SS from 347 to 281 ps, and the hold through it at FF still +5.3 ps, where SLVT gave -2.0 ps);
* larger cells: the broadcast's HB1xp67 to BUFx4f, the merge's select to AND2x6;
* one of the four delay buffers of the host output stage's leaf taken out, and its loads joined to the buffer before it;
* a chain of delay cells (HB4xp67 and BUFx2) for each hold endpoint under 4 ps, on the latest pin of its path whose setup slack at SS takes the chain's largest delay and 30 ps more. The chain is counted with the cells' least delays at each corner (HB4xp67 36 ps at FF and 85 ps at SS, BUFx2 10.5 and 20 ps).

Only the new and resized cells are legalized, and only the nets at changed cells lose their wires. The same session then routes them over the wires that stay (``global_route -end_incremental`` and ``detailed_route``), places the fill and writes the finishing stage's input. It runs no extraction, which would drop the router's patches.

Runs 16 and 18: hold from the top's own timing
----------------------------------------------

The stage took its hold endpoints from its own timing of the top. It made 20 chains (29 new or resized cells, 55 nets routed again); the detailed route took 18 min 12 s at 14 threads and ended with 0 violations, and no antenna violation. Run 16's whole sign-off run was stopped after its timing checks, to free memory for run 17; each of those checks failed only on its own stale pending row. Run 18 ran the committed stage again on the same input, made the same 20 chains and wrote a database of the same size, and its whole sign-off run (``signoff run signoff/joiner.toml -j 12 --record``) ended::

   SIGNOFF FAIL joiner (not signed off): 26 passed; failed: slack, clocks, electrical
     fail pending/*: nothing fails under the pending row joiner:slack: remove the row

Slack, clocks and electrical failed only because their pending rows, which now match nothing, were still listed; those rows are removed. Run 19 ran sign-off again on the same database without them (``--out build/signoff_run19 --record``), which ended, DRC last, 2,611 s into the run::

   PASS  drc          3 of 3 items passed, 2611 s
   SIGNOFF PASS joiner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC deck ran on 443 of the die's 2,212 windows, as sign-off samples them, and sign-off set aside 316,174 markers in 17 rules that stock blocks break too. Run 19 is the top's first SIGNOFF PASS. Figures of sign-off's report, functional mode (shift mode is the same or better):

========================== ====================== ======================
check                      run 15                 run 18
========================== ====================== ======================
setup at SS / TT / FF (ps) +0.1 / not kept        +0.2 / +66.2 / +97.1  
hold at SS / TT / FF (ps)  -15.1 / -4.5 / -39.6   +2.9 / +15.6 / +4.2
clock slew at TT           62.9 ps on 1 pin       58.8 ps (at most 60)
port-register skew at FF   63.8 ps on 3           49.7 ps (at most 55.6)
slew at SS / FF            32 pins / 3 pins over  none over
routing, drc, lvs          pass                   pass
static IR drop             2.24%                  2.24%
cell area                  8,706.3 um2            8,708.2 um2
========================== ====================== ======================

An earlier version of this table gave +163.3 and +253.1 ps of setup at TT and FF for both runs; run 18's report reads +66.2 and +97.1 ps, and run 15's report is no longer kept.

The project's own checks on run 18's database pass: all 37 scan chains shift (``make scan-check-joiner scan_stage=6_final``), and the target run (``make target-run LEVEL=joiner target_stage=6_final``) reads channels of 12.0 um, 24.5% SLVT and port-register skew at SS of 25.8 ps for clk and 1.4 ps for aclk.

Hold across the hierarchy
-------------------------

Flat timing on runs 16 and 18 (both levels' netlists and parasitics, one corner a session) still missed hold on 593 endpoints at SS (-37.8 ps) and 864 at FF (-30.1 ps), every one a register of the first merge level (g_level1) behind a slice's output. For the worst, g_level1[2] spare_data[91] at SS, the two analyses read the launch side differently::

   top, through the slice's view:
     430.4 ^ u_slice_5/clk (joiner_slice)
   1019.5 ^ u_slice_5/out_data[91] (joiner_slice)       589.1
     208.9   slack (MET)

   flat, through the slice's netlist:
     670.0 ^ u_slice_5/u_output_buffer/gen_row[0].row_data[91]$_DFF_P_/CLK
     782.9 v u_slice_5/output1370/Y
    -37.8   slack (VIOLATED)

The slice's timing view (write_timing_model) carries one arc for each output, and its value is the longest path to that output. The top, and sign-off with it, times hold from a slice's outputs by that arc, up to 220 ps later than the shortest path inside the slice. Sign-off states that it times the top by the views as given and does not judge flat timing, so flat timing is the only check of these paths.

The 8 setup misses of flat timing at SS (-26.4 ps) were read on two paths, from scan_in[25] into slice 6 and from host_ready to a clock gate of u_level3. Both start at an input port whose budget counts from the mean clock arrival of the SDC (``at_mean_arrival``). Across the hierarchy that mean takes in the slices' registers, and its reference pin is a register in slice 0 at 782.4 ps, against the top's own mean of 711.7 ps, so the budget starts about 70 ps later than the top alone reads it. The other six were not read.

Run 17: hold chains from flat timing (failed)
---------------------------------------------

A second version of the stage took its hold endpoints from flat timing of the swapped top (its netlist, the swap stage's parasitics and each slice's netlist and parasitics, at FF and then at SS). It read 976 endpoints under 4 ps, made 972 chains (1,770 new or resized cells, 2,748 nets routed again), and legalized them without a failure. The detailed route stopped in its third iteration, twice::

   [INFO DRT-0199]   Number of violations = 634.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_level1\[2\].u_merge/u_buffer.out_data\[211\]$_DFF_P_/SE does not have access point

In the second try the signal nets of the 1,145 cells that abut the new ones were routed again as well (4,165 nets), and in the third each new cell kept one free site on each side. Both stopped on the same pin in the same iteration. In both, the session then removed that pin's net's wires and started the detailed route again, which read 14,258 violations at 60% of its first iteration in the second try and 26,611 after it in the third, so both were stopped. The pin's cause was not found. The stage went back to the version of run 16, and flat timing's hold misses stay open.

Top: hold across the hierarchy mended in the ECO stage
======================================================

Run 18 (record "Top: a repair stage on the routed top, and hold across the hierarchy") passed the top's whole sign-off in run 19, while the project's own flat timing still missed hold on 593 endpoints at SS (-37.8 ps) and 864 at FF (-30.1 ps), every one a register of the first merge level behind a slice's output. This record covers the cause of those misses and run 20, in which the ECO stage mends them.

Cause
-----

Two effects add up, and the top's own timing sees neither, since it times a slice's outputs by the view's single arc, the longest path.

Inside a slice, the shortest path to an output can start at a register whose clock arrives well before the top's register that takes it. On run 18's database at FF, flat timing read these clock arrivals (an own session of ``sta`` with the flat-timing script's loading, clock pins' latest rising arrivals)::

   slice 5 output registers         n= 1120 min   392.9 mean   485.3 max   500.5
   g_level1[2] spare registers      n=  281 min   502.7 mean   509.1 max   537.2

The worst path at FF launched at 423.0 ps from a row-0 output register of slice 5 and was captured at 512.8 ps.

The ECO stage then moved the capture later. It splits clock leaves whose far registers miss the clock slew limit, and one of its three splits (the far four sinks of ``clknet_leaf_2_clk``) put a BUFx4 ahead of the spare and head clock gates of ``g_level1[2]``. Flat timing of the worst path at SS, on the route stage's database (before the ECO) and on run 18's final database::

   before the ECO:
     538.6 ^ clkbuf_leaf_2_clk/Y (BUFx24_ASAP7_75t_L)
     603.9 ^ g_level1[2].u_merge/u_buffer.u_spare_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     747.3 ^ g_level1[2].u_merge/u_buffer.spare_data[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      30.4   slack (MET)

   run 18, final:
     538.9 ^ clkbuf_leaf_2_clk/Y (BUFx24_ASAP7_75t_L)
     612.5 ^ eco_clock_split_119947/Y (BUFx4_ASAP7_75t_L)
     683.6 ^ g_level1[2].u_merge/u_buffer.u_spare_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     828.2 ^ g_level1[2].u_merge/u_buffer.spare_data[91]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -37.8   slack (VIOLATED)

The ECO's own hold repair did not see this either: with the extracted parasitics alone, its session gave the split's new net no parasitics, and the registers behind the split moved by 21.8 ps at SS (clock arrival 747.3 to 769.1 ps) instead of 68.4 ps. With placement estimates made first, and the extracted parasitics read over them, the same split moved them by 68.4 ps, as the extracted result of run 18 showed (68.2 ps). Both readings come from own sessions on the route stage's database that repeat the ECO's first steps.

The ECO stage
-------------

The stage now:

- writes the routed top's netlist and extracted parasitics as its first step, and lists, by flat timing at FF and then at SS (``scripts/flat_holds.tcl``), every endpoint within 100 ps of a hold miss on a path out of a slice, and every endpoint under zero, with the setup slack at SS of each pin of the top's cells on the path;
- makes placement estimates before it reads the extracted parasitics, so that the nets that its edits make or change are timed by estimates;
- reads its own hold slack at each listed endpoint, through the first top pin of the listed path, at FF and at SS before its edits and again after its clock splits and repairs, and carries each listed slack over by that difference;
- puts a chain of delay cells (HB4xp67 and BUFx2, RVT) on the latest pin of the path whose setup slack at SS takes the chain's largest delay and 30 ps, where the carried slack is under 10 ps at either corner.

Run 20
------

Run 20 ran the committed ECO, threshold-swap, repair, finishing and GDS stages (``make joiner-files``) on the route stage's database of run 18's build, which the changes leave as it was. The ECO stage's steps were run one by one in this run (the hold lists, then the finishing step with the edits, then the flow's route stage), after earlier starts had stopped on faults in the new code (a port as an endpoint, a variable that the hook's procedures did not see) or had been stopped to change it, and the stage was then marked done (``STAGE_MARK=1``); the later stages ran under make.

- Hold list: at FF, 2,242 endpoints under 100 ps on paths out of a slice and 91 others under 0 ps; at SS, 1,639 and 1; 2,333 together.
- ECO: its own hold repair inserted 70 hold buffers, where a start of the stage without the placement estimates inserted 846 and stopped at its limit of 1% of the instances. It made 1,068 chains across the hierarchy, 2,707 cells, with no endpoint left for want of setup slack; 3,910 new or resized cells in all, legalized with at most 6.6 um of displacement. Global routing took 10 min 25 s; the flow's detailed route took 44 min 33 s at 14 threads (25,556 violations after its first iteration, 0 at its end, 28.5 GB at its peak).
- Threshold swaps: setup -57.6 ps in the stage's own session before the swaps; 46 cells faster, 9 slower, SLVT share 23.62%.
- Repair: the two slew misses that the ECO left (0.340 ns at SS at place9584/A and wire10699/A, each at the end of a wire of about 100 um) got a repeater half way along, since repair_design found them and changed nothing; ``u_registers/hold20018`` was gone and ``wire19949`` was already a BUFx6f, so both were left as the ECO made them; the split clock buffer went to SLVT, the merge select to AND2x6 and the host output leaf's delay buffer was taken out as before; 2 hold chains from the stage's own timing. 6 new or resized cells, 14 nets routed again, detailed route 19 min 42 s, 0 violations.

Run 20's whole sign-off run (``signoff run signoff/joiner.toml -j 12 --out build/signoff_run20 --record``) ended::

   FAIL  electrical   11 of 13 items passed, 288 s
           fail slew/func/SS: 1 pins over; worst repair_slew_123882/A 0.3276 ns (at most 0.32)
   SIGNOFF FAIL joiner (not signed off): 28 passed; failed: electrical

The repeater that the repair stage put half way along the wire from ``wire10700`` to ``wire10699`` halved the wire but left 0.3276 ns at its own input, so that net's slew comes mostly from its driver; it is listed in signoff/pending (``joiner:electrical``), and a larger driver or repeater is the next change. Every other check passed. Figures of sign-off's report, functional mode:

========================== ====================== ======================
check                      run 18                 run 20
========================== ====================== ======================
setup at SS / TT / FF (ps) +0.2 / +66.2 / +97.1   +0.2 / +65.5 / +96.5
hold at SS / TT / FF (ps)  +2.9 / +15.6 / +4.2    +16.1 / +13.8 / +5.3
clock slew at TT           58.8 ps (at most 60)   55.6 ps
port-register skew at FF   49.7 ps (at most 55.6) 43.4 ps
slew at SS / FF            none over              1 pin / none over
routing, drc, lvs          pass                   pass
static IR drop             2.24%                  2.25%
cell area                  8,708.2 um2            8,926.9 um2
placed cells               69,056                 71,947
power                      483.7 mW               484.0 mW
========================== ====================== ======================

Flat timing (``make flat-timing``) on run 20, against run 18:

====================== ========================= =========================
corner, check          run 18                    run 20
====================== ========================= =========================
SS setup               -26.4 ps on 8             -45.5 ps on 13
SS hold                -37.8 ps on 593           -21.3 ps on 10
FF setup               +97.1 ps                  +96.5 ps
FF hold                -30.1 ps on 864           -18.3 ps on 29
====================== ========================= =========================

Every hold miss that is left, at both corners, is a spare register of ``g_level1[3]`` behind the output buffer of slice 7. Each has two paths into its first merge gate: the hold list took its candidate pins from the worst path at FF before the ECO, which came in at the gate's B input, while the slice's path comes in at A1. The ECO put the chain on the B side (for ``spare_data[238]``: carried slacks -16.2 ps at FF and -9.7 ps at SS, three cells at ``g_level1[3].u_merge/_2490_/B``), which the slice's path does not pass::

     770.0 v u_slice_7/output1277/Y (BUFx2_ASAP7_75t_L)
     781.8 v g_level1[3].u_merge/_2491_/A1 (AO21x2_ASAP7_75t_SL)
     811.6 v g_level1[3].u_merge/u_buffer.spare_data[238]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -21.3   slack (VIOLATED)

The chain sites must therefore be pins that every listed path of an endpoint passes, at both corners; that is the next change. Of the 13 setup misses at SS, the 10 worst were read: 8 start at input ports, whose budget counts from a mean clock arrival that takes in the slices' registers (record "Top: a repair stage on the routed top, and hold across the hierarchy"), one runs from slice 5's output buffer to the head clock gate of ``g_level1[2]`` (-10.9 ps, -17.0 ps in run 18) and one from the crossbar into slice 7 (-6.4 ps, new); the other 3 were not read.

The project's own checks on run 20's database pass: all 37 scan chains shift (``make scan-check-joiner scan_stage=6_final``), and the target run (``make target-run LEVEL=joiner target_stage=6_final``) reads channels of 12.0 um, 23.6% SLVT and port-register skew at SS of 21.6 ps for clk and 1.5 ps for aclk.

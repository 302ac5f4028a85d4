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
Run 21
------

Run 20 left two faults, both read above: the chains of ``g_level1[3]``'s spare registers went on a merge gate's input that the slice's path does not pass, and the repair stage's slew repeater landed beside its load. Changes:

- Chain sites (``scripts/flat_holds.tcl``). For each listed endpoint, up to 50 distinct hold paths under the window are read at each corner, and of those that pass through a slice, only the pins of the top's cells that all of them pass, at both corners, are sites. Taking all paths instead (a first version, read on run 20's route stage only) left 2,000 of the 2,333 endpoints only their D pin, and 80 of them, all spares of ``g_level1[3]``, without the setup slack for a chain there: that merge takes slices 6 and 7, so both inputs of its first gate carry a slice's path. The list therefore also carries, for each endpoint, the first pin of the top's cells on each such path (a branch) with its setup slack at SS, and the ECO chains every branch where no common site takes the chain (for ``spare_data[64]``: D 94.1 ps, branches 429.4 and 398.3 ps). A pin that an earlier endpoint's chain already delays takes no second chain. Paths that start and end in the top are left to the top's own hold repair.
- Slew repeater (``flow/joiner/repair.tcl``). The repeater goes half way along the routed wire, found by walking the net's wire from the driver's end to the load's, not half way between the pins. On run 20's database the wire from ``wire10700`` ran 235.7 um round the bottom edge of slice 1, the pins' midpoint lay inside the slice, and the repeater was legalized beside its load (204.6, 128.3 um); the new point is 154.2, 60.8 um.
- Flat timing also reports its slacks between registers alone and the SDC's reference pins (``scripts/flat_timing.tcl``); the figures that decide are unchanged.

Run 21 is the release run, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 12 --record"``, in a clean clone of this repository, whose slice and top had been built up to the top's detailed route from an empty build folder by the same target before (commit fec31d6; the route stage's inputs have not changed since). Its top route stage repeated run 20's exactly: the hold lists at FF and SS read the same 2,242, 91, 1,639 and 1 endpoints. Two faults of the running, not of the flow, are recorded here. A first start of the ECO stage at commit 5f56652 (the common-site version above) was stopped by hand; its make process under the stage kept running, and its detailed route ran in the same folders until 22:19, 11 minutes alongside the route of the second start at 313de67, whose outputs overwrote it (the route log holds the lines of both). A hard link made to keep the route log's name then stopped the stage on its last ``mv``, after its detailed route had finished with 0 violations; the flow's fill and copy steps were run by hand, the stage was marked done (``STAGE_MARK=1``), and ``make signoff`` was started again from there.

- ECO: 2,333 endpoints listed; its own hold repair inserted 70 hold buffers; 681 chains across the hierarchy, 1,852 cells: 527 endpoints at a common site, 80 (all spares of ``g_level1[3]``) with a chain on each of their two branches, 6 branch pins that already had a chain, no endpoint left; 3,055 new or resized cells, at most 6.6 um of displacement. Detailed route 1 h 10 min at 14 threads, 25,978 violations after its first iteration, 0 at its end, 27.5 GB at its peak.
- Threshold swaps: 20 cells faster for setup, 50 slower for hold, SLVT share 23.86%; one setup path was left with no cell to swap.
- Repair: one slew miss (``wire10699/A``, 347.9 ps at SS), whose routed wire of 225.3 um got its repeater at 147.6, 59.8 um, below slice 1; the same named changes as in run 20; no hold chain; 3 new or resized cells, 8 nets routed again, detailed route 24 min 41 s, 0 violations. The stage's own timing before its changes read setup -6.0 ps at SS.

The pending rows were set from ``signoff run signoff/joiner.toml --only electrical,slack -j 6`` on run 21's database while the slice's sign-off ran, before the top's whole run started: electrical passed, so its row was removed, and setup missed at SS::

   FAIL  slack        29 of 30 items passed, 227 s
           fail setup/func/SS: -0.007877 ns (at least 0), u_slice_5/out_valid to g_level1[2].u_merge/u_buffer.u_head_gate.u_icg/ENA; 5 of 17890 endpoints miss, by 0.02036 ns in all

The worst path runs from slice 5's ``out_valid`` through three BUFx5 repeaters to the enable of ``g_level1[2]``'s head clock gate, whose clock comes through the ECO's clock-slew split buffer (a BUFx4 with 128 ps of slew at the gate's clock pin, so the gate's setup time is 96.1 ps); the other four start at input ports (``plane_valid[0]``, ``[1]``, ``[3]`` and ``scan_in[25]``) and miss by 1.0 to 5.6 ps. This is listed as ``joiner:slack``. In run 20 the same path read +11.3 ps in an own session with sign-off's inputs at SS.

The release target's sign-off runs ended::

   SIGNOFF PASS slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  slack        29 of 30 items passed, 356 s
   PASS  drc          3 of 3 items passed, 2304 s
   SIGNOFF OPEN joiner (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check of the top but slack passed, electrical too. Figures of sign-off's report, functional mode:

========================== ====================== ====================== ======================
check                      run 18                 run 20                 run 21
========================== ====================== ====================== ======================
setup at SS / TT / FF (ps) +0.2 / +66.2 / +97.1   +0.2 / +65.5 / +96.5   -7.9 / +66.9 / +97.6
hold at SS / TT / FF (ps)  +2.9 / +15.6 / +4.2    +16.1 / +13.8 / +5.3   +4.8 / +15.0 / +5.8
clock slew at TT           58.8 ps (at most 60)   55.6 ps                59.9 ps
port-register skew at FF   49.7 ps (at most 55.6) 43.4 ps                43.8 ps
slew at SS / FF            none over              1 pin / none over      none over
routing, drc, lvs          pass                   pass                   pass
static IR drop             2.24%                  2.25%                  2.25%
cell area                  8,708.2 um2            8,926.9 um2            8,864.0 um2
placed cells               69,056                 71,947                 71,089
power                      483.7 mW               484.0 mW               483.9 mW
========================== ====================== ====================== ======================

The clock slew at TT, 59.9 ps against 60, has 0.1 ps left.

Flat timing (``make flat-run`` for each corner on run 21's final netlists and parasitics, in the release clone, ahead of the release target's own flat-timing step):

====================== ========================= ========================= =========================
corner, check          run 18                    run 20                    run 21
====================== ========================= ========================= =========================
SS setup               -26.4 ps on 8             -45.5 ps on 13            -54.8 ps on 23
SS setup, registers    not read                  -10.9 ps on 3             -30.0 ps on 9
SS hold                -37.8 ps on 593           -21.3 ps on 10            -26.7 ps on 146
FF setup               +97.1 ps                  +96.5 ps                  +97.6 ps
FF hold                -30.1 ps on 864           -18.3 ps on 29            -27.5 ps on 293
====================== ========================= ========================= =========================

Flat hold is worse than in run 20. The spares of ``g_level1[3]`` are no longer among the misses read; the new misses are first-merge output registers of ``g_level1[2]`` and ``g_level1[3]`` behind slices 4 and 6. ``g_level1[2].u_merge/u_buffer.out_data[162]`` was listed at -1.4 ps at FF and +40.5 ps at SS, got no chain (no line for it in the ECO's log), and reads -26.7 ps at SS after it, with its capture clock at 831.9 ps::

     778.1 v u_slice_4/output1193/Y (BUFx2_ASAP7_75t_L)
     778.4 v g_level1[2].u_merge/_3003_/B (OA21x2_ASAP7_75t_L)
     820.7 v g_level1[2].u_merge/u_buffer.out_data[162]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -26.7   slack (VIOLATED)

Its only common site was its D pin, and the ECO carried the listed slack over through the earliest site, so through the D pin it read the top's own worst hold path to that register rather than the slice's path. The likely cause, not yet confirmed from the ECO session's own slacks, is that this other path had been mended by the ECO's own hold repair while the clock splits moved the capture of the slice's path. The ECO now carries each listed slack over by the least change through any branch (commit after run 21, not yet run).

Flat setup between registers (-30.0 ps) is the same path as the top's worst. On run 20's database at SS, the path reached the output of the first repeater after the slice (``g_level1[2].u_merge/place9406``) 22.4 ps later flat than in the top's own timing (1,071.4 against 1,049.0 ps): 8.4 ps at the slice's output (1,002.5 ps at slice 5's output buffer flat, 994.1 ps at the view's pin) and 13.9 ps more in the repeater, whose input slew is slower flat. The view's arcs thus read this output early for setup by about 20 ps; the cause inside the view was not read.

The release target then ran the project's own checks on run 21's databases and ended with an error, on two items only: the top's sign-off (OPEN) and ``flat-timing`` (the misses above). All 37 scan chains of the top shift (``scan shift: 37 passed, 0 failed``), the four-state check and every bad case (scan cut, four-state, targets, flat timing without a slice's parasitics, floorplan) behave as they must, and the target run reads an SLVT share of 23.8% (16,953 of 71,089 cells), channels of 12.0 um and port-register skew at SS of 20.6 ps for clk and 1.5 ps for aclk.

Run 22
------

Run 21 left setup at SS 7.9 ps short on five endpoints and flat hold worse than run 20. Changes, each read on run 21's databases first:

- Hold across the hierarchy (``flow/joiner/eco.tcl``, commit 3b6630b): each listed slack is carried over by the least change of the top's own hold slack through any branch of the slice's paths, not through the earliest common site.
- Buffer trees (``flow/joiner/eco.tcl``). The worst path of run 21 took slice 5's ``out_valid`` through four buffers to the enable logic of ``g_level1[2]``'s head clock gate, three of them in series, each driving 53 to 65 loads (362 ps at SS). A load on a setup path under 20 ps that sits behind two or more buffers in series of one tree now gets a BUFx4 of its own on the tree's first buffer, where the buffers that it passes by take 50 ps more than 2 ps for each um of the new wire. On run 21's sign-off database, in an own session at SS, the move took that path from -7.9 to +337.6 ps (the new net unextracted). The paths are read before the clock-slew splits, since after them the gate's path read over 20 ps on placement estimates and was not taken, and the moves are made after the splits, since ``insert_buffer`` after the network edits stopped on EST-0104 (inconsistent parasitics state).
- A stronger clock-slew split was tried first, in the same session: a BUFx12f in place of the BUFx4 took the gate's clock slew at SS from 138 to 65 ps, but its earlier clock made the path worse (-32.2 ps against -7.9 ps; BUFx8 -20.4 ps). The BUFx4 stays.
- The ECO's own hold repair keeps 20 ps of setup slack. In run 21 it put delay cells (``hold20070`` and others) on ``plane_valid`` paths that then missed setup by 1.0 to 5.6 ps with 42 ps or more of hold slack left at FF.
- Threshold swaps (``flow/joiner/vt_swap.tcl``). The stage found cells by odb's ``findInst`` with the timer's name, which keeps the brackets of generate blocks unescaped, so it had never swapped a cell of the merge tree or the plane ports ("no cell left to swap" on a path of R cells). It now finds them through the timer. It also read the parasitics again only once, so its later rounds timed nets without wires (-1,457 ps after run 21's swaps); it now reads them after every round. Its setup margin is 15 ps, and 35 ps on paths from input ports: with both corners loaded its session counts input delays from an earlier clock arrival than a session of one corner, and read ``plane_valid[0]``'s path at +15.7 ps where a session of SS alone read -0.9 ps.
- The stage runner no longer runs a stage or writes its stamp under ``make -n``. Make runs a recipe line that calls make even then, and a dry run of ``joiner-files`` had marked the ECO, threshold and repair stages of this build as done.

Run 22 ran ``make joiner-files NUM_CORES=8`` in the release clone of run 21, from the ECO stage on (its route stage's inputs have not changed). Five starts stopped before the last: on the stamps of the dry run (stopped at once), on the gate's path not taken (after the hold lists), on EST-0104, in the repair stage after the ECO had finished (to mend the swap stage's name lookup), and on a crash of the swap stage (signal 11 in ``getProperty``, since a second path search frees the paths of the first; each list is now read whole before the next search). The ECO stage of commit 369d93a and the swap, repair, finishing and GDS stages of commit aaa9053 made the database.

- ECO: 2,333 endpoints listed; 4 loads moved to the first buffer of their tree (among them ``g_level1[2].u_merge/_4108_/C``, listed at -8.2 ps; 8 others left on their trees, 7 of them routes of 358 to 810 um such as ``u_slice_7/scan_in[2]``, and ``g_level2[1].u_merge/_4099_/A`` at 68.6 um, 10 ps short of the rule); its own hold repair inserted 70 hold buffers; 1,168 chains across the hierarchy, 2,972 cells (961 endpoints at a common site, 131 with a chain on each branch, 55 branch pins that already had one), no endpoint left; 4,175 new or resized cells, at most 6.6 um of displacement. The session took 15 min 37 s, its detailed route 44 min at 14 threads (25,668 violations after the first iteration, 0 at the end, 27.8 GB at its peak).
- Threshold swaps: before them setup -66.2 ps at SS (``u_slice_7/scan_in[2]``); 83 cells faster in three rounds, 200 slower for hold; after them setup +16.9 ps and hold +2.9 ps in the stage's own timing; SLVT share 23.49%.
- Repair: one hold chain (``g_plane[0].u_port.spare_data[216]``, 2.9 ps), one delay buffer taken out of a clock leaf, 4 new or resized cells, 10 nets routed again, 0 violations.

The pending rows were set from ``signoff run signoff/joiner.toml --only slack,electrical,clocks -j 8`` on run 22's database before its whole run. Setup passed (+1.1 ps at SS, hold +6.4 ps), so the row ``joiner:slack`` was removed; electrical and clocks passed.

Flat timing (``make flat-run`` for each corner on run 22's final netlists and parasitics):

====================== ========================= ========================= =========================
corner, check          run 20                    run 21                    run 22
====================== ========================= ========================= =========================
SS setup               -45.5 ps on 13            -54.8 ps on 23            -49.9 ps on 6
SS setup, registers    -10.9 ps on 3             -30.0 ps on 9             none under 0
SS hold                -21.3 ps on 10            -26.7 ps on 146           +10.7 ps
FF setup               +96.5 ps                  +97.6 ps                  +100.0 ps
FF hold                -18.3 ps on 29            -27.5 ps on 293           -0.2 ps on 1
====================== ========================= ========================= =========================

Every flat setup miss at SS starts at an input port: ``scan_in[30]`` into slice 7 (-49.9 ps), ``plane_valid[0]`` to its port register (-18.4 ps) and head clock gate (-13.0 ps), and ``scan_in[27]``, ``[25]`` and ``[24]`` into slice 6. The input delays count from the SDC's mean clock arrival, and flat timing takes that mean over the slices' registers too (reference ``u_slice_0/u_lane_6/cancel_3``), while the top's sign-off takes the top's registers and passes these paths. The one flat hold miss is ``g_level1[3].u_merge/u_buffer.spare_data[226]`` at FF, behind slice 6 (-0.2 ps).

The project's own checks on run 22's database: all 37 scan chains of the top shift (``scan shift: 37 passed, 0 failed``, and the cut chain fails as it must), and the target run reads an SLVT share of 23.5% (16,952 of 72,210 cells), channels of 12.0 um and port-register skew at SS of 25.4 ps for clk and 1.5 ps for aclk. The four-state and floorplan checks were not run again on this database. The ECO's new message for the tree moves shares its number (FLW-1039) with the swap stage's count of applied swaps.

The top's whole sign-off run on run 22's database (``signoff run signoff/joiner.toml -j 12 --out build/signoff_run22 --record``, in the release clone at commit 0b1be0f) ended::

   PASS  slack        30 of 30 items passed, 373 s
   PASS  drc          3 of 3 items passed, 2476 s
   SIGNOFF PASS joiner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures of sign-off's report, functional mode:

========================== ====================== ====================== ======================
check                      run 20                 run 21                 run 22
========================== ====================== ====================== ======================
setup at SS / TT / FF (ps) +0.2 / +65.5 / +96.5   -7.9 / +66.9 / +97.6   +1.1 / +71.0 / +100.0
hold at SS / TT / FF (ps)  +16.1 / +13.8 / +5.3   +4.8 / +15.0 / +5.8    +10.7 / +15.3 / +6.4
clock slew at TT           55.6 ps                59.9 ps                55.8 ps
port-register skew         43.4 ps                43.8 ps                47.1 ps
routing, drc, lvs          pass                   pass                   pass
static IR drop             2.25%                  2.25%                  2.24%
cell area                  8,926.9 um2            8,864.0 um2            8,945.9 um2
placed cells               71,947                 71,089                 72,210
power                      484.0 mW               483.9 mW               484.0 mW
========================== ====================== ====================== ======================

Setup at SS passes by 1.1 ps. The slice was not run again: its database is run 21's, which passed (SIGNOFF PASS). This run is not a release run: the database was built in the release clone by ``make joiner-files`` from the ECO stage on, with the five stopped starts above, not by ``make signoff`` from an empty build folder; the four-state, floorplan and flat-timing bad-case checks of the release target were not run on it.

Joiner integration
==================

The joiner is delivered as one hardened block, the top `joiner` (787.104 by 270.540 um), which contains eight hardened slices `joiner_slice` (85.104 by 167.940 um each) in a row. The chip places the top as a macro, feeds its supply from bumps on its M9 straps, and times it through its Liberty views or flat through its netlist and parasitics. The slice's views are delivered as well, because flat timing reads the slice's netlist and parasitics at each of its eight instances. The ports and registers are specified in the interface specification (Joiner interface), and the behaviour behind them in the plan (Cross-plane reduction joiner).

Clocks
------

=========== ======= ============ ======== ========= ============ =========================================
clock       port    pin          func     shift     uncertainty  domain
=========== ======= ============ ======== ========= ============ =========================================
`clk`       `clk`   south, M5    1.111 ns 10 ns     35 / 8 ps    planes, slices, egress, registers
`aclk`      `aclk`  west, M4     2.222 ns 10 ns     35 / 8 ps    AXI4-Lite slave only
=========== ======= ============ ======== ========= ============ =========================================

The uncertainty is given as setup / hold. `clk` and `aclk` must come from one source, with every rising edge of `aclk` on a rising edge of `clk` at the block's pins. The block times the two clocks as one domain and has no synchronizer between them, so any skew between the two pins that the chip adds is covered only by the uncertainty above. In shift mode both clocks run at the same period with aligned edges.

The top balances three groups of registers by delay buffers at their roots: its own `clk` registers, the slices' registers and its `aclk` registers. The insertion delays below are the clock-tree-path arcs of the Liberty views, from the earliest to the latest clock pin of each clock, without derates. At SS the top's earliest `clk` pin is the clock pin of slice 5, which the model counts without the tree inside the slice, and its latest is a register of the first egress merge level.

========= ================== ================== ==================
corner    top, `clk` (ps)    top, `aclk` (ps)   slice, `clk` (ps)
========= ================== ================== ==================
SS        406.0 to 770.4     678.0 to 694.6     210.7 to 301.1
TT        311.4 to 596.1     502.5 to 514.9     164.2 to 231.9
FF        390.0 to 512.7     397.4 to 407.6     138.2 to 195.3
========= ================== ================== ==================

Ports and budgets
-----------------

Each budget is the part of the period that the logic outside the block may take. Input delays and output delays count from the clock pin of the register nearest the mean clock arrival of the level's own registers (the slices' registers are not counted at the top). The SDCs find that register with `at_mean_arrival`, which they source from the sign-off tool, and the hand-off SDCs name it. Every minimum delay is 0, so the block's hold checks allow an input to change at the reference clock edge itself. Every input is timed as driven by a `BUFx2_ASAP7_75t_R`, and every output with a load of 10 fF.

The top's pins and budgets in mode `func` are listed below.

=========================== ============= ======= ========== ===========
ports                       pin           clock   input (ns) output (ns)
=========================== ============= ======= ========== ===========
`clk`                       south, M5
`rst_n`                     south, M5     `clk`   0.500
`plane_*` inputs            south, M5     `clk`   0.500
`plane_ready`               south, M5     `clk`              0.555
`host_*` outputs            north, M5     `clk`              0.445
`host_ready`                north, M5     `clk`   0.390
`aclk`                      west, M4
`aresetn`, `axil_*`         west, M4      `aclk`  1.000      1.000
`scan_en`                   west, M4
`scan_*` bits 0 to 35       west, M4      `clk`   0.100      0.100
`scan_*` bit 36             west, M4      `aclk`  0.100      0.100
=========================== ============= ======= ========== ===========

`scan_en` is held by case analysis in each mode and has no budget. In mode `shift` the scan ports have 4.000 ns each way, and every other port keeps its `func` budget.

The slice's pins and budgets in mode `func` are listed below. All slice ports are on `clk`. The slice's side and the top's side of each crossing add up to the period less the uncertainty and the setup time.

=========================== ============= ========== ===========
ports                       pin           input (ns) output (ns)
=========================== ============= ========== ===========
`clk`                       south, M5
`in_*` inputs               south, M5     0.650
`in_credit`                 south, M5                0.450
`out_*` outputs             north, M5                0.450
`out_ready`                 north, M5     0.450
`rst_n`, `cfg_*`            west, M4      0.650
`sts_*`                     west, M4                 0.450
`scan_en`                   west, M4
`scan_in`, `scan_out`       west, M4      0.650      0.450
=========================== ============= ========== ===========

In mode `shift` the slice's scan ports have 4.000 ns each way.

The hand-off SDCs are written with the SS and FF corners loaded, and name the following reference registers. Sign-off loads one corner a session and may take another register near the mean at each corner.

====== ====== ====== ================================================
level  mode   clock  reference register (clock pin)
====== ====== ====== ================================================
top    func   `clk`  `g_level2[0].u_merge/u_buffer.out_data[79]$_DFF_P_`
top    func   `aclk` `u_axil.write_data[5]$_DFFE_PP_`
top    shift  `clk`  `u_crossbar/grant_plane[0]$_DFF_P_`
top    shift  `aclk` `u_axil.write_data[5]$_DFFE_PP_`
slice  func   `clk`  `u_window/gen_entry[6].entry_data[52]$_DFF_P_`
slice  shift  `clk`  `stage_mask[13]$_DFFE_PP_`
====== ====== ====== ================================================

Resets
------

Both resets are synchronous and active low, and no register has an asynchronous reset. Both clocks must therefore run while a reset is asserted. `rst_n` resets the `clk` domain and `aresetn` the `aclk` domain, and either can be asserted alone.

`rst_n` is registered at its pin and drives the reset sequencer, which orders the `clk` domain as follows.

#. One cycle after the pin register sees reset, `plane_ready` falls and the AXI4-Lite slave stops accepting transfers.
#. At least two cycles later the crossbar, credit counters, egress and registers enter reset, and the slices follow within two cycles.
#. The internal resets stay asserted for at least 8 cycles after the pin register releases, however short the pulse on `rst_n`.
#. The crossbar, credit counters, egress and registers are released first, the slices at least four cycles later, and `plane_ready` and the AXI4-Lite slave at least four cycles after the slices.

A pulse of one `clk` cycle on `rst_n` is therefore a complete reset. `rst_n` alone clears the data path, the configuration and the status, and leaves the AXI4-Lite slave's state. `aresetn` alone returns the AXI4-Lite slave to idle and leaves the rest of the block untouched.

Scan
----

The block has two modes. In `func`, `scan_en` is 0 and both clocks run at their periods. In `shift`, `scan_en` is 1 for the whole test and both clocks run at 10 ns. There is no separate capture mode. `scan_en` also enables the clock gates, so every register shifts.

The top has 37 chains, each between its own `scan_in` and `scan_out` bit on the west edge. Bits 4s to 4s+3 pass through the four chains of slice s, bits 32 to 35 are the top's `clk` chains, and bit 36 is its `aclk` chain. The ASAP7 scan flop has only an inverted output, so some chains invert the stream between `scan_in` and `scan_out`.

================ ======= ============== =========
scan bit         clock   flops          inverting
================ ======= ============== =========
4s, 4s+1         `clk`   1,622          no
4s+2, 4s+3       `clk`   1,621          yes
32               `clk`   1,922          no
33 to 35         `clk`   1,921          yes
36               `aclk`  78             no
================ ======= ============== =========

The lengths are those of the first revision's final databases, from the chain list that each level writes when its chains are stitched (scan_chains.tsv). `make scan-check` shifts a stream through every chain of both levels.

Supply
------

The slice routes M1 to M6, and its supply pins (VDD, VSS) are its M6 straps. The top routes signals on M1 to M7 and joins the slices' M6 straps with M7 straps, 5.4 um apart on each rail over the slices and 10.8 um apart in the strips. M8 and M9 carry supply only, at 2 um wide, with M8 straps 10.8 um and M9 straps 21.6 um apart on each rail. The top's supply pins are its M9 straps.

The top is fed at C4 bumps on every other M9 strap of each rail, 43.2 um apart in x and 50 um apart in y. VDD bumps lie on rows at 25 um and every 50 um above it, and VSS bumps on the rows between them, 90 bumps for each rail. `make joiner-bumps` (scripts/bumps.py) writes the bumps from the top's floorplan as sign-off's power sources (signoff/joiner_bumps.toml), each as the 16 um of strap under its pad.

The static IR drop limit is 3% on each rail. It is shared as 2.5% at the top and 0.5% in the slice, with 3 mW for each register-file macro in the slice's analysis.

============================= ========== ==================================
item                          limit      first revision
============================= ========== ==================================
IR drop, slice                0.5%       VDD 0.452%, VSS 0.445%
IR drop, top                  2.5%       worst rail 2.24%
power, top (sign-off, TT)                484 mW, of which 427 mW in the slices
============================= ========== ==================================

Views
-----

`make handoff` writes the views of both levels into build/handoff/slice and build/handoff/joiner. Each level runs only when the content of its inputs has changed, and the target fails when a view is missing or empty, or when a Liberty file is not its own corner's. `make signoff` runs it after the sign-off runs. The corners are SS (`slow`), TT (`typical`) and FF (`fast`), and the modes are `func` and `shift`.

===================== ============================ ==========================================================
file                  content                      written by
===================== ============================ ==========================================================
NAME.gds              layout                       the flow's GDS step (the top's has the slices merged in)
NAME.lef              abstract                     `write_abstract_lef -bloat_occupied_layers`
NAME.v                netlist                      the flow's final report, without physical-only cells
NAME_CORNER.lib       timing model                 `write_timing_model`, one corner a session
NAME_CORNER.spef      parasitics                   the flow's final report (OpenRCX)
NAME_MODE.sdc         constraints                  `write_sdc` after the project's SDC is read
===================== ============================ ==========================================================

NAME is `joiner` or `joiner_slice`. Each Liberty view is written in an OpenROAD session of its own with only its corner loaded, because a session with several corners loaded can give the fast view the slow corner's clock-to-output. The top's view is timed through the slices' views of the same corner. The views are written from the `func` SDC without `set_driving_cell`, because `write_timing_model` counts the port's driver into every arc. The slice's LEF and Liberty are the ones that `make slice-views` writes for the top's own flow. ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same parasitics. Sign-off adds via resistance to its own extraction, so its parasitics differ slightly from these. The hand-off SDCs name the reference registers, so they can be read without the sign-off tool's SDC procedures.

A timing model gives each output the arc of its longest path only. A register outside the block that takes a joiner output therefore reads its hold slack late from the Liberty view (the plan, Cross-plane reduction joiner, section Floorplan, gives up to 220 ps at the slice's outputs), and its hold must be timed flat, with the netlist and SPEF.

The views of the first revision's final databases were written twice with 2 threads, on a machine shared with other runs. The GDS, netlist, SPEF and the slice's LEF and Liberty are copies, which take under a second.

========== =============================== ============== ==============
level      view                            time (2 runs)  peak memory
========== =============================== ============== ==============
top        Liberty SS, with LEF            50 s, 65 s     2.0 GB
top        Liberty TT, with LEF            46 s, 63 s     2.0 GB
top        Liberty FF, with LEF            47 s, 71 s     2.0 GB
top        SDC `func`                      70 s, 82 s     2.3 GB
top        SDC `shift`                     81 s, 73 s     2.2 GB
slice      SDC `func`                      62 s, 55 s     1.6 GB
slice      SDC `shift`                     51 s, 46 s     1.5 GB
========== =============================== ============== ==============

The top has 72,210 placed cells and the eight slice instances. The make variables below point the target at other databases, so that the second revision writes its views with it.

======================= ====================================== =================================================
variable                default                                meaning
======================= ====================================== =================================================
HANDOFF_DIR             build/handoff                          output folder, one subfolder for each level
HANDOFF_SLICE_ODB       the slice's results/.../6_final.odb    slice database, with its .gds, .v and .spef beside it
HANDOFF_JOINER_ODB      the top's results/.../6_final.odb      top database, with its .gds, .v and .spef beside it
HANDOFF_SLICE_VIEWS     build/slice/views                      the slice's LEF and Liberty, read by the top's views
HANDOFF_SLICE_SDC       constraints/slice                      the slice's mode constraints, with _func.sdc and _shift.sdc appended
HANDOFF_JOINER_SDC      constraints/joiner                     the top's mode constraints, with _func.sdc and _shift.sdc appended
======================= ====================================== =================================================

Estimates
---------

The register file `fakeregfile_128x64` has a typical Liberty view only. Its cells carry a 10% derate, early and late, at every corner, twice the 5% of the other cells. Every figure that depends on timing through the macros is an estimate: the slice's timing at SS and FF, its Liberty views at those corners, and the top's views and timing through them.

Flat timing across the hierarchy passes in both modes at SS and FF, with the figures given in the README's table of targets. It times through the slices' macros, so these figures are estimates too.

Second revision
---------------

The second revision keeps the top's ports, budgets, outline, pins and views. It changes the following.

=========== ========================================================================
level       change
=========== ========================================================================
slice       new output `sts_replay` on the west edge (M4), in the place reserved for it, a one-cycle pulse with an output budget of 0.650 ns in mode `func` and 0.450 ns in mode `shift`
top         STATUS bit 4 `replay` (W1C), sticky in the `clk` domain, set by any slice's `sts_replay`, cleared by `rst_n` and kept by `aresetn`
top         ID reads 0x4A520002 (revision field 2)
=========== ========================================================================

The change is made in spare cells, so the clock trees, macros and pins stay as they are, except for the new slice pin, which stays inside the top. The second revision's views are written by the same target, with the variables above naming its databases, its slice views, its mode constraints and its own folder. `make handoff-eco` does this for the second revision's slice, with the constraints `constraints/slice_eco_func.sdc` and `slice_eco_shift.sdc`, which add the budget of `sts_replay`, and writes to build/handoff_eco/slice. The second revision's top has no database yet, so it has no views.

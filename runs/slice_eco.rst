Slice: the second revision as a physical ECO
============================================

The second revision's slice logic (the replay drop at the check stage and at the bypass, the write enable that a replayed bypass clears, and the `sts_replay` register and output) was built as netlist edits on the first revision's final slice database, by the new stage ``make slice-eco`` (flow/slice/eco_rev2.tcl). The start is the database of the record "Slice rebuilt with buffered scan outputs: SIGNOFF PASS", byte for byte as the release build left it. The stage takes 20 spare cells and 7 new cells, moves no cell of the start, and routes only the 60 nets whose pins changed.

Runs: ``make slice-eco slice-eco-report ECO_SLICE_CORES=4 NUM_CORES=1`` (edits and route 6 min on 4 threads, final report 2 min, GDS merge, views and synthesis of the patched RTL on one thread each, 12 min in all), ``make eco-count ECO_COUNT_LEVEL=slice ECO_COUNT_BEFORE=build/slice/final.odb ECO_COUNT_AFTER=build/slice_eco/final.odb``, ``make report-run LEVEL=slice STAGE=final`` for the first revision's figures, ``signoff run signoff/slice_eco.toml -j 4 --out build/so_slice_eco`` (33 min), and the same run again (30 min) after the change of [frozen] below.

The netlist change
------------------

The final netlist keeps the RTL's names at the check stage's ports and registers, so the edits read existing nets: the stored mask after correction (the four AOI21 outputs that feed `check_mask`), the plane register and its inverse, the slot state decodes, the registered tag compares, eviction, `check_valid`, the buffered `do_open`, `do_fold`, `bypass` and its inverse, `bypass_plane`, `stage_mask` of stage 4, `stage_error[4]`, the inverse of `stage_leaves[4]`, the registered `hold` and `stage_valid[4]`, and the operation-take term of stage 1.

============================= ====================================================================== ==============================
change                        cells                                                                  cells rewired
============================= ====================================================================== ==============================
replay at the check stage     spares: 2 AO22, OR2, OAI21 (mask at the plane), AND2, OR2, NAND2, NOR2  -
enter without a replayed fold spares: NAND2, AND2                                                     `u_check/_1903_` (A1)
late without a replay         spare NOR2                                                              `_3533_` (A)
replay at the bypass          new: 2 INVx2, 2 AOI22, OAI22, NOR2x2 (SLVT)                             8 AO22 of `operand_entry` (A1)
stage 1 error bit             new NAND2, spares: NOR2, OR2                                            `_3585_` (B)
write enable                  spares: NAND2, AND2                                                     `_2614_` (Y)
`sts_replay`                  spares: NAND2, OR2, NAND2, the scan flop `spare_56`, INV                -
============================= ====================================================================== ==============================

The spare flop keeps its clock leaf (`clknet_leaf_37_clk_regs`), its SE and its place in scan chain; its QN still feeds the next flop's SI and now also the INV that drives the port. The port is an M4 pin of the same size as its neighbours, at the floorplan's `reserved_west_pin_y` (0.000, 64.956 um).

The replay compare at the bypass was first built from spares too. They stand 35 um from the operand entry select, and the path from `bypass_plane` through them to the 256-bit operand select missed setup at SS by 227.8 ps (257 endpoints, `lane_beat[*]`). Seven new cells beside the entry select, placed into the room of the filler cells within 3 um (155 taken out, 150 put back), brought those paths to +26.1 ps. A second miss of 8.7 ps at `check_bypass_held` came from spare wires on the check stage's longest path (`u_check/_0553_` and `check_restart`); the state and open terms now come from decodes and a buffered copy off that path.

Routing
-------

A detailed route of the whole slice in the ECO's session took every net again and reached 13.5 GB at half of its first pass, so it was stopped. The stage now holds every other routed net (45,993) as a special net whose wires are fixed shapes, detaches its own wire for the route and attaches it again after, and checks that each held wire is unchanged. The first revision's access points are removed ahead of the route, since the router's write-back stopped with signal 11 on them. Tool lines::

    [INFO FLW-1107] 60 nets routed again: ...
    [INFO FLW-1109] 45993 nets held
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:16:29, elapsed time = 00:04:33, memory = 6391.73 (MB), peak = 7076.13 (MB)
    [INFO ANT-0002] Found 0 net violations.
    PASS  eco cells 27 of at most 200

Result
------

====================================== ================= =================
figure                                 first revision    second revision
====================================== ================= =================
setup slack at SS (sign-off)           +27.1 ps          +24.1 ps
hold slack at FF (sign-off)            +5.4 ps           +3.5 ps
cell area (sign-off)                   6,533.5 um2       6,534.2 um2
wire (sign-off)                        257,640 um        258,910 um
power, workload at TT (sign-off)       53.4 mW           53.4 mW
setup slack at SS (flow report)        +27.8 ps          +24.1 ps
hold slack at SS (flow report)         +22.1 ps          +19.4 ps
setup slack at FF (flow report)        +212.4 ps         +210.3 ps
hold slack at FF (flow report)         +3.7 ps           +3.5 ps
slice insertion delay, slow min / max  210.7 / 301.1 ps  213.5 / 303.9 ps
cells added, moved, spares used        -                 7, 0, 20
router violations                      0                 0
====================================== ================= =================

The flow report times the first revision with its own constraints and the second with constraints/slice_eco_func.sdc, which adds the output budget of `sts_replay` (650 ps taken by the top).

The first revision's sign-off figures are those of the record "Slice rebuilt with buffered scan outputs: SIGNOFF PASS".

Sign-off
--------

The last run ended ``SIGNOFF FAIL slice_eco (not signed off): 24 passed; failed: gatesim, equiv, routing, drc, record``. The first had failed frozen as well, and every other result was the same in both.

========== ====== ==========================================================================================
check      result what it read
========== ====== ==========================================================================================
rtl        PASS   the ECO's netlist against the patched RTL; 245 of 20,482 compare points (the side
                  macro's write data) rest on 20,000 random cycles, the rest are proved
equiv      ERROR  the ECO's netlist against the synthesis of the patched RTL: 8 of 6,486 registers undecided
                  (`u_check.stage_data[114]`, `[130]`, `[134]`, `[136]`, `[178]` and 3 more), all behind the
                  data words' correction, which the ECO does not touch; every other register is proved
frozen     PASS   6 of 6, with only `sts_replay` excepted; in the first run [frozen] also listed the 27
                  taken and new cells, which move nothing that it keeps, and failed on them
routing    FAIL   22 corner-spacing markers (M2 2, M3 20), each between a net that the ECO routed and a
                  held net, for example `_1113_` and `_1361_` at (13.889, 46.503) um
drc        FAIL   3 M3.S.6 corner-to-corner markers in the 36 of 153 windows that the deck ran on, at the
                  routing check's places (58.71, 65.13), (39.77, 64.83) and (48.77, 71.18) um
gatesim    FAIL   test=registers fails on the synthesized and on the final netlist alike, from every start:
                  LATE_COUNT 41 where the bench expects 43; the other runs pass
record     ERROR  runs/signoff.csv has no row for slice_eco, since the run was not made with --record
lvs        PASS   metal and vias traced to the cells' pins (the kit has no device deck)
slack      PASS   setup +24.1 ps at SS, hold +3.5 ps at FF, 27,390 endpoints
others     PASS   placement, grid, size, structure, crossings, design, parasitics, electrical, corners,
                  exceptions, constrained, clocks, sdc, macros, power, ir, bench, coverage, mutants, goals
========== ====== ==========================================================================================

The router in the ECO's session reported no violation, so it does not see corner spacing between its new wires and the held nets' fixed shapes. A variant outside the committed stage left the other nets as ordinary routed nets, only without their guides: the router then took them all into its first pass again and reached 9.2 GB at 10% of it, so it was stopped. The flow's own route stage, which routes every net, left none in the first revision, but it took 16 GB on 8 threads there, and the ECO's first attempt at a whole route reached 13.5 GB. The gate-level miss of the registers run comes with the synthesized netlist of the patched RTL too, so it does not come from the ECO's edits; the RTL bench passes the same run.

Hand-off views
--------------

The hand-off target first took each level's mode constraints from constraints/slice_func.sdc and slice_shift.sdc whatever database it was given, so the second revision's slice SDCs had no budget on `sts_replay`. It now takes the constraints named by ``HANDOFF_SLICE_SDC`` and lists them as the stage's inputs, and ``make handoff-eco`` gives it constraints/slice_eco for the second revision.

Runs at commit 6095044, on a slice ECO database rebuilt from an empty build folder by ``make slice-files slice-views slice-eco NUM_CORES=8`` (``make eco-count`` again gives 27 cells): ``make handoff-eco NUM_CORES=4``, and for comparison ``make handoff-slice`` with the same database and views and the first revision's constraints. Lines of the written joiner_slice_func.sdc::

  set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_slot_table/age[194]$_SDFFE_PP0P_/CLK}] [get_ports {sts_replay}]
  set_output_delay 650.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_slot_table/age[194]$_SDFFE_PP0P_/CLK}] [get_ports {sts_replay}]

=========================================== ======================== ========================
figure                                      first revision's SDC     second revision's SDC
=========================================== ======================== ========================
`set_output_delay` lines, `func` / `shift`   574 / 574                576 / 576
`sts_replay` budget, `func` / `shift`       none / none              650 / 450 ps
time and peak memory, SDC `func`            -                        48 s, 1.7 GB
time and peak memory, SDC `shift`           -                        40 s, 1.5 GB
=========================================== ======================== ========================

The 11 views passed the target's own check. An added comment line in constraints/slice_eco_shift.sdc made the stage run again, and so did taking it out.

Open
----

* Routing and DRC: the 22 corner-spacing markers between the ECO's wires and the held nets. The new routes must be made by a router that checks them against fixed shapes, or the whole slice routed again in the flow's route stage with the memory for it.
* Equivalence with the synthesis of the patched RTL: 8 undecided registers behind the data correction. The rtl check proves the same netlist against the RTL (245 points by random cycles).
* Gate-level simulation: test=registers (LATE_COUNT 41 against 43) on both netlists.
* The run is not recorded in runs/signoff.csv (no --record).
* Not checked here: the scan chains' shift with the flop taken (scan-check), flat timing with the top, and the top's own second revision, which takes `sts_replay` from each slice. The second revision's top has no database, so it has no hand-off views.

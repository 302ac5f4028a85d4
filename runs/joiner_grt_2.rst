Top global route after the register-stage and clock changes
===========================================================

Runs: ``make joiner-files NUM_CORES=8`` from the rebuilt slice's views, three
times, each stopped at global route once its figures were read:

- run 1, the flow of commit bfebee3 without the kept module: the channel
  placement of the slices' register stages, the clock inputs kept from
  placement's repair, clocks on M5 to M7, resistance-aware global route and
  the two-row slice power halo; stopped at global route, when the placement
  showed the merged registers;
- run 2, commit bfebee3 (each ``joiner_slice_port`` kept as a module);
  stopped during repair at global route;
- run 3, commit 1bdc9ec (clock nets dont_touch after the tree, tree buffers
  every 60 um, repair to 70% of the slew limit, only configuration and reset
  registers in the channels); its setup repair at global route ended, and
  its hold repair was running at the last reading below.

Beside runs 2 and 3, the tree stage's database was routed again outside the
flow (``global_route -critical_nets_percentage 30 -resistance_aware`` with
the same layers, without the flow's repair after global route) to read the
paths by start and end.

Tool lines
----------

::

    run 1  [INFO FLW-0992] 79 cells of the slices' register stages held in their west channels
    run 2  [INFO FLW-0992] 272 cells of the slices' register stages held in their west channels
           [INFO GRT-0303] Global routing runtime = 00:12:43      (0 overflow, 14 extra iterations)
           [INFO RSZ-0094] Found 1785 endpoints with setup violations.
                 0* | ... | -418.354 | ... | g_slice\[7\].u_port/cfg_inject\[1\]$_SDFF_PN0_/D
              1055* | ... | -238.279 | ... | u_registers/event_total\[9\]$_SDFF_PN0_/D
    run 3  [INFO FLW-0992] 96 cells of the slices' register stages held in their west channels
           [INFO FLW-0986] round 3: clk registers 603.6 ps, slice registers 583.6 ps, aclk registers 596.5 ps
           worst slack max -21.7 / worst slack min 9.9        (after the tree, placement parasitics)
           [INFO RSZ-0094] Found 1995 endpoints with setup violations.
                 0* | ... | -327.202 | ... | u_slice_2/in_data[203]
              final | ... | -184.233 | ... | -5048.5 |    277 | u_slice_1/in_data[222]
           [WARNING RSZ-0062] Unable to repair all setup violations.
           [INFO RSZ-0046] Found 966 endpoints with hold violations.
                 0 | ... | -162.041 | -14900.068 | g_level1[3].u_merge/u_buffer.in_ready$_SDFF_PN1_/D

Diagnosis
---------

Run 1 held only 79 cells where 16 registers of each of 8 stages were
expected. The eight stages' timeout and reset registers have the same inputs,
and synthesis had merged them into one set, named after slice 7, that drove
all eight slices. That set was the start of the earlier run's worst path
(g_slice[7].u_port cfg_timeout_limit[2] into u_slice_7, -233.4 ps). The
stage is now kept as a module of its own in synthesis.

In run 2 the worst path ran from u_registers to the configuration registers
in slice 7's channel through chains of BUFx2 repeaters from placement, each
driving about 37 fF at 250 to 310 ps of slew and 190 to 270 ps a stage. The
clk input and two branches of the tree carried BUFx12f and BUFx16f wire
buffers, and CTS-built buffers drove about 230 um of branch (41 fF) in 98 to
110 ps. Read by start and end, the 5,000 worst endpoints were mostly
crossbar to slice inputs (about 200 into each slice) and the egress merge
tree, with the configuration paths a few dozen.

In run 3 the configuration paths are gone from the top of the list. At the
outside route, 1,830 of the failing endpoints run from u_crossbar into the
slices' in_data and about 450 between levels of the merge tree (worst
-393.5 ps, TNS -215.6 ns, without the flow's repair). Two causes show in the
paths after the tree:

- Crossbar to slice: the registered grant of each slice fans out across the
  276 bits of its select through four levels of buffers (fanout 12, 49, 17
  and 28, about 430 ps at SS), and the select's last gate (a NOR2x1) drives
  about 30 fF to the slice pin at 474 ps of slew.
- Merge tree: a level-1 register is clocked at 742 ps and the level-2
  register it feeds at 515 ps, a skew of 227 ps against the path. The late
  branch holds four wire and max_length buffers that the tree builder's own
  clock-net repair (``clock_tree_synthesis -repair_clock_nets``, which the
  flow always passes) added after the tree was balanced.

Routing resources were not the limit: run 3's global route had no overflow,
with M4 at 22.0%, M5 at 4.4%, M6 at 31.5% and M7 at 8.1% of their derated
capacity.

Supply grid beside the slices
-----------------------------

The earlier run's VSS drop of 12.11% sat at (355.2, 59.9) um, in the last
row below slice 3. The top's grid was drawn again outside the flow from the
tapcell database of run 3, once with the earlier slice halo of 1.08 um and
once with the new 0.54 um, and the rail at y = 59.94 um was read under
slice 3:

===================================== =============== ===============
under u_slice_3                       halo 1.08 um    halo 0.54 um
===================================== =============== ===============
VSS rail on M1 at y = 59.94 um        85.10 um        85.10 um
vias from that rail up to M5          0               16 stacks
===================================== =============== ===============

The rail was whole, but the M5 straps ended short of it, so the row was fed
from the channels along 85 um of M1 and M2. Only slice 3 was read, and the
drop itself is not read again until the top is routed.

Result
------

============================ =============== ========= ===============
figure                       earlier top run run 2     run 3
============================ =============== ========= ===============
outside route, no repair     -1,133.6 ps     -678.5 ps -393.5 ps
flow, before timing repair   not read        -418.4 ps -327.2 ps
endpoints failing then       -               1,785     1,995
setup at the last reading    -117.4 ps (end) -238.3 ps -184.2 ps (end)
endpoints failing at the end -               -         277 (-5.0 ns)
hold before its repair       -               -         -162.0 ps (966)
hold after the tree (est.)   -               +8.7 ps   +9.9 ps
global route overflow        not read        0         0
============================ =============== ========= ===============

All setup figures are at SS at global route. The outside route of the earlier run's tree used the stock layers and no resistance-aware assignment (-547.8 ps with the clock layers and assignment of runs 2 and 3). The earlier top run is the record "Top routed to GDS and signed off whole",
whose repair at global route took 2 h and ended at -117.4 ps. None of these
runs reached detailed routing, so the sign-off figures of the top are still
those of the earlier run, and its rows in signoff/pending stand.

A tree built outside the flow from run 3's placed database, without the
tree builder's clock-net repair and with the same 60 um buffer distance, was
worse. Its latest register was clocked at 933.6 ps against 750.1 ps in the
flow's tree, and hold read -209.6 ps after the repair that follows the tree.
(``report_clock_skew`` gives 607.2 and 495.9 ps, counted to the slice clock
pins without the slices' own insertion delay of about 256 ps at SS.)
Dropping that repair alone is therefore not the fix.

Next: balance the register tree's branches again after the tree builder's
clock-net repair, so that the merge levels and the crossbar are clocked
together; place each slice's select at the slice's south edge with its last
gates beside the pins, and duplicate each slice's grant near its select if
the fan-out still takes over 300 ps; then route the top and sign it off
again.

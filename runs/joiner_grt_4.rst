Top: register stages, scan pins and beat trunks planned round the slices
=========================================================================

Runs, on 4 to 8 threads in build folders of their own:

- run 8: run 6's tree database (record "Top: selects fenced below the slices,
  clock leaves balanced twice") through the flow's global route stage, with
  the tree builder's non-default rules taken off the clock nets first;
- run 9: run 6's tree database routed globally outside the flow, and the
  flow's repair (``repair_design -slew_margin 30``) run on it in a ``catch``,
  with the non-default rules left on, to write the database if GRT-0183 came;
- runs 10 and 11: the top's flow from the floorplan with the placement
  changes below (run 10 without the scan buffers), each placed database
  routed globally outside the flow without repair, with ideal clocks;
- run 12: run 11 through the flow's tree and global route stages.

Why the repair after global route was slow
------------------------------------------

Run 9 listed the slew violations on global-route parasitics before repair:
781, against none on placement parasitics. For 17 of the worst, routed
length and wire capacitance were read against placement's estimate::

    net                        pins   estimate   routed    routed length by layer (um)
    net20741 (beat bit)        3      23.2 fF    50.0 fF   293.6: M2 136.2, M3 116.3, M4 41.0
    scan_in[4]                 2      19.6 fF    43.5 fF   286.1: M2 107.2, M3 153.9, M4 12.0, ...
    u_registers/net25794       2      17.9 fF    41.1 fF   264.5: M2 100.3, M3 145.4, M4 12.5, M5 6.3
    net28552 (wire buffer)     2      19.2 fF    42.8 fF   265.6: M2 92.3, M3 173.3

Every one was routed at about twice its estimated length, with half of it
on M3, the vertical layer, although the pins of the first net all stand at
y = 59 um. Placed by region, 665 of the 781 violations were on nets whose pins
all lay in the south strip, and all of their pins stood between y = 42 and
60 um, in and just below the 12 um band of the select fences. 585 of those
nets were driven by placement's repair buffers. The 1,088 beat bits that reach
every select were buffered there, next to their loads, so about 1,100
horizontal wires crossed the die inside an 18 um band, and the router reached
free tracks only by going down into the strip and back. 103 more were on nets
that crossed a slice: a register stage held level with the slice's pins, a
cell that it drew into the channel, or a scan pin. A slice blocks M1 to M6,
so those wires went down the channel and round the slice in the south strip,
and placement's estimate ran straight through the slice.

Fixes, all in the placement stage:

- each slice's register stage (configuration, reset and status registers) is
  held at the south end of the slice's west channel during global placement,
  instead of level with the slice's pins;
- the scan pins of slices 1 to 7 are reached through a buffer at the same
  place;
- each of the 1,088 beat bits gets a trunk of its own: one BUFx4f under each
  select, chained outwards from the die's centre, with the trunks stacked 40 a
  level in 28 levels five rows apart below the fences (y = 10.9 to 47.3 um).

::

    [INFO FLW-0992] 128 cells of the slices' register stages held at the south ends of their west channels
    [INFO FLW-1002] 56 scan pins of slices 1 to 7 buffered at the south ends of their west channels
    [INFO FLW-0998] 8704 trunk buffers for 1088 beat bits, 28 levels

A hard placement blockage over each channel was tried first. Global placement
counted the seven blockages' area into every fence region (region
utilization -1.561%) and diverged (GPL-0305), so the channels are left open.

GRT-0183
--------

Run 8, with the non-default rules off, ran the repair after global route to
its end (3,630 s, 3,938 buffers in 2,102 nets), and went on into the flow's
timing repair, which left setup at -44.0 ps on 8 endpoints (scan_in of slice
7) and then repaired hold for over an hour. It was stopped there once run 11
had shown the placement below to be better. Run 9, with the rules on
and outside the flow, also ran the repair to its end (4,219 s). So the fault
is not tied to the non-default rules alone: runs 4, 6 and 7, which stopped,
also ran the flow's pin access first. The rules come off the clock nets in the
tree stage, before its own global route, and no run with them off has stopped
on GRT-0183.

Run 12: tree and global route
-----------------------------

The tree stage had not yet run its routed balance in the flow: the flow clears
GLOBAL_ROUTE_ARGS before the stage, so run 12 first stopped there on the
missing variable. The balance now reads the same arguments as
CLOCK_ROUTE_ARGS. After the repair that follows the tree, on placement
parasitics, setup was -1.7 ps (TNS -1.7 ps) and hold +9.3 ps. The balance on
global-route parasitics did not converge as in run 6::

    [INFO FLW-0976] routed round 0: leaves from 589.0 to 748.3 ps, 119 delay buffers added
    [INFO FLW-0976] routed round 3: leaves from 656.9 to 760.6 ps, 42 delay buffers added
    [INFO FLW-0977] routed: leaves from 656.9 to 762.9 ps

The register tree's root and first level stand in the channels at mid-height
(``clkbuf_0_clk_regs`` at (309.6, 128.8) um, ``clkbuf_1_0_0_clk_regs`` at
(212.5, 128.8) um), where the tree builder put them at the centre of the
sinks of the south and north strips. A slice blocks M6, the only horizontal
clock layer, so the wires between them run round the slices. Why the earliest
leaves get no further delay buffers in the later rounds has not been found.

In the global route stage the repair took 185 s and 295 buffers in 188 nets,
against 3,630 s and 3,938 buffers in run 8, and left no setup miss::

    [INFO RSZ-0038] Inserted 295 buffers in 188 nets.
    final |  2 | 22 |  9 | 0 | 1 | +0.0% | 0.254 | -38511.7 | 0.0 | 0 | u_crossbar/age_enable$_DFF_P_/D

The hold repair found 1,504 endpoints. After about 450 buffers it stopped
gaining at -17.787 ps (TNS -55.9 ps), on the status registers
(``g_slice[7].u_port/event_corrected``) at the south end of slice 7's channel,
and then went on adding one buffer a step. The first run of the stage was
stopped by hand at 1,047 buffers. The hold repair is now held to 1% of the
instances, where the resizer stops with RSZ-0060, which the stage catches::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 837 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Why those registers cannot be repaired was not read. They sample the slice's
status pins over a short wire, with the slice's clock pins early against the
register tree's leaves (the spread above).

Result
------

======================================== ================ ===============
global route outside the flow, no repair  run 6 placement  run 11
======================================== ================ ===============
setup WNS at SS, ideal clocks (ps)        -239.0           -87.3
setup TNS (ps)                            -6,048.6         -104.1
failing endpoints                         64               2
slew misses on data pins                  701              158
overflow                                  0                0
======================================== ================ ===============

Run 10 (without the scan buffers) read -119.3 ps, TNS -391.2 ps and 6 failing
endpoints, four of them scan inputs of slices 5 and 6 and one a scan output of
slice 7. In run 11 the two left are
``u_registers`` into ``g_level1[3]`` and ``u_slice_7`` scan_out into
scan_out[29]. 96 of the 158 slew misses are in ``g_level1[0]``, the first merge
level above slices 0 and 1, which was not read further.

Run 12 routed and signed off
----------------------------

Detailed routing took 56 minutes on 8 threads (24 GB) and ended clean::

    [INFO DRT-0199]   Number of violations = 0.

The first whole run stopped in equiv: the netlist that sign-off writes named
each trunk and scan buffer's output net like the buffer itself, which Yosys
refuses (``Failed to detect width for identifier \scan_in_repeater_1_0``).
The flow now names those nets with ``_net`` at the end. The database signed off
here is run 12's filled database with its 8,760 such nets renamed to those
names by a one-off script (8,704 trunk and 56 scan nets), followed by the
flow's final report and GDS steps. A rebuild of the top from this commit has
not been run.

``signoff run signoff/joiner.toml -j 8 --record``, against the last whole run
(commit b03f5fd, record "Top routed to GDS and signed off whole"):

================================== =================== ==========================
check                              b03f5fd             this run
================================== =================== ==========================
setup at SS (func)                 -233.4 ps, 1,811    -85.4 ps, 7 endpoints
hold at FF                         -73.2 ps, 479       -34.0 ps, 57 endpoints
hold at SS and TT                  -27.4 ps at TT      -27.1 / -28.2 ps, 4 / 5
slew over 0.32 ns at SS            271 pins            2 pins (0.344 ns)
clock slew at TT over 60 ps        205 pins            2 pins (73.8 ps)
port-register skew                 129.8 ps            within 55.6 ps
static IR drop, VSS / VDD          12.11% / 3.75%      3.83% / 3.74%
router violations, LVS, DRC        0, fail, fail       0, pass, see below
================================== =================== ==========================

The setup misses are the functional-mode budget of the scan ports (scan_in[30]
to u_slice_7/scan_in[2]). The hold misses at FF are the status registers of
the slices' register stages (u_slice_7/sts_uncorrected to
``g_slice[7].u_port/event_uncorrected``), which the repair after global route
could not mend, and at SS and TT scan_in[35] into the first merge level's
scan input. Both IR figures now stand at slice 5, inside its footprint.

Flat timing (``make flat-timing``, both routed netlists with their
parasitics): SS setup -176.2 ps on 26 endpoints (scan_in[30] through slice 7
in functional mode, then plane_valid into the plane ports' clock gates at
-63.9 ps), SS hold -3.8 ps on 1; FF setup +94.4 ps, FF hold -34.5 ps on 152
endpoints (-999.5 ps in all), the worst again the status registers of slices 6
and 7. The project's flat timing script counted an input port that drives
nothing as an unannotated driver that was not a pin, and failed there; it now
takes ports as drivers.

Not done here: the hold misses at the status registers, the scan ports'
functional budget, the drop at the slices, and the tree's top levels moved out
of the channels.

First revision: flat timing by sign-off's reference, and the release run
========================================================================

Run 22 (record "Top: hold across the hierarchy mended in the ECO stage") passed the top's whole sign-off, while flat timing missed setup at SS on six paths from input ports and hold at FF on one register. This record covers the change of flat timing's port reference, the two ECO changes that followed from what it then showed, flat timing in shift mode, and the release run of the first revision.

Port reference of flat timing
-----------------------------

The SDCs count port delays from the clock pin of the register nearest the mean clock arrival (the sign-off helper's `at_mean_arrival`). Flat timing read the SDC before the parasitics, so it chose that register from clock arrivals without wires, and its mean took the slices' registers as well (reference ``u_slice_0/u_lane_6/cancel_3``). The top's sign-off chose ``g_plane[1].u_port.out_data[277]`` at SS and ``g_level2[0].u_merge/u_buffer.out_data[79]`` at FF (its ``sta.tsv``). Narrowing the flat mean to the top's own registers was not enough: on run 22 at FF it picked ``u_level3/u_buffer.out_data[244]``, and ``plane_data[232]`` into its port register read -7.4 ps flat against +1.4 ps in a session of the top with the slices' views, with the same capture clock (454.4 ps) and an input launched 8.9 ps earlier. In an own count over the same 7,685 registers, the crossbar's and merge levels' registers are clocked 13 to 22 ps later flat than with the views, and the port registers alike::

   GROUP g_level1   2256  views 435.9 ps  flat 455.0 ps
   GROUP u_crossbar 1169  views 405.6 ps  flat 427.4 ps
   GROUP g_plane    2252  views 420.4 ps  flat 420.4 ps
   MEAN                   views 422.8 ps  flat 435.1 ps

Flat timing now runs a session of the top with the slices' views first (``scripts/flat_reference.tcl``), which reads the reference register and its early and late arrival as sign-off chooses them, and then counts the port delays from the top's register whose flat arrival comes nearest, after the parasitics are read. On run 22 that is the same register at every corner, 0.00 ps off. In shift mode the scan enable's case is set on the scan flops' select pins and the slices' views, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1 (with the case on the port, shift setup at FF read 5,783.5 ps, with the gated registers untimed; with it on the select pins, 5,294.7 ps).

Flat timing on run 22's final databases (``make flat-run`` for each case):

====================== ========================= =========================
case                   reference before          reference of sign-off
====================== ========================= =========================
func, SS setup         -49.9 ps on 6             -20.0 ps on 1
func, SS hold          +10.7 ps                  +10.7 ps
func, FF setup         +100.0 ps                 +100.0 ps
func, FF hold          -0.2 ps on 1              -0.2 ps on 1
shift, SS setup        not run                   +4,969.0 ps
shift, SS hold         not run                   +10.7 ps
shift, FF setup        not run                   +5,294.7 ps
shift, FF hold         not run                   -0.2 ps on 1
====================== ========================= =========================

The setup miss left is ``scan_in[30]`` into slice 7 (-20.0 ps, +1.1 ps at the top's sign-off, the top's worst path there). Its route of about 700 um runs through six BUFx3 repeaters, whose inputs see 90 to 255 ps of slew::

   255.5   84.6  973.4 v place9639/A (BUFx3_ASAP7_75t_SL)
   41.7  131.9   71.1 1044.5 v place9639/Y (BUFx3_ASAP7_75t_SL)
   ...
   14.1    0.3 1776.8 v u_slice_7/u_lane_0/total_3[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                      -20.0   slack (VIOLATED)

The hold miss in both modes is ``g_level1[3].u_merge/u_buffer.spare_data[226]`` at FF, behind slice 6. The ECO listed it at -22.0 ps and needed four cells on each of its two branches, but its branch pin ``_2570_/B`` already carried a chain of two BUFx2 for an earlier endpoint, and a pin that had a chain took no second one (``FLW-1027 ... already has a chain``). The ECO's clock-slew split ahead of the spare gate of ``g_level1[3]`` then moved its capture clock from 470.5 to 505.2 ps::

   run 22, final: 501.1 v g_level1[3].u_merge/_2570_/B ... 519.0 data arrival, 519.2 required, -0.2 slack (VIOLATED)

Flat timing also reports slews over the limit inside the slices on nets that the top drives, such as ``u_slice_0/hold7212/A`` at 552.8 ps against 320 ps at SS. These are listed, not judged: flat timing decides on setup and hold, and the top's and the slice's own sign-off runs pass electrical.

ECO changes
-----------

- A pin that an earlier endpoint's chain already delays now gets the cells that the endpoint needs beyond that chain, where its setup slack takes the whole chain (FLW-1043; FLW-1045 where it does not).
- Repeaters on paths from input ports into the slices whose setup slack in the ECO's session is under 30 ps become BUFx12f (FLW-1046). In a session on run 22's final database this took ``scan_in[30]``'s path from +1.1 to +128.2 ps at SS.
- The ECO's flat hold lists count port delays from sign-off's reference as flat timing does, and an endpoint inside a slice (a path from an input port into it) is timed in the ECO's session at the slice's input pins. The first start of the ECO session on run 22's route stopped on it::

     [ERROR FLW-1022] u_slice_0/u_lane_0/total_3[6]$_DFF_P_/SI of the hold list, or hold18710/A on its paths, is not in the top

Run 23 ran the ECO stage's steps up to its global route on a copy of run 22's build (its route stage), and was stopped before the detailed route, which the release run makes::

   [INFO FLW-1043] g_level1[3].u_merge/u_buffer.spare_data[226]$_DFF_P_/D: g_level1[3].u_merge/_2570_/B has a chain of 2 cells and gets 2 more
   [INFO FLW-1047] 39 repeaters on paths from input ports into the slices
   [INFO FLW-1021] 1191 hold chains across the hierarchy, 3007 cells, 0 endpoints left
   [INFO FLW-1011] 4246 new or resized cells

Fourteen chains were lengthened and none was refused for setup; run 22 had 1,168 chains of 2,972 cells and 4,175 new or resized cells.

Release run (run 24)
--------------------

The release run was made in a fresh clone with an empty build folder, in two parts. ``make slice-files slice-views joiner-route NUM_CORES=8`` built the slice and the top up to the top's detailed route at commit b3541ee (07:00 to 10:06; the slice's final netlist and DEF came out byte for byte as run 21's). ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="-j 10 --record" SLICE_SIGNOFF_FLAGS="-j 4 --record"`` then ran in the same clone, and every stage up to the top's route was skipped as built from unchanged inputs. No single command ran from the empty folder to the end at one commit.

The first start of ``make signoff`` (commit a15c821, 10:07) ran the ECO stage as run 23 did and the threshold swaps, and stopped in the repair stage on a slew miss that its rules did not cover::

   g_slice[4].u_select/_3466_/A          320.00  321.42   -1.42 (VIOLATED)
   [ERROR FLW-1065] slew miss at g_slice[4].u_select/_3466_/A on a net that is not one driver and one load

The select of slice 4's broadcast drives ten loads, each 0.05 to 1.42 ps over the limit at SS. The repair stage now gives the driver of such a net one drive strength more, of the same function and flavour (FLW-1070), and the target was started again at commit b340b89 (12:21), which left every stage up to the swaps as built.

Its stages, at 8 threads (14 for the ECO's detailed route)::

   [INFO FLW-1047] 39 repeaters on paths from input ports into the slices
   [INFO FLW-1021] 1191 hold chains across the hierarchy, 3007 cells, 0 endpoints left
   [INFO DRT-0267] cpu time = 11:43:13, elapsed time = 01:11:10, memory = 23398.18 (MB), peak = 26901.72 (MB)
   [INFO FLW-1036] SLVT share 23.51%, 76 cells swapped slower for hold
   [INFO FLW-1070] slew miss at g_slice[4].u_select/_3466_/A on a net of 123 loads: g_slice[4].u_select/place8790 from BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L
   [INFO FLW-1066] slew miss at wire10699/A: repeater repair_slew_0 at 147.897 60.363
   [INFO FLW-1059] 12 nets routed again

The ECO's route took 1 h 11 min against run 22's 44 min, beside the slice's sign-off run and another engineer's runs, and ended with 0 violations.

The sign-off command::

   SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS joiner: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures of sign-off's reports (the top's functional mode; shift setup at SS +5.0 ns, hold as in functional mode):

========================== ====================== ======================
check                      run 22                 run 24, release
========================== ====================== ======================
setup at SS / TT / FF (ps) +1.1 / +71.0 / +100.0  +15.1 / +70.4 / +99.5
hold at SS / TT / FF (ps)  +10.7 / +15.3 / +6.4   +16.0 / +15.3 / +5.8
clock slew at TT           55.8 ps                53.8 ps
port-register skew         47.1 ps                45.1 ps
routing, drc, lvs          pass                   pass
static IR drop             2.24%                  2.24%
cell area                  8,945.9 um2            8,954.1 um2
placed cells               72,210                 72,246
power                      484.0 mW               484.0 mW
slice setup SS / hold FF   +27.1 / +5.4 ps (r21)  +27.1 / +5.4 ps
========================== ====================== ======================

Setup at SS rose from +1.1 to +15.1 ps: the path that set it in run 22, ``scan_in[30]`` into slice 7, left the worst ten with its repeaters made BUFx12f. The ten worst paths of sign-off's reports, by class (``u_axil`` is the AXI4-Lite slave, ``u_registers`` the configuration and status registers)::

   setup at SS                                                                        class
   15.1  u_axil.write_address[6] -> u_registers/slice_enable[7]                        top registers
   16.9  axil_awvalid -> axil_arready                                                  port
   23.4  axil_awvalid -> axil_awready                                                  port
   23.5  axil_awvalid -> axil_wready                                                   port
   25.9  u_axil.write_address[6] -> u_registers/timeout_scale[1]                       top registers
   27.3  u_axil.write_address[6] -> u_registers/slice_enable[1]                        top registers
   28.5  plane_valid[3] -> g_plane[3].u_port.u_head_gate.u_icg                         port, clock gate
   29.3  u_axil.write_address[6] -> u_registers/inject_slice[2]                        top registers
   32.7  rst_n -> u_reset.axil_open                                                    port
   548.8 u_registers/inject_error[0] -> u_axil.axil_rdata[0]                           top registers

   hold at FF
   5.8   g_plane[3].u_port.out_data[36] -> u_crossbar/g_beat[3].data[36]               crossbar
   5.9   g_plane[0].u_port.out_data[81] -> u_crossbar/g_beat[0].data[81]               crossbar
   6.1   g_plane[0].u_port.out_data[56] -> u_crossbar/g_beat[0].data[56]               crossbar
   7.3   g_plane[0].u_port.out_data[128] -> u_crossbar/g_beat[0].data[128]             crossbar
   7.3   g_plane[0].u_port.out_data[102] -> u_crossbar/g_beat[0].data[102]             crossbar
   11.2  axil_wvalid -> u_axil.idle                                                    port
   11.4  u_axil.write_data[10] -> u_axil.write_data[8]                                 top registers
   11.6  u_axil.axil_rdata[1] -> u_axil.axil_rdata[7]                                  top registers
   11.7  u_axil.write_address[9] -> u_axil.read_address[6]                             top registers
   11.7  axil_wdata[4] -> u_axil.write_data[4]                                         port

The reports list ten paths for each check, across both clocks, so the tenth setup path (548.8 ps) is the first of the ``aclk`` group's reads. No path between a slice and the top, of the broadcast or of the merge levels is among them at the top's sign-off; across the hierarchy the flat run below judges those.

Cells, against the estimates of the requirements and the sizes that the specification corrected after the first synthesis (Cross-plane reduction joiner, section First synthesis):

========== ============ ============ ================ ==============
level      estimate     planned      first synthesis  placed, run 24
========== ============ ============ ================ ==============
slice      26,000       43,000       43,346           45,900
top        18,000       47,000       46,690           72,246
all levels 226,000      -            -                439,446 (72,246 and 8 x 45,900)
========== ============ ============ ================ ==============

The project's own checks of the release target, on the final databases:

========================================= ======================================================================
check                                     result
========================================= ======================================================================
scan shift, both levels                   slice 4 of 4, top 37 of 37 chains shift; the cut chain fails as it must
four-state                                0 of 400 cycles with a control output unknown; the bad case 365
targets                                   slice utilization 53.39%, channels 12.000 um, SLVT 19.9% and 23.5%,
                                          port-register skew at SS 32.4 ps (slice), 23.2 ps (top, clk) and
                                          1.5 ps (top, aclk); each bad case refused
flat timing, func, SS / FF                setup +12.2 / +99.5 ps, hold +16.0 / +4.9 ps, references 0.00 ps off
flat timing, shift, SS / FF               setup +5,001.2 / +5,336.5 ps, hold +16.0 / +4.9 ps
flat timing, bad case                     one slice's parasitics left out: fails as it must
floorplan and placement, both levels      slice and top: 0 failed, placement and supplies pass; both bad cases refused
hand-off views, both levels               written and checked; the empty-view case fails as it must
========================================= ======================================================================

Flat hold at FF passes by 4.9 ps. The ECO chains for 10 ps across the hierarchy, and the threshold swaps, the repair stage and the final extraction take about half of that margin.

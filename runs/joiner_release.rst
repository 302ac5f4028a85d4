First revision: flat timing by sign-off's reference, and the release run
=======================================================================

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

Top: selects fenced below the slices, clock leaves balanced twice
=================================================================

Runs: the top's flow from the floorplan of commit f4baac5, with the changes
below, on 4 to 10 threads in build folders of their own. The tree stage's
database of each was also routed globally outside the flow without repair
(``global_route -critical_nets_percentage 30 -resistance_aware``, clocks on
M5 to M7), to read the paths by start and end before the flow's repair.

- run 4: commit f6262ca (selects fenced, leaves balanced after the tree on
  placement parasitics); it stopped in the repair after global route;
- run 5: commit a1f0a84, run 4's tree stage with the leaves balanced again on
  global-route parasitics in a hook ahead of the flow's own global route;
  stopped when that route was found to leave out the new nets;
- run 6: commit 2e1cdf8, the same balance at the end of the tree stage. It
  was run on run 4's tree database in a session of its own, which is what the
  tree stage of that commit adds after its last step, and then taken on to
  global route on 10 threads, where it stopped in the repair as run 4 did;
- run 7: run 6's tree database again, with the flow's repair after global
  route skipped and the same repair run in a hook after it, after
  ``grt::set_resistance_aware 0``, so that the repair's reroutes were not
  resistance-aware. It stopped on the same net, and the hook was not kept.

Where the selects stood
-----------------------

Read from run 3's placed database (record "Top global route after the
register-stage and clock changes"), the eight ``joiner_slice_select``
instances, about 1,950 cells each, stood together beside the crossbar::

    grant    n=   24 mean=(406.1, 45.6) x 352.5..471.4
    sel0     n= 1969 mean=(392.8, 52.2) x 236.2..556.7
    sel7     n= 1971 mean=(409.9, 52.2) x 244.7..568.6
    slice0   at x 21.1, slice7 at x 700.8

So each slice's 276 selected bits crossed the south strip from the die's
centre, and each grant fanned out over about 330 um (four buffer levels,
about 430 ps at SS). The plan puts the select at the slice's south edge, with
only the beats broadcast. The placer had kept the four-input gates next to
their four broadcast inputs instead.

Fix: each select is a group in an exclusive region 12 um high, under the
slice's data pins and 6 um wider on each side (about 48 by 12 um for 175 um2
of cells), made before global placement::

    [INFO FLW-0995] 16712 select cells fenced below their slices

Clock leaves
------------

Traced on run 3's tree, the late leaves of the register tree were the north
strip's. Their branches left a level-2 node in the south strip and ran 150 to
260 um north through the repeaters that the tree builder's clock-net repair
adds after balancing (``wire17835``, ``max_length17838``), while the south
strip's leaves had none. With placement parasitics the leaves' mean arrivals
spread from 537.5 to 741.8 ps.

Fix, in the tree stage: every leaf is brought to within one 25 ps step of the
latest leaf of its clock by BUFx4 delay buffers, placed ahead of the highest
tree node whose leaves all have that much room::

    [INFO FLW-0975] clk round 0: leaves from 432.8 to 660.0 ps, 267 delay buffers added
    [INFO FLW-0975] clk round 3: leaves from 653.1 to 698.0 ps, 161 delay buffers added

Each round raises the latest leaf a little, since the buffers load the nets
that it shares, so four rounds left 45 ps and 743 buffers.

Routed globally, the tree read differently. On run 4's tree the leaves' mean
arrivals rose by 98.9 to 210.2 ps (113.9 ps on average, weighted by
registers), while the slices' clock pins fell from about 422 to 392 ps. The
slices were balanced against the registers on placement parasitics, so the
crossbar now launched about 140 ps late into the slices. Fix: the same
procedure once more on global-route parasitics, with each slice's clock pin
(plus the view's insertion delay) as a leaf of its own::

    [INFO FLW-0976] routed round 0: leaves from 647.0 to 905.5 ps, 215 delay buffers added
    [INFO FLW-0976] routed round 3: leaves from 904.6 to 963.3 ps, 159 delay buffers added

and 929.2 to 973.8 ps after the last round.

Tool lines
----------

::

    run 4  [ERROR GRT-0183] Net net41952: heap underflow during 3D maze routing.
           (in repair_design after global route, 48 minutes in; net41952 is a net that
           the repair had added)
    run 5  [WARNING EST-0350] Missing route to pin route_clkbuf_leaf_delay_506/A.
           (318 such warnings after the flow's global route)
    run 6  [ERROR GRT-0183] Net net44112: heap underflow during 3D maze routing.
           (in repair_design after global route, 80 minutes in, at the progress line
           70000 | +0.8% | 251 | 3907 | 2111 | 3284, again on a net that the repair had added)
    run 7  [ERROR GRT-0183] Net net44112: heap underflow during 3D maze routing.
           (the same progress line and net as run 6)

Run 4 stopped on a fault of the global router, which is known upstream for
the 3D maze route that resistance-aware routing uses. Run 5 repeated with
resistance-aware routing off read the leaves from 692.7 to 1,215.6 ps and
still 1,315.0 to 1,476.5 ps after four rounds, so resistance-aware routing
stays on for the first route. Run 6 stopped on the same fault, near the end of
the same repair, which took 80 minutes and 3,907 buffers, against 15 minutes in
run 3. With the selects fenced, the 1,088 broadcast bits run the whole south
strip to eight loads each, and the repair buffers them on global-route
parasitics, each buffer rerouted incrementally. Run 7 repeated that repair
with its reroutes not resistance-aware, and stopped at the same progress line
on the same net, so the fault follows the netlist that the repair builds and
not the resistance-aware mode. Not yet done: the failing net's pins and the
buffer that made it, read from a database written when the error is caught,
and a planned buffer tree for the broadcast, so that the repair after global
route has little to buffer.

Run 5 balanced the leaves in a hook ahead of the flow's global route. That
route, a second one in the same session, left the nets added in between
unrouted. The balance therefore ends the tree stage in run 6, and the global
route stage starts from a fresh session.

Result
------

All figures at SS, from the tree stage's database.

================================== ============= ============= =============
figure                             run 3         run 4         run 4 + route
                                                               balance
================================== ============= ============= =============
worst setup before the tree repair -342.3 ps     -31.7 ps      -
worst hold before the tree repair  -153.0 ps     -86.4 ps      -
worst setup after the tree repair  -21.7 ps      -9.5 ps       -
worst hold after the tree repair   +9.9 ps       +0.7 ps       -
outside global route, setup        -393.5 ps     -294.4 ps     -262.7 ps
outside global route, TNS          -215.6 ns     -34.8 ns      -5.8 ns
outside global route, hold         not read      -157.5 ps     -36.6 ps
outside global route, endpoints    about 2,300   747           not read
================================== ============= ============= =============

The first four rows use placement parasitics, the rest global-route
parasitics without the flow's repair. In run 4 the merge tree left the list
of failing endpoints, and 707 of the 747 ran from the crossbar into the
slices. Its worst path was a configuration register's long wire (BUFx2
repeaters from placement at 267 ps of slew), which the flow's repair after
global route is there to fix.

Slice detailed route and finish
===============================

Runs: ``make slice-route NUM_CORES=8`` (26 min), ``make slice-files slice-views``
(final report with extraction, GDS and the three views, 3 min), then
``make report-run LEVEL=slice STAGE=final``. The picture is runs/slice_route.png.

Tool lines
----------

::

    [INFO DRT-0199]   Number of violations = 12995.      (iteration 0, 6 min 31 s)
    [INFO DRT-0199]   Number of violations = 1560.       (iteration 1, 7 min 40 s)
    [INFO DRT-0199]   Number of violations = 974.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.          (stubborn tiles)
    [INFO DRT-0267] cpu time = 02:49:21, elapsed time = 00:23:10, memory = 13710.65 (MB), peak = 15809.07 (MB)
    Total wire length = 226702 um.
    Total number of vias = 463776.
    [INFO RCX-0045] Extract 48282 nets, 423144 rsegs, 423144 caps, 570165 ccs
    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO FLW-0951] slow min insertion delay 223.69421
    [INFO FLW-0951] slow max insertion delay 380.88272
    [INFO FLW-0951] fast min insertion delay 143.53131
    [INFO FLW-0951] fast max insertion delay 278.75824
    [INFO FLW-0951] typical max insertion delay 315.51080

M6 carries 97 um of signal wire, so the slice routes almost entirely on M2 to M5
and leaves its M6 straps, which are its supply pins, to the top.

Result
------

One corner a session, functional mode, parasitics extracted from the routed
slice (OpenRCX, the platform's rules):

============================ ========= =========
figure                       SS        FF
============================ ========= =========
setup WNS (ps)               +13.3     +219.8
hold WNS (ps)                +39.1     +5.6
worst register to register   +13.3     +478.0
worst input to register      +65.8     +234.7
worst register to output     +80.0     +293.0
worst into the regfiles      +19.3     +534.7
mean clock arrival (ps)      323.0     191.2
cells (no filler or tap)     48,121
utilization                  57.5%
SLVT                         19.0%
============================ ========= =========

Setup gained 12.6 ps on global route. Hold at FF is 5.6 ps, which is about the
margin that flat timing of a block inside its top has been seen to take, so the
top's hold across the slice boundary should be checked flat.

The views keep the clock-tree-path arcs of the routed tree (224 to 381 ps at SS,
144 to 279 ps at FF). The step that writes them stops when an arc is missing or
zero, which catches views with the arcs zeroed as before. It does not catch views
written from a database without a tree, whose arcs measure the unbuffered clock
nets instead.

With the regfiles on their own clock buffers
--------------------------------------------

The slice was routed again after the change described in Slice clock tree
(``make slice-files slice-views``, detailed route 22 min 29 s)::

    [INFO DRT-0199]   Number of violations = 12558.
    [INFO DRT-0199]   Number of violations = 1612.
    [INFO DRT-0199]   Number of violations = 1024.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 223109 um.
    Total number of vias = 454670.
    [INFO FLW-0951] slow min insertion delay 223.87030
    [INFO FLW-0951] slow max insertion delay 309.32706
    [INFO FLW-0951] fast min insertion delay 143.71292
    [INFO FLW-0951] fast max insertion delay 207.48128

============================ ========= =========
figure                       SS        FF
============================ ========= =========
setup WNS (ps)               +43.8     +217.8
hold WNS (ps)                +39.1     +6.5
worst register to register   +63.7     +512.5
worst input to register      +65.5     +236.7
worst register to output     +86.5     +289.8
worst into the regfiles      +186.8    +583.7
mean clock arrival (ps)      323.9     191.7
cells (no filler or tap)     46,623
utilization                  56.7%
SLVT                         19.6%
============================ ========= =========

Setup gained 30 ps on the first routed slice, mostly on the paths into the
regfiles, whose clock now arrives at the leaves' level. The spread of the
views' insertion delay at SS fell from 157 to 85 ps. No register or regfile
clock pin is above 55 ps of slew at TT in a check of the routed database with
its extracted parasitics. Hold at FF (6.5 ps) is still the slice's thinnest
margin. The picture runs/slice_route.png is of this database.

Slice rebuilt with buffered scan outputs: SIGNOFF PASS
======================================================

Runs: ``make slice-files slice-views NUM_CORES=8`` at commit b03f5fd with the
scan output buffers of commit d90bd97 (45 minutes from synthesis to the views);
then ``signoff run signoff/slice.toml -j 6 --record``, which failed only on the
four pending rows that had nothing left under them; the rows were removed and
``signoff run signoff/slice.toml -j 4 --record`` passed.

The one change aimed at a miss was the port buffer. ``stitch_scan_chains`` now
puts a BUFx2 of its own beside every ``scan_out`` port, between the last flop
of the chain and the port, so the flop's output, which also feeds logic in
chain 0, no longer drives the port straight.

Tool lines
----------

::

    [INFO FLW-0914] stitched 6486 scan flops into 4 chains
    [INFO RSZ-0032] Inserted 2186 hold buffers.             (after the tree)
    [INFO RSZ-0032] Inserted 356 hold buffers.              (global route)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0951] slow min insertion delay 210.74329
    [INFO FLW-0951] slow max insertion delay 301.12317

    PASS  ir           3 of 3 items passed
    SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=6533.5 wire_length_um=2.5764e+05 power_mw=53.377 setup_slack_ns=0.02705 hold_slack_ns=0.005356 timed_endpoints=27386

Result
------

====================================== ================ ================
figure                                 earlier run      this run
====================================== ================ ================
setup slack at SS                      +16.1 ps         +27.1 ps
hold slack at FF                       -3.8 ps (2)      +5.4 ps
port buffers                           scan_out[0] bare all buffered
static drop VDD / VSS                  0.501 / 0.450%   0.452 / 0.445%
port-register skew at SS               27.3 ps          44.1 ps
power (workload, TT)                   53.3 mW          53.4 mW
wire                                   257,717 um       257,640 um
router violations                      0                0
====================================== ================ ================

The "earlier run" column is the record "Slice with chains and spare cells,
routed and signed off".

The hold and IR figures moved without a change aimed at them. Hold at FF
comes from the placement that the four new buffers shifted, and it passes
with 5.4 ps to spare (u_lane_2/large_2[8] into u_check/stage_data[90] SI),
so the cause of the earlier miss (hold at the regfile's write data after
detailed routing) is not fixed, only absent from this database. The drop is
again worst at the regfile clock buffers (clkbuf_regfile_2 and _3), now
0.048 points inside the share. The regfile timing rests on its typical-only
view, so those paths and the power are estimates.

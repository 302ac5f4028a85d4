Top clock tree
==============

Run: ``make joiner-grt NUM_CORES=8`` on the top placed with the routed slice's
views, stopped during the timing repair after the tree. The tree was then built
again on the same placed database in a scratch session (the same
``clock_tree_synthesis`` arguments, placement parasitics, the constraints read
with the tree built) to measure its latencies.

Tool lines
----------

::

    [INFO CTS-0011]  Clock net "clk" for macros has 34 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 384 sinks.
    [INFO FLW-0970] 7628 scan inputs still on their own flop's output
    Clock aclk
       43.5 setup skew
    Clock clk
      986.8 source latency g_slice[7].u_port.cfg_timeout_limit[2]$_DFF_P_/CLK ^
     -436.1 target latency u_slice_3/clk ^
      575.2 setup skew
    worst slack max -790.6
    worst slack min -784.0
    [INFO RSZ-0038] Inserted 936 buffers in 86 nets.
    [INFO RSZ-0094] Found 1857 endpoints with setup violations.
          0* | ... | -790.580 |   -47067.7 |  -203745.9 |   1857 | u_reset.axil_open$_DFF_
        154* | ... | -678.077 |   -45104.6 |  -197917.0 |   1857 | u_reset.axil_open$_DFF_

The setup repair held the worst slack at -678 ps for 150 iterations, so the run
was stopped before global route.

Diagnosis
---------

Latencies at SS after the tree, from the scratch session:

=============================== ===================
sinks                           latency (ps)
=============================== ===================
slice clock pins (8)            493 to 510
clock gates (26)                672 to 791
top registers (7,710)           865 (10%), 922 (median), 946 (90%), 983 (max)
aclk registers (78)             from 110
=============================== ===================

The slices' views give 224 to 381 ps of insertion delay at SS, so their own
registers are clocked at about 820 ps, which the tree builder matched only
roughly. The tree builder puts the 26 clock gates with the slices in its macro
group, and balances the register tree against that group's total. To reach it, the
path to a plane port's registers has 16 delay buffers on it, and the top's
registers sit at over 900 ps, 80% of the period.

``aclk`` has its own tree of two levels, about 110 ps. The two clocks are timed
as one domain, so every path between them carries the 800 ps between the trees:
the worst, from ``rst_n`` (budgeted against a ``clk`` register) into the reset
sequencer's ``aclk`` register, misses setup by 787 ps, and the hold misses of
the same size run the other way. The tree builder balances each clock alone, and
no repair of data paths can recover this.

What the top needs, in order:

#. The two clocks balanced against each other: ``aclk``'s tree delayed at its
   root to the mean arrival of ``clk``, or both built from one root.
#. The clock gates out of the macro group, as the regfiles were taken out in
   the slice, so that the slices alone set the target and the delay chains go.
#. Then the top's registers can come down to the slices' pin latency plus their
   mean insertion delay (about 820 ps at SS today, 500 ps of it spent before the
   slice pins).

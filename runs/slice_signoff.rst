Slice sign-off
==============

Run: ``signoff run signoff/slice.toml -j 4`` on the first routed slice (regfiles
hung directly on register leaves), 18 minutes. Verdict::

    SIGNOFF FAIL slice (not signed off): 24 passed; failed: structure, ir, clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing passed at every corner and mode (setup slack 13.3 ps, hold slack 7.6 ps),
and so did drc, lvs, routing, equivalence and the gate-level bench.

Failing checks
--------------

**structure**, the scan ports, which wait for the chains::

    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1], scan_in[2], scan_in[3]

**clocks**, clock-pin slew at TT::

    fail slew/func/TT: 88.791 ps (at most 60), stage_error[4]$_DFFE_PP_/CLK; 6 of 6482 pins over
    fail slew/shift/TT: 88.791 ps (at most 60), stage_error[4]$_DFFE_PP_/CLK; 6 of 6482 pins over

All six pins were on the leaves that carried the regfiles' clock pins; the fix
is described in Slice clock tree.

**ir**, static drop against the slice's share of 0.5%::

    fail drop/VDD: 0.64329 % (at most 0.5), 4.5 mV at u_regfile_data_0/u_macro (5.26, 85.392)
    fail drop/VSS: 1.0261 % (at most 0.5), 7.18 mV at u_regfile_data_2/u_macro (81.14, 85.008)

The worst points are on the regfiles, which take 3 mW each through their M4
rails and the M5 straps that cross them. The grid was not changed here.

**record**, no row for this run in runs/signoff.csv::

    error run: runs/signoff.csv has no row for slice: run once with --record, and commit it

Second run
----------

Run: ``signoff run signoff/slice.toml -j 8`` on the slice routed again with the
regfiles on buffers of their own, 10 minutes. Verdict::

    SIGNOFF FAIL slice (not signed off): 25 passed; failed: structure, ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.02623 hold_slack_ns=0.013029 ...

The clocks check now passes (10 of 10). Structure and record fail as before.
The drop is a little worse on VDD, at the new clock buffer beside data macro 2::

    fail drop/VDD: 0.71457 % (at most 0.5), 5 mV at clkbuf_regfile_2 (74.844, 100.17)
    fail drop/VSS: 1.0261 % (at most 0.5), 7.18 mV at u_regfile_data_2/u_macro (81.14, 85.008)

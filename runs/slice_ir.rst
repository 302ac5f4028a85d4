Slice grid at the regfiles
==========================

Sign-off of the first routed slice failed its share of the static drop::

    fail drop/VDD: 0.71457 % (at most 0.5), 5 mV at clkbuf_regfile_2 (74.844, 100.17)
    fail drop/VSS: 1.0261 % (at most 0.5), 7.18 mV at u_regfile_data_2/u_macro (81.14, 85.008)

Diagnosis
---------

``analyze_power_grid`` on the placed slice, fed over its M6 straps with 3 mW on
each regfile, gave the same worst drops (4.50 mV on VDD, 7.18 mV on VSS). With
every standard cell removed the drop stayed at 7.18 mV, so it comes from the
regfiles alone. Each regfile takes its current through horizontal M4 rails,
which met only the core's M5 straps at a pitch of 5.4 um, one or two of each
net across the macro's 8.36 um.

Fix
---

The regfile macro grid got M5 straps of its own at 1.08 um pitch, joined to the
M4 rails below and the M6 straps above.

================= ============ ============
regfiles alone    VDD          VSS
================= ============ ============
core straps only  4.50 mV      7.18 mV
own M5 straps     1.57 mV      1.57 mV
================= ============ ============

The figures are from ``analyze_power_grid`` on the floorplan database with the
standard cells removed; the sign-off figure of the routed slice is in the table
of runs.

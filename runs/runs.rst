Runs
====

Each row is one run of the flow, at the SS corner with scan flops, clock gates, 5% derates and 35 ps of setup uncertainty, and with ideal clocks until a clock tree is built. Hold is the worst of SS and FF. Overflow is the global router's, DRC the router's markers. A dash means that the stage was not reached.

=========================== ========= ======== ======== ========= ========= ===== ============ ====================
run                         stage     WNS (ps) TNS (ps) hold (ps) overflow  DRC   area (um2)   record
=========================== ========= ======== ======== ========= ========= ===== ============ ====================
slice, first synthesis      synthesis -        -        -         -         -     5,562        first_synthesis.rst
top, first synthesis        synthesis -        -        -         -         -     -            first_synthesis.rst
slice placement 1           placement +89.0    0        -12.9     -         -     5,866        slice_place_1.rst
top placement 1             placement -147     -        -         -         -     -            joiner_place_1.rst
top placement 2             placement +28.1    0        +2.7      0         -     6,435        joiner_place_1.rst
slice placement 2           placement +89.0    0        -12.9     -         -     5,866        supply_check.rst
slice placement 3, chains   placement +91.0    0        -12.4     -         -     5,867        scan_and_targets.rst
top placement 3, chains     placement -252.5   -139,152 +19.4     -         -     6,456        joiner_place_3.rst
top placement 4             placement +23.0    0        +2.7      -         -     6,416        joiner_place_3.rst
slice route, chains         routed    +16.1    0        -3.8      not read  0     6,524        slice_final.rst
top route 1                 routed    -233.4   -89,500  -73.2     not read  0     8,249        joiner_final.rst
slice route, scan buffers   routed    +27.1    0        +5.4      0         0     6,534        slice_signoff_pass.rst
top global route 2          grt       -238.3   -85,199  +8.7      0         -     -            joiner_grt_2.rst
top global route 3          grt       -184.2   -5,049   +9.9      0         -     -            joiner_grt_2.rst
top tree 4, selects fenced  tree      -9.5     -10      +0.7      -         -     -            joiner_grt_3.rst
top global route 4          grt stop  -        -        -         -         -     -            joiner_grt_3.rst
top global route 5          grt stop  -        -        -         -         -     -            joiner_grt_3.rst
top global route 6          grt stop  -        -        -         -         -     -            joiner_grt_3.rst
top global route 7          grt stop  -        -        -         -         -     -            joiner_grt_3.rst
top global route 8          grt stop  -44.0    -187     -         0         -     -            joiner_grt_4.rst
top placement 10            placement -119.3   -391     -         0         -     -            joiner_grt_4.rst
top placement 11            placement -87.3    -104     -         0         -     -            joiner_grt_4.rst
top tree 12                 tree      -1.7     -2       +9.3      -         -     -            joiner_grt_4.rst
top global route 12         grt       +0.3     0        +9.3      0         -     -            joiner_grt_4.rst
top route 12                routed    -85.4    -191     -34.0     0         0     8,608        joiner_grt_4.rst
top route 13, ECO           routed    -23.2    -67      -23.3     0         0     -            joiner_eco.rst
top route 14, ECO, swaps    routed    +0.1     0        -39.6     0         0     -            joiner_eco_route.rst
top route 15, swaps fixed   routed    +0.1     0        -39.6     0         0     -            joiner_eco_route.rst
top route 16, repair        routed    +0.2     0        +2.9      -         0     -            joiner_repair.rst
top route 17, flat holds    drt stop  -        -        -         -         -     -            joiner_repair.rst
top route 18, repair        routed    +0.2     0        +2.9      -         0     8,708        joiner_repair.rst
top route 20, flat holds    routed    +0.2     0        +5.3      -         0     8,927        joiner_flat_hold.rst
top route 21, release       routed    -7.9     -20.4    +5.8      -         0     8,864        joiner_flat_hold.rst
top route 22, tree moves    routed    +1.1     0        +6.4      -         0     8,946        joiner_flat_hold.rst
top ECO 23, trial           grt       -        -        -         -         -     -            joiner_release.rst
slice route 24, release     routed    +27.1    0        +5.4      -         0     6,533        joiner_release.rst
top route 24, release       routed    +15.1    0        +5.8      -         0     8,954          joiner_release.rst
slice ECO, second revision  routed    +24.1    0        +3.5      -         0     6,534        slice_eco.rst
=========================== ========= ======== ======== ========= ========= ===== ============ ====================

The area is the standard cells' (without macros or taps). Routed rows give sign-off's figures: setup at SS, hold at FF and the cell area of its own report. Global-route rows give the repair's last reading (WNS and its endpoint TNS) and the hold after the tree, from placement parasitics. The top's overflow is from a global route of its placed database outside the flow. A tree row gives the slack after the repair that follows the tree, from placement parasitics. Placement rows 10 and 11 give the slack on a global route of the placed database outside the flow, before any repair and with ideal clocks. Stopped rows (grt stop, drt stop) ended on a tool fault or were stopped, as their record says. Mutation and bench runs are recorded in Bench and mutants.

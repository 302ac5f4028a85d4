Slice global route
==================

Runs: ``make slice-grt NUM_CORES=8``, twice, then ``make report-run LEVEL=slice STAGE=grt``.

First run
---------

Global routing itself was clean (no overflow, 22.3% of the derated resources),
but the repair that follows it stalled. After twelve minutes in
``repair_design``, the stack showed it buffering one net, with every new repeater
sending the global router back to that net::

    #3  grt::GlobalRouter::findRouting(...)
    #4  grt::GlobalRouter::updateDirtyRoutes(bool)
    #5  est::EstimateParasitics::ensureWireParasitic(...)
    #6  rsz::Resizer::resizeToTargetSlew(...)
    #7  rsz::RepairDesign::makeRepeater(...)

A check of the clock-tree database with placement parasitics named the net::

    scan_en pins: 6520
    u_output_buffer/gen_row[0].row_data[190]$_DFF_P_/SE  320.0 67589.2 -67269.2 (VIOLATED)

The scan enable was under case analysis until the tree, so the repairs of
placement left it alone, and it reached global route as one unbuffered net of
6,520 pins. The run was stopped.

Fix
---

The step after the tree now runs ``repair_design`` ahead of the timing repair,
from placement parasitics. It took 11 s::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 627 buffers in 1 nets.

Second run
----------

Global routing took 16 s, and the whole stage 4 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              325511        125241           38.48%             0 /  0 /  0
    M3              460023        191508           41.63%             0 /  0 /  0
    M4              351444         33470            9.52%             0 /  0 /  0
    M5              355861         39862           11.20%             0 /  0 /  0
    M6              237730            71            0.03%             0 /  0 /  0
    Total          1730569        390152           22.54%             0 /  0 /  0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 333 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 357 hold buffers.

The router wrote no congestion report, since no tile overflowed. The routing
heat map of the database (``gui::dump_heatmap Routing``, 45,149 gcells) is at
100% only over the two regfile columns, whose obstructions fill M1 to M4.
Between them, 10% of the gcells are above 85% and 1,393 above 90%, spread over
the logic rather than gathered at one place.

============================ ========= =========
figure                       SS        FF
============================ ========= =========
setup WNS (ps)               +0.7      +200.6
hold WNS (ps)                +39.8     +9.7
mean clock arrival (ps)      367.7     214.4
cells                        48,121
utilization                  57.5%
SLVT                         19.0%
============================ ========= =========

Setup is only just met at SS, on a register-to-register path, and hold at FF
has 9.7 ps. With no overflow and timing met at both corners, detailed routing
was started.

With the regfiles on their own clock buffers
--------------------------------------------

After the change described in Slice clock tree, global route ran again on the
new tree (``make slice-files slice-views``)::

    Total          1730569        384725           22.23%             0 /  0 /  0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 149 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 129 hold buffers.

============================ ========= =========
figure                       SS        FF
============================ ========= =========
setup WNS (ps)               +13.0     +200.7
hold WNS (ps)                +39.8     +10.4
mean clock arrival (ps)      367.9     214.6
cells                        46,623
utilization                  56.7%
SLVT                         19.6%
============================ ========= =========

Against the first tree, the slice has 1,498 fewer cells and 12 ps more setup
slack at global route.

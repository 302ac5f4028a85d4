Top placement 3 and 4, with scan chains
=======================================

`make joiner-place joiner-report joiner-check` with the chains stitched after global placement (merge 5efd110).

**Run 3** (commit e059284) stitched four `clk` chains and the `aclk` chain, but timing fell apart::

    [INFO FLW-0914] stitched 7712 scan flops into 5 chains
    [INFO FLW-0940] SLVT on 33.5% of 49380 cells
    setup_wns_ps -252.5
    setup_tns_ps -139152.2

The worst path ran from slice 7's last chain flop through seven buffers across the die to `scan_out[31]` on the west edge, against the 555 ps output budget that the functional SDC gave the scan ports (773.5 ps arrival, 521 ps required). With that miss in the design, the SLVT recovery of the placement hook left the crossbar's grant nets short of drive (an INVx1 with 500 ps of slew and a BUFx2 with fanout 47 on the path to slice 6's select, -217.6 ps).

In functional mode `scan_en` holds every scan flop on its functional input, so the scan ports carry nothing that is used, and their budgets there only keep them constrained. They are now 100 ps in functional mode (signoff/joiner.toml and constraints/joiner_func.sdc), and shift mode keeps its 4 ns.

**Run 4** (commit 6932617) from build/joiner/reports/place_slow.txt::

    cells 49339
    slvt_pct 24.1
    setup_wns_ps 23.0
    setup_tns_ps 0.0
    hold_wns_ps 19.3

================== ============== ============
figure             run 3          run 4
================== ============== ============
setup WNS at SS    -252.5 ps      +23.0 ps
setup TNS at SS    -139,152 ps    0
setup WNS at FF    -31.1 ps       +114.8 ps
hold at FF         -              +2.7 ps
SLVT share         26.6%          24.1%
================== ============== ============

The floorplan check traced every chain: 1,909, 1,909, 1,908 and 1,908 flops on chains 32 to 35, 78 on chain 36, all 7,712 scan flops, and each slice chain passing from its `scan_in` bit to its `scan_out` bit.

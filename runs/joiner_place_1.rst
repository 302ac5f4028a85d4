Top placement 1 and 2
=====================

`make joiner-place joiner-report` at commit 93cc9b9, with the slice's timing views from its placed database.

**Run 1.** The first top placement reported clean setup, but the slice's Liberty views had been written before the slice had a clock tree, and `write_timing_model` had put the unbuffered gated clock nets (1.52 ns) into the clock-tree-path arcs of the slice's clock pin. The top subtracted that from every slice output, which hid about -147 ps. flow/slice/views.tcl now sets those two arcs to zero, which is valid only until the slice has its tree. Run 1 also had SLVT on 33.2% of its cells, above the limit of 32%::

    [ERROR FLW-0930] SLVT on 33.2% of the cells, above 32%

**Run 2.** The placement hook (flow/common/threshold.tcl) now runs `repair_timing -recover_power 100` when SLVT exceeds 30% of the cells. From build/joiner/reports/place_slow.txt::

    cells 49384
    utilization_pct 57.92
    slvt_pct 24.2
    setup_wns_ps 28.1
    hold_wns_ps 19.3

The recovery spends slack down to a wall of paths at +28 to +31 ps. The worst one runs from a crossbar grant register at the centre to the 276-bit select at slice 6 through a buffer tree with slews up to 344 ps::

    u_crossbar/grant_plane[13]/QN     58.9
    place16519/Y (BUFx10, fanout 98) 343.5
    place16518/Y (BUFx2, fanout 43)  556.3
    g_slice[6].u_select/_1973_/Y     924.7
    u_slice_6/in_data[236]           981.7   required 1009.9

A copy of each slice's grant registered at its south edge would remove this. The other paths of the wall are a slice's `out_valid` steering the 282-bit level-1 merge mux in the same cycle (+29.9 ps) and the AXI4-Lite ready outputs, which depend on `awvalid` in the same cycle (+32.6 ps port to port).

================ ================== ==========
figure           run 1              run 2
================ ================== ==========
setup WNS at SS  -147 ps (hidden)   +28.1 ps
SLVT share       33.2%              24.2%
================ ================== ==========

A global route of the placed top outside the flow had no overflow (13.7% of the capacity used overall, M4 22.5%, M6 21.0%), so the strips keep their heights of 60, 40 and 20 um until hold buffers are in.

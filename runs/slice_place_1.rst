Slice placement 1
=================

`make slice-place slice-report` at commit 93cc9b9 (NUM_CORES=4), the first placement of the full-size slice with its designed floorplan.

From build/slice/reports/place_slow.txt::

    cells 41555
    utilization_pct 51.64
    slvt_pct 21.6
    setup_wns_ps 89.0
    setup_input_to_register_ps 89.0
    setup_register_to_register_ps 97.7
    setup_into_macros_ps 209.1
    setup_out_of_macros_ps 396.2

The macros limit nothing: paths into the register files have 209 ps to spare and paths out of them 396 ps. The two worst groups are in the RTL. `in_seq` is compared against the window's entries before its first register (690.5 ps arrival, an input buffer with fanout 20, an XNOR and two ANDs into `u_window/arrival_open`), and the window's issue choice feeds back into its own busy flags in about 19 cells (`u_window/busy[6]`, +97.7 ps). Both leave positive slack at SS, so the RTL was kept.

Hold at FF is -12.9 ps (TNS -409.6 ps) with ideal clocks, which is left to the hold repair after the clock tree.

The floorplan check (`make slice-check`) passed: 52.60% utilization on the floorplan database, regfiles in two columns with the west column mirrored and pins facing the logic, halos, room for five hold buffers per macro input (101 um2 kept against 29 needed), pins by edge, the reserved west pin place, routing layers M2 to M6 and no plain flop left. It refused both bad cases in tests/cases (a routing layer of M7, a halo of 0).

Top routed to GDS and signed off whole
======================================

Runs: ``make joiner-files NUM_CORES=8`` at commit 55dd75a (3 h 40 min from
synthesis to GDS, 2 h of it in repair at global route); then
``signoff run signoff/joiner.toml -j 8 --record`` (49 minutes, drc 48 of
them); then ``make flat-timing flat-timing-case scan-check x-check
x-check-cases target-checks target-cases scan_stage=6_final
target_stage=6_final``.

Tool lines
----------

::

    [INFO DRT-0199]   Number of violations = 0.
    final |  0 | 132 | 0 | +0.4% | -117.443 | -1302.423 | g_level2[0].u_merge/prefer_second$_SDFFE_PN0P_/SI
                                                        (repair_timing at global route, 7,353 s)

    SIGNOFF FAIL joiner (not signed off): 6 passed; failed: gatesim, size, equiv, rtl, crossings, ...; open: structure, ir, slack, clocks, electrical, levels
        fail setup/func/SS: -0.2334 ns, g_slice[7].u_port.cfg_timeout_limit[2]$_DFF_P_/QN to u_slice_7/cfg_timeout_limit[2]; 1811 of 17792 endpoints miss
        fail hold/func/FF: -0.073155 ns, u_level3/u_buffer.out_data[1]$_DFF_P_/QN to g_level2[0].u_merge/prefer_second$_SDFFE_PN0P_/SI; 479 of 17792 endpoints miss
        fail port_skew/func/SS/clk: 0.12982 ns (at most 0.05555); 364 of 2542 port registers over
        fail slew/func/TT: 433.86 ps (at most 60), g_slice[4].u_port.cfg_inject[0]$_SDFF_PN0_/CLK
        fail drop/VSS: 12.11 % (at most 2.5), 84.8 mV at place13623 (355.212, 59.94)
        fail drop/VDD: 3.7497 % (at most 2.5), 26.2 mV at u_slice_5 (549.192, 144.033)
    figures: cell_area_um2=8249 wire_length_um=1.2472e+06 power_mw=470.4 setup_slack_ns=-0.2334 hold_slack_ns=-0.073155 timed_endpoints=36302

Every other failing check failed only on rows of signoff/pending written
before the top was routed; those rows were replaced by the misses above.
structure failed on four constant AXI4-Lite response bits and 22 unread
address and data bits; each now has an allowance with its reason in
signoff/joiner.toml, and ``signoff run signoff/joiner.toml --only structure``
then failed only on its stale pending row.

Diagnosis
---------

- Setup: the worst paths run from the top's configuration registers
  (u_registers, g_slice[N].u_port) across the die through chains of BUFx2
  buffers from placement's repair, each at about 330 ps of slew. A global
  route of the same tree with clock nets on M5 to M7 and resistance-aware
  layer assignment read -547.8 ps before repair, against -1,133.6 ps for the
  stock route, and the slice clock pins arrived at 297 ps against 409 to
  455 ps.
- Clock: the clk port reaches the tree's root through wire* buffers that
  placement's repair put on the long input net (wire17606/A at 0.66 ns), so
  port-register skew and clock slew fail.
- Hold: 479 endpoints at FF, most of them shift paths into SI pins.
- IR drop: VSS drops three times as far as VDD on the same grid; the cause
  is not diagnosed.

The project's own checks on the final databases
-----------------------------------------------

============================= =================================================
check                         result
============================= =================================================
scan shift (scan-check)       PASS: 4 slice chains and 37 top chains shift
                              through; the cut case fails on chain 1 only
x-check, x-check-cases        PASS
utilization, channels, SLVT   PASS: slice 53.39%, channels 12.000 um, SLVT
                              20.0% (slice) and 19.5% (top)
port-register skew            FAIL at both levels: on the routed databases the
                              script reads 0.0 ps for some port registers
                              (slice 0.0 to 310.3 ps, while sign-off reads
                              27.3 ps of port skew there). The script's
                              reading of a routed database is wrong; not
                              diagnosed
target-cases                  FAIL: exit 2 after the Makefile change that
                              points the utilization cases at the placed
                              database; not diagnosed
flat timing                   FAIL: 4,247 drivers without parasitics at each
                              corner, so its slack (SS setup -553.3 ps, hold
                              -200.6 ps; FF setup -144.9 ps, hold -79.4 ps)
                              can't be compared with sign-off's (-233.4 and
                              -73.2 ps). The case with a slice's parasitics
                              left out fails as it must (49,596 drivers)
============================= =================================================

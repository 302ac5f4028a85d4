Scan chains and target checks on the placed slice
=================================================

The slice was built through placement with the chains stitched in the placement stage (`make slice-place joiner-place NUM_CORES=4`). The top's placement had not finished when these results were taken, so its chains, its shift test and its channels are not recorded here. The stitch itself was also run on a copy of the top's globally placed database from the main line, where it gave four `clk` chains of 1,908 flops (chains 32 to 35) and an `aclk` chain of 78 flops (chain 36), with 7,710 flops in all.

Chains of the slice
-------------------

The stitch log (3_3_place_gp) reads:

.. code-block:: text

   [INFO FLW-0904] chain 0 on clk: 1621 flops, inverting yes, about 2111 um, ends on u_slot_table/tick_count\[0\]$_SDFFE_PP0P_
   [INFO FLW-0904] chain 1 on clk: 1621 flops, inverting yes, about 2327 um, ends on lane_row\[36\]$_DFF_P_
   [INFO FLW-0904] chain 2 on clk: 1620 flops, inverting no, about 3028 um, ends on lane_row\[91\]$_DFF_P_
   [INFO FLW-0904] chain 3 on clk: 1620 flops, inverting no, about 2737 um, ends on u_output_buffer/gen_row\[3\].row_data\[17\]$_DFF_P_
   [INFO FLW-0914] stitched 6482 scan flops into 4 chains, table in .../slice/base/scan_chains.tsv

===== ======= ====== ========= ===================
chain clock   flops  inverting chain wire (um)
===== ======= ====== ========= ===================
0     `clk`   1,621  yes       2,111
1     `clk`   1,621  yes       2,327
2     `clk`   1,620  no        3,028
3     `clk`   1,620  no        2,737
===== ======= ====== ========= ===================

The wire is the sum of Manhattan distances between neighbouring flops and to the pins, before detailed placement.

Shift test
----------

`make scan-check-slice scan-check-cut` wrote the netlist from 3_place.odb and shifted 1,877 cycles of a random pattern through all four chains in Icarus, with `scan_en` at 1:

.. code-block:: text

   PASS  chain  0 clk  length  1621 inverting yes  257 bits out after 1621 shifts, inverted
   PASS  chain  1 clk  length  1621 inverting yes  257 bits out after 1621 shifts, inverted
   PASS  chain  2 clk  length  1620 inverting no   258 bits out after 1620 shifts, true
   PASS  chain  3 clk  length  1620 inverting no   258 bits out after 1620 shifts, true
   scan shift: 4 passed, 0 failed

With chain 1 cut in the middle (`--cut 1`), only that chain failed:

.. code-block:: text

   cut chain 1 at flop 810 of 1621 traced (\u_window/gen_entry[5].entry_data[247]$_DFF_P_): SI tied to 0
   FAIL  chain  1 clk  length  1621 inverting yes  no length and inversion fits what leaves it (0 unknown bits)
   scan shift: 3 passed, 1 failed

Target figures
--------------

========================= ================= ======================================= =======
figure                    bound             slice, 3_place.odb                      result
========================= ================= ======================================= =======
utilization               53% within 1      51.64%                                  FAIL
SLVT share                at most 32%       8,989 of 41,553 cells, 21.6%            PASS
port-register skew (clk)  55.6 ps           3,347 registers, ideal clock, 0.0 ps    PASS
========================= ================= ======================================= =======

.. code-block:: text

   FAIL  utilization 51.64% (53 within 1)
   PASS  SLVT 8989 of 41553 cells, 21.6% (at most 32)
   PASS  clk ideal clock: 3347 port registers, insertion 0.0 ps mean, 0.0 to 0.0, 0.0 ps from the mean (at most 55.6)

The skew figure is trivial until the tree is built, because the clocks are ideal. The script switches to propagated clocks once the database holds the tree builder's `clkbuf_*` cells.

Each check refused its bad case from tests/cases:

.. code-block:: text

   FAIL  utilization 37.71% (53 within 1)                      (utilization_cells_lost.tcl)
   FAIL  SLVT 25271 of 41553 cells, 60.8% (at most 32)          (slvt_swapped.tcl)
   FAIL  clk ideal clock: 3347 port registers, insertion 0.0 ps mean, 0.0 to 60.0, 60.0 ps from the mean (at most 55.6)
                                                               (port_skew_late.tcl)

The channel case (channel_wide.tcl) needs the placed top and was not run.

Four-state reset check
----------------------

`make x-check` runs the top RTL, elaborated by Yosys, for 400 cycles of `clk` in Icarus with plane traffic, host back-pressure and AXI4-Lite writes and reads. It fails on the RTL:

.. code-block:: text

   XCHECK unknown cycle 4: host_valid host_missing host_error
   XCHECK unknown cycle 400: plane_ready host_valid host_missing host_error axil_awready axil_wready axil_bvalid
   x check: 400 cycles, control outputs unknown in 397

The reset sequencer's `step` had no reset and never left X in four-state simulation, because every branch of its next state depended on it. The internal resets and `port_open` followed it. The sequencer was changed at commit 92a6a95: the step is cleared while the pin register shows reset and counts from its release, and the two-cycle gap between the ports closing and the core entering reset comes from two more pin stages. `host_missing` and `host_error` are payload of the host output register, unknown until the first row leaves, so the check now judges them only while `host_valid` is high. At commit e059284 the check passes and its bad case still fails:

.. code-block:: text

   x check: 400 cycles, control outputs unknown in 0                   (RTL)
   XCHECK unknown cycle 400: plane_ready host_valid axil_awready axil_wready axil_bvalid
   x check: 400 cycles, control outputs unknown in 365                 (xcheck_axil_idle)

With the AXI4-Lite slave's `idle` left without reset (tests/cases/xcheck_axil_idle), the slave's readies become unknown, and through the configuration registers that it writes, `plane_ready` and `host_valid` as well.

Slice clock tree
================

Runs: ``make slice-cts NUM_CORES=8`` (2 min 26 s), then ``make report-run LEVEL=slice STAGE=cts``;
later the same with the regfiles on buffers of their own (see the last section).

The tree was built on the placed slice with the regfiles' ten clock pins held out
of it, and each pin was then hung on the nearest leaf of the register tree. Timing was
repaired after the tree against port budgets that follow it.

Tool lines
----------

::

    [INFO FLW-0962] 10 regfile clock pins held out of the tree
    [INFO CTS-0011]  Clock net "clk" for macros has 38 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1145 sinks.
    [INFO FLW-0965] u_regfile_data_0/u_macro/rclk on clknet_leaf_1_clk_regs, 49.1 um from its driver
    [INFO FLW-0965] u_regfile_data_1/u_macro/rclk on clknet_leaf_11_clk_regs, 63.1 um from its driver
    [INFO FLW-0965] u_regfile_side/u_macro/rclk on clknet_leaf_20_clk_regs, 9.9 um from its driver
    [INFO FLW-0970] 6303 scan inputs still on their own flop's output
      423.0 source latency u_output_buffer/hold$_SDFF_PP0_/CLK ^
     -188.7 target latency u_output_buffer/gen_row[1].u_gate.u_icg/CLK ^
      269.3 setup skew
    worst slack max -76.5
    worst slack min -140.4
    [INFO RSZ-0046] Found 2821 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4502 hold buffers.
    worst slack max 2.6
    worst slack min 19.9

Diagnosis
---------

The 38 clock gates form the macro group of the tree builder, so the gated
branches start at the root while the free registers sit behind their own
levels. The 269 ps of skew is between a gate's clock pin and a free register
that drives its enable, and it is a gating check, which the repair met.

Most hold buffers stand on the regfile inputs (the worst endpoints of the hold
repair are ``wdata_in`` pins), whose hold time is about 50 ps at every corner.
They went into the room kept free beside the macro pins during placement, and
detailed placement moved no cell more than 4 um.

The scan loops (SI on the flop's own QN) are held out of the flow's hold repair.
With the scan enable free, they would otherwise take a buffer each wherever their
slack is under the 20 ps margin (4,645 of them after placement).

Result
------

One corner a session, functional mode, placement parasitics:

============================ ========= =========
figure                       SS        FF
============================ ========= =========
setup WNS (ps)               +14.6     +201.7
hold WNS (ps)                +26.9     +9.3
mean clock arrival (ps)      357.8     206.7
cells                        47,137
utilization                  56.3%
SLVT                         19.4%
============================ ========= =========

Against placement (ideal clocks: +89 ps setup at SS, -12.9 ps hold at FF,
41,555 cells), the tree and its repair cost 5,582 cells, 4,502 of them hold buffers.

Regfiles on buffers of their own
--------------------------------

Sign-off of the first routed slice found six register clock pins over the
clock-slew limit at TT (88.8 ps at ``stage_error[4]$_DFFE_PP_/CLK``, limit
60). All six were on the three leaves that the regfiles had been hung on, and a
check of the routed database showed why::

    stage_error[4]$_DFFE_PP_/CLK     88.8 net clknet_leaf_11_clk_regs driver clkbuf_leaf_11_clk_regs/Y loads 15
    u_regfile_data_1/u_macro/rclk   222.0 net clknet_leaf_11_clk_regs driver clkbuf_leaf_11_clk_regs/Y loads 15

The nearest leaf driver was 31 to 63 um from the pins, and the wire and the two
clock pins of each macro loaded it. Each regfile now gets a copy of the leaf
buffer beside its pins, on the leaf buffer's own input net, so it is clocked at
the leaf's level and the leaves keep their load::

    [INFO FLW-0965] u_regfile_data_1/u_macro clocked by clkbuf_regfile_1 from clknet_3_1_0_clk_regs, whose leaf clkbuf_leaf_11_clk_regs is 63.1 um away
    worst slack max -76.5
    worst slack min -77.0
    [INFO RSZ-0046] Found 2769 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3227 hold buffers.
    worst slack max 3.3
    worst slack min 19.6

The worst hold miss before repair went from -140.4 to -77.0 ps, and the repair
needed 3,227 hold buffers instead of 4,502.

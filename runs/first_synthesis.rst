First synthesis
===============

The full-size RTL at commit c99e9f5 was synthesised by `make slice-synth joiner-synth` (Yosys in ORFS, WC corner, LVT, RVT and SLVT cells, hierarchical). A second slice synthesis with the default of `LANES` set to 4 in a scratch copy of the RTL gave the other figure.

From build/slice/reports/asap7/slice/base/synth_stat.txt::

    43351 6.97E+03 cells
    Chip area for top module '\joiner_slice': 6966.466040

================== ======== ========= ================ =============
level              estimate cells     area (um2)       throughput
================== ======== ========= ================ =============
slice, LANES = 8   26,000   43,351    5,562 + 1,404.5  230.4 Gb/s
slice, LANES = 4   26,000   34,617    4,631 + 1,404.5  115.2 Gb/s
top                18,000   46,605    -                230.4 Gb/s
================== ======== ========= ================ =============

`LANES` = 4 lies nearer the estimate but halves the throughput, so `LANES` stays 8. Both levels are far above the estimates, so the specification corrects the planned sizes (Cross-plane reduction joiner, First synthesis) and redoes the slice outline from the synthesised area: 86.40 by 170.64 um at 53%. The locked limits allow 78,000 cells in the slice and 54,000 at the top at synthesis, so neither count fails the size check.

# davangere-rj

The cross-plane reduction joiner of a four-plane AI NIC. It adds the FP32 partial sums that the four network planes return for each 256-byte chunk and returns one reduced row per cycle to the host, with a missing-plane mask for rows that time out. It is implemented in ASAP7 at 900 MHz as eight hardened slices (`joiner_slice`, five 128x64 register-file macros each) under one top (`joiner`). The specification is doc/plan.rst and doc/interface.rst.

![placed top](runs/joiner_place.png)

This revision is not signed off. The design has been placed at both levels; clock trees, routing, GDS and a whole sign-off run are still to come.

## Targets and results

| target | required | measured | run | commit |
|---|---|---|---|---|
| egress throughput, all planes busy | at least 200 Gb/s | 230.4 Gb/s | `signoff --only bench`, run workload | 78c98d8 |
| latency of a last beat without contention | at most 16 cycles | 15 cycles | `signoff --only bench`, run latency | 78c98d8 |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 28 / 19 | `signoff --only mutants` | 78c98d8 |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 29 / 19 | `signoff --only mutants` | 78c98d8 |
| setup WNS at SS after placement, slice | -55 ps or better | +89.0 ps | `make slice-report` | 93cc9b9 |
| setup WNS at SS after placement, top | -55 ps or better | +28.1 ps | `make joiner-report` | 93cc9b9 |
| slice utilization | 53% | 52.60% (floorplan), 51.64% (placed) | `make slice-check` | 93cc9b9 |
| SLVT share of cells (slice / top) | at most 32% | 21.6% / 24.2% | `make slice-report joiner-report` | 93cc9b9 |
| cells at first synthesis (slice / top) | 26,000 / 18,000 estimated | 43,351 / 46,605 | `make slice-synth joiner-synth` | c99e9f5 |
| setup and hold at SS and FF, routed | 0 or better | not run yet | | |
| static IR drop (slice / top) | 0.5% / 2.5% | not run yet | | |
| DRC, LVS, antennas | clean | not run yet | | |

Open items are listed in signoff/pending, with their figures.

## Layout

| path | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | the project's model of the kit's `fakeregfile_128x64` |
| tb/ | the self-checking top testbench `joiner_tb` |
| model/ | Murphi models of the slot protocol and the slice pipeline, the Python reference model |
| constraints/ | SDC for each level and mode |
| flow/ | OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, design review, models, verification plan |
| runs/ | run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and rumur (Debian package) for `make model`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with mutants at both levels, the slice flow through placement with its checks, and early sign-off runs at both levels |
| `make all` | both levels through placement, their reports, pictures and floorplan checks |
| `make model` | the Murphi models (several minutes, outside CI) |
| `signoff run signoff/slice.toml`, `signoff run signoff/joiner.toml` | sign-off of each level, slice first |

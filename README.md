# davangere-rj

The cross-plane reduction joiner of a four-plane AI NIC. It adds the FP32 partial sums that the four network planes return for each 256-byte chunk and returns one reduced row per cycle to the host, with a missing-plane mask for rows that time out. It is implemented in ASAP7 at 900 MHz as eight hardened slices (`joiner_slice`, five 128x64 register-file macros each) under one top (`joiner`). The specification is the plan (Cross-plane reduction joiner) with the interface specification (Joiner interface).

![routed top](runs/joiner_route.png)

Status at commit b340b89 (release run 24, record "First revision: flat timing by sign-off's reference, and the release run"): the first revision passes the sign-off command at both levels and every own check of the release target. The slice gives SIGNOFF PASS, the top SIGNOFF PASS, and flat timing across the hierarchy passes in both modes at SS and FF (setup +12.2 ps and hold +16.0 ps at SS, setup +99.5 ps and hold +4.9 ps at FF in functional mode). The timing at SS and FF of both levels and across them is an estimate, because the register file has a typical Liberty view only and is timed at those corners with a 10% derate (Joiner integration, section Estimates). The run was made in two parts in one fresh clone: the build up to the top's detailed route from an empty build folder at b3541ee, then `make signoff` at b340b89, which found those stages' inputs unchanged and skipped them. No single command ran from an empty folder to the end at one commit. The RTL is frozen at commit 92a6a95 (Cross-plane reduction joiner, section RTL freeze).

The second revision (replayed beats dropped, Cross-plane reduction joiner, section Second revision) is not signed off. Its specification, reference model, protocol models, RTL and testbench patches (eco/) and the slice's physical ECO exist; the second-revision testbench passes at both levels. The slice ECO misses routing and DRC (22 corner spacings against held wires), equivalence (8 undecided registers) and one gate-level run, and the top's physical ECO is not yet written. Every miss is listed in signoff/pending.

## Targets and results

| target | required | measured | run | commit |
|---|---|---|---|---|
| egress throughput, all planes busy | at least 200 Gb/s | 230.4 Gb/s | `signoff --only bench`, run workload | 92a6a95 |
| latency of a last beat without contention | at most 16 cycles | 15 cycles | `signoff --only bench`, run latency | 92a6a95 |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 29 / 20 | `signoff --only mutants` | 4c76ec0 |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 30 / 19 | `signoff --only mutants` | 4c76ec0 |
| RTL line and branch coverage (both levels) | 90% | passed | `signoff --only coverage` | c99e9f5 |
| setup WNS at SS after placement, slice | -55 ps or better | +91.0 ps, estimate | `make slice-report` | e059284 |
| setup WNS at SS after placement, top | -55 ps or better | +23.0 ps, estimate | `make joiner-report` | 6932617 |
| hold after placement at FF, ideal clocks (slice / top) | 0 or better | -12.4 ps / +2.7 ps, estimates | `make slice-report joiner-report` | 6932617 |
| slice utilization | 53% | 53.39% placed (run 24) | `make target-checks` | b340b89 |
| channels between slices | at most 12 um | 12.0 um (run 24) | `make target-checks` | b340b89 |
| SLVT share of cells (slice / top) | at most 32% | 19.9% / 23.5% routed (run 24) | `make target-checks` | b340b89 |
| scan chains (slice / top) | 4 per slice, own chains at the top | 4 of 1,621 to 1,622 / 32 of 1,621 to 1,622 through the slices, 4 of 1,921 to 1,922 and 1 of 78; all 37 shift, the cut chain fails (run 24) | `make scan-check` | b340b89 |
| control outputs known after reset (four-state) | none unknown | 0 of 400 cycles; the bad case has 365 (run 24) | `make x-check x-check-cases` | b340b89 |
| cells at first synthesis (slice / top) | 26,000 / 18,000 estimated | 43,351 / 46,605 | `make slice-synth joiner-synth` | c99e9f5 |
| placed cells (slice / top) | 26,000 / 18,000 estimated; 43,000 / 47,000 planned from the first synthesis | 45,900 / 72,246 (run 24) | `signoff run` | b340b89 |
| second revision: testbench (slice / top) | every run passes | 12 of 12 / 12 of 12, 230.4 Gb/s, 15 cycles | `signoff run signoff/{slice,joiner}_eco.toml --only bench` | 531c48b |
| second revision: cells added or moved (slice / top) | at most 200 / 20 | 27 (7 new, 20 spares, 0 moved) / not built | `make eco-count` | 22caaa1 |
| setup at SS and hold at FF, routed, with parasitics (slice) | 0 or better | +27.1 ps / +5.4 ps (run 24), estimates | `signoff run signoff/slice.toml` | b340b89 |
| setup at SS and hold at FF, routed, with parasitics (top) | 0 or better | +15.1 ps / +5.8 ps (SS hold +16.0 ps), run 24, estimates | `signoff run signoff/joiner.toml` | b340b89 |
| setup and hold across the hierarchy (flat), func / shift | 0 or better | SS +12.2 / +16.0 ps, FF +99.5 / +4.9 ps; shift SS +5,001.2 / +16.0 ps, FF +5,336.5 / +4.9 ps (run 24), estimates | `make flat-timing` | b340b89 |
| skew at port registers (slice / top) | at most 55.6 ps | 44.1 ps / 45.1 ps at sign-off's worst corner; 32.4 ps / 23.2 ps at SS by the own check (run 24) | `signoff run`, `make target-checks` | b340b89 |
| static IR drop (slice / top) | 0.5% / 2.5% | 0.452% / 2.24% (run 24) | `signoff run` | b340b89 |
| DRC, LVS, antennas (slice / top) | clean | clean (the kit has no antenna rules) / pass (run 24) | `signoff run` | b340b89 |
| sign-off (slice / top) | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS (run 24), timing at SS and FF an estimate | `make signoff` | b340b89 |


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
| doc/ | specification, design review, models, verification plan, integration |
| runs/ | run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off checks), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and rumur (Debian package) for `make model`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off function checks with mutants and coverage at both levels, the second revision's testbench on its patched copy at both levels with its bad case, the slice flow through placement with its floorplan, chain, placement and supply checks, the slice's scan shift, the four-state check, and early sign-off runs at both levels |
| `make all` | both levels through placement, their reports, pictures and floorplan checks |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make scan-check target-checks target-cases` | scan shift through every chain of both levels, and the project's own target checks with their bad cases |
| `signoff run signoff/slice.toml`, `signoff run signoff/joiner.toml` | sign-off of each level, slice first |
| `make flat-timing flat-timing-case` | setup and hold across the hierarchy in both modes at SS and FF, from both levels' final netlists and parasitics, with port delays counted from the reference register that the top's sign-off uses, with its bad case |
| `make eco-sources`, `make eco-bench-case`, `make eco-count` | the second revision: its RTL and testbench patched in a copy (build/eco), the bench's bad case (the first revision's RTL must fail), and the count of cells that its physical ECO adds or moves |
| `make handoff` | the views for chip integration at both levels, in build/handoff/slice and build/handoff/joiner, from the final databases. A level is written again only when its inputs change, and the target fails on a missing or empty view |
| `make handoff-eco` | the second revision's slice views, in build/handoff_eco/slice |
| `make signoff` | the release run: both levels from a clean checkout to GDS, the sign-off command on each, the hand-off views, and every check above on the final databases (`scan_stage=6_final target_stage=6_final`) |

## Hand-off views

`make handoff` writes these files for each level, with NAME `joiner_slice` or `joiner`. The integration document (Joiner integration) gives the ports, budgets, clocks, resets, scan chains, supply and bumps that go with them.

- NAME.gds, the layout (the top's with the slices merged in)
- NAME.lef, the abstract
- NAME.v, the netlist
- NAME_slow.lib, NAME_typical.lib, NAME_fast.lib, the timing models at SS, TT and FF, one corner a session
- NAME_slow.spef, NAME_typical.spef, NAME_fast.spef, the parasitics of the final extraction
- NAME_func.sdc, NAME_shift.sdc, the constraints of each mode, with the budgets' reference registers named

The Liberty views at SS and FF, and the top's typical view through the slices, are estimates (Joiner integration, section Estimates). `make handoff-eco` writes the second revision's slice views in build/handoff_eco/slice, from the slice ECO's database and views and its own mode constraints, which carry the budget of `sts_replay`. The second revision's top has no database, so it has no views yet.

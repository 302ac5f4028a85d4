# davangere-rj

The cross-plane reduction joiner of a four-plane AI NIC. It adds the FP32 partial sums that the four network planes return for each 256-byte chunk and returns one reduced row per cycle to the host, with a missing-plane mask for rows that time out. It is implemented in ASAP7 at 900 MHz as eight hardened slices (`joiner_slice`, five 128x64 register-file macros each) under one top (`joiner`). The specification is the plan (Cross-plane reduction joiner) with the interface specification (Joiner interface).

![routed top](runs/joiner_route.png)

This revision is not signed off. The slice passes its whole sign-off run (SIGNOFF PASS, record "Slice rebuilt with buffered scan outputs: SIGNOFF PASS" in runs/; again in run 21). The top passed its whole sign-off run for the first time in run 19, on run 18's database (record "Top: a repair stage on the routed top, and hold across the hierarchy"), while the project's own flat timing across the hierarchy missed hold on hundreds of first-level merge registers behind the slices' outputs: the slice's timing view carries only the longest path to each output, so the top, and sign-off with it, cannot see these paths. The ECO stage lists those paths by flat timing and chains them (record "Top: hold across the hierarchy mended in the ECO stage"). Run 20 left 10 flat hold misses at SS and 29 at FF and failed sign-off on one slew pin. Run 21 is the release run, `make signoff`, in a clean clone at commit 313de67 (pending rows of 768a112, read from the same database before the top's whole run): the slice passes (SIGNOFF PASS) and the top's whole sign-off run ends SIGNOFF OPEN on one item, setup at SS (-7.9 ps on 5 endpoints, from slice 5's out_valid to a merge level's head clock gate behind the ECO's clock-slew split buffer, and from input ports; open in signoff/pending); hold (+4.8 ps at SS, +5.8 ps at FF), electrical (the slew miss of run 20 mended), clocks, routing, DRC, LVS and IR pass. Its flat timing misses hold on 146 endpoints at SS (-26.7 ps) and 293 at FF (-27.5 ps): most likely because the ECO carried the listed slacks over through the D pin, not through the slice's paths, so that registers that its clock splits moved got no chain (read for one register, not confirmed from the ECO's own slacks); the ECO now carries them through each branch of those paths (commit 3b6630b, not yet run). The release target ran every step to its end (01:15, after one restart of its ECO stage by hand, recorded) and failed, as it must while these items are open: the top's sign-off is OPEN and flat-timing fails; the scan shift, four-state, target, floorplan and flat bad-case checks pass. Every miss is listed in signoff/pending. The RTL is frozen at commit 92a6a95 (Cross-plane reduction joiner, section RTL freeze).

## Targets and results

| target | required | measured | run | commit |
|---|---|---|---|---|
| egress throughput, all planes busy | at least 200 Gb/s | 230.4 Gb/s | `signoff --only bench`, run workload | 92a6a95 |
| latency of a last beat without contention | at most 16 cycles | 15 cycles | `signoff --only bench`, run latency | 92a6a95 |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 29 / 20 | `signoff --only mutants` | 4c76ec0 |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 30 / 19 | `signoff --only mutants` | 4c76ec0 |
| RTL line and branch coverage (both levels) | 90% | passed | `signoff --only coverage` | c99e9f5 |
| setup WNS at SS after placement, slice | -55 ps or better | +91.0 ps | `make slice-report` | e059284 |
| setup WNS at SS after placement, top | -55 ps or better | +23.0 ps | `make joiner-report` | 6932617 |
| hold after placement at FF, ideal clocks (slice / top) | 0 or better | -12.4 ps / +2.7 ps | `make slice-report joiner-report` | 6932617 |
| slice utilization | 53% | 53.39% placed | `make target-run LEVEL=slice target_stage=6_final` | d90bd97 |
| channels between slices | at most 12 um | 12.0 um | `make target-run LEVEL=joiner` | 6932617 |
| SLVT share of cells (slice / top) | at most 32% | 19.9% routed / 23.8% routed (run 21) | `make target-run target_stage=6_final` | d90bd97 / 313de67 |
| scan chains (slice / top) | 4 per slice, own chains at the top | 4 of 1,621 to 1,622 / 32 of 1,621 to 1,622 through the slices, 4 of 1,921 to 1,922 and 1 of 78; all 37 shift (run 21) | `make scan-check` | 6932617 / 313de67 |
| control outputs known after reset (four-state) | none unknown | 0 of 400 cycles | `make x-check` | e059284 |
| cells at first synthesis (slice / top) | 26,000 / 18,000 estimated | 43,351 / 46,605 | `make slice-synth joiner-synth` | c99e9f5 |
| setup at SS and hold at FF, routed, with parasitics (slice) | 0 or better | +27.1 ps / +5.4 ps | `signoff run signoff/slice.toml` | d90bd97 |
| setup at SS and hold at FF, routed, with parasitics (top) | 0 or better | -7.9 ps on 5 endpoints (open) / +5.8 ps (SS hold +4.8 ps), run 21 | `make signoff` | 313de67 |
| setup at SS and hold at FF across the hierarchy (flat) | 0 or better | -54.8 ps on 23 (-30.0 ps on 9 between registers) / -27.5 ps on 293, SS hold -26.7 ps on 146, run 21 (open; run 20: SS hold -21.3 ps on 10, FF hold -18.3 ps on 29) | `make flat-run` for each corner | 313de67 |
| skew at port registers (slice / top) | at most 55.6 ps | 44.1 ps / 20.6 ps at SS, 43.8 ps at FF (run 21) | `signoff run`, `make target-run` | d90bd97 / 313de67 |
| static IR drop (slice / top) | 0.5% / 2.5% | VDD 0.452%, VSS 0.445% / worst rail 2.25% (run 21) | `signoff run` | d90bd97 / 313de67 |
| DRC, LVS, antennas (slice / top) | clean | clean (the kit has no antenna rules) / clean (run 21) | `signoff run` | d90bd97 / 313de67 |
| sign-off (slice / top) | SIGNOFF PASS | SIGNOFF PASS (again in run 21) / SIGNOFF OPEN in run 21 on setup at SS (open); the last SIGNOFF PASS was run 19, on run 18's database; flat timing, the project's own check, open | `make signoff` | d90bd97, 313de67 / ceefcc0, 313de67 |

The slice's utilization after placement and every check that needs a routed database are open, and are listed in signoff/pending. The port-register skew figures are trivial until the clock trees are built.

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
| `make ci` | the test command: model tests, sign-off function checks with mutants and coverage at both levels, the slice flow through placement with its floorplan, chain, placement and supply checks, the slice's scan shift, the four-state check, and early sign-off runs at both levels |
| `make all` | both levels through placement, their reports, pictures and floorplan checks |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make scan-check target-checks target-cases` | scan shift through every chain of both levels, and the project's own target checks with their bad cases |
| `signoff run signoff/slice.toml`, `signoff run signoff/joiner.toml` | sign-off of each level, slice first |
| `make flat-timing flat-timing-case` | setup and hold across the hierarchy at SS and FF, from both levels' final netlists and parasitics, one corner a run, with its bad case |
| `make signoff` | the release run: both levels from a clean checkout to GDS, the sign-off command on each, and every check above on the final databases (`scan_stage=6_final target_stage=6_final`) |

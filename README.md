# Taupo-A2A transpose engine

Taupo-A2A is the all-to-all transpose engine of one eight-rank group of a scale-up switch, in ASAP7 at 1.4 GHz. Eight ingress links of 256 bits send every collective's chunks, the engine writes each beat into the partition of its destination rank, and each partition drains its complete column, in source-rank order, on its own egress link. The design has two levels: eight identical hardened partitions (`a2a_partition`, 12 SRAM macros each, 96 in all) and the top (`a2a_engine`) with the parsers, the spine, the register port, the TAP with its IEEE 1687 network and the BIST sequencer.

![Routed partition (run P4): input logic west of the macro row, drain and egress at the east end](runs/pictures/a2a_partition_routed_small.png)

![Routed top (run E13): the strip with the parsers, spine taps and test logic on the west, the eight partitions stacked east of it](runs/pictures/a2a_engine_routed_small.png)

## Status

Both levels are taken from the RTL through scan, clock trees, routing, fill, extraction and GDS at full size by `make signoff`, and both route with no router marker. **The partition is signed off**: its whole sign-off run S3 on layout P4 ends in SIGNOFF PASS (27 checks, `runs/signoff_partition_s3.txt`, figures in `runs/signoff.csv`). The top is not signed off: it meets func-mode timing in the flow's final report and passes sign-off's placement, macro, grid and routing checks, but sign-off's slack misses in func mode at the ingress pins (15.2 ps) and in the test modes, its crossing check fails on one scan hop, and its sign-off IR drop check misses. The RTL is frozen at commit 5a464c2, with one later change to a simulation-only assertion for a failing test (commit eb1d784; `runs/rtl_freeze.rst`). CI (`make test`) passes on commit 72641c7 (run C4, 81 minutes, `runs/ci_checks.rst`); later commits change no flow step.

Each figure below names its run in `runs/table.rst`: P4 is the routed partition and E9 the routed top, both on the flow of commit d856463; S3 is the partition's whole sign-off run; C4 is the CI run; E7 and E8 are the top's runs just before E9.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Drain throughput, destination-rotating workload | at least 2.865 Tb/s | 2.8683 Tb/s | sign-off bench, runs S3 and C4 |
| Ingress pin to beat written, no contention | at most 9 cycles | 8 far, 7 near | `make latency`, run C4 |
| Egress pop to beat at the east pin | at most 7 cycles | 5 | `make latency`, run C4 |
| Partition sign-off, every check | SIGNOFF PASS | **PASS**: 27 checks, slack 72 of 72 items (setup +6.3 ps, hold +5.7 ps over every mode at SS, TT and FF), electrical, routing, DRC, LVS, IR, clocks, sdc, constrained, exceptions, gatesim, mutants | run S3 |
| Partition utilization | 63% | 60.3% at placement, 61% after routing (outline 280.8 x 125 um, see DR-30) | run P4 |
| Partition clock tree | balanced, SRAMs early | skew 37.8 ps SS / 27.4 ps FF; SRAM clock 64.6 to 80.7 ps ahead at SS | `make clock-tree-partition`, run P4 |
| Top routing | clean | 0 router markers, 0 wiring faults; sign-off routing 6 of 6 (788 markers in C3) | runs E9, C4 |
| Top, func mode (flow's final report) | met | met: setup +0.7 ps, hold +1.1 ps at the repair's last round | run E9 |
| Top, every mode (sign-off slack) | met | missed: func setup -15.2 ps at ingress2_data[255] (965 endpoints); shift setup -794 ps scan_en into the TAP's tdo flop, hold -63.3 ps into the 1687 synchronizers; capture setup -608 ps in the tck logic | run E9 (C4's layout step) |
| Top clock tree, partitions aligned (DR-11) | within 30 ps | -19.9 to +3.6 ps at SS, -12.9 to +4.3 at FF; core_clk skew 31.3 ps SS | `make clock-tree-engine`, run E9 |
| Flat timing across the hierarchy, SS and FF | met | FF met; SS setup -27.8 ps from egress1_ready into partition 1, missed | `make flat-timing-slow`, `-fast`, runs E9, C4 |
| Scan chains, shift through every chain on the netlists | pass | all 56 chains (6 per partition, 8 at the top) | `make gatesim-scan-engine`, run C4 |
| Routed netlists equal to the RTL | proved | proved at both levels by the equivalence checker; sign-off equiv and rtl pass at both levels | run C4, S3 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | top's draw 27 of 30 and 19 of 20; partition's draw passes | runs C4, S3 |
| Coverage of lines and branches | 90% | 99.7% lines, 97.3% branches (top with the partitions); the partition passes | runs C4, S3 |
| SLVT share | at most 25% of cells | partition 4.1%, top 2.7% | `make cell-share`, runs P4 and E9 |
| Hold buffers | under 7% of cell area | partition 1.52%; top 8.19% (20,720 buffers), missed | `make cell-share`, runs P4 and E9 |
| Static IR drop at 1.25 times load, summed over the levels | at most 3% per rail | sums through the partitions 1.25% VDD, 1.89% VSS; the top's own cells 1.90% VDD and 3.39% VSS at the west edge, missed | `make ir-summary`, runs P4 and E9 |
| BIST over all 96 macros from the TAP on the final netlist | passes | passes | `make gatesim-bist`, run C4 |
| No control output unknown after reset (four states) | none | passes on the RTL and on the routed netlists (27 control outputs) | `make gatesim-reset-x-rtl`, `make gatesim-reset-x`, run C4 |

Closed: the function at RTL, both latencies, the partition (whole sign-off run S3 passes), the top's routed layout (no router marker, sign-off placement, macros, grid and routing pass, func-mode timing met in the flow's report, equivalence), both clock trees with the partitions aligned, scan shift, BIST and the reset check on the routed netlists, CI through routing at both levels, RTL freeze.

Open, and listed with figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:

- The top's sign-off slack (`a2a_engine:slack`): func mode at the ingress pins by 15.2 ps, since the top's late repairs do not carry the 15 ps budget margin that the partition's do; the test modes, since the flow repairs func mode only (same-clock hold into the 1687 synchronizers, the tck logic at the core period in capture mode, scan_en into the TAP's tdo flop, which the top's scan-enable repair leaves out with the other tck flops).
- The top's crossing check (`a2a_engine:crossings`): scan chain 7 leaves a synchronizer's first stage into a lockup latch; the top's stitching must skip those stages.
- Flat timing at SS (`flat-timing-slow`): the egress_ready budget at the partition pin leaves the top's buffer and wire 80 ps, and flat timing reads 27.8 ps more.
- The top's hold-buffer share (8.19%, `cell-share`) and the VSS drop of the top's west-edge cells (3.39%, `ir-summary`).
- The top's whole sign-off run S4 on E9 did not end in this session (the first attempt was stopped by the machine for memory with CI and the partition's run beside it; the second was stopped with the session after 70 minutes). Of the checks that ended, lock, size, structure, design, rtl, placement, equiv, bench, coverage, grid, gatesim, power, macros, parasitics, electrical, corners and lvs pass; slack and crossings are open as listed; ir fails: static drop 8.39% VDD and 10.85% VSS inside the partitions against 2% (`a2a_engine:ir`), where the project's own sum reads under 2%, so the two models of the partitions' current differ (`runs/signoff_engine_s4_partial.txt`). Drc, sdc, constrained, exceptions, clocks and mutants of the top were not reached; the top's placement, macros, grid and routing checks pass in CI run C4.
- Lockup latches at the top only between clock roots (DR-33).

## Building and testing

The project needs the installed sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD, Verilator and the team's synthesis, place-and-route, simulation and equivalence tools, which `tools/` names with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, mutant and coverage checks, latency, both levels to GDS, the early and the layout sign-off checks on each level, the floorplan check, equivalence, and the project's own checks, each with its failing input |
| `make signoff` | both levels from the RTL to GDS, the whole sign-off run of each level (recorded in `runs/signoff.csv`), and the project's own checks |
| `make partition`, `make engine` | one level to GDS, with its pictures |
| `make handoff` | the hand-off views of each level: Liberty per corner, LEF, SDC per mode (GDS, netlist and SPEF per corner are `build/LEVEL/final.*`) |
| `make model` | the two protocol models (outside CI, about six minutes) |
| `make latency` | ingress and egress latency in simulation |

`make test` prints a line for each step. A step that fails while `signoff/pending` lists it under the step's name (a key without a colon, the project's own checks) reads "listed" and does not fail CI; a listed step that passes fails it, so the list cannot go stale. The sign-off command judges its own rows (keys with a colon) the same way.

`build/` is where every run writes; it may be a link to a cache folder. Every database is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `partition/`, `engine/`, `memory/` (SRAM wrappers and banks), `cells/` (clock gate, synchronizer, clock mux) |
| `tb/` | the engine testbench and the behavioural SRAM models, in which a write replaces the word |
| `model/` | the reference model of the scoreboard, and the Murphi protocol models |
| `constraints/` | SDC by mode at each level |
| `flow/` | floorplan, pins, macros, grid, scan, placement, clock tree, routing, fill, hand-off views and GDS scripts by level |
| `tools/` | everything that names the team's tools: synthesis script, make include, hooks, equivalence jobs |
| `signoff/`, `designs/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, their records and the layout pictures |

# Taupo-A2A transpose engine

Taupo-A2A is the all-to-all transpose engine of one eight-rank group of a scale-up switch, in ASAP7 at 1.4 GHz. Eight ingress links of 256 bits send every collective's chunks, the engine writes each beat into the partition of its destination rank, and each partition drains its complete column, in source-rank order, on its own egress link. The design has two levels: eight identical hardened partitions (`a2a_partition`, 12 SRAM macros each, 96 in all) and the top (`a2a_engine`) with the parsers, the spine, the register port, the TAP with its IEEE 1687 network and the BIST sequencer.

![Routed partition (run P4): input logic west of the macro row, drain and egress at the east end](runs/pictures/a2a_partition_routed_small.png)

![Routed top (run E13): the strip with the parsers, spine taps and test logic on the west, the eight partitions stacked east of it](runs/pictures/a2a_engine_routed_small.png)

## Status

Both levels are taken from the RTL through scan, clock trees, routing, fill, extraction and GDS at full size by `make signoff`, and both route with no router marker. **The partition is signed off**: its whole sign-off run S3 on layout P4 ends in SIGNOFF PASS (27 checks, `runs/signoff_partition_s3.txt`, figures in `runs/signoff.csv`); the partition's flow has not changed since, and it rebuilds P4 exactly. **The top is not signed off.** Its layout E13 (commit 37f11cf) is repaired in func, shift and capture modes together; its whole sign-off run S5 passes every hold check in every mode and misses setup by 11.6 ps in func mode and by 20.0 ps in capture mode, and its sign-off IR drop is 3.75% and 3.98% against 2% (measured on E11, whose grid is E13's). Run S5 was stopped by the kernel for memory after 18 of its checks; whole run S7 (-j 4) was stopped after 22 checks when its drc (872 sampled windows) proved to need about 8.6 hours; whole run S8 (-j 14, `runs/signoff_engine_s8_partial.txt`) passed 19 checks, failed drc on rule M6.W.2 (75 markers at mid-height in the strip) and could not run sdc, exceptions, constrained and clocks (their audit session timed out after 60 minutes), and had not ended when the session stopped, so `runs/signoff.csv` holds no top figures. Trials of an ECO step (T4) and of a placement region for the test logic (E14, E15) were not taken (`runs/engine_routing.rst`). CI run C5 on commit 022eba6 rebuilt E13 and passed 23 steps with 2 listed; it failed 4 steps on the unscanned tdo flop and a bad input that the stronger grid no longer made bad, which commit 931bff2 mends and which were run again by hand and pass; CI has not been run on 931bff2 (`runs/ci_checks.rst`). The RTL is frozen at commit 5a464c2, with one later change to a simulation-only assertion for a failing test (commit eb1d784; `runs/rtl_freeze.rst`).

Each figure below names its run in `runs/table.rst`: P4 is the routed partition (commit d856463's flow), E13 the routed top (commit 37f11cf), E11 the run before it with the same grid, S3 the partition's whole sign-off run and S5 the top's, C4 and C5 the CI runs.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Drain throughput, destination-rotating workload | at least 2.865 Tb/s | 2.8683 Tb/s | sign-off bench, runs S3 and C5 |
| Ingress pin to beat written, no contention | at most 9 cycles | 8 far, 7 near | `make latency`, runs C4 and C5 |
| Egress pop to beat at the east pin | at most 7 cycles | 5 | `make latency`, runs C4 and C5 |
| Partition sign-off, every check | SIGNOFF PASS | **PASS**: 27 checks, slack 72 of 72 items (setup +6.3 ps, hold +5.7 ps over every mode at SS, TT and FF), electrical, routing, DRC, LVS, IR, clocks, sdc, constrained, exceptions, gatesim, mutants | run S3 |
| Partition utilization | 63% | 60.3% at placement, 61% after routing (outline 280.8 x 125 um, see DR-30) | run P4 |
| Partition clock tree | balanced, SRAMs early | skew 37.8 ps SS / 27.4 ps FF; SRAM clock 64.6 to 80.7 ps ahead at SS | `make clock-tree-partition`, run P4 |
| Top routing | clean | 0 router markers, 0 wiring faults; sign-off routing 6 of 6, lvs 7 of 7 | runs E13, C5, S6 |
| Top, every mode (sign-off slack) | met | hold met in every mode and corner; setup -11.6 ps in func, bist and tap (44 ends, mostly ingress registers within 7.3 ps), -20.0 ps in capture (88 ends, reg_req, tms and tdi into the cfg_clk and tck flops); shift met; 86 of 90 items pass | run S5 |
| Top clock tree, partitions aligned (DR-11) | within 30 ps | -25.7 to -5.0 ps at SS, -12.9 to +9.3 ps at FF; core_clk skew 28.6 ps SS | `make clock-tree-engine`, run E13 |
| Flat timing across the hierarchy, SS and FF | met | FF met (hold +5.7 ps); SS setup -24.0 ps on the spine's long wires to partitions 7 and 0, missed | `make flat-timing-slow`, `-fast`, run E13 |
| Scan chains, shift through every chain on the netlists | pass | all 56 chains (6 per partition, 8 at the top); the TAP's tdo flop is left off the chains (`doc/scan.rst`) | `make gatesim-scan-engine`, run E13 |
| Routed netlists equal to the RTL | proved | proved at both levels by the equivalence checker; sign-off equiv and rtl pass at both levels | runs S3, S5 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | top's draw 27 of 30 and 19 of 20 (C4), passing again in C5; partition's draw passes | runs C4, C5, S3 |
| Coverage of lines and branches | 90% | 99.7% lines, 97.3% branches (top with the partitions); the partition passes | runs C4, S3, S5 |
| SLVT share | at most 25% of cells | partition 4.1%, top 2.7% | `make cell-share`, runs P4 and E13 |
| Hold buffers | under 7% of cell area | partition 1.52%; top 10.94% (29,735 buffers), missed | `make cell-share`, runs P4 and E13 |
| Static IR drop at 1.25 times load, by level and summed | 1% partition, 2% top, 3% summed | own check: partition 0.26% VDD, 0.23% VSS; top's grid at the partitions' pins 0.21% and 0.34%; sums 0.47% and 0.57%. Sign-off's ir at the top: 3.75% VDD and 3.98% VSS at the partitions' centres, missed | `make ir-summary` on E13; sign-off ir on E11 |
| BIST over all 96 macros from the TAP on the final netlist | passes | passes | `make gatesim-bist`, run C5 |
| No control output unknown after reset (four states) | none | passes on the RTL and on the routed netlists (27 control outputs) | `make gatesim-reset-x-rtl`, `make gatesim-reset-x`, run C5 |

Closed: the function at RTL, both latencies, the partition (whole sign-off run S3 passes), the top's routed layout (no router marker, hold met in every mode, shift mode met, sign-off's crossings, placement, macros, grid, power, gatesim, equivalence and electrical checks pass on E13), both clock trees with the partitions aligned, scan shift, BIST and the reset check on the routed netlists, CI through routing at both levels (C5, with the four failures above mended after it), RTL freeze.

Open, and listed with figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:

- The top's sign-off setup (`a2a_engine:slack`): -11.6 ps in func mode on the spine's pop return from partition 7 and at ingress registers, -20.0 ps in capture mode on the TAP and register-port inputs. The repair on extracted wires stopped 18 ps short; the last misses call for a scripted ECO on the routed database, which is not written yet.
- Flat timing at SS (`flat-timing-slow`): -24.0 ps on the spine's long wires to the stack's ends.
- The top's hold-buffer share (10.94%, `cell-share`), up from 8.19% in run E9 since the repairs time three modes.
- The top's sign-off IR drop (`a2a_engine:ir`): 3.75% and 3.98% against 2% at the partitions' centres, with each partition at the 116.9 mW of its run S3, after the bump groups on M9 took it from 8.39% and 10.85%; the project's own check reads a tenth of that at the same pins, and the cause of the difference is not found.
- The top's whole sign-off run on E13 has not ended (S5 stopped for memory, S7 and S8 for time): drc fails M6.W.2 (75 markers), and sdc, exceptions, constrained and clocks timed out in S8's audit session; the record needs a whole run of over 3 hours at -j 14 with a longer patience, first thing in a session.
- The TAP's tdo flop is not scanned, since shift mode's scan_en budget ends at its falling sampling edge (`doc/scan.rst`); the plan asks for every flop on a chain.
- Lockup latches at the top only between clock roots (DR-33).
- The locked limits give tck no clock entry in func mode although the plan's mode table runs tck in func; the unlocked configuration adds it. This is listed as a limit that misstates the plan.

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

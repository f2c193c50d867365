# Taupo-A2A transpose engine

Taupo-A2A is the all-to-all transpose engine of one eight-rank group of a scale-up switch, in ASAP7 at 1.4 GHz. Eight ingress links of 256 bits send every collective's chunks, the engine writes each beat into the partition of its destination rank, and each partition drains its complete column, in source-rank order, on its own egress link. The design has two levels: eight identical hardened partitions (`a2a_partition`, 12 SRAM macros each, 96 in all) and the top (`a2a_engine`) with the parsers, the spine, the register port, the TAP with its IEEE 1687 network and the BIST sequencer.

![Routed partition (run P4): input logic west of the macro row, drain and egress at the east end](runs/pictures/a2a_partition_routed_small.png)

![Routed top (run E16): the strip with the parsers, spine taps and test logic on the west, the eight partitions stacked east of it](runs/pictures/a2a_engine_routed_small.png)

## Status

Both levels are taken from the RTL through scan, clock trees, routing, fill, extraction and GDS at full size by `make signoff`, and both route with no router marker. **The partition is signed off**: its whole sign-off run S3 on layout P4 ends in SIGNOFF PASS (27 checks, `runs/signoff_partition_s3.txt`, figures in `runs/signoff.csv`); the partition's flow has not changed since, and it rebuilds P4 exactly. **The top is not signed off.** Its whole sign-off run S9 (commit ef732fc, `runs/signoff_engine_s9.txt`) was made on layout E16 (commit cb49025's flow, whose M6 straps replaced the strap-long M5-to-M7 via bars that broke rule M6.W.2): drc, lvs, routing-side checks, gatesim, mutants, equivalence, power and electrical pass; slack is open at 86 of 90 items, every hold met in every mode, setup -10.2 ps in func, bist and tap and -42.2 ps in capture; ir is open at 3.75% VDD and 3.98% VSS against 2%; crossings failed on two synchronizer first stages that the stitching put ahead of lockup latches. The stitching is mended in commit 436e5f7, and layout E17 of that flow passes crossings in a partial run (`--only crossings,slack`), where slack reads -5.6 ps in func and -48.8 ps in capture with every hold met; no whole run has been made on E17. S9 ran 264 minutes and wrote the top's figures to `runs/signoff.csv`; its sdc, exceptions and constrained checks pass, clocks is open on the TAP's tdo flop in capture mode (48.3 ps from the port registers' mean against 35.7 ps), and levels failed because the partition's own sign-off report was not in the build it read. Earlier whole runs on E13 (S5, S7, S8) did not end (`runs/engine_routing.rst`). CI has not been run on this session's commits; CI run C5 on commit 022eba6 is the last (`runs/ci_checks.rst`). The RTL is frozen at commit 5a464c2, with one later change to a simulation-only assertion for a failing test (commit eb1d784; `runs/rtl_freeze.rst`); the bench has gained a bank contention step since (commits ef732fc and 5d6e445).

Each figure below names its run in `runs/table.rst`: P4 is the routed partition (commit d856463's flow), E16 the routed top of whole run S9 (commit cb49025), E17 the top of the current flow (commit 436e5f7), E13 the top before the M6 straps (commit 37f11cf), S3 the partition's whole sign-off run and S9 the top's, S10 a mutants run on commit 5d6e445, C4 and C5 the CI runs.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Drain throughput, destination-rotating workload | at least 2.865 Tb/s | 2.8683 Tb/s | sign-off bench, runs S3 and C5 |
| Ingress pin to beat written, no contention | at most 9 cycles | 8 far, 7 near | `make latency`, runs C4 and C5 |
| Egress pop to beat at the east pin | at most 7 cycles | 5 | `make latency`, runs C4 and C5 |
| Partition sign-off, every check | SIGNOFF PASS | **PASS**: 27 checks, slack 72 of 72 items (setup +6.3 ps, hold +5.7 ps over every mode at SS, TT and FF), electrical, routing, DRC, LVS, IR, clocks, sdc, constrained, exceptions, gatesim, mutants | run S3 |
| Partition utilization | 63% | 60.3% at placement, 61% after routing (outline 280.8 x 125 um, see DR-30) | run P4 |
| Partition clock tree | balanced, SRAMs early | skew 37.8 ps SS / 27.4 ps FF; SRAM clock 64.6 to 80.7 ps ahead at SS | `make clock-tree-partition`, run P4 |
| Top routing and DRC | clean | 0 router markers, 0 wiring faults on E16 and E17; sign-off drc passes every judged rule on E16 (872 sampled windows), lvs 7 of 7 | runs E16, E17, S9 |
| Top, every mode (sign-off slack) | met | hold met in every mode and corner; setup -10.2 ps in func, bist and tap (29 ends, ingress5_header[2] into parser 5), -42.2 ps in capture (75 ends, tms, tdi and reg_req into the tck and cfg_clk flops); shift met; 86 of 90 items pass (E13: -11.6 and -20.0 ps) | run S9 |
| Top clock tree, partitions aligned (DR-11) | within 30 ps | -27.5 to -4.6 ps at SS, -11.9 to +8.4 ps at FF; core_clk skew 35.3 ps SS | `make clock-tree-engine`, run E16 |
| Flat timing across the hierarchy, SS and FF | met | FF met (hold +5.7 ps); SS setup -42.8 ps on the spine's long wires to partition 0, missed (E13: -24.0 ps) | `make flat-timing-slow`, `-fast`, run E16 |
| Scan chains, shift through every chain on the netlists | pass | all 56 chains (6 per partition, 8 at the top); the TAP's tdo flop is left off the chains (`doc/scan.rst`) | `make gatesim-scan-engine`, run E13 |
| Routed netlists equal to the RTL | proved | proved at both levels by the equivalence checker; sign-off equiv and rtl pass at both levels | runs S3, S9 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | top's draw passes with survivors 14, 27 and 32 after the bank contention step (S10; S9 also had 98); partition's draw passes | runs S9, S10, S3 |
| Coverage of lines and branches | 90% | sign-off coverage passes at both levels | runs S3, S9 |
| SLVT share | at most 25% of cells | partition 4.1%, top 2.9% | `make cell-share`, runs P4 and E16 |
| Hold buffers | under 7% of cell area | partition 1.52%; top 9.61% (25,836 buffers), missed | `make cell-share`, runs P4 and E16 |
| Static IR drop at 1.25 times load, by level and summed | 1% partition, 2% top, 3% summed | own check: partition 0.26% VDD, 0.23% VSS; top's grid at the partitions' pins 0.21% and 0.34%; sums 0.47% and 0.57%; the top's own cells in the east column 4.28% and 3.47%, missed. Sign-off's ir at the top: 3.75% VDD and 3.98% VSS at partition 5's centre, missed | `make ir-summary` on E16; sign-off ir in run S9 |
| BIST over all 96 macros from the TAP on the final netlist | passes | passes | `make gatesim-bist`, run C5 |
| No control output unknown after reset (four states) | none | passes on the RTL and on the routed netlists (27 control outputs) | `make gatesim-reset-x-rtl`, `make gatesim-reset-x`, run C5 |

Closed: the function at RTL, both latencies, the partition (whole sign-off run S3 passes), the top's routed layout (no router marker; on E16 sign-off's drc, lvs, placement, macros, grid, power, gatesim, equivalence, mutants and electrical checks pass, hold is met in every mode and shift mode is met), crossings on E17, both clock trees with the partitions aligned, scan shift, BIST and the reset check on the routed netlists, CI through routing at both levels (C5), RTL freeze.

Open, and listed with figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:

- The top's sign-off setup (`a2a_engine:slack`): -10.2 ps in func mode from ingress5_header into parser 5, -42.2 ps in capture mode on the TAP and register-port inputs, whose flops placement puts far from their south-edge pins since it times func mode alone. The last misses call for a scripted ECO on the routed database, which is not written yet.
- Flat timing at SS (`flat-timing-slow`): -42.8 ps on the spine's long wires to partition 0.
- The top's hold-buffer share (9.61%, `cell-share`).
- The top's sign-off IR drop (`a2a_engine:ir`): 3.75% and 3.98% against 2% at partition 5's centre, with each partition at the 116.9 mW of its run S3; the project's own check reads a tenth of that at the same pins, and the cause of the difference is not found. The own check also fails the top's own cells in the east column beside the egress pins (`ir-summary`, 4.28% VDD), where the M6 straps keep off the egress wires' tracks.
- Sign-off clocks (`a2a_engine:clocks`): the TAP's tdo flop sits 48.3 ps from the port registers' mean clock in capture mode, against 35.7 ps.
- Sign-off levels (`a2a_engine:levels`): the partition's whole run must be made again in the top's build folder before the top's whole run.
- No whole sign-off run has been made on E17, the layout of the current flow.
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

# Taupo-A2A transpose engine

Taupo-A2A is the all-to-all transpose engine of one eight-rank group of a scale-up switch, in ASAP7 at 1.4 GHz. Eight ingress links of 256 bits send every collective's chunks, the engine writes each beat into the partition of its destination rank, and each partition drains its complete column, in source-rank order, on its own egress link. The design has two levels: eight identical hardened partitions (`a2a_partition`, 12 SRAM macros each, 96 in all) and the top (`a2a_engine`) with the parsers, the spine, the register port, the TAP with its IEEE 1687 network and the BIST sequencer.

![Routed partition (run P4): input logic west of the macro row, drain and egress at the east end](runs/pictures/a2a_partition_routed_small.png)

![Routed top (run E20): the strip with the parsers, spine taps and test logic on the west, the eight partitions stacked east of it](runs/pictures/a2a_engine_routed_small.png)

## Status

Both levels are taken from the RTL through scan, clock trees, routing, fill, extraction and GDS at full size by `make signoff`, and both route with no router marker. **The partition is signed off**: its whole sign-off run S16 (commit 81a8183, made in the top's build folder) ends in SIGNOFF PASS with 27 checks and the same figures as runs S3 and S11 before it (`runs/signoff_partition_s16.txt`, figures in `runs/signoff.csv`); its RTL and flow are unchanged since P4. **The top's sign-off slack is met; the top is not signed off.** Its current layout is E20: the flow of commit 2555b63 on the RTL of commit 8ab38b7. That RTL keeps the TAP reset mend of DR-35 (the BIST sequencer takes each 1687 start bit through its own synchronizer alone, so a TAP reset starts no run whichever crossing is faster), with the start bits cleared again at the first tck edge in Test-Logic-Reset, so that tms stays out of their D logic. The flow places the top with capture mode timed beside func, leaves the hold of every port path to the repair on extracted wires after routing, and ends with a scripted ECO step (`flow/a2a_engine/eco.tcl`) that swaps the threshold flavour of single cells on the routed layout, no wire changed; on E20 it swapped 20 cells (`runs/engine_routing.rst`). No earlier ECO or metal patch exists: E20 is built by the flow alone. Whole run S15 on E20 (commit dcd86fe, 111 minutes, `runs/signoff_engine_s15.txt`, top figures in `runs/signoff.csv`) ended in SIGNOFF FAIL with 26 checks passed, among them slack (90 of 90 items), drc, lvs, routing, crossings, gatesim, equiv, rtl, mutants, coverage, bench, power, electrical, corners, sdc, exceptions and constrained. ir is open (3.75% VDD and 3.98% VSS, as listed). clocks passed every item (the TAP's tdo flop 23.4 ps at TT and 30.0 ps at FF from the port registers' mean in capture mode, against 35.7 ps) and failed only on its pending row, now removed. levels failed because the partition's GDS had been streamed again at the start of this session and no run of the partition had judged that file. The partition's whole run S16 on that GDS (`runs/signoff_partition_s16.txt`) then passed, and a levels run of the top alone (S17) passes. The hand-off views of both levels (`make handoff`) were written again from E20 and P4, each level's Liberty from its plain view constraints. CI's function lane (both levels' sign-off function checks with mutants, latency, crossing skew) was run by hand on commit 411643d and passes (`runs/ci_checks.rst`); the whole CI was not run here; CI at the previous landing passed in 5,430 s. The bench gained the registers test's mixed ECC beats after S11 (commit 9b40b48); with it both levels' function checks (run S13), sign-off's gatesim (run S14, 24 of 24 at each level) and S15's bench, mutants and gatesim pass. The RTL is frozen at commit 5a464c2, with three later changes: a simulation-only assertion (commit eb1d784), the TAP reset mend (commit 675de58) and the start bits' clear (commit 8ab38b7; `runs/rtl_freeze.rst`).

Each figure below names its run in `runs/table.rst`: P4 is the routed partition (commit d856463's flow), E20 the routed top (commit 2555b63), S16 the partition's whole sign-off run and S15 the top's on E20, S10 a mutants run on commit 5d6e445, S13 the function checks of both levels on the bench with the mixed ECC beats, C4 and C5 the CI runs.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Drain throughput, destination-rotating workload | at least 2.865 Tb/s | 2.8683 Tb/s | sign-off bench, runs S15 and S16 |
| Ingress pin to beat written, no contention | at most 9 cycles | 8 far, 7 near | `make latency`, runs C4 and C5 |
| Egress pop to beat at the east pin | at most 7 cycles | 5 | `make latency`, runs C4 and C5 |
| Partition sign-off, every check | SIGNOFF PASS | **PASS**: 27 checks, slack 72 of 72 items (setup +6.3 ps, hold +5.7 ps over every mode at SS, TT and FF), electrical, routing, DRC, LVS, IR, clocks, sdc, constrained, exceptions, gatesim, mutants | runs S3, S11 and S16 |
| Partition utilization | 63% | 60.3% at placement, 61% after routing (outline 280.8 x 125 um, see DR-30) | run P4 |
| Partition clock tree | balanced, SRAMs early | skew 37.8 ps SS / 27.4 ps FF; SRAM clock 64.6 to 80.7 ps ahead at SS | `make clock-tree-partition`, run P4 |
| Top routing and DRC | clean | 0 router markers on E20; sign-off drc passes every judged rule (872 of 4,360 windows sampled), lvs 7 of 7 | runs E20, S15 |
| Top, every mode (sign-off slack) | met | **met**: 90 of 90 items; setup at SS +12.2 ps in func, bist and tap (ingress2_header[2] into parser 2), +0.4 ps in capture (tms into the TAP's state[1]), shift met; hold +1.5 ps at FF (E18: -27.7 and -123.4 ps) | runs E20, S15 |
| Top clock tree, partitions aligned (DR-11) | within 30 ps | -27.3 to -0.6 ps at SS, -13.8 to +14.1 ps at FF; core_clk skew 30.5 ps SS | `make clock-tree-engine`, run E20 |
| Flat timing across the hierarchy, SS and FF | met | met: SS setup +3.2 ps, FF hold +1.5 ps | `make flat-timing-slow`, `-fast`, run E20 |
| Scan chains, shift through every chain on the netlists | pass | all 56 chains (6 per partition, 8 at the top); the TAP's tdo flop is left off the chains (`doc/scan.rst`) | `make gatesim-scan-engine`, run E20 |
| Routed netlists equal to the RTL | proved | sign-off equiv and rtl pass at both levels | runs S15, S16 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | both levels' draws pass; the partition's control draw leaves survivor 110 alone since the mixed ECC beats of the registers test | runs S13, S15, S16 |
| Coverage of lines and branches | 90% | sign-off coverage passes at both levels | runs S15, S16 |
| SLVT share | at most 25% of cells | partition 4.1%, top 3.0% | `make cell-share`, runs P4 and E20 |
| Hold buffers | under 7% of cell area | partition 1.52%; top 7.18% (18,816 buffers), missed (E18: 8.32%) | `make cell-share`, runs P4 and E20 |
| Static IR drop at 1.25 times load, by level and summed | 1% partition, 2% top, 3% summed | own check: partition 0.26% VDD, 0.23% VSS; top's grid at the partitions' pins 0.21% and 0.32%; sums 0.47% and 0.56%; the top's own cells 2.60% and 2.22% (E18: 4.16% and 3.44% in the east column). Sign-off's ir at the top: 3.75% VDD and 3.98% VSS at partition 5's centre, missed, as on every top since E11 | `make ir-summary` on E20; sign-off ir in run S15 |
| BIST over all 96 macros from the TAP on the final netlist | passes | passes | `make gatesim-bist`, run E20 |
| No control output unknown after reset, four states, TAP reset first | none | passes on the RTL and on the routed netlists (27 control outputs, 1,536 beats on all links delivered); with core reset ending first the netlists' credits and egress valid and error turn unknown once beats arrive, a limit of the four-state model (specification, Resets) | `make gatesim-reset-x-rtl`, `make gatesim-reset-x`, run E20 |
| No run from a TAP reset with either crossing a core cycle late | no run | passes on commit 8ab38b7 (STATUS 0xD after the usual TAP reset from six scan states); fails on commit 9f9950e's RTL | `make crossing-skew` |

Closed: the function at RTL, both latencies, the partition (whole sign-off runs S3, S11 and S16 pass), the top's routed layout (no router marker; on E20 sign-off's drc, lvs, placement, macros, grid, power, gatesim, equivalence, mutants, crossings, electrical, clocks and slack checks pass: setup and hold are met in every mode at SS, TT and FF), the TAP reset race (DR-35), both clock trees with the partitions aligned, flat timing across the hierarchy at both corners, the own IR check, scan shift, BIST and the reset check on the routed netlists, the hand-off views of both levels from plain view constraints, RTL freeze.

Open, and listed with figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:

- The top's sign-off IR drop (`a2a_engine:ir`): 3.75% and 3.98% against 2% at partition 5's centre, with each partition at the 116.9 mW of its run S3; the project's own check reads a tenth of that at the same pins, and the cause of the difference is not found.
- The top's hold-buffer share (7.18%, `cell-share`), against under 7%.
- The top's whole sign-off verdict: S15 failed levels on the partition GDS streamed again in this session (see Status) and clocks on its stale pending row; no whole run of the top has been made since either was mended, so the top's last whole verdict stays SIGNOFF FAIL.
- Capture-mode setup from tms into the TAP's state[1] is met by 0.4 ps (S15) only after the ECO step swapped four cells of that path to SLVT; the path is wire-bound (the tms pin at the south edge, the TAP state flops about 330 um away), and the TAP's flops take core_clk about 80 ps before the register from which the port budgets count.
- The flow's own final timing report (`reports/final_timing.rpt`, `final_summary.rpt`) reads the written SPEF with `read_spef -corner`, which this flow's scenes do not take, so it times the top without wires; it decides nothing, and sign-off and the own checks time the SPEF themselves (`runs/engine_routing.rst`, E20).
- CI takes far longer than its 30-minute aim (5,430 s at the previous landing), since both levels go through detailed routing at full size; the partition's mutants run in the function lane beside the flows. The whole CI was not run on this change.
- The TAP's tdo flop is not scanned, since shift mode's scan_en budget ends at its falling sampling edge (`doc/scan.rst`); the plan asks for every flop on a chain.
- Lockup latches at the top only between clock roots (DR-33).
- One mutant of the partition's control draw survives (110, design review, Weaknesses found by mutation), out of reach of legal traffic by reasoning; the draw passes (runs S13 and S16).

## Building and testing

The project needs the installed sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD, Verilator and the team's synthesis, place-and-route, simulation and equivalence tools, which `tools/` names with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, mutant and coverage checks at both levels, latency, the crossing-skew check, both levels to GDS, the early and the layout sign-off checks on each level, the floorplan check, equivalence, and the project's own checks, each with its failing input |
| `make signoff` | both levels from the RTL to GDS, the whole sign-off run of each level (recorded in `runs/signoff.csv`), and the project's own checks |
| `make partition`, `make engine` | one level to GDS, with its pictures |
| `make handoff` | the hand-off views of each level: Liberty per corner, LEF, SDC per mode (GDS, netlist and SPEF per corner are `build/LEVEL/final.*`) |
| `make model` | the two protocol models (outside CI, about six minutes) |
| `make latency` | ingress and egress latency in simulation |
| `make crossing-skew` | the TAP tests with the start bits' or the Test-Logic-Reset indication's synchronizers a core cycle late, in simulation |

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

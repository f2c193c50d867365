# Taupo-A2A transpose engine

Taupo-A2A is the all-to-all transpose engine of one eight-rank group of a scale-up switch, in ASAP7 at 1.4 GHz. Eight ingress links of 256 bits send every collective's chunks, the engine writes each beat into the partition of its destination rank, and each partition drains its complete column, in source-rank order, on its own egress link. The design has two levels: eight identical hardened partitions (`a2a_partition`, 12 SRAM macros each, 96 in all) and the top (`a2a_engine`) with the parsers, the spine, the register port, the TAP with its IEEE 1687 network and the BIST sequencer.

![Routed partition (run P4): input logic west of the macro row, drain and egress at the east end](runs/pictures/a2a_partition_routed_small.png)

![Routed top (run E18): the strip with the parsers, spine taps and test logic on the west, the eight partitions stacked east of it](runs/pictures/a2a_engine_routed_small.png)

## Status

Both levels are taken from the RTL through scan, clock trees, routing, fill, extraction and GDS at full size by `make signoff`, and both route with no router marker. **The partition is signed off**: its whole sign-off run S11 (commit 675de58, made in the top's build folder) ends in SIGNOFF PASS with 27 checks and the same figures as run S3 before it (`runs/signoff_partition_s11.txt`, figures in `runs/signoff.csv`); its RTL and flow are unchanged since P4. **The top is not signed off.** Its current layout is E18: the flow of commit 436e5f7 on the RTL of commit 675de58, in which the 1687 network clears the start bits at the tck edge that enters Test-Logic-Reset and the BIST sequencer takes each start bit through its own synchronizer alone, so that a TAP reset can no longer start BIST when one crossing is a core cycle faster than the other (design review DR-35). No earlier ECO or metal patch exists: E18 is built by the flow alone. Whole run S12 on E18 (commit 9486e84, 151 minutes, `runs/signoff_engine_s12.txt`, top figures in `runs/signoff.csv`) ended in SIGNOFF FAIL with 25 checks passed: levels failed only on its stale pending row, since the partition's report was now in the build (the row is removed, and a levels run alone then passes), and slack, ir and clocks are open as listed below. drc, lvs, routing, crossings, gatesim, equiv, rtl, mutants, coverage, power, electrical, corners, sdc, exceptions and constrained pass. The hand-off views of both levels (`make handoff`) were written again from E18 and P4, with each level's Liberty now from its plain view constraints. CI's function lane (both levels' sign-off function checks with mutants, latency, crossing skew) was run by hand on commit 411643d and passes (`runs/ci_checks.rst`); the whole CI was not run here, and the last CI run, on the landing before this change, passed in 9,751 s. The bench gained the registers test's mixed ECC beats after S11 and S12 (commit 9b40b48); with it both levels' function checks (run S13) and sign-off's gatesim (run S14, 24 of 24 at each level) pass. The RTL is frozen at commit 5a464c2, with two later changes: a simulation-only assertion (commit eb1d784) and the TAP reset mend (commit 675de58; `runs/rtl_freeze.rst`).

Each figure below names its run in `runs/table.rst`: P4 is the routed partition (commit d856463's flow), E18 the routed top (commit 675de58), S11 the partition's whole sign-off run and S12 the top's, S10 a mutants run on commit 5d6e445, S13 the function checks of both levels on the bench with the mixed ECC beats, C4 and C5 the CI runs.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Drain throughput, destination-rotating workload | at least 2.865 Tb/s | 2.8683 Tb/s | sign-off bench, runs S11 and S12 |
| Ingress pin to beat written, no contention | at most 9 cycles | 8 far, 7 near | `make latency`, runs C4 and C5 |
| Egress pop to beat at the east pin | at most 7 cycles | 5 | `make latency`, runs C4 and C5 |
| Partition sign-off, every check | SIGNOFF PASS | **PASS**: 27 checks, slack 72 of 72 items (setup +6.3 ps, hold +5.7 ps over every mode at SS, TT and FF), electrical, routing, DRC, LVS, IR, clocks, sdc, constrained, exceptions, gatesim, mutants | runs S3 and S11 |
| Partition utilization | 63% | 60.3% at placement, 61% after routing (outline 280.8 x 125 um, see DR-30) | run P4 |
| Partition clock tree | balanced, SRAMs early | skew 37.8 ps SS / 27.4 ps FF; SRAM clock 64.6 to 80.7 ps ahead at SS | `make clock-tree-partition`, run P4 |
| Top routing and DRC | clean | 0 router markers on E18; sign-off drc passes every judged rule, lvs 7 of 7 | runs E18, S12 |
| Top, every mode (sign-off slack) | met | hold met in every mode and corner (+5.6 ps); setup -27.7 ps in func, bist and tap (962 ends, ingress inputs into the parsers through hold-repair delay cells), -123.4 ps in capture (1,042 ends, reg_req into the register port, tms and tdi into the TAP, the 1687 start bits at -107.4 ps, and the ingress inputs); shift met; 86 of 90 items pass (E17: -5.6 and -48.8 ps) | run S12 |
| Top clock tree, partitions aligned (DR-11) | within 30 ps | -17.1 to +6.4 ps at SS, -7.4 to +11.3 ps at FF; core_clk skew 41.5 ps SS | `make clock-tree-engine`, run E18 |
| Flat timing across the hierarchy, SS and FF | met | FF met (hold +5.7 ps); SS setup -35.0 ps on ingress inputs into parser 1, missed | `make flat-timing-slow`, `-fast`, run E18 |
| Scan chains, shift through every chain on the netlists | pass | all 56 chains (6 per partition, 8 at the top); the TAP's tdo flop is left off the chains (`doc/scan.rst`) | `make gatesim-scan-engine`, run E18 |
| Routed netlists equal to the RTL | proved | sign-off equiv and rtl pass at both levels | runs S11, S12 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | both levels' draws pass; the partition's control draw leaves survivor 110 alone since the mixed ECC beats of the registers test | runs S11, S12, S13 |
| Coverage of lines and branches | 90% | sign-off coverage passes at both levels | runs S11, S12 |
| SLVT share | at most 25% of cells | partition 4.1%, top 2.8% | `make cell-share`, runs P4 and E18 |
| Hold buffers | under 7% of cell area | partition 1.52%; top 8.32% (21,382 buffers), missed | `make cell-share`, runs P4 and E18 |
| Static IR drop at 1.25 times load, by level and summed | 1% partition, 2% top, 3% summed | own check: partition 0.26% VDD, 0.23% VSS; top's grid at the partitions' pins 0.21% and 0.33%; sums 0.47% and 0.57%; the top's own cells in the east column 4.16% and 3.44%, missed. Sign-off's ir at the top: 3.75% VDD and 3.98% VSS at partition 5's centre, missed | `make ir-summary` on E18; sign-off ir in run S12 |
| BIST over all 96 macros from the TAP on the final netlist | passes | passes | `make gatesim-bist`, run E18 |
| No control output unknown after reset, four states, TAP reset first | none | passes on the RTL and on the routed netlists (27 control outputs, 1,536 beats on all links delivered); with core reset ending first the netlists' credits and egress valid and error turn unknown once beats arrive, a limit of the four-state model (specification, Resets) | `make gatesim-reset-x-rtl`, `make gatesim-reset-x`, run E18 |
| No run from a TAP reset with either crossing a core cycle late | no run | passes (STATUS 0xD after the usual TAP reset from six scan states) | `make crossing-skew` |

Closed: the function at RTL, both latencies, the partition (whole sign-off runs S3 and S11 pass), the top's routed layout (no router marker; on E18 sign-off's drc, lvs, placement, macros, grid, power, gatesim, equivalence, mutants, crossings and electrical checks pass, hold is met in every mode and shift mode is met), the TAP reset race (DR-35), both clock trees with the partitions aligned, scan shift, BIST and the reset check on the routed netlists, the hand-off views of both levels from plain view constraints, RTL freeze.

Open, and listed with figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:

- The top's sign-off setup (`a2a_engine:slack`): -27.7 ps in func mode on the ingress inputs, whose paths carry three delay cells from the clock-tree step's hold repair while their hold slack at FF is +35.7 ps with them (one cell fewer would meet both, by estimate); -123.4 ps in capture mode on the register port, TAP and 1687 start-bit inputs, whose flops placement puts about 400 um from their south-edge pins, since it times func mode alone. The mend of DR-35 brings tms into the start bits' D logic, which adds those flops to the capture misses (-107.4 ps). The last misses call for a scripted ECO on the routed database, which is not written yet.
- Flat timing at SS (`flat-timing-slow`): -35.0 ps on the same ingress inputs.
- The top's hold-buffer share (8.32%, `cell-share`).
- The top's sign-off IR drop (`a2a_engine:ir`): 3.75% and 3.98% against 2% at partition 5's centre, with each partition at the 116.9 mW of its run S3; the project's own check reads a tenth of that at the same pins, and the cause of the difference is not found. The own check also fails the top's own cells in the east column beside the egress pins (`ir-summary`, 4.16% VDD), where the M6 straps keep off the egress wires' tracks.
- Sign-off clocks (`a2a_engine:clocks`): the TAP's tdo flop sits 37.6 ps (TT) and 42.2 ps (FF) from the port registers' mean clock in capture mode, against 35.7 ps.
- CI takes far longer than its 30-minute aim (9,751 s on the last landing), since both levels go through detailed routing at full size; the partition's mutants run in the function lane beside the flows.
- The TAP's tdo flop is not scanned, since shift mode's scan_en budget ends at its falling sampling edge (`doc/scan.rst`); the plan asks for every flop on a chain.
- Lockup latches at the top only between clock roots (DR-33).
- One mutant of the partition's control draw survives (110, design review, Weaknesses found by mutation), out of reach of legal traffic by reasoning; the draw passes (run S13).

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

# Taupo-A2A transpose engine

Taupo-A2A is the all-to-all transpose engine of one eight-rank group of a scale-up switch, in ASAP7 at 1.4 GHz. Eight ingress links of 256 bits send every collective's chunks, the engine writes each beat into the partition of its destination rank, and each partition drains its complete column, in source-rank order, on its own egress link. The design has two levels: eight identical hardened partitions (`a2a_partition`, 12 SRAM macros each, 96 in all) and the top (`a2a_engine`) with the parsers, the spine, the register port, the TAP with its IEEE 1687 network and the BIST sequencer.

![Routed partition: input logic west of the macro row, drain and egress at the east end](runs/pictures/a2a_partition_routed_small.png)

## Status

Both levels are taken through clock trees, routing, fill, extraction and GDS at full size by `make signoff`. The partition is routed clean and has had a whole sign-off run; the top is routed but not clean, so neither level is signed off. Each figure below names its run in `runs/table.rst`: P3 is the routed partition and S1 its whole sign-off run, both on the flow of commit 54d1ad4 (later commits change no partition step; a rebuild at the same thread count read the same figures); E5 is the top's routing on commit 2c0aa2b; C2 is the last CI run (commit f5e8d90) for the figures that no later run has measured again.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Drain throughput, destination-rotating workload | at least 2.865 Tb/s | 2.8683 Tb/s | sign-off bench, runs C2 and S1 |
| Ingress pin to beat written, no contention | at most 9 cycles | 8 far, 7 near | `make latency`, run C2 |
| Egress pop to beat at the east pin | at most 7 cycles | 5 | `make latency`, run C2 |
| Partition, every mode at SS and FF (sign-off slack) | met | met: 72 of 72 slack items pass | run S1 |
| Partition utilization | 63% | 60.6% after routing (outline 280.8 x 125 um, see DR-30) | run P3 |
| Partition routing | clean | 0 router violations, 0 wiring faults; sign-off routing, placement, macros, grid, LVS pass | runs P3, S1 |
| Partition static IR drop (sign-off) | at most 1% in the partition | passes | run S1 |
| Partition clock tree | balanced, SRAMs early | skew 35.7 ps SS / 26.4 ps FF; SRAM clock 50 to 64 ps ahead at SS | `make clock-tree-partition`, run P3 |
| Top, every mode at SS and FF | met | not signed off: with planned spine trunks global routing fits (4 tracks over) but detailed routing leaves 799 violations at the partitions' south pins | run E6 |
| Top clock tree, partitions aligned (DR-11) | within 30 ps | -14.7 to +11.4 ps; top skew 30.5 ps SS | `make clock-tree-engine` on the tree of run E5 |
| Scan chains, shift through every chain on the netlists | pass | all 56 chains pass on the routed netlists (6 per partition, 8 at the top, 1,947 to 2,302 flops) | `make gatesim-scan-engine`, runs P3 and E5 |
| Routed partition netlist equal to the RTL | proved | proved by the equivalence checker in 18 s; sign-off equiv and rtl pass | run P3, S1 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | top's draw 27 of 30 and 19 of 20 (run C2); partition's draw 30 of 30 and 18 of 20 with the new bench tests (commit 485d5b8) | runs C2, S1 |
| Coverage of lines and branches | 90% | 99.7% lines, 97.3% branches (top with the partitions) | sign-off coverage check of the top; the partition passes in S1 |
| SLVT share | at most 25% of cells | partition 4.0%, top 0.8% | `make cell-share`, runs P3 and E5 |
| Hold buffers | under 7% of cell area | partition 2.72%; top 12.33% (30,458 buffers), missed | `make cell-share`, runs P3 and E6 |
| Static IR drop at 1.25 times load, summed over the levels | at most 3% per rail | through the partitions 1.38% VDD, 2.22% VSS; the top's east column 18.7% on VSS, missed | `make ir-summary`, runs P3 and E5 |
| BIST over all 96 macros from the TAP on the final netlist | passes | passes, done after 11,960 core cycles | `make gatesim-bist`, runs P3 and E5 |
| No control output unknown after reset (four states) | none | on the RTL passes after the decoder fix (DR-32); the netlist run on the rebuilt partition is not recorded yet | `make gatesim-reset-x-rtl`, commit 5a464c2 |
| Partition DRC | clean | sign-off drc passes | run S1 |
| Gate-level bench on the synthesized and routed partition netlists (sign-off gatesim) | every run passes | passes, with the stuck-macro runs (S1 missed them until the SRAM models matched netlist names) | run S2 |

Closed: the function at RTL, both latencies, the partition's routed layout (clean route, every mode's slack at both corners, LVS, grid, IR in the partition, equivalence, crossings, coverage), the top's clock tree with the partitions aligned to it.

Open, and listed with figures in `signoff/pending` and `doc/design_review.rst`:

- The top's spine now has planned trunks and global routing fits (run E6), but detailed routing leaves 799 violations at the partitions' south pins and the route step's violation count is wrong (it counts report lines), so repair on extracted wires was skipped. Its whole sign-off run has not been made.
- Partition sign-off run S1: 19 scan-enable pins over the slew limit and 268 bare spine inputs (both need an ECO on the routed partition), and the partition's own mutant draw at 25 of 30 caught (26 needed; its survivors point at tests not written yet).
- The project's own checks on the routed layouts: the top's hold-buffer share (10.81%), the VSS drop of the top's east column and the egress error outputs unknown after reset miss. Flat timing across the hierarchy is written and seen to fail on its bad input but has not run on the routed layouts, since the top's extraction rests on a route with violations.
- Lockup latches at the top only between clock roots (DR-33).
- CI through routing is written (`make test`) and has not been run end to end; the last CI run (C2) covered the flow to placement.
- RTL freeze is not declared: the top still needs its routing, which may call for changes at the spine.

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

# Taupo-A2A transpose engine

Taupo-A2A is the all-to-all transpose engine of one eight-rank group of a scale-up switch, in ASAP7 at 1.4 GHz. Eight ingress links of 256 bits send every collective's chunks, the engine writes each beat into the partition of its destination rank, and each partition drains its complete column, in source-rank order, on its own egress link. The design has two levels: eight identical hardened partitions (`a2a_partition`, 12 SRAM macros each, 96 in all) and the top (`a2a_engine`) with the parsers, the spine, the register port, the TAP with its IEEE 1687 network and the BIST sequencer.

![Routed partition (run P4): input logic west of the macro row, drain and egress at the east end](runs/pictures/a2a_partition_routed_small.png)

![Routed top (run E9): the strip with the parsers, spine taps and test logic on the west, the eight partitions stacked east of it](runs/pictures/a2a_engine_routed_small.png)

## Status

Both levels are taken from the RTL through scan, clock trees, routing, fill, extraction and GDS at full size by `make signoff`, and both now route with no router marker. Neither level is signed off: the partition passes every check that its last whole sign-off run failed, and the top misses timing in its test modes. The RTL is frozen at commit 5a464c2, with one later change to a simulation-only assertion for a failing test (commit eb1d784; `runs/rtl_freeze.rst`). Each figure below names its run in `runs/table.rst`: P4 is the routed partition and E9 the routed top, both on the flow of commit d856463; S1 is the whole sign-off run of the earlier partition P3 (commit 54d1ad4); C3 is the last CI run on record (commit 5dfdc77); E7 is the top on the flow before E9's scan-enable repair.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Drain throughput, destination-rotating workload | at least 2.865 Tb/s | 2.8683 Tb/s | sign-off bench, runs C3 and S1 |
| Ingress pin to beat written, no contention | at most 9 cycles | 8 far, 7 near | `make latency`, run C3 |
| Egress pop to beat at the east pin | at most 7 cycles | 5 | `make latency`, run C3 |
| Partition, every mode at SS, TT and FF (sign-off slack) | met | met: 72 of 72 items, setup +6.3 ps, hold +5.7 ps | sign-off `--only electrical,slack` on run P4 |
| Partition electrical (slew, capacitance, port buffers) | met | passes (19 scan-enable pins and 268 bare inputs of S1 mended) | the same run on P4 |
| Partition utilization | 63% | 60.3% at placement, 61% after routing (outline 280.8 x 125 um, see DR-30) | run P4 |
| Partition routing | clean | 0 router markers, 0 wiring faults; sign-off routing, placement, macros, grid, LVS, DRC pass on P3 | runs P4, S1 |
| Partition static IR drop (sign-off) | at most 1% in the partition | passes on P3; the project's check reads 0.26% VDD and 0.23% VSS on P4 | runs S1, P4 |
| Partition clock tree | balanced, SRAMs early | skew 37.8 ps SS / 27.4 ps FF; SRAM clock 64.6 to 80.7 ps ahead at SS | `make clock-tree-partition`, run P4 |
| Top routing | clean | 0 router markers, 0 wiring faults (788 in C3) | run E9 |
| Top, func mode at SS and FF (final report) | met | met: setup +0.7 ps, hold +1.1 ps at the repair's last round | run E9 |
| Top, every mode (sign-off slack) | met | missed in test modes: shift hold 54.7 ps and capture setup 633 ps (E7), shift scan_en setup 1.28 ns (E7, repaired in E9, not re-measured) | run E7; E9 in the whole run below |
| Top clock tree, partitions aligned (DR-11) | within 30 ps | -19.9 to +3.6 ps at SS, -12.9 to +4.3 at FF; core_clk skew 31.3 ps SS | `make clock-tree-engine`, run E9 |
| Flat timing across the hierarchy, SS and FF | met | FF met; SS setup -27.8 ps from egress1_ready into partition 1 | `make flat-timing-slow`, `-fast`, run E9 |
| Scan chains, shift through every chain on the netlists | pass | all 56 chains (6 per partition, 8 at the top) | `make gatesim-scan-engine`, runs P4 and E8 |
| Routed netlists equal to the RTL | proved | proved at both levels by the equivalence checker | `make equivalence-partition`, `-engine`, runs P4 and E8 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | top's draw 27 of 30 and 19 of 20; partition's draw 30 of 30 and 18 of 20 | runs C3, S1 with commit 485d5b8 |
| Coverage of lines and branches | 90% | 99.7% lines, 97.3% branches (top with the partitions) | sign-off coverage, run C3 |
| SLVT share | at most 25% of cells | partition 4.1%, top 2.7% | `make cell-share`, runs P4 and E9 |
| Hold buffers | under 7% of cell area | partition 1.52%; top 8.19% (20,720 buffers), missed | `make cell-share`, runs P4 and E9 |
| Static IR drop at 1.25 times load, summed over the levels | at most 3% per rail | sums through the partitions 1.25% VDD, 1.89% VSS; the top's own cells 1.90% VDD and 3.39% VSS at the west edge, missed | `make ir-summary`, runs P4 and E9 |
| BIST over all 96 macros from the TAP on the final netlist | passes | passes | `make gatesim-bist`, runs P4 and E8 |
| No control output unknown after reset (four states) | none | passes on the RTL and on the routed netlists (27 control outputs) | `make gatesim-reset-x-rtl`, `make gatesim-reset-x`, runs P4 and E8 |
| Gate-level bench on the partition netlists (sign-off gatesim) | every run passes | passes, with the stuck-macro runs | run S2 |

Closed: the function at RTL, both latencies, the partition's routed layout (clean route, every mode's sign-off slack at all three corners, electrical, equivalence), the top's routed layout (no router marker, func-mode timing met in the final report, equivalence), both clock trees with the partitions aligned, scan shift, BIST and the reset check on the routed netlists, RTL freeze.

Open, and listed with figures in `signoff/pending`, `doc/design_review.rst` and `runs/`:

- The top's timing in the test modes: the flow repairs func mode only, so the same-clock hold of the BIST fail report into the 1687 synchronizers in shift and capture modes and the tck logic at the core period in capture mode are unrepaired (`a2a_engine:slack`).
- Flat timing at SS: the egress_ready budget at the partition pin (401 ps) leaves the top's buffer and wire 80 ps, and flat timing reads 27.8 ps more.
- The top's hold-buffer share (8.19%) and the VSS drop of the top's west edge cells (3.39%).
- The whole sign-off run of the top, started on run E9, and a whole sign-off run of the partition's layout P4 (S1 was on P3); where one is not in `runs/signoff.csv`, it did not end in the session.
- Lockup latches at the top only between clock roots (DR-33).
- CI through routing at both levels (`make test`): run C3 took 71 minutes and failed six steps, which the flow of commit d856463 mends; its own CI run is recorded in `runs/ci_checks.rst` when it ends.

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

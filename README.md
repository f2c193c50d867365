# Taupo-A2A transpose engine

Taupo-A2A is the all-to-all transpose engine of one eight-rank group of a scale-up switch, in ASAP7 at 1.4 GHz. Eight ingress links of 256 bits send every collective's chunks, the engine writes each beat into the partition of its destination rank, and each partition drains its complete column, in source-rank order, on its own egress link. The design has two levels: eight identical hardened partitions (`a2a_partition`, 12 SRAM macros each, 96 in all) and the top (`a2a_engine`) with the parsers, the spine, the register port, the TAP with its IEEE 1687 network and the BIST sequencer.

![Placed top: eight partitions against the east edge, parsers and hub in the west strip](runs/pictures/a2a_engine_placed_small.png)

## Status

The RTL, testbench, constraints and the flow through placement are in place at full size at both levels. Nothing is routed yet, so the design is **not signed off**. Each figure below names the run that gave it: C1 and C2 are the CI checks (`make test`) on fresh clones of commits 1b22554 and f5e8d90, and the others are described in `runs/table.rst`. The figures of C2 hold for the current commit, which changes only documents and records after it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Drain throughput, destination-rotating workload | at least 2.865 Tb/s | 2.8683 Tb/s | sign-off bench, run C2 |
| Ingress pin to beat written, no contention | at most 9 cycles | 8 far, 7 near | `make latency`, run C2 |
| Egress pop to beat at the east pin | at most 7 cycles | 5 | `make latency`, run C2 |
| Partition size | 38,000 cells planned | 36,255 synthesized | run C1 |
| Top size | 24,000 cells planned | 40,712 synthesized, 37,556 repeaters at placement | run C2 |
| Partition placed WNS at SS, func, with scan, OCV and uncertainty | no worse than -36 ps | -23.5 ps | run C1 |
| Top placed WNS at SS, func | no worse than -36 ps | 0 (met) | run C2 |
| Partition utilization | 63% | 65.0% | run C1 |
| Scan chains, lengths within 2% | 6 and 8 | 6 x 1,947-1,948 and 8 x 2,301-2,302 | runs C1, C2 |
| Placed netlist equal to the RTL | proved | proved at both levels | `make equivalence`, run C2 |
| Mutants caught (sign-off) | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | run C2 |
| Every mode closes at SS and FF after routing | met | not run (no routed layout) | open |
| SLVT share, placed | at most 25% of cells | partition 2.6%, top 1.3% (29.2% before the repeaters moved to LVT, run C1) | run C2 |
| Hold buffers | under 7% of cell area | not measured (no clock tree) | open |
| Static IR drop | at most 3% per rail | not run | open |
| BIST over all 96 macros on the final netlist | passes | passes on RTL only | open |

Closed: the function at RTL (all twelve testbench runs, the protocol models, the mutant bars), both latencies, placement of both levels at full size on the designed floorplan, placed setup at SS in func mode at both levels, equivalence of the placed netlists, the floorplan and scan targets.

Open: clock trees, routing, GDS, the full sign-off in every mode at both corners, hold, IR drop, the hold-buffer share, gate-level BIST, coverage, and capture-mode timing of the TAP and register-port logic. The CI checks took 31 minutes in run C2 (39 in C1, which built everything from nothing), against an aim of 30. Every miss that sign-off sees is listed in `signoff/pending` with its figure, and the known weaknesses are listed in `doc/design_review.rst`.

## Building and testing

The project needs the installed sign-off command `signoff` (the project's sign-off: only its SIGNOFF PASS signs a level off), OpenROAD, Verilator and the team's synthesis, place-and-route, simulation and equivalence tools, which `tools/` names with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench and mutant checks, latency, both levels through placement, the early sign-off run on each placed layout, the floorplan check and its failing case, equivalence |
| `make partition`, `make engine` | one level through placement, with its picture |
| `make model` | the two protocol models (outside CI, about six minutes) |
| `make latency` | ingress and egress latency in simulation |

`build/` is where every run writes; it may be a link to a cache folder. Every database is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `partition/`, `engine/`, `memory/` (SRAM wrappers and banks), `cells/` (clock gate, synchronizer, clock mux) |
| `tb/` | the engine testbench and the behavioural SRAM models, in which a write replaces the word |
| `model/` | the reference model of the scoreboard, and the Murphi protocol models |
| `constraints/` | SDC by mode at each level |
| `flow/` | floorplan, pins, macros, grid, scan and placement scripts by level |
| `tools/` | everything that names the team's tools: synthesis script, make include, hooks, equivalence jobs |
| `signoff/`, `designs/` | sign-off configuration, locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, their records and the layout pictures |

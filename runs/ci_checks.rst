CI checks on a fresh clone (run C1) and the top's threshold mix (run E4)
========================================================================

C1 is ``make test`` (through ``.ci/run``) on a fresh clone of commit 1b22554,
with an empty HOME and eight threads. Every step passed:

=====================  ======  ========  ====================================================
Step                   Result  Time (s)  What it showed
=====================  ======  ========  ====================================================
tools                  pass    1         every tool installed
function-partition     pass    106       lock, design and bench at the partition: PARTIAL, no failure
function-engine        pass    814       bench 17 of 17, drain 2.8683 Tb/s; mutants 24 of 30 (listed as pending)
latency                pass    2         ingress 8 far and 7 near, egress 5
partition-flow         pass    94        WNS -23.48 ps, TNS -65.9 ps at SS, 36,255 cells
engine-flow            pass    209       WNS 0 at SS, 40,712 cells, 37,301 repeaters
early-partition        pass    387       PARTIAL: lock, taps, sdc, constrained, exceptions pass
early-engine           pass    637       PARTIAL: lock, taps, sdc (49 of 49), constrained, exceptions pass
floorplan-partition    pass    16        utilization 65.0%, 12 macros in MY/R0 pairs, 6 chains of 1,947 to 1,948
floorplan-engine       pass    29        8 partitions stacked in R0, 8 chains within 2%         
floorplan-bad-input    pass    14        the check fails on settings that let signals onto M7
equivalence-partition  pass    17        placed netlist proved equal to the RTL
equivalence-engine     pass    19        placed netlist proved equal to the RTL
=====================  ======  ========  ====================================================

The whole run took 39 minutes against the aim of 30. The mutant check and the
two early sign-off runs are 30 of them.

Counting the placed cells of C1 by threshold voltage (every cell whose name
ends in _SL over all placed cells other than taps) gave 2.6% SLVT in the
partition and 29.2% in the top, over the specification's 25%. In the top
almost all of them were repeaters of the spine (15,592 BUFx3, 3,622 BUFx2 and
1,056 BUFx5 in SLVT); synthesis itself had put under 1% of the top's cells in
SLVT. Run E4 barred SLVT buffers and inverters from the top's repair (commit
2e11af6): the top still met timing at SS
(WNS 0, 37,556 repeaters) and its SLVT share fell to 1.3%. The count was made
with a one-line scan of the placed DEF, not with a script of the project, so
it is recorded here and not in the CI checks.

Run C2 repeated the CI checks on a fresh clone of commit f5e8d90, which adds
LVT repeaters at the top and the testbench's new runs. Its build folder was
kept from C1, so the partition's unchanged stages were not redone. All 13
steps passed in 31 minutes:

=====================  ======  ========  ====================================================
Step                   Result  Time (s)  What changed against C1
=====================  ======  ========  ====================================================
function-engine        pass    813       mutants 27 of 30 and 19 of 20 in control: both bars met
engine-flow            pass    66        placement only: WNS 0, 37,556 repeaters, SLVT 1.3%
early-partition        pass    283       as in C1
early-engine           pass    486       as in C1
floorplan-engine       pass    29        8 chains of 2,301 to 2,302 flops, utilization 66.8%
=====================  ======  ========  ====================================================

The surviving mutants are 14 (the scan-mode input of the cfg_clk mux, which
acts only with scan_mode high), 27 (the lookup ID read from entry 0 instead of
the head in one source of partition 6) and 32 (one slot never marked complete
in partition 4). For 27, the lookup ID matters only when a head misses, and a
collective's first beat for a partition always lands in entry 0, so legal
traffic seems unable to reach it. For 32, the complete flag only stops a head
matching a slot that is complete but not yet freed, which needs a repeat of a
7-bit ID 128 collectives late, a partner fault that the sequence check cannot
see. Both are reasoning, not proof, and stay listed as weaknesses.

Run C3: the CI checks through routing (commit 5dfdc77)
------------------------------------------------------

Run C3 is ``make test`` through ``.ci/run`` on a fresh clone of commit 5dfdc77
with an empty HOME and a new build folder, the first run of the checks through
detailed routing at both levels with the four lanes. It took 71 minutes (the
previous CI run on record stopped at its 3-hour limit inside layout-partition,
when the constraint checks still ran on the routed layouts). 23 steps passed,
2 failed as listed (cell-share, ir-summary) and 6 failed unlisted, so the run
failed:

=====================  ======  ========  ============================================================
Step                   Result  Time (s)  Cause
=====================  ======  ========  ============================================================
layout-partition       FAIL    612       hold in shift mode from scan_en into scan flops' SE pins,
                                         -15.8 ps at FF: the flow's repairs saw scan_en held at 0
floorplan-partition    FAIL    7         the check still wanted the macros in MY and R0, which the
                                         floorplan turned to R180 and MX (specification, Floorplan);
                                         utilization 59.4% of the core, under 60 to 66
layout-engine          FAIL    2514      routing: 788 router markers (552 shorts at the partitions'
                                         south pins); slack did not run: no typical partition view
flat-timing-slow       FAIL    27        setup -34.0 ps at partition 7's egress outputs
flat-timing-fast       FAIL    28        hold -8.8 ps
clock-tree-engine      FAIL    17        partitions 5 and 6 clocked 30.2 and 35.5 ps before the top's
                                         register mean at SS, over 30 ps
=====================  ======  ========  ============================================================

The routing check of the top took 42 of the run's 71 minutes, since the
command splits every tile with markers and checks it again. The fixes went
into the flow of the next commit: scan_en let free around the partition's
repairs, port buffers and the clock gates' enable pins on the scan-enable
tree (runs/partition_routing.rst, run P4), rows one row above the partition's
south edge (runs/engine_routing.rst, run T1), the check's orientations, and
the typical view among the top's final files.

Run C4: the CI checks on commit 72641c7
---------------------------------------

Run C4 is ``make test`` through ``.ci/run`` on a fresh clone of commit 72641c7
(the flow of d856463 with its records), with an empty HOME and a new build
folder, while two whole sign-off runs used the same machine. It passed: 28
steps passed and 3 failed as signoff/pending lists (flat-timing-slow,
cell-share, ir-summary), in 81 minutes.

=====================  ======  ========  ============================================================
Step                   Result  Time (s)  What it showed
=====================  ======  ========  ============================================================
partition-flow         pass    259       the partition to GDS (run P4's layout)
engine-flow            pass    821       the top to GDS (run E9's layout)
layout-partition       pass    612       placement, macros, grid, routing and slack pass
layout-engine          pass    3260      placement, macros, grid and routing pass (routing: 6 of 6,
                                         3,255 s); slack open as listed (a2a_engine:slack)
floorplan-partition    pass    7         6 of 6, utilization 60.3%, macros R180 and MX
flat-timing-slow       listed  27        setup -27.8 ps at egress1_ready into partition 1
flat-timing-fast       pass    30
clock-tree-engine      pass    12        partitions -19.9 to +3.6 ps from the top's mean at SS
cell-share             listed  2         the top's hold buffers 8.19%
ir-summary             listed  86        the top's west-edge VSS 3.39%
function-engine        pass    959       lock, design, bench, mutants and coverage
=====================  ======  ========  ============================================================

Every other step (tools, function-partition, latency, early-partition,
early-engine, floorplan-engine, floorplan-bad-input, equivalence at both
levels, the netlist simulations and each check's failing input) passed as in
C3. The routing check of the top splits the tiles where it first finds
markers and checks them again; on this clean route it found markers in two
tiles and none in the end, and took 54 of the 81 minutes.

Commits after 72641c7 change no flow step: the README and records, the top's
sign-off configuration ([[allow]] for the lockup latches and the ignored
address bits, read by the structure check only), and an assertion that
synthesis does not read (commit eb1d784), after which the function steps
were run again on their own (below).

The function steps again on commit 2e0fc48, which holds the assertion change:
function-partition passed in 140 s, function-engine (lock, design, bench,
mutants, coverage) in 944 s, and gatesim-reset-x-rtl in 1 s, each as
``make test-STEP`` on a fresh clone with an empty HOME.


Run C5: the flow with every mode in the top's repairs
-----------------------------------------------------

Run C5 is ``make test`` through ``.ci/run`` on a fresh clone of commit 022eba6
(the flow of commit 37f11cf with its records), with an empty HOME, on a new
machine and beside the top's whole sign-off run S5 and a partial run S6. The
top it built has 690,374 instances, as run E13 has, so C5's layout is E13's.

Of the 29 steps that had ended when this record was written, 23 passed, 2
failed as signoff/pending lists them (flat-timing-slow, cell-share) and 4
failed unlisted. The top's layout step then passed in 5,416 s: sign-off's
placement, macros, grid and routing (6 of 6, 5,405 s) pass on the layout
that is E13's, and slack is open as listed (86 of 90 items, as in run S5).
The top's early step had not ended when this session stopped.

=====================  ======  ========  ============================================================
Step                   Result  Time (s)  What it showed
=====================  ======  ========  ============================================================
partition-flow         pass    585       the partition to GDS (run P4's layout)
engine-flow            pass    3361      the top to GDS (run E13's layout), with six scenes
layout-partition       pass    1135      placement, macros, grid, routing and slack pass
function-engine        pass    1334      lock, design, bench (2.8683 Tb/s), mutants, coverage
floorplan-engine       FAIL    29        "1 flops in no chain": the tdo flop, left off on purpose
gatesim-scan-engine    FAIL    10        the same flop "on no chain", before the simulation
gatesim-bad-input      FAIL    37        the same stop in the cut-chain case, not the fault it seeds
ir-bad-input           FAIL    47        a partition at ten times its power read 2.83% summed, under
                                         3%, so the check passed it
ir-summary             pass    118       was listed before; its row had been removed
flat-timing-slow       listed  45        setup -24.0 ps on the spine to partitions 7 and 0
cell-share             listed  2         the top's hold buffers 10.94%
=====================  ======  ========  ============================================================

The chain checks assumed every flop scanned. Commit 931bff2 has the top's
stitching name the flops that the swap step left plain on an "off chains"
line of the chains file, and both checks accept those and no other. The IR
summary now fails a level over its share of the limit (1.0% in a partition,
2.0% in the top's grid, as the specification shares it out); the bad input's
partition reads 2.62% against its 1.0%. The four steps were run again, by
hand, on E13's build with the line that the new stitching step writes
(appended to a copy of the chains file, since the layout is unchanged): all
four pass, the unchanged file still fails the floorplan check as above, and
the bad inputs fail as they must. CI has not been run on commit 931bff2.

Function lane on commit 411643d, by hand
----------------------------------------

The CI function lane was run by hand in the main build folder, one step
after another (make build/test/crossing-skew.status, which waits for the
steps before it in its lane), beside nothing else:

=====================  ======  ========  ============================================================
Step                   Result  Time (s)  What it showed
=====================  ======  ========  ============================================================
tools                  pass    --        every tool installed
function-partition     pass    391       lock, design, bench (15 items), coverage, and now mutants
                                         (the partition's draw passes, survivors 109 and 110)
function-engine        pass    899       lock, design, bench, mutants, coverage
latency                pass    1         8 far, 7 near, 5 egress cycles
crossing-skew          pass    10        tap_random with either crossing a core cycle late
=====================  ======  ========  ============================================================

The partition's mutants add about 6.5 minutes at -j 4 to a lane that runs
beside the two flows, which take far longer, so the whole CI run should take
about as long as the last landing's (9,751 s). The flow, layout, early and
own-check lanes were not run by hand on this commit.

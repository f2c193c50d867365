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

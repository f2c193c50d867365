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
floorplan-engine       pass    29        8 partitions stacked in R0, 8 chains of 2,234 to 2,235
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

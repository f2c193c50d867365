Top, first placement (runs E1 and E2)
=====================================

Inputs of E1: the top RTL as first written (commit fb354c0), the partition's
abstract and slow view from run P1, the func constraints, the top flow of
commit f349530, three threads. Stage reached: placement with scan stitched,
estimated wires, no clock tree.

What the reports said
---------------------

Synthesis gave 39,682 cells (17,874 flops) against the plan's 24,000.
Placement added 38,648 repeaters. WNS was -7,543 ps and TNS -260 ns. The worst
paths ran from tms and reg_req into the TAP and register-port registers, timed
at 714 ps. With the clock-mux leak blocked in a scratch copy of the constraints
the run read -288 ps, led by bist_start to partitions 5 to 7 (400 to 530 um)
and the BIST and ECC status back from partition 7 (590 to 665 um). Global route
put 14% of the die over capacity, mostly horizontal overflow just inside the
partitions' west edges, where the abstract's obstruction covers the pin area.

Diagnosis
---------

The scan-mode clock mux was written as a plain conditional assignment.
Synthesis built it as an OA222 with a consensus term, so core_clk reached the
cfg_clk and tck registers even with scan_mode held at 0, and case analysis could
not stop it. The long status wires crossed up to 660 um in one cycle.

Fix (run E2, commit 713314d)
----------------------------

The clock mux became an inverter and an AO22 cell instantiated in the wrapper,
which case analysis blocks. BIST start, done, fail and the ECC events now hop
band by band through relay registers. The register read decode was registered.
On the same partition views E2 read -0.14 ps, the only miss being partition 0's
rst_n pin, whose 495 ps setup came from the view of P1.

=================  ===========  ===========
Figure             E1           E2
=================  ===========  ===========
WNS (ps)           -7,543       -0.14
TNS (ns)           -260         -0.0001
Synthesized cells  39,682       40,700
Flops              17,874       18,414
=================  ===========  ===========

Hold, the other modes and the fast corner were not timed in either run.

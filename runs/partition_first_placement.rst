Partition, first placement (run P1)
===================================

Inputs: the partition RTL as first written (commit 66a78f9), the first func
constraints, the partition flow of commit d3d5498, five threads. Stage reached:
placement with scan stitched, estimated wires, no clock tree.

What the reports said
---------------------

Synthesis gave 38,709 cells, 8,704 registers and 18,138 um2 with the macros.
Placement reached 62.7% utilization. The reported WNS of -2,429 ps came from the
scan inputs, which the func constraints timed into the scan flops' SI pins with a
3,100 ps input delay. Without them the worst functional path was -482 ps, with
-512.7 ns TNS over 5,256 endpoints. The split of the failing paths
(placed_failing_paths.tsv of the run's placement hook):

======================================  ===========  =========  ==========
Start to end                            Logic (ps)   Buffers    Slack (ps)
======================================  ===========  =========  ==========
bist_active to bank write registers     100          828        -482
spine_valid to input buffer entries     107          205        -263
slot_id to head_slot (lookup/allocate)  530 to 590   70 to 134  -145
drain queue_head to staged_id           626          0          -142
======================================  ===========  =========  ==========

An earlier floorplan of the same run series with a 24 um strip west of the macro
row put 35% of the die over routing capacity at global route, worst at the
strip's corner. The strip was widened to 40.5 um, after which global route
warned of no crowding.

Diagnosis and fix
-----------------

The layout was not at fault: every failing path was either one wide fan-out
from a single register (the BIST flag, the spine valid bits) or 14 or more
gates of table logic in one cycle. The fix went into the RTL (run P2) and the
scan inputs got a multicycle outside shift mode, with the tester's protocol as
the reason.

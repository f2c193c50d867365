Size at first synthesis
=======================

The specification sizes the partition by its number of banks (planned 4,
accepted 2 to 5) and estimates 38,000 cells a partition and 30,000 at the top,
with the plan's 24,000 synthesized cells for the top's own logic.

=========  ==========  ===============  ==============  ==========  ===================
Level      NUM_BANKS   Commit           Cells           Flops       Run
=========  ==========  ===============  ==============  ==========  ===================
partition  4           66a78f9          38,709          8,704       P1
partition  4           c8b4e05          36,255          11,687      P2
top        (n/a)       fb354c0          39,682          17,874      E1
top        (n/a)       713314d          40,700          18,414      E2, E3
=========  ==========  ===============  ==============  ==========  ===================

NUM_BANKS stays at 4, the count nearest the 38,000-cell estimate. To check
the neighbours we synthesized the partition of commit c8b4e05 at each bank
count with the same libraries and no constraints, so built for area (run S1):

=========  ==========  ==========  ==============
NUM_BANKS  Cells       Flops       Area (um2)
=========  ==========  ==========  ==============
3          34,239      11,140      14,565
4          38,695      11,649      18,099
5          43,305      12,189      21,659
=========  ==========  ==========  ==============

At 2 banks the workload's drain also falls to 0.69 beat a cycle (design
review DR-23), which the throughput target rules out.

The top is 1.7 times the plan's 24,000 cells. Most of the difference is not
new logic: 11,365 of its cells are inverters, 8,279 of them on a flop's
inverted output, because the kit's flops with a scan twin have only QN and
synthesis keeps register polarity for equivalence and scan pairing. About
4,800 more are the FIFO read multiplexers and output selects of the parsers,
which the plan's estimate left out. We take 41,000 synthesized cells as the
top's corrected planned size; the sign-off ceiling of 60,000 (and its 1.5
times margin at synthesis) still holds it. Placement then adds about 37,000
repeaters, against the plan's 13,000 spine repeaters, because every spine wire
taps a partition pin every other repeater stage.

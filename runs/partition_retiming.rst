Partition retiming (run P2) and the top on its views (run E3)
=============================================================

Inputs of P2: the partition RTL of commit c8b4e05, the constraints of commit
10ff8cb, the partition flow of commit d3d5498, six threads. E3 is the top of
commit 713314d with the views written from P2 (commit 90ab494), three threads.

Changes
-------

The spine inputs go into plain pin registers, so the partition's input budget
holds no logic. Each beat's ID is compared with the slot IDs while it sits in
the pin register and the match vector travels with the entry, which takes the
compare out of the lookup cycle. Check bytes are computed at the input buffer,
each bank has its own registered copies of the BIST controls, and the drain
takes its ID from the slot table at each read. The 16 input-buffer entries and
five egress entries load through clock gates, which saved about 6,100 load
multiplexers and brought utilization back under the floorplan check's 66%.

Results
-------

=================================  ===============  ===============
Figure                             P1               P2
=================================  ===============  ===============
WNS, func, SS, placed (ps)         -482             -23.5
TNS (ns)                           -512.7           -0.066
Failing endpoints                  5,256            6
Synthesized cells / flops          38,709 / 8,704   36,255 / 11,687
Utilization                        62.7%            65.3%
Ingress far / near (cycles)        7 / 6            8 / 7
Egress pop to pin (cycles)         5                5
drain_tbps (testbench)             2.8683           2.8683
=================================  ===============  ===============

The remaining misses are the spine pins into their pin registers (-23.5 ps on
spine_header, -8.6 on spine_data), which have no logic: the placer pulls the
registers 140 to 164 um in from the west edge. A placement region for the pin
registers is the next layout fix. The ECC decode into its error flags (-14 ps,
16 gates) is the next RTL fix, computing the syndrome a cycle earlier.

E3 met timing at placement (WNS 0 at SS, func) with 37,301 repeaters and 67%
utilization of the top's core.

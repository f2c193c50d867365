Partition: from placement to a routable layout
==============================================

The partition as first placed (runs P2 and C2: 250 x 125 um, macros along
the north edge, input buffer wherever the placer put it) did not route. We
added the clock tree, global routing and the steps after it, and read each
global route's congestion map and the paths behind its repairs before
changing anything. These runs were made on the working tree between commits
9c6b093 and the commit that records them; each took two to four minutes
from synthesis to global route on eight threads.

Overflow is the global router's total, in tracks over capacity summed over
the congested gcell edges, after its own rip-up rounds.

=====  ===============================================================  ==========  ==================  ============
Run    Change                                                           Overflow    Worst cut           Setup at GR
=====  ===============================================================  ==========  ==================  ============
G1     clock tree, SRAMs on an early branch, adjustment 0.25            128,006     5,131 nets, 4,194   --
G2     adjustment 0.1                                                   15,966      --                  --
G3     input registers held in a 14 um strip and entries west           placement failed (DPL-0036, strip full)
G4     input buffer registers held west of the macro row                609,960     9,614 nets, 2,696   --
G5     272 um wide, bank write registers west too                       not read    11,688 nets         --
G6     their crossbar cone (7,277 cells) west too                       355,566     7,357 nets, 2,770   --
G7     the fan-in of every held register (16,351 cells) west            32,759      3,259 nets, 2,716   -101 ps
G8     281 um wide, write arbiter west                                  39,333      3,719 nets, 3,317   --
G9     check pair of banks 0 and 1 at the west end of the macro row     103         none reported       -101 ps
G10    SRAM branch rooted at the clock port                             as G9       --                  --
G11    pocket beside the strip joins the region, density 0.65           13,000      2,928 nets, 2,617   --
G12    region removed before the clock tree, density 0.72 again         218         none reported       -42.8 ps
G13    spine hold budget 60 ps, pop registers at their pins             334         none reported       -85.7 ps
G14    core inset 4.05 um from the side edges, east pocket kept free    92          none reported       -0.38 ps
=====  ===============================================================  ==========  ==================  ============

"Worst cut" is the router's count of nets that must cross the edge of the
worst area against the tracks it counts across that edge.

What the congestion maps showed
-------------------------------

G1's map put the overflow in the logic band under the macro row, 41 um tall,
between x = 25 and 150 um, on the horizontal layers. The band carries the
spine's data east from the input buffer and the write data to the banks, and
the macros take M1 to M4 over the rest of the height, so every east-west wire
of the partition squeezes through the band or over the macros on M6. A lower
global-route adjustment (G2) only hid it: the router still put half the die
over what detailed routing can fill.

Holding the input buffer's registers west of the macro row (G4) made it
worse, since the crossbar then stood in the band and every entry's 288 bits
crossed the strip's edge. The crossing count fell only once the logic in
front of the held registers went with them (G6, G7): pin registers, entries,
crossbar, check encoder, write arbiter and bank write registers together in
a strip about 70 um wide, which needed the partition 31 um wider (G5, G8).
What was left crossed at the south-west corner of the macro row, where the
strip's wires met the pin channel of bank 0. Putting the short check pair of
banks 0 and 1 at the west end of the row (G9) opened the rows under it next
to the strip, and the overflow fell from 39,333 to 103.

The clock tree then broke (G9 to G11): 171 to 398 ps of slew at registers and
up to 133 ps of skew. The region that held the input logic is a fence to any
cell outside its group, and the tree's buffers are in no group, so not one
of them stood in the strip (G11: 0 of 781). The region is now removed once
global placement has used it (G12), and the tree came back to 13.6 ps of
skew and 42 ps of slew.

Hold at the spine pins then cost 3,400 buffers at the tree and 6,400 more at
global route. The spine ports count from the registers' mean clock arrival,
and the 5% derates on both sides of that reference share no path, so a
minimum input delay of 0 or 25 ps left every pin register needing about
36 ps of delay at the fast corner. The early budget is now 60 ps (the top's
driving register, one repeater and the strip's wire at the fast corner),
which the top's own hold check at these pins enforces (G13). The pop
registers, which have 171 ps to their pins less the derates, are moved
beside their pins before legalization.

Detailed routing of G13 stopped at the start: 163 spine pins on M6 had no
access point, being shut in by the M6 power straps, which ran to the die's
edge between the pins. The core now ends 4.05 um inside the west and east
edges, so the grid's straps stop short of the side pins (G14).

The routed partition
--------------------

Run G14 went on through detailed routing, fill and extraction (run P3 in the
run table). The router finished with no violation and no antenna fault, and
its repair on extracted wires ended with 0.33 ps of setup slack and 7.8 ps of
hold slack on its own quick extraction. The final report, on a full
extraction of every net, reads a little worse:

=============================  ==========  ==========
Final report (func)            Slow        Fast
=============================  ==========  ==========
Setup WNS                      -6.07 ps    +69.9 ps
Hold WNS                       -27.0 ps    -20.3 ps
Register clock skew            35.7 ps     26.4 ps
SRAM clock ahead of the mean   50 to 64    19 to 33
=============================  ==========  ==========

The setup miss is one spine input (spine_data[289] into its pin register).
The hold misses are on scan-in pins of the egress buffer's entries, whose
hold the functional mode still times because the flop's SI check has no
condition; the repair's quick extraction did not see them. Both are listed in
the sign-off pending list with the sign-off run's own figures. The clock
figures come from the project's clock-tree check (make clock-tree-partition);
2,691 hold buffers were added in all.

Run P4: scan enable, port buffers and the south rows
----------------------------------------------------

Run P4 is the partition on the flow of the commit that records it, rebuilt
from the RTL at eight threads. Against P3 it changes four things, each for a
miss that a run showed:

- The clock gates' enable pins (SE) join the scan-enable tree's leaf tiles.
  Before, they hung on the root net, and 19 of them were over the 320 ps slew
  limit in sign-off run S1.
- Every switching port gets a buffer after the first placement, kept from the
  repairs (set_dont_touch), since setup repair's unbuffering had left 268
  spine inputs with no buffer (S1's electrical miss). The buffers whose pin
  lies in the input region join its group. 2,439 buffers were added.
- scan_en is let free around the repairs of limits and hold (its setup on
  seven core periods, which fit in the shift period), since run C3's
  layout-partition step failed sign-off's shift-mode hold at the SE pins by
  up to 15.8 ps at FF: the functional constraints had held scan_en at 0 in
  every repair.
- From global routing on, the repairs time every port against its budget
  plus 15 ps, since the flow's budgets, taken with both corners loaded, count
  from a register up to 15 ps from sign-off's; without it a spine input
  missed by 3.3 ps and then egress_ready by 9.1 ps in two trial runs.
- The rows start one row above the south edge, so that the rails' via stacks
  under the M5 straps (down to y = -0.023 um) stay inside the outline. The
  abstract view's obstructions had reached below the edge, and the top's
  router could reach no south pin without a short (run T1 in
  runs/engine_routing.rst).

Results, all on run P4's layout:

==========================================  ===================================================
Check                                       Result
==========================================  ===================================================
Router markers, wiring faults               0, 0
Sign-off electrical and slack               both pass (``--only electrical,slack``): setup
                                            +6.3 ps, hold +5.7 ps over every mode at SS, TT, FF
Floorplan check                             6 of 6 pass: utilization 60.3% at placement
Clock tree (make clock-tree-partition)      skew 37.8 ps SS, 27.4 ps FF; SRAM clock 64.6 to
                                            80.7 ps ahead at SS
Cells (make cell-share)                     45,344 cells, SLVT 4.1%, hold buffers 1.52% of cell
                                            area (1,492 buffers)
Instances, utilization after routing        108,800, 61%
==========================================  ===================================================

The whole sign-off run S1 was made on P3; on P4 the checks that S1 failed
(electrical and slack) were run again and pass, and the CI steps run
placement, macros, grid, routing and slack on every build.

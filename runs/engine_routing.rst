Top: clock tree and routing on the routed partition's views
===========================================================

Run E5 took the top from the routed partition's views (run P3) through the
clock tree, global and detailed routing, fill and extraction, on the flow of
commit 2c0aa2b with the changes to the global-route and route steps that the
run itself called for (committed with this record). It reached a GDS, but its
route is not fit for sign-off.

Clock tree
----------

The first try built no tree behind the scan clock muxes (AO22 cells): the
tree builder stops at a gate, so the cfg_clk and tck domains kept their
unbuffered nets, with 2.9 ns of slew at their registers, and the core_clk tree
was balanced against them (latency 1.6 to 2.5 ns). Naming the mux outputs as
roots alone was worse, since a named root leaves the clock gates behind it
without a tree. The step now builds the core_clk tree first and then the
trees behind the two muxes and their clock gates.

The partitions' views carry their insertion delay, and the tree drives each
partition's clock pin early by it (design review DR-11). The project's clock
check reads the alignment on the tree's placement estimates:

=============  ===========  ===========
Figure         Slow         Fast
=============  ===========  ===========
core_clk skew  30.5 ps      18.5 ps
Alignment      -14.7 to     -1.6 to
error          +0.1 ps      +11.4 ps
=============  ===========  ===========

Routing
-------

The global route left 526,319 tracks of overflow, all of it along the
partitions' west edge (x = 100 to 113 um), the worst gcell at 779% of what
detailed routing can fill. Each spine net joins the same pin of all eight
partitions, which stand in one column, so its shortest tree runs along their
west edge, where the partitions' abstracts leave only M7. A first route of
the same placement gave 373,189; a band along the edge barred to vertical
routing on M5 and M7, meant to push the trunks into the strip, raised it.

Timing repair on that global route was stopped after half an hour: the
detours made the spine's wires read several times too long (WNS -585 ps,
7,074 endpoints at the partitions' spine pins) and repair gained nothing. The
step now repairs only routes that fit. Detailed routing then stopped after
12 minutes with 3,293,265 violations (891,210 shorts on M7, 357,424
end-of-line keep-outs on M5), and the repair on extracted wires is skipped
for such a route.

The final report, on an extraction that keeps opens and shorts, meets setup
at the slow corner (+4.6 ps) and misses hold by 71 ps at partition 3's spine
pins; neither figure means much on this route. 609,374 instances, 69%
utilization, 4.01 m of wire.

What is next
------------

The spine needs a planned trunk: each net's vertical wire placed in the
strip by hand (or by net-by-net routing guides) with short stubs to the eight
pins, rather than left to the global router, or partition pins spread so
that one net's eight pins are not on one vertical line. Until then the top is
not signed off, and its own checks (flat timing, cell share, summed IR,
netlist simulations) have not been run on it.


Run E6: planned spine trunks
----------------------------

Run E6 (commit bcd9381, on the routed partition of run P3) gives every spine
input of every partition a buffer of its own, fixed in the strip at its bit's
column and its pin's height, so that each trunk runs up its column, and puts
the egress pins level with the partition's own. Global routing then leaves 4
tracks of overflow (526,319 in E5), and the worst gcell is at 108%.

Detailed routing leaves 799 violations (280 shorts on M5, 272 on M6, 161
end-of-line keep-outs on M4), nearly all at the partitions' south pins, where
the clock net and its neighbours meet the partition's obstruction. The route
step counted the lines of the marker report (2,398) instead of the markers,
so the repair on extracted wires was skipped; that count is wrong and is to be
fixed with the next route. The final report on this route misses setup by
126 ps at egress5_data[192] and hold by 74 ps (SS) and 53 ps (FF) at spine
pins. Clock check: core_clk skew 36.0 ps SS and 24.6 ps FF, partitions aligned
within -20.7 to +6.5 ps (pass). Hold buffers are 12.33% of the top's cell area
(30,458, with the HB delay cells now allowed), so the tap buffers did not
lower the hold cost: it comes from the parsers' ingress inputs (minimum input
delay 0) and scan hops between flops with tens of picoseconds of derated skew.
685,599 instances, 70% utilization. The placement picture of this run is
runs/pictures/a2a_engine_placed.png.

=====================================
Taupo-A2A scan chains
=====================================

Every flop of the engine but one is the kit's mux-scan flop SDFH and sits on
one scan chain.
The exception is the TAP's tdo flop, the only one that the RTL clocks on a
falling edge, which stays a plain flop off the chains.
Shift mode times scan_en from 2.5 ns after the rising edge, which is exactly
that flop's sampling edge, so its SE pin could never meet setup (it missed by
794 ps in run E9).
Its D input is seen on tdo, so the logic in front of it is still observed.
Each partition has six chains and the top has eight.
A partition's chains run from engine pins through the partition and back to
engine pins with no top flop on the way, so the tester sees 56 chains side by
side: 8 of the top and 6 of each of the eight partitions.

The chains are not in the RTL.
The flow swaps each of the other flops for its scan twin after the floorplan and stitches the
chains by location after a first placement, at both levels.
The stitching step writes the order of each level's chains, and the chain
tables at the end of this document are generated from that order and from the
layout.
They are regenerated whenever the chains are stitched again.

Ports
=====

===========  =========  =====  ==============================================================================
Port         Level      Width  Function
===========  =========  =====  ==============================================================================
scan_mode    both       1      high in shift and capture, static during a test
scan_en      both       1      high while shifting, on the SE pin of every scan flop and on every clock gate
scan_in      engine     56     bits 0 to 7 top chains 0 to 7, bit 8 + 6p + k chain k of partition p
scan_out     engine     56     numbered as scan_in
scan_in      partition  6      bit k chain k
scan_out     partition  6      bit k chain k
===========  =========  =====  ==============================================================================

scan_mode does two things in the logic.
At the top it switches the clock muxes at the roots of the cfg_clk and tck
domains (u_cfg_clock_mux and u_tck_clock_mux) to core_clk, so every scan flop
shifts on the core clock.
In each partition it holds the chip enables of the twelve SRAM macros off.
The constraints also take it as the mark of their shift and capture modes.
scan_en drives the test enable of every clock gate as well as the scan flops,
so every gated branch is clocked while shifting, and in capture each gate follows
its functional enable.

Shift and capture rates, and the rule of one shift period between scan_en
falling and the capture pulse, are given in the Taupo-A2A interface document,
section Scan ports.
The port budgets and what the chip must hold during a test are in the
Taupo-A2A integration notes, sections Port budgets and What the chip must
provide.
During shift and capture the tester holds cfg_clk and tck low and core_rst_n
and cfg_rst_n high.
Scan leaves every flop in an arbitrary state, the TAP and the 1687 network
included, so a core reset, a cfg reset and a TAP reset must follow the last
pattern before the engine is used.

The SRAM macros have no scan collar.
With their chip enables held off their outputs keep whatever they last read,
which is unknown after power-up, so ATPG must treat every macro output as an
unknown source.
The read data registers behind them capture that value in capture mode.
The macros are covered by March BIST from the TAP (see the Taupo-A2A 1687
network document).

Shifting
========

The kit's scan flops have only an inverted output (QN), and the next flop's SI
is driven from it, so each flop inverts the bit that it passes on.
Repeaters that placement adds to the scan nets may be inverters too.
The chain tables count every inversion between scan_in and scan_out.
With an even count a flush pattern comes out of scan_out as it went into
scan_in, and with an odd count it comes out inverted.
The value that a flop holds after a load is the bit shifted in for it, inverted
once for every inversion in front of the flop.
ATPG takes this from the netlist.

The flops of a chain are listed from the scan_in end.
The first bit shifted in ends in the flop nearest scan_out.
All 56 chains shift together, so a load takes as many shift cycles as the
longest chain, and shorter chains are padded at their scan_in end.

Partition chains
================

The partition stitches its chains after a first global placement.
The placed flops are walked in bands of ten rows, east along one band and west
along the next, so each flop is followed by a near neighbour.
The flops of each clock branch are kept together in that order.
Before the clock tree is built the branches are the clock root and the net
behind each clock gate: the 16 input buffer entries and the 5 egress buffer
entries, 22 branches in all.
The branches follow one another in the order in which the walk first meets
them, and the list is cut into six chains whose lengths differ by one flop at
most.
A buffer at the last flop of each chain drives scan_out in place of the RTL's
tie-low.

The scan enable reaches the flops through a tree of its own: one leaf buffer
for each 12.5 um tile of flops and one trunk buffer for each column of four
tiles.

Top chains
==========

The top stitches its chains after a first global placement of the top cells.
Its flops are cut into eight slices by position from west to east.
Each slice is walked north along its west half and back south along its east
half, so every chain starts and ends at the south edge, where its scan_in and
scan_out pins stand side by side (chain 0 at the west).

The top has three clock roots: core_clk, and the outputs of u_cfg_clock_mux and
u_tck_clock_mux, which carry core_clk in scan mode through their own part of the
tree.
The flops of the two smaller roots (the register port's cfg half and the cfg
reset synchronizer on one, the TAP and the 1687 network on the other) are moved
together behind the first flop of their slice, so every chain starts and ends on
core_clk.
Within a root the rising-edge flops come first, and the TAP's tdo flop, which
shifts on the falling edge, last.
The stitching keeps extra loads off the first stage of a synchronizer.
First stages lead their root's group, so no lockup latch follows one, and no
chain ends on one.

The stitching step also checks that each partition chain runs from its engine
pin to the partition pin and back through buffers only.

Lockup latches
==============

A lockup latch is the kit's DLLx1, transparent while its clock is low.
It sits between two flops of a chain on different clock branches and is
clocked from the flop in front of it.
A bit launched at a rising edge passes the latch only after the falling edge,
so the flop behind it sees the bit half a shift period (2.5 ns) later.
That covers any clock skew between the two branches up to half a period, and
the flop behind the latch still has the other half period for setup.
The stitching step inserts them and names them scan_lockup_CHAIN_N, with N
counted over the level.

In a partition a latch goes wherever a chain passes from one clock branch to
another, from the root to a gated branch or from one gate to the next.

At the top a latch goes only where a chain passes between rising-edge flops of
different roots.
The tdo flop needs none on either side, because a bit launched on a rising edge
is taken on the falling edge half a period later, and the reverse likewise.
Flops behind the clock gates of the parsers and the hub count as core_clk
flops at the top, so a chain passes between gated and ungated flops without a
latch, many thousands of times (see Chain tables).
Hold on those steps rests on the top's clock tree alone.
It is checked by the shift-mode timing at sign-off, which has not run yet
because there is no clock tree.

The partition chains have no latch at the top.
A latch on a partition chain's scan out would add its own delay to an output
that has only 2.5 ns (the design review, DR-08).

Partition chains at the engine pins
===================================

Partition p takes scan_in[8 + 6p + 5 : 8 + 6p] on its scan_in[5:0] and drives
scan_out[8 + 6p + 5 : 8 + 6p] from its scan_out[5:0], so engine bit 8 + 6p + k is
chain k of partition p.
The top has only repeaters on these wires.

============  ============================================
Instance      Engine scan_in and scan_out bits, chains 0-5
============  ============================================
u_partition0  8 to 13
u_partition1  14 to 19
u_partition2  20 to 25
u_partition3  26 to 31
u_partition4  32 to 37
u_partition5  38 to 43
u_partition6  44 to 49
u_partition7  50 to 55
============  ============================================

All eight partitions are one layout, so chain k holds the same flops, in the
same order, in every partition.

Chain lists
===========

The stitching step of each level writes build/LEVEL/scan_chains.txt, one line per
chain: ``chain K:`` followed by the instance names of its flops from scan_in to
scan_out.
The top writes the names as a Tcl list, each in braces.
Lockup latches and repeaters are not listed, and the names carry the layout's
escape characters before brackets.

Chain tables
============

The tables below are written by scripts/docs/scan_tables.py (make docs-scan)
from each level's chain list and its layout (the routed DEF once it exists,
the placed one until then).
The generator follows every chain through the nets of the layout from scan_in
to scan_out, stops with an error where the layout and the list disagree, and
takes the latches, the inversions and the clock branches from the layout.
A unit is the flop's first instance name in its level, and in the top's test
access the instance below it.
"Flush output" says whether a flush pattern leaves a chain true or inverted.

.. include:: scan_chains.rst

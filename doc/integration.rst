=====================================
Taupo-A2A integration notes
=====================================

The engine is one hard block, a2a_engine, of about 363 x 1,090 um, with eight
copies of the hardened partition a2a_partition inside.
The switch places four engines, one for each group of eight ranks.
Both levels are placed at full size (runs P2 and E3 of the run table), but
nothing is routed yet, so the figures on size, timing and power below are
planned figures, and the hand-off views do not exist yet.

Clocks
======

========  ========  ============  =================================================================
Clock     Period    Pin           Notes
========  ========  ============  =================================================================
core_clk  0.714 ns  west, middle  5.0 ns in scan shift, when it also clocks the cfg and tck domains
cfg_clk   4.0 ns    south         register port only
tck       20 ns     south         TAP and 1687 network only
========  ========  ============  =================================================================

The three clocks are asynchronous to one another, and the engine needs no
phase relation between them.
Timing is constrained with 21 ps setup and 8 ps hold uncertainty on every clock.
Every clock must run during every reset.

Inside the engine core_clk is a balanced tree from the middle of the west edge.
The chip's tree must deliver core_clk to that pin with the insertion delay
given in the engine's timing view.

Resets
======

==========  ================================  =====================================================
Reset       Minimum length                    Note
==========  ================================  =====================================================
core_rst_n  32 core_clk cycles low            asynchronous, synchronized inside, also the link reset
cfg_rst_n   4 cfg_clk cycles low              asynchronous, synchronized inside
TAP         TMS high on 5 rising tck edges    there is no TRST pin
==========  ================================  =====================================================

Each reset may be applied alone.
What each one clears, and the behaviour of the ports meanwhile, are given in
the Taupo-A2A interface document, section Resets.

What the chip must provide
==========================

* Link partners that reset with core_rst_n and are counting credits by the
  engine's first credit pulse, which comes in the 68th core_clk cycle after
  core_rst_n is released.
  A partner may send only with a credit and must keep the sequence rules of
  the interface document (section Ingress link).
  Its first beat after reset must belong to the collective that it means to
  send, because that beat sets the link's current ID.
  One beat sent without a credit, or a bad first beat, stops its link until the
  next core reset.
* A TAP reset after every core reset before BIST is started from the TAP, as
  the Taupo-A2A interface document, section Core side rules, requires.
  A start without it is ignored.
* A register host that waits for reg_ack before its next request, and that
  makes no request in the first two cfg_clk cycles after cfg_rst_n is released.
* cfg_clk and tck held low during scan shift and capture, when core_clk clocks
  their domains.
* scan_mode changed only while cfg_clk and tck are stopped.
  The scan-mode clock muxes are built from an inverter and an AO22 kit cell,
  and like any gate mux they can glitch if the select changes while both
  clocks run.
* One shift period between scan_en falling and the capture pulse.
* The manufacturer field of the IDCODE (bits 11 to 1, now 0), if the chip's
  boundary-scan description needs one.

Port budgets
============

The engine's ports are timed against these external delays, with a BUFx2 cell
of the kit driving every input and a 4 fF load on every output.
The budget is the time that the chip takes outside the engine, from its own
register to the pin for an input and from the pin to its own register for an
output.

===========================================================  ======  ========================
Ports                                                        Budget  Modes
===========================================================  ======  ========================
ingress{n}_valid, _data, _header, _credit                    357 ps  func, capture, bist, tap
egress{n}_valid, _data, _header, _error, _ready              321 ps  func, capture, bist, tap
reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata  2.0 ns  func, bist, tap
tms, tdi, tdo                                                8 ns    bist, tap
scan_mode, scan_en, scan_in, scan_out                        2.5 ns  shift, capture
===========================================================  ======  ========================

core_rst_n and cfg_rst_n are asynchronous and carry no budget.
Every ingress input reaches a flop after at most one gate, and every egress
output comes from a flop through the top's edge buffer.
At placement the top meets these budgets at the slow corner in func mode (run
E3); the other modes, hold and the fast corner are not timed yet.

Pins
====

=============  ================================================================
Engine edge    Pins
=============  ================================================================
West           ingress0 to ingress7, each beside its partition's band (link 0 at the south), core_clk and core_rst_n in the middle
East           egress0 to egress7, each beside its partition's east edge (link 0 at the south)
South          register port, cfg_clk, cfg_rst_n, tck, tms, tdi, tdo, scan ports
=============  ================================================================

The north edge has no pins.

Power
=====

The engine has one supply, VDD, and ground, VSS.
It uses M1 to M7 for signals and M7 to M9 for its power mesh, so no chip signal
may cross it.
The mesh is fed from bumps on the M9 straps, 50 um apart on each rail, in a
checkerboard with VSS offset from VDD by 25 um in both directions (about 150 per
rail), and it meets each partition's M6 straps.
The bump positions follow the strap offset and pitch of the engine's grid.

The static IR drop limit of 3% per rail is split between the levels.
The partition may drop 1.0% and the engine's grid, from the bumps down to the
partition pins, 2.0%.
The chip's package and bumps must hold their own drop outside that 3%.
The load case is 1.25 times full all-to-all load with every macro active, as
when the sequencer starts BIST on all 96 macros at once.

Views
=====

The hand-off will hold these views of each level.
Today the flow writes only the partition's abstract and its Liberty models at
the slow, fast and typical corners, from the placed partition, for the top's
own placement.

=================  =====================================  =====================================
View               a2a_partition                          a2a_engine
=================  =====================================  =====================================
GDS                for the engine's merge                 for the chip
LEF                abstract with pins and M1 to M6        abstract with pins and M1 to M9
                   obstructions                           obstructions
Liberty            timing model at the slow and fast      timing model at the slow and fast
                   corners                                corners
Netlist            routed, with scan                      routed, with scan, partitions as
                                                          instances of a2a_partition
SPEF               slow and fast corners                  slow and fast corners
SDC                func, shift, capture, bist             func, shift, capture, bist, tap
=================  =====================================  =====================================

The slow corner is SS at 0.63 V and 100 C, and hold is also checked at FF.
Figures that rest on the SRAM macros' typical-only timing views are estimates.

Test
====

The engine's chains, 8 at the top and 6 in each partition, are reached through
scan_in and scan_out (see the interface document, section Scan ports).
The stitching step writes the chain order for the tester.
BIST on all 96 macros is run from the TAP through the 1687 network, as in the
example of the interface document.
A run takes 2,566 core cycles (1.83 us) in an idle engine.
During traffic it first waits for the open columns to complete and drain, so
the link partners must finish the collectives they have started.

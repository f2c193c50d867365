=====================================
Taupo-A2A integration notes
=====================================

The engine is one hard block, a2a_engine, with a die of 393.98 x 1,088.64 um
and eight copies of the hardened partition a2a_partition inside.
The switch places four engines, one for each group of eight ranks.
Both levels are routed at full size, and the hand-off views below are written
from the routed layouts (the run table names the runs and what is still open).
Figures on size, timing and power below that name no run are planned figures.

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
The port budgets below count from the mean arrival of the clock at the engine's
registers on those ports, so that insertion delay is part of the reference.

tck is constrained with a 50% duty cycle.
tdo leaves a flop on the falling edge of tck, and the chip takes it on the next
rising edge.

In scan shift (200 MHz) and capture (1.4 GHz) the clock muxes at the roots of the
cfg_clk and tck domains select core_clk, so every flop runs on core_clk.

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

A scan test leaves every flop in an arbitrary state, so a core reset, a cfg
reset and a TAP reset must follow it before the engine carries traffic or runs
BIST.

What the chip must provide
==========================

* Link partners that reset with core_rst_n and are counting credits by the
  engine's first credit.
  Counting the first core_clk edge that samples core_rst_n high as edge 1,
  ingress{n}_credit is first high at edge 69, and ingress{n}_valid is ignored
  up to and including edge 69.
  A partner may send only with a credit and must keep the sequence rules of
  the interface document (section Ingress link).
  Its first beat after reset must belong to the collective that it means to
  send, because that beat sets the link's current ID.
  One beat sent without a credit, or a bad first beat, stops its link until the
  next core reset.
* A TAP reset after every core reset before BIST is started from the TAP, as
  the Taupo-A2A interface document, section Core side rules, requires.
  A start without it may be lost.
* A register host that waits for reg_ack before its next request, and that
  makes no request in the first two cfg_clk cycles after cfg_rst_n is released.
* cfg_clk and tck held low, and core_rst_n and cfg_rst_n held high, during scan
  shift and capture, when core_clk clocks every domain and the reset
  synchronizers sit on the chains.
* scan_mode changed only while cfg_clk and tck are stopped.
  The scan-mode clock muxes are built from an inverter and an AO22 kit cell,
  and like any gate mux they can glitch if the select changes while both
  clocks run.
* One shift period between scan_en falling and the capture pulse.
* Bumps, or the chip's own grid, on the engine's M9 power straps at the points
  given under Power.
* A path to the engine's TAP (see Test access in the chip).
* The manufacturer field of the IDCODE (bits 11 to 1, now 0), if the chip's
  boundary-scan description needs one.

Port budgets
============

The engine's ports are timed against these external delays, with a BUFx2 cell
of the kit driving every input and a 4 fF load on every output.
The budget is the time that the chip takes outside the engine, from its own
register to the pin for an input and from the pin to its own register for an
output, counted from the mean clock arrival at the engine's registers on those
ports.
Hold is timed with a minimum external delay of 0 on every port, so the engine
asks no minimum delay of the chip's paths.

===========================================================  =====================  ========  ===================================
Ports                                                        Budget                 Clock     Modes
===========================================================  =====================  ========  ===================================
ingress{n}_valid, _data, _header, _credit                    357 ps                 core_clk  every mode
egress{n}_valid, _data, _header, _error, _ready              321 ps                 core_clk  every mode
reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata  2.0 ns                 cfg_clk   func, bist, tap
reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata  357 ps                 core_clk  shift, capture
tms, tdi, tdo                                                8 ns                   tck       func, bist, tap
tms, tdi                                                     357 ps                 core_clk  shift, capture
tdo                                                          357 ps, falling edge   core_clk  shift, capture
scan_en, scan_in, scan_out                                   2.5 ns                 core_clk  shift
scan_in, scan_out                                            2.5 ns in 7 periods    core_clk  func, capture, bist, tap
===========================================================  =====================  ========  ===================================

In shift and capture the tester drives the register port and TAP pins on
core_clk like the ingress pins.
Outside shift the tester moves scan_in and strobes scan_out only at the shift
period, so there those paths have seven core periods (4,998 ps).
scan_mode is static and held by case analysis in every mode, as is scan_en
outside shift, and core_rst_n and cfg_rst_n are asynchronous, so these carry no
budget there.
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
West and east pins are on M4 and M6, and south pins on M5.
On the south edge the register port, TAP and the top's scan chains stand below
the west strip, and the partition chains with scan_mode and scan_en below the
partition column.
The exact positions come with the engine's abstract.

Power
=====

The engine has one supply, VDD, and ground, VSS, with no power domains.
It uses M1 to M7 for signals and M7 to M9 for its power mesh, so no chip signal
may cross it.
The power pins are the vertical M9 straps.

=====  ====================  ====================================================================
Layer  Straps                Role
=====  ====================  ====================================================================
M1-M2  0.018 um rails        the top's standard cell rows
M5     0.12 um, 10.8 um      the west strip, with one more VSS strap at its west edge
M7     0.544 um, 10.8 um     over the whole engine, landing on each partition's M6 straps
M8     1.6 um, 6.25 um       over the whole engine, VDD and VSS alternating
M9     1.6 um, 4.8 um        a group of five straps of one rail under every column of bumps
=====  ====================  ====================================================================

The mesh is fed from bumps at 50 um pitch on each rail.
Each column of bumps is all of one rail, and the VDD and VSS columns
alternate 25 um apart, so every bump of a rail stands over a group of five M9
straps of that rail, 20.8 um across.
We assume that each bump's pad covers its group, and the IR-drop analysis
feeds each strap of the group at the bump's y and 8 um to either side of it.
The bump centres below are measured from the engine's lower left corner,
unrotated.

=====  =====  =========================  =====================
Rail   Bumps  x (um)                     y (um)
=====  =====  =========================  =====================
VDD    176    24.632 + 50 i, i = 0 to 7  25 + 50 j, j = 0 to 21
VSS    154    49.632 + 50 i, i = 0 to 6  25 + 50 j, j = 0 to 21
=====  =====  =========================  =====================

The engine must therefore be placed so that the chip's bumps fall on these
points.
If the chip's bump grid has another offset, the engine's M9 straps move with the
offset and pitch in the engine's layout settings, and its grid is built again.

The static IR drop limit of 3% per rail is split between the levels.
The partition may drop 1.0% and the engine's grid, from the bumps down to the
partition pins, 2.0%.
The chip's package and bumps must hold their own drop outside that 3%.
The load case is 1.25 times full all-to-all load with every macro active, as
when the sequencer starts BIST on all 96 macros at once.
The macros alone then draw 460 mW.

Views
=====

The hand-off holds these views of each level.
make engine-views writes the partition's abstract and its Liberty models at the
three corners, which the top's own layout reads.
The final files are written by the routed flow of each level, and make
handoff writes the hand-off views of both levels from the routed layouts into
build/LEVEL/handoff/: Liberty at each corner, the abstract LEF, and the SDC of
each mode with its port budgets resolved.
Each Liberty file is written in a run of its own from the level's view
constraints (view.sdc), which set no driving cell and no derate, because the
chip applies its own on-chip variation, and hold scan_mode at 0 but leave
scan_en free.
The Liberty therefore holds the mission arcs with plain delays and also the
scan arcs (scan_en, scan_in and scan_out), so that the chip can time shift
through the scan ports. The partition's abstract covers M1 to M6
from its outline exactly (0 to 280.8 um by 0 to 125 um): its rows start one
row above the south edge, so no shape of it reaches below the edge, and the
top reaches the south pins on M5 from below.

=================  ===============================================  ===============================================
View               a2a_partition                                    a2a_engine
=================  ===============================================  ===============================================
GDS                build/a2a_partition/final.gds                    build/a2a_engine/final.gds
DEF                build/a2a_partition/final.def                    build/a2a_engine/final.def
LEF                build/a2a_partition/handoff/a2a_partition.lef    build/a2a_engine/handoff/a2a_engine.lef
                   (the top reads build/a2a_engine/views/), pins
                   and M1 to M6 obstructions
Liberty            build/a2a_partition/handoff/a2a_partition_       build/a2a_engine/handoff/a2a_engine_CORNER.lib
                   CORNER.lib (the top reads views/)
Netlist            build/a2a_partition/final.v, and final_pg.v      build/a2a_engine/final.v, and final_pg.v with
                   with power pins                                  power pins, partitions as instances of
                                                                    a2a_partition
SPEF               build/a2a_partition/final_CORNER.spef            build/a2a_engine/final_CORNER.spef
SDC                constraints/a2a_partition/MODE.sdc for func,     constraints/a2a_engine/MODE.sdc for func,
                   shift, capture and bist, and view.sdc for its    shift, capture, bist and tap, and view.sdc
                   timing views                                     for its timing views
Scan chain lists   build/a2a_partition/scan_chains.txt              build/a2a_engine/scan_chains.txt
=================  ===============================================  ===============================================

CORNER is slow, typical or fast.
ASAP7 has one set of RC rules, so the three SPEF files of a level may be equal.
Sign-off times setup and hold in every mode at the slow and fast corners.

=======  =========  =======  ===========
Corner   Libraries  Supply   Temperature
=======  =========  =======  ===========
slow     SS         0.63 V   100 C
typical  TT         0.70 V   25 C
fast     FF         0.77 V   0 C
=======  =========  =======  ===========

The SRAM macros have typical timing views only, and figures that rest on them
are estimates.
Each mode's SDC sources its level's common constraints, the port environment
common to both levels, and the SDC procedures of the sign-off command, which set
the mean clock arrival that the port budgets count from.
Read on their own, the mode files therefore need the sign-off installation.

Test access in the chip
=======================

The engine's TAP serves only its own 1687 network.
It has IDCODE, BYPASS and the IJTAG instruction, but no boundary-scan register
and no EXTEST, SAMPLE or PRELOAD, and tdo is driven low rather than released
outside Shift-IR and Shift-DR.
The chip decides how its four engines are reached, for instance with tck and tms
common to all and the engines chained from tdo to tdi (4 instruction bits each, and one
bypass bit each in BYPASS), or one engine at a time through a selector.
Either way tdo has no output enable, so the chip must chain or select it.

BIST on all 96 macros of an engine is started from the TAP through the 1687
network, and the per-macro results come back the same way or through the
register port.
A run takes 2,566 core cycles (1.83 us) in an idle engine.
During traffic it first waits for the open columns to complete and drain, so
the link partners must finish the collectives they have started.
The network, its registers and the access sequences are described in the
Taupo-A2A 1687 network document.

The engine's chains, 8 at the top and 6 in each partition, are reached through
scan_in and scan_out.
Their ports, order, lockup latches and inversions are described in the
Taupo-A2A scan chains document, whose chain tables are generated again after
every stitch.

To be filled from the routed run
================================

These figures and files depend on the routed layout and are not given yet:

* core_clk insertion delay at the engine pin at each corner, and that of cfg_clk
  and tck.
* Slack on every port budget in every mode at the slow and fast corners.
* Pin positions, from the engine's abstract.
* Engine power in the rated workload and in the BIST load case, and the static
  IR drop of each rail at both levels.
* Chain lengths, lockup latches and inversions after the final stitch.
* A copy of each mode's SDC that reads without the sign-off installation.

=====================================
Taupo-A2A interface
=====================================

The chip sees a2a_engine through eight ingress links, eight egress links, a
register port on its own clock, a TAP and the scan pins.
The ports of a2a_partition, which the engine places eight times, are listed at
the end for integration.
Every signal is sampled on the rising edge of its clock, and a level given as
high or low is the logic value at that edge.
Widths are in bits, n runs from 0 to 7 over the links and p from 0 to 7 over
the partitions.

Engine ports
============

Ports are declared in this order in the module.

=================  ===  =====  ========  ===================================================
Port               Dir  Width  Timing    Function
=================  ===  =====  ========  ===================================================
core_clk           in   1      clock     1.4 GHz data path clock
core_rst_n         in   1      async     core reset, active low
cfg_clk            in   1      clock     250 MHz register port clock
cfg_rst_n          in   1      async     register port reset, active low
ingress{n}_valid   in   1      core_clk  a beat is on the link
ingress{n}_data    in   256    core_clk  beat data
ingress{n}_header  in   16     core_clk  collective ID [15:9], source rank [8:6], beat [5:0]
ingress{n}_credit  out  1      core_clk  one-cycle pulse, one credit
egress{n}_valid    out  1      core_clk  a beat is on the link
egress{n}_data     out  256    core_clk  beat data
egress{n}_header   out  16     core_clk  the beat's ingress header
egress{n}_error    out  1      core_clk  the beat holds an uncorrectable error
egress{n}_ready    in   1      core_clk  the partner takes the beat
reg_req            in   1      cfg_clk   access request
reg_write          in   1      cfg_clk   1 for a write
reg_addr           in   12     cfg_clk   byte address, bits [1:0] ignored
reg_wdata          in   32     cfg_clk   write data
reg_ack            out  1      cfg_clk   one-cycle pulse, access complete
reg_rdata          out  32     cfg_clk   read data, valid with reg_ack
tck                in   1      clock     50 MHz test clock, no TRST
tms                in   1      tck       test mode select
tdi                in   1      tck       test data in
tdo                out  1      tck       test data out
scan_mode          in   1      static    1 in scan shift and capture
scan_en            in   1      core_clk  1 while shifting
scan_in            in   56     core_clk  chain inputs
scan_out           out  56     core_clk  chain outputs
=================  ===  =====  ========  ===================================================

Within each group the ingress ports come in link order (valid, data, header,
credit for link 0, then link 1 and so on), and so do the egress ports (valid,
data, header, error, ready).

Ingress link
============

A beat is transferred in a cycle in which ingress{n}_valid is high.
The partner may send a beat only if it holds a credit, and every beat uses one
credit.
Each cycle in which ingress{n}_credit is high gives the partner one credit.

After core reset the engine waits 64 core_clk cycles (the credit hold-off) and
then sends 4 credits on consecutive cycles, one for each FIFO entry.
Counting the first core_clk edge that samples core_rst_n high as edge 1,
ingress{n}_credit is first high at edge 69, after 2 synchronizer stages, 1
reset tree register, 64 hold-off cycles and the credit register.
The link partner must be counting credits by then.
ingress{n}_valid is ignored, neither captured nor counted, up to and including
edge 69, so a partner that holds valid high through reset release causes no
drop.
For example, a beat at edge 69 is ignored and a beat at edge 70 is the first
that the parser takes.

After that the engine sends one credit for every beat that leaves its FIFO (or
passes it by) and for every beat that the sequence check drops.
A beat dropped because the FIFO was full returns no credit, since it was sent
without one.
When two credits fall due in one cycle the second follows in the next cycle, and
credits are never merged or lost.

The FIFO has 4 entries, which sustains one beat a cycle with a partner that
registers a credit at the end of the credit cycle and sends its beat in the
cycle after.

The header of beat k of source n's message in collective c is {c, n, k}, where
k[5:3] is the destination rank and k[2:0] the beat within the chunk.
The parser accepts a beat when all of these hold:

* its source field equals n,
* its ID equals the link's current ID, or it is the first beat accepted after
  core reset,
* its position k has not been seen in the current collective,
* the FIFO has a free entry.

On the 64th accepted beat of a collective the current ID advances by one (modulo
128) and the record of positions clears.
A beat that fails any test is dropped and counted once in DROP_COUNT n.
A source may send the 64 beats of a collective in any order.

Example: after reset the first beat on link 2 carries ID 17.
Link 2 then accepts only ID 17 until all 64 positions of ID 17 have arrived.
A beat with ID 18 that arrives before that is dropped, and so is a second copy
of any position of ID 17.
Both return their credit.

The check trusts the first beat after core reset.
If that beat is bad, its ID becomes the current one, and the link drops every
good beat until the next core reset.
A beat that arrives 128 or more collectives late carries a live ID again and
can't be told from a good one.
Both are partner faults.

A beat dropped at a full FIFO leaves its position unfilled.
The link's collective then never completes, and every later beat on that link is
dropped and counted until core reset, while the partitions' columns of that
collective stay open.
Only a partner that breaks the credit rule can cause this.

Egress link
===========

egress{n} is a valid/ready link.
A beat is transferred in a cycle in which both egress{n}_valid and
egress{n}_ready are high.
Once valid is high it stays high, with data, header and error unchanged, until
the beat is transferred.
egress{n}_ready may change in any cycle and need not wait for valid.

Link n carries the columns of destination rank n in collective order.
A column is the 64 beats of one collective for rank n, eight from each source,
in source-rank order and in beat order within each chunk.
egress{n}_header is the header with which the beat arrived, so its destination
field (bits [5:3]) always equals n.

Each 64-bit word of a beat is checked on the way out.
A single-bit error in a word is corrected and leaves egress{n}_error low.
egress{n}_error is high when one or more words of the beat held an
uncorrectable error, and those words are then passed on as read from the bank.
Corrected and uncorrectable beats are counted in the ECC registers of
partition n.

Register port
=============

Protocol
--------

An access starts in a cfg_clk cycle in which reg_req is high and no access is
pending.
reg_write, reg_addr and reg_wdata are captured in that cycle and need not be
held afterwards.
reg_req in a cycle in which an access is pending is ignored.
reg_ack is high for one cycle when the access completes, normally in the 5th or
6th cfg_clk cycle after the one in which reg_req was taken, depending on the
phase of the two clocks.
The port is free again in the cycle in which reg_ack is high, so a reg_req in
that cycle starts the next access.
reg_rdata holds the read data while reg_ack is high (0 for a write) and is 0 in
every other cycle.

An access waits while the core is in reset (see Resets), so reg_ack can come
much later than normal.

Registers
---------

The address is a byte address, and reg_addr[1:0] are ignored.
Addresses not listed read 0.
A write to a read-only or unlisted address is ignored and still acknowledged,
with reg_rdata 0.

==========  =================  ======  ===========  =======================================================
Offset      Name               Access  Reset        Fields
==========  =================  ======  ===========  =======================================================
0x000       ID                 RO      0xA2A0_0100  design identifier
0x004       SCRATCH            RW      0            [31:0] free for software
0x008       STATUS             RO      0            see below
0x040 + 4n  DROP_COUNT n       RC      0            [15:0] beats dropped on link n
0x060 + 4p  ECC_CORRECTED p    RC      0            [15:0] beats of partition p with a corrected error
0x080 + 4p  ECC_UNCORRECTED p  RC      0            [15:0] beats of partition p with an uncorrectable error
0x100 + 4p  BIST_RESULT p      RO      0            [11:0] fail bit per macro, [16] done
==========  =================  ======  ===========  =======================================================

RC means that a read returns the count and that a write of any value clears it.
The counters saturate at 0xFFFF.
Events from band p pass p + 1 relay registers, so a drop on link p reaches its
counter p + 3 core cycles after the cycle in which the beat was in the parser's
input register, and is counted at the end of that cycle.
A write takes effect in the core cycle in which the core performs the access.
A read returns the registers as they stand one core cycle later, because the
read data is selected behind a register.
Unused bits read 0.

==========  =====================================================================================================
STATUS bit  Meaning
==========  =====================================================================================================
0           links released: the credit hold-off has ended on every link
1           BIST running in at least one partition, from its start pulse until its done is seen, waiting included
2           BIST done in every partition
3           BIST pass: done in every partition and no fail bit set
==========  =====================================================================================================

In BIST_RESULT p the fail bit of a macro is at index bank x 3 + 0 for its low
data macro, + 1 for its high data macro and + 2 for its check macro.
Bit 16 is high once a run has ended in partition p.
The fail bits read 0 while bit 16 is low.
After a start, STATUS bits 2 and 3 and BIST_RESULT can still show the previous
run until the partitions' cleared done has come back through the band relays.
They are current whenever STATUS bit 1 is low.
For example, STATUS read just after a start_all that follows a passing run can
return 0xF.
Core reset clears every BIST_RESULT and STATUS bits 1 to 3.

TAP
===

The TAP follows the 1149.1 standard.
TMS and TDI are sampled on the rising edge of tck.
tdo changes on the falling edge, carries the serial output in Shift-IR and
Shift-DR and is 0 in every other state.
There is no TRST pin, so the TAP is reset by holding TMS high for five rising
edges of tck, which reaches Test-Logic-Reset from any state.
Updates take effect on the rising edge that leaves Update-IR or Update-DR.

The instruction register is 4 bits long and captures 0101.

===========  ====  ===========  ===================================================
Instruction  Code  Data length  Register
===========  ====  ===========  ===================================================
IDCODE       0001  32           device identification, selected in Test-Logic-Reset
IJTAG        1000  12 to 124    the 1687 network
BYPASS       1111  1            bypass bit, captures 0
===========  ====  ===========  ===================================================

Every other code selects BYPASS.
The IDCODE value is 0x0A2A_0001: version 0, part number 0xA2A0, manufacturer
field 0 (for the integrator to set), and bit 0 high.

1687 network
============

With IJTAG selected the data path runs from tdi through eight segments, each
made of a partition's BIST register and its SIB, then through the sequencer
register SEQ to tdo.
The segment of partition 0 is nearest tdi.
When SIB p is closed (its update bit 0), the data goes straight into the SIB
bit.
When it is open, the data first passes partition p's 14-bit register.
A segment is in the path, and captures and updates, only if its SIB was open
before the Update-DR.
Opening a SIB and then writing its register therefore takes two DR scans.
Every SIB and every update bit is 0 after Test-Logic-Reset, which gives a 12-bit
path.

===========  ====  =======  =============================================================
Register     Bit   Kind     Function
===========  ====  =======  =============================================================
SEQ          0     update   start_all, captures its own update value
SEQ          1     capture  done_all, BIST done in every partition
SEQ          2     capture  pass_all, done in every partition and no fail bit set
SEQ          3     capture  0
SIB p        0     update   1 opens partition p's register, captures its own update value
partition p  0     update   start, captures its own update value
partition p  1     capture  done
partition p  13:2  capture  fail bits 11:0, as in BIST_RESULT p, 0 while done is low
===========  ====  =======  =============================================================

Bit 0 of each register is nearest tdo.
Positions are counted from tdo, so after a full scan of the path position 0
holds the first bit shifted in, and its captured value is the first bit
shifted out.
SEQ takes positions 0 to 3.
Then, for p from 7 down to 0, comes SIB p, followed by partition p's bits 0 to
13 while SIB p is open.

================  ========================================================================================================
Path              Positions from tdo
================  ========================================================================================================
every SIB closed  0 to 3 SEQ bits 0 to 3, 4 to 11 SIB 7 to SIB 0
only SIB 5 open   0 to 3 SEQ bits 0 to 3, 4 to 6 SIB 7 to SIB 5, 7 to 20 partition 5 bits 0 to 13, 21 to 25 SIB 4 to SIB 0
================  ========================================================================================================

With every SIB open the path is 12 + 8 x 14 = 124 bits long.

A start bit (start_all or a partition's start) requests a run when it rises
at an update.
The request is carried into core_clk, and a rising edge starts BIST in the
chosen partitions, all eight for start_all.
start_all and a partition's start rising together give that partition one run.
A start bit that stays high does not start another run.
To run again, scan the bit to 0 and then to 1.
A start that reaches a partition while its run is pending or active is ignored.

The start and the new done each cross two clock domains, so a Capture-DR soon
after a start can still see the previous run's done and fail bits.
Leave at least 5 tck cycles between the Update-DR that starts a run and the
first Capture-DR, and then poll done.
A run takes 2,566 core cycles (1.83 us, about 92 tck cycles) in an idle
partition, and longer in traffic (see Requests that meet).

Example, BIST on every macro:

#. Reset the TAP (TMS high for five tck edges) after core reset has ended, and
   go to Run-Test/Idle.
#. Shift 1000 into the instruction register.
#. Shift the 12 bits 0x001 (start_all at position 0) and pass Update-DR.
#. Shift 0x001 again until the captured position 1 (done_all) is 1, and read
   pass_all at position 2.
#. To find a failing macro in partition 5, shift 0x041 (SIB 5 at position 6),
   then shift 26 bits and read partition 5's fail bits at positions 9 to 20.

Core side rules
---------------

Because there is no TRST, the tck domain may hold any state after power-up.
The core acts on the network only in these ways:

* A run starts only on a rising edge of a synchronized start bit.
  Core reset sets the edge detector's history to 1, so a bit that is already
  high when core reset ends starts nothing.
* Every start bit is cleared at the first tck edge in Test-Logic-Reset, one
  edge after the Test-Logic-Reset indication rises, and reaches the core
  through a synchronizer of its own, never combined there with the
  indication. A start bit that a TAP reset clears only falls, so it starts
  nothing, whichever crossing is faster.
* An edge starts a run only if the core's arm flag is set.
  Core reset clears the flag, and it is set once the core has seen the
  synchronized Test-Logic-Reset indication.
  An edge while the flag is clear is lost.

After every core reset, BIST from the TAP therefore needs a TAP reset that ends
after core reset has ended, or a TAP that is still in Test-Logic-Reset at that
time.

Scan ports
==========

scan_in and scan_out bits 0 to 7 are the top's chains.
Bit 8 + 6p + k is chain k of partition p (k = 0 to 5), which runs from the
engine pin through the partition to the engine pin with no top flop on the way.
Shift runs at 200 MHz with scan_mode and scan_en high.
Capture runs at 1.4 GHz with scan_mode high and scan_en low, one shift period
after scan_en falls.
The chain order is written by the stitching step.

Resets
======

=====  ==============================  =================================================================================
Reset  Minimum length                  Clears
=====  ==============================  =================================================================================
core   32 core_clk cycles low          parsers, FIFOs, credits, hub, partitions, counters, BIST results and the arm flag
cfg    4 cfg_clk cycles low            cfg half of the register port
TAP    TMS high on 5 tck rising edges  TAP controller, 1687 network
=====  ==============================  =================================================================================

Every clock runs during every reset.
The resets are independent and may be applied alone or together, in any order.
A reset shorter than its minimum has no defined effect.
Core logic enters reset at the third core_clk edge that samples core_rst_n low
and leaves it at the third edge that samples it high.

Core reset alone clears all core logic and is the reset of the ingress and
egress links as well, so the link partners must reset with it.
It leaves the cfg half of the register port, the TAP and the 1687 network
alone.
A run of BIST in progress is abandoned, and its results read 0.
Register accesses behave as follows:

* An access not yet acknowledged when the cfg half sees the core in reset, or
  started while the core is in reset, waits and is performed once after core
  reset ends, and then reg_ack follows.
* An access whose acknowledge the cfg half saw before it saw the core in reset
  completes with reg_ack.
  It was performed before the reset, so the reset may clear its effect (a
  SCRATCH write acknowledged in that window reads 0 afterwards).

cfg_rst_n passes a two-flop synchronizer, so the cfg half enters reset at the
third cfg_clk edge that samples cfg_rst_n low, as the core does.
cfg reset alone abandons, without reg_ack, an access still outstanding at that
edge.
An access that completes earlier gets its reg_ack, which can be high at any of
the first three edges that sample cfg_rst_n low.
If the core half had already copied that access it is still performed, so a
write outstanding at cfg reset may or may not take effect.
Reads have no side effects.
Core registers are not changed by a cfg reset.

TAP reset alone clears the TAP and the network and selects IDCODE.
It starts no run of its own, but a TAP reset begun in a DR scan passes
Update-DR, which updates the start bits as any scan does.
A run in progress goes on to its end, and BIST results in the core are kept.

No port accepts a transfer while the logic behind it is in reset.
The first transfer after each reset is taken as follows.

=================  ============================================================================================================
Port               Around its reset
=================  ============================================================================================================
ingress{n}_credit  low from core reset, first high at edge 69 (edges counted as in Ingress link)
ingress{n}_valid   ignored from core reset up to and including edge 69
egress{n}_valid    low from core reset until a column has been written and drained
egress{n}_ready    has no effect while egress{n}_valid is low
reg_ack            low from the fourth cfg_clk edge that samples cfg_rst_n low, and during core reset while an access waits
reg_rdata          0 whenever reg_ack is low
reg_req            ignored during cfg reset and at the first two cfg_clk edges that sample cfg_rst_n high, taken from the third
tms, tdi           the TAP reset is made by tms itself, and a scan can follow at once
=================  ============================================================================================================

Requests that meet
==================

These are the cases in which two requests meet on one address or resource, with
the outcome.
Where the order is free, the testbench must accept either.
Cases inside a partition matter at the ports only through the order and
content of the egress beats, which the rules of the Egress link section fix in
every case.

====================================================  =================================================================================================================================
Case                                                  Outcome
====================================================  =================================================================================================================================
several sources miss on one new ID in one cycle       one slot is opened, and every beat of that ID joins it in that cycle
misses on two new IDs in one partition and cycle      the ID of the lowest-numbered source is allocated, the others retry two cycles later
several beats target one bank in one cycle            round-robin grant from the source after the last one granted, the others retry
a beat whose column is in a bank that is draining     waits in its input buffer until the drain's last read of that column
a new column while a bank is draining                 never allocated in a bank that the drain has reserved
a write granted before a drain reserves its bank      reaches the bank before the drain's first read
two columns complete in one cycle                     drained in slot order (consecutive collectives of one partition never complete together)
a slot freed in the cycle of a lookup                 the lookup can't hit it, and it can be allocated from the next cycle
register write to a counter in the cycle of an event  the counter clears and then counts the event, so it reads 1
register read of a counter near an event              free, the event may or may not be included
event on a counter at 0xFFFF                          the counter stays at 0xFFFF
reg_req while an access is pending                    ignored
register access while the core is in reset            waits, is performed once after core reset ends, then reg_ack
cfg reset with an access outstanding                  reg_ack only if the access completes by the third cfg_clk edge that samples cfg_rst_n low, and a write may or may not take effect
BIST start during traffic                             the run waits until the open columns have completed and drained, see below
start_all and a partition start in one update         one run in each chosen partition
a start while that partition's run is pending or on   ignored
a start edge before the arm flag is set               lost, no run
a start bit high when core reset ends                 no run
TAP reset during a run                                the run goes on, results are kept
core reset during a run                               the run is abandoned, results read 0
a beat with no credit and no free FIFO entry          dropped and counted, no credit returned, later beats of the link dropped until core reset
a beat up to edge 69 after core reset                 ignored, not counted
a beat that fails the sequence check                  dropped and counted, its credit is returned
a credit for a leaving beat and a dropped beat        two pulses in consecutive cycles
egress_ready low with a beat waiting                  the beat is held with valid high and unchanged
====================================================  =================================================================================================================================

When BIST is started during traffic, the allocator opens no new column, and new
collectives wait in the input buffers while their credits run out.
The run starts once every open column has completed and drained, which needs
every source to finish the collectives already open.
If a source stops in the middle of a collective, the run waits for it
indefinitely.
When the run ends the column table is cleared, allocation resumes and the
waiting beats go on.
No beat is lost or changed.

Partition ports
===============

The partition is placed eight times.
Its west and east ports connect to the spine and the egress link, and its south
ports to the top's control logic.
spine_data, spine_header (collective ID and chunk beat), spine_valid and
egress_ready reach a flop with no logic in front of it, except the output
register's input multiplexer for egress_ready, and every west or east output
comes straight from a flop.
The other spine_header bits are not used.

===============  ===  =====  ====  ===============================================================================================================
Port             Dir  Width  Edge  Function
===============  ===  =====  ====  ===============================================================================================================
core_clk         in   1      S     clock, driven early by the partition's insertion delay
rst_n            in   1      S     synchronous reset, active low, registered at the top
rank             in   3      S     the partition's destination rank, tied at the top
spine_data       in   2048   W     source s at [256s+255:256s]
spine_header     in   128    W     source s at [16s+15:16s]
spine_valid      in   8      W     bit s: a beat from source s for this partition
spine_pop        out  8      W     bit s: one-cycle pulse, an input buffer entry of source s freed
egress_valid     out  1      E     as egress{n}_valid
egress_data      out  256    E     as egress{n}_data
egress_header    out  16     E     as egress{n}_header
egress_error     out  1      E     as egress{n}_error
egress_ready     in   1      E     as egress{n}_ready
bist_start       in   1      S     one-cycle pulse, starts a run
bist_done        out  1      S     low from bist_start or reset until the run ends
bist_fail        out  12     S     fail bit per macro, cleared with bist_done by bist_start, may rise during the run, final once bist_done is high
ecc_corrected    out  1      S     one-cycle pulse per drained beat with a corrected error
ecc_uncorrected  out  1      S     one-cycle pulse per drained beat with an uncorrectable error
scan_mode        in   1      S     scan mode, holds the macros' chip enables off
scan_en          in   1      S     scan enable
scan_in          in   6      S     chain inputs
scan_out         out  6      S     chain outputs
===============  ===  =====  ====  ===============================================================================================================

bist_fail is 3 x NUM_BANKS bits wide, 12 at the default of 4 banks.
spine_data is meaningful only where spine_valid is high, because the parser's
output register also loads in idle cycles.

One core_clk edge with rst_n low clears the partition.
While rst_n is low, spine_valid and bist_start are ignored and spine_pop and
egress_valid are low.
In the first two cycles after release spine_pop is all ones, one pop for each
input buffer entry, and the parsers load their credits from them.
A spine_valid for a source whose two entries are full is not guarded, because
the credits forbid it.

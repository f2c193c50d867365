=====================================
Taupo-A2A 1687 network
=====================================

The engine's test access unit (u_test_access) holds an IEEE 1149.1 TAP, an
IEEE 1687 network behind the TAP's IJTAG instruction, and the BIST sequencer
that carries the network's start bits into core_clk.
The network is a chain of eight segment insertion bits (SIBs), one per
partition, each of which puts that partition's 14-bit BIST register into the
scan path when it is open, followed by the sequencer's own 4-bit register SEQ.
Through it the tester starts March BIST on any set of partitions, or on all 96
macros at once, and reads a pass or fail bit for every macro.

The behaviour at the pins is specified in the Taupo-A2A interface document,
sections TAP and 1687 network, and the rules that keep a random tck-domain
state from acting on the core in its section Core side rules.
This document describes the network for the test engineer: its structure in the
manner of ICL, each register bit by bit, its reset, and the access sequences.
The BIST itself is described in the specification (Taupo-A2A transpose
engine), section Test.

TAP
===

The instruction register is 4 bits long and IJTAG is 1000.
IDCODE (0001, also selected in Test-Logic-Reset), BYPASS (1111 and every unused
code) and the capture value 0101 are as the interface document gives them.
Instructions and data are shifted least significant bit first.

The TAP serves this network and nothing else.
There is no boundary-scan register and no EXTEST, SAMPLE or PRELOAD, and tdo is
driven low, not released, outside Shift-IR and Shift-DR.
How the chip reaches this TAP is left to the chip (see the Taupo-A2A integration
notes, section Test access in the chip).

Structure
=========

From tdi the scan path of the IJTAG instruction runs through eight segments and
then SEQ to tdo.
Segment p is partition p's register followed by SIB p.
A closed SIB takes its segment's input straight into its own bit, and an open
one takes it through the partition register first.

  tdi, [partition 0], SIB 0, [partition 1], SIB 1, ... [partition 7], SIB 7,
  SEQ bit 3, SEQ bit 2, SEQ bit 1, SEQ bit 0, tdo

The table below describes the network in the terms of ICL.
It is not an ICL file, and no ICL tool has read it.
The RTL names are those inside u_test_access.u_ijtag_network.

===========  =========================  ========  =================================  ===========  =========================================
Element      ICL term                   Length    Scan input                         In the path  RTL shift and update bits
===========  =========================  ========  =================================  ===========  =========================================
partition p  ScanRegister               14        tdi for p = 0, else SIB p - 1      SIB p open   partition_register[p], partition_start[p]
SIB p        SIB (ScanMux and its bit)  1         partition p if open, else as that  always       sib_shift[p], sib_open[p]
SEQ          ScanRegister               4         SIB 7                              always       sequencer_register, start_all
IJTAG        AccessLink instruction     12 - 124  tdi, to tdo from SEQ bit 0         IR = 1000    instruction
===========  =========================  ========  =================================  ===========  =========================================

The network has two kinds of instrument.

==================  ==============================  ====================================  ================================
Instrument          Instance                        From the network                      To the network
==================  ==============================  ====================================  ================================
BIST sequencer      u_test_access.u_bist_sequencer  start_all, partition_start[7:0],      done and fail of every partition
                                                    Test-Logic-Reset indication
memory BIST         u_march_bist in each partition  bist_start, from the sequencer        bist_done, bist_fail[11:0]
==================  ==============================  ====================================  ================================

Registers
=========

Bit 0 of every register is nearest tdo.
A capture loads the shift bits at the rising tck edge that leaves Capture-DR,
and an update loads the update bits at the edge that leaves Update-DR.
A register in a closed segment neither captures nor updates, and its shift bits
keep their contents.
Every shift and update bit of the network resets to 0 (see Reset).

SIB p, one bit:

===  ======  ===================  ========================================  =====
Bit  Name    Capture              Update                                    Reset
===  ======  ===================  ========================================  =====
0    open    its own update bit   1 opens segment p for the next scan       0
===  ======  ===================  ========================================  =====

Partition p register, 14 bits:

=====  =========  =================================================  ======================================  =====
Bits   Name       Capture                                            Update                                  Reset
=====  =========  =================================================  ======================================  =====
0      start      its own update bit                                 start request of partition p            0
1      done       bist_done of partition p, 3-stage synchronizer     none                                    0
13:2   fail       bist_fail[11:0] of partition p, 2-stage            none                                    0
                  synchronizer, 0 while done is low in the core
=====  =========  =================================================  ======================================  =====

Fail bit m (register bit m + 2) belongs to macro m = bank x 3 + 0 for the low
data macro, + 1 for the high data macro and + 2 for the check macro.

SEQ, 4 bits:

====  =========  =================================================  ======================================  =====
Bit   Name       Capture                                            Update                                  Reset
====  =========  =================================================  ======================================  =====
0     start_all  its own update bit                                 start request of every partition        0
1     done_all   synchronized done high in all eight partitions     none                                    0
2     pass_all   done_all and no fail bit of any partition          none                                    0
3     (zero)     0                                                  none                                    0
====  =========  =================================================  ======================================  =====

done_all and pass_all are formed from the synchronized done and fail bits of
all eight partitions, whether their SIBs are open or not.

Positions in the path
---------------------

Positions are counted from tdo.
The bit at position 0 is shifted in first and its captured value comes out
first, and values below are written with position 0 as the least significant
bit.
SEQ takes positions 0 to 3.
SIB 7 follows at position 4, then partition 7's bits 0 to 13 if SIB 7 is open,
then SIB 6, and so on down to SIB 0 and partition 0.
The path is 12 + 14n bits long with n SIBs open.

With every SIB open (124 bits) SIB p is at position 4 + 15 (7 - p), and bit j of
partition p's register at 5 + 15 (7 - p) + j.

==========  ===  =====  ====  ========
Partition   SIB  start  done  fail 0
==========  ===  =====  ====  ========
7           4    5      6     7
6           19   20     21    22
5           34   35     36    37
4           49   50     51    52
3           64   65     66    67
2           79   80     81    82
1           94   95     96    97
0           109  110    111   112
==========  ===  =====  ====  ========

Fail bit m of partition p is at position 7 + 15 (7 - p) + m.
For example the check macro of bank 1 in partition 3 (m = 5) is at position 72.

Reset
=====

There is no TRST pin and the library has no scan flop with an asynchronous
reset, so the network resets synchronously.
The TAP decodes Test-Logic-Reset into a flop that is high for every tck cycle
that the TAP spends in that state.
At every rising tck edge while that flop is high the instruction register loads
IDCODE, and every SIB, partition register, SEQ and update bit clears, the start
bits (start_all and partition_start) included.
The start bits therefore fall at the first edge in Test-Logic-Reset, one edge
after the Test-Logic-Reset indication has risen.
Each start bit reaches the core through a synchronizer of its own and is never
combined there with the indication, so that fall is no rising edge and starts
nothing, whichever crossing is faster (interface document, Core side rules).
Five tck edges with TMS high reach Test-Logic-Reset from any state, and the
network has cleared by the edge that leaves it, so the usual reset of five
edges with TMS high and one with TMS low leaves the TAP in Run-Test/Idle with a
12-bit network and every start bit low.

Until the first TAP reset after power-up, and after every scan test, the tck
domain holds an arbitrary state, its start bits included.
The core ignores such a state, as the interface document's section Core side
rules specifies, but the network can't be used until the TAP has been reset.
The done and fail synchronizers are not reset, and they settle within three
tck cycles because they follow the core.

Core reset does not touch the network.
It clears the BIST results and the sequencer's arm flag, and the arm flag is
set again only once the core has seen Test-Logic-Reset.
BIST after a core reset therefore needs a TAP reset that ends after core reset
has ended.

From a start bit to the partitions and back
===========================================

A start bit that rises at an update passes a two-flop synchronizer into
core_clk and an edge detector, and the sequencer then sends a one-cycle
bist_start to the chosen partitions through its own register and p + 1 band
relay registers.
Partition p clears its bist_done and bist_fail at the end of that cycle.
The results come back through p + 1 relay registers and a register in the
sequencer, which forces the fail bits to 0 while done is low, and then into
tck through the network's synchronizers (three stages for done, two for fail).
For partition 7 that is 21 core cycles (15 ns) and three tck cycles.

Because the fail bits reach the network one tck cycle ahead of done, a capture
made too soon after the start can show the previous run's done together with
the new run's cleared fail bits, which reads as a pass before the run has even
started.
This is why the interface document asks for at least 5 tck cycles from the
Update-DR that starts a run to the first Capture-DR.
Leaving Update-DR into Run-Test/Idle and spending three tck cycles there before
Select-DR-Scan meets it.

Access sequences
================

The tester changes TMS and TDI on the falling edge of tck and samples tdo just
before the rising edge, as the testbench does.
The sequences start and end in Run-Test/Idle, and a scan leaves through
Exit1, Update and back to Run-Test/Idle.

=============  ============================  ============================  ===========
Operation      TMS                           TDI                           tck cycles
=============  ============================  ============================  ===========
TAP reset      1 1 1 1 1 0                   any                           6
IR scan 1000   1 1 0 0, 0 0 0 1, 1 0         x x x x, 0 0 0 1, x x         10
DR scan of n   1 0 0, then n - 1 zeros and   x x x, then the n bits from   n + 5
               a 1, then 1 0                 position 0 up, then x x
=============  ============================  ============================  ===========

During the IR scan tdo shows 1 0 1 0, the capture value 0101 from bit 0 up.

BIST on every macro
-------------------

After core reset has ended:

#. TAP reset, then the IR scan of 1000.
#. DR scan of 12 bits with 0x001 (start_all at position 0, every SIB closed).
   It captures 0x000 after core reset.
   start_all rises at the edge that leaves Update-DR, and every partition
   starts.
#. Hold TMS low for two more tck cycles, three in Run-Test/Idle in all.
#. DR scan of 12 bits with 0x001 again, to poll.
   start_all stays high, so no second run starts.
   The capture is 0x001 while the run goes on, 0x007 when every partition is
   done and every macro passed, and 0x003 when done with at least one failing
   macro.
   In an idle engine done is captured about 96 tck cycles after the start's
   Update-DR, so the seventh poll of this sequence is the first to see it.

Which macro failed
------------------

With the run done and start_all still high:

#. DR scan of 12 bits with 0xFF1, which opens every SIB and keeps start_all
   high.
#. DR scan of 124 bits with 0x2000_4000_8001_0002_0004_0008_0011, which keeps
   every SIB open, start_all high and every partition start low.
   The capture holds every partition's done and fail bits at the positions
   given in Positions in the path.
   With every macro passing it is 0xA001_4002_8005_000A_0014_0028_0057.

BIST in one partition
---------------------

To test partition 3 alone, from Run-Test/Idle after a TAP reset and the IR scan:

#. DR scan of 12 bits with 0x100, which opens SIB 3 (position 8).
#. DR scan of 26 bits with 0x300, which keeps SIB 3 open and writes 1 to
   partition 3's start bit (position 9).
   The start bit rises at this update, and partition 3 starts.
#. Hold TMS low for two more tck cycles, three in Run-Test/Idle in all.
#. DR scan of 26 bits with 0x300 until position 10 (partition 3's done) is 1.
   Positions 11 to 22 then hold its fail bits 0 to 11.

Running again
-------------

A start bit starts a run only when it rises.
To run again, write the bit to 0 in one DR scan and to 1 in the next, or reset
the TAP, which clears it, and begin the sequence again.
A start that reaches a partition while its run is pending or active is
ignored.
The register port reads the same results in STATUS and BIST_RESULT (see the
interface document, section Registers).

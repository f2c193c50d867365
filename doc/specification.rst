=====================================
Taupo-A2A transpose engine
=====================================

Function
========

The switch carries four transpose engines, one for each group of eight ranks.
In every collective each ingress rank sends the engine 64 beats of 256 bits,
one 256-byte chunk (8 beats) for each of the eight destination ranks.
The engine writes every beat into the partition of its destination rank, and
each partition sends out a complete column, the eight chunks addressed to its
rank, in source-rank order on its egress link.
Seen from outside, the engine transposes an 8 x 8 matrix of chunks.

For example, in collective 5 source 2 sends beats 0 to 63.
Beats 24 to 31 are its chunk for rank 3, and they come out of egress link 3 as
beats 16 to 23 of column 5 (after the chunks of sources 0 and 1).

The design has two levels.

=========  =============  =========  ==============================================================================================================================
Level      Module         Instances  Contents
=========  =============  =========  ==============================================================================================================================
Top        a2a_engine     1          eight ingress parsers, spine hub, register port, test access, reset control
Partition  a2a_partition  8          input buffers, column allocator, write arbiter and crossbar, four banks, column drain, ECC decoder, egress buffer, memory BIST
=========  =============  =========  ==============================================================================================================================

The partition is hardened once and placed eight times.
Its instances are u_partition0 to u_partition7, and partition p serves
destination rank p.
Ports and registers are listed in the Taupo-A2A interface document.

Headers and collectives
=======================

Every ingress beat carries a 16-bit header on the sideband.

=============  ======  =====================================
Field          Bits    Meaning
=============  ======  =====================================
collective ID  [15:9]  7 bits, reused after 128 collectives
source rank    [8:6]   must equal the link number
beat           [5:0]   place in the source's 64-beat message
=============  ======  =====================================

The beat field splits into the destination rank (beat[5:3]) and the beat
within the chunk (beat[2:0]).

A source sends its collectives in order, and the ID advances by one (modulo 128)
from one collective to the next.
It sends all 64 beats of a collective before any beat of the next, in any order
among themselves.
Each parser enforces this with a sequence check on the beat in its input
register.
It holds the current ID, a 64-bit mask of the positions already seen and a count
of accepted beats.
The first beat accepted after core reset sets the current ID.
A beat is accepted when its source field equals the link number, its ID equals
the current ID and its position is not yet in the mask.
On the 64th accepted beat the current ID advances by one and the mask clears in
the same cycle, and that beat is passed on like the others.
Every other beat is dropped and counted in the link's drop counter.
This covers a repeated beat, a late beat of an old collective, a beat of the
next collective that arrives before the current one is complete, and a wrong
source field.

Because of the sequence check the partitions only ever see first copies of
beats of live collectives, and an ID comes back only 128 collectives later,
far beyond the 16 column slots of a partition.
The check trusts the first beat after reset, and it can't tell a beat 128 or
more collectives late from a good one.
Both are partner faults (DR-25), and their outcome at the pins is given in the
Taupo-A2A interface document, section Ingress link.

A beat sent without a credit that finds the FIFO full is dropped as well, but
the sequence state is left alone, so its position is never filled.
The link's collective then never completes, and its columns stay open in every
partition until the slots run out (see the design review, DR-22).
The outcome at the pins is given in the Taupo-A2A interface document, section
Ingress link.

Data path
=========

Top
---

Each ingress link ends in a parser placed in its partition's band of the west
strip.
The beat is captured in the parser's input register together with one-hot
decodes of its destination and chunk beat, and the sequence check looks at it
there.
An accepted beat goes straight on to the output register if the FIFO is empty
and its destination has a credit.
Otherwise it waits in the FIFO, whose head blocks until its destination has a
credit (head-of-line blocking).
At most one beat enters the output register per cycle, with exactly one of its
eight valid bits set.
The output data register also loads in cycles without a valid beat, so a
partition must qualify spine_data with spine_valid.

The spine carries every link's data and header (272 bits) to every partition,
with one valid bit for each (source, partition) pair.
The partitions are split into a lower half (partitions 0 to 3) and an upper half
(partitions 4 to 7), and link s is near partition p when s / 4 = p / 4.
A parser's output register drives the four partitions of its own half directly.
The spine hub, at mid-height, holds one register stage per link and drives the
four partitions of the other half.
A beat therefore reaches a near partition one cycle earlier than a far one.
Pops come back the same way.
A near partition's pop goes into the parser's pop register, and a far one's
passes the hub's return register first.

Partition
---------

Every spine input except the unused header bits goes straight into a plain
flop at the pin, so the top's wire gets the whole of its budget.
From these pin registers the partition fills two input buffer entries for each
source, in turn, and retires them in order.
On the way in it computes the four Hsiao check bytes of the beat and compares
its ID with the 16 slot IDs, so an entry holds the 288-bit bank word, the chunk
beat, the ID and a 16-bit vector of the slots that match that ID.
The entry registers are loaded through clock gates.
Only the head entry of a source is looked up, and the lookup only masks its
match vector with the slots that are open and not complete.

The column allocator keeps 4 x NUM_BANKS = 16 column slots in flops.
Slot k is column k mod 4 of bank k / 4, so a column never spans banks.
A slot holds open and complete flags, the collective ID and a 6-bit count of
its writes.
A 64-bit written mask is not needed, because the sequence check lets
each of the 64 positions arrive exactly once, and the count wraps to 0 on the
64th write.
The bank address of a beat is column x 64 + source x 8 + chunk beat, where the
source is the beat's spine position.

A bank is 256 words of 288 bits, made of two 256x128 macros (data bits [127:0]
and [255:128]) and one 256x32 macro.
The check byte of 64-bit word w is at bits [256 + 8w + 7 : 256 + 8w] of the bank
word.
The macros sit behind the wrappers a2a_sram_256x128 and a2a_sram_256x32.

The write arbiter of each bank grants one beat per cycle, round-robin over the
sources whose resolved head targets that bank, starting after the last source
it granted.
The granted word crosses to the bank's input register through the crossbar in
the next cycle.
The same bank input registers carry the drain's reads and the BIST operations.
Their multiplexers sit on the D side, so the paths from the registers to the
macros carry no logic.

The column drain reads complete columns in completion order, 64 beats in
source-rank order, one a cycle.
The ECC decoder corrects or flags each beat, and the egress buffer turns the
read stream into a valid/ready link.

NUM_BANKS sets the partition's size.
It is 4, and the RTL also builds at 2, 3 and 5.
Up to NUM_BANKS beats can be written in a cycle, NUM_BANKS - 1 while one bank is
draining.
At NUM_BANKS = 2 the rated throughput is not reached (see Throughput).

Credits
=======

There are two credit loops.

On the ingress link a credit goes back to the partner as soon as the beat
that used it leaves the parser's FIFO or is dropped by the sequence check.
The rules at the pins, including the 64-cycle credit hold-off after core reset,
are given in the Taupo-A2A interface document, section Ingress link.
The hold-off lets a partner that leaves reset a little after the engine be
counting before the first pulse arrives.
When two credits fall due in one cycle, an owed count holds the second for
the next cycle.

The FIFO depth follows from the credit round trip.
A credit pulse is at the pin in cycle k, the partner registers it and sends in
cycle k + 2, and the beat leaves the input register at the end of cycle k + 3,
which sets the credit register again.
A credit is therefore away for 4 cycles, so one beat a cycle needs 4 credits and
4 FIFO entries, because the input register can't stall.
With 3 entries a link carries only 0.75 beat a cycle.

Between parser and partition each (source, destination) pair has two credits,
one for each input buffer entry.
The parser keeps a 2-bit count per destination, zero after reset.
It is loaded by the pops that each partition sends once its own reset has ended,
two for every source, and a credit is usable in the cycle after its pop reaches
the parser's pop register.
A partition that leaves reset after its parser and the hub therefore can't
lose or invent a credit, and the reset tree rules out the other order (see
Resets).
A pop and a beat sent to the same destination in one cycle leave the count
unchanged.

The loop is 7 cycles for a near partition, from the cycle in which a beat sits
in the parser's output register to the first cycle in which the credit it
returns can put the next beat there.
The partition grants the beat three cycles later and raises its pop in the
next cycle, and the pop then passes the parser's pop register and its credit
count.
A beat that arrives one cycle behind another of its source is granted two
cycles after it, because only the head entry of a source is looked up.
A far partition adds the hub register each way, 9 cycles.
One pair alone therefore carries at most 2 beats in 7 or 9 cycles (0.29 or
0.22 beat a cycle).
This is why the rated throughput needs traffic that spreads a source's
consecutive beats over destinations (see Throughput).

Allocation, writes and free
===========================

Each cycle every source offers its head beat if it has no slot yet.
A head hits slot k if k is open, not complete and holds the head's ID.
Otherwise it misses, and the allocator opens a slot for it.

The allocator opens at most one slot per cycle, for the lowest-numbered source
that missed.
Every other source that missed on the same ID in that cycle joins the same slot
in the same cycle.
A new slot reaches the match vectors of the waiting entries one cycle after it
is opened, so a head with the new ID still misses in that cycle, and the
allocator opens no slot then.
That head joins the slot a cycle later, and misses on other IDs retry two
cycles after an allocation, so the allocator opens at most one slot every two
cycles.
A collective takes 64 cycles or more to arrive at a partition, so this costs
the rated workload nothing.
Without this rule, several sources that start a new collective in the same
cycle would each open a slot, the 64 beats would split across slots and none
would complete.

The bank of a new column is the next bank after that of the last allocation
(bank 0 first after reset) that has a free column and is not reserved by the
drain.
Within that bank the lowest free column is taken.
If no bank qualifies, or BIST holds the allocator, every miss retries each
cycle.

The grant rechecks that the slot is still open and still holds the beat's ID,
but the check is done a cycle early.
A resolved head loses its slot at the same edge at which the slot is freed or
the table is cleared, and a head without a slot makes no request.
A slot leaves the state "open with ID X" only by a free or a clear, so every
request has a live slot.
A head that loses its slot is looked up again, which legal traffic never needs,
since a slot can't complete without all its beats.

The write count is incremented as the word leaves the crossbar, and the column
becomes complete at the edge at which the macro captures its 64th write.
The drain therefore never reads a word in the cycle that it is written.

The drain frees a slot from a register in the cycle after its last read, and
the slot can be allocated from the next cycle.
A freed slot is complete, so a lookup in the cycle of the free can't hit it.
A beat whose ID belongs to a complete slot doesn't match it and opens a new
slot.

Allocation follows arrival and each source sends its collectives in order, so a
slot is always free for the oldest incomplete collective and the allocator can't
deadlock.
A source that runs 16 collectives ahead of another stalls on allocation until
the slow source catches up.

Drain order
===========

One complete slot a cycle enters the drain's completion queue, lowest slot first
when several complete together, and columns drain in queue order.
Within a partition collective c always completes before collective c + 1,
because each source's beats are written in order.
Every egress link therefore carries its columns in collective order.

The drain first stages the column at the head of the queue, which reserves its
bank from the next cycle, and then reads it in source-rank order and, within a
chunk, in beat order.
The arbiter grants no write to a reserved bank.
The bank is reserved at least one full cycle before the first read, so a write
granted in the cycle before the reservation reaches the bank input register
before the first read does.
The reservation ends after the last read, and a write granted in the next cycle
reaches the macro two cycles after that read.

The next column is staged while the current one makes its 62nd read (position
62), and its first read follows the current column's last read directly.
If both columns are in the same bank the reservation simply stays on.
In the destination-rotating workload every column completes 64 cycles after the
one before, so the drain runs without a bubble.

For a single column on an idle drain, counting from the cycle G of its last
grant: the column completes at the end of G + 2, is queued at the end of G + 3,
staged at the end of G + 4, its bank is reserved in G + 5 and its first read
is made in G + 6.

Every read takes one of the drain's 5 egress credits, and a credit comes back
when the beat enters the output skid.

The egress header of each beat is its ingress header, {collective ID, source
rank, destination rank, chunk beat}, where the destination rank is the
partition's own rank.

Error correction
================

Each 64-bit word is protected by its own Hsiao SEC-DED (72,64) code, encoded
as the beat enters the input buffer.
Data bit j (0 to 55) has the j-th weight-3 column in ascending numeric order,
data bits 56 to 63 have the eight rotations of 8'h1F (weight 5), and check bit
i has the column 1 << i.
Every row of the data part has 26 ones.

The decoder computes the syndrome of each word.
A zero syndrome is clean.
A syndrome equal to a data column flips that bit, and one equal to a check-bit
column is a corrected error with the data unchanged.
Any other nonzero syndrome is uncorrectable, and the word is passed on as read.

Per beat, egress_error is high when any word is uncorrectable.
ecc_uncorrected pulses for such a beat, and ecc_corrected pulses for a beat
with at least one corrected word and no uncorrectable one.
A beat with both kinds counts only as uncorrectable.
The pulse is in the cycle in which the beat could first be at the east pins.

Egress buffer
=============

The egress side has a 5-entry prefetch buffer (data, header and error, 273
bits) and a two-entry skid made of the output register and one spare register.
A decoded beat goes straight to the skid when the buffer and the spare are
empty, and otherwise into the buffer, which refills the skid whenever the spare
is empty.
The output register loads when egress_ready is high or when it is empty, and
its input multiplexer is the only logic between egress_ready and the register.
The spare fills when the output register holds a beat and ready is low.
The drain's credits depend only on registered state, so egress_ready never
reaches the drain in the same cycle.

The depth follows from the read pipeline.
A read made in cycle 0 returns its credit at the end of cycle 4, usable in
cycle 5, so five reads are in flight at one beat a cycle.
Four entries would leave a bubble every fifth cycle.

Throughput
==========

At 1.4 GHz each partition drains one beat a cycle, so the engine drains

  8 links x 256 bit x 1.4 GHz = 2.867 Tb/s.

The sign-off clock period is 0.714 ns, which gives 2,048 bit / 0.714 ns =
2.868 Tb/s.

The rated figure is measured on the destination-rotating order.
Beat k of source s goes to destination (s + k) mod 8, so in every cycle each
partition receives one beat, every beat of a collective lands in one column
of one bank, and the previous column drains from another bank.
The testbench's workload run (+test=workload) sends 40 collectives in that
order with egress_ready held high and prints FIGURE drain_tbps, the beats
drained on all eight links times 256 bits over a steady window of at least
2,000 cycles.
The goal is at least 2.865 Tb/s, which is 99.88% of the figure at 0.714 ns.
In a 2,000-cycle window of 16,000 beat slots at most 18 may be empty, so a
single idle cycle per column on every link (64 beats in 65 cycles, 2.824 Tb/s)
would already miss it.

NUM_BANKS = 2 does not reach the rated figure.
There the next column is allocated while the other bank is still draining, so
it lands in the bank whose column drains next, and its writes stop for that
drain.
A partition then drains about 0.69 beat a cycle in a simulation of the
partition alone.

Chunk-major orders, in which a source sends its eight beats for one destination
back to back, are limited by the two pair credits (see Credits).
The workload run reports them after its steady window, but they are not a target.

============================  =================  ===========  ==========
Figure                        Run                Goal         CI run
============================  =================  ===========  ==========
drain_tbps                    +test=workload     2.865 Tb/s   2.8683
chunk_major_drain_tbps        +test=workload     none         0.8329
============================  =================  ===========  ==========

The workload figure is the full rate at 0.714 ns, with no empty beat slot in
the window.
The chunk-major figure is 0.29 beat a cycle per link.

Pipeline and latency
====================

Ingress latency counts core_clk cycles from the cycle in which a beat is at the
west pins (cycle 0) to the cycle in which the bank input register presents its
write to the macro, which captures it at the end of that cycle.
Egress latency counts from the cycle in which the drain starts the read of a
beat (the pop, cycle 0) to the cycle in which the beat is at the east pins.
Both are measured with no contention (an idle engine, egress_ready high).
The specification's limits are 9 ingress cycles and 7 egress cycles.

=====  ==================================================  ==================================================
Cycle  Ingress (far partition)                             Egress
=====  ==================================================  ==================================================
0      beat at the west pins                               read starts, address into the bank input register
1      parser input register, sequence check               macro access
2      parser output register, drives the near partitions  bank select into the read data register
3      hub register, drives the far partitions             ECC syndrome and correction into the beat register
4      pin registers, written into an input buffer entry   egress buffer or skid into the output register
5      column lookup or allocation                         beat at the east pins, ECC event pulse
6      bank grant
7      crossbar into the bank input register
8      macro captures the write
=====  ==================================================  ==================================================

A beat for a near partition skips the hub register and is written one cycle
earlier, in cycle 7.
A beat that waits in the parser's FIFO adds one cycle for each cycle it waits.
make latency measures both paths in the simulator without contention
(scripts/latency/latency_tb.sv), from link 0 to partitions 7 (far) and 1
(near).
The testbench's single run also measures the whole path, from the last ingress
beat of a collective to the first beat of its column at the egress pins.
On the far path that is the last grant in cycle 6, the first read six cycles
after it (see Drain order) and five egress cycles.

=================================  ========  =====  =============================
Latency (core_clk cycles)          Measured  Limit  Run
=================================  ========  =====  =============================
ingress, far partition             8         9      make latency, in the CI run
ingress, near partition            7         9      make latency, in the CI run
egress, pop to east pin            5         7      make latency, in the CI run
last ingress beat to first egress  17        none   +test=single, in the CI run
=================================  ========  =====  =============================

The partition's pin registers cost a cycle that the first plan did not have,
and the read side saves one.
The bank is selected in front of a single read data register instead of a cycle
after per-bank registers, which saves about 860 flops.
That read path is the macro's 218 ps clock to output plus a 4:1 AND-OR.

Register port
=============

The register port is a 32-bit request/acknowledge port on cfg_clk.
Its protocol and map are in the Taupo-A2A interface document.

The cfg half captures an access and raises a request level.
The core half sees it through a synchronizer, copies the access and performs it
on the register file in the next cycle, the access cycle.
A write takes effect in the access cycle.
For a read, the address is decoded into one-hot selects at the end of the
access cycle, and the read data, an AND-OR of those selects, is captured one
core cycle later.
The acknowledge level rises after the access cycle.
The cfg half can't sample the read data before its third cfg_clk edge after
that, so the extra core cycle is hidden, and it took the decode off the
timing path (run E2).
The cfg half then pulses reg_ack, drops the request, and the core half drops the
acknowledge.
Address, write data and read data are held stable while their request or
acknowledge is high and are sampled under it.
The timing that software sees, including the cycle whose values a read
returns, is given in the Taupo-A2A interface document, section Registers.
Drop and ECC events from band p reach the counters through the band relays
(see Engine outline).

Each half sees the other's reset through a synchronizer and keeps its half of
the handshake cleared while the other is in reset.
The core half takes a request only if it has seen the request low since its own
reset.
The cfg half raises a request only while it sees the core out of reset and the
previous acknowledge low.
An access that is outstanding when core reset arrives, or that is made while the
core is in reset, therefore waits and is performed once after core reset ends.
An access still outstanding when the cfg half enters reset is abandoned
without reg_ack (see Resets).

Test
====

Scan
----

Scan covers every flop, stitched in placement order with six chains per
partition and eight at the top.
The chain lengths at each level lie within 2% of one another.
A partition's chains have their own engine pins (scan_in and scan_out bits 8 to
55, six per partition) and run pin to pin through top wiring with no top flop
and no lockup latch.
A latch on a partition chain's scan out would add its own delay to an output
that has only 2.5 ns.
Lockup latches sit wherever consecutive flops of a chain lie on different clock
tree branches within one level.
They are inserted at layout by the stitching step, and the top's own chains
(scan_out bits 0 to 7, tied low in the RTL) are stitched there too.

In scan_mode the cfg_clk and tck domains are clocked from core_clk through a
clock mux at each domain's root, so every scan flop shifts on the core tree.
Clock gates are the kit's ICG cells behind the a2a_clock_gate wrapper, with
scan_en on their test enable.
The top has 48 of them, one per FIFO entry and output register in each parser
and one per link in the hub, and the partition gates its 16 input buffer entries
and 5 egress buffer entries.
Each scan-mode clock mux is built from two fixed kit cells (an inverter and an
AO22), so that case analysis on scan_mode can cut the core_clk arc in the
functional modes.
Like any gate mux it can glitch if its select changes while both clocks run,
which gives the chip the rule on scan_mode in the Taupo-A2A integration notes,
section What the chip must provide.
In scan_mode the macros' chip enables are held off.

BIST
----

Each partition runs March C- on its 12 macros in parallel at 1.4 GHz:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
Backgrounds are solid, all 288 bits of a bank word holding the same value.
That is 10 x 256 = 2,560 operations, one a cycle through the D-side multiplexer
of the bank input registers.
Each read is compared two cycles after it was made, directly on the macro
outputs, and each macro has a sticky fail bit.
The fail bit of a macro is at index bank x 3 + 0 for its low data macro, + 1 for
its high data macro and + 2 for its check macro.

A run goes like this:

#. A one-cycle bist_start, while no run is pending or active, clears bist_done
   and bist_fail at the end of that cycle and holds the allocator.
#. The run waits until no slot is open, that is, until every open column has
   completed and drained.
#. The 2,560 operations run, then 4 cycles for the last compare.
#. bist_done rises, and in the same cycle the column table, counts and
   completion queue are cleared, because March has overwritten the banks.
   Allocation resumes in the next cycle.

From an idle partition bist_done rises 2,566 cycles (1.83 us) after bist_start,
2,560 operations and the 4-cycle flush after the start cycle, measured in a
simulation of the partition alone.
In traffic the run first waits for the open columns, which took 2,640 to 3,300
cycles in the same simulations.
While the allocator is held, beats of new collectives wait in the input buffers
and their pops stop.
If an open column never completes, because a source stops in the middle of a
collective, the run waits for it indefinitely.
A bist_start while a run is pending, active or finishing is ignored.

The kit's simulation models of the macros OR a write into the old word and start
at X, so March fails on them.
Our own behavioural models (tb/macros) use the kit's module and port names.
On an enabled clock edge rd_out takes the old word and a write replaces the
word, rd_out holds while ce_in is low, and the contents start random.
The plusarg +sram_stuck=NAME makes bit 5 of every word read by the instance
whose hierarchical name ends in NAME read as 1, for example
+sram_stuck=u_partition3.gen_bank[1].u_bank.u_check.u_macro
for the check macro of bank 1 in partition 3.
Every simulation uses these models.

TAP and 1687 network
--------------------

An 1149.1 TAP with IDCODE, BYPASS and an IJTAG access instruction drives an
IEEE 1687 network.
The network is a chain of eight segment insertion bits (SIBs), one per
partition, each opening that partition's 14-bit BIST register, followed by the
sequencer's 4-bit register.
With every SIB closed the network is 12 bits long.
The bit order and an example are in the Taupo-A2A interface document.

The TAP's capture, shift and update act on the rising tck edge that leaves the
Capture, Shift or Update state, so updates land half a cycle later than the
standard's falling edge.
Nothing outside the TAP depends on that half cycle.
Test-Logic-Reset is decoded into a flop, which is the synchronous reset of the
instruction register (to IDCODE) and of every network flop, and which crosses
into core_clk.

The BIST sequencer turns start bits into one-cycle bist_start pulses for the
chosen partitions.
The pulse for partition p and that partition's bist_done and bist_fail on the
way back each pass p + 2 registers, the band relays and one register in the
sequencer (see Engine outline).
Its running flag for a partition is set by the start pulse and cleared once
done has been seen low and then high again.
Core reset clears done, fail and running.

Into the tck domain, each partition's done passes a 3-stage synchronizer and
each fail bit a 2-stage one.
The core forces the fail bits to 0 while done is low, so they change at the same
edge as done, and a captured done is never newer than the fail bits captured
with it.

The library has no resettable scan flop and there is no TRST pin, so after
power-up the tck domain may hold any state until the TAP is reset.
Three rules keep such a state from acting on the core:

* A run starts only on a rising edge of a synchronized start bit.
  Each edge detector's history flop is set high by core reset, so a start bit
  that is already high after reset is not an edge.
* The network clears every start bit at the first tck edge in
  Test-Logic-Reset, one edge after the Test-Logic-Reset indication rises.
  Each start bit reaches the core through a synchronizer of its own and is
  never combined there with the separately synchronized indication, so the
  falling start bits of a TAP reset start nothing whichever crossing is
  faster.
* An edge starts BIST only if the core-domain arm flag is set.
  Core reset clears the flag, and it is set once the synchronized
  Test-Logic-Reset indication is seen high.
  Edges seen while the flag is clear are lost, not remembered.

The third rule is needed because the first TCK edges of the TAP reset itself can
pass through Update-DR and load random shift contents into the start bits
before the TAP reaches Test-Logic-Reset.
Its cost is that BIST needs a TAP reset after every core reset, a rule given in
the Taupo-A2A interface document, section Core side rules.

Clocks and modes
================

========  ===============================  ==================  ============================
Clock     Period                           Domain              Source
========  ===============================  ==================  ============================
core_clk  0.714 ns (5.0 ns in scan shift)  top and partitions  pin, west edge at mid-height
cfg_clk   4.0 ns                           register port       pin, south edge
tck       20 ns                            TAP, 1687 network   pin, south edge
========  ===============================  ==================  ============================

The three clocks are asynchronous to one another.
Setup uncertainty is 21 ps and hold uncertainty 8 ps on every clock, and cells
and nets take a 5% early and late derate.
The SRAM macros have typical timing views only, so their delays take 10%, and
every figure that rests on them is an estimate.
Every clock runs during every reset.
Every crossing between the clocks is a two-flop a2a_synchronizer on a single
control bit, or held data sampled under such a bit.
The constraints bound each crossing and each asynchronous reset pin to one core
period, ignoring clock latency, and take it out of hold checks.

=======  ==================================  =================================================================
Mode     Clocks                              Held by case analysis
=======  ==================================  =================================================================
func     core_clk, cfg_clk, tck              scan_mode = 0, scan_en = 0
shift    core_clk at 5.0 ns through muxes    scan_mode = 1 (scan_en free and timed), cfg_clk and tck pins at 0
capture  core_clk at 0.714 ns through muxes  scan_mode = 1, scan_en = 0, cfg_clk and tck pins at 0
bist     core_clk, cfg_clk, tck              scan_mode = 0, scan_en = 0, BIST paths into the SRAM inputs live
tap      core_clk, cfg_clk, tck              scan_mode = 0, scan_en = 0, 1687 network live
=======  ==================================  =================================================================

The partition has func, shift, capture and bist.
In shift and capture the clock muxes select core_clk, so cfg_clk and tck are not
created, and the tester holds those two pins low.
No clock is created on a mux output.
Ideally func would also hold the SRAM inputs on the data path side and the
1687 outputs at their reset values.
Those are inner pins whose names settle only after synthesis, so func leaves
them live and times a superset of its paths, which bist and tap time anyway.

In shift mode only scan_mode is held, so the scan enable tree across the
1,090 um stack is timed against its 2.5 ns budget.
The tester must leave one shift period between scan_en falling and the capture
pulse.
Outside shift mode the scan inputs and outputs have seven core periods (4,998
ps), because the tester changes scan_in and strobes scan_out only at the 5 ns
shift period.

Resets
======

The library has no scan flop with an asynchronous reset, so every flop reset is
synchronous.
Control flops are reset, and data registers (beats, FIFO entries, register port
holding registers, the TAP's shift registers) and macro contents are not.

=====  =======================  ==================  ==========================================
Reset  Source                   Minimum length      Clears
=====  =======================  ==================  ==========================================
core   core_rst_n low           32 core_clk cycles  every core-domain control flop, both links
cfg    cfg_rst_n low            4 cfg_clk cycles    the cfg half of the register port
TAP    TMS high on 5 tck edges  5 tck cycles        TAP controller and 1687 network
=====  =======================  ==================  ==========================================

core_rst_n passes a two-flop synchronizer in core_clk and then one register for
each branch of the reset tree: one per partition band (partition p and parser
p), one for the hub, one for the register port's core half and one for the BIST
sequencer.
Every branch enters reset at the third core_clk edge that samples core_rst_n low
and leaves it at the third edge that samples it high.
The release order matters: no partition may leave reset earlier than its
parsers and the hub's pop return register, because a partition pops every
input buffer entry once right after its release, and a pop that reaches a
parser still in reset is lost, leaving that pair one credit short (DR-24).
Releasing every branch at the same edge meets this, since a partition's first
pops leave a cycle after that edge.
Synthesis must keep these registers apart, one per band, for the floorplan.
One edge with its rst_n low clears a partition, so the partition itself needs
only one cycle.
The 32-cycle minimum covers the synchronizer and the tree, and it is longer than
5 cfg_clk cycles (32 x 0.714 ns = 22.8 ns against 20 ns), so the register port's
cfg half sees every core reset through its own two-flop synchronizer.

cfg_rst_n passes a two-flop synchronizer in the muxed cfg_clk, so the cfg half
enters reset at the third cfg_clk edge that samples cfg_rst_n low and leaves it
at the third edge that samples it high.
Its 4 cycles (16 ns) are about 22 core cycles, enough for the core half to see
it.
reg_req is therefore ignored at the first two cfg_clk edges that sample
cfg_rst_n high and is taken from the third.

The TAP reaches Test-Logic-Reset from any state after five tck edges with TMS
high.
The RTL also forces Test-Logic-Reset from a 4-deep history of TMS, which changes
nothing in behaviour but lets a four-state simulation leave an unknown
power-up state.

Core reset is also the reset of the ingress and egress links, and the link
partners must reset with it.
It clears parsers, FIFOs, credits, hub, partitions, counters, BIST results and
running flags, the arm flag and the column table.
Register accesses wait until it ends.
It leaves the cfg half of the register port, the TAP and the 1687 network
alone.
After release each partition pops every input buffer entry once, in the first
two cycles, and the parsers start their 64-cycle credit hold-off.

cfg reset alone leaves the core logic alone.
An access that has not completed by the third cfg_clk edge that samples
cfg_rst_n low is abandoned without reg_ack, and reg_ack is low from the fourth.
The core half completes an access that it has already copied and then drops its
acknowledge.

TAP reset alone clears the TAP and the 1687 network.
A run in progress goes on, and the BIST results in the core are kept.
A TAP reset starts no run of its own, but one begun in a DR scan passes
Update-DR, which updates the start bits as any scan does.

No port accepts a transfer while the logic behind it is in reset.
No ingress credit is sent, ingress valid is ignored, egress valid is low, no pop
is sent, reg_ack is low and reg_req is ignored.
The behaviour of each port around each reset is listed in the Taupo-A2A
interface document.

A four-state simulation from an unknown state shows no unknown control value
only if the TAP is reset before core reset ends.
With TMS held high for five tck edges or more while core_rst_n is still low,
and cfg reset at any time, no value on the ingress credits, egress valid and
error, reg_ack, reg_rdata, spine valid, spine pop, bist_start or the reset tree
is unknown after the resets, with traffic on every link, and tdo is known from
the TAP reset on.
If core reset ends first, the start bits and the arm flag follow the unknown
tck state until the TAP is reset, so bist_start is unknown meanwhile.
The partitions' BIST state takes that unknown and keeps it after the TAP reset,
so in the netlists the ingress credits, egress valid and egress error become
unknown as soon as beats arrive and stay unknown, and no beat is delivered.
reg_ack, reg_rdata and tdo stay known in both orders.
In silicon the unknown stands for a fixed power-up value, from which no run can
start, so the second order is a limit of the four-state model of the unreset
tck domain and not a fault of the design.

Floorplan
=========

Partition outline
-----------------

The partition's west edge carries the spine: 2,048 data, 128 header, 8 valid
and 8 pop pins, 2,192 in all.
We place them on the two horizontal layers the partition owns, M4 (48 nm pitch)
and M6 (64 nm pitch), each at two-track spacing.
That gives 1/0.096 + 1/0.128 = 10.4 + 7.8 = 18.2 pins per um, so the edge must
be at least 2,192 / 18.2 = 121 um long.
We make it 125 um, which holds about 2,280 pins (4% spare).
The partition was planned at 250 x 125 um (31,250 um2, 2:1) and is now
280.8 x 125 um (35,100 um2), because the planned outline did not route (see
the routing paragraph below and the run record of the partition's routing).

The twelve macros take 12,640 um2.

=======  =====  ============  ==========
Macro    Count  Size (um)     Area (um2)
=======  =====  ============  ==========
256x128  8      16.72 x 84.0  11,236
256x32   4      8.36 x 42.0   1,404
=======  =====  ============  ==========

At 63% utilization (cells, taps and macros over the core, as the placer
reports it) the planned outline had 0.63 x 31,250 - 12,640 = 7,050 um2 for
cells. The routed partition is at 60.6%.
The estimate is 38,000 cells, which asks for 0.19 um2 a cell on average.
Run P2 synthesized the partition to 36,255 cells (11,687 flops, most of them
the spine pin registers and the input buffer entries) and placed it at 65.3%
utilization, inside the 63% +- 3 that the floorplan check allows.
The first placement, run P1, had 38,709 cells and 8,704 flops at 62.7%, before
the pin registers were added and the entries were clock-gated.

The macros stand in one row along the north edge, in pairs that face a common
pin channel (the macro pins are on one short side, on M4).
Every macro is turned upside down (MX, and R180 for the left one of a pair),
so that its clock, enable and address pins, at the top of its pin edge, come
out next to the logic band.
The row is 8 x 16.72 + 4 x 8.36 = 167.2 um of macros, which leaves 82.8 um of
the 250 um for the six channels and the ends.
Since 6 x 15 um is more than that, not every channel can take the 15 um that a
tapped row needs, and a channel narrower than that is kept free of cells.
The logic band below the 84 um macros is about 41 um high.
It follows the data from west to east: input buffers at the west edge, then
allocator, arbiters and crossbar, then drain, ECC decoder and egress buffer at
the east edge.

The band is too low for the spine's data and the write data to cross it
side by side, so the input buffer, its crossbar, the write arbiter and the
bank write registers stand together west of the macro row, in a strip 64 um
wide, and only the 1,152 write wires cross the band to the banks.
The placer is held to this by a region for those registers and the logic in
front of them during global placement.
The check pair of banks 0 and 1, only 42 um tall, stands at the west end of
the row, so the rows under it widen the band where the strip's wires leave
it; the rows under the other check pair are kept free of logic.
The core ends 4.05 um inside the west and east edges, so that the power
grid's M6 straps stop short of the side pins on M6.
Control, test and clock pins sit on the south edge within 30 um of the west
corner.
The partition has no pin on the north edge.

Engine outline
--------------

The eight partitions are stacked unmirrored in one column, partition 0 at the
south end, with 10 um channels (the limit is 12 um).
The stack is 8 x 125 + 7 x 10 = 1,070 um tall, and with 10 um above and below it
the engine is 1,090 um tall.
At about 3:1 it is 363 um wide.
The partitions' east edges sit one buffer column (about 4 um) inside the engine's
east edge, where the top buffers every egress port.
With the partition at 280.8 um the engine is widened to keep that strip:
it is 393.98 x 1,088.64 um (2.8:1), and the strip is 108.9 um.

The top was planned at about 24,000 synthesized cells, plus about 13,000 spine
repeaters and 1,000 clock buffers from placement.
Synthesis of the top with the partitions as black boxes gives 40,700 cells
and 18,414 flops (runs E2 and E3), and placement adds 37,301 repeaters (run
E3).
Most of the excess over the plan is small inverters, because the kit's scan
flops have only an inverted output and synthesis keeps every register in its
own polarity.
The parsers' FIFO read multiplexers, which the plan's estimate left out, add
the rest, and the spine needs more repeaters than planned because every spine
wire taps a partition pin every other repeater.

The strip holds each parser in its partition's band, the spine hub at
mid-height, the register port, TAP and BIST sequencer at the south end, and the
spine's vertical wires.
Partitions route on M1 to M6, so over a partition the top has only M7.
The spine runs on M5 and M7 in the strip, which give 109 / 0.048 + 109 / 0.064 =
2,270 + 1,700, about 3,970 vertical tracks.

Beside the hub the strip carries the four far links into the hub and the hub's
copies of the other four links, 8 x 276 = 2,208 wires (272 data and header bits
and four valid bits each), plus 32 pop returns, about 2,240 in all.
That is 56% of the tracks.
A single hub register driving the whole stack, as first planned, would put about
3,400 wires (85%) there, with the strip's own wiring still to come.
The longest hop, from parser 0 to the hub or from the hub to partition 7, is
under 600 um.
We planned on 0.42 to 0.55 ps per um with repeaters at the slow corner, at most
about 330 ps of the 714 ps cycle.
In run E2 the broadcast nets took 0.9 to 1.2 ps per um, because the
hub is the last of five sinks and repair taps a partition pin every other
repeater (link 0, 404 um, took 475 ps).
The placed top still met timing on those hops (+78 ps parser to hub), but a
600 um hop at that rate would not fit a cycle (see the design review, DR-26).

Every signal between the south-end units and band p (BIST start, done and
fail, ECC events, drop pulses and the released flags) passes p + 1 band relay
registers (a2a_band_relay), one per band from band 0 up, each reset from its
own band's reset register.
Band p is therefore p cycles further away than band 0 in each direction.
A direct wire from the south end to partition 7 crosses up to 660 um, which
missed the cycle by 288 ps in run E1 (DR-28).
In run E2 the placer spread each relay chain over the strip instead of putting
one register in each band, so the chains work as p + 1 short hops, and the
worst relay register has 98.5 ps of slack.

===========  ==================================================================================================
Engine edge  Pins
===========  ==================================================================================================
West         ingress0 to ingress7, each beside its partition's band, with core_clk and core_rst_n at mid-height
East         egress0 to egress7, each beside its partition's east edge
South        register port, cfg_clk, cfg_rst_n, TAP, scan
===========  ==================================================================================================

Clock distribution
==================

core_clk enters at mid-height and runs as a balanced binary tree along the
strip, with one leaf per partition band.
A partition's registers see their clock one insertion delay (200 to 300 ps)
after its clock pin.
If the top balanced the partition pins against its own registers, every egress
output and every pop return would carry that delay and miss.
Each partition clock pin is therefore driven early by the partition's own
insertion delay, read for each corner from its routed timing view, so the
partition's registers line up with the hub and parser registers.
At each level the port registers lie within 5% of the period (36 ps) of the mean
arrival.

Inside the partition the SRAM clock pins are taken about 60 ps early on purpose.
The data at a macro input must hold for 50 ps after the macro's clock edge, 58 ps
with the hold uncertainty.
With the macro clock 60 ps ahead of its input registers, new data can't arrive
sooner than that even with no clock to Q or wire delay.
This meets hold without delay buffers, which the hold-buffer cap (7% of cell
area) could not afford on the partition's 1,270 macro input pins.
The write path pays it out of its setup slack, and the read path gains the same
60 ps.

Power
=====

The partitions use M1 to M6 for signals and carry their own grid up to M6
straps.
The top's mesh is on M7, M8 and M9 and meets each partition's M6 straps.
It is fed from bumps on the M9 straps, 50 um apart on each rail, in a
checkerboard with VDD and VSS offset by 25 um in both directions.
Over the 363 x 1,090 um engine that is about 150 bumps per rail.

The static IR drop limit is 3% of the supply per rail, split between the levels
because their drops add.
The partition gets 1.0% and the top's grid, down to the partition pins, 2.0%.
The top's grid carries the current of all eight partitions through the via
stacks from M9 to M6, which is why it gets the larger share.

The load case is 1.25 times full all-to-all load with every macro active, as
under BIST from the sequencer, at 5 mW per 256x128 and 1.5 mW per 256x32.
The macros alone then draw 1.25 x (8 x 5 + 4 x 1.5) = 57.5 mW per partition and
460 mW for the engine, and the logic adds its share from the workload's
activity.

Port budgets of the partition
=============================

The partition is timed alone, with port budgets taken from the top's timing
plan.
Each partition's registers are clock-aligned with the top's, so every path
across the boundary has the full period less the setup uncertainty,
714 - 21 = 693 ps, to share between the two levels.
The top's share is the external delay in the partition's constraints, counted
from the mean clock arrival of the partition's registers.

========================================  =====  =========  =========  ============================================================================================================================================
Partition ports                           Edge   Top share  Partition  Derivation
========================================  =====  =========  =========  ============================================================================================================================================
spine_data, spine_header, spine_valid in  west   543 ps     150 ps     hub or parser register (60 ps clock to Q) and up to 600 um of repeated wire at 0.55 ps/um (330 ps), the rest for alignment error and detours
spine_pop out                             west   543 ps     150 ps     the same hop back to the parser's pop register or the hub's return register
egress_valid, _data, _header, _error out  east   401 ps     292 ps     the engine's 321 ps output budget plus 80 ps for the top's port buffer and the wire to it
egress_ready in                           east   401 ps     292 ps     the engine's 321 ps input budget plus the same 80 ps
rst_n, rank, bist_start in                south  150 ps     543 ps     a register in the partition's band within 100 um of the pins, and the partition fans them out to every flop
bist_done, bist_fail, ecc_* out           south  393 ps     300 ps     sources up to 250 um away at the east edge, into a register in the band or a relay on the strip
scan_en, scan_in, scan_out                south  3,100 ps   1,879 ps   the engine's 2.5 ns scan budget plus up to 600 ps of wire to the north end of the stack, in the 5 ns shift period
========================================  =====  =========  =========  ============================================================================================================================================

Every minimum delay is 0 but that of the spine inputs, which is 60 ps: the
top's driving register, one repeater and the strip's wire at the fast
corner. With 0 ps, the 5% derates on the top's and the partition's clock
paths, which share nothing in the partition's own timing, left every spine
pin register short of hold by up to 36 ps. The top's hold check at these
pins holds it to the 60 ps.
The spine inputs go straight into pin registers, egress_ready reaches the
output register through its input multiplexer alone, and every west or east
output comes straight from a flop, so the partition's shares are ample in
principle.
In run P2 the spine pins still missed by up to 23.5 ps with no logic on the
path, because the placer pulled their registers 140 to 164 um in from the west
edge, so the pin registers need a placement region.

Protocol models
===============

The collective protocol (credits, sequence check, allocation, free and reuse,
drain order) is model-checked in Murphi at the smallest sizes at which requests
collide.
make model runs three checks with rumur, two threads and a limit of 300 s each,
and make model-variants breaks one rule of the design at a time and requires a
counterexample for each.

The message model has two sources, two partitions with two slots each, and IDs
that wrap at three.
It covers the link credits, the sequence check, the pair credits loaded by pops
after reset, the lookup of any set of heads in one step with one allocation that
same-ID misses share, completion, drain in completion order, and free and reuse.
A core reset clears every unit and then releases partners, parsers and
partitions one at a time in every order that the design allows.
A faulty partner can send one repeated, late (previous ID) or early (next ID)
beat.
The model asserts that no message reaches a unit that can't take it, that an
open slot holds one ID, that every beat is written once into its own column,
that columns drain in collective order with only their collective's beats, and
that no reachable state is stuck.

The pipeline model follows one partition cycle by cycle, with three sources and
two banks of two columns, so four slots, and IDs that wrap at five.
It covers the lookup with one allocation a cycle, the bank choice, the per-bank
grant with its recheck, the grant and write registers, capture at the macro,
completion at capture, the drain's reservation one cycle before its first read
and of the next column's bank during the last read, and free and reallocation.
It checks that no read and write reach one macro in a cycle, that no beat is
captured twice or into a column of another ID, that no beat is read before its
write is captured, that columns drain in order, and that no reachable state is
stuck.

=================  ======================  =========  =====  ==============
Check              Settings                States     Time   Result
=================  ======================  =========  =====  ==============
message, reset     one core reset          4,076,560  135 s  no error found
message, bad beat  one bad beat, no reset  4,057,911  127 s  no error found
pipeline           as above                1,526,397  90 s   no error found
=================  ======================  =========  =====  ==============

Each variant below gives a counterexample.

==========================  =========================================================================================  =============================
Variant                     Counterexample                                                                             Rule of the design
==========================  =========================================================================================  =============================
partition_release_first     a partition's first pop reaches a parser still in reset, and the pair runs on one credit   release order, DR-24
credits_before_partner      a link credit reaches a partner still in reset, and the link runs short                    credit hold-off, DR-15
messages_allocate_per_miss  two sources miss on one new ID together and take two slots                                 one allocation a cycle, DR-02
messages_ids_equal_slots    with as many IDs as slots, a source two collectives ahead writes into the old open column  more IDs than slots
no_drain_reserve            a write granted just before the first read meets that read at the macro                    drain reservation, DR-14
pipeline_allocate_per_miss  as in the message model, two open slots for one ID                                         one allocation a cycle, DR-02
==========================  =========================================================================================  =============================

Two rules gave no counterexample when broken alone.
Completion at the grant instead of at capture (DR-07) passes while the drain
reservation is in place, because the reservation cycle and the registered drain
start delay the first read until after the last write is captured.
The margin is one cycle, so we keep completion at capture.
A bank choice that only skips the draining bank and then stalls (DR-04 without
the overlap) breaks nothing and costs throughput only.

Writing the models fixed these points of the specification:

* The release order of the core reset tree (see Resets).
* Collective IDs must outnumber the slots of a partition (128 against 16), or
  a source that runs ahead can hit an old open column of the same ID.
* A bad first beat after reset, and a beat 128 or more collectives late, are
  partner faults that the sequence check can't catch (see Headers and
  collectives).
* Among misses in one cycle the lowest-numbered source allocates.
  A source misses at most once per collective, so no source starves.
* The model's grant recheck also refuses a beat whose cell is already written.
  The RTL keeps a count instead of a written mask and relies on the parser's
  sequence check, which lets each position of a collective through only once.

The models leave out, to fit their limits: more than one beat per pair, a link
FIFO deeper than one entry, bad beats from more than one source, a reset and a
bad beat in the same run, the wire delay of credits and pops outside reset,
input buffers of two entries, egress stalls, BIST and ECC.
A stuck state is found, but a livelock in which units move while a column never
completes is not, because rumur's liveness check ran past the limit.

References
==========

* IEEE Std 1149.1, Test Access Port and Boundary-Scan Architecture.
* IEEE Std 1687, Access and Control of Instrumentation Embedded within a
  Semiconductor Device.
* "Generalizing Access to Instrumentation" (on IEEE P1687.1).

=====================================
Taupo-A2A design review
=====================================

The plan was reviewed before any design work, by working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards.
Only faults that could be shown with a failing case were kept.
DR-01 to DR-13 came from that review.
DR-14 to DR-18 came from a second reading of the plan against the requirements,
DR-19 to DR-26 from writing the specification against the RTL as built, and
DR-27 to DR-34 from the first placements of both levels (runs P1 and E1 of
the run table), and DR-35 from a reading of the tck domain's crossings into
the core once both levels were routed.
Every fix below is in the specification.

Testbench runs are named by their plusarg (+test=NAME), and every one of them
passes on the RTL in the CI run.
The two Murphi models are the message model and the pipeline model (make model).
Layout runs are named by their ID in the run table (runs/table.rst).
No bench run has been made on a synthesized or placed netlist yet.

Severity is serious when data, a link or the sign-off result would be lost, and
moderate when the plan would fail a target or a check but no data is at risk.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - serious
     - After power-up with tck idle the 1687 start bits hold random values.
       A partition whose bit is 1 runs March once core reset ends, overwrites
       its banks, and whole columns drain as valid zero codewords.
       Scan data left in the network, or a start in tap mode, does the same.
     - BIST starts only on a synchronized rising edge of a start bit, seen by
       a detector that core reset sets high.
       Every 1687 output into the core is inactive while the TAP is in
       Test-Logic-Reset.
       BIST waits for an idle data path and clears the column table at its end.
     - +test=tap_random (core reset ends with every start bit set and the TAP
       in a random state), netlist simulation from an all-ones start state (not
       run yet)
   * - DR-02
     - serious
     - Several sources send their first beat of a new collective to one
       partition in the same cycle (destination-rotating order with one cycle of
       skew).
       Each miss allocates a slot, the 64 beats split across slots, no column
       completes, and slots leak until the engine deadlocks.
     - At most one allocation per partition and cycle.
       Other misses on that ID take the same slot, and misses on other IDs retry.
     - pipeline model, +test=same_cycle (all eight first beats of a new ID in
       one partition and cycle, then misses on two IDs in one cycle)
   * - DR-03
     - serious
     - With the egress output register moving on a registered egress_ready, a
       ready that falls and rises again repeats a beat, and one that rises and
       falls loses a beat.
     - The output register moves on the raw egress_ready behind a two-entry
       skid, and only the prefetch credit uses a registered copy.
     - +test=ready_random (egress_ready random in every cycle, scoreboard on
       every beat)
   * - DR-04
     - moderate
     - A round-robin bank choice that only skips the draining bank can pick a
       bank whose four columns are live while another bank has a free column.
       The new column then overlaps a live one or stalls.
     - The bank is the next one in round-robin order that has a free column and
       is not draining.
       The slot keeps its column-in-bank index.
     - pipeline model (the variant that only skips the draining bank stalls
       but breaks nothing), +test=skew (one slow source holding old columns
       open)
   * - DR-05
     - serious
     - core_rst_n alone hands a fresh set of credits to a partner that still
       holds its old ones, which can overrun the FIFO.
       A partition that leaves reset after the hub can drop a beat sent in the
       first cycle after reset, and that pair then runs on one credit.
     - core_rst_n is a link reset for both partners.
       The engine ignores ingress valid up to and including the edge at which
       its first credit is high.
       Parser credits start at zero and are loaded by the pops that each
       partition sends after its own reset.
     - message model, +test=resets
   * - DR-06
     - serious
     - A late or repeated beat of a finished collective opens a slot that never
       completes, and sixteen of them deadlock the partition.
       A reuse of an ID while the old column of that ID is still open merges two
       collectives.
     - IDs advance by one per collective and source, and a source finishes a
       collective before the next.
       Each parser keeps the current ID and a 64-bit position mask, and drops
       and counts a repeat or an unexpected ID.
     - message model, +test=drops (repeated, late, early and wrong-source
       beats among good traffic, checking DROP_COUNT and that traffic goes on)
   * - DR-07
     - serious
     - A column marked complete when its last beat is granted is read by an idle
       drain in the cycle that the last write reaches the single-port macro.
       One of the two accesses is lost.
     - The written mask is set at the grant, and the column becomes complete
       only once the last write has been captured by the macro.
     - pipeline model (completion at the grant alone passes there, by one
       cycle, because of the DR-14 reservation), +test=single (one collective
       at a time into an idle engine)
   * - DR-08
     - serious
     - A lockup latch on each partition chain's scan out releases data at the
       falling edge, so scan_out misses the 2.5 ns output budget in shift by the
       latch's delay (0.1 ns at the pin, up to 0.6 ns for partition 7).
     - Partition chains run pin to pin with no top flop and no latch.
       Lockup latches stay where a chain changes clock tree branch within a
       level.
     - shift-mode timing at both levels in sign-off, scan shift simulation
       through every chain
   * - DR-09
     - moderate
     - With scan_en held by case analysis in every mode, the scan enable tree
       across the 1,090 um stack is never timed, which sign-off rejects for an
       inserted enable.
     - In shift mode only scan_mode is held, so scan_en is timed against its
       2.5 ns budget.
       The tester leaves one shift period between scan_en falling and capture.
     - shift-mode constraint and slack checks in sign-off
   * - DR-10
     - moderate
     - The kit's macro simulation models OR each write into the old word and
       start at X, so March fails all 96 macros on them.
     - Our own behavioural model of each macro, in which a write replaces the
       word, is used in every simulation and as the sign-off macro model.
     - +test=bist on the RTL, and again with +sram_stuck on one macro, which
       must flag exactly that macro.
       BIST on the final netlist is not run yet.
   * - DR-11
     - serious
     - If the top balances the partition clock pins against its own registers,
       every egress output and pop return carries the partition's insertion
       delay (200 to 300 ps) and misses by 20 to 85 ps.
     - Each partition clock pin is driven early by the partition's own insertion
       delay, read for each corner from its routed timing view.
     - flat timing across the hierarchy at both corners, top timing in sign-off
   * - DR-12
     - moderate
     - The top needs far more than its 30,000-cell estimate.
       Eight-entry FIFOs alone give 17,408 flops, and the spine needs about
       13,000 repeaters.
     - FIFOs move to each link's band and are sized from the credit round trip.
       The top is planned at about 24,000 synthesized cells plus about 14,000
       repeaters and clock buffers.
     - runs E2 and E3: 40,700 synthesized cells and 37,301 repeaters, well
       above this estimate but inside the sign-off ceiling of 60,000 cells
   * - DR-13
     - moderate
     - About 3,400 wires cross the 109 um strip beside the hub.
       On M3 a 600 um hop takes about 800 ps and misses the cycle.
     - The hub is a single register stage at mid-height, and the spine uses M5
       and M7 in the strip (see also DR-17).
     - top placement and routing timing, congestion map of the strip
   * - DR-14
     - serious
     - The arbiter grants a write to a bank that holds a second live column.
       The write reaches the macro a cycle or two after the grant, and the drain
       of the other column, which starts as soon as that column is complete,
       starts its first read on the same macro in the same cycle.
     - The drain reserves its bank one cycle before its first read, and from
       then the arbiter grants no write to that bank until the column's last
       read.
     - The RTL assertion no_read_write_collision in
       rtl/partition/a2a_write_path.sv fires on a read and a write to one bank
       in one cycle, and it is live in every bench run.
       The pipeline model's variant without the reservation (no_drain_reserve)
       gives the counterexample.
       +test=skew builds the case, but the bench doesn't count it (see the
       note below the table).
   * - DR-15
     - serious
     - The engine returns its FIFO's credits straight after core reset.
       A link partner that leaves its own reset a few cycles later misses those
       pulses, never sends, and the link stays dead.
     - The first credit is held back 64 cycles after core reset, and partners
       must be counting credits by then.
     - message model (variant credits_before_partner fails), +test=resets
       (partners leaving reset up to 60 cycles late)
   * - DR-16
     - serious
     - After power-up the TAP can sit in a state from which the first TCK edge of
       its own reset sequence passes Update-DR.
       The random shift contents then raise a start bit before the TAP reaches
       Test-Logic-Reset, and BIST starts in the middle of traffic.
     - A core-domain arm flag, cleared by core reset, is set only after the
       core has seen a synchronized Test-Logic-Reset indication.
       An edge starts BIST only while the flag is set.
     - +test=tap_random (a TAP reset after power-up, in traffic, starts
       nothing)
   * - DR-17
     - serious
     - The partitions own M1 to M6, so a parser-to-hub wire routed over them on
       M7 has nowhere to change layer or take a repeater.
       All parser-to-hub and broadcast wires stay in the strip, about 3,400
       against about 3,970 tracks on M5 and M7, with the strip's own wiring
       still to come.
     - Each parser's output register drives its own half of the stack directly,
       and the hub register only the other half.
       That leaves about 2,240 wires beside the hub, and a near partition gets
       its beats a cycle earlier.
     - top placement and routing (strip congestion and spine timing)
   * - DR-18
     - serious
     - Reset of one side of the register port's crossing alone leaves the other
       side mid-handshake.
       A core reset with the acknowledge high makes the core side perform the
       still-raised request again, and a cfg reset lets a stale acknowledge
       complete the next access, which is then never performed.
     - Each reset is synchronized into the other domain, and both halves stay
       cleared until both resets have ended.
       An access during core reset waits and is performed once after it.
     - +test=resets (each reset at its minimum length in every cycle of a
       transfer), +test=registers (accesses during core reset)
   * - DR-19
     - moderate
     - The arm flag of DR-16 is cleared by every core reset.
       If the TAP is reset while the core is still in reset and then leaves
       Test-Logic-Reset, or is not reset again after a later core reset, a BIST
       start from the TAP is ignored without any error.
     - No change to the design, because arming on any earlier indication would
       reopen DR-16.
       The interface requires a TAP reset that ends after core reset ends
       before BIST is started from the TAP.
     - +test=tap_random (start bits toggled after core reset without a TAP
       reset start nothing)
   * - DR-20
     - moderate
     - The throughput goal at 0.714 ns is 99.88% of one beat per cycle on every
       link.
       A drain that idles one cycle between columns delivers 64 beats in 65
       cycles, 2.824 Tb/s, below the 2.865 Tb/s goal.
     - The drain stages the next complete column, reserving its bank, while the
       current one makes its 62nd read, and starts reading it right after the
       current column's last read.
     - +test=workload: 2.8683 Tb/s in the CI run
   * - DR-21
     - moderate
     - Each partition's done and fail bits cross from core_clk into tck through
       their own synchronizers.
       A fail bit that changes with done can resolve one tck edge later, so a
       Capture-DR can take done = 1 with a stale fail bit of 0 and pass a
       failing macro.
     - The core forces the fail bits to 0 while done is low, so they change at
       the same edge as done.
       done passes three synchronizer stages and each fail bit two, so a
       captured done is never newer than the fail bits captured with it.
     - +test=bist with an injected stuck bit, read through the 1687 network
   * - DR-22
     - moderate
     - A partner that sends without a credit into a full FIFO has that beat
       dropped without its position being recorded.
       The link's collective then never completes at the parser, every later
       beat of the link is dropped, and the open columns in all eight
       partitions use up the slots until the engine stalls.
     - None in the design.
       The credit rule forbids the case, DROP_COUNT shows it, and core reset,
       which is also the link reset, recovers.
       The interface states the outcome.
     - No bench run sends into a full FIFO.
       +test=resets sends beats before the first credit, which are ignored,
       not dropped.
   * - DR-23
     - moderate
     - At NUM_BANKS = 2 the next column is allocated while the other bank still
       drains, so it lands in the bank whose column drains next, and its writes
       stop for that drain.
       A partition then drains about 0.69 beat a cycle in the rated workload.
     - None.
       The design is built and signed off at NUM_BANKS = 4, which drains a beat
       every cycle, and 2 banks are not rated.
     - +test=workload at the default size.
       The 0.69 figure comes from a simulation of the partition alone, not
       from the bench.
   * - DR-24
     - serious
     - A partition that leaves reset before its parser, or before the hub's pop
       return register, sends its two pops per source into logic that is still
       in reset.
       The pops are lost, the pair runs on one credit, and with both lost it
       deadlocks.
       Reset skew in this direction is not harmless, as first assumed.
     - Every branch of the registered reset tree is released at the same edge,
       and a partition's pops leave a cycle after that edge.
     - message model (variant partition_release_first fails), +test=resets
       (every pair carries traffic after each core reset)
   * - DR-25
     - moderate
     - The sequence check takes the ID of the first beat after reset.
       If that beat is bad (late, early or repeated from before the reset), the
       link drops every good beat until the next core reset.
     - None, because the engine can't tell a bad first beat from a good one.
       Partners reset with the engine, so the case is a partner fault, and
       DROP_COUNT shows it.
     - +test=drops checks only that a first beat with a wrong source field
       does not set the ID.
       No run sends a bad first beat with the right source field.
   * - DR-26
     - moderate
     - The spine hops were planned at 0.42 to 0.55 ps per um.
       In run E2 the broadcast nets took 0.9 to 1.2 ps per um, because
       the hub is the last of five sinks and repair taps a partition pin every
       other repeater (link 0, 404 um, 475 ps).
       A 600 um hop at that rate does not fit a cycle, and the partition's
       543 ps spine budget assumed the planned rate.
     - Open.
       Run E2 meets its hops (+78 ps parser to hub), and run E3 meets timing
       at placement on the partition views of run P2.
       The partition's spine pins now go straight into pin registers, and run
       P2 still misses there by 23.5 ps because the placer pulls those
       registers 140 to 164 um in from the west edge.
       Routed timing decides whether the hop lengths or the spine budget must
       change.
     - runs E2, E3 and P2 at placement.
       Routing and flat timing across the hierarchy are not run yet.
   * - DR-27
     - serious
     - The scan-mode clock mux, written as a conditional assignment, was
       built by synthesis as an OA222 with a consensus term.
       core_clk then reached the cfg_clk and tck registers with scan_mode held
       at 0, case analysis could not cut it, and run E1 timed the TAP and
       register port at 714 ps (WNS -7,543 ps).
     - The mux is built from two fixed kit cells, an inverter on the select
       and an AO22, so case analysis on scan_mode disables the core_clk arc.
       Like any gate mux it can glitch, so scan_mode may change only while
       cfg_clk and tck are stopped.
     - run E2 (tdo path with 1.6 ns of slack in the tck domain); every bench
       run simulates the kit cells of the mux
   * - DR-28
     - moderate
     - BIST start, done and fail and the ECC events crossed 400 to 660 um
       between the south-end units and the far partitions in one cycle.
       Run E1, with the clock-mux leak blocked, missed by 288 ps on them.
     - Every signal between band p and the south end passes p + 1 relay
       registers, one per band, so band p is p cycles further away each way
       than band 0.
       done and fail of one partition pass the same number of registers, so
       DR-21 still holds.
     - run E2 (worst relay register +98.5 ps), +test=bist and +test=registers
       with the longer paths
   * - DR-29
     - moderate
     - Run P1 missed by 482 ps: the BIST select fanned out to every bank
       register, the spine inputs drove the entry enables directly, and the
       one-cycle lookup held 16 ID compares.
     - Pin registers on the spine inputs, the ID compared with the slot IDs
       while the beat sits in them (the match vector travels with the entry),
       check bytes computed at the input buffer, per-bank copies of the BIST
       controls, clock-gated entries.
       Ingress latency grows by a cycle to 8 (far) and 7 (near), and the
       allocator opens at most one slot every two cycles.
     - run P2 (WNS -23.5 ps), make latency, +test=same_cycle and
       +test=workload (rate unchanged at 2.8683 Tb/s)
   * - DR-30
     - serious
     - The partition as planned (250 x 125 um, input buffer where the placer
       put it) did not route: its global route left 128,006 tracks of
       overflow, the spine's data and the write data crossing the 41 um band
       under the macros side by side.
     - The input buffer, crossbar, write arbiter and bank write registers
       stand west of the macro row, the partition is 280.8 um wide (60.6%
       utilization), the short check pair of banks 0 and 1 stands at the west
       end of the row, and the core ends 4.05 um inside the side edges so the
       M6 straps leave the side pins free.
     - runs G1 to G14 (partition routing record); detailed routing of the
       partition ends with no violation
   * - DR-31
     - moderate
     - With a 0 ps early budget at the spine pins, the 5% derates on the
       top's and the partition's clock paths, which share no path in the
       partition's own timing, left every pin register up to 36 ps short of
       hold, and repair added 9,800 hold buffers.
     - The early budget is 60 ps (the top's register, a repeater and the
       strip's wire at the fast corner); the top's hold check at the
       partition pins holds the top to it.
     - runs G12 and G13 (hold buffers 9,800 to 2,691)
   * - DR-32
     - moderate
     - The egress error flag, the top bit of the egress output register, had
       no reset, so egress{n}_error was unknown from reset until the first
       beat.
     - The flag is held low in reset. That was not enough: from the first
       cycle after reset the egress register loads the decoder's error bit
       on every idle cycle, and that bit was the syndrome of whatever the
       macros last returned, unknown after reset (the read bank register has
       no reset) and sometimes a known 1 while egress{n}_valid was low. The
       decoder now qualifies the bit with its read, so the flag is low
       whenever no beat is valid.
     - the four-state reset simulation on the RTL (make gatesim-reset-x-rtl),
       which failed on the old RTL and passes; on the netlist
       (make gatesim-reset-x) once the partition is laid out again
   * - DR-33
     - moderate
     - The top's scan stitching puts lockup latches only between clock
       roots, so its chains pass between gated and free branches of
       core_clk about 10,000 times without one, where the partition's
       stitching latches every change of clock-gate branch.
     - Open. Shift hold at those steps rests on the top's clock tree and is
       judged only by sign-off's shift-mode hold check.
     - signoff run of the top in shift mode
   * - DR-34
     - serious
     - Each spine net joins the same pin of all eight partitions, which
       stand in one column, so its shortest tree runs along their west
       edge, where the partitions' abstracts leave only M7. The top's first
       global route put 833% of the fillable tracks there.
     - Open. A band along that edge barred to vertical routing on M5 and
       M7 (to move the trunks into the strip, with short stubs to the pins)
       raised the overflow from 373,189 to 526,319 tracks, the worst gcell
       now just east of the band. The top is routed with that overflow, and
       its detailed route ends with violations.
     - the top's global route, run E5
   * - DR-35
     - serious
     - The start bits and the Test-Logic-Reset indication crossed into
       core_clk through separate synchronizers, and the sequencer masked the
       start bits with the indication after the crossing. A TAP reset that
       spends one tck cycle in Test-Logic-Reset (the usual reset begun in
       Capture-IR, Shift-IR, Pause-IR, Capture-DR, Shift-DR or Pause-DR)
       drops the indication and a high start bit at one tck edge. With the
       indication's crossing a core cycle faster, which the constraints allow,
       the core saw a rising start with the arm flag just set, and every
       partition ran BIST.
     - The sequencer takes each start bit alone, so no two signals that
       crossed separately are combined, and a start bit that a TAP reset
       clears only falls. The network clears the start bits at the first tck
       edge in Test-Logic-Reset, with its other registers.
     - +test=tap_random (the usual TAP reset from each of those six states,
       start_all high), run by make crossing-skew with the start bits' and
       then the indication's synchronizers a core cycle late

The DR-14 case needs a write granted to a bank in the last cycle before the
drain reserves it, for another live column of that bank.
No bench run counts such writes, so a scratch monitor bound to every partition
(not part of the repository) counted the writes that reach a bank's input
register while the drain holds that bank reserved.
Every one of them was granted in the cycle before the reservation.

==================  ====================================  ===================
Run (seed 1)        Such writes, partitions 0 to 7        Bench result
==================  ====================================  ===================
+test=skew          3 3 1 2 1 0 0 1 (11 in all)           pass
+test=ready_random  1 in partition 7                      pass
+test=tap_random    1 in partition 5                      pass
every other run     none                                  pass
==================  ====================================  ===================

Seeds 2 and 3 of +test=skew gave 4 and 10.
In every one of these runs no_read_write_collision held (the simulator stops
on a failed assertion) and the scoreboard found every column intact.
Since then the skew run ends with a directed phase that builds the case on
purpose: five live columns in partition 6, the oldest completed by a late
beat of source 7 at every phase of the younger column's writes in the same
bank. With the drain's early reservation removed from a scratch copy of the
RTL, no_read_write_collision fired in that phase in partition 6, bank 0.

Weaknesses found by mutation
----------------------------

Three mutants of the sign-off draw survive the testbench (run C2 in the run
table). One is the cfg_clk mux's core_clk input, which acts only with
scan_mode high and so is out of reach of an RTL bench. The other two look out
of reach of legal traffic, by reasoning and not by proof: the lookup ID read
from entry 0 instead of the head (the first beat of a collective for a
partition always lands in entry 0), and a slot never marked complete (it
matters only when a 7-bit ID repeats 128 collectives late, a partner fault
that the sequence check cannot see).

The top's whole sign-off run S7 (run E13) drew a fourth survivor, 98:
'released[head_slot]' inverted in an input buffer's lose_slot, which then
drops a resolved head whenever its slot is not released. By reasoning, not
proof: the head then looks its slot up again in the next cycle and gets the
same one, so legal traffic loses at most a cycle where a head waits for its
bank, and the drain rate, which the workload test holds to the
specification's figure, is set by the egress link and not by the writes; the
case that the logic exists for, a slot released while a head holds it, was
not reached. The single collective run now ends with a bank contention step
for each partition in turn: every source sends that partition's chunk first
(a collective's beats may come in any order) and holds the rest, so all
eight heads wait on one bank, and the 64 words must land in 64 consecutive
cycles. The first version loaded partition 0 alone and killed the mutant
applied to the whole module by hand (64 words in 127 cycles), but sign-off's
draw mutates one instance (source 5 of u_partition5's input buffer) and
still counted 98 as a survivor in whole run S9. With that one instance
mutated by a force in a scratch bench, the step for partition 5 fails (65
cycles), and all twelve bench runs pass on the RTL; the draw's own verdict
needs a mutants run on the later commit.

The partition's own draw caught 25 of 30 in its whole sign-off run S1 (26
are needed). Its survivors showed what the bench did not look at, and the
bench now has a test for each: a check of the bank that each column lands in
after reset and round-robin (bank priority), the same with the drain held on
its last reads while the next column is staged (the staged bank), a March C-
check at the macro pins during BIST (order, one operation a cycle, solid
backgrounds, no access to macros of partitions not started), stuck cells
planted in every macro position in four extra BIST runs (the compare
reduction of every word), and a count of macro accesses in the single
collective run (one write and one read per bank word, none while idle). The
last rests on the power figures per active macro rather than on a sentence
of the specification. The partition draw now catches 30 of 30 and its
control draw 18 of 20 (run of the mutant check on commit 5a464c2 with these
tests). The tests reach the macros through a small hook package in each
behavioural macro model, since the bench names no instance inside the
design.

The partition's control draw left two survivors in whole run S11 (the draw
passes, and CI now runs it at every landing). Survivor 109 holds
'~beat_error' at 1 in the ECC decoder's corrected-beat pulse, so a beat with
a corrected word and an uncorrectable one would count in both ECC registers,
where the specification counts it only as uncorrectable. The registers test
now ends with one collective in which cells stuck at 1 in every bank give
each partition 32 beats with a corrected word alone and 32 with a corrected
and an uncorrectable word, and it expects 32 in each ECC register. The
mutant, applied to the module by hand, fails it in all eight partitions, and
the draw on that commit (run S13, --only lock,design,bench,mutants,coverage)
leaves 110 alone. Survivor 110 holds lose_slot at 0 in source 3's input buffer, so a
resolved head keeps a slot that has been released. By reasoning, not proof,
no slot that a head holds is ever released. A slot is released when its
column has taken all 64 beats and drained, and a head resolved to it would be
a second copy of one of those beats, which the parsers' sequence check keeps
from the partitions. The table clear at the end of a BIST run releases every
slot, but by then allocation has been held until every open column drained,
so no slot is open for a head to hold.

Weaknesses found in the routed runs
-----------------------------------

These were found by reading the reports of runs C3 to E13 (runs/) and stand
open:

- Up to run E9 the flow repaired func mode only, and sign-off missed the
  test-mode paths that func mode does not time. From run E10 the top's late
  steps time shift and capture too, but the hold repair keeps test-mode
  checks only at the flops behind the clock muxes and at the synchronizers'
  first stages, on the argument that every core_clk flop has func's paths.
  Sign-off's whole run, not the flow, checks that argument.
- With all six scenes loaded the top's hold repair takes about 8,500 more
  hold buffers than with func alone (29,735 in run E13 against 20,720 in E9),
  most of them in front of the ingress registers; the cause is not found.
- The top's own final report reads hold misses at the partitions' spine pins
  that flat timing does not find (run E13), since it was set up for two
  corners and now times six scenes; it is not a measure until it is split by
  mode.
- The TAP's tdo flop is not on a scan chain. Its D input is observed on tdo,
  but no scan pattern loads it.
- Sign-off's IR drop at the partitions (3.75% and 3.98% in run E11) is about
  ten times the project's own figure at the same pins; the two models of the
  partitions' current are not reconciled.
- Timing on the partition's views and flat timing on both netlists disagree
  at the egress ports: on the views the routed top needed three delay cells
  of hold on each egress output, where flat timing shows that hold met with
  room and the setup missed (run E8). The cause is not found; the budgets at
  the partition's egress pins rest on the views.
- The partition's port buffers are kept from the repairs and so are never
  resized: each is a BUFx2, and the ports with least margin (spine inputs,
  egress_ready) meet sign-off by a few picoseconds.
- The port budgets in the partition's late repairs carry a fixed 15 ps margin
  for the difference between the flow's reference register and sign-off's;
  the difference was read off two runs, not bounded.
- The top's hold buffers stay above the 7% share (8.19% in run E9, 10.94% in
  run E13).
- Capture mode gives the register port's and the TAP's inputs (reg_*, tms,
  tdi) the ingress budget of 357 ps, but placement, which times func mode
  alone, put their flops 150 to 290 um from the pins (run E13), and sign-off
  missed setup there by 20.0 ps. A placement region for that logic at the
  strip's south end (trial runs E14 and E15) either broke the route under
  partition 0's corner or made the top worse elsewhere (-36.1 ps into
  partition 4); the placement steps still time func mode alone.
- Whole sign-off at the top samples 872 drc windows, which took about 8.6
  hours at -j 4 (run S7); the top's sign-off needs the whole machine for
  hours, and a run beside another is stopped for memory (run S5).

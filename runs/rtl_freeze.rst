RTL freeze
==========

The RTL is frozen at commit 5a464c2, the last commit that changes ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in this record.

The last RTL changes and what called for them
---------------------------------------------

=========  ==========================================================  ===========================================================
Commit     Change                                                      Reason
=========  ==========================================================  ===========================================================
c8b4e05    spine pin registers, slot match stored with each entry,     placed timing of run P2 (WNS at SS -482 ps in run P1);
           check bytes at the input buffer, per-bank BIST copies,      record: runs/partition_retiming.rst
           drain tag from the slot table, clock-gated buffer entries
713314d    clock mux of fixed kit cells, band relays for BIST and      placed timing of the top (run E1, clock-mux leak and band
           event signals, registered read decode                       crossings); record: runs/engine_first_placement.rst
d987ad2    egress FIFO error flag held low in reset                    four-state reset simulation of the placed netlist: an
                                                                       egress output unknown after reset
5a464c2    the ECC decoder's error bit qualified with its read         the same simulation on the routed netlist: the error bit
                                                                       followed unreset read data on idle cycles (design review
                                                                       DR-32)
=========  ==========================================================  ===========================================================

What the freeze rests on
------------------------

At the freeze the RTL passes the sign-off command's bench, coverage (99.7%
lines, 97.3% branches at the top with the partitions) and mutant checks at
both levels, and the four-state reset simulation of the RTL
(``make gatesim-reset-x-rtl``). The open items of the layout (the top's
router markers, its timing at the egress outputs and spine pins, the top's
hold-buffer share and the VSS drop of its east column) are taken as layout
work: none of them is traced to the RTL by a report so far. If one is, the
change is made under the rule above.

Changes after the freeze
------------------------

=========  ==========================================================  ===========================================================
Commit     Change                                                      Reason
=========  ==========================================================  ===========================================================
eb1d784    the write path's collision assertion waits until its reset  failing test: sign-off's gate-level runs of the top failed
           has been seen low (simulation only, outside synthesis)      24 of 24 at time 0, the partitions' resets reading high on
                                                                       random start values before any reset reached them
675de58    the 1687 network clears its start bits at the tck edge      functional fault (design review DR-35): a TAP reset with a
           that enters Test-Logic-Reset, and the BIST sequencer takes  start bit high could start BIST when the Test-Logic-Reset
           each start bit through its own synchronizer alone           indication's crossing was a core cycle faster than the
                                                                       start bit's; top only, the partition's RTL is unchanged
8ab38b7    the 1687 network clears its start bits at the first tck     timing: the early clear brought tms into the start bits'
           edge in Test-Logic-Reset again, with its other registers;   D logic, which missed capture-mode setup by 107.4 ps on
           the sequencer keeps taking each start bit alone, and the    run E18; with each start bit crossing alone a fall one
           TAP controller loses its next-state output                  edge later starts nothing (crossing-skew passes); top only
=========  ==========================================================  ===========================================================

Own checks on the routed layouts
================================

The project's own checks, run on the routed partition (run P3) and the routed
top (run E5) with the make targets named below. Each excerpt is the check's
summary as printed.

make cell-share
---------------

::

   level             cells    SLVT   share  left out   area um2   hold  area um2   share
   a2a_partition     43242    1736    4.0%     62827     7898.7   2691     214.5   2.72%
                  2214 of the left-out fill and tap cells are SLVT
   a2a_engine        97153     790    0.8%    512221    13528.5  17722    1463.0  10.81%
                  831 of the left-out fill and tap cells are SLVT

   FAIL hold a2a_engine: 10.81% of the cell area, limit under 7%
   CELL SHARE FAIL

make gatesim-bist
-----------------

::

   done_all after 2 polls, 8.5 us after start_all (11960 core cycles)
   partition  done  fail (TAP)     BIST_RESULT   result
   0          1     000000000000   00010000      pass
   1          1     000000000000   00010000      pass
   2          1     000000000000   00010000      pass
   3          1     000000000000   00010000      pass
   4          1     000000000000   00010000      pass
   5          1     000000000000   00010000      pass
   6          1     000000000000   00010000      pass
   7          1     000000000000   00010000      pass
   BIST PASS: 96 macros in 8 partitions done and passed

make gatesim-scan-engine (last lines)
-------------------------------------

::

   partition 7 chain 3       53    1948    1948        no  pass
   partition 7 chain 4       54    1948    1948        no  pass
   partition 7 chain 5       55    1947    1947       yes  pass
   SCAN PASS: 56 chains

make gatesim-reset-x
--------------------

::

   egress3_error             22.8 ns       never  FAIL: unknown at 25.8 ns
   egress4_error             22.8 ns       never  FAIL: unknown at 25.8 ns
   egress5_error             22.8 ns       never  FAIL: unknown at 25.8 ns
   egress6_error             22.8 ns       never  FAIL: unknown at 25.8 ns
   egress7_error             22.8 ns       never  FAIL: unknown at 25.8 ns
   reg_ack                   22.8 ns     11.5 ns  pass
   reg_rdata                 22.8 ns     11.5 ns  pass
   tdo                      133.1 ns    103.6 ns  pass
   ERROR: scripts/gatesim/engine_reset_tb.sv:146: RESET X FAIL: 8 outputs unknown after reset, 0 other errors

make ir-summary
---------------

::

   static IR drop against 3.0 % of 0.7 V (21.0 mV) per rail
   rail level           drop_mv drop_pct limit_pct  where
   VDD  a2a_partition     2.813    0.402      1.00  clkbuf_leaf_47_core_clk (4.48, 64.53), with u_partition4's activity
   VDD  a2a_engine        6.860    0.980      2.00  at u_partition1's pins
   VDD  sum               9.639    1.377      3.00  u_partition5: 2.813 inside, 6.826 at its pins
   VDD  a2a_engine       13.048    1.864      3.00  top's own cells, at rebuffer31866 (107.95, 958.77)
   VSS  a2a_partition     3.481    0.497      1.00  sram_clock_buffer (4.75, 0.00), with u_partition0's activity
   VSS  a2a_engine       12.084    1.726      2.00  at u_partition0's pins
   VSS  sum              15.565    2.224      3.00  u_partition0: 3.481 inside, 12.084 at its pins
   VSS  a2a_engine      130.601   18.657      3.00  top's own cells, at output2370 (390.72, 65.88)
   IR FAIL: VSS at the top's output2370 (390.72, 65.88) drops 130.601 mV (18.657 %), over 3.0 %

make clock-tree-partition, make clock-tree-engine
-------------------------------------------------

::

   Summary: a2a_partition slow (6_final.odb, extracted parasitics): utilization 60.6%, 773 clock buffers, core_clk skew 35.7 ps, SRAM offsets -63.8 to -50.0 ps, PASS
   Summary: a2a_partition fast (6_final.odb, extracted parasitics): utilization 60.6%, 773 clock buffers, core_clk skew 26.4 ps, SRAM offsets -33.3 to -18.6 ps, PASS
   Summary: a2a_engine slow (9_cts.odb, estimated parasitics): utilization 69.0%, 1346 clock buffers, cfg_clk skew 4.6 ps, core_clk skew 30.5 ps, tck skew 11.2 ps, partition alignment -14.7 to +0.1 ps, PASS
   Summary: a2a_engine fast (9_cts.odb, estimated parasitics): utilization 69.0%, 1346 clock buffers, cfg_clk skew 3.4 ps, core_clk skew 18.5 ps, tck skew 9.2 ps, partition alignment -1.6 to +11.4 ps, PASS

The engine's clock figures are from its clock-tree step (9_cts.odb, estimated
wires), since the top's route is not fit for extraction. Flat timing across
the hierarchy was not run on these layouts for the same reason.

Top grid step: M6 supply shapes
-------------------------------

The top's grid step ends with check_m6_grid (flow/a2a_engine/grid_check.tcl),
which stops the step on an M6 supply shape taller than 640 nm, an M6 strap
off its rows, or a west-edge pin on a strap's tracks. On run E16's grid
database it printed::

   M6 grid check: 314 M6 strap pieces on 194 rows, 2194 west pins, 0 errors

Run by hand on run E13's grid database (5_grid.odb, before the M6 straps),
it fails as it must::

   VDD M6 shape 380405 539248 380459 549208 is taller than 640 nm
   Error: M6 grid check failed with 1660 errors

Run E16's own checks
--------------------

============================  ========  =================================================
Check                         Verdict   Figure
============================  ========  =================================================
clock-tree-engine             PASS      core_clk skew 35.3 ps (SS), 21.3 ps (FF)
flat-timing-slow              FAIL      setup -42.8 ps, spine link 4 into partition 0
flat-timing-fast              PASS      setup +147.6 ps, hold +5.7 ps
cell-share                    FAIL      hold buffers 9.61% of the top's cell area
============================  ========  =================================================

Crossing skew of the 1687 start bits
------------------------------------

make crossing-skew runs the engine bench's tap_random test with a simulation
model of the synchronizer (scripts/crossing_skew/a2a_synchronizer.sv) that
passes its input a core cycle late in the instances that +synchronizer_late
names, once for the start bits' synchronizers and once for the
Test-Logic-Reset indication's. tap_random ends with the usual TAP reset
(five edges with TMS high, one low) begun in Capture-IR, Shift-IR, Pause-IR,
Capture-DR, Shift-DR and Pause-DR, each with start_all high after a passing
run, and expects STATUS 0xD a few hundred cycles later.

On the RTL of commit 9f9950e, where the sequencer masked the start bits with
the separately synchronized indication, the start bits' late case failed in
all six states::

   error: 20163.3 ns, cycle 28240: STATUS after the TAP reset from SHIFT_IR: register 008 reads 00000003, expected 0000000d
   BENCH FAIL: 6 errors in test tap_random

With equal latencies that RTL passed. On commit 675de58 both late cases
passed (46,279 cycles each), and so did the bench's bist, registers, resets
and single tests. On commit 8ab38b7, where the network clears the start bits
at the first tck edge in Test-Logic-Reset again and the sequencer keeps
taking each start bit alone, both late cases pass (46,279 cycles each), and
the RTL of commit 9f9950e still fails with the start bits late (STATUS 0x3
after the TAP reset from all six scan states, BENCH FAIL, 6 errors).

Run E18's own checks
--------------------

============================  ========  =================================================
Check                         Verdict   Figure
============================  ========  =================================================
gatesim (scan, reset, BIST)   PASS      56 chains, 27 outputs known with 1,536 beats
                                        delivered, 96 macros; five bad inputs fail
clock-tree-partition          PASS      core_clk skew 37.8 ps (SS), 27.4 ps (FF)
clock-tree-engine             PASS      core_clk skew 41.5 ps (SS), 28.6 ps (FF),
                                        partitions -17.1 to +6.4 ps (SS)
flat-timing-slow              FAIL      setup -35.0 ps, ingress1_data[223] into parser 1
flat-timing-fast              PASS      setup +139.3 ps, hold +5.7 ps
cell-share                    FAIL      hold buffers 8.32% of the top's cell area
ir-summary                    FAIL      top's east-column cells 4.16% VDD, 3.44% VSS
============================  ========  =================================================

The four-state reset check with +order=core_first (core reset ending before
the TAP is reset) fails on E18's netlist as described in the gate-level
checks' README: ingress credits unknown from 140.7 ns, egress valid and error
from 149.3 ns, no beat delivered.

Run E20's own checks
--------------------

On the layout of commit 2555b63's flow (run E20, the RTL of commit 8ab38b7):

============================  ========  =================================================
Check                         Verdict   Figure
============================  ========  =================================================
gatesim-scan-engine           PASS      56 chains
gatesim-bist                  PASS      96 macros in 8 partitions done and passed
gatesim-reset-x               PASS      27 control outputs known to 1,307.3 ns
gatesim-reset-x-rtl           PASS      27 control outputs known to 1,307.3 ns
equivalence-engine            PASS      10 s, 18,462 registers
clock-tree-engine             PASS      core_clk skew 30.5 ps (SS), 24.2 ps (FF),
                                        partitions -27.3 to -0.6 ps (SS)
flat-timing-slow              PASS      setup +3.2 ps, hold +16.9 ps
flat-timing-fast              PASS      setup +151.8 ps, hold +1.5 ps
cell-share                    FAIL      hold buffers 7.18% of the top's cell area
                                        (18,816 buffers); SLVT 3.0%
ir-summary                    PASS      top's own cells 2.60% VDD at (391.96, 568.89),
                                        2.22% VSS; sums 0.47% VDD, 0.56% VSS
============================  ========  =================================================

The bad inputs of these checks were not run again: their scripts did not
change. The four-state reset check with +order=core_first fails on E20's
netlist as on E18's: ingress credits unknown from 140.7 ns, egress valid and
error from 149.3 ns (24 outputs unknown).

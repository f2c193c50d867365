Runs
====

Every run that decided something, with the stage it reached. Slack is setup
at the slow corner in func mode, with scan flops, clock gates, 5% OCV and the
21 ps uncertainty, on estimated wires up to placement, on global routes at GR
and on extracted wires after detailed routing. Hold is the worst hold slack
of the same report at either corner. Runs G1 to G14 are the partition's
global-route runs of runs/partition_routing.rst; their overflow is the global
router's total in tracks.

===  =========  ========  ====================  =========  ========  =====  ================  ======  ================================  =============================
Run  Level      Commit    Stage reached         WNS (ps)   TNS (ns)  Hold   Overflow          DRC     Area                              Record
===  =========  ========  ====================  =========  ========  =====  ================  ======  ================================  =============================
P1   partition  66a78f9   placement             -482       -512.7    --     none warned (GR)  --      38,709 cells, 62.7%               partition_first_placement.rst
E1   top        fb354c0   placement             -7,543     -260      --     14% of die (GR)   --      39,682 cells + 38,648 rep.        engine_first_placement.rst
E2   top        713314d   placement             -0.14      -0.0001   --     --                --      40,700 cells                      engine_first_placement.rst
P2   partition  c8b4e05   placement             -23.5      -0.066    --     --                --      36,255 cells, 65.3%               partition_retiming.rst
E3   top        90ab494   placement             0          0         --     --                --      40,700 cells + 37,301 rep., 67%   partition_retiming.rst
C1   both       1b22554   placement, CI checks  -23.5 / 0  -0.066    --     --                --      36,255 / 40,712 cells, 65.0%      ci_checks.rst
E4   top        2e11af6   placement             0          0         --     --                --      37,556 rep., SLVT 1.3%            ci_checks.rst
C2   both       f5e8d90   placement, CI checks  -23.5 / 0  -0.066    --     --                --      36,255 / 40,712 cells, SLVT 1.3%  ci_checks.rst
G1   partition  9c6b093+  global route          --         --        --     128,006           --      250 x 125 um                      partition_routing.rst
G7   partition  9c6b093+  global route          -101       --        --     32,759            --      272.16 x 125 um                   partition_routing.rst
G9   partition  9c6b093+  global route          -101       -121.7    +7.9   103               --      280.8 x 125 um                    partition_routing.rst
G12  partition  9c6b093+  global route          -42.8      -31.0     +0.9   218               --      9,800 hold buffers                partition_routing.rst
G13  partition  9c6b093+  global route          -85.7      -1.36     +3.5   334               --      2,691 hold buffers                partition_routing.rst
P3   partition  54d1ad4   GDS                   -6.07      -0.127    -27.0  92 (GR)           0       106,069 instances, 60.6%          partition_routing.rst
E5   top        2c0aa2b+  GDS, route not clean  +4.6       0         -71    526,319 (GR)      3.29 M  609,374 instances, 69%            engine_routing.rst
S1   partition  54d1ad4   whole sign-off        met        0         met    --                --      OPEN: 3 checks fail               partition_routing.rst
S2   partition  11205a5   gatesim, structure    --         --        --     --                --      both pass                         signoff_partition_s1.txt
E6   top        bcd9381   GDS, route not clean  -126       --        -74    4 (GR)            799     685,599 instances, 70%            engine_routing.rst
C3   both       5dfdc77   GDS, CI checks        --         --        --     --                788     6 CI steps fail unlisted          ci_checks.rst
T1   top        5dfdc77+  GDS                   -0.2       --        +5.4   --                0       691,180 instances                 engine_routing.rst
P4   partition  d856463   GDS                   +6.3 (SO)  0         +5.7   --                0       108,800 instances, 61%            partition_routing.rst
E7   top        d856463-  GDS                   +1.4       0         +7.2   --                0       684,069 instances, 69.9%          engine_routing.rst
E8   top        d856463-  GDS                   +0.3       0         +5.2   --                0       682,568 instances                 engine_routing.rst
T2   top        d856463-  GDS                   -2,884     -1,374    +5.1   --                0       685,114 instances                 engine_routing.rst
E9   top        d856463   GDS                   +0.7       0         +1.1   --                0       680,338 instances, 69.9%          engine_routing.rst
S3   partition  f13f719   whole sign-off        +6.3       0         +5.7   --                0       SIGNOFF PASS: 27 checks pass      signoff_partition_s3.txt
S4   top        1a93cad   whole sign-off, part  -15.2      --        --     --                --      slack, crossings, ir miss         signoff_engine_s4_partial.txt
E10  top        257d665+  GDS                   -80.2      -79.9     --     --                0       684,669 instances, 70%            engine_routing.rst
E11  top        257d665+  GDS                   -46.1 (SO) -3.02     -0.9   --                0       689,717 instances, 29,764 hold    engine_routing.rst
T3   top        257d665+  detailed route        -33.9      -7.6      +1.5   --                --      stopped in the routed repair      engine_routing.rst
E13  top        37f11cf   GDS                   -24.0 (FT) -0.137    +5.7   --                0       690,374 instances, 70.0%          engine_routing.rst
S5   top        37f11cf   whole sign-off, part  -11.6 (SO) --        met    --                --      stopped for memory after 18       signoff_engine_s5_partial.txt
T4   top        e57a7ab+  ECO repair rounds     -17.97     -2.43     +3.6   --                0       stopped after round 1, +420 hold  engine_routing.rst
E14  top        e57a7ab+  detailed route        --         --        --     --                4,364   south region, not taken           engine_routing.rst
E15  top        e57a7ab+  final                 -36.1 (SO) --        -7.4   --                0       south region, not taken           engine_routing.rst
S7   top        37f11cf   whole sign-off, part  -11.6 (SO) --        met    --                --      stopped for time after 22         signoff_engine_s7_partial.txt
E16  top        cb49025   GDS                   -42.8 (FT) -0.299    +5.7   --                0       676,770 instances, 70.1%          engine_routing.rst
S9   top        ef732fc   whole sign-off        -10.2 (SO) --        met    --                0       FAIL: 20 pass, drc passes         signoff_engine_s9.txt
E17  top        436e5f7   GDS                   -5.6 (SO)  --        +3.2   --                0       686,995 instances; crossings pass engine_routing.rst
S11  partition  675de58   whole sign-off        +6.3       0         +5.7   --                0       SIGNOFF PASS: 27 checks pass      signoff_partition_s11.txt
E18  top        675de58   GDS                   -27.7 (SO) -14.73    +5.6   --                0       673,426 instances, 70%            engine_routing.rst
S12  top        9486e84   whole sign-off        -27.7 (SO) -14.73    +5.6   --                0       FAIL: 25 pass, levels row stale   signoff_engine_s12.txt
S13  both       f09b620+  function checks       --         --        --     --                --      both pass; partition survivor 110 signoff_s13_function.txt
S14  both       9b40b48   gatesim               --         --        --     --                --      24 of 24 at both levels           signoff_s13_function.txt
E19  top        2555b63-  GDS                   -18.2 (SO) --        -0.8   --                0       674,216 instances, 70%            engine_routing.rst
T5   top        2555b63-  route, trial          -12.6      --        -0.01  --                0       same figures as E19; not kept     engine_routing.rst
E20  top        2555b63   GDS, ECO step         +0.4 (SO)  0         +1.5   --                0       20 flavour swaps on E19           engine_routing.rst
S15  top        dcd86fe   whole sign-off        +0.4 (SO)  0         +1.5   --                0       FAIL: 26 pass; levels, clocks row signoff_engine_s15.txt
S16  partition  81a8183   whole sign-off        +6.3       0         +5.7   --                0       SIGNOFF PASS: 27 checks pass      signoff_partition_s16.txt
S17  top        81a8183+  levels alone          --         --        --     --                --      levels passes after S16           engine_routing.rst
===  =========  ========  ====================  =========  ========  =====  ================  ======  ================================  =============================

A commit with a + means the working tree after that commit, and one with a -
the working tree before it, with part of its changes (E7: without the east
column's VSS straps, the deferred egress hold and the top's scan-enable
repair; E8: without the scan-enable repair; T2: with it on every clock);
P4's and E11's setup is sign-off's (SO), over every mode, and E13's is flat
timing's (FT) at SS with its hold at FF; E10's and T3's are the flow's, and
E10 to T3 are the working tree of the changes that commit 37f11cf holds, and
T4, E14 and E15 trials on commit e57a7ab's flow whose changes were not kept
(T4's slack is against the budgets with their margins, E15's is sign-off's
slack check alone, stopped after func, shift and capture); S5 and S7 are
whole runs of the E13 layout (commit 37f11cf's flow) that did not end; E16 is the layout of commit cb49025's flow (its WNS and TNS flat timing's at SS, its hold flat timing's at FF), and S9 the whole run on it; E17 is the layout of commit 436e5f7's flow, its slack from a partial sign-off run (func setup; capture read -48.8 ps); E18 is that flow on the RTL of commit 675de58, S11 the partition's whole run in the same build (the same figures as S3), and S12 the top's whole run on E18 (func setup, TNS in func; capture read -123.4 ps); S13 the function checks of both levels with the registers test's mixed ECC beats, and S14 sign-off's gatesim on that bench; E19 is the flow of commit 2555b63 without its ECO step on the RTL of commit 8ab38b7 (slack from a partial sign-off run, capture setup and FF hold; func setup met), T5 a trial of E19's route step with the repair's -all_gains, and E20 E19 with the ECO step, its slack from a partial sign-off run over every mode (capture setup, the worst; func +12.2 ps); S15 is the top's whole run on E20 (setup in capture, the worst; func +12.2 ps), S16 the partition's whole run on its GDS as streamed again in this build (the same figures as S3 and S11), and S17 the top's levels check alone after S16; the flow that
the G runs led to was committed as 54d1ad4, and E5's changes to the top's
route steps with its record. S1 is the whole sign-off run of the P3 layout
(runs/signoff.csv); its slack column is sign-off's, over every mode at both
corners.

P1's WNS excludes the scan inputs, which its constraints still timed into the
scan flops' SI pins (-2,429 ps). E1's figure is dominated by the clock-mux
leak; with the leak blocked in a scratch copy of the constraints it read
-288 ps. GR is the congestion estimate of a trial global route.

The pictures in runs/pictures/ were made by the flows' picture script
(flow/*/picture.tcl, through ``make partition-picture`` and ``make
engine-picture``) and scaled with ImageMagick's convert:
a2a_partition_placed.png and a2a_engine_placed.png from the placed layouts of
runs P2 and E6 (a2a_engine_placed_small.png from E3), a2a_partition_routed_small.png
from the routed layout of run P4 (commit d856463, built by CI run C4's
partition-flow step), and a2a_engine_routed_small.png from the routed layout
of run E20 (commit 2555b63), drawn by the top's picture script on final.def.

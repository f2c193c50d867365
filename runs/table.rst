Runs
====

Every run that decided something, with the stage it reached. Slack is setup
at the slow corner in func mode with estimated wires, scan flops, clock gates,
5% OCV and the 21 ps uncertainty. No run has a clock tree or routing yet, so
hold, overflow after detailed routing and DRC are not measured.

=====  =========  =======  =====================  =========  ========  ====  ==================  ===  =================================  ===============================
Run    Level      Commit   Stage reached          WNS (ps)   TNS (ns)  Hold  Overflow            DRC  Area                               Record
=====  =========  =======  =====================  =========  ========  ====  ==================  ===  =================================  ===============================
P1     partition  66a78f9  placement              -482       -512.7    --    none warned (GR)    --   38,709 cells, 62.7%                partition_first_placement.rst
E1     top        fb354c0  placement              -7,543     -260      --    14% of die (GR)     --   39,682 cells + 38,648 rep.         engine_first_placement.rst
E2     top        713314d  placement              -0.14      -0.0001   --    --                  --   40,700 cells                       engine_first_placement.rst
P2     partition  c8b4e05  placement              -23.5      -0.066    --    --                  --   36,255 cells, 65.3%                partition_retiming.rst
E3     top        90ab494  placement              0          0         --    --                  --   40,700 cells + 37,301 rep., 67%     partition_retiming.rst
C1     both       1b22554  placement, CI checks   -23.5 / 0  -0.066    --    --                  --   36,255 / 40,712 cells, 65.0%       ci_checks.rst
E4     top        2e11af6  placement              0          0         --    --                  --   37,556 rep., SLVT 1.3%             ci_checks.rst
C2     both       f5e8d90  placement, CI checks   -23.5 / 0  -0.066    --    --                  --   36,255 / 40,712 cells, SLVT 1.3%   ci_checks.rst
=====  =========  =======  =====================  =========  ========  ====  ==================  ===  =================================  ===============================

P1's WNS excludes the scan inputs, which its constraints still timed into the
scan flops' SI pins (-2,429 ps). E1's figure is dominated by the clock-mux
leak; with the leak blocked in a scratch copy of the constraints it read
-288 ps. GR is the congestion estimate of a trial global route.

The pictures in runs/pictures/ were made by the flows' picture targets
(``make partition-picture`` and ``make engine-picture``) from the placed
layouts of runs P2 and E3, and scaled with ImageMagick's convert.

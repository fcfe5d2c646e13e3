Run 47: both revisions with the short-reset repair
==================================================

Run 47 builds release 1.3 again from RTL, with the front end's hold of a core
reset that spans no hclk edge (commit 2ef6fa8), in a fresh build folder. The
reduced revision now starts from the base's placed database instead of its
final one (commit 07997e9), so the two flows ran side by side after the
base's placement, the base on 8 threads and the reduced revision on 6. Two
faults showed on the way and each got a stage of its own, described below;
the figures are those of the flow at commit f012bb0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Reduced
   * - Synthesis, floorplan, placement
     - 67, 50 and 568 s
     - 16 s from the base's placement (21 cells moved out of the strip)
   * - Tree
     - 272 s
     - 270 s
   * - Global route
     - 3,349 s, 1,058 hold endpoints, ended at -3.38 and -2.21 ns
     - 3,708 s, 1,352 hold endpoints and 62 buffers, ended at -0.73 and -0.05 ns
   * - grt-clock
     - 49 s, one net rerouted, -1.13 and -0.08 ns after it
     - finds no net (run on a copy, see below)
   * - Detailed route
     - 1,192 s, 0 violations, 4,513,874 um
     - 1,611 s, 0 violations, 4,530,439 um
   * - ECO
     - 1,852 s, ended at -0.41 and +0.02 ns
     - 2,574 s, ended at -0.28 and +0.01 ns

A clock net detoured by the repairs
-----------------------------------

The base's global-route stage ended 1.7 ns worse than its first route::

  worst slack max -3.38
  worst slack min -2.21
  delaybuf_86_clk/A                       0.85    3.77   -2.92 (VIOLATED)

delaynet_85_clk is a two-pin tree net between sg13g2_buf_16 cells 467 um
apart. The first route had taken it 2,844 um, and the clock-first step
routed it again on its short way. One of the repairs' incremental routes,
which reroute every net whose cells move, then took it 4,241 um round the
SRAM columns. Its branch arrived about 2 ns late, and hold repair inserted
11 buffers for 1,058 endpoints and stopped on RSZ-0064. Detailed
routing was stopped, and the grt-clock stage (flow/grt_clock_last.tcl,
commit 1976183) was added: every clock net driven by a cell with a load over
the 0.85 ns slew limit is routed again by the clock-first step. It took
delaynet_85_clk past 31 signal nets::

  GRT CLOCK LAST: delaynet_85_clk at delaybuf_86_clk/A, slew 3.77 ns
  GRT CLOCK FIRST: 1 clock nets, 31 signal nets in their way
  worst slack max -1.13
  worst slack min -0.08

The global-route stage now keeps its database as 5_1_grt_repair.odb, from
which grt-clock writes 5_1_grt.odb. In run 47's base that copy was made by
hand from the stage's output, which is the file the stage's rule copies.
The reduced revision had routed before the stage existed. On a copy of its
global-route database the stage found no clock net over the limit (its only
clock pin over it, clkbuf_0_hclk/A at 1.12 ns, is on the hclk port's net,
which the ECO's clock repeaters serve), so its route is the one that the
stage gives. Its later stages were run by hand with mk/reduced.mk's commands
(no stamps), because make would have routed it again for the new stage.

Buffer knots on the ingress age path
------------------------------------

Both revisions ended the ECO stage short of setup at u_ingress.age_q[3]
(-0.41 ns in the base, -0.28 ns in the reduced revision). Its path held a
knot of 35 rebuffer cells in series from _64596_, all within 214 um of
half-perimeter, which took 4.3 ns::

  _64596_/Y (sg13g2_nand3_1)              0.286    6.249
  rebuffer15215/X (sg13g2_buf_2)          0.227    6.476
  ...
  rebuffer15177/X (sg13g2_buf_2)          0.120   10.565
  u_ingress.age_q[3]$_DFFE_PP_/D                  10.805
  slack (VIOLATED)                                -0.412

The trim stage now removes such knots before stepping delay cells (commit
69a0ed5): a run of at least four single-load buffers on a path under the
setup target whose cells lie within 25 um of half-perimeter per buffer. On a
copy of the base's ECO database it removed 35 and 28 cells on the paths to
age_q[3] and age_q[7], both endpoints read +3.0 ns, and the 17 touched nets
routed with no violation. The first version of the step made a repair_design
after the removal. On global-route estimates it buffered a net with four
diodes in each revision (fanout17919, fanout18257), and the first sign-off
of both revisions failed only on slew there, at 1.06 and 1.16 ns against
0.85 at the slow corner (9 pins each). The step makes no electrical repair
since commit f012bb0, and trim, clock and finish ran again in both.

Sign-off
--------

``make signoff-checks`` ran in each revision at 7 threads (2,368 s for the
base, 2,212 s for the reduced revision), after which the views were written
again and make interface-compare passed in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Verdict
     - SIGNOFF FAIL, 27 checks pass
     - SIGNOFF FAIL, 28 checks pass
   * - Setup, slow corner
     - +0.270 ns
     - +0.278 ns
   * - Hold, fast corner
     - +0.024 ns
     - +0.020 ns
   * - Clock-pin slew, typical corner
     - 99.8 ps
     - 108.4 ps
   * - Port skew
     - 0.481 ns
     - 0.447 ns
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - IR drop
     - 0.035%
     - 0.039%
   * - Power on the workload, clock power
     - 60.09 and 23.35 mW
     - 60.12 and 23.26 mW
   * - Cells, wire
     - 58,900 cells, 1.066 mm2, 4,502,232 um
     - 59,237 cells, 1.071 mm2, 4,515,392 um
   * - Own checks
     - scan shift, X check, strict antennas (0 markers) pass; floorplan check fails on utilization, 53.8% against 48 to 52%
     - the same, and pin match passes; utilization 59.3% against 52 to 58%

The goals check failed in both on two items::

  fail pending/clock_power_mw: nothing fails under the pending row gcr:goals:clock_power_mw: remove the row
  fail bench_cycles_per_unit: 74.713 (at most 66) [open: ...]

The throughput goal is pending. Clock power now meets its goal (24.41 mW in
the base, 24.90 in the reduced revision), against 27.59 mW in run 43's base,
so both clock power rows were removed from signoff/pending after the run.
The electrical check, which failed in the first sign-off of this run, passes
in both.

Sign-off again
--------------

With the clock power rows removed (commit ff2024c), ``make signoff-run``
ran again in each revision on the same databases, 5 threads each, the two
side by side. Its lock check passed (2 of 2 items), where the first
sign-off's had found no lock to compare:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Time
   * - Base
     - SIGNOFF OPEN, 28 checks pass, open: goals
     - 2,481 s
   * - Reduced
     - SIGNOFF OPEN, 29 checks pass, open: goals
     - 2,635 s

The goals check is open on the pending throughput goal alone (74.713 cycles
a unit against 66), and every figure that the command records is the first
sign-off's (runs/signoff.csv is unchanged by it).

What was not run
----------------

- make signoff was not run as one command: the stages ran as described,
  and a rebuild from a clean checkout at the release commit has not been
  made.
- The reduced revision's route, ECO and stamps come from the flow before
  the grt-clock stage, as described above.
- The own checks were not run again with the second sign-off, since the
  databases had not changed.

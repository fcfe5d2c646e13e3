Run 31: release 1.2 from a clean build folder
=============================================

Run 31 builds release 1.1 and both CLEAR_ERRORS ECO revisions from a fresh
clone whose build folder started empty, because the machine's cache held no
earlier build. The clone was made at commit f57e02c. The base was built with
``make finish VARIANT=base FLOW_CORES=12``, and then ``make eco-signoff
FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6`` built and checked the
two ECO revisions. The clone moved to 90da7cf before the ECO's first stage
(the round procedures move to flow/functional_eco/procs.tcl), to 86783dd
before the reduced ECO revision's floorplan (the clock stage below) and to
0b65029, which changes only the clock stage's comments, before that stage
ran. The release's own sign-off ran as two targets, ``make signoff-checks
VARIANT=base SIGNOFF_CORES=6`` once gcr-base-eco's checks were done and
``make signoff-reduced REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6`` once the
reduced ECO revision's flow was done, so that no more than about 15 threads
ran at once. That is what ``make signoff`` runs, in another order.

Stage times, from build/stage-times.txt (start in UTC, 25 December):

.. list-table::
   :header-rows: 1

   * - Revision
     - Stage
     - Start
     - Time
   * - base
     - synthesis, floorplan, placement, tree
     - 03:33
     - 42 s, 41 s, 544 s, 153 s
   * - base
     - global route, detailed route, ECO six rounds, finish
     - 03:46
     - 393 s, 769 s, 1,484 s, 209 s
   * - base-eco
     - synthesis, register search, patch
     - 04:35
     - 39 s, 95 s, 3 s
   * - base-eco
     - ECO route, three rounds
     - 04:37
     - 1,310 s
   * - base-eco
     - finish and GDS
     - 04:59
     - 282 s
   * - base-eco
     - sign-off command, 6 threads
     - 05:04
     - 2,245 s
   * - reduced-eco
     - floorplan, tree, global route (GRT-0045, routed again in full)
     - 05:04
     - 20 s, 160 s, 562 s
   * - reduced-eco
     - detailed route, ECO six rounds
     - 05:16
     - 1,185 s, 1,781 s
   * - reduced-eco
     - clock stage, two rounds
     - 06:06
     - 544 s
   * - reduced-eco
     - finish and GDS
     - 06:15
     - 210 s
   * - base
     - sign-off command, 6 threads
     - 05:42
     - 2,072 s
   * - reduced-eco
     - sign-off command, 6 threads, first and second
     - 06:18, 06:53
     - 1,922 s, 1,910 s
   * - reduced
     - floorplan, tree, global route, detailed route
     - 06:20
     - 12 s, 119 s, 302 s, 1,604 s
   * - reduced
     - ECO six rounds, finish
     - 06:54
     - 1,591 s, 179 s
   * - reduced
     - sign-off command, 6 threads
     - 07:24
     - 1,833 s

Both revisions of release 1.1 reproduce run 29 to the figure. The base reads
setup +0.322 ns, hold +0.021 ns, clock-pin slew 99.1 ps, clk port skew
0.361 ns, IR drop 0.041% and 93.1 mW, and the reduced revision +0.542 ns,
+0.022 ns, 99.4 ps, 0.222 ns, 0.043% and 93.3 mW.
gcr-base-eco reproduces run 30's (1,074 cells added, 300 removed, setup
+0.322 ns, hold +0.020 ns), and its floorplan check misses the utilization
band at 52.06% as in run 30.

The reduced ECO revision's clock pin
------------------------------------

The reduced ECO revision came out of its six ECO rounds as in run 30, with
clknet_4_11__leaf_hclk at 153.4 ps on u_ahb_slave.ahb_hrdata[8]. A stage of
its own now runs between the ECO and the finish
(flow/functional_eco/clock_slew.tcl). It extracts the routed database, times
the typical corner in an openroad process of its own with the typical
Liberty alone, and reads the slew at every clock load that is not a buffer or
a diode. Each net with a pin over 140 ps gets a sg13g2_buf_16 halfway along
its routed path to its farthest load, and the loads and diodes beyond that
point move to the buffer's net. The nets are routed again, antennas are
repaired only where a rule is broken, and the fill goes back in. The release's
reduced revision keeps its rules, and its stamps are unchanged.

::

  ECO: 7896 clock pins at the typical corner, worst 267.5 ps at gen_buffer[3].u_page_buffer.u_capture_gate.u_cell/CLK on clknet_leaf_1_clk
  ECO: clknet_leaf_1_clk split at (2454.7, 958.7) um, 751 of 1501 um along the path to u_read_mux.u_clock_gate.u_cell; 3 loads and 0 diodes moved
  ECO: clknet_4_11__leaf_hclk split at (377.8, 1082.0) um, 738 of 1476 um along the path to far_clock_2315957; 1 loads and 1 diodes moved
  ECO: round clock routes 4 nets again
  ECO: 7896 clock pins at the typical corner, worst 115.2 ps at gen_buffer[2].u_page_buffer.u_capture_gate.u_cell/CLK on clknet_leaf_0_clk

The stage also split clknet_leaf_1_clk, whose two clock gates read 267 ps.
The sign-off command judges the 7,446 register clock pins and not the gates'
inputs, so run 30 never showed it.

.. list-table::
   :header-rows: 1

   * - Pin, typical corner (the stage's own timing)
     - Before
     - After
   * - u_ahb_slave.ahb_hrdata[8]/CLK
     - 153.4 ps
     - 55.2 ps
   * - worst register clock pin
     - 153.4 ps
     - 77.0 ps (u_ahb_slave.access_index[4])
   * - u_read_mux.u_clock_gate.u_cell/CLK
     - 266.9 ps
     - 80.1 ps
   * - worst clock load of any kind
     - 267.5 ps
     - 115.2 ps (a capture gate on clknet_leaf_0_clk)

gcr-reduced-eco's first sign-off command (06:18, 1,922 s) gave SIGNOFF FAIL
only on the three pending rows that run 30 had left for this pin:

::

  FAIL  clocks       24 of 27 items passed, 479 s
          fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row gcr-reduced-eco:clocks:slew/func/typ_1p20V_25C: remove the row

The rows were removed (25aa2c7), and the command ran again on the same
databases (06:53, 1,910 s), with the own checks beside it.

The first version of the stage was tried on a copy of the release's routed
base before its ECO, with a target of 85 ps so that four nets were split. It
showed three faults, each fixed before run 31:

* The routed path was built from the ends of the router's short paths, which
  often meet another path part way along it, and from pieces that meet only
  through a pin's metal (a diode's). Segments are now cut at every end on
  them, and the ends inside one pin's box are joined.
* Loads were moved when they were nearer the buffer than the driver, which
  moved none on a net whose route makes a detour. A load now moves when its
  own path on the wire passes the split point.
* repair_antennas at the 10% margin stopped with signal 11 in
  RepairAntennas::setDiodeLoc, in the split's process and again in a fresh
  one, on three nets that the stage had not touched. Diodes now move with the
  loads beyond the split, and repair_antennas runs only when check_antennas
  finds a broken rule. In run 31 it found none, and no net was within 10% of
  a limit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - gcr-base
     - gcr-base-eco
     - gcr-reduced
     - gcr-reduced-eco
   * - Verdict
     - OPEN (throughput)
     - OPEN (throughput)
     - OPEN (throughput)
     - OPEN (throughput)
   * - Setup, slow corner
     - +0.322 ns
     - +0.322 ns
     - +0.542 ns
     - +0.286 ns
   * - Hold, every corner
     - +0.021 ns
     - +0.020 ns
     - +0.022 ns
     - +0.015 ns
   * - Worst data transition, slow corner
     - 0.832 ns
     - 0.832 ns
     - 0.729 ns
     - 0.760 ns
   * - Clock-pin slew, typical corner
     - 99.1 ps
     - 99.1 ps
     - 99.4 ps
     - 77.0 ps
   * - Port skew, clk and hclk, slow corner
     - 0.361, 0.317 ns
     - 0.361, 0.330 ns
     - 0.222, 0.317 ns
     - 0.386, 0.462 ns
   * - IR drop
     - 0.041%
     - 0.041%
     - 0.043%
     - 0.045%
   * - Power on the workload
     - 93.1 mW
     - 93.1 mW
     - 93.3 mW
     - 93.3 mW
   * - Frozen figures (added, removed, resized)
     - none
     - 1,074, 300, 0 against release 1.1's base
     - 274, 58, 424 against the base (logic kept)
     - 610, 58, 432 against base-eco (logic kept)
   * - Own checks
     - pass
     - scan shift, X check and strict deck (0 markers) pass, floorplan check
       fails on utilization (52.06%)
     - pass, pin match 376 kept and 24 south pins, 0 mismatches
     - pass, pin match 376 kept and 24 south pins, 0 mismatches
   * - equiv, rtl, frozen, DRC, LVS
     - pass
     - pass
     - pass
     - pass

The views of all four revisions were written after the run. Each ECO
revision's pin table and LEF equal its release 1.1 counterpart's byte for
byte, and the Liberty models have the same pins and arcs.

Not checked
-----------

* The stage times only the typical corner for its own target. Sign-off's hold
  and port skew after the split are the check that the split did not move
  the hclk tree too far.
* flow/eco.tcl's clock repeater builds its path the way the first version of
  the stage did, so it can stop with no path on a net whose paths meet part
  way along. It has not met such a net in a run, and it stays as released.
* gcr-base-eco's sign-off ran the patched bench as it stood before the stray
  pair step (b6adad0), because the ECO copy was made at the start of the run,
  and read 537 of 540 branches. ``make eco-copy`` ran before gcr-reduced-eco's
  second sign-off, which ran the final bench (539 of 540 branches). The two
  revisions share the patched RTL.
* hclk's port skew in gcr-reduced-eco rose to 0.462 ns against 0.5, from
  0.330 ns in gcr-base-eco. The split delays u_ahb_slave.u_core_reset_sync,
  which sits beyond it on the far-sink buffer. Nothing in the stage holds a
  port register's arrival, so a later split could break the limit.

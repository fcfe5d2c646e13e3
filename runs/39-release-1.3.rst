Run 39: release 1.3 with the functional repairs
===============================================

Run 39 builds both revisions from a fresh clone with an empty build folder
(``make signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6``). The RTL
is release 1.3's clock-gated RTL with five functional repairs: the packer's
spare buffers, the fill position after a delayed OPEN_BLOCK, register accesses
met by a core reset, IDLE transfers after the fabric reset, and the gated
banks that lost live values in a functional scan_en cycle. The tree uses the
builder's own buffers again (run 38's settings), and the clock power goal
stands in signoff/pending.

The run started at commit 12abb1c. Its base reached the end of the ECO stage
at -0.81 ns of setup, so the run was stopped there, the trim stage below was
added (commit 92bb63c), and ``make signoff`` was started again in the same
build folder. Every stage up to the ECO found its inputs unchanged and was
not run again.

Stage times (start in UTC, 26 December):

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Time
   * - synthesis, floorplan
     - 16:30
     - 80 s, 62 s
   * - placement
     - 16:32
     - 591 s
   * - tree
     - 16:42
     - 229 s
   * - global route
     - 16:46
     - 4,542 s
   * - detailed route and fill
     - 18:02
     - 1,331 s
   * - ECO, six rounds
     - 18:24
     - 2,351 s
   * - trim (after the restart)
     - 19:36
     - 408 s
   * - clock stage, finish
     - 19:42
     - 708 s, 348 s
   * - base sign-off and own checks
     - 20:00
     - 2,876 s (sign-off command)

Placement and global route ran beside a CI run and the helpers' simulations.

RTL
---

The five repairs change the netlist in the packers, the pool, the registers
unit and the AHB front end. Synthesis took 80 s. The bench prints 74.713
cycles a unit on the workload (74.978 before the packer's repair), 77.606
alternating, 67.198 random and 6 cycles from grant to first word. The six
repair runs, mutants (29 of 30, 19 of 20) and coverage (1,668 of 1,668 lines,
559 of 559 branches) pass on this RTL, and ``make equiv-gating`` proves it
equal to the repaired ungated reference (7,943 register bits).

Global route
------------

The first global route ended with 12 gcells of overflow, at -1.69 ns of setup
and -2.06 ns of hold on its estimates, with 14,077 hold endpoints (9,644 in
run 38). The clock trunk was routed round the congested channel again: the
net from wire14750 to clkbuf_0_clk read 0.81 pF in the stage's extraction,
against 0.16 pF on the placement estimate, and the nets into delaybuf_81_clk
and the read-footer gate 0.80 and 0.69 pF. Hold repair ran 3,046 s and stopped
at -0.513 ns on a scan input of u_transfer.read_footer[3], whose gated clock
came late on those wires::

  final |       0 |      65 |            0 |    +1.5% |  -0.513 | -33.761 | u_transfer.read_footer[3]$_DFF_P_/SCD
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The antenna repair ran outside the incremental session after GRT-0045, as in
run 38 (166 diodes, 67 jumpers), and the stage ended at -0.19 ns of setup and
-0.51 ns of hold, with slews up to 4.16 ns on the detoured nets. Detailed
routing ended with no violation, with 4,593,673 um of wire.

ECO and the trim stage
----------------------

The ECO rounds, as the flow's log reads each on the extraction of the round
before:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, hold at start (ns)
     - What it did
   * - 1
     - -0.15, -0.38
     - repair_design and setup repair, 346 nets routed again
   * - 2
     - -0.10, -0.39
     - hold repair, 2,267 nets routed again
   * - 3
     - -0.54, +0.01
     - three clock repeaters on the detoured trunk nets (delaynet_80_clk, 3,766 um to delaybuf_81_clk, the root's net14749, 3,834 um to clkbuf_0_clk, and delaynet_27_clk, 2,911 um to the read-footer gate), drivers sized up, 43 nets
   * - 4
     - not read
     - 16 diodes, 11 nets
   * - 5
     - -0.81, +0.03
     - two drivers buffered, no hold buffer, 4 nets
   * - 6
     - not read
     - no diode, no net

The worst setup paths at round 5 were the slot grant inputs into
u_arbiter.grant_hit_q, 16 of 19 endpoints under +0.02 ns. Each carried hold
buffers that global route had called for (two sg13g2_dlygate4sd3_1 of 0.97 ns
each at the slow corner on slot_gnt_die[1]). With the routed clock the same
paths had 0.53 to 0.70 ns of hold slack at the fast corner::

  slot_gnt_die[1] -> hold18990 (dlygate4sd3_1) -> hold17546 -> hold18991 (dlygate4sd3_1) -> u_arbiter.grant_hit_q[8]
  setup -0.815 ns at the slow corner, hold +0.699 ns at the fast corner

No ECO round repairs setup after round 3's clock repeaters, and setup repair
does not remove hold buffers, so the trim stage (flow/hold_trim.tcl) was added
after the ECO. It steps each delay cell on a path under +0.02 ns down the
ladder sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1,
sg13g2_buf_1, one rung at a time, and keeps a rung only while every path
through the cell keeps 50 ps of hold at the fast corner. On a copy of run 39's
ECO database (8 threads) it stepped 11 cells and met all 19 endpoints, the
worst at +0.046 ns, and its 14 nets routed clean.

The trim stage of the run (12 threads) stepped the same 11 cells. The clock
stage then split clknet_4_12_0_hclk, whose access_wdata registers read up to
223.5 ps at the typical corner, at 978 of its 1,956 routed um, and the block
ended at +0.07 ns of setup and +0.03 ns of hold on the flow's extraction.

Sign-off of the base
--------------------

The base's sign-off command (2,876 s, with ``--record``)::

  SIGNOFF FAIL gcr-base (not signed off): 25 passed; failed: slack, clocks; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - slack, setup, slow corner (func and capture)
     - -0.073 ns, slot_gnt_die[1] to u_arbiter.grant_hit_q[8], 4 of 15,691 endpoints, 0.137 ns in all
     - 0
   * - clocks, port skew on clk, slow corner (func and capture)
     - 0.503 ns at u_arbiter.done_fail (3.901 ns against a mean of 3.398), 1 of 392 port registers
     - 0.5 ns
   * - goals, clock_power_mw
     - 28.018 mW (68.8% of 40.696), pending
     - 24.41 mW
   * - goals, bench_cycles_per_unit
     - 74.713, pending
     - 66.0
   * - goals, power_mw
     - 65.405 mW, met
     - 79.16 mW
   * - hold, fast corner
     - +0.030 ns
     - met

Every other check passed: design, size, placement, structure, antenna,
crossings, grid, parasitics, electrical, corners, lvs, equiv, routing,
coverage, power, bench, exceptions, constrained, sdc, macros, rtl, gatesim,
ir, mutants and drc.

The setup miss is the path that the trim stage had met at +0.099 ns. Sign-off
times the port budgets from the mean register arrival that it takes once its
extraction is read, and it chose a reference register at 3.567 ns where the
flow's, taken when the SDC was read before the extraction, sat at 3.423 ns.
The flow's ECO rounds read the SDC the same way. Commit 171ffa2 reads the SDC
again after the extraction in the trim stage and aims at +0.05 ns. On a copy
of run 39's ECO database (4 threads) the same path then started at -0.958 ns,
30 endpoints were under the aim, 13 steps left every one at +0.058 ns or
more, and its 14 nets routed clean. No sign-off has judged that result.

The late port register, u_arbiter.done_fail, sits more than 200 um from its
leaf buffer, so the tree stage gave it a far-sink buffer, which adds 0.29 ns
at the slow corner. Its data input carries four sg13g2_dlygate4sd3_1 from
die_done_fail. Nothing in the flow bounds a port register's arrival yet.

Own checks of the base: make scan-shift passes (9 of 9 chains), make x-check
passes, make antenna-strict passes (0 markers), and make check-final fails on
utilization alone: 54.8% of the L core (cells 1.105 and macros 1.144 mm2 over
4.107 mm2) against 48 to 52%. ``make views VARIANT=base`` wrote the views
(142 s) and ``make interface-compare VARIANT=base`` found the pin table
(27,429 bytes) and the LEF's pin part (69,771 bytes) equal to release
1.2.2's, after its self-test caught a moved pin. These views are of a build
that is not signed off.

Reduced revision
----------------

The reduced revision's flow started beside the base's sign-off from the
base's final database: floorplan 23 s, tree 281 s. Its global route stopped
after 824 s in the setup repair on global-route parasitics::

  [WARNING GRT-0304] Fail to restore routing segments from guides for net net10116. The following pins are not covered: rebuffer20569/A fanout10110/A fanout10111/A fanout10112/A fanout10117/X .
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout10117/X' and net 'net10116' at grid (32400, 743540): found route to 1 pins, expected 4

The repair's rebuffering made a net whose incremental global route missed
four of its pins. Nothing of the reduced revision was routed or signed off
in this run, and the cause inside the router was not read further.

Layout
------

runs/layout-39.png (and runs/layout-39-small.png in the README) is the base's
final layout, drawn by ``make picture RUN=39``.

Not done in this run: the reduced revision, a sign-off of the trim stage's
second version, the power tables and the clock tree report of release 1.3's
RTL.

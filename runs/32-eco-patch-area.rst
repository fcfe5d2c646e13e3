Run 32: a smaller CLEAR_ERRORS patch (release 1.2.2)
=====================================================

Runs 30 and 31 left one item of issue 16 open: gcr-base-eco's floorplan check
read 52.06% of the L core against the 48 to 52% band, since the patch added
1,074 cells and removed 300 (6,215 um2 net) on release 1.1's 51.89%. Run 32
makes the patch smaller and builds both ECO revisions again.

The clone started from a copy of run 31's build folder, so that release 1.1's
eight stages of each revision found their inputs unchanged and ran nothing.
gcr-base-eco's synthesis ran again, because its stamp holds the absolute
paths of the patched RTL files and the clone lies elsewhere. The netlist
differs from run 31's only in the source paths of its ``src`` attributes,
and the register search found the same 128 registers.
``make eco-signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6`` ran
three times. The first two attempts were stopped in the ECO's route stage
(below), and the third ran at commit 11337f5 from the patch on.

The patch
---------

flow/functional_eco/patch.py still copies the changed registers' fan-in
cones from the patched netlist, and joins them at registers, macros and ports
of the same name. Three things are new.

* Joins by proof. Both netlists are simulated on 4,096 random vectors, the
  inputs of every register, macro and port seeded by name, and every
  combinational cell evaluated by its Liberty function. A net of the new cone
  whose values equal those of a net of the routed block, or their
  complement, is proposed for a join. Yosys's SAT solver then proves each
  proposal on a miter of the two cones down to the shared registers, macros
  and ports. Only proved joins are made. A proved join takes the routed
  net, or an inverter from it for a complement, in place of the copy of the
  net's cone. A refused proposal takes the copy one level deeper, where new
  proposals may come, and the plan is made again until nothing new is
  proposed.
* A fanout budget. A join is planned only while the routed net stays within
  the Liberty fanout limit of 8, counting its live loads and every pin that
  the joins planned so far hang on it. The copy follows the plan, and the
  stage fails if a touched net ends over the limit.
* Synthesis buffers behind a copied gate. A buffer that is the only load of
  its input net, which a copied gate drives, and that drives 8 loads or
  fewer, is left out, and the gate's copy takes its loads.

Round 2 of the ECO's route also runs ``repair_timing -recover_power 100``
at the 0.1 ns setup margin on the new cells, and round 3 gives a start
net's new pins to a buffer at their mean when the net nears a slew or
capacitance limit (not needed in the third attempt).

The proofs are seen to refuse. In the third attempt the first pass proposed
253 joins and proved 181, and later passes proposed the deeper nets behind
the refused ones, one at a time at the end. Twice the budget found a net of
the release that the planned joins, with the old cells that they keep alive,
would take over the limit, and the plan was made again without it::

  ECO: proof pass 1: 253 joins proposed, 181 proved
  ECO: proof pass 2: 67 joins proposed, 65 proved
  ECO: proof pass 3: 2 joins proposed, 0 proved
  ...
  ECO: proof pass 7: 1 joins proposed, 0 proved
  ECO: 1 nets of the routed block would pass the fanout limit and take no join
  ECO: proof pass 9: 1 joins proposed, 1 proved
  ECO: 1 nets of the routed block would pass the fanout limit and take no join
  ECO: 128 registers take the new cone, 762 cells added, 241 nets joined, 88 synthesis buffers left out, 258 cells removed, 975 nets to route again

Attempts
--------

1. The first version (aa72c8d) took joins on simulation alone in a trial
   before the run. The sign-off command's equiv, on a trial configuration
   that reads the patched but unrouted database, found 125 of the 128 counter
   bits different from the synthesis. With other random values 45 bits
   differed, each in one vector of 4,096: a carry through many counter bits
   is rare in random states. The proofs were added before the run, and equiv
   passed on the same trial. That version also gave each copied gate of one
   or two loads its family's smallest drive. Round 1's extraction then read
   -1.062 ns along a counter's 30-gate carry chain::

     Startpoint: u_regs.counter[65]$_DFFE_PN0P_
     Endpoint: u_regs.counter[95]$_DFFE_PN0P_
      11.595 v eco_clear_cell_747/Y (sg13g2_nand2_1)
      -1.062   slack (VIOLATED)

   Round 2 sized it up to +0.059 ns. The attempt was stopped there, and the
   copies keep their synthesized drive since (e0ed2c3).
2. The second attempt (e0ed2c3) read +0.32 ns after round 1. Round 3's slew
   report then held 38 new pins on the output of u_regs.counter[160], at
   1.21 ns against 0.85. Every synthesis buffer of a register's fan-out tree
   has the register's values, so each of them had joined the register's own
   output. Round 3 does not size or move a start cell, and the attempt was
   stopped. The fanout budget and round 3's start-net buffer came next
   (11337f5). The buffer was tried on that attempt's round 2 database, where
   it took the 38 pins.
3. The third attempt is the run below.

Results
-------

Stage times of the third attempt, from build/stage-times.txt (start in UTC,
25 December):

.. list-table::
   :header-rows: 1

   * - Revision
     - Stage
     - Start
     - Time
   * - base-eco
     - synthesis, register search (first attempt, kept)
     - 08:51
     - 43 s, 115 s
   * - base-eco
     - patch: nine passes of proofs and fanout budget
     - 10:02
     - 29 s
   * - base-eco
     - ECO route, three rounds
     - 10:02
     - 1,451 s
   * - base-eco
     - finish and GDS
     - 10:26
     - 208 s
   * - base-eco
     - sign-off command, 6 threads
     - 10:30
     - 2,381 s
   * - base-eco
     - scan shift, X check, floorplan check, strict deck
     - 10:30
     - 46 s, 7 s, 11 s, 924 s
   * - reduced-eco
     - floorplan, tree, global route, detailed route
     - 10:30
     - 14 s, 131 s, 519 s, 1,471 s
   * - reduced-eco
     - ECO six rounds, clock stage, finish
     - 11:05
     - 2,540 s, 595 s, 259 s
   * - reduced-eco
     - sign-off command, 6 threads, beside the views of both ECO revisions
     - 12:02
     - 2,194 s
   * - reduced-eco
     - pin match, X check, floorplan check, scan shift, strict deck
     - 12:02
     - 7 s, 9 s, 12 s, 64 s, 940 s

The ECO's rounds on gcr-base-eco, read on the ECO's own extraction at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed again
     - Setup, hold after it
     - Repairs
   * - 1, the patch
     - 975
     - +0.32 ns, +0.02 ns (the release's paths)
     - none
   * - 2, timing
     - 87
     - +0.230 ns at u_regs.counter[95]
     - no setup or hold violation; area recovery resized 37 new cells
   * - 3, drivers, antennas, fill
     - 9
     - +0.30 ns, +0.02 ns
     - two new drivers one size up (eco_clear_cell_155 and 189); no start
       net near a limit; no diode needed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 32
   * - Cells added by the patch, removed, moved, resized (sign-off's frozen)
     - 1,074, 300, 0, 0
     - 762, 258, 0, 0
   * - Nets joined (of them by an inverter), synthesis buffers left out
     - none
     - 241 (73), 88
   * - Nets routed again (sign-off's frozen)
     - 1,803
     - 1,440
   * - Cell area (the floorplan check's cells)
     - 993,656 um2
     - 991,308 um2 (release 1.1: 987,440)
   * - Utilization of the L core, 4,106,665 um2
     - 52.04%, FAIL
     - 51.99%, PASS
   * - Setup, slow corner (sign-off)
     - +0.322 ns, the release's path
     - +0.303 ns, u_regs.counter[66] to u_regs.counter[95]
   * - Hold, every corner (sign-off)
     - +0.020 ns
     - +0.018 ns
   * - Worst data transition, slow corner
     - 0.832 ns
     - 0.832 ns
   * - Clock-pin slew, typical corner
     - 99.1 ps
     - 99.1 ps
   * - Port skew, clk and hclk, slow corner
     - 0.361, 0.330 ns
     - 0.361, 0.338 ns
   * - IR drop, power on the workload
     - 0.041%, 93.1 mW
     - 0.041%, 93.1 mW
   * - Verdict
     - OPEN (throughput); own floorplan check FAIL
     - OPEN (throughput); own checks pass

The floorplan check prints one decimal (52.0%). The figure of 51.99% is the
same sum, cells 991,308 um2 and macros 1,143,637 um2, over the L core as the
check builds it. Run 31's record gave 52.06% for the same database; read this
way it is 52.04%.

The reduced ECO revision
------------------------

The reduced flow started from gcr-base-eco's new final database. Its clock
stage found one net over 140 ps at the typical corner and split it::

  ECO: 7896 clock pins at the typical corner, worst 333.6 ps at u_read_mux.u_clock_gate.u_cell/CLK on clknet_leaf_1_clk
  ECO: clknet_leaf_1_clk split at (2451.4, 981.1) um, 778 of 1556 um along the path to u_read_mux.u_clock_gate.u_cell; 3 loads and 0 diodes moved
  ECO: 7896 clock pins at the typical corner, worst 127.5 ps at gen_stream[2].u_packer.u_crc_gate.u_cell/CLK on clknet_leaf_0_clk

In run 31 it had also split clknet_4_11__leaf_hclk. No hclk leaf was over
the stage's target in run 32, and hclk's port skew is 0.392 ns against 0.462
in run 31.

.. list-table::
   :header-rows: 1

   * - Figure (run 32)
     - gcr-base-eco
     - gcr-reduced-eco
   * - Verdict
     - OPEN (throughput)
     - OPEN (throughput)
   * - Setup, slow corner
     - +0.303 ns
     - +0.490 ns (rec_ready to u_record_queue.rec_data[29])
   * - Hold, every corner
     - +0.018 ns
     - +0.056 ns
   * - Worst data transition, slow corner
     - 0.832 ns
     - 0.675 ns
   * - Clock-pin slew, typical corner
     - 99.1 ps
     - 121.3 ps (u_ahb_slave.access_index[4])
   * - Port skew, clk and hclk, slow corner
     - 0.361, 0.338 ns
     - 0.349, 0.392 ns
   * - IR drop, power on the workload
     - 0.041%, 93.1 mW
     - 0.044%, 93.4 mW
   * - Frozen figures (added, removed, resized)
     - 762, 258, 0 against release 1.1's base
     - 515, 58, 454 against base-eco (logic kept)
   * - Utilization of the L core (own check)
     - 51.99%
     - 57.4%
   * - Own checks
     - scan shift, X check, floorplan check (24 items), strict deck (0
       markers) pass
     - the same, and pin match 376 kept and 24 south pins, 0 mismatches
   * - equiv, rtl, frozen, DRC, LVS
     - pass
     - pass
   * - Bench, mutants, coverage
     - 16 of 16; 29 of 30 and 19 of 20; 1,605 of 1,607 lines, 539 of 540
       branches
     - the same

The views of both ECO revisions were written after the sign-off commands
with ``make views VARIANT=base-eco`` and ``VARIANT=reduced-eco``. Each pin
table and LEF equals its release 1.1 counterpart's byte for byte, and the
Liberty models have the same pins and arcs. The SDC copies differ from the
release's only in the register that carries ``-reference_pin`` for the clk
budgets.

Not checked
-----------

* The joins rest on the SAT proofs inside the patch and on the sign-off
  command's equiv. The trial that found the first version's wrong joins ran
  equiv on a database that was patched but not routed.
* Joins hang new pins on nets of the release, whose drivers no ECO round
  sizes or moves. Round 3's start-net buffer was run on the second attempt's
  database, not on a run that reached sign-off with it, since the third
  attempt did not need it.
* The fanout budget counts a bypassed buffer's loads on its input net as an
  upper bound, and counts the live loads of a joined net before the sweep.
  The stage's final check of every touched net against the limit of 8 passed.
* gcr-base-eco's utilization stands about 520 um2 of cells under the band's
  top. The counters' incrementers are still copied whole, since the patched
  RTL's adders have no equal net in the release.
* base-eco's synthesis stamp holds the absolute paths of the patched RTL
  files. That is why synthesis and the register search ran again in this
  clone; they were left as they are.

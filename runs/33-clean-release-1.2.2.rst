Run 33: release 1.2.2 from an empty build folder
================================================

Run 32 built the ECO revisions of release 1.2.2 on a copy of run 31's build
folder. The machine's cache was empty at the start of run 33, so run 33
built everything again from a fresh clone with an empty build folder:
release 1.1's base, both ECO revisions, the release's own sign-off of both
revisions, and every own check.

The clone was made at b430df4, the commit of release 1.2.2. The base was
built with ``make finish VARIANT=base FLOW_CORES=12``. Before the ECO's
first stage, the clone moved to 7f771ba. That commit changes only the stage
stamps: the stub files are named relative to the checkout, so base-eco's
synthesis stamp no longer holds absolute paths. Then ``make eco-signoff
FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6`` built and checked the
two ECO revisions.

The release's own sign-off ran as two targets:

* ``make signoff-checks VARIANT=base SIGNOFF_CORES=6``, once gcr-base-eco's
  sign-off command was done;
* ``make signoff-reduced REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6``, once the
  reduced ECO revision's flow was done. It started 15 minutes late, because
  the script that waited for that stage looked for the wrong stage name.

This is what ``make signoff`` and ``make eco-signoff`` run, in another order.
CI ran twice beside the run, on b430df4 and on 7f771ba.

Stage times, from build/stage-times.txt (start in UTC, 25 December):

.. list-table::
   :header-rows: 1

   * - Revision
     - Stage
     - Start
     - Time
   * - base
     - synthesis, floorplan, placement, tree
     - 13:19
     - 48 s, 45 s, 563 s, 133 s
   * - base
     - global route, detailed route, ECO six rounds, finish
     - 13:33
     - 344 s, 645 s, 1,419 s, 259 s
   * - base-eco
     - synthesis, register search, patch
     - 14:17
     - 44 s, 119 s, 23 s
   * - base-eco
     - ECO route, three rounds; finish and GDS
     - 14:21
     - 1,337 s, 259 s
   * - base-eco
     - sign-off command, 6 threads
     - 14:47
     - 2,609 s
   * - base-eco
     - X check, floorplan check, scan shift, strict deck
     - 14:47
     - 9 s, 10 s, 57 s, 1,143 s
   * - reduced-eco
     - floorplan, tree, global route, detailed route
     - 14:47
     - 16 s, 164 s, 641 s, 1,423 s
   * - reduced-eco
     - ECO six rounds, clock stage, finish
     - 15:25
     - 2,456 s, 674 s, 396 s
   * - base
     - sign-off command, 6 threads
     - 15:31
     - 2,573 s
   * - base
     - floorplan check, X check, scan shift, strict deck
     - 15:31
     - 13 s, 20 s, 87 s, 1,256 s
   * - reduced-eco
     - sign-off command, 6 threads, beside the reduced flow and CI
     - 16:23
     - 3,332 s
   * - reduced-eco
     - pin match, floorplan check, X check, scan shift, strict deck
     - 16:23
     - 8 s, 15 s, 20 s, 109 s, 1,599 s
   * - reduced
     - floorplan, tree, global route, detailed route
     - 16:32
     - 24 s, 274 s, 642 s, 2,663 s
   * - reduced
     - ECO six rounds, finish
     - 17:32
     - 2,201 s, 266 s
   * - reduced
     - sign-off command, 6 threads; strict deck
     - 18:13
     - 2,041 s; 971 s

Results
-------

In run 33 the patch stage printed the same line as run 32's third attempt::

  ECO: 128 registers take the new cone, 762 cells added, 241 nets joined, 88 synthesis buffers left out, 258 cells removed, 975 nets to route again

The reduced ECO revision's clock stage split the same leaf net as in run 32:

::

  ECO: 7896 clock pins at the typical corner, worst 333.6 ps at u_read_mux.u_clock_gate.u_cell/CLK on clknet_leaf_1_clk
  ECO: clknet_leaf_1_clk split at (2451.4, 981.1) um, 778 of 1556 um along the path to u_read_mux.u_clock_gate.u_cell; 3 loads and 0 diodes moved
  ECO: 7896 clock pins at the typical corner, worst 127.5 ps at gen_stream[2].u_packer.u_crc_gate.u_cell/CLK on clknet_leaf_0_clk

Each sign-off command's figures below are read from its report.json.

.. list-table::
   :header-rows: 1

   * - Figure (run 33)
     - gcr-base
     - gcr-base-eco
     - gcr-reduced-eco
   * - Verdict
     - SIGNOFF OPEN, goals
     - SIGNOFF OPEN, goals
     - SIGNOFF OPEN, goals
   * - Setup, slow corner
     - +0.322 ns
     - +0.303 ns
     - +0.490 ns
   * - Hold, every corner
     - +0.021 ns
     - +0.018 ns
     - +0.056 ns
   * - Clock-pin slew, typical corner
     - 99.1 ps
     - 99.1 ps
     - 121.3 ps
   * - Port skew, clk and hclk, slow corner
     - 0.361, 0.317 ns
     - 0.361, 0.338 ns
     - 0.349, 0.392 ns
   * - Static IR drop, worst rail
     - 0.041%
     - 0.041%
     - 0.044%
   * - Power on the workload
     - 93.1 mW
     - 93.1 mW
     - 93.4 mW
   * - Utilization of the L core (floorplan check)
     - 51.9%
     - 52.0% (51.99%)
     - 57.4%
   * - frozen
     - not in this configuration
     - 0 changes outside the except list of 258
     - logic: 0 changes
   * - Own checks
     - pass; strict deck 0 markers
     - pass; strict deck 0 markers
     - pass; strict deck 0 markers; pin match 376 kept, 24 south, 0 mismatches

The sign-off command's --record wrote runs/signoff.csv for each of the three
configurations, and the file came out equal to the committed one, which
holds run 29's figures for gcr-base and run 32's for the ECO revisions. So
run 33 repeats those runs to the figure, from an empty build folder, at 12
flow threads for the base and base-eco, 8 for the reduced revisions and 6
for each sign-off command.

The stamp change was tried on the build folder of this run. The clone lay
in /var/cache and the project's checkout elsewhere. The hash of
gcr-base-eco's synthesis stage was worked out again in the checkout, from
the recipe that ``make -n eco-synth VARIANT=base-eco`` prints there. It
equals the stamp that the clone wrote (905019c0913a83fb). With b430df4's
rule, the two hashes differ, because the echoed names hold each checkout's
path. Run 32's synthesis ran again for that reason.

The release's reduced revision came later: gcr-reduced gave SIGNOFF OPEN on
the throughput goal alone with run 29's figures (setup +0.542 ns, hold
+0.022 ns, clock-pin slew 99.4 ps, clk port skew 0.222 ns, IR drop 0.043%,
93.3 mW), runs/signoff.csv stayed unchanged, and its own checks passed
(floorplan check 24 of 24, X check, scan shift, strict deck 0 markers, pin
match 376 kept, 24 south, 0 mismatches).

Not done in run 33: ``make views`` and the layout pictures. Both ECO
revisions' views and pictures are run 32's.

Release 1.2.2 notes
-------------------

Release 1.2 adds CTRL[1], CLEAR_ERRORS, which clears the four error counters
(doc/interface.rst, Registers). It is a functional ECO on release 1.1's
databases, made by scripts from the RTL and bench patch in eco/, and
release 1.1 stays buildable exactly as it was released. Release 1.2
(commit d226dc5, run 30) left gcr-reduced-eco failing on one hclk register clock
pin. Release 1.2.1 (commit e5ded58, run 31) added a clock stage
to the reduced ECO revision, which splits that leaf net, and a bench step for
a pair of strays in the cycle of a clear. Its gcr-base-eco missed the
floorplan check's utilization band: 52.04% of the L core against 48 to 52%
(run 31's record gave 52.06%, from rounded areas). Release 1.2.2 (commit b430df4) makes the
patch smaller: nets of the new cones that Yosys's SAT solver proves equal to
a net of the release, or to its complement, join that net instead of being
copied, within the fanout limit of 8, and single-load synthesis buffers
behind a copied gate are left out. The patch falls from 1,074 added and 300
removed cells to 762 and 258.

Run 32 built both ECO revisions again in a clone whose build folder was a
copy of run 31's, so release 1.1's stages found their inputs unchanged and
ran nothing. The first two attempts were stopped in the ECO's route stage
(runs/32-eco-patch-area.rst), and the third ran from the patch on at commit
11337f5, with 12 flow threads for base-eco, 8 for the reduced revision and 6
for each sign-off command.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict (run 32)
     - Open
   * - gcr-base-eco
     - SIGNOFF OPEN
     - the throughput goal
   * - gcr-reduced-eco
     - SIGNOFF OPEN
     - the throughput goal


.. list-table::
   :header-rows: 1

   * - Figure (run 32)
     - gcr-base-eco
     - gcr-reduced-eco
   * - Setup, slow corner
     - +0.303 ns
     - +0.490 ns
   * - Hold, every corner
     - +0.018 ns
     - +0.056 ns
   * - Worst data transition, slow corner
     - 0.832 ns
     - 0.675 ns
   * - Clock-pin slew, typical corner
     - 99.1 ps
     - 121.3 ps
   * - Port skew, clk and hclk, slow corner
     - 0.361 and 0.338 ns
     - 0.349 and 0.392 ns
   * - Static IR drop
     - 0.041%
     - 0.044%
   * - Power on the workload
     - 93.1 mW
     - 93.4 mW
   * - Utilization of the L core (own check)
     - 51.99% (band 48 to 52%)
     - 57.4% (band 52 to 58%)
   * - Cells added, removed, moved, resized against the start
     - 762, 258, 0, 0
     - logic kept against base-eco (515 added, 58 removed, 454 resized by the reduced flow)
   * - equiv, rtl, frozen
     - pass
     - pass
   * - Scan shift, X check, strict antenna deck
     - pass, pass, 0 markers
     - pass, pass, 0 markers; pin match 376 kept, 24 south, 0 mismatches


The reduced ECO revision's clock stage split clknet_leaf_1_clk, whose two
clock gates read 333.6 ps at the typical corner, and the worst clock load then
read 127.5 ps. No hclk leaf was over 140 ps in run 32, so hclk's port skew is
0.392 ns (0.462 in run 31, where the stage split an hclk leaf).

gcr-base-eco's worst setup path is now the ECO's own: u_regs.counter[66] to
u_regs.counter[95], along a counter's carry chain, at +0.303 ns. Round 2's
area recovery on the new cells (repair_timing -recover_power at a 0.1 ns
margin) took it there from +0.32 ns.

Run 33 built release 1.1 and both ECO revisions again, from a fresh clone
with an empty build folder, at b430df4 for the release's stages and 7f771ba
(a change to the stage stamps alone) from the ECO on. gcr-base,
gcr-base-eco and gcr-reduced-eco gave SIGNOFF OPEN on the throughput goal
alone, with run 29's and run 32's figures to the last digit that sign-off
records, and every own check passed (runs/33-clean-release-1.2.2.rst). So
did gcr-reduced, with run 29's figures.

runs/layout-32-base-eco.png is gcr-base-eco's final layout from run 32.
``make views`` for each ECO revision (what ``make eco-views`` runs) wrote its 13
views in run 32. Their pin tables and LEFs equal release 1.1's byte for
byte, and the Liberty models have the same pins and arcs. Each Liberty view
is written in a session with its corner alone, and the fast view's
clock-to-output at the smallest load is below the slow view's: 0.555 against
1.180 ns on gcr-base-eco, 0.521 against 1.136 ns on gcr-reduced-eco.

The patch's bench passes 16 of 16 items, mutants 29 of 30 and 19 of 20 in
control (the release's two survivors), and coverage 1,605 of 1,607 lines and
539 of 540 branches (gcr-base-eco's sign-off in run 32). The branch missed
is the AHB front end's default state, as in the release.

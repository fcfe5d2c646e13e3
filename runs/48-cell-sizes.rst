Run 48: smaller tree buffers and cells, for the final utilization
=================================================================

Run 47 gave both revisions SIGNOFF OPEN, but the floorplan check's
utilization failed in both: 53.8% of the L core in the base against 48 to
52%, and 59.3% in the reduced revision against 52 to 58%, with 1.066 and
1.071 mm2 of cells. For the base's band the cells had to come down to
0.992 mm2, 0.074 mm2 less. Run 48 builds both revisions again from run 47's
placement (the same RTL, synthesis, floorplan and placement, whose stamps
matched), the base on 8 threads and the reduced revision on 6, with three
changes that take area out and two that mend faults met on the way. Its
figures are those of the flow at commit cdc071b.

Where the area was
------------------

Run 47's base held, by cell name and master (scripts read the final
database): 2,176 tree buffers, all sg13g2_buf_16, 0.099 mm2; 3,078 SRAM
antenna diodes, 0.017 mm2, of which 1,954 on SRAM inputs that a tie cell
drives (the BIST, bit-mask and unused port-B pins); 2,258 hold cells, 0.048
mm2, of which about 1,000 came from the global-route stage's hold repair and
1,023 from the tree stage's; and 8,293 buffers from placement's electrical
repair, mostly sg13g2_buf_1 fanout buffers under the kit's fanout limit of
8. The tree and the diodes could be changed at their own stages, and repair
buffers off the critical paths after routing.

The changes
-----------

- Tree buffer sizes (commit 84e9a48, flow/clock_tree_sizes.tcl): each tree
  buffer is sized down from the deepest level up to the smallest size whose
  loads keep 0.15 ns of slew at the slow corner on placement parasitics,
  leaves from sg13g2_buf_4 and inner buffers from sg13g2_buf_8. On run 47's
  placed base, sg13g2_buf_4 on the inner levels as well had put the mean
  register arrival 1.7 ns later and hold at -0.61 ns.
- SRAM inputs that a tie cell drives get no antenna diode (commit 84e9a48),
  since the tie's drain (0.39 um2 for sg13g2_tiehi, 0.30 for sg13g2_tielo in
  the kit's cell layouts) is a protection diode to the kit's deck.
- Cell sizes off the critical paths (commit 0e9a772, flow/cell_sizes.tcl),
  in round 1 of the ECO stage after its setup repair: each cell off clock,
  port and SRAM nets steps down while its output keeps 0.5 ns of setup at
  the slow corner on the extraction, its output net 0.6 ns of slew, and its
  pins 50 ps of hold.

Faults on the way
-----------------

The first build put the sizing in the trim stage. It saved 0.035 mm2 there,
and its reroute of 8,622 nets routed clean, but left 94 antenna violations
for the clock stage, whose one repair left 3::

  Error: clock_slew.tcl, 264 ECO: 3 antenna violations after the clock splits

The sizing moved ahead of the ECO's antenna rounds (commit 0e9a772), and
the clock stage now repairs up to three times.

The reduced revision's ECO stopped in round 5::

  Error: eco.tcl, 15 ECO: round 5 left 1 nets without wires: net18529

net18529 joined hold18530, a hold buffer of the round, to the SCD pin of
u_record_queue.page_valid, 10 by 11 um away, and had no guides after the
incremental global route. Taking its load off and putting it back in an
incremental session of its own gave it none either. A touched net without
guides now gets them over its pins' global-route cells on Metal1 to Metal3
(flow/eco_procs.tcl); with that, round 5 routed clean on a copy of its
input.

In the second build the base ended the ECO stage at -0.37 ns: the rec_ready
input path to u_record_queue.rec_data[29] had round 2's hold cell hold18072
on buffers that round 1 had sized down, at -0.436 ns. The trim stage's
ladder took the cell to sg13g2_dlygate4sd1_1 and the path to -0.005 ns,
where hold stopped it. An endpoint still under zero after the ladder now
gets setup repair by sizing and buffering, and hold repair at 20 ps after it
(commit f3b0936): one cell was sized up and one hold buffer added, and
the path read +0.104 ns.

That build's clock stage then left the record queue's die-gate leaf nets
over the typical-corner target: they run past the SRAM columns, up to 781
um routed, behind the tree stage's sg13g2_buf_4 leaves, and read up to 232.2
ps before the stage and 167.7 ps after its splits (sign-off's limit is 150
ps), and the base ended the stage at -0.01 ns of hold. A net over the target
whose driver is a tree buffer below sg13g2_buf_16 now gets that size back in
place of a split, and round 2 repairs hold at 20 ps on round 1's extraction
(commit cdc071b). In the final build round 1 sized up the drivers of these
nets in both revisions, and round 2 added 10 hold buffers in the base and 4
in the reduced revision.

Stages
------

Stage times of the final build, from build/stage-times.txt (the tree and
route stages ran once; the ECO, trim and clock stages are those of the last
build):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Reduced
   * - Tree
     - 307 s, 2,176 tree buffers to 1,488 sg13g2_buf_4, 672 sg13g2_buf_8 and 16 sg13g2_buf_16 (0.099 to 0.038 mm2), 1,085 hold buffers
     - 299 s, 2,174 to 1,471, 684 and 19 (0.099 to 0.038 mm2), 1,100 hold buffers
   * - Global route
     - 1,720 s, 1,124 SRAM diodes, 971 hold endpoints, ended at -0.98 and -0.32 ns
     - 1,939 s, 1,124 SRAM diodes, 1,301 hold endpoints, ended at -0.57 and -0.23 ns
   * - Detailed route
     - 896 s, 0 violations, 4,460,566 um
     - 1,156 s, 0 violations, 4,499,092 um
   * - ECO
     - 2,759 s; round 1 sized 0.034 mm2 down and routed 8,746 nets again; ended at -0.37 and +0.02 ns
     - 2,919 s; round 1 sized 0.036 mm2 down and routed 9,026 nets again; ended at -0.04 and +0.02 ns
   * - Trim
     - 365 s, the 34-cell knot on the ingress age path removed, one endpoint repaired
     - 414 s, the 34-cell knot removed
   * - Clock
     - 1,900 s; worst register clock pin at the typical corner 139.2 ps; setup +0.00 and hold +0.02 ns at the stage's end
     - 1,771 s; 125.8 ps; +0.24 and +0.02 ns

Sign-off
--------

``make signoff-checks`` ran in each revision at 7 threads, the two side by
side (3,274 s for the base's sign-off command, 3,221 s for the reduced
revision's), with the views and make interface-compare beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Verdict
     - SIGNOFF OPEN, 28 checks pass, open: goals (throughput)
     - SIGNOFF OPEN, 29 checks pass, open: goals (throughput)
   * - Setup, slow corner; hold, fast corner
     - +0.003 ns; +0.020 ns
     - +0.237 ns; +0.021 ns
   * - Clock-pin slew, typical corner
     - 139.1 ps
     - 125.8 ps
   * - Port registers from the mean arrival (clk, slow corner)
     - 0.463 ns
     - 0.346 ns
   * - DRC, LVS; IR drop
     - 0, clean; 0.038%
     - 0, clean; 0.037%
   * - Power on the workload, clock power
     - 49.30 and 13.48 mW
     - 49.23 and 13.28 mW
   * - Cells, wire
     - 0.972 mm2, 4,455,512 um
     - 0.972 mm2, 4,489,243 um
   * - Own checks
     - floorplan check 51.5% (48 to 52%, 24 items pass), scan shift 9 of 9 chains, X check, strict antennas 0 markers: all pass
     - floorplan check 56.6% (52 to 58%), scan shift, X check, strict antennas 0 markers, pin match: all pass

The utilization row left signoff/pending after the run. make
interface-compare passed in both revisions: pin tables and LEF pin parts
equal to release 1.2.2's, and its self-test's pin moved by 0.42 um was
found. The base's setup margin of
+0.003 ns sits on the rec_ready input path after the clock stage's hold
repair.

What was not run
----------------

- The first builds of both revisions, which stopped or failed as described
  above, were not signed off (a sign-off of the second build was stopped
  once the clock stage changed).
- make signoff from a clean checkout was not run: the stages ran in one
  build folder from run 47's placement, whose stamps matched.

Run 30: release 1.2, the CLEAR_ERRORS ECO
=========================================

Run 30 builds the two ECO revisions, gcr-base-eco and gcr-reduced-eco, with
``make eco-signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6`` in a
fresh clone whose build folder is a copy of run 29's. The release's eight
stages found their inputs unchanged and ran nothing, so release 1.1 is the
database that run 29 signed off. The first attempt, at commit be0792f,
stopped in ECO round 2 (see below). The clone was moved to commit f6317c0,
which changes only round 2's hold margin, and the ECO's route stage and
everything after it ran again there. Synthesis, the register search and the
patch kept their stamps. The reduced revision's global route then stopped on
GRT-0045, and the clone was moved to a943717, which routes that revision
through a wrapper of global_route.tcl (below). Its floorplan and tree kept
their stamps. In the release's own reduced revision every stage still finds
its inputs unchanged at a943717. The commit after it adds a report file name
to the wrapper, which run 30 did not run.

Stage times, from build/stage-times.txt (start in UTC, 25 December):

.. list-table::
   :header-rows: 1

   * - Revision
     - Stage
     - Start
     - Time
   * - base (release 1.1)
     - eight stages, inputs unchanged
     - 23:20
     - none
   * - base-eco
     - synthesis, register search, patch
     - 23:20
     - 48 s, 124 s, 6 s
   * - base-eco
     - ECO route, first attempt (stopped in round 2)
     - 23:23
     - 674 s
   * - base-eco
     - ECO route, three rounds
     - 23:47
     - 1,201 s
   * - base-eco
     - finish and GDS
     - 00:07
     - 223 s
   * - base-eco
     - sign-off command, 6 threads
     - 00:11
     - 2,099 s
   * - base-eco
     - scan shift, X check, floorplan check, strict deck
     - 00:11
     - 60 s, 13 s, 12 s, 852 s
   * - reduced-eco
     - floorplan and legalization, tree
     - 00:11
     - 19 s, 155 s
   * - reduced-eco
     - global route, first attempt (GRT-0045)
     - 00:14
     - 352 s
   * - reduced-eco
     - global route with the wrapper
     - 00:28
     - 459 s
   * - reduced-eco
     - detailed route, ECO six rounds, finish and GDS
     - 00:35
     - 1,023 s, 1,703 s, 217 s
   * - reduced-eco
     - sign-off command, 6 threads
     - 01:25
     - 2,178 s
   * - reduced-eco
     - pin match, X check, floorplan check, scan shift, strict deck
     - 01:25
     - 5 s, 8 s, 9 s, 43 s, 747 s

The patch
---------

The ECO starts from the release's final database of the base. Its stages are:

* eco-synth synthesizes the patched RTL with the release's settings.
* eco-registers compares the release's and the patch's elaborations with
  Yosys's equivalence passes, and lists the registers that cannot be proved
  equal. Here these are the 128 bits of CRC_ERRORS, FRAME_ERRORS,
  STRAY_EVENTS and PROGRAM_FAILS, and nothing else.
* eco-patch copies their fan-in cones from the new netlist into the database
  and joins them at registers, macros and ports of the same name. It rewires
  each data input, checks that the clock and reset pins keep the same logic,
  and removes every gate that then drives nothing. The edits are written as a
  Tcl script.
* eco-route makes the edits inside an incremental global route, legalizes
  the new cells with every other cell locked, and routes the touched nets.
  Round 2 repairs setup and hold on the extraction with every start cell
  dont_touch. Round 3 sizes or buffers new drivers over the slew limit, adds
  diodes and fills.
* eco-finish is ORFS's final report and GDS.

.. list-table::
   :header-rows: 1

   * - Patch (run 30)
     - Figure
   * - Changed registers
     - 128 (u_regs.counter bits 32 to 95 and 160 to 223)
   * - Cells of the copied cones
     - 1,074, placed with a largest move of 64.5 um in legalization
   * - Cells removed as dead
     - 300, no diode among them
   * - Nets routed again in round 1
     - 1,258, and none in rounds 2 and 3
   * - Repairs in rounds 2 and 3
     - none needed (no setup or hold violation, no new driver over a limit)
   * - Sign-off's frozen figures
     - cells_added 1,074, cells_removed 300, cells_moved 0, cells_resized 0,
       nets_rerouted 1,803

The gcr-base-eco configuration holds the patch to at most 1,182 added cells
(the cones and a tenth for repairs and diodes), 300 removed, and none moved
or resized.

Development
-----------

Five problems were found on the way, on a copy of the release's build.

1. The first patch gave a cone of 731 cells, and round 1's extraction read
   -0.393 ns from u_ingress.event_crc_error to u_regs.counter[63]. Synthesis
   had turned the counter's update into an adder with the event as carry-in,
   so the event rippled through 50 gates. repair_timing on the new cells
   alone reached -0.014 ns before routing. The patch now keeps the
   incremented counts as wires, so the event only selects. The cone grew to
   1,074 cells.

   ::

     Startpoint: u_ingress.event_crc_error$_DFF_PN0_
     Endpoint: u_regs.counter[63]$_DFFE_PN0P_
       0.477   10.921 ^ eco_clear_cell_540/Y (sg13g2_nor3_2)
                                     -0.393   slack (VIOLATED)

2. repair_design stopped on the first start net that it could not buffer
   (RSZ-3006, a load that is dont_touch), so round 2 leaves it out.
3. With the kept sums, round 1 read -2.05 ns at counter[189], and new cells
   drove up to 1.0 ns of slew. The cell that drives each register's data
   input had been placed at the mean of its pins, up to 300 um from the
   register, because its select inputs come from far off. Round 2's sizing
   brought setup to +0.23 ns, but two such nets stayed at 0.93 and 0.88 ns
   against the 0.85 ns limit, and sg13g2_a22oi has no larger size. These
   cells now start on their registers, and round 3 sizes a new driver over a
   limit or puts a buffer beside it. The same build then read +0.32 ns after
   round 1.
4. Round 2's legalization locked every cell that had existed at the start of
   the round, the resized ones too. The router then met overlaps and stayed
   at 26 violations for three iterations. Only unchanged cells are locked now.
5. set_dont_touch is stored in the database, and round 3 stopped on ODB-0369
   when it buffered a register's input. Round 2 clears the flags before it
   writes the database, which the reduced revision's repairs also need.

In run 30's first attempt, round 2's hold repair with the release's 20 ps
margin reached a start path at +0.020 ns
(gen_stream[3].u_packer.descriptor_windex[2]), and the buffer insertion on
the start register gen_stream[3].u_packer.checkpoint_slot[2] failed with
RSZ-3009. Hold is now repaired without a margin.

A development build of base-eco, whose new cells kept the earlier first
places and whose dont_touch flags were cleared by a one-off script, passed every check of the sign-off command that it ran
(logic, timing, layout and project groups, without DRC, LVS and the bench):
setup +0.324 ns, hold +0.021 ns, equiv and frozen passing.

Reduced revision
----------------

The reduced ECO revision is the reduced flow run from base-eco's final
database. Its global route after timing repair ended with an overflow of one
track in three gcells between the SRAM columns, and repair_antennas stopped:

::

  [WARNING GRT-0115] Global routing finished with congestion.
  [ERROR GRT-0045] Run global_route before repair_antennas.

flow/global_route.tcl belongs to release 1.1, so reduced-eco routes through
flow/functional_eco/reduced_global_route.tcl, which closes the incremental
route, routes the block again in full and repeats the repair when that error
comes. In run 30 it did so once, and the stage ended with 0 antenna
violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - gcr-base (run 29)
     - gcr-base-eco
     - gcr-reduced (run 29)
     - gcr-reduced-eco
   * - Verdict
     - OPEN (throughput)
     - OPEN (throughput)
     - OPEN (throughput)
     - FAIL (clock-pin slew)
   * - Setup, slow corner
     - +0.322 ns
     - +0.322 ns
     - +0.542 ns
     - +0.289 ns
   * - Hold
     - +0.021 ns
     - +0.020 ns
     - +0.022 ns
     - +0.016 ns
   * - Worst data transition, slow corner
     - 0.832 ns
     - 0.832 ns
     - 0.729 ns
     - 0.760 ns
   * - Clock-pin slew, typical corner
     - 99.1 ps
     - 99.1 ps
     - 99.4 ps
     - 153.4 ps
   * - Port skew, clk, slow corner
     - 0.361 ns
     - 0.361 ns
     - 0.222 ns
     - 0.386 ns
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
   * - Utilization of the L core (own check)
     - 51.9%
     - 52.06%, over the 48 to 52% band
     - 57.1%
     - 57.5%
   * - Own checks
     - pass
     - scan shift, X check and strict deck (0 markers) pass, floorplan check
       23 of 24
     - pass
     - pass, pin match 376 kept and 24 south pins, 0 mismatches
   * - equiv, rtl, frozen, DRC, LVS
     - pass
     - pass
     - pass
     - pass

The reduced ECO revision's miss:

::

  fail slew/func/typ_1p20V_25C: 153.4 ps (at most 150),
       u_ahb_slave.ahb_hrdata[8]$_DFF_PN0_/CLK; 1 of 7446 pins over

Its leaf net clknet_4_11__leaf_hclk, driven by clkbuf_4_11__f_hclk at
(458, 1716) um, also drives far_clock_2315957 at (482, 457) um, and carries
1,939 um of wire. The ECO's clock repeater acts only on nets over the 0.85 ns
slow-corner limit, so nothing split this one. The three items stand in
signoff/pending.

One fix was tried on a copy of the reduced revision's routed database and
not kept. A sg13g2_buf_16 beside the leaf's driver took the far loads of
every clock net with loads both near its driver and beyond 1 mm (two hclk
leaves), and one antenna diode then mended the new branch (cumulative Metal3
ratio 367 against 200). Sign-off's clocks check on that database got worse:

::

  fail port_skew/func/slow_1p08V_125C/hclk: 0.54032 ns (at most 0.5),
       u_ahb_slave.u_core_reset_sync.meta_q$_DFF_PN0_/CLK at 1.598, mean 1.058
  fail slew/func/typ_1p20V_25C: 155.66 ps (at most 150),
       u_ahb_slave.access_index[1]$_DFFE_PN0P_/CLK; 2 of 7446 pins over

The split left the far branch's own antenna diode on the near net, so the near
registers still saw the wire to it, and the buffer delayed the far branch,
which holds a port register of hclk. A next attempt should move the far
diodes with their loads and put the repeater along the path, as the release's
ECO does for clock nets over the slew limit, and then check hclk's port skew.

``make eco-views`` wrote the 13 views of each ECO revision. Their pin tables
and LEFs equal release 1.1's byte for byte, and their Liberty models have the
same pins and arcs. The SDC copies differ only in the registers that carry
``-reference_pin``.

Not checked
-----------

* The bench does not make a pair of strays in the cycle of a clear, so the
  counter's step of 2 in that cycle is not exercised (the one missed branch
  of gcr_regs).
* flow/functional_eco/route.tcl repeats procedures of flow/eco.tcl, which
  stays as released so that release 1.1's ECO stage keeps its stamp.

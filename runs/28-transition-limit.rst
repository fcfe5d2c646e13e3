Run 28: the transition limit, and where global route and extraction part
=========================================================================

Run 28 builds commit 4804d60 from a fresh clone in one ``make signoff
FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6``. The commit fixes the
order of the record SRAMs, sets the specification's 0.85 ns transition limit
in every mode, and runs each revision's own checks beside its sign-off
command. We used the run to read the gap between global route and the first
extraction, so the reduced revision was taken out of the run's copy of
mk/signoff.mk once commit 6b3e67d had changed the flow, and the base's
sign-off ran at low priority beside run 29. Its figures are not a release.

Stage times of the base, from build/stage-times.txt:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan
     - 43 s, 45 s
   * - placement
     - 485 s
   * - tree
     - 147 s
   * - global route
     - 323 s
   * - detailed route and fill
     - 839 s
   * - ECO, six rounds
     - 1,359 s
   * - finish and GDS
     - 235 s

The transition limit
--------------------

With the limit at 0.85 ns, the repair after global placement found 1,925 slew
misses and inserted 8,284 buffers in 1,928 nets. Global route ended at
+0.17 ns setup and +0.06 ns hold with these misses left:

.. code-block:: text

   slot_req_addr[17]                       0.85    1.29   -0.44 (VIOLATED)
   clkbuf_leaf_856_clk_regs/A              0.85    1.09   -0.24 (VIOLATED)
   load_slew6691/X                           8     10     -2 (VIOLATED)

* The slot_req_addr outputs are registered in u_arbiter, and each register
  also feeds the record queue and the pool. Placement put the registers and
  their port buffers with those loads, up to 2,033 um from the east pins.
  repair_design never buffers a net that drives a port, which we confirmed on
  this database (a second repair_design left all ten misses). Commit 6b3e67d
  moves every output's port buffer to its pin after global placement.
* The clock net clknet_8_202__leaf_clk_regs runs 410 um over PB3 and PB4 to
  four leaf buffers. Its slew was a global-route figure only. The routed and
  extracted net met the limit, and no clock pin was over it at the first
  extraction.

The ECO then repaired less than in run 26:

.. list-table::
   :header-rows: 1

   * - Round
     - Start (setup / hold, ns)
     - Repairs
   * - 1
     - +0.05 / -0.03
     - 122 resized, 46 buffers, 550 nets routed again
   * - 2
     - +0.21 / -0.04
     - 22 resized, 4 buffers, 28 hold buffers, 106 nets
   * - 3
     - +0.22 / +0.02
     - 3 drivers sized up, 3 buffered, 3 hold buffers, 18 nets
   * - 4 and 5
     -
     - 22 diodes, 19 nets; round 5 found nothing
   * - 6
     - +0.22 / +0.02
     - nothing

Global route against the first extraction
-----------------------------------------

In run 26 global route ended at +0.21 ns with no slew or capacitance miss, and
the first extraction read -2.07 ns with 94 slew, 149 capacitance and 19 fanout
misses. Here the first extraction read +0.05 ns against global route's
+0.17 ns, with 68 slew and 2 fanout misses in its list. The run changed the
transition limit and the record SRAMs' order together, and we did not
separate what each gave.

To find where the two models part, we compared every net of the routed block
with global route's estimate (scripts/rc_compare.py). The flow's own routes
cannot be estimated again from the saved guides (GRT-0008), so the estimate
comes from a fresh global route of the 5_1_grt database with the flow's
settings. A least-squares fit of each net's extracted capacitance and
resistance against its routed length per layer, over the 27,049 nets with
more than 20 um of wire, gave these values per um:

.. code-block:: text

   spef_cap_ff per um by layer over 27049 nets: Metal2 0.1353, Metal3 0.1661, Metal4 0.1606, Metal5 0.2010
   spef_res_ohm per um by layer over 27049 nets: Metal2 2.9968, Metal3 1.9339, Metal4 1.0066, Metal5 0.7248

The platform's values are 0.169, 0.183, 0.166 and 0.086 fF/um. Metal5 is the
only signal layer over the SRAMs, and the long nets between the columns run
on it, so their capacitance was read at less than half. Nets of round 1's
list (C in fF, R in ohm, lengths in um on each layer as global route's guides
and as routed):

.. code-block:: text

   net                                        C grt  C spef   R grt  R spef  length grt / routed by layer (um)
   net8856                                    125.5   488.0     698    2245  M2:29/1 M3:29/147 M4:583/570 M5:439/1597
   capture_data[38]                            65.0   152.6     542     600  M2:43/2 M3:22/14 M4:101/81 M5:619/583
   u_record_queue.alloc_hit[25]                58.3   143.9     521     548  M2:43/11 M3:36/13 M4:22/0 M5:648/627
   buffer_wdata_east[24]                      168.3   275.8    1231     948  M2:94/0 M3:266/0 M4:432/398 M5:648/889
   capture_data[173]                           50.6   130.7     437     582  M2:22/3 M3:22/5 M4:101/34 M5:526/504
   slot_req_addr[23]                          203.7   386.9    1389    1153  M3:110/115 M4:427/441 M5:1478/1424
   net11132                                   110.6   468.0     618    1553  M2:29/21 M3:43/232 M4:569/544 M5:374/1454
   net13296                                   164.5   395.4     962    1150  M2:14/3 M3:50/0 M4:641/588 M5:806/1566

Most of the gap is the Metal5 capacitance (capture_data[38]: 583 um on
Metal5, 65 against 153 fF). A few nets also took a detour in detailed route
(net8856, net11132 and net13296 each have three to four times their guides'
Metal5). Layer assignment and vias agree well enough. Commit 6b3e67d puts the
fitted values in flow/layer_rc.tcl, with the corner scaling as before.

On the routed netlist of this run (5_3_fillcell), with global routing run on
it under each set of values at the slow corner:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup (ns)
     - Slew, capacitance and fanout misses
   * - global route, platform values
     - +0.17
     - 7 (2 of them the extraction's)
   * - global route, fitted values
     - -0.03
     - 59 (32 of them the extraction's)
   * - extraction
     - +0.05
     - 71

The rest of the difference is routing, since detailed routing does not follow
every guide.

The worst setup path
--------------------

The worst path at the slow corner, on the ECO's last extraction, is PB2's
A_DOUT[3] to gen_buffer[2].u_page_buffer.capture_data[3] at +0.215 ns
(scripts/path_places.tcl). The capture register sat at about (1440, 958) um in
the channel east of the west column, 850 um from its pin on PB2's top edge,
behind five wire buffers:

.. code-block:: text

   wire13203/X                                                  sg13g2_buf_4          755.04   1173.69      148
   wire13202/X                                                  sg13g2_buf_4          900.96   1173.69      147
   wire13201/X                                                  sg13g2_buf_4         1042.08   1177.47      169
   wire13200/X                                                  sg13g2_buf_4         1209.12   1177.47      450
   wire13199/X                                                  sg13g2_buf_4         1438.56    958.23      137

Each SRAM output is meant to reach a register at its pin, because the page
buffers read in about 6.6 ns. The placer pulled the register towards the
read mux in the channel. Commit 59cdbae moves each of the 480 registers that
an SRAM output drives alone beside its pin after global placement.

Sign-off and own checks
-----------------------

The base's sign-off failed on one open net, eco_driver_net_0:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 311 s
   FAIL  routing      5 of 6 items passed, 602 s
           fail opens: 1 of 50981 signal nets open: eco_driver_net_0 (eco_driver_buffer_0/X on Metal1 at 2089.142 1233.963 um does not reach _42561_/A2)
   FAIL  lvs          11 of 12 items passed, 934 s
   PASS  electrical   28 of 28 items passed, 323 s
   PASS  slack        63 of 63 items passed, 334 s
   PASS  drc          3 of 3 items passed, 2289 s
   SIGNOFF FAIL gcr-base (not signed off): 24 passed; failed: routing, lvs, parasitics; open: goals; ...

ECO round 3 had buffered that net's driver before global_route
-start_incremental, so the new net had no guides and the router skipped it
without a violation. Commit 091d50f mends drivers inside the incremental
session and stops a round that leaves a net without wires (the check fails on
this run's round 3 database). Every other check passed, electrical among
them with the new limit. The own checks passed: scan shift,
the X check, the floorplan check (23 of 23, utilization 51.9%) and the strict
antenna deck with 0 markers.

Run 10: setup repair at placement
=================================

Run 09 left clk 3.12 ns short at placement, and most of the failing delay was
in the sg13g2_buf_1 fanout trees that repair_design builds over long nets,
not in logic depth. The stock flow sizes and buffers for setup only after the
clock tree. A trial of repair_timing on run 02's placed database, outside the
flow, took clk from -7.65 to -1.15 ns in about five minutes, so the flow now
runs the same repair before legalization (flow/detail_place_pre.tcl).

This run is the RTL of commit e6c8a56 (the run 09 RTL plus the lint-only
cleanup that was not placed before), STREAMS 4, 8 threads, with the shared tie
cells of the flow's placement hooks.

::

  [INFO RSZ-0040] Inserted 17 buffers.
  [INFO RSZ-0051] Resized 53 instances: 53 up, 0 up match, 0 down, 0 VT
  worst slack max -0.12
  tns max -0.30

Slack by clock and corner, read with placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - clk
     - -0.12
     - +2.36
     - -0.72
     - -0.30
   * - hclk
     - +3.11
     - +4.35
     - +0.38
     - +0.13

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - WNS clk (ns)
     - -3.12
     - -0.12
   * - TNS (ns)
     - -154
     - -0.30
   * - Placed instances, macros aside
     - not counted
     - 41,382
   * - Cell area (mm2)
     - 
     - 0.780
   * - Cells and macros over the L core
     - 
     - 55.1%

The three remaining setup endpoints are u_pool.state[4], u_pool.state[5] and
u_pool.page_fill[18], all within 0.12 ns. clk now meets the placement bar
of -0.43 ns at placement and hclk meets its bar of -0.50 ns with margin.

The hold misses are the page buffers' A_DIN pins with ideal clocks, as in
earlier runs. They are left to the clock tree, which clocks every SRAM about
0.5 ns early, and to hold repair after it. Nothing was routed, so the placer's
estimate of 40% overflowed tiles (mostly over the macros and the notch) is
not a routing figure. The floorplan and scan check passed 22 of 22 items on
this database, and its self-test caught all five faults.

.. image:: place-10.png

Cell counts by STREAMS
----------------------

Synthesis of the same RTL at each value of STREAMS, with ABC_AREA = 1. The
ABC buffers are removed by the flow at the floorplan and are not counted.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - Cells
     - ABC buffers
     - Cells without them
     - Flip-flops
     - SRAMs
   * - 3
     - 39,945
     - 9,035
     - 30,910
     - 6,567
     - 8
   * - 4
     - 45,711
     - 10,355
     - 35,356
     - 7,352
     - 9
   * - 5
     - 52,024
     - 11,959
     - 40,065
     - 8,193
     - 10

STREAMS 3 comes nearest the requirements' 31,000 instances but has one SRAM
fewer than the nine that they also require, so STREAMS stays 4. At 4 the count
is 14% over 31,000, and 41,382 instances stand after placement and repair.

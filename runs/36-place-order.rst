Run 36: scan order by place alone
=================================

Run 36 builds commit c62cb92 from a fresh clone with an empty build folder
(``make signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6``). The
scan chains order every flop along the serpentine by place alone, since the
tree stage now balances each gate's registers to the ungated mean arrival. A
first start at commit 7bd4160 stopped in detailed placement on a bracket too
many in flow/scan_stitch.tcl (``extra characters after close-brace``).

Stage times (start in UTC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Time
   * - synthesis, floorplan
     - 23:23
     - 66 s, 46 s
   * - placement
     - 23:25
     - 411 s
   * - tree
     - 23:32
     - 172 s
   * - global route
     - 23:35
     - 3,751 s, stopped on GRT-0045

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 34b
     - Run 36
   * - Scan wire after the tree, half-perimeter
     - 720,162 um
     - 927,535 um
     - 711,143 um
   * - Clock wire after the tree, half-perimeter
     - 187,162 um
     - 332,177 um
     - 333,867 um
   * - Global route wire
     - 5,055,472 um
     - 6,239,174 um
     - 5,839,826 um
   * - Global route overflow after 30 iterations
     - 0 (after 15)
     - 62
     - 13
   * - Worst setup and hold at global route, before repair
     - -0.22 and -0.69 ns
     - -4.37 and -3.89 ns
     - -4.39 and -1.69 ns
   * - Hold endpoints that repair found
     - 576
     - 13,707
     - 9,644

Repair at global route closed both: setup ended at +0.209 ns (84 endpoints
repaired, the last on u_read_mux.prog_data[10]) and hold at +0.040 ns after
2,460 s, with 1.4% more area, short of the 0.06 ns margin::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  Took 2460 seconds: repair_timing ... -hold -verbose

The incremental reroute after the repairs then ended with congestion, and the
antenna repair that follows it refused to run::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  [ERROR GRT-0045] Run global_route before repair_antennas.

So the stage failed, and make signoff stopped there. Release 1.2.1's reduced
ECO revision met the same error and was routed again in full. After this run
flow/global_route.tcl does the same for both revisions: an antenna repair
refused with GRT-0045 closes the incremental route, routes the block in full
and repairs on that. No run has used it on release 1.3's design yet.

The clock detours are smaller but still there. A global route of the tree
database in a session of its own read 0.79 ns on clkbuf_regs_0_clk, whose
trunk net (from delaybuf_81_clk) carries 0.53 pF, 0.74 ns on the root's
wire14518, and 0.78 ns on the leaf clkbuf_leaf_473_clk_regs, against about
0.1 ns each at the tree stage. The worst hold endpoints are now scan inputs
(SCD and SCE), for example gen_buffer[5].u_page_buffer.command_enable's SCD at
-0.345 ns, because shift paths now join registers of different gated
subtrees.

Clock nets on the same global route, routed length from the guides against
half-perimeter (scripts/net_lengths.py with the route's guides) (2,635 clock nets, 434,543 um routed for 334,111 um):

.. list-table::
   :header-rows: 1

   * - Net
     - Routed
     - Half-perimeter
     - Pins between
   * - delaynet_81_clk (register tree trunk)
     - 3,110 um
     - 494 um
     - x 1,170 to 1,243, y 773 to 1,193 um
   * - delaynet_24_clk
     - 2,102 um
     - 575 um
     - x 1,698 to 1,763, y 762 to 1,272 um
   * - clknet_7_97_0_clk_regs
     - 2,167 um
     - 659 um
     - x 1,666 to 1,789, y 739 to 1,276 um
   * - net14517 (clk root)
     - 2,441 um
     - 908 um
     - x 923 to 1,260, y 682 to 1,253 um

Each of the worst runs from corridor A (y 668 to 786 um) to corridor B (y 1,169
to 1,289 um) inside a column's width, so its wire must pass the full channel
or go round a column's end. The builder places trunk buffers without regard to
the columns (CTS_ARGS has -no_obstruction_aware, because in run 16 the
obstruction handling moved gate root buffers 718 um away), and the register
tree's levels fall on both sides of the column. The fix that this points to is
in the tree stage: trunk nets that cross between the corridors must do so in
the channel, with their buffers at the channel's mouths, or the register tree
must be split by corridor below a root in the west leg. Neither was tried.

One trial turned the builder's obstruction handling back on
(-obstruction_aware in CTS_ARGS) on run 36's placed database, with a global
route in a session of its own. It was worse on every count: 6,593,148 um of
wire, 939 gcells of overflow, 845,433 um of routed clock wire, and -5.96 and
-4.78 ns of setup and hold before repair, against 5,839,826 um, 13,
434,543 um, -4.39 and -1.69 ns.

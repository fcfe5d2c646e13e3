Run 16: first full run to GDS
=============================

This run built the frozen RTL (rtl/ as of commit 7adf0b6) from a fresh clone
to GDS with make signoff, on the frozen outline, and then ran the sign-off
command in full and the project's own checks. The flow files are those of
commit bcdeb6c. Synthesis to global route ran on 8 threads, detailed route and
the final stages on 14. Four attempts before it were stopped at global or
detailed route, and each stop led to a flow change:

* The flow's global route stopped on 310 tracks of overflow (GRT-0116), so
  global route now passes its last overflow on.
* The incremental reroute after repair at global route had not ended after 35
  minutes, so repair at global route is skipped and left to the ECO stage.
* The flow's own global route step reroutes again without -allow_congestion
  and stopped there too, so flow/global_route.tcl replaces it.
* Detailed routing held at 342 violations from the twelfth iteration and took
  three minutes for each further one, so it stops after 15, with one round of
  antenna repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 7,269 clk flops in chains of 908 or 909, 107 hclk flops in chain 8
   * - Clock tree and repair
     - mean clk register arrival 3.51 ns, SRAMs 0.34 to 0.73 ns ahead,
       setup +0.008 ns with placement parasitics, 1,141 hold buffers (1,571
       before the chains kept each gate's flops together)
   * - Global route
     - 310 tracks of overflow, 220 of them over the descriptor table; setup
       -5.86 ns, hold -2.41 ns, TNS -880 ns with global-route parasitics
   * - Detailed route
     - 342 violations after 15 iterations (322 shorts and 20 spacing, every
       one over the descriptor table between x 600 and 1400 um); 217 antenna
       violations gave 538 diodes, after which 682 violations and 14 antenna
       nets remained; 4.65 m of wire
   * - ECO
     - not applied: flow/eco.tcl crashed when timing was read straight from
       the extractor (see below)
   * - Final
     - cells 0.928 mm2 and macros 1.144 mm2, 50.4% of the L core of
       4.107 mm2

.. image:: place-16.png

Descriptor table
----------------

The violations are the nets that global route left over the descriptor table.
Only 32 nets cross it upright, between cells north and south of it, but the
router keeps them there rather than take them round its 784 um length.
Detailed routing cannot cross its Metal2 to Metal4 obstruction and leaves them
shorted. A trial that moved the table to the west edge of the die (placement,
tree and the capped route check on 2 threads) made it worse, with 1,843 tracks
of Metal4 overflow over the table, because the west leg carries the upright
traffic between the packers and the register block. The next floorplan should
take the table out of the west column's row, for example directly under the
west record SRAM, where it adds no new wall.

Timing after routing
--------------------

With extracted parasitics the routed database reads -6.86 ns of setup, -2.55
ns of hold and -1,613 ns of TNS. The worst paths end on u_read_mux.prog_data,
whose clock gate's tree arrives about 0.8 ns before the ungated registers
once routed round the SRAM columns (Run 15), with slow fanout buffers on
u_transfer.mux_pad's select.

A trial of the corrected ECO stage on a copy of the routed database (6
threads) took setup to -4.76 ns with 24 failing endpoints and repaired hold
with 1,446 buffers before it reached detailed routing. That trial was not
applied to this run's GDS.

Sign-off
--------

The sign-off command's verdict and every miss are in signoff/pending with its
figure. The own checks on the final database:

::

  SCAN SHIFT PASS   (nine chains, 256 bits each, lengths 908, 909 and 107)
  X CHECK PASS
  utilization 50.4% = (cells 0.928 + macros 1.144 mm2) / L core 4.107 mm2, freeze outline band 48..52%
  floorplan check: 23 passed, 0 failed

Not run or not applied
----------------------

* The ECO stage, so the GDS carries the timing of the routed database above.
* The strict antenna deck result is given in the README if it finished.

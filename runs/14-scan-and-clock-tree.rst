Run 14: scan chains, clock tree and hold repair on the first outline
====================================================================

This run took the committed RTL (commit a24d69c) on the first outline through
scan stitching, the clock tree with its repair, and a capped global route
(make route-check on the CTS database), on 8 threads. It measured the cell
area after the tree and repair, from which the frozen outline is derived.

Scan and placement
------------------

flow/scan_stitch.tcl stitched 7,244 clk flops into chains 0 to 7 of 905 or 906
flops and the 107 hclk flops into chain 8, and the floorplan and scan check
passed all 23 items with --require-chains. Putting every SCE on scan_en and a
scan load on every Q made the placement repair insert 1,403 buffers in 74
nets. The setup repair that follows took the worst placed slack from -3.96 to
+0.023 ns.

Clock tree
----------

The first tree, with CTS_BUF_DISTANCE at 100 um, gave the registers a mean clk
arrival of 3.96 ns. Its SRAM taps were picked among every clk net, and two of
them, for PB0 and PB1, landed on other page buffers' gated capture clocks. The
SRAMs would then have clocked only while those gates were open, so the tap
search now stays on the ungated trunk. With that and CTS_BUF_DISTANCE at 200 um:

::

  SRAM clocks: mean clk register arrival 3.583 ns over 7244 flops
  SRAM clocks: gen_buffer\[0\].u_page_buffer.u_sram.u_macro/A_CLK at 3.193 ns, 0.390 ns ahead of the registers
  SRAM clocks: u_record_queue.u_sram_lba.u_macro/A_CLK at 3.034 ns, 0.550 ns ahead of the registers
  [INFO RSZ-0046] Found 4539 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2010 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree and repair
   * - Setup WNS, slow (ns)
     - +0.023
     - +0.011
   * - Instances
     - 42,680
     - 47,333
   * - Cell area (mm2)
     - 0.789
     - 0.918
   * - Cells and macros over the first L core
     - 55.3%
     - 59.1%

The tree and repair add 0.129 mm2 (16%), most of it the 2,010 hold buffers on
scan shift paths and on SCD pins between leaf clusters. With the macros'
1.144 mm2 the design needs 2.062 mm2, so the L core at 50% is 4.123 mm2. The
outline keeps the first one's proportions and its notch of 40% by 35%, which
gives a die of 2536.80 x 1907.56 um (see Floorplan in the specification).

Global route
------------

.. image:: congestion-14.png

::

  Metal2          177294        100271           56.56%             1 /  3 / 497
  Metal3          371898        210011           56.47%             5 /  1 / 240
  Metal4          446327        150831           33.79%             2 /  4 / 1210
  Metal5          628074        193942           30.88%             5 /  0 / 431
  Total          1623593        655055           40.35%            13 /  8 / 2378
  upright overflow over macros: gen_buffer[5] 19 u_descriptor_table 1499

The overflow fell from 6,120 tracks (Run 12) to 2,378, and the record SRAMs
and PB5 are clear. The descriptor table now carries nearly all the upright
overflow. It is 784 um wide and only 64 um high, so it stands across the
whole west column as a wall to upright wiring between corridor B and the north
band, with the 100 um channel as the only nearby way through. The frozen
outline widens that channel to 180 um and the east lane to 160 um.

The route check read -6.63 ns of setup and -2.15 ns of hold with global-route
parasitics, against +0.011 ns after the tree. It printed no paths, so the
cause was not found in this run. flow/route_check.tcl now prints the worst
paths of both kinds.

Not run
-------

Detailed route, extraction and sign-off. The global route is capped at 10
extra iterations, so its overflow is higher than an uncapped route would
leave.

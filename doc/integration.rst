Trailhead-GCR integration notes
===============================

gcr_top is delivered to the chip as a hardened, flat block on IHP SG13G2. It is
an L-shaped macro of 2536.80 x 1907.56 um with a notch of 1014.72 x 667.65 um
cut from its southeast corner, and the notch holds the program-path ECC
encoder. These notes give what the chip needs to place, connect, supply, time
and test the block. Unless a row says otherwise, every figure comes from the
final database of run 29 (commit b92d8c8, release 1.1, built from a clean
checkout), whose views ``make views`` wrote. Run 22 (release 1.0) gave the
earlier figures.

Views
-----

The views are written by ``make views VARIANT=base`` into
build/gcr/base/views, from the final results of the same work folder. The
target never runs an earlier stage. It stops when the final database is
missing, and it fails unless every view below exists and is not empty. A
second revision is written the same way with ``VARIANT=reduced``, which
changes only the work folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - gcr_top.gds
     - Final layout, SRAMs and standard cells included
   * - gcr_top.lef
     - Abstract with the notch left free (see Outline and abstract)
   * - gcr_top_slow.lib, gcr_top_typ.lib, gcr_top_fast.lib
     - Timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - gcr_top.v
     - Final netlist
   * - gcr_top_slow.spef, gcr_top_typ.spef, gcr_top_fast.spef
     - Parasitics of the final layout at each corner
   * - gcr_top_func.sdc, gcr_top_shift.sdc, gcr_top_capture.sdc
     - Constraints of the three modes
   * - gcr_top_pins.csv
     - Every pin shape: name, edge, layer, x, y, width, height (um)

In the pin table, x and y are the centre of the shape. Supply straps are listed
with the edge ``area``.

The SDC files read nothing outside the views folder. The project's constraints
source a common file and a sign-off helper that places each port budget against
the mean clock arrival at the registers. In the hand-off copies the common file
is written in place, and each helper call is replaced by the register clock
pin that the helper picks on the final database, measured at the slow and fast
corners together. Every input and output delay therefore carries
``-reference_pin`` on one of these registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
   * - clk
     - gen_buffer[1].u_page_buffer.capture_data[56]$_DFF_P_/CLK
   * - hclk
     - u_ahb_slave.access_wdata[27]$_DFFE_PN0P_/CLK

The func copy holds test_mode and scan_en low, as sign-off does in that mode.

Each Liberty model is written in an OpenROAD session that loads only its own
corner, because with several corners loaded the fast model takes the slow
corner's clock-to-output and would hide hold misses at the top. The models are
written from the func constraints with test_mode and scan_en left free, so that
the scan ports keep their arcs, and without ``set_driving_cell``, which
write_timing_model would otherwise add to every arc. The clock tree is
propagated and each model carries the insertion delay of its clock ports as
``min_clock_tree_path`` and ``max_clock_tree_path``. The fast SRAM libraries of
the kit are characterised at -55 C, and the models use them as they are.

The platform provides a single set of extraction rules, with no corner of its
own. As in sign-off, the slow and fast SPEF are the nominal extraction with its
capacitance unit scaled to 1.12 and 0.88 pF, and each Liberty model is written
with its own corner's SPEF.

Outline and abstract
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (um)
   * - Die
     - 2536.80 x 1907.56, origin (0, 0) at the southwest corner
   * - Notch
     - x 1522.08 to 2536.80, y 0 to 667.65
   * - Block core margin
     - 5.0 on every side

ORFS's abstract writer gives a rectangular macro with one obstruction over the
whole die on every occupied layer, the notch included, and it counted
TopMetal2 as occupied only because the floorplan obstructs the notch there. We
post-process its LEF:

* The SIZE stays the bounding rectangle (2536.8 BY 1907.56), since LEF has no
  other outline.
* On Metal1 to Metal5 and TopMetal1 the obstruction is written as two
  rectangles, the west leg (0, 0 to 1522.08, 1907.56) and the east leg above the
  notch (1522.08, 667.65 to 2536.8, 1907.56). The notch has no obstruction on
  any layer.
* TopMetal2 has no obstruction anywhere, because the block has no shape on it.
* The free area is also given as a macro property, ``gcrFreeRegions``, with
  one x0 y0 x1 y1 group per region, so that a script at the chip can read it.

We chose plain rectangles over a POLYGON obstruction because every LEF reader
takes rectangles, and a property over FOREIGN because it leaves the placement
frame as it is. The chip must treat the notch as outside the block. A placer
that only reads SIZE will see the block's rectangle and must be given the
notch as an exception. The target reads the LEF back with the technology LEF
and fails if any obstruction enters the notch. It also fails if an instance, a
supply shape, a fill shape or a pin of the final database lies in the notch.
Signal wires are kept out by the notch obstructions of the layout flow, which
the router takes as hard, and are not checked again here.

Pins
----

Signal pins are 0.3 x 1.0 um and reach 1.0 um into the block from its edge.
Metal2 pins face north or south and Metal3 pins face west or east. Positions
are the pin centres. Buses run in bit order from the first to the last
position given.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west (x = 0.5)
     - ingress_data[0:63]
     - Metal3
     - y 587.16 to 851.76, pitch 4.2
   * - west
     - ingress_last, ingress_ready, ingress_valid
     - Metal3
     - y 855.96, 860.16, 864.36
   * - notch top (y = 668.15)
     - prog_valid, prog_last
     - Metal2
     - x 1592.16, 1596.00
   * - notch top
     - prog_data[0:63]
     - Metal2
     - x 1602.72 to 2365.92, over PB3's A_DOUT pins
   * - notch top
     - prog_footer[0:31]
     - Metal2
     - x 1608.48 to 2360.16, each midway between data bits 2j and 2j+1
   * - east (x = 2536.3)
     - die_busy[0:15]
     - Metal3
     - y 911.40 to 974.40, pitch 4.2
   * - east
     - die_done_fail, die_done_id[0:3], die_done_valid
     - Metal3
     - y 978.60, 982.80 to 995.40, 999.60
   * - east
     - slot_gnt_die[0:3], slot_gnt_valid
     - Metal3
     - y 1003.80 to 1016.40, 1020.60
   * - east
     - slot_req_addr[0:31], slot_req_valid
     - Metal3
     - y 1024.80 to 1155.00, 1159.20
   * - north (y = 1907.06)
     - ahb_haddr[0:9], ahb_hrdata[0:31]
     - Metal2
     - x 357.60 to 395.40, 399.60 to 529.80, pitch 4.2
   * - north
     - ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hsel
     - Metal2
     - x 534.00, 538.20, 542.40, 546.60
   * - north
     - ahb_hsize[0:2], ahb_htrans[0:1]
     - Metal2
     - x 550.80 to 559.20, 563.40 to 567.60
   * - north
     - ahb_hwdata[0:31], ahb_hwrite, irq
     - Metal2
     - x 571.80 to 702.00, 706.20, 710.40
   * - north
     - rec_valid, rec_ready
     - Metal2
     - x 726.24, 730.56
   * - north
     - rec_data[32:63]
     - Metal2
     - x 736.80 to 1434.72, over the west record SRAM
   * - north
     - rec_data[0:31]
     - Metal2
     - x 1569.60 to 2267.52, over the east record SRAM
   * - south (y = 0.5)
     - clk, hclk, hresetn, rst_n, scan_en
     - Metal2
     - x 426.24 to 459.84, pitch 8.4
   * - south
     - scan_in[0:8], scan_out[0:8], test_mode
     - Metal2
     - x 468.24 to 535.44, 543.84 to 611.04, 619.44, pitch 8.4

The prog and rec buses follow the SRAM data pins and have no constant pitch.
The full list is the pin table.

Clocks
------

Both clocks enter on the south edge and are asynchronous to each other. Each
drives one tree. The insertion delay below runs from the clock port to the
register clock pins, taken as the midpoint of early and late arrival with the
SDC's 5% derates, on the parasitics of each corner (run 29,
views-work/clock_latency.csv).
SRAM clock pins are not counted, because they are tapped about 0.5 ns ahead of
the registers on purpose.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
     - Slow min / mean / max (ns)
     - Fast min / mean / max (ns)
   * - clk
     - 8.51 ns (117.5 MHz)
     - 7,339
     - 2.476 / 2.802 / 3.370
     - 1.139 / 1.330 / 1.676
   * - hclk
     - 10 ns
     - 107
     - 1.069 / 1.086 / 1.430
     - 0.458 / 0.467 / 0.657

Port budgets count from the mean arrival, so the chip sees an input or output
delay of the SDC plus the mean insertion delay of its clock at that corner. The
budgets themselves are set out in the Trailhead-GCR specification (Timing
budgets).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - rst_n
     - core (clk), plus the core side of the AHB handshake (hclk)
     - asynchronous
     - through a two-stage synchronizer in each clock domain
   * - hresetn
     - AHB front end (hclk)
     - asynchronous
     - must be released synchronously to hclk, there is no synchronizer inside

rst_n is asynchronous. Its path to the two synchronizers is
bounded to 8.51 ns with no hold check. With test_mode high both synchronizers
are bypassed and rst_n reaches every core reset pin directly, so the tester
holds it still during shift. rst_n must also reset the encoder and the
channel sequencers, as required in the Trailhead-GCR interface note
(Resets). hresetn is timed as an AHB input on hclk, with 4.5 ns of external
delay. The two resets are independent.

Supply
------

The block's supply pins are TopMetal1 straps, 5 um wide, upright, 50 um apart
for each net. VDD and VSS alternate every 25 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres (um)
     - Extent in y (um)
   * - VDD
     - 50
     - x 46.03 to 2496.03
     - 7.34 to 1901.97 in the west leg, 669.29 to 1901.97 east of x = 1522.08
   * - VSS
     - 51
     - x 21.03 to 2521.03
     - 6.93 to 1901.56 in the west leg, 669.29 to 1901.56 east of x = 1522.08

The chip supplies the block from its own TopMetal2 grid, whose horizontal
straps cross the TopMetal1 straps and join them by TopVia2. Nothing of the
block is on TopMetal2, and the abstract leaves that layer open. Below TopMetal1
the block has Metal1 rails and Metal5 straps over the SRAMs, as described in
the Trailhead-GCR specification (Power grid).

The static IR drop allowed is 3% of 1.2 V per rail. In the sign-off of run 29
the block took 0.041% of it (0.492 mV on VSS, 0.471 mV on VDD), with the
supply applied on every TopMetal1 strap at points 150 um apart along it. That
figure holds only if the chip's TopMetal2 grid reaches each strap at least as
often, and the rest of the 3% belongs to the chip grid and the package.

Encoder interface
-----------------

The encoder in the notch takes pages from the prog pins on the notch's top
edge. The channel side (slot and die signals) is on the east edge above the
notch. Every signal is on clk, and the budgets count from the mean clk
arrival.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Edge
     - External delay max / min (ns)
   * - prog_valid, prog_last, prog_data[63:0], prog_footer[31:0]
     - out
     - notch top
     - 3.4 / 0.0
   * - slot_req_valid, slot_req_addr[31:0]
     - out
     - east
     - 4.6 / 0.0
   * - slot_gnt_valid, slot_gnt_die[3:0], die_busy[15:0], die_done_valid,
       die_done_id[3:0], die_done_fail
     - in
     - east
     - 4.6 / 0.0

A page is 512 consecutive cycles of prog_valid, and prog_data, prog_last and
prog_footer are zero while prog_valid is low. The first word of a page follows
its grant by five cycles, or by one cycle after the last word of a running
transfer if that is later, and never by more than six. The protocol is defined in the Trailhead-GCR interface note (Ports and
the program-slot sections). The prog pins lie over the data outputs of the
page buffer PB3, so the encoder's inputs should face them across the notch
edge.

Scan
----

Scan uses scan_en, test_mode, scan_in[8:0] and scan_out[8:0], all on the south
edge. Chains 0 to 7 are on clk and chain 8 on hclk. The SRAMs are in no chain
and keep their contents while scan_en is high. The chains of run 29 are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 1, 3, 4, 6
     - clk
     - 917
   * - 2, 5, 7
     - clk
     - 918
   * - 8
     - hclk
     - 107

scan_in[i] drives the first flop of chain i and the last flop drives
scan_out[i]. The shift mode runs both clocks at 40 ns with 10 ns budgets on
every port, and capture runs at the functional periods with test_mode high and
scan_en low. In every mode the scan ports take a quarter of their clock's
period.

Revisions
---------

The reduced revision gives a strip 243.14 um high along the south edge of the
west leg to the chip. Both revisions come from the same netlist, and the
reduced one differs only in buffers and cell sizes (the [frozen] check keeps
the logic). Both were built in run 29, the reduced one from the base's final
database.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Reduced
   * - DEF origin
     - (0, 0) at the southwest corner
     - the same, the chip coordinates do not change
   * - Die area in DEF
     - 0, 0 to 2536.80, 1907.56
     - 0, 243.14 to 2536.80, 1907.56, the notch's top edge unchanged
   * - Die rectangle
     - 4,839,098 um2
     - 4,222,301 um2
   * - LEF frame
     - the die, SIZE 2536.8 BY 1907.56
     - the die's lower left at (0, 0), SIZE 2536.8 BY 1664.42
   * - Notch in the LEF frame
     - 1522.08, 0 to 2536.80, 667.65
     - 1522.08, 0 to 2536.80, 424.51
   * - West, north, east and notch pins
     - as in Pins
     - exactly the same DEF positions (make pin-match, run 29: 376 kept pins, 0 mismatches)
   * - South pins
     - y = 0.5
     - y = 243.64, same x and order
   * - Utilization of the L core
     - 51.9%
     - 57.1%
   * - Clock tree
     - built by the tree stage
     - built again on the reduced placement
   * - Sign-off (run 29, release 1.1)
     - OPEN on the throughput goal alone; every check passes
     - OPEN on the throughput goal alone; every check passes

The views target anchors the LEF at the die's lower left in both revisions. A
kept pin at (x, y) in the base DEF is at (x, y) in the reduced DEF and at
(x, y - 243.14) in the reduced LEF. The reduced block is therefore placed
243.14 um higher than the base block to put every kept pin in the same place
on the chip, and a south pin then sits 243.14 um above its base position. The
target reads the frame from the pin positions and stops if it cannot tell.

CLEAR_ERRORS ECO (release 1.2)
------------------------------

Release 1.2 adds one register field to release 1.1 and changes nothing else
that the chip sees. It was made as an ECO on release 1.1's final databases.
Release 1.2.2 makes the patch smaller, and run 32 built both ECO revisions
again from release 1.1's databases. Its views are written by
``make eco-views`` in a checkout of commit b430df4, into
build/gcr/base-eco/views and build/gcr/reduced-eco/views.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - CTRL[1] at 0x004
     - reads 0, writes have no effect
     - CLEAR_ERRORS. Writing 1 clears CRC_ERRORS, FRAME_ERRORS, STRAY_EVENTS
       and PROGRAM_FAILS in the core cycle in which the write takes effect.
       Reads 0. An error event in that cycle is counted after the clear
   * - UNITS_IN, PAGES_SENT, RECORDS_OUT
     - cleared by the core reset
     - unchanged, never cleared by CLEAR_ERRORS
   * - Registers of the block
     - 7,446
     - the same registers. The 128 bits of the four error counters take new
       input logic, and no register is added or removed
   * - Ports, pin shapes, pin order, outline, LEF frame and notch
     - as in Pins and Revisions
     - unchanged (sign-off's frozen check on the base: ports, pins,
       pin_order, outline; the reduced revision's pin match against base-eco)
   * - Clock tree
     - built by the tree stage
     - unchanged on the base (frozen clock_tree), built again on the reduced
       placement as in release 1.1. The reduced revision's tree then has one
       sg13g2_buf_16 more (eco_clock_split_0) halfway along
       clknet_leaf_1_clk, which drives the loads beyond it (run 32; run 31
       also split clknet_4_11__leaf_hclk)
   * - Views
     - 13 files of each revision
     - the same 13 files, names, modes and corners. On the base, the pin
       table and the LEF are byte for byte those of release 1.1, and each
       Liberty model has the same pins and the same arcs (timing type, sense
       and related pin). The SDC copies differ only in the register that
       carries ``-reference_pin`` for the clk budgets
       (u_record_queue.succ_known[16] in place of succ_failed[16] on the
       base in run 32, gen_stream[2].u_packer.checkpoint_pointer[0] in place of
       u_pool.page_footer[150] on the reduced revision), which the
       views target picks at the mean clock arrival

The patched cells sit beside u_regs. The chip needs no change of its own
beyond software that uses the new field. On the base, setup at the slow corner
is +0.303 ns, on the ECO's own counter path, hold +0.018 ns and port skew of
clk 0.361 ns (run 32), against +0.322 ns, +0.021 ns and 0.361 ns in release
1.1. The reduced ECO revision reads +0.490 ns, +0.056 ns and 0.349 ns,
and its pin table and LEF equal release 1.1's reduced ones. hclk's port skew
on the reduced revision is 0.392 ns against 0.5 (run 32). In run 31 the
clock stage also split clknet_4_11__leaf_hclk, which delayed the core reset
synchronizer of the AHB front end and took it to 0.462 ns.

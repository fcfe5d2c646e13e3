Run 01: first placement
=======================

This was the first pass of the whole flow from synthesis to detailed
placement, on the first outline (2340 x 1760 um with the 936 x 616 um notch).
gcr_arbiter and gcr_record_queue were not written yet, so synthesis read
throw-away stand-ins for both (STUBS=1). The stand-in record queue holds the
two record SRAMs and a 32-entry group register file, so the macro count and the
register count are close to the plan, but every figure below lacks the real
arbiter and record queue.

.. image:: place-01.png

Cell counts
-----------

Counts are from Yosys with ABC_AREA = 1, without the buffers that ABC inserts
and the flow removes at the floorplan.

.. list-table::
   :header-rows: 1

   * - STREAMS
     - Logic cells
     - Logic area (mm2)
     - Flip-flops
     - ABC buffers
     - Macros (mm2)
   * - 3
     - 24,094
     - 0.408
     - 4,322
     - 6,763
     - 8 (0.995)
   * - 4
     - 29,115
     - 0.487
     - 5,009
     - 8,206
     - 9 (1.145)
   * - 5
     - 34,893
     - 0.572
     - 5,706
     - 9,900
     - 10 (1.294)

At STREAMS 4 the floorplan stage removed 8,211 buffers, and tie-fanout repair
added about 4,600 tie cells for the SRAMs' tied-off test and mask pins. After
repair_design the placed design has 37,537 instances and 0.626 mm2 of cells,
which with the macros fills 50% of the L.

Layout
------

The macros, keep-outs, corridor mouths and pins landed where floorplan.py put
them. The notch has no rows, no cells and no supply shape. The packers and
ingress fill the west 540 um above the strip, the record queue and AHB front
end fill the north channel, and both corridors are full of cells along their
whole length. Global placement did not reach its routability target:

::

  [INFO GPL-0042] Number of overflowed tiles: 31979 (40.33%)
  [INFO GPL-0056] Minimum observed routing congestion: 1.1441
  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The macros and the notch cover about 42% of the rectangle and have no
Metal2 to Metal4 capacity, so most of the overflowed tiles are likely theirs.
No global route was run, so the corridor heights are not judged yet.

Timing
------

::

  worst slack max -9.92
  tns max -6818.39
  worst slack min -0.72

hclk meets with 1.99 ns to spare. clk misses by far more than placement can
recover, and the worst paths are in the RTL:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ns)
   * - gen_stream[*].u_packer.pointer
     - gen_stream[*].u_packer.footer_q, crc
     - 33 to 36
     - -9.92
   * - u_ingress.read_slot
     - u_ingress.event_crc_error, event_unit, s1_good, crc_q
     - 47 to 52
     - -8.52
   * - gen_stream[*].u_packer.pointer
     - u_ingress.age_q, crc_field_q, header_q, ingress_ready
     - 33 to 38
     - -6.86
   * - gen_stream[*].u_packer.close_fire
     - u_pool.page_seq, pred_buffer, page_fill, page_footer
     - 20 to 22
     - -4.91
   * - u_regs.last_page
     - gen_stream[*].u_packer.fill_position, page_seq
     - 31 to 38
     - -4.35
   * - ingress_valid
     - u_ingress.seq_sample
     - 11
     - -0.07

The footer and ingress CRCs come out as serial chains of about 22 xor2 and
xnor2 cells, and the packers' ready reaches back into ingress in the same
cycle. The page buffer reads to their capture registers meet by 0.21 ns with
ideal clocks. Paths in the stand-ins (u_arbiter, u_record_queue, rec_ready) are
left out.

Fixes found
-----------

* scan_replace left every exception that named a replaced flop with an empty
  pin list, and write_sdc turned them into commands that the next stage could
  not read (STA-0562). The floorplan hook now reads the SDC again after
  scan_replace.
* ORFS rebuilt synthesis on its own date check when the RTL changed under the
  run. The make include now calls the do- targets and decides by its stamps.

Not checked
-----------

Global route, clock tree, hold repair, DRC, the power grid with check_power_grid
and IR drop were not run. The scan chains are not stitched, so 10,018 scan pins
float.

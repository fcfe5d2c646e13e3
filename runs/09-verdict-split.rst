Run 09: CRC verdict one cycle later, allocation from a register
===============================================================

This is the last run of the series and the placed state of the RTL as it
stands.

* gcr_ingress compares the final CRC with the header's field in the cycle
  after the last word leaves the front, from crc_q, while that word waits in
  stage 1. event_unit and event_crc_error follow one cycle later. SEQ_NOW and
  THRESHOLD are copied in every cycle that waits for word 1, so the last copy
  is the one on the edge that takes it and ingress_valid is off the enable.
* gcr_arbiter copies the page streams and the age order from the pool with
  page_ready, so the priority matrix comes from local registers.
* gcr_record_queue keeps the entry for the next request in registers. At
  request_fire it sets one used bit and chooses between two searches made from
  registers. The free count chooses between two sums the same way. The first
  version of this missed the entries freed on the same edge, which
  group_available already counted. The new backpressure case caught it (15
  records never left), and the searches now count those entries.

All twelve testbench runs passed at 8.51 ns after that fix, and the Python
tests passed.

::

  worst slack max -3.125
  tns max -154.0
  WNS hclk 2.800368
  worst slack min -0.721

.. list-table::
   :header-rows: 1

   * - Group
     - Run 08 (ns)
     - Run 09 (ns)
   * - request to record queue allocation
     - -2.60
     - -3.12
   * - packer pad step to CRC
     - -0.73
     - -2.16
   * - arbiter request to slot_req_addr
     - -0.19
     - -1.56
   * - record queue page fields
     - met
     - -1.04
   * - ingress CRC verdict and events
     - -1.58
     - met
   * - pool page fields
     - -1.08
     - met
   * - ingress_valid to seq_sample
     - -0.65
     - met

Only four groups fail, with 120 endpoints. The worst path is the end of the
claim loop: eligible to request_fire (8 cells, with a 1.9 ns net), then a
buffer tree of seven sg13g2_buf_1 to the 32 one-hot allocation registers and
used bits of the record queue at the north edge. Moving the used bit onto
request_fire traded the merged req_valid register of run 08 for this fanout.
The next step is to derive the record queue's req_valid from its own
registers (the unmasked request_select and a copy of group_available), so it
is not merged with slot_req_valid, and to allocate from it as in run 08.

The packer path runs from pad_active through the CRC selects, and the
arbiter path shares the winner's buffer tree with the record queue. The packer
path moved from -0.73 to -2.16 ns without a change to the packer, so placement
noise is of the same size as the remaining violations.

Hold is -0.72 ns at the slow corner and -0.30 ns at the fast corner, on the
page buffers' A_DIN pins with ideal clocks and without the SRAM clock advance
or hold repair, as in run 01.

Not checked: global route, clock tree, hold repair, DRC and IR drop. No layout
picture was saved, because save_image failed without a display.

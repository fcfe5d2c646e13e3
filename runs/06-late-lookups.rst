Run 06: lookups moved behind registers
======================================

* gcr_packer restarts the CRC when a word fills the page and keeps the full
  page's CRC in held_crc, which becomes the footer of a split close. The word
  step no longer chooses its seed from page_full.
* gcr_ingress keeps the word-0 flag of stage 2 in a register (s2_first).
* gcr_record_queue writes a predecessor's successor outcome one cycle after the
  entry's own, and counts an allocation in free_count one cycle late from
  req_valid. group_available is unchanged cycle for cycle.
* gcr_arbiter applies group_available at the end of the claim loop instead of
  on every page.
* gcr_transfer looks up only the empty flag of the page at the start and takes
  the fill a cycle later. The last read comes from a register.

All twelve testbench runs passed at 8.51 ns, with the figures of run 05.

::

  worst slack max -4.571
  tns max -548.9
  WNS hclk 3.047543

.. list-table::
   :header-rows: 1

   * - Group
     - Run 05 (ns)
     - Run 06 (ns)
   * - arbiter claim loop
     - -4.73
     - -4.57
   * - ingress internal (stall chain to age_q)
     - -2.35
     - -3.03
   * - packer internal
     - -1.99
     - -1.43
   * - grant to page buffer command registers
     - -0.67
     - -1.35
   * - die_done_id to its one-hot register
     - met
     - -0.82
   * - record queue outcomes
     - -1.04
     - met

The ingress path runs from skid_valid through the stall chain to pop, and
pop enabled age_q and crc_field_q through five levels of buffers. The grant
path to the page buffers has only eight logic cells, but three nets reach
across the outline to the macros at 1.3 to 2.4 ns each. The one-hot decode of
die_done_id put 16 loads on each pin.

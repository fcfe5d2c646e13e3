Run 05: ingress skid entry and late close bookkeeping
=====================================================

* gcr_ingress got a skid entry behind the output stage. Stage 2 moves on while
  the skid entry is empty, so the packers' ready now stops at the output stage
  and the skid entry. unit_lba and unit_stamp are taken when word 0 leaves
  stage 2, as before.
* gcr_packer advances the page sequence number, the fill position and the bind
  queue from close_fire, one cycle after the close. An OPEN_BLOCK write reaches
  the fill position one cycle late too, so that it keeps its order with a
  close. A page that has just closed has its pointer below the last fit, so the
  late superblock_last cannot start a pad.
* gcr_packer loads write_data, write_buffer, write_addr and descriptor_windex
  every cycle. write_valid and descriptor_write qualify them.
* gcr_arbiter copies page_ready and a one-hot of each page's die into its own
  registers, so the claim loop starts from local registers. The grant_select
  output is qualified by the grant, so the transfer engine starts word 0
  without grant_fire in the select path.
* gcr_record_queue takes one-hot selects for the request and the grant.

All twelve testbench runs passed at 8.51 ns. cycles_per_unit moved from 84.418
to 84.639 and alternating_cycles_per_unit from 93.081 to 93.206. The longest
grant-to-data latency stayed at 6 cycles.

::

  worst slack max -4.731
  tns max -635.2
  WNS hclk 3.039621

.. list-table::
   :header-rows: 1

   * - Group
     - Run 04 (ns)
     - Run 05 (ns)
   * - arbiter claim loop
     - -3.91
     - -4.73
   * - ingress internal
     - -3.79 (from packer ready)
     - -2.35
   * - packer internal
     - -7.61
     - -1.99
   * - arbiter to free_count
     - -2.24
     - -1.93
   * - grant to transfer
     - -1.56
     - -1.35
   * - record queue outcomes
     - -3.33
     - -1.04

The claim loop is now the worst path. Its logic is 14 cells, but three of its
nets cost 1.5 to 1.7 ns each: busy_q from the east pin registers, the blocked
die, and the winner's fanout to the claim table. Placement is not timing
driven, and the loop's registers are not kept together.

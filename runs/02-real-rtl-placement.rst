Run 02: placement of the complete RTL
=====================================

This was the first placement with the written arbiter and record queue and
with the CRC-32 step as an XOR matrix. Flow settings were those of run 01.
Timing was read from the placed database with OpenSTA at the slow corner, with
placement parasitics, ideal clocks, 5% OCV and the setup uncertainty.

::

  worst slack max -7.885
  tns max -9587.7
  WNS hclk 2.254569

The CRC matrix worked. The footer and ingress CRCs now map to trees about six
XOR cells deep, and no path through the ingress CRC fails any more. What is left
is logic depth between units and the buffer trees that repair_design builds at
placement. Every net with more than eight loads gets a tree of sg13g2_buf_1
cells, and over the distances of this outline each level costs 0.4 to 1.2 ns.
A typical failing path has 12 to 15 logic cells and 10 buffers.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Slack (ns)
   * - gen_stream[*].u_packer.pointer
     - same packer: crc, footer_q, checkpoint_crc, held_crc, queue_buffer
     - 282
     - -7.89
   * - u_arbiter.busy_q
     - u_arbiter: claim_buffer, slot_req_addr, claimed, granted
     - 107
     - -7.50
   * - u_regs.last_page
     - gen_stream[*].u_packer (through the packers' ready)
     - 647
     - -6.67
   * - u_arbiter.grant_die
     - page buffer command registers, u_transfer, u_pool.state
     - 126
     - -6.55
   * - gen_stream[*].u_packer.close_fire, close_buffer
     - u_pool page fields and state
     - 395
     - -6.39
   * - u_arbiter.grant_die, done_die, busy_q
     - u_record_queue hold register, used, free_count
     - 78
     - -5.94
   * - u_regs.last_page
     - u_ingress (packer ready through the ingress stages)
     - 394
     - -5.45
   * - u_record_queue.req_buffer, retire_entry
     - u_record_queue table and die table
     - 1304
     - -5.15
   * - rec_ready
     - u_record_queue.rec_data
     - 70
     - -1.96

The causes, by group:

* The packers' ready was a function of the pointer, the superblock position
  against PAGES_PER_BLOCK and the flush state, and it reached back through all
  four ingress stages to the port skid buffer in the same cycle.
* The packers asked the pool for buffers combinationally and took the grant in
  the same cycle, a round trip between units.
* The arbiter looked up the claim table with a 16-way multiplexer by the
  grant's and done's die, and chose the page in three steps (oldest per
  stream, stream by round robin, lowest buffer).
* Closes, binds and requests reached the pool's page fields through decoders of
  encoded buffer numbers with fanouts of several hundred.
* The record queue decoded 32 entries behind 6-way and 16-way multiplexers in
  one cycle.
* rec_ready drove the output register's enable through the skid logic.

Run 03 takes the fixes. hclk meets with 2.25 ns to spare. The placer overflow
stayed at 40% of tiles, as in run 01.

Not checked: global route, clock tree, hold repair, DRC and IR drop.

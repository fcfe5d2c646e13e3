Run 03: registered ready, grant and requests
============================================

Run 02 showed same-cycle feedback between units on every worst path. This run
put registers on those handshakes where the interface leaves the latency free.

* gcr_packer computes ready, alloc_request and superblock_last from its next
  state into registers. The request goes up at pointer 510, because the grant
  now comes a cycle after it.
* gcr_pool grants from a register and keeps a stream with a visible grant out
  of that cycle's decision. Closes and binds are registered in the pool before
  they are decoded.
* gcr_arbiter decodes slot_gnt_die and die_done_id one-hot into registers beside
  the pins, and chooses the page in one step from a priority matrix beats[i][j]
  built from registers (round-robin order from the pointer, then the page
  sequence). The single-cycle claim loop stays.
* gcr_transfer reads word 0 with a one-hot grant_select, uses read_index as the
  buffer address (it is zero whenever no page runs), reports send_start a cycle
  late and loads the footer in the cycle after the start.
* gcr_record_queue registers the grant before its hold register, the page
  fields one cycle after the request, and the record count of a retiring entry.
  rec_ready now only chooses between holding the output register and loading
  a record that is prepared from registers.

With this RTL the testbench passed eleven of the twelve runs at 8.51 ns.
fabric_reset failed with "the IRQ_ENABLE write finished before hresetn
asserted" and passed at 8.50, 8.52 and 8.53 ns. The case times its fabric
reset from the response time of an earlier write, which depends on the phase
between clk and hclk, and no unit on that path had changed. It passes with the
RTL of runs 04 to 06.

::

  worst slack max -7.119
  tns max -3759.3
  WNS hclk 2.861131

.. list-table::
   :header-rows: 1

   * - Group
     - Run 02 (ns)
     - Run 03 (ns)
   * - packer pointer to CRC registers
     - -7.89
     - -5.77
   * - arbiter claim loop
     - -7.50
     - -4.10
   * - grant to page buffers and transfer
     - -6.55
     - -1.62
   * - packer close to pool page fields
     - -6.39
     - -5.46 (now inside u_pool)
   * - record queue table
     - -5.15
     - -4.31
   * - rec_ready to rec_data
     - -1.96
     - met
   * - ingress verdict strobes to packers
     - not seen
     - -7.12

The worst path moved to the verdict: u_ingress.verdict_class to a packer's
ready register, 28 cells of which 12 are buffers. The class compare, the verdict
logic and the next-state logic of the packer all follow the ingress output
register. The reset tree also showed up, as recovery paths from
u_core_reset_sync.sync_q and from rst_n at -1.25 and -1.19 ns.

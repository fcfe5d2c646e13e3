Run 08: waiting pages instead of a claim-buffer table
=====================================================

* gcr_arbiter no longer stores the buffer of each claim by die. A page that
  was requested is marked waiting (claim_wait), and a grant finds its page as
  the waiting page whose copied die matches the grant. The end of the claim
  loop loses the buffer encoder and 48 enables.
* gcr_packer tests the exact fill before the split close in the verdict
  branch. page_fills excludes page_full and a crossed unit, so page_done no
  longer waits for page_full.
* gcr_ingress keeps skid_empty as a register of its own beside skid_valid,
  so the 64 data selects of the output stage are off the stall logic.
* gcr_record_queue loads its report registers every cycle and looks up the
  failed page's address a cycle later. event_program_fail now comes two
  cycles after done_fire.

All twelve testbench runs passed at 8.51 ns, with the figures of run 05.

::

  worst slack max -2.599
  tns max -89.8
  WNS hclk 1.997265

.. list-table::
   :header-rows: 1

   * - Group
     - Run 07 (ns)
     - Run 08 (ns)
   * - arbiter claim loop
     - -2.95
     - -0.19
   * - request to record queue allocation
     - -2.78
     - -2.60
   * - ingress CRC verdict and events
     - -2.50
     - -1.58
   * - pool page fields
     - -0.47
     - -1.08
   * - pool sequence numbers to slot_req_addr
     - met
     - -0.74
   * - packer internal
     - -2.41
     - -0.73
   * - ingress_valid to seq_sample, threshold_sample
     - met
     - -0.65
   * - grant to page buffer command registers
     - -1.12
     - met

The record queue's req_valid and the arbiter's slot_req_valid are the same
register after synthesis, because both load request_fire. That register sits
at the east edge, and the record queue's allocation search and free count
ran from it. The ingress CRC was still compared with the header's field in the
cycle of the last word. The sampling of SEQ_NOW and THRESHOLD at word 1 put
128 enables behind ingress_valid, against the rule of a gate or two after a
port.

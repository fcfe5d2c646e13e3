Run 07: one register per die for the claim loop
===============================================

* gcr_arbiter registers die_busy ORed with the next claims as die_blocked, one
  gate from the pin. The claim loop starts from that register alone, and the
  separate die_busy register is gone. die_done is decoded after its pin
  register again, because the one-hot decode in front of it put 16 loads on
  each pin and failed by 0.82 ns.
* gcr_ingress loads age_q and crc_field_q whenever word 1 waits at the front,
  and s1_data whenever stage 1 is free. Neither is read before word 1 has
  left, so the stall logic is off their enables.
* gcr_packer keeps pointer == 511 as a register (page_fills), selected per
  source like the other pointer flags.

All twelve testbench runs passed at 8.51 ns, with the figures of run 05.

::

  worst slack max -2.945
  tns max -651.1
  WNS hclk 2.797341

.. list-table::
   :header-rows: 1

   * - Group
     - Run 06 (ns)
     - Run 07 (ns)
   * - arbiter claim loop
     - -4.57
     - -2.95
   * - arbiter done to record queue
     - -0.63
     - -2.78
   * - ingress internal
     - -3.03
     - -2.50
   * - packer internal
     - -1.43
     - -2.41
   * - grant to page buffer command registers
     - -1.35
     - -1.12
   * - die_done_id to its register
     - -0.82
     - met

The done path now runs through the 16-way decode and the claim table into the
record queue's report registers and program_fail_addr. In the packer the
verdict branch still tested page_full before the exact fill, so page_full
reached the CRC selects. In ingress skid_valid drove the 64 data selects of
the output stage and the stall logic from one buffer tree. TNS rose because
the packer group grew to 190 endpoints.

Run 04: per-stream strobes and decoded selects
==============================================

Run 03 left the verdict and the class compare in front of the packers'
next-state logic, and the pool and record queue still decoded encoded buffer
numbers behind long wires.

* gcr_ingress drives word_valid and verdict_valid as one register bit per
  stream, decoded from the class one stage earlier. word_class and
  verdict_class are gone, and so is the packer's STREAM parameter.
* gcr_packer selects the next pointer's flags (non-zero, beyond the last fit,
  full, near full) per source, from registers, instead of comparing
  pointer_next.
* gcr_pool registers the arbiter's one-hot request_select and decodes closes
  and binds into one-hot selects in its input registers. Page fields are
  written from AND-OR selects.
* gcr_record_queue sets the used bit from the registered request, counting that
  entry as taken in the search meanwhile, and registers the successor-link
  match before it is encoded.

All twelve testbench runs passed at 8.51 ns.

::

  worst slack max -7.609
  tns max -1724.8
  WNS hclk 2.745090

.. list-table::
   :header-rows: 1

   * - Group
     - Run 03 (ns)
     - Run 04 (ns)
   * - packer internal
     - -5.77
     - -7.61
   * - ingress to packers
     - -7.12
     - -2.79
   * - arbiter claim loop
     - -4.10
     - -3.91
   * - packer ready to ingress stages
     - in the line above
     - -3.79
   * - record queue table
     - -4.31
     - -3.33
   * - pool page fields
     - -5.46
     - -0.52

The new worst path ends in the packer's bind queue (queue_buffer, 96
endpoints) and fill position. Both were written from close_now, at the end of
the verdict logic. The ready of the packers still reached stage 1 of ingress
through the output stage (s1_data, s2_data, age_q). The reset recovery paths
did not appear in this placement.

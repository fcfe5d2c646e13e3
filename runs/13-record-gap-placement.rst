Run 13: placement of the committed design after the record gap
===============================================================

This run placed commit 86a34b8 as it stands: the RTL of run 10 with the stray
pair count, the floorplan of run 12 (record SRAMs 130 um apart over the
channel) and the setup repair before legalization. It is the database that
the README's placement figures come from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - clk
     - +0.11
     - +2.40
     - -0.73
     - -0.30
   * - hclk
     - +3.08
     - +4.34
     - +0.38
     - +0.13

::

  tns max 0.00
  instances 41286 area 0.7782741792 mm2
  [INFO GPL-0042] Number of overflowed tiles: 31408 (39.61%)

Setup is met at both corners on both clocks with placement parasitics and
ideal clocks. The hold misses are the page buffers' A_DIN pins, as in run 10,
and wait for the clock tree and hold repair. Cells and macros fill 55.0% of the
first outline's L core. The floorplan and scan check passed 22 of 22 items and
its self-test caught five of five faults. The same commit passed .ci/run from
a fresh clone with an empty HOME in 8 minutes 10 seconds, while other runs
shared the machine. Nothing was routed in this run.

.. image:: place-13.png

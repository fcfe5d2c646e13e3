Run 19: routed clean from a fresh clone
=======================================

Run 18 built commit 0df72f8 with the fixes of run 17: a row height between the
descriptor table and the record SRAM, repair_clock_nets at 250 um after the
tree, a setup margin of 0.5 ns with capacitance and slew margins of 30%, and
an ECO that times on extracted values. Its sign-off had clean routing, DRC and
LVS, setup -0.17 ns on five endpoints, but hold -0.81 ns on 110 endpoints and
port skew of 1.54 ns against 0.5. The clock-net repair had put 117 buffers on
65 clock nets and raised the mean clk register arrival at the slow corner
from 2.63 to 4.47 ns, and the ECO's own clock buffers and hold buffers had no
parasitics when hold was repaired.

Run 19 built commit efe9c89 from a fresh clone with make signoff in one pass
(8 threads, 80 minutes to the end of the own checks). The tree stage no longer
buffers long clock wires, and the ECO repairs hold on the placement estimate
after setup on the extracted values.

.. image:: place-19.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 18
     - Run 19
   * - setup, slow corner
     - -1.07 ns, 55 endpoints
     - -0.17 ns, 5 endpoints
     - -0.155 ns, 3 endpoints (TNS -0.39 ns)
   * - hold
     - met
     - -0.81 ns, 110 endpoints
     - met (+0.005 ns)
   * - clocks
     - slew 317 ps on 5 pins
     - port skew 1.54 ns, slew 205 ps
     - slew 265 ps on 2 pins, port skew met
   * - routing, DRC, LVS
     - supply short where two SRAMs abut
     - clean
     - clean
   * - electrical
     - 125 slew, 105 capacitance
     - 153 slew, 41 capacitance
     - 30 slew, 18 capacitance
   * - antenna (sign-off)
     - 16 nets
     - 41 nets
     - 39 nets
   * - IR drop, power
     - 0.06%, 93.7 mW
     - not read
     - 0.06%, 94.2 mW

Sign-off of run 19 gave SIGNOFF FAIL only because the rows of routing, DRC
and LVS in signoff/pending had nothing left under them. Those rows are
removed, so the same layout stands open on antenna, electrical, slack, clocks
and goals. The own checks on its final database: scan shift and the X check
pass, the floorplan check passes 23 of 23 (50.5% of the L core), and the
strict antenna deck fails with 534 markers.

Open after this run
-------------------

* The ECO reroutes about 900 nets and leaves 39 antenna nets, because
  repair_antennas after its reroute stopped on GRT-0232 in run 17.
* Buffers that the ECO adds on extracted values get no estimate, so a few of
  them drive 480 to 890 fF once routed.
* The last setup paths lie in the record queue.

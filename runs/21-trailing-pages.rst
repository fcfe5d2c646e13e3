Run 21: trailing pages and the ECO in three processes
=====================================================

Run 21 is the first layout of the trailing-pages RTL (commit e05dbb9), with
the corner scaling and far-sink buffers of run 20. Its stages up to the route
ran once, from a fresh clone. The ECO stage was changed four times while the
run stood at it, and each change was committed and the stage run again from
the same routed database. The final figures are from commit b1df3e4.

Synthesis, tree and global route
--------------------------------

The tree stage buffered three far sinks and put the mean clk register arrival
at 2.793 ns over 7,339 flops. Global route had no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          223790         90801           40.57%             0 /  0 /  0
   Metal3          467827        178270           38.11%             0 /  0 /  0
   Metal4          563253        118406           21.02%             0 /  0 /  0
   Metal5          790220        151732           19.20%             0 /  0 /  0
   Total          2045090        539209           26.37%             0 /  0 /  0

   worst slack max 0.21   worst slack min 0.05   tns max 0.00   (after repair)
   Found 0 net violations (antennas)

Detailed routing ended with no violation.

The ECO, attempt by attempt
---------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What stopped it
     - Change
   * - global-route estimates in the ECO session
     - RSZ-0074 in repair_design, a net whose route reached one of its two
       pins, also outside an incremental session
     - round 2 repairs on a second extraction of round 1's routed block
       (commit 516cb92)
   * - rounds 1 and 2 in one process
     - DRT-0073, no access point for a hold buffer added after the session's
       first detailed_route
     - each round in an openroad process of its own (379814f)
   * - diodes from a repair on global routes before round 2's routing
     - 52 shorts between two nets of round 1's slew buffers and the Metal5
       straps over PB1 and PB2, still there at iteration 45
     - antennas repaired on routed wires only (f863da0)
   * - hold margin 60 ps in round 2
     - 166 delay buffers, and the reroute stayed above 400 violations for 20
       iterations
     - 20 ps in round 2, which times the block as sign-off does (a0a0bfc)
   * - antenna loop in round 2's process
     - 74 diodes and a second detailed_route in the session, which stayed at
       some 520 violations
     - antenna repair in a third process (b1df3e4)

The first round is the same in every attempt:

.. code-block:: text

   worst slack max -1.61   worst slack min -0.01   tns max -11.25   (extracted, scaled)
   Found 94 slew violations.  Found 182 capacitance violations.
   Inserted 85 buffers in 230 nets.  Resized 50 instances.
   setup repair final WNS 0.211 (u_record_queue.succ_failed[7])
   ECO: round 1 routes 419 nets again

Round 2 then sees round 1's new wires:

.. code-block:: text

   worst slack max -0.18   worst slack min -0.01   tns max -1.39
   Found 31 slew violations.  Found 145 capacitance violations.
   Inserted 20 buffers in 159 nets.
   Found 78 endpoints with hold violations.  Inserted 79 hold buffers.
   ECO: round 2 routes 230 nets again

Round 3 added diodes on the routed wires and routed their 32 nets to no
violation:

.. code-block:: text

   ECO: round 3 routes 32 nets again
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.22   worst slack min 0.02   tns max 0.00

Sign-off
--------

``signoff run signoff/gcr.toml -j 8 --record`` on the base of commit b1df3e4
passed routing, DRC, LVS, antenna, slack and clocks. Its verdict was FAIL only
because the pending rows of antenna, slack and clocks had nothing left under
them, and those rows are removed. Electrical and the throughput goal stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 19
     - Run 21
   * - setup, slow corner
     - -0.155 ns, 3 endpoints
     - +0.225 ns
   * - hold, fast corner
     - +0.005 ns
     - +0.018 ns
   * - clock slew, typical corner
     - 265 ps on 2 pins
     - 82.5 ps
   * - antenna nets (sign-off)
     - 39
     - 0
   * - slew / capacitance pins over
     - 30 / 18
     - 2 / 4, and 2 clock buffers with a fanout of 16
   * - DRC, LVS
     - clean
     - clean
   * - IR drop, power
     - 0.06%, 94.2 mW
     - 0.054%, 93.3 mW
   * - logic cells, utilization of the L core
     - 36,078, 50.5%
     - 36,356, 50.8%
   * - cycles a unit (workload)
     - 78.2
     - 74.98

.. code-block:: text

   electrical fail 2 pins over; worst u_record_queue.page_number[13]$_DFF_P_/D 2.552 ns (at most 2.507)
   electrical fail 4 pins over; worst load_slew13084/X 355.5 fF (at most 300), load_slew13083/X 341.3 fF
   electrical fail 2 pins over; worst clkbuf_1_0_0_gen_stream[1].u_packer.crc_clk/X 16 (at most 8)

The capacitance pins are round 1's slew buffers, which round 2 did not bring
under 300 fF on its extraction. The fanout of 16 is on the tree of stream 1's
CRC clock gate, whose builder put 16 sinks under each of two buffers. Neither
was fixed in this run, and the tree stage does not yet check fanout.

Own checks: make scan-shift (all nine chains, 917 and 918 flops on clk, 107 on
hclk) and make x-check pass, and make check-final passes 23 of 23 items
(50.8% of the L core).

Not checked
-----------

The layout picture runs/layout-21.png was made by scripts/layout_picture.py
(make picture RUN=21) from the final database of run 21. The route stage ran
at commit e05dbb9 with the global route stage of commit 3fc6ebb, and only the
ECO and later stages at b1df3e4.

Run 20: sign-off's corner capacitance in the flow
================================================

Run 19 closed setup at +0.42 ns by the flow's last extraction and at -0.155 ns
at sign-off. Both extractions come from the same rules and the same via
resistances, and the SPEF files of run 19 are identical but for one header
line each:

.. code-block:: text

   6_final.spef                          *C_UNIT 1 PF
   signoff parasitics/slow_1p08V_125C     *C_UNIT 1.12 PF
   signoff parasitics/fast_1p32V_m40C     *C_UNIT 0.88 PF

Sign-off reads the slow corner with every capacitance 12% higher and the fast
corner 12% lower. The worst path of run 19 (u_record_queue.hold_valid to
built[3]) ran through three sg13g2_buf_1 fanout buffers driving 231, 216 and
76 fF, because hold_valid reaches record-queue logic on both sides of the
descriptor table and the west record SRAM. Timed in OpenSTA with the flow's
SPEF it had +0.360 ns. Sign-off's extra capacitance took 0.52 ns from it.
The same scaling explains the hold figure of +0.005 ns, since the flow had
repaired hold at the fast corner on nominal wires.

Fixes (commit 9f3d2cb)
----------------------

* flow/layer_rc.tcl, read through LAYER_PARASITICS_FILE, sets the platform's
  layer and wire RC again for each corner with the capacitance scaled by 1.12
  (slow) and 0.88 (fast). Placement, the tree stage and global route repair
  against it.
* The ECO stage reads its extraction twice, with the SPEF's capacitance unit
  rewritten to 1.12 and 0.88 pF, once for each corner.
* With the cause known, the setup margin drops from 0.5 to 0.2 ns. Hold keeps
  0.06 ns.
* The tree stage buffers register and gate clock pins that lie more than
  600 um from their leaf driver. In run 19 the front end's core reset
  synchronizer sat 1,270 um from its hclk leaf buffer, with 265 ps of clock
  slew at the typical corner:

  .. code-block:: text

     FAR SINKS: far_clock_0 drives 2 pins of clknet_4_4__leaf_hclk
     FAR SINKS: far_clock_1 drives 1 pins of clknet_4_4__leaf_gen_buffer\[2\].u_page_buffer.capture_clk
     FAR SINKS: far_clock_2 drives 2 pins of clknet_5_7__leaf_gen_stream\[0\].u_packer.crc_clk
     FAR SINKS: far_clock_3 drives 1 pins of clknet_leaf_2_clk

* The ECO routes its new nets globally before it repairs slew, capacitance
  and hold on global-route parasitics, and repairs antennas with
  -allow_congestion.

Results
-------

Run 20 built the frozen RTL with these fixes. The tree stage and global route
passed:

.. code-block:: text

   5_1_grt   worst slack max -0.48   worst slack min -0.41   (after the first route)
   5_1_grt   worst slack max 0.21    worst slack min 0.05    tns max 0.00   (after repair)
   5_1_grt   Found 0 net violations (antennas)

The ECO then read its scaled extraction of the routed block:

.. code-block:: text

   worst slack max -1.51
   worst slack min -0.07
   tns max -12.49

Its setup repair on the extraction reached +0.056 ns, one endpoint short of the
0.2 ns margin. The first estimate from global routes then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_54231_/Y'
   and net '_20445_' at grid (248400, 1594800): found route to 1 pins, expected 3

The guides in the database predate the diodes that the route stage adds, so a
net with a diode has a route to only some of its pins. The ECO now routes every
net globally again, with the global route stage's layer resources, before its
repairs (commit c954cf6). The next attempt crashed in the timer's threaded
arrival search right after reading the same SPEF, which had passed the first
time:

.. code-block:: text

   Signal 11 received
    2# sta::dbNetwork::vertexId(sta::Pin const*) const
    4# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The ECO now times and repairs on one thread and gives the router every core
(commit 19fbc41). Run 20 stopped there. The RTL change of trailing pages
landed meanwhile, and run 21 builds both.

Not checked
-----------

Run 20 has no routed result after the ECO, no sign-off and no strict antenna
deck. The gap between global route (+0.21 ns) and extraction (-1.51 ns) on the
record queue's program_fail_addr paths was not explained here.

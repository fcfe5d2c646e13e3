Run 35: gate groups in place order
==================================

Run 35 built commit 25cde3c from a fresh clone with an empty build folder
(``make signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6``). It
differs from run 34b only in the scan order: each clock gate's flops still
stand together, but the groups follow one another in the order of their
first flop along the serpentine instead of by gate name. It was stopped after
global route, which showed run 34b's failure again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 34b
     - Run 35
   * - Scan wire at placement, half-perimeter
     - 720,162 um (after the tree)
     - 913,987 um
     - 900,713 um
   * - Global route overflow after 30 iterations
     - 0 (after 15)
     - 62
     - 146
   * - Global route wire
     - 5,055,472 um
     - 6,239,174 um
     - 6,247,072 um
   * - Worst setup and hold at global route, before repair
     - -0.22 and -0.69 ns
     - -4.37 and -3.89 ns
     - -4.32 and -3.57 ns

The groups' order saved only 1.5% of the scan wire, because most of the
growth lies inside the groups: each gate's flops are spread over their unit,
and a serpentine of 30 um bands over each group's area runs back and forth
across it.

Two global routes of run 35's tree database in sessions of their own kept the
clock nets on higher layers (``set_routing_layers -clock``). Neither helped:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Overflow
     - Worst setup, hold
     - Clock root nets
   * - Metal4 to Metal5
     - 164
     - -4.76, -3.48 ns
     - wire14590 drives 1.09 pF, clkbuf_0_clk takes 2.48 ns
   * - Metal3 to Metal5
     - 141
     - -5.45, -3.31 ns
     - wire14590 drives 1.04 pF, clkbuf_0_clk takes 3.47 ns

The clock's root and trunk nets are routed round the page-buffer columns like
any other net once the channel is full. Run 36 orders every flop by place
alone, since the tree stage now balances each gate's registers to the
ungated mean arrival.

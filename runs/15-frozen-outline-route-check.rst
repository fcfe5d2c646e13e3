Run 15: global route on the frozen outline
=========================================

This run placed the RTL of Run 14 on the frozen outline of commit e14bf13
(2536.80 x 1907.56 um, the channel between the columns at 180 um and the east
lane at 160 um), built the tree, and ran the capped global route of
flow/route_check.tcl on the CTS database. Placement ran on 8 threads, the
tree and the route check on 4.

.. image:: congestion-15.png

::

  Metal2          224837         96325           42.84%             0 /  1 / 29
  Metal3          467982        194086           41.47%             3 /  1 / 70
  Metal4          564508        131376           23.27%             1 /  3 / 182
  Metal5          790987        178120           22.52%             3 /  0 / 85
  Total          2048314        599907           29.29%             7 /  5 / 366
  upright overflow over macros: gen_buffer[1] 8 gen_buffer[2] 10 u_descriptor_table 179
  [INFO GRT-0303] Global routing runtime = 00:05:46

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14, first outline
     - Run 15, frozen outline
   * - Overflow (tracks)
     - 2,378
     - 366
   * - Upright overflow over the descriptor table
     - 1,499
     - 179
   * - Global route time
     - 18 min 28 s
     - 5 min 46 s
   * - Setup WNS at global route, no repair (ns)
     - -6.63
     - -3.09
   * - Hold WNS at global route, no repair (ns)
     - -2.15
     - -0.74

The wider channel took most of the overflow off the descriptor table, and the
rest is small enough for the uncapped router of the flow's own stage.

Timing at global route
----------------------

The worst setup path runs from u_transfer.mux_pad to the prog_data registers.
Its data path crosses PB3's width through sg13g2_buf_1 fanout buffers and an
sg13g2_a221oi_1 that drives 0.25 pF with a 4.9 ns slew. The flow's global
route stage repairs slew and capacitance with global-route parasitics before
its timing repair, and this check does neither.

Both worst paths also show a clock skew that the tree did not have with
placement parasitics. The clock gates hang on a tree of their own, whose root
wire (clkbuf_0_clk) takes 1.36 ns once routed around the SRAM columns, so the
gated capture and read multiplexer registers now clock up to 1.27 ns after the
ungated ones around them:

::

   4.389    4.389   clock network delay (propagated)
   0.000    4.389 ^ gen_buffer[5].u_page_buffer.command_data[23]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   0.001    4.800 v gen_buffer[5].u_page_buffer.capture_data[23]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   5.661    5.661   clock network delay (propagated)
  -0.740   slack (VIOLATED)

Setup loses the same amount on paths into gated registers, and the scan paths
from ungated into gated registers need hold buffers. The flow's repair at
global route sees both.

Not run
-------

Timing repair at global route, detailed route and sign-off. The route is
capped at 10 extra iterations.

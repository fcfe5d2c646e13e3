Run 41: port registers moved on the routed base
===============================================

Run 41 builds release 1.3's RTL at commit 00fc1cd in a copy of run 40's build
folder (``make signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=4``).
Synthesis, floorplan, placement, the tree, global route, detailed route, the
ECO and the trim stage found their inputs unchanged, so the base's database
up to the trim stage is run 40's. The clock stage was redone, because it now
begins with a round that moves port registers nearer their clock's mean
arrival (flow/clock_ports.tcl), for run 40's sign-off failure::

  fail port_skew/func/slow_1p08V_125C/clk: 0.76451 ns (at most 0.5),
       u_core_reset_sync.meta_q$_DFF_PN0_/CLK at 4.16, mean 3.395; 4 of 392 port registers over

Cause
-----

The tree was balanced on placement estimates, where the clk registers lay
between 2.92 and 3.46 ns at the slow corner (run 40's 4_cts.odb, standard
deviation 0.053 ns). Once routed they lay between 3.05 and 4.20 ns (run 40's
sign-off, deviation 0.247 ns), because some tree nets were routed round the
SRAM columns. The core reset synchronizer's path shows where:

.. list-table::
   :header-rows: 1

   * - Net
     - Span
     - Routed
     - Arrival at the next buffer (ns)
   * - clknet_4_2_0_clk_regs
     - 385 um
     - 0.464 pF of wire
     - 3.285 at the driver, 3.686 at clkbuf_6_8_0_clk_regs
   * - clknet_leaf_482_clk_regs
     - 160 um
     - short
     - 4.368 at meta_q

(Slow corner, on the views' extraction of run 40's final database.) The
record queue's rec_valid, skid_valid and rec_data[47] sat at +0.527 ns behind
clknet_4_7_0_clk_regs, which takes 0.56 ns to reach its loads 230 um away.

Fix
---

The new round finds the port registers as sign-off does, at the far end of
each endpoint's worst setup path that starts at an input and of each
output's, with test_mode and scan_en held at 0. A first version took every
register reachable from an input and found 4,649 of them, because with
test_mode free the reset bypass gives rst_n the worst path to 4,514 reset
pins. On run 40's trim database the round read:

::

  PORTS: clk mean register arrival 3.565 ns over 7343 registers
  PORTS: 477 port registers, 33 more than 0.45 ns from their mean
  PORTS: port_clock_buffer_1 on clknet_3_1_1_clk_regs at (604.3, 733.6) um
  PORTS: u_core_reset_sync.meta_q$_DFF_PN0_ from clknet_leaf_482_clk_regs at +0.803 ns to port_clock_net_1 at -0.299 ns (parent), 553 um away, setup slack 1.494509 ns
  PORTS: u_core_reset_sync.sync_q$_DFF_PN0_ from clknet_leaf_482_clk_regs at +0.802 ns to port_clock_net_1 at -0.299 ns (new), 516 um away, setup slack 7.933805 ns
  PORTS: 27 registers moved

It moved one register to an existing leaf net and 26 to eight new
sg13g2_buf_8 leaf buffers. Six stayed where they were: u_arbiter.done_die[0]
and done_valid_q at +0.459 ns found no net in reach, and rec_data[33], [34],
[35] and [37] at +0.484 ns found none that left their data inputs 50 ps of
setup. Hold repair then added two buffers, and 137 nets were routed again
with no violation. The flow's extraction read +0.06 ns of setup and +0.02 ns
of hold before the round and +0.04 and +0.02 ns after it. The slew round then
split clknet_4_7__leaf_u_pool.gen_stream_fields[0].closing_clk, as in run 40,
and left 136.5 ps at worst at the typical corner. The clock stage took 1,762
s and the finish stage 434 s.

Sign-off of the base
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40
     - Run 41
   * - clk port skew, slow corner
     - 0.765 ns (meta_q), 4 of 392 over
     - within 0.5 ns at every corner and mode
   * - Worst port registers
     - meta_q and sync_q +0.765, rec_valid, skid_valid and rec_data[47] +0.527
     - rec_data[34] and [37] +0.471, rec_data[33] +0.468
   * - clocks check
     - 20 of 24
     - 24 of 24
   * - Worst setup, slow corner
     - +0.036 ns (slot_gnt_die[1] into u_arbiter.grant_hit_q[14])
     - +0.001 ns (die_done_id[0] into u_arbiter.done_die[0])
   * - Worst hold, fast corner
     - +0.024 ns (a scan input of u_pool.closing_footer[106])
     - +0.023 ns (the same pin)
   * - Clock power on the workload
     - not recorded
     - 28.26 mW (66.15 mW in all)

The port registers' offsets were read from sign-off's own timing tables of
each run (the worst setup path of each endpoint and the register clock
arrivals at the slow corner). The base gives SIGNOFF OPEN, with 27 checks passing at 4 threads in 5,251 s::

  SIGNOFF OPEN gcr-base (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals check holds the throughput (74.713 cycles a unit) and the clock
power (28.255 mW), both pending. Of the own checks, scan shift (9 of 9
chains), the X check and the strict antenna deck (0 markers, 1,836 s) pass,
and the floorplan check fails on utilization alone (55.8%, as in run 40).

The round's setup guard looks only at the registers that move. The worst
setup path of the base lost 45 ps because u_arbiter.done_die[0] stayed on
clknet_leaf_428_clk_regs when done_die[1] and done_die[2] left it, and the
lighter net clocked it 49 ps earlier (3.833 to 3.783 ns at the slow corner),
so the path from die_done_id[0] kept only 0.8 ps. The registers that stay on
a net which loses loads are not checked.

Reduced revision
----------------

The reduced revision's flow started from the new base database beside the
base's sign-off. Its floorplan, legalization and tree took 367 s. Its global
route read far worse timing than the base's::

  worst slack max -5.64
  worst slack min -4.35

with 102 gcells of overflow. After the electrical and setup repairs, 1,919 s
into the stage, hold repair stopped the process on its first iteration::

  [INFO RSZ-0046] Found 6330 endpoints with hold violations.
  [ERROR DRT-0073] No access point for rebuffer23243/A (sg13g2_buf_1).
  terminate called after throwing an instance of 'std::runtime_error'

rebuffer23243 came from the setup repair, which had left its cells
unlegalized. Commit 276fe62 legalizes and routes them before hold repair. The
reduced revision has no result in this run.

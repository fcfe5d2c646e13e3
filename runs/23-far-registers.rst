Run 23: far-sink buffers for registers beyond 200 um
===================================================

Run 23 builds the base of commit 30c7273 with ``make signoff-variant
VARIANT=base``, 6 flow threads and ``signoff run -j 6``. Synthesis, floorplan
and placement were taken from run 22's second build, whose stage hashes match
(the stamps printed "inputs unchanged"), and every later stage ran anew. The
only change to the layout's inputs is the far-sink limit of the tree stage,
which run 22 left at 600 um for every clock pin.

The tree stage
--------------

Register clock pins more than 200 um from their leaf driver now get a buffer
beside them, shared within 100 um. In run 22's tree this rule would take 53
pins on 24 nets. In run 23 it took 49 pins behind 25 buffers, and the mean clk
register arrival moved from 2.794 to 2.804 ns:

.. code-block:: text

   FANOUT: clknet_1_1_0_gen_stream\[1\].u_packer.crc_clk had 16 loads, now 2 buffers
   FANOUT: clknet_1_0_0_gen_stream\[1\].u_packer.crc_clk had 16 loads, now 2 buffers
   SRAM clocks: mean clk register arrival 2.804 ns over 7339 flops

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Start (setup / hold, ns)
     - Found
     - Repairs
   * - 1
     - -1.68 / -0.06
     - 100 slew, 149 capacitance, 15 fanout, 68 setup endpoints
     - 50 and 34 resized, 94 buffers, 400 nets routed again
   * - 2
     - -0.19 / -0.12
     - 35 slew, 113 capacitance, 44 setup and 84 hold endpoints
     - 21 resized, 17 buffers, 95 hold buffers, 261 nets
   * - 3
     - +0.23 / +0.03
     - _47845_, an SRAM output and a round-1 buffer over on the extraction
     - 2 drivers buffered, 1 sized up, then 5 resized and 8 buffers, 32 nets
   * - 4 (antennas)
     -
     - 18 nets
     - 35 diodes; 1 net still over once routed
   * - 5 (antennas)
     -
     - 1 net
     - 1 diode, 1 net

Sign-off
--------

``signoff run signoff/gcr.toml -D variant=base -j 6 --record``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
     slew/func/typ_1p20V_25C: 113.97 ps (at most 150), gen_buffer[3].u_page_buffer.command_data[26]$_DFFE_PP_/CLK; 0 of 7446 pins over
     port_skew/func/slow_1p08V_125C/clk: 0.45264 ns (at most 0.5); 0 of 393 port registers over
   PASS  drc          3 of 3 items passed, 1988 s
   OPEN  goals        2 of 3 items passed
     fail bench_cycles_per_unit: 74.978 (at most 66) [open: ...]
   SIGNOFF OPEN gcr-base (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - setup, slow corner
     - +0.205 ns
     - +0.227 ns
   * - hold, fast corner
     - +0.019 ns
     - +0.021 ns
   * - clock-pin slew, typical corner
     - 153.8 ps (1 pin over)
     - 114.0 ps
   * - clk port skew, slow corner
     - 0.531 ns
     - 0.453 ns
   * - mean clk register arrival, slow corner
     - 2.556 ns
     - 2.618 ns
   * - slew, capacitance, fanout, port buffers
     - met
     - met
   * - antenna nets, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, power
     - 0.051%, 93.4 mW
     - 0.054%, 93.5 mW
   * - placed cells
     - 51,351
     - 51,425

Every check that the sign-off command makes passes on the base, and only the
throughput goal stays open under its pending row.

The own checks: scan shift passes on all nine chains, the X check passes, and
the floorplan check passes 23 of 23. The strict antenna deck gives 18 markers
on two gates without a diode, at (284.4, 1822.7) and (1482.7, 921.0) um, with
cumulative ratios of 200.25 and 200.33 against 200, each including under 1 of
the cell's own Metal1. Run 22 had one such gate at 200.85. The ECO's 10%
margin should have put a diode on each, and we have not found why it did not.
The item stays under the antenna-strict row.


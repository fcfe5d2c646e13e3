Run 22: both revisions from a clean checkout
============================================

Run 22 builds the base and the reduced revision with ``make signoff`` from a
fresh clone, with 8 flow threads and ``signoff run -j 8``. Its first build
(commit 3394593) carried the tree stage's fanout split and ECO round 3 for
slew and capacitance. Its sign-off failed on three items, each fixed at its
cause in commit 18c1f76, and the second build ran from a fresh clone of that
commit. The second build's checkout was moved to commit 2ce6fef before its
sign-off, which adds bench cases and notes only and changes no input of the
layout.

First build
-----------

The tree stage split the two level-1 buffers of stream 1's CRC clock gate,
which had 16 sinks each in run 21:

.. code-block:: text

   FANOUT: clknet_1_1_0_gen_stream\[1\].u_packer.crc_clk had 16 loads, now 2 buffers
   FANOUT: clknet_1_0_0_gen_stream\[1\].u_packer.crc_clk had 16 loads, now 2 buffers
   SRAM clocks: mean clk register arrival 2.794 ns over 7339 flops

The ECO rounds of the first build:

.. list-table::
   :header-rows: 1

   * - Round
     - Start (setup / hold, ns)
     - Found
     - Repairs
   * - 1
     - -2.11 / -0.04
     - 96 slew, 165 capacitance, 15 fanout, 57 setup endpoints
     - 48 resized, 98 buffers, 452 nets routed again
   * - 2
     - -0.02 / -0.04
     - 30 slew, 125 capacitance, 65 hold endpoints
     - 20 resized, 19 buffers, 67 hold buffers, 208 nets
   * - 3
     - +0.14 / +0.01
     - 15 slew, 120 capacitance (with the 30% margins)
     - 7 resized, 8 buffers, 30 nets
   * - 4 (antennas)
     - +0.14 / +0.01
     - 22 nets
     - 49 diodes, 22 nets; 1 net still over once routed

Sign-off of the first build:

.. code-block:: text

   FAIL  antenna   net13132 on Metal2 at _42850_/A2 (ratio 253.13, at most 200.00)
   OPEN  electrical
     slew: u_record_queue.page_number[13]$_DFF_P_/D 2.854 ns (at most 2.507), _47845_/Y 2.85 ns
     capacitance: gen_buffer[1].u_page_buffer.u_sram.u_macro/A_DOUT[46] 68.54 fF (at most 64)
     port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[1], scan_in[3], ...
   SIGNOFF FAIL gcr-base (not signed off): 26 passed; failed: antenna; open: electrical, goals

Every other check passed, setup, hold, clocks, DRC and LVS among them. The
strict antenna deck gave 12 markers, all on the gate of net13132 (Metal2 ratio
253.13, one marker for each cumulative layer), so the deck and the sign-off
check now see the same net.

Causes and fixes:

* The ports are buffered by the flow before scan_stitch.tcl makes the chains,
  so the scan ports met the first and last flops directly. Run 21 passed only
  because hold repair had put delay cells on those nets. The stitching now
  puts a buffer beside each scan port.
* _47845_ is a nand3_1, which has no larger size in the kit, 350 um from the
  flop it drives. ECO round 3 read 2.85 ns on the extraction, but
  repair_design sizes on global-route estimates and changed nothing on that
  net, nor on the SRAM output. Round 3 now sizes every driver that is over a
  limit on the extraction one step up, or buffers it beside its pin. On the
  first build's final database this buffered both nets.
* net13132 took a diode in round 4 and was still over the Metal2 limit once
  routed. The antenna repair now runs a second time, in a fifth process, on
  round 4's wires.

Second build: the base
----------------------

The second build ran from a fresh clone of commit 18c1f76. Synthesis,
floorplan and placement gave 36,356 logic cells and 7,446 registers as in run
21, the scan ports were buffered at stitching, and the tree stage split the
same two crc_clk buffers. The ECO rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Start (setup / hold, ns)
     - Found
     - Repairs
   * - 1
     - -1.41 / -0.06
     - 89 slew, 148 capacitance, 15 fanout, 86 setup endpoints
     - 48 and 31 resized, 88 buffers, 386 nets routed again
   * - 2
     - -0.81 / -0.10
     - 31 slew, 122 capacitance, 43 setup and 73 hold endpoints
     - 22 resized, 20 buffers, 74 hold buffers, 231 nets
   * - 3
     - +0.20 / +0.02
     - _47845_ and three round-1 buffers over on the extraction; 13 slew and
       110 capacitance with the margins
     - 1 driver buffered, 3 sized up, then 4 resized and 6 buffers, 28 nets
   * - 4 (antennas)
     - 
     - 24 nets
     - 55 diodes, 24 nets; 1 net still over once routed
   * - 5 (antennas)
     - 
     - 1 net
     - 1 diode, 1 net; check_antennas then finds none

.. code-block:: text

   ECO: u_record_queue.req_addr\[22\] buffered beside _47845_
   ECO: load_slew13100 sized from sg13g2_buf_1 to sg13g2_buf_2
   ECO: round 5 added 1 diodes
   [INFO ANT-0002] Found 0 net violations.
   worst slack max 0.20   worst slack min 0.02   tns max 0.00

Sign-off of the base (``signoff run signoff/gcr.toml -D variant=base -j 8
--record``):

.. code-block:: text

   FAIL  electrical   28 of 29 items passed
     fail pending/*: nothing fails under the pending row gcr:electrical: remove the row
   FAIL  clocks       21 of 24 items passed
     fail slew/func/typ_1p20V_25C: 153.8 ps (at most 150), u_record_queue.match_head[16]$_DFF_PN0_/CLK; 1 of 7446 pins over
   PASS  drc          3 of 3 items passed, 2131 s
   SIGNOFF FAIL gcr-base (not signed off): 26 passed; failed: clocks, electrical; open: goals

Every slew, capacitance, fanout and port-buffer limit is met, so the
electrical row is removed (commit 3139066). The clock pin is 263 um from its
leaf buffer, clkbuf_8_232__f_clk_regs (sg13g2_buf_16), whose five registers
span 300 um and were routed with 1,250 um of wire. The far-sink rule of the
tree stage took only pins beyond 600 um. Commit 30c7273 gives register clock
pins a buffer beyond 200 um, which takes 53 pins on 24 leaf nets of this
tree, and run 23 builds the base with it from the tree stage on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - setup, slow corner
     - +0.225 ns
     - +0.205 ns
   * - hold, fast corner
     - +0.018 ns
     - +0.019 ns
   * - clock-pin slew, typical corner
     - 82.5 ps
     - 153.8 ps on 1 pin (missed)
   * - port skew
     - 0.467 ns
     - 0.531 ns
   * - slew / capacitance / fanout pins over
     - 2 / 4 / 2
     - 0 / 0 / 0
   * - ports without a buffer
     - 0
     - 0
   * - antenna nets (sign-off)
     - 0
     - 0
   * - strict antenna deck
     - 10 markers
     - 8 markers, one gate
   * - DRC, LVS
     - clean
     - clean
   * - IR drop, power
     - 0.054%, 93.3 mW
     - 0.051%, 93.4 mW
   * - utilization of the L core
     - 50.8%
     - 50.8%

The own checks of the base: scan shift passes on all nine chains, the X check
passes, and the floorplan check passes 23 of 23. The strict antenna deck gives
8 markers, all on one gate at (1343.9, 679.1) um whose net has no diode. Its
cumulative ratio from Metal1 to Metal4 is 200.85 against 200, and 2.45 of it
is the cell's own Metal1, which check_antennas does not count. The ECO puts
diodes in at 90% of the limit, yet this net, at 99% on check_antennas's own
count, took none. We have not found why. repair_antennas may judge the global
routes of the incremental session rather than the routed wires, which would
also explain round 4's leftover net. This stays open under the antenna-strict
row. ``make views VARIANT=base`` wrote the 13 views.

The reduced revision
--------------------

The reduced revision started from the base's final database once the base's
own checks had run. Its floorplan stage took the fill, diodes, wires and clock
tree out, raised the die's south edge of the west leg by the strip, cut the
rows below it, redrew the grid, moved the 24 south pins up and legalized:

.. code-block:: text

   REDUCED: removed 2436 clock tree cells, 7469 sink pins back on their root nets
   REDUCED: removed 65 rows under 250.7 um, core 5.28 253.26 2531.52 1901.34
   REDUCED: moved 24 south pins up by 243.14 um
   REDUCED: die 0.0 243.14 2536.8 1907.56
   REDUCED: displacement over 45599 cells: 24 moved, mean 235.86 um over the moved cells (0.1241 um over all), largest 247.62 um

The base keeps the strip free of standard cells except the buffers beside the
south pins, so the 24 cells that moved are the buffers of those pins. The
legalizer is the row-based Tetris pass of flow/reduced/legalize.py (see the
Tetris-Based Legalization section of "Ανάπτυξη ενός legalizer αλγορίθμου για
ολοκληρωμένα κυκλώματα"). The tree stage split the two level-1 buffers of
stream 0's CRC clock gate this time.

The first attempt at the ECO stopped in round 3:

.. code-block:: text

   [ERROR ODB-0440] Attempt to connect iterm _52912_/A to a null net

The base's round 3 had already made eco_driver_buffer_0 and its net, so
dbNet_create returned null for the same name. Commit 226d243 takes the next
free index, and ``make signoff-variant VARIANT=reduced`` ran the ECO again from
the routed database:

.. list-table::
   :header-rows: 1

   * - Round
     - Start (setup / hold, ns)
     - Found
     - Repairs
   * - 1
     - -0.14 / -0.05
     - 34 slew, 134 capacitance, 7 fanout, 19 setup endpoints
     - 21 resized, 41 buffers, 144 nets routed again
   * - 2
     - +0.17 / -0.13
     - 13 slew, 114 capacitance, 12 setup and 16 hold endpoints
     - 5 resized, 4 buffers, 16 hold buffers, 50 nets
   * - 3
     - +0.25 / +0.02
     - _52886_ over on the extraction
     - 1 driver buffered, 2 buffers, 6 nets
   * - 4 and 5 (antennas)
     -
     - 11 nets, then none
     - 27 diodes

Sign-off of the reduced revision (``signoff run signoff/gcr-reduced.toml
-j 8 --record``, at commit 226d243):

.. code-block:: text

   PASS  frozen       1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  clocks       21 of 24 items passed
     fail slew/func/typ_1p20V_25C: 168.69 ps (at most 150), u_record_queue.match_head[16]$_DFF_PN0_/CLK; 1 of 7446 pins over
   PASS  drc          3 of 3 items passed, 1945 s
   SIGNOFF FAIL gcr-reduced (not signed off): 28 passed; failed: clocks; open: goals

It fails on the same register clock pin as the base, since its tree stage is
the release's, with the 600 um far-sink limit. Setup is +0.249 ns, hold +0.020
ns, the die rectangle 4,222,301 um2, 36,815 logic cells (the base's 36,356
and the ECO's buffers), IR drop 0.052% and power 93.4 mW. The own checks:
scan shift and the X check pass, the floorplan check passes 23 of 23 with
55.9% of the reduced L core, the pin match finds 376 kept pins in place and
24 south pins 243.14 um higher with 0 mismatches, and the strict antenna deck
gives 20 markers. ``make views VARIANT=reduced`` wrote the 13 views.

Release 1.0 notes
-----------------

Release 1.0 is commit 226d243, which was made on a side branch and merged into main. Run 22
built both revisions from one fresh clone with 8 flow threads and `signoff
run -j 8`. The clone was made at commit 18c1f76 and moved forward twice
before the sign-off command ran: to 3d5bbfc, which changes bench cases, notes
and signoff/pending only, and to 226d243 after the reduced revision stopped in
ECO round 3 on a buffer name that the base already held (ODB-0440). The
reduced revision's ECO and the stages after it ran again at 226d243. The
base's layout was made at 18c1f76, whose eco.tcl differs from the release
only in that naming loop, which the base never reaches. runs/22-release.rst
gives each step. Both revisions gave SIGNOFF FAIL, each on one register clock
pin (153.8 and 168.7 ps against 150 at the typical corner). Release 1.1
supersedes it.

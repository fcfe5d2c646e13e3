Run 25: the antenna margin on cumulative limits
===============================================

Run 25 builds commit e15e137 from a fresh clone with an empty build folder:
``make signoff FLOW_CORES=12 SIGNOFF_CORES=12``. It was stopped after the
base's sign-off command and three of its four own checks, before the reduced
revision, because its two findings below needed a change to the ECO. The
strict antenna deck was run on the base's final GDS outside make, with the
same deck edit as scripts/antenna_strict.sh and three KLayout threads.

The cause of the strict deck's markers
--------------------------------------

Runs 22 and 23 left gates at cumulative ratios of 200.25 to 200.85 on the
strict deck, although the flow's antenna repair runs with a 10% margin. The
flow's gcd example (ORFS, ihp-sg13g2, routed in a scratch folder) shows why:

.. code-block:: text

   check_antennas -verbose           Metal2 cumulative area ratios up to 59.03 (limit 200)
   repair_antennas -ratio_margin 90  [INFO GRT-0012] Found 0 antenna violations.
   repair_antennas -ratio_margin 99  [INFO GRT-0012] Found 71 antenna violations.

A margin of 90 lowers a limit of 200 to 20, so the Metal2 ratios of 59 should
have been found; they were not. A margin of 99 found only nets over 0.2 on via
layers, whose partial limit is 20. The margin therefore applies to partial
ratio limits only, and the kit gives its metal layers a cumulative limit alone.
The strict deck also counts the Metal1 of each gate's own pin, which
check_antennas leaves out, so nets that check_antennas put just under 200 came
out just over it. The gate areas of the cells' LEF (ANTENNAGATEAREA) equal the
drawn gate area connected to each input pin in the cells' GDS for all 181 pins
compared, so the gate area is not a cause.

Commit e15e137 lowers each cumulative limit by the margin around every
repair_antennas call and restores it after (flow/antenna_margin.tcl).

.. list-table::
   :header-rows: 1

   * - Step
     - Run 23
     - Run 25
   * - global route, nets found at the first repair pass
     - not read
     - 212
   * - ECO round 4, nets found / diodes
     - 18 / 35
     - 27 / 68
   * - ECO round 5, nets found / diodes
     - 1 / 1
     - 1 / 1
   * - nets within 10% of a limit after the last route
     - not measured
     - 0
   * - strict deck markers on the final GDS
     - 18 on two gates
     - 0

.. code-block:: text

   ANTENNA STRICT PASS: 0 markers

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Start (setup / hold, ns)
     - Found
     - Repairs
   * - 1
     - -2.07 / -0.06
     - 94 slew, 149 capacitance, 19 fanout, 63 setup endpoints
     - 48 and 38 resized, 99 buffers, 421 nets routed again
   * - 2
     - -0.71 / -0.15
     - 39 slew, 116 capacitance, 47 setup and 69 hold endpoints
     - 21 and 3 resized, 14 buffers, 78 hold buffers, 228 nets
   * - 3
     - +0.21 / +0.01
     - one SRAM address driver and three round-1 buffers over on the extraction
     - 1 buffered, 3 sized up, then 2 resized and 4 buffers, 20 nets
   * - 4 (antennas)
     -
     - 27 nets
     - 68 diodes; 1 net still over once routed
   * - 5 (antennas)
     -
     - 1 net
     - 1 diode, 1 net

Sign-off of the base
--------------------

``signoff run signoff/gcr.toml -D variant=base -j 12 --record``:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 120 s
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_buffer[2].u_page_buffer.u_sram.u_macro/A_DOUT[20] 64.89 fF (at most 64)
   PASS  slack        63 of 63 items passed, 126 s
   PASS  clocks       24 of 24 items passed, 246 s
     slew/func/typ_1p20V_25C: 91.938 ps (at most 150); 0 of 7446 pins over
     port_skew/func/slow_1p08V_125C/clk: 0.45263 ns (at most 0.5); 0 of 393 port registers over
   PASS  lvs          12 of 12 items passed, 801 s
   PASS  drc          3 of 3 items passed, 1856 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL gcr-base (not signed off): 27 passed; failed: electrical; open: goals

Setup +0.203 ns and hold +0.004 ns. The worst hold path runs from
u_regs.threshold[19], on the registers' gated clock (0.89 ns at the fast
corner), to u_regs.access_rdata[19] on the ungated one (1.29 ns), through four
gates. IR drop 0.053% (VSS) and 0.042% (VDD); power 93.5 mW.

The own checks: scan shift passes on all nine chains, the X check passes, the
floorplan check passes 23 of 23, and the strict deck gives no marker.

Two findings for the ECO
------------------------

* The SRAM output A_DOUT[20] of page buffer 2 drives an antenna diode that
  global route placed and a buffer 166 um away. On the ECO's own extraction of
  round 4 it reads 64.89 fF, the same as sign-off, but
  ``report_check_types -max_capacitance -violators`` does not list it, while
  ``-verbose`` shows it VIOLATED at -0.00089 pF: the violator list leaves out
  a slack inside its fuzzy zero. Round 3's driver fix read that list. Commit
  4008b6b reads the worst 2,000 pins with five digits and mends each within 1%
  of its limit, and round 5 first extracts round 4's wires and does the same.
  On a copy of run 25's round-4 database, round 5 then buffered that output
  and no other.
* Hold: round 3 began at +0.01 ns after round 2's 20 ps repair was routed, and
  nothing repaired hold after it. Commit 4008b6b repairs hold with 20 ps in
  round 3 as well.

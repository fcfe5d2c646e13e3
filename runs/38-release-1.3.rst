Run 38: release 1.3 from an empty build folder
==============================================

Run 38 builds commit 9d44c87 from a fresh clone with an empty build folder
(``make signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6``): the
clock-gated RTL with every flop in scan order by place, and the antenna repair
outside the incremental session after GRT-0045 (runs/37-antenna-session.rst).
Commit 9d44c87 was release 1.3's candidate; neither revision is signed off.

Stage times (start in UTC, 26 December):

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Time
   * - synthesis, floorplan
     - 03:31
     - 88 s, 63 s
   * - placement
     - 03:33
     - 710 s
   * - tree
     - 03:45
     - 275 s
   * - global route
     - 03:50
     - 5,318 s
   * - detailed route and fill
     - 05:18
     - 1,130 s
   * - ECO, six rounds
     - 05:37
     - 2,144 s
   * - finish
     - 06:13
     - 333 s
   * - own checks and sign-off
     - 06:18
     - 2,992 s (sign-off command); own checks beside it

Placement and the global route's repairs ran beside a CI run (27 minutes), so
their times are longer than run 36's (411 s and 2,460 s of hold repair).

Global route and routing
------------------------

The global route repeated runs 36 and 37 up to the antenna repair: -4.39 and
-1.69 ns before repair, 9,644 hold endpoints, and +0.209 ns of setup and
+0.040 ns of hold after it. The repair was refused inside the incremental
session as in run 37, and ran outside it::

  [ERROR GRT-0045] Run global_route before repair_antennas.
  ANTENNA: repair outside the incremental session after: GRT-0045
  [INFO GRT-0012] Found 212 antenna violations.
  [INFO GRT-0302] Inserted 59 jumpers for 56 nets.
  [INFO GRT-0015] Inserted 213 diodes.
  ...
  [INFO GRT-0012] Found 0 antenna violations.

The stage ended at +0.06 ns of setup and +0.01 ns of hold on global-route
parasitics. Detailed routing ended with no violation after 39 in its first
iteration, with 4,614,604 um of wire.

The ECO rounds, as the flow's log reads each on the extraction of the round
before:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, hold at start (ns)
     - What it did
   * - 1
     - -0.50, -0.18
     - repair_design (43 buffers, 60 resized), setup repair (28 resized), 356 nets routed again
   * - 2
     - -0.43, -0.18
     - 170 hold buffers, 382 nets routed again
   * - 3
     - -0.40, +0.03
     - two clock repeaters on the detoured trunk nets (delaynet_81_clk, 3,041 um to clkbuf_regs_0_clk, and the root's net14517, 2,285 um to clkbuf_0_clk), four drivers sized up, 22 nets routed again
   * - 4
     - not read
     - 19 diodes, 12 nets
   * - 5
     - +0.03, -0.01
     - 11 hold buffers, one driver buffered, one diode, 25 nets
   * - 6
     - +0.03, +0.02 at its end
     - no diode, no net routed again

The register tree's trunk still crosses from corridor A to corridor B round a
page-buffer column, as in runs 34 to 37. It no longer costs timing: round 3's
repeaters mend the trunk's slew, and the sign-off command's slack and
electrical checks pass. It costs area: the hold buffers that the skew between
the corridors calls for.

Cell area
---------

The own floorplan check fails on utilization alone: 54.1% of the L core
(cells 1.077 mm2 and macros 1.144 mm2 over 4.107 mm2) against the band of 48
to 52% for the frozen outline. The issue allows no padding and no new outline,
so the figure stands as an open item. Cells by kind on the final database
(scripts run on run 38's and run 33's 6_final.odb, fillers and ties left out):

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 33 (release 1.2.2, gcr-base-eco)
     - Run 38 (release 1.3, base)
     - Change
   * - hold buffers
     - 967, 15,791 um2
     - 3,054, 49,767 um2
     - +33,976 um2
   * - clock tree buffers and inverters
     - 2,399, 89,069 um2
     - 3,020, 112,531 um2
     - +23,462 um2
   * - logic
     - 29,442, 278,238 um2
     - 30,435, 292,637 um2
     - +14,399 um2
   * - repair buffers
     - 9,982, 108,793 um2
     - 10,399, 118,128 um2
     - +9,335 um2
   * - clock gates
     - 12, 370 um2
     - 158, 4,873 um2
     - +4,503 um2
   * - antenna diodes
     - 3,275, 17,826 um2
     - 3,339, 18,175 um2
     - +349 um2
   * - flops
     - 7,446, 474,232 um2
     - 7,446, 474,253 um2
     - +21 um2
   * - total
     - 984,319 um2
     - 1,070,365 um2
     - +86,046 um2 (+8.7%)

Hold buffers and the clock tree make two thirds of the growth. Both follow from
the tree: the gated subtrees and the detoured trunk spread the arrivals over
1.27 ns at the registers (0.94 ns in run 33), and shift paths between
registers of different subtrees took hold buffers.

Clock tree
----------

make clock-tree-report on each sign-off database, with the sign-off command's
slow-corner extraction and power table (release 1.2.2 is run 33's
gcr-base-eco):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.2
     - Release 1.3
   * - Ungated sinks, insertion min / mean / max (ns)
     - 6,148, 2.728 / 2.975 / 3.539
     - 2,364, 3.234 / 3.472 / 4.340
   * - Gated sinks, insertion min / mean / max (ns)
     - 1,191, 2.601 / 2.774 / 3.066
     - 4,975, 3.071 / 3.348 / 4.129
   * - Gated mean minus ungated mean
     - -0.201 ns
     - -0.123 ns
   * - Spread over all 7,339 sinks
     - 0.938 ns
     - 1.269 ns
   * - Buffers, inverters, clock gates
     - 1,937, 427, 12
     - 2,579, 443, 158
   * - Tree power (buffers, inverters and gates)
     - 39.969 mW of 93.134 mW
     - 25.866 mW of 63.609 mW

The five worst gating setup paths (enable into GATE, slow corner), with their
ends' places in um:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Apart
   * - +0.317 ns
     - u_core_reset_sync.sync_q (549.2, 145.2)
     - gen_stream[2].u_packer.u_close_gate (467.8, 1018.5)
     - 955 um
   * - +0.621 ns
     - port rst_n (451.4, 0.5)
     - gen_stream[2].u_packer.u_close_gate (467.8, 1018.5)
     - 1,034 um
   * - +0.902 ns
     - port ingress_valid (0.5, 864.4)
     - u_ingress.gen_entry[1].u_entry_gate (52.6, 856.4)
     - 60 um
   * - +0.935 ns
     - u_core_reset_sync.sync_q (549.2, 145.2)
     - gen_stream[2].u_packer.u_sequence_gate (609.4, 1310.0)
     - 1,225 um
   * - +0.987 ns
     - u_core_reset_sync.sync_q (549.2, 145.2)
     - gen_stream[3].u_packer.u_sequence_gate (561.8, 1294.8)
     - 1,162 um

Four of the five start at the core reset: the synchronizer sits by the pins on
the south edge, and the packers' gates of streams 2 and 3 lie a millimetre
north. The reset reaches each enable through the gate's load condition.

Sign-off and own checks
-----------------------

The base's sign-off command (2,992 s, with ``--record``)::

  SIGNOFF FAIL gcr-base (not signed off): 26 passed; failed: clocks, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - clocks, slew at the typical corner (each mode)
     - 168.77 ps at u_record_queue.die_page[9]'s clock pin, 2 of 7,446 pins over
     - 150 ps
   * - goals, clock_power_mw
     - 26.757 mW (65.7% of 40.696)
     - 24.41 mW (60%)
   * - goals, power_mw
     - 63.609 mW (68.3% of 93.134), met
     - 79.16 mW (85%)
   * - goals, bench_cycles_per_unit
     - 74.978 (pending, as in every release)
     - 66.0
   * - setup, slow corner, func
     - +0.147 ns
     - met
   * - hold, fast corner, func
     - +0.021 ns
     - met
   * - port skew, clk, slow corner, func
     - 0.476 ns
     - 0.5 ns
   * - port skew, hclk, slow corner, func
     - 0.344 ns
     - 0.5 ns

Every other check passed: design, size, structure, antenna, equiv, placement,
grid, parasitics, electrical (the 0.85 ns transition limit among them), slack,
corners, crossings, exceptions, constrained, sdc, lvs, coverage, power,
routing, rtl, ir, gatesim, macros, mutants and drc.

The two pins over the slew limit hang on clknet_2_3_0 of the record queue's
die 0 gate, a sg13g2_buf_16 at (1102.1, 1591.4) um that drives four die_page
registers beside it and two far-sink buffers, one of them with a diode 250 um
north at (1172.2, 1844.6) um. The flow's ECO repeats only clock nets over the
slow corner's 0.85 ns. Release 1.2.2's reduced ECO revision met the same kind
of miss (153.4 ps) and mended it with a clock stage that puts a buffer halfway
along the routed path to the farthest load; release 1.3's flow has no such
stage, since it left main with the ECO targets.

Own checks of the base: make scan-shift passes (9 of 9 chains), make x-check
passes, make antenna-strict passes (0 markers), and make check-final fails on
utilization alone (23 of 24 items pass).

Reduced revision
----------------

The reduced revision's flow ran beside the base's sign-off: floorplan 21 s,
tree 267 s, global route 1,803 s, detailed route 1,986 s, ECO 2,462 s and
finish 307 s, from 06:18 to 08:12. Its sign-off command::

  SIGNOFF FAIL gcr-reduced (not signed off): 27 passed; failed: clocks, goals; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - clocks, port skew on clk, slow corner (func and capture)
     - 0.560 ns at u_record_queue.rec_data[39]'s clock pin (3.521 ns against a mean of 2.961), 8 of 392 port registers over
     - 0.5 ns
   * - goals, clock_power_mw
     - 28.006 mW
     - 24.90 mW
   * - goals, power_mw
     - 65.110 mW, met (2.4% above the base's 63.609)
     - 80.74 mW
   * - goals, bench_cycles_per_unit
     - 74.978 (pending)
     - 66.0
   * - clocks, register clock-pin slew, typical corner
     - 148.19 ps, met
     - 150 ps
   * - setup, slow corner; hold, fast corner (func)
     - +0.260 ns; +0.024 ns
     - met

Own checks of the reduced revision: make pin-match passes (376 pins kept, 24
south pins 243.14 um higher, and its self-test caught a moved pin), make
scan-shift, make x-check pass, and make check-final fails on utilization
alone: 60.0% of the reduced L core (cells 1.098 and macros 1.144 mm2 over
3.735 mm2) against 52 to 58%. make antenna-strict passes (935 s).

The port skew is new in this release. rec_data[39]'s register sits by the
record pins at the north edge, on clknet_leaf_174_clk_regs, whose
sg13g2_buf_16 stands at (896.2, 1897.6) um; why that branch arrives 0.56 ns
after the mean was not read. The clock stage would also split the net of
die_page[149] (148.19 ps, over its 140 ps target).

Views and interface
-------------------

``make views VARIANT=reduced`` wrote its 13 files too, and ``make
interface-compare VARIANT=reduced`` found its pin table (27,537 bytes) and the
LEF's pin part (69,665 bytes) equal to release 1.2.2's reduced revision's.

``make views VARIANT=base`` on run 38's base (118 s) wrote its 13 files, and
``make interface-compare VARIANT=base`` found its pin table (27,429 bytes)
and the LEF's pin part (69,771 bytes) equal to release 1.2.2's byte for byte,
after its self-test caught a pin moved by 0.42 um. These views are of a build
that is not signed off.

Power
-----

The sign-off command's power check, split by make power-tables
(doc/generated/power-1.3.rst) and set beside release 1.2.2's by make
power-compare (doc/generated/power-1.3-against-1.2.2.rst):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2.2 (run 33)
     - Release 1.3 (run 38)
   * - Total
     - 93.134 mW
     - 63.609 mW
   * - Clock network
     - 40.696 mW
     - 26.757 mW
   * - Sequential (the registers)
     - 32.075 mW
     - 15.519 mW
   * - Combinational
     - 6.862 mW
     - 7.831 mW
   * - Macros
     - 13.501 mW
     - 13.502 mW

The registers halved: the record queue's from 10.04 to 4.55 mW, the pool's
from 4.17 to 0.51, the registers unit's from 1.61 to 0.14. The clock network
fell by a third, not to the 60% goal: its buffers and inverters rose from
2,400 to 3,065, the far-sink buffers from 22 to 161, and the balance added 82
delay buffers and 33 gate delays. Every buffer above a gate toggles in every
cycle. This is the first attempt at the clock power goal; the tree's buffer
count is where the next one starts.

After the run
-------------

Two changes for the next build were tried on run 38's databases in scratch
copies, each on its own stage.

**Clock stage.** flow/clock_slew.tcl (commit 84d714d) ran on a copy of the
base's ECO output, with 6 threads (776 s), and the flow's finish after it
(340 s)::

  ECO: 7446 clock pins at the typical corner, worst 168.8 ps at u_record_queue.die_page[9]$_DFFE_PN0P_/CLK on clknet_2_3_0_u_record_queue.gen_die[0].u_die_gate.gated_clk
  ECO: clknet_2_3_0_u_record_queue.gen_die[0].u_die_gate.gated_clk split at (1188.3, 1667.8) um, 1127 of 2253 um along the path to far_clock_5214572; 1 loads and 1 diodes moved
  ECO: round clock routes 2 nets again
  ECO: 7446 clock pins at the typical corner, worst 127.6 ps at u_record_queue.die_page[325]$_DFFE_PN0P_/CLK on clknet_2_0_0_u_record_queue.gen_die[14].u_die_gate.gated_clk

``signoff run signoff/gcr.toml --only clocks`` with an --out of its own on
that copy passed all 24 items: the worst register clock pin at 127.64 ps, 0 of
7,446 over 150 ps, and port skew of 0.476 ns on clk and 0.344 ns on hclk at
the slow corner, as in the run. The other checks were not run on the copy:
the two new nets change the routing, the slack and the drc that the full
sign-off judges.

Its first try stopped on a clock gate's CLK pin (268 ps, which no check
limits) and on a net name whose brackets had lost their backslashes; the
stage now reads register clock pins alone and looks a net up with the
backslashes put back. The split's first round ran before the routed-path
procedure moved to flow/eco_procs.tcl. The first round was run again with
commit 84d714d's files and gave the same split at the same place, and the
ECO's clock repeater on the moved procedure, run on a copy of round 2's
database, gave run 38's two repeaters at the same places and lengths.

**Tree buffers.** In run 38 the tree builder chose sg13g2_buf_16 for all
2,179 of its buffers, and they drew 22.3 of the clock network's 26.8 mW. The
tree stage was run again on run 38's placed database with ``-buf_list
{sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16`` added to CTS_ARGS (4
threads, 284 s), and both tree databases were judged by make tree-power
(placement parasitics, the typical corner and run 38's sign-off activity) and
make clock-tree-report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38's tree
     - With the buffer list
   * - Tree buffers
     - 2,179 buf_16
     - 1,012 buf_16, 1,167 buf_8
   * - Tree cells' power, tree stage
     - 25.605 mW
     - 17.949 mW
   * - All cells' power, tree stage
     - 65.308 mW
     - 57.639 mW
   * - Worst register clock-pin slew, typical corner
     - 101.4 ps
     - 103.9 ps
   * - Spread over all sinks, slow corner
     - 0.438 ns
     - 0.483 ns
   * - Gated mean minus ungated mean
     - +0.016 ns
     - +0.011 ns

On run 38's tree the tree-stage estimate read 25.6 mW where sign-off read 26.8
mW for the clock network of the routed block, so the list, if its saving
holds through routing, brings the clock network near 19 mW against the goal
of 24.41 mW. This is the second attempt at the clock power goal; flow/config.mk carries it
for the next build.

The global route stage then ran on the trial's tree database (8 threads,
3,787 s), with commit 7e6e1bd's files:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - With the buffer list
   * - Overflow after 30 iterations
     - 13
     - 20
   * - Setup, hold before repair
     - -4.39, -1.69 ns
     - -4.37, -2.27 ns
   * - Setup endpoints after repair_design, hold endpoints
     - 84, 9,644
     - 20, 7,360
   * - Hold after its repair
     - +0.040 ns
     - -0.235 ns at u_record_queue.count[125]'s SCD, TNS -0.268 ns
   * - Antenna repair (outside the session in both)
     - 220 diodes on 166 nets, at most 6 on one net
     - 274 diodes on 169 nets, 42 on net11598
   * - Setup, hold at the stage's end
     - +0.06, +0.01 ns
     - -1.52, -0.24 ns

Fewer endpoints needed repair, but the hold repair left one scan path short,
and the antenna repair put 42 diodes on net11598, a sg13g2_buf_8's net of 50
pins in the east column's corridor (x 1,547 to 2,233, y 680 to 851 um), whose
slew at the stage's end read 3.37 ns. That is a weakness of the antenna
repair outside the incremental session that run 38 did not show: it adds
diodes to a net in each iteration for as long as its rule stays broken, and
nothing bounds them. The trial was not routed further. Whether the ECO rounds
mend both, and what the list saves once routed, are open.

Layout
------

.. image:: layout-38.png

The picture is drawn by scripts/layout_picture.py (make picture RUN=38) from
the base's 6_final.odb.

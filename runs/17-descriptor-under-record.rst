Run 17: descriptor table under the record SRAM
==============================================

Run 16 left 310 tracks of overflow at global route, 220 of them over the
descriptor table, and detailed routing shorted the 32 nets that crossed it.
Its timing had two further causes. The tree builder treated the macro columns
with their corridors as obstructions and moved the capture gates' root buffers
up to 718 um north of their registers, so each gate drove 715 fF. And no
repair ran after global route, so fanout buffers of the smallest size drove
300 fF with 1.9 ns of slew.

This run built commit 840f1c1 from a fresh clone with make signoff, on 8
threads, with three changes:

* The descriptor table hangs under the west record SRAM, flush with its east
  edge, with its pins to the south.
* The tree is built with -no_obstruction_aware, and each buffer is legalized
  to the nearest free site (largest move 193 um, against 360 um in run 16).
* flow/global_route.tcl repairs slew, capacitance, setup and hold against
  global-route parasitics, and puts in antenna diodes, with incremental
  reroutes in between.

The first attempt was stopped at detailed routing: appending the table to the
macro list had moved rec_data[31:0] over it, next to the AHB pins, and the
router left one Metal2 short between two pins at the north edge. The pins were
put back (commit 9dc4700), the floorplan script now stops on any two pins
closer than two sites, and the run started again from a fresh clone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16
     - Run 17
   * - Clock tree
     - mean clk register arrival 3.51 ns; capture gates 715 fF once routed
     - mean clk register arrival 2.76 ns; SRAMs 0.39 to 0.63 ns ahead; each
       capture gate beside its root buffer
   * - Global route
     - 310 tracks of overflow; setup -5.86 ns, hold -2.41 ns, no repair
     - no overflow; setup -0.90 ns and hold -0.53 ns before repair, +0.01 ns
       and -0.11 ns after it (54 buffers, 178 hold buffers, 230 diodes)
   * - Detailed route
     - 342 violations after 15 iterations, 14 antenna nets
     - no violation after 5 iterations (11 minutes); 11 antenna violations,
       14 diodes, then none
   * - Extracted, before the ECO
     - setup -6.86 ns, hold -2.55 ns
     - setup -0.85 ns, hold -0.08 ns, TNS -29.5 ns

ECO
---

The ECO stage needed three more corrections, each made on the routed database
of this run by restarting make signoff at the ECO stage:

* The extractor, run in the ECO session, rewrote every wire without its patch
  shapes, and detailed routing read some ends as diagonal segments
  (DRT-1010). It now runs in a process of its own (commit bc3507b).
* repair_antennas after the ECO's reroute stopped on GRT-0232, and the
  router's stubborn-tile iterations from 46 on took 30 minutes without
  clearing the last two violations (commit 453f5c9).
* Resized cells had been locked with the unchanged ones, so they overlapped
  their neighbours, and the macros came out PLACED instead of FIRM (commits
  8b6a40d and 15dca73). Those overlaps gave the placement failure, the LVS
  shorts and nearly all DRC markers of the second sign-off below.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - ECO with locked resized cells (453f5c9)
     - ECO as corrected (15dca73)
   * - placement
     - fail: 15 overlaps
     - pass
   * - slack
     - setup -0.70 ns (125 endpoints), hold met
     - setup -1.07 ns (55 endpoints, TNS -10.3 ns), hold met
   * - routing
     - 4 router violations and 14 shorts at overlaps
     - one VDD to VSS short on Metal4 where the descriptor table abuts the
       record SRAM
   * - lvs
     - 6 shorts
     - the same supply short
   * - drc
     - 394 markers, from the overlaps
     - 2 markers (M2.b and NW.b1), both where the two SRAMs abut
   * - clocks
     - slew 317 ps on 5 capture registers of PB2; port skew met
     - the same
   * - electrical
     - 114 slew and 108 capacitance pins over
     - 125 slew and 105 capacitance pins over
   * - antenna
     - 8 nets
     - 16 nets

Every other check passed in both, among them crossings, structure, rtl and
gatesim with the entries and the bench of this session, and IR drop (0.06%).
The second verdict was SIGNOFF OPEN: every failed check stood in
signoff/pending. On its final database the scan shift, the X check and the
floorplan check passed (50.3% of the L core). Its strict antenna deck was
not read.

Causes found
------------

* The two SRAMs' Metal4 supply pins meet where they abut. Run 18 leaves a row
  height between them.
* A leaf of PB2's capture tree reaches registers in corridor A and corridor B,
  430 um apart across PB1 and PB2.
* The resizer times on the placement estimate once one is made, even after
  read_spef. The write path's registers across PB1 and PB2 read 156 fF
  estimated and 400 fF extracted, and stayed over the 300 fF limit. Over a
  sample of 1,170 nets the estimate was 5% under extraction, so the error is
  in the nets that detour round the SRAM columns. With the placement estimate
  the ECO closed at +0.5 ns by its own count and at -0.30 ns once routed; on
  the extracted values alone it closed at -0.13 ns (a trial on a copy).
* Sign-off read the worst setup path 0.6 to 0.9 ns worse than the flow's own
  extraction, because it uses the slow corner's maximum RC and the kit's via
  resistances.

Run 18 took all of these at once (see Run 19).

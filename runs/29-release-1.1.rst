Run 29: release 1.1
===================

Run 29 builds commit b92d8c8 from a fresh clone with an empty build folder, in
one uninterrupted ``make signoff FLOW_CORES=12 REDUCED_FLOW_CORES=8
SIGNOFF_CORES=6``: the base to GDS, then the base's sign-off command and own
checks beside the reduced revision's flow, then the reduced revision's
sign-off command and own checks. Each revision's own checks run beside its
sign-off command. An earlier attempt at commit 967d39f (29a below) was
stopped in the base's ECO, after its first extraction had shown the clock
nets that commit b92d8c8 repairs.

Stage times, from build/stage-times.txt (start in UTC):

.. list-table::
   :header-rows: 1

   * - Revision
     - Stage
     - Start
     - Time
   * - base
     - synthesis, floorplan
     - 17:15
     - 55 s, 62 s
   * - base
     - placement
     - 17:17
     - 546 s
   * - base
     - tree
     - 17:26
     - 159 s
   * - base
     - global route
     - 17:28
     - 404 s
   * - base
     - detailed route and fill
     - 17:35
     - 886 s
   * - base
     - ECO, six rounds
     - 17:50
     - 1,501 s
   * - base
     - finish and GDS
     - 18:15
     - 225 s
   * - base
     - sign-off command, 6 threads
     - 18:19
     - 2,078 s
   * - base
     - scan shift, X check, floorplan check, strict deck
     - 18:19
     - 46 s, 8 s, 11 s, 842 s
   * - reduced
     - floorplan and legalization, tree, global route
     - 18:19
     - 16 s, 145 s, 347 s
   * - reduced
     - detailed route and fill, 8 threads
     - 18:27
     - 1,518 s
   * - reduced
     - ECO, six rounds
     - 18:52
     - 1,630 s
   * - reduced
     - finish and GDS
     - 19:20
     - 218 s
   * - reduced
     - sign-off command, 6 threads
     - 19:23
     - 1,910 s
   * - reduced
     - pin match, X check, floorplan check, scan shift, strict deck
     - 19:23
     - 4 s, 8 s, 9 s, 37 s, 724 s
   * - base and reduced
     - views of each revision (make views), once its sign-off files were written
     - 19:05, 19:24
     - 88 s each

The whole run took 2 h 40 min, from 17:15 to 19:55. At commit 201a0f6 the
same work took about six hours, most of it in sequence.

The findings of the review
--------------------------

**Strict antenna deck missing from signoff/pending.** Commit 4804d60 added the
row antenna-strict-reduced with run 27's figure (12 markers, 223.04 against
200). Run 29's strict deck gives 0 markers on both revisions, so the row is
removed from signoff/pending with this record:

.. code-block:: text

   base:    ANTENNA STRICT PASS: 0 markers
   reduced: ANTENNA STRICT PASS: 0 markers

**The strict deck and check_antennas disagree.** scripts/antenna_report.py now
prints each marker's rule, box and ratios, and scripts/antenna_markers.py maps
a marker to its pin and net and prints the flow's figures beside it. The
reduced database of run 27 was gone, so the gate was read from the record's
figures and from test layouts of the SRAM alone:

* Run 27's marker at (1942.52, 1753.62) um lies on a gate of A_BIST_ADDR[7] of
  the east record SRAM, whose gate area is 0.20085 um2 in two polygons
  (twelve markers are two polygons on six cumulative layers). In run 27 that
  SRAM was u_sram_lba, because the old sort put u_sram_addr west; the message
  of commit 967d39f names u_sram_addr, which holds only for the corrected
  order.
* The SRAM's own Metal2 behind that pin is 16.18 um2, a ratio of 80.55, which
  the LEF gives as ANTENNAMAXAREACAR 81.12. check_antennas leaves it out: on a
  test layout with a 100 um Metal2 wire on the pin, it read PAR 99.68, and
  the deck read 210.00.
* The diode placed beside each SRAM input joins the net through Metal3 or
  higher in most cases (1,541 of the 2,598 SRAM inputs of run 28's base had no
  diode on the pin's layer), so it does not cover the Metal2 stage. Both
  tools agree on that: with the diode joined through Metal3, the deck's Metal2
  ratio and check_antennas' Metal2 limit stay unprotected.
* Run 27's ratio of 223.04 therefore holds about 142 of routed Metal2, which
  check_antennas passed against its lowered limit of 180.

On all three SRAM types the deck's gate area equals the LEF's ANTENNAGATEAREA
for every input pin, and the deck's internal Metal2 equals
ANTENNAPARTIALMETALAREA plus the pin square. Commit 967d39f gives the flow
copies of the SRAM abstracts with each input's gate area scaled by
(1 - CAR / 200), so that the flow's ratio reaches 200 exactly where routed
plus internal ratio does, and the 10% margin applies on top. In run 29 the
base's global route found 197 nets over a limit at the first repair (151 in
run 28 with the kit's abstracts), the sign-off command's antenna check passed
on both revisions, and the strict deck gave no marker on either. The reduced
revision of run 29 is a new layout, so the gate of run 27 was not measured
again on it.

**The flow does not see what sign-off sees.** Run 28 (runs/28-transition-limit.rst)
found the cause: the platform gives Metal5 0.086 fF/um where the extraction
gives 0.201, and Metal5 carries the long nets over the SRAMs. Commit 6b3e67d
puts the fitted values in flow/layer_rc.tcl, and global route now writes its
estimate at each corner. On attempt 29a, with the estimate of the flow's own
global routes against the first extraction (scripts/rc_compare.py), the
extracted capacitance of nets over 20 fF lay within 0.74 and 1.14 of the
estimate for 80% of them (median 0.95), where run 28's comparison with the
platform's values, against a fresh global route, gave 0.66 to 1.67 (median
0.88). The worst nets of the first
extraction:

.. code-block:: text

   net                                        C grt  C spef   R grt  R spef  length grt / routed by layer (um)
   net1440                                    571.8   575.5    2741    2504  M2:65/13 M3:187/91 M4:1044/904 M5:2088/2032
   net11400                                   542.1   484.2    4500    2212  M2:734/541 M3:864/631 M4:583/313 M5:1548/1454
   delaynet_3_clk                             439.6   459.9    2309    1991  M2:115/21 M3:324/82 M4:1138/672 M5:1620/1469
   net14566                                   427.1   455.5    2608    2262  M2:137/69 M3:562/297 M4:1188/710 M5:1411/1236

Global route against the first extraction of the routed block, at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route (setup / hold, misses)
     - First extraction (setup / hold, misses)
     - ECO round 1
   * - 26 (platform RC)
     - +0.21 / +0.06 ns, none
     - -2.07 / -0.06 ns, 94 slew, 149 capacitance, 19 fanout
     - 99 buffers, 421 nets routed again
   * - 28 (platform RC, 0.85 ns limit)
     - +0.17 / +0.06 ns, 5 slew, 1 fanout
     - +0.05 / -0.03 ns, 68 slew, 2 fanout
     - 46 buffers, 550 nets
   * - 29 (fitted RC)
     - +0.21 / +0.02 ns, 18 slew, 1 fanout
     - +0.25 / -0.06 ns, 8 slew, 2 fanout
     - 17 buffers, 189 nets

The misses that remain at global route are nets routed round a column of
SRAMs. The channel between the columns is full, so a net from corridor A to
corridor B can take the east lane or the west side: net9974 of attempt 29a
ran from (1519, 796) down to corridor A, east to x = 2505, up the east lane
and back west along corridor B, about 2,400 um for a 560 um span. Global
route already sees those detours, and its estimate of them is pessimistic
(net11400: 4,500 against 2,212 ohm).

**Data transitions.** The constraints note derives 0.85 ns, a tenth of the clk
period, between the delay tables' index points at 0.64 and 1.26 ns, and
gcr_common.sdc sets it in every mode (commit 4804d60). No capacitance limit is
added, because at that transition every cell stays under 45% of its
max_capacitance (scripts/transition_limit.py). Three causes of misses were
found on the way and fixed:

* Output ports: repair_design never buffers a net that drives a port, and the
  slot_req_addr port buffers sat up to 2 mm from their pins (run 28). Each
  output's buffer now moves to its pin after global placement (6b3e67d).
* Clock nets round a column: in attempt 29a the nets into clkbuf_0_clk and
  clkbuf_regs_0_clk ran 2,245 and 2,034 um round the west column, at 0.97 and
  0.87 ns. The ECO now puts a sg13g2_buf_16 halfway along such a net's routed
  path (b92d8c8).
* One tie cell shared by capture registers up to 3 mm apart (RESET_B at
  1.02 ns in 29a), because the registers moved after the ties were shared.
  They now move first (b92d8c8).

The sign-off command's electrical check on the base of run 29 (run 26 read
2.35 ns at _52957_/D against Liberty's 2.507 ns, and 61.4 fF on an SRAM
output):

.. code-block:: text

   slew/func/slow_1p08V_125C: 0 pins over; worst _61585_/A1 0.8316 ns (at most 0.85)
   slew/func/typ_1p20V_25C: 0 pins over; worst fanout11298/A 0.6941 ns (at most 0.85)
   capacitance/func/slow_1p08V_125C: 0 pins over; worst gen_buffer[2].u_page_buffer.u_sram.u_macro/A_DOUT[54] 18.89 fF (at most 64)

The repair after global placement inserted 7,827 buffers in 1,809 nets for
the limit, and the base's utilization of the L core is 51.9% (50.9% in run
26), inside the floorplan check's band of 48 to 52%. No clock pin went over
the limit in run 29's base, so no clock repeater was placed.

**The worst setup path.** Run 28's worst path, PB2's A_DOUT[3] to capture_data[3] at +0.215 ns, had its
capture register 850 um from the pin, and commit 59cdbae fixed that cause
(runs/28-transition-limit.rst). On run 29's final base, with
the ECO's last extraction at the slow corner (scripts/path_places.tcl), the
worst path is gen_stream[3].u_packer.pad_active to gen_stream[3].u_packer.crc[7]
at +0.322 ns. Its launch register is at (338.6, 1207.7) um and its capture
register at (373.2, 807.0) um, 435 um apart in the west leg between the two
corridors. The path crosses that span four times:

.. code-block:: text

   pin                                   cell                 x_um      y_um  net span (um)
   fanout12939/X                         sg13g2_buf_2        344.88   1192.59      340
   wire10832/X                           sg13g2_buf_8        348.24   1041.39      361
   fanout10829/X                         sg13g2_buf_2        356.40    878.85      366
   wire7328/X                            sg13g2_buf_4        345.12   1060.29      196
   _39902_/Y                             sg13g2_inv_1        339.60   1226.61       53
   load_slew6094/X                       sg13g2_buf_4        325.44   1192.59      300
   _49389_/Y                             sg13g2_inv_2        329.76    909.09      336
   load_slew5768/X                       sg13g2_buf_4        348.00   1200.15      289
   fanout5764/X                          sg13g2_buf_1        347.04    912.87      143
   fanout5753/X                          sg13g2_buf_1        347.04    825.93       70
   _64283_/Y                             sg13g2_a22oi_1      367.20    799.47        8

Fifteen of its 25 stages after the launch register are buffers. The packer's control logic for stream 3
sits near corridor B and its CRC registers near corridor A, and the signal
goes back and forth between them through gates on both sides. The CRC
registers are on the packer's gated clock (crc_clk), which arrives at 2.392 ns
against 2.893 ns at the launch register, so the path also loses 0.5 ns to
skew. We did not fix either cause in this release. Holding each packer in a
region, or balancing the gated clock against the free one, would be the next
step, and both are listed as open.

**Stamps that nothing reads.** The specification (Sizing) now says that the
stamp half of each descriptor is written and never read, why it is kept (the
kit's smallest single-port SRAM of 64 words is 64 bits wide, and a later record
format can carry the unit's age), and that the stamp mutant survives for that
reason. No RTL was changed.

**The record SRAMs' order.** flow/floorplan.py finds every macro by its exact
name and stops when a query matches nothing (4804d60). u_sram_lba, which holds
rec_data[63:32], now stands west under those pins. scripts/check_floorplan.py
checks the order (macros.record_order) and its self-test swaps the two SRAMs.
The first line is run 29's check on the final base, the second the self-test
on run 28's placed database (6 of 6 faults seen):

.. code-block:: text

   PASS          macros.record_order  rec_data[63:32] at x 736.80..1434.72 within u_sram_lba x 734.40..1437.23 um; rec_data[31:0] at x 1569.60..2267.52 within u_sram_addr x 1567.20..2270.03 um
   DETECTED  swapped records: u_sram_lba and u_sram_addr swapped; macros.record_order: 32 of the rec_data[63:32] pins outside u_sram_lba ...

The other macro queries of check_floorplan.py matched by master or by a name
prefix, and now need the exact name too.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Base (setup / hold at the start, repairs)
     - Reduced
   * - 1
     - +0.25 / -0.06 ns; 39 resized, 17 buffers, 189 nets routed again
     - +0.62 / +0.02 ns; 19 resized, 15 buffers, 102 nets
   * - 2
     - +0.32 / -0.07 ns; 5 resized, 1 buffer, 69 hold buffers, 149 nets
     - +0.61 / +0.02 ns; 7 resized, 3 buffers, 1 hold buffer, 19 nets
   * - 3
     - +0.32 / +0.02 ns; 3 drivers sized up, 1 resized, 2 hold buffers, 12 nets
     - +0.61 / +0.02 ns; 1 driver sized up, 3 resized, 6 nets
   * - 4 and 5 (antennas)
     - 4 diodes, 4 nets; round 5 found nothing
     - 3 diodes, 3 nets; round 5 found nothing
   * - 6
     - nothing, ends at +0.32 / +0.02 ns
     - nothing, ends at +0.61 / +0.02 ns

No clock pin was over the limit at any extraction of run 29, so no clock
repeater was placed in either revision.

Sign-off
--------

``signoff run signoff/gcr.toml -D variant=base -j 6 --record``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   28 of 28 items passed, 376 s
     slew/func/slow_1p08V_125C: 0 pins over; worst _61585_/A1 0.8316 ns (at most 0.85)
     capacitance/func/slow_1p08V_125C: 0 pins over; worst gen_buffer[2].u_page_buffer.u_sram.u_macro/A_DOUT[54] 18.89 fF (at most 64)
   PASS  slack        63 of 63 items passed, 379 s
   PASS  clocks       24 of 24 items passed, 602 s
     slew/func/typ_1p20V_25C: 99.063 ps (at most 150), u_record_queue.return_slot[1]$_DFFE_PN0P_/CLK; 0 of 7446 pins over
     port_skew/func/slow_1p08V_125C/clk: 0.36123 ns (at most 0.5), u_record_queue.rec_data[47]$_DFFE_PN_/CLK at 3.163, mean 2.802; 0 of 393 port registers over
   PASS  routing      6 of 6 items passed, 705 s
   PASS  lvs          12 of 12 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 2072 s
   SIGNOFF OPEN gcr-base (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/gcr-reduced.toml -D variant=reduced -j 6 --record``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 178 s
     slew/func/slow_1p08V_125C: 0 pins over; worst clkbuf_regs_0_clk/A 0.7293 ns (at most 0.85)
     capacitance/func/slow_1p08V_125C: 0 pins over; worst gen_buffer[2].u_page_buffer.u_sram.u_macro/A_DOUT[22] 21.85 fF (at most 64)
   PASS  antenna      1 of 1 items passed, 180 s
   PASS  slack        63 of 63 items passed, 184 s
   PASS  frozen       1 of 1 items passed, 259 s
   PASS  lvs          12 of 12 items passed, 691 s
   PASS  drc          3 of 3 items passed, 1904 s
   SIGNOFF OPEN gcr-reduced (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

Both revisions fail only the throughput goal (74.978 cycles a unit against
66), which stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 26
     - Base, run 29
     - Reduced, run 26
     - Reduced, run 29
   * - setup, slow corner
     - +0.196 ns
     - +0.322 ns
     - +0.173 ns
     - +0.542 ns
   * - hold, fast corner
     - +0.020 ns
     - +0.021 ns
     - +0.020 ns
     - +0.022 ns
   * - worst data transition, slow corner
     - 2.35 ns
     - 0.832 ns
     - not read
     - 0.729 ns (a clock root input)
   * - clock-pin slew, typical corner
     - 91.9 ps
     - 99.1 ps
     - 106.7 ps
     - 99.4 ps
   * - IR drop, worst rail
     - 0.053%
     - 0.041%
     - 0.072%
     - 0.043%
   * - power on the workload
     - 93.5 mW
     - 93.1 mW
     - 93.6 mW
     - 93.3 mW
   * - utilization of the L core
     - 50.9%
     - 51.9%
     - 56.0%
     - 57.1%
   * - strict antenna deck
     - 0 markers
     - 0 markers
     - 22 markers
     - 0 markers

Own checks
----------

Every own check passed on both revisions: scan shift through all nine chains
(917 or 918 flops on clk, 107 on hclk), the X check, the floorplan check on
the final database (24 of 24, utilization 51.9% and 57.1%), the strict
antenna deck (0 markers each), and the reduced revision's pin match (376
kept pins in place, 24 south pins 243.14 um higher, 0 mismatches, and its
self-test saw a pin moved by one unit). ``make views`` wrote the 13 views of
each revision. The layout pictures are runs/layout-29.png and
runs/layout-29-reduced.png.

What was not done
-----------------

* The worst setup path's two causes, the spread of stream 3's packer and the
  0.5 ns of skew from its gated CRC clock, are not fixed.
* The channel between the SRAM columns was not widened, so nets between the
  corridors still take detours that the flow then repairs.
* The clock repeater of the ECO was tested on attempt 29a's database only
  (it placed repeaters at (414.2, 1123.5) and (453.6, 1152.1) um on the two
  nets), and no run has used it.

Release 1.1 notes
-----------------

Release 1.1 is commit b92d8c8. Run 29 built it from a fresh
clone with an empty build folder, in one uninterrupted `make signoff
FLOW_CORES=12 REDUCED_FLOW_CORES=8 SIGNOFF_CORES=6` that took 2 h 40 min
(runs/29-release-1.1.rst gives each stage's time). ``make views`` then wrote
the hand-off views of both revisions from that run's databases. Run 31 built
both revisions again from an empty build folder, at the later commits that
leave every release stage's inputs unchanged, and both sign-off commands gave
SIGNOFF OPEN with run 29's figures.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict (run 29)
     - Open
   * - gcr-base
     - SIGNOFF OPEN
     - the throughput goal
   * - gcr-reduced
     - SIGNOFF OPEN
     - the throughput goal


Every check of the sign-off command passes on the base, and its own checks
pass: scan shift through all nine chains, the X check, the floorplan check on
the final database (24 of 24) and the strict antenna deck (0 markers).
The same holds for the reduced revision, whose own checks add the pin match
(376 kept pins in place, 24 south pins 243.14 um higher, 0 mismatches). Both
strict decks give 0 markers, so signoff/pending holds only the throughput
goal's rows.

Since release 1.0 and the closure of run 26, the release fixes what a review
of runs 26 and 27 found (runs/28-transition-limit.rst, runs/29-release-1.1.rst):

* A transition limit of 0.85 ns, a tenth of the clk period, in the SDC of
  every mode. The worst data pin at the slow corner went from 2.35 ns (run
  26) to 0.83 ns.
* The flow's layer RC is fitted to the extraction. The platform gave Metal5
  less than half of its capacitance. Global route now ends within 0.04 ns of
  the first extraction (+0.21 against +0.25 ns), and ECO round 1 routed 189
  nets again, against 421 in run 26.
* Output port buffers at their pins, SRAM capture registers beside their
  pins, and the record SRAMs in the order of the bits they feed, each found by
  its exact name.
* The flow's SRAM abstracts count the SRAMs' own wiring in the antenna ratio,
  which check_antennas left out.
* ECO repairs inside the incremental global route, a check for nets without
  wires, and a repeater halfway along a clock net that is routed round a
  column of SRAMs.
* The own checks run beside the sign-off command, and every stage's time is
  recorded.

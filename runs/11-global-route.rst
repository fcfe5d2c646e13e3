Run 11: first global route
==========================

This run took the RTL of commit 05c61cb (the real arbiter and record queue,
before the RTL pipelining of runs 02 to 10) through placement, a clock tree and
global route, to judge the corridors and the channel. It also carried the new
placement hooks: tie cells shared after global placement, supplies connected
after detailed placement, and the TopMetal1 strap offset taken from the row
ends.

The tree and the global route came from flow/route_check.tcl (make
route-check) on 3_place.odb: clock_tree_synthesis with the CTS stage's
settings and no timing repair, then global_route with the per-layer
adjustments of flow/global_route_pre.tcl (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15). Two attempts were stopped before the one recorded here. The
first spent 50 minutes in three rounds of 50 rip-up iterations, and the
second kept dropping the clock tree's wide-spacing rule a few nets at a time
(GRT-0273) and restarting its iterations after each drop. The recorded run
builds the tree without that rule and caps the extra iterations at 10, so its
overflow is somewhat higher than a full run would leave.

.. image:: congestion-11.png

Pale gcells have 90% or more of their capacity in use (the router counts
macro and notch blockages as use), orange to dark red ones overflow by 1 to 3,
4 to 8 and more than 8 tracks. Macros are drawn as blue frames.

Results
-------

::

  Metal2          177719         84946           47.80%             1 /  3 / 2444
  Metal3          371914        190394           51.19%             6 /  1 / 698
  Metal4          446923        152903           34.21%             3 /  4 / 4954
  Metal5          629058        223399           35.51%             5 /  1 / 801
  Total          1625614        651642           40.09%            15 /  9 / 8897
  [INFO GRT-0018] Total wirelength: 5747500 um

The overflow was split by place from the gcell grid that global_route leaves
in the database (scripts/congestion_map.py prints the figures by macro and the
use of a band, and scripts/congestion_picture.py draws the map). Of 7,384
tracks of upright (Metal2 and Metal4) overflow, 6,950 lie over macros, where
Metal2 to Metal4 are blocked:

.. list-table::
   :header-rows: 1

   * - Place
     - Upright overflow
     - Across overflow
   * - record SRAMs
     - 3,892
     - 
   * - PB5
     - 1,233
     - 
   * - descriptor table
     - 962
     - 
   * - PB0
     - 744
     - 
   * - PB1 to PB4
     - 119
     - 
   * - band between PB5 and the record SRAMs
     - 232
     - 446
   * - corridor A
     - 0
     - 333
   * - corridor B
     - 0
     - 104
   * - channel between the columns
     - 196
     - 1

Across the corridors the across layers (Metal3 and Metal5) were in use as
follows, sampled every 194 um from the west edge:

::

  corridor A  0:41% 194:57% 389:76% 583:103% 778:93% 972:92% 1166:92% 1361:83% 1555:84% 1750:76% 1944:79% 2138:87%
  corridor B  0:36% 194:53% 389:74% 583:99% 778:87% 972:88% 1166:77% 1361:70% 1555:86% 1750:73% 1944:81% 2138:95%

Diagnosis
---------

* Corridors A and B carry their traffic at 120 um. Along the west column
  corridor A runs at about 92% and overflows only at its west mouth (103% at
  583 um), where the ingress logic enters. Bounding boxes of the placed nets
  give about 300 nets across corridor A in the west leg, more than the 210 of
  the plan, because corridor cells add their own local wiring. The corridors
  stay 120 um high, with no margin left in the west leg.
* The overflow is in upright wires that must cross a macro row. The worst is
  the row of record SRAMs: they stand 40 um apart and 702 um wide each, so the
  write side of the record queue and the register paths from the north channel
  have almost no way down. Over their 19 gcell rows, 3,892 tracks of overflow
  mean about 200 nets a row without a track. At about 18 upright tracks in a
  7.2 um gcell column (Metal2 and Metal4 after adjustment), that is 11 more
  columns, or about 80 um.
* PB5 and the descriptor table form the next row, with the 100 um channel as
  their only gap (2,195 tracks over them). PB0 is crossed by the cells that
  global placement put in the strip south of it (744).
* The tracks every 50 um in the picture are the via stacks under the
  TopMetal1 straps, which take Metal2 to Metal4 at each rail.

Fix
---

The record SRAMs move apart to a 130 um gap (40 plus the 80 um found above,
rounded up), centred over the channel between the columns, so that upright
wires run straight from corridor A through the channel and the gap to the
north channel (Run 12).

Other results
-------------

* Tie cells: 4,631 after repair_tie_fanout, 2,113 after sharing within 20 um
  squares. The squares were widened to 50 um for later runs.
* PDN-0110 (no via between Metal1 and TopMetal1): 163 in Run 01, 0 here. The
  strap offset came out at 13.5 um, with every strap edge at least 1.92 um
  from a row end.
* Placement: clk -7.65 ns (TNS -8121), as the RTL of this commit gives. After
  the tree without repair, -7.87 ns setup and -5.22 ns hold, and at global
  route -18.49 ns. These are not chased here.
* make ci-flow passed on the placed database in 5 minutes: every endpoint
  constrained in func, shift and capture (13,476 scan inputs not stitched),
  macros fixed and apart, every supply pin on its net, the early sign-off at
  SIGNOFF PARTIAL and the floorplan check 22 of 22 with 5 of 5 faults found.

Not checked
-----------

No detailed route, so no DRC count. The overflow comes from a capped route
on a tree without its spacing rule.

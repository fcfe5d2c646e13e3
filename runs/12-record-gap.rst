Run 12: record SRAMs apart
==========================

Run 11 showed that most of the global-route overflow was upright wiring that
had to cross a row of macros, the record SRAMs worst of all (3,892 tracks).
This run moved the record SRAMs apart to a 130 um gap, centred over the channel
between the columns (the west one from 764.16 to 607.68 um, the east one from
1507.20 to 1440.48 um), and otherwise repeated Run 11 on the same RTL (commit
05c61cb): placement, then flow/route_check.tcl with the tree built without its
spacing rule and 10 extra rip-up iterations. Tie cells were shared in 50 um
squares instead of 20 um ones.

.. image:: congestion-12.png

Results
-------

::

  Metal2          177294         83834           47.29%             1 /  3 / 1372
  Metal3          371898        185748           49.95%             4 /  1 / 564
  Metal4          446327        145580           32.62%             2 /  5 / 3358
  Metal5          628074        204775           32.60%             6 /  1 / 826
  Total          1623593        619937           38.18%            13 / 10 / 6120

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Total overflow (tracks)
     - 8,897
     - 6,120
   * - Upright overflow over the record SRAMs
     - 3,892
     - 1,597
   * - over PB5
     - 1,233
     - 1,040
   * - over the descriptor table
     - 962
     - 1,357
   * - over PB0
     - 744
     - 332
   * - Across overflow in corridor A / B
     - 333 / 104
     - 289 / 121
   * - Corridor A across use at 583 um / mid west column
     - 103% / 92%
     - 108% / 91%
   * - Tie cells after sharing
     - 2,113 (20 um squares)
     - 923 (50 um squares)
   * - PDN-0110 warnings
     - 0
     - 0
   * - clk WNS placed / at global route (ns)
     - -7.65 / -18.49
     - -7.57 / -13.04

The west record SRAM is now clear. What remains over the east one lies in its
west half, where the write nets of the record queue, placed south of it in the
band below, climb to its pins on the north edge. The row of PB5 and the
descriptor table now carries the largest share (2,397 tracks), with the
100 um channel as its only gap. The strap offset moved to 8.25 um with the new
row ends, still clear of every one by 1.29 um.

Open
----

* The PB5 and descriptor table row needs a way through. By the arithmetic of
  Run 11 (about 18 upright tracks in a 7.2 um gcell column), 1,040 tracks over
  PB5's 26 gcell rows and 1,357 over the table's 9 rows are about 40 and 150
  nets a row, which ask for about 20 and 60 um more of upright passage.
* The east record SRAM's write nets cross it from the south. Its write-side
  logic belongs north of it or in the gap.
* The corridors stay 120 um. Corridor A is full along the west column and
  overflows at its west mouth.

Not checked
-----------

No detailed route, so no DRC count. The overflow comes from a capped route
on a tree without its spacing rule. A CI run from a fresh clone of commit
816ff98, with this floorplan and the ci-flow target, placed the later RTL and
passed make ci.

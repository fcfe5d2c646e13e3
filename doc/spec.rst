Trailhead-GCR specification
===========================

Trailhead-GCR relocates the live units of victim blocks into new pages. Units
arrive on one 64-bit stream from the channel read path. Ingress checks each
unit's CRC and sorts it by stamp age into one of STREAMS destination streams.
Each stream packs its units into a 4 KB staging page held in SRAM. A closed page
goes to the program-path ECC encoder once its die is idle and the channel grants
it. The relocation record of every unit waits in the record queue until every
page that holds the unit is programmed, and then goes to the mapping engine.

What is seen at the ports and registers is defined in the interface note
(Trailhead-GCR interface). The units and the timing of their interfaces are in
the units note (Units and pipeline). This note gives the sizes, margins and
decisions behind them.

Sizing
------

STREAMS is 4. The page buffers number STREAMS + 2, so six 512x64 single-port
SRAMs. One 64x64 SRAM holds the descriptors {stamp, logical address} of up to
eight units for each of up to eight buffers. Two 256x32 two-port SRAMs hold the
records, one for each 32-bit half.

* A page holds at most eight unit starts, because units are 66 words and a
  page 512 (starts at 0, 66, ... 462).
* The record queue has 32 group entries of eight records each, which is the 256
  records of the two SRAMs.
* A page's physical address is bound when it closes, in its stream's order, so
  filling never waits for a block.

Records and groups
------------------

The plan's in-order group FIFO deadlocks when a stream goes quiet after a split
unit (review case S1). Groups therefore retire in any order once their own
outcome and, for a split page, the successor page's outcome are known. A page
that begins with the tail of a split unit is requested only after the page that
holds the head. The record queue then always finds the head's group when it
allocates the tail's group, and links the two. No record room is held back for
successors, because no group waits on another group's retirement.

A group does wait on its successor's request, and that request needs a free
entry. Only a page that is not yet requested can keep a group waiting, and such
a page sits in one of the STREAMS + 2 page buffers, so at most six entries wait
at once and 26 stay free to retire. The group entries must always outnumber the
page buffers. The groups model deadlocks when it is given as many entries as
buffers.

FLUSH counts a page that holds only the tail of a split unit as non-empty, so it
closes that page and the head's group can retire. Otherwise a stream that goes
quiet right after a split unit holds its records even after FLUSH.

These rules are checked by the two Murphi models that ``make model`` runs (see
the model-check note).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - clk
     - 8.51 ns
     - everything but the AHB front end
   * - hclk
     - hclk
     - 10 ns
     - gcr_ahb_slave, the irq register, the fabric side of each synchronizer
   * - scan shift
     - clk and hclk
     - 40 ns
     - both, in mode shift

The clocks are asynchronous. The crossings are the register access toggle
handshake, the interrupt level and the core-in-reset level, each through a
two-stage gcr_sync. The core reset is asserted at once and released after two
clk edges by gcr_reset_sync, and is passed straight through in test mode. The
front end's request register is reset by the core reset taken into hclk, so a
write pending at a core reset never takes effect after it (review case S4).

Timing budgets
--------------

* Port budgets leave 4.85 ns inside for ingress and program data, 3.65 ns for
  the east signals, 3.95 ns for records and 5.2 ns for AHB, after the external
  delay and the setup uncertainty.
* The page buffer reads in 6.42 to 6.66 ns at the slow corner, which leaves
  about 1.1 ns to a capture register after uncertainty, 5% OCV and setup. Every
  DOUT bit therefore goes straight to a capture register beside the pins, and
  the SRAMs are clocked about 0.5 ns ahead of the registers around them, which
  also covers their input hold of up to 1.05 ns.
* Grant latency: the grant is registered at the east edge (edge 1), the
  buffer's command register loads the read (edge 2), the SRAM reads (edge 3),
  the capture register takes word 0 (edge 4) and the prog_data register takes
  it (edge 5). A grant that arrives five cycles before the running page's last
  word waits one more cycle, so the bound is six cycles.

Throughput
----------

Ingress takes 66 cycles a unit and a transfer takes 512 cycles, so at full load
the program port is busy all the time and any burst of page closes must be held
in the two spare buffers. Full load is units back to back with classes in runs
of 4 to 24 units, a die program time of 2,000 cycles and the earliest grants.
Review case S3 shows that three streams can close pages within one transfer
time even then, which stalls ingress. This is not fixed, and the workload run
contains that sequence. The alternating and random class orders are measured
in runs of their own and are limits of the STREAMS + 2 pool.

Floorplan
---------

The first outline is 2340 x 1760 um with a 936 x 616 um notch at the southeast
corner, so the L holds 3.54 mm2. The macros take 1.144 mm2, and at 50%
utilization about 0.6 mm2 of cells gives this outline. The page buffers stand
in two columns around a 100 um channel on the line of the notch's west edge,
facing two 120 um corridors. The strip along the south edge west of the notch
(230 um, 9% of the placeable area) is kept free of macros. The outline is
redrawn at RTL freeze from the measured cell area.

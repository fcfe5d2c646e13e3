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

The stamp half of each descriptor is written and never read. The record
format that the mapping engine takes (logical address, new physical address)
has no field for it, and the class is decided in the ingress from word 1
before the descriptor is written. It is kept for two reasons. The kit's
smallest single-port SRAM with 64 words is 64 bits wide (the 64x32 macro is
two-port only), so the upper half costs no area, and a later record format
that carries the unit's age for the mapping engine can read it without a
change to the table. Its cost is the write power of 32 bits for each unit.
Because nothing reads it, a fault in the stamp path cannot be seen at the
ports, and the mutant that captures the stamp at every word survives for that
reason (see the verification note).

The plan's estimate of about 31,000 instances is replaced by the measured size.
With trailing pages the flat synthesis of run 21 gives 36,356 logic cells
besides the nine SRAMs, of which 7,446 are registers, with the ABC buffers
removed (36,078 and 7,376 on the frozen RTL of run 19). The split by unit
comes from a synthesis of the frozen RTL with the hierarchy kept (``make
synth-units``), whose module boundaries cost about a quarter more cells
(44,568 in all), so its shares apply to the flat count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, hierarchy kept
     - Registers
     - Share
   * - packers (4)
     - 13,365
     - 1,572
     - 30.0%
   * - record queue
     - 11,131
     - 2,161
     - 25.0%
   * - pool
     - 5,310
     - 1,041
     - 11.9%
   * - ingress
     - 4,425
     - 764
     - 9.9%
   * - arbiter
     - 2,739
     - 301
     - 6.1%
   * - page buffers (6)
     - 2,298
     - 834
     - 5.2%
   * - registers
     - 2,259
     - 474
     - 5.1%
   * - read mux
     - 1,027
     - 98
     - 2.3%
   * - transfer
     - 771
     - 133
     - 1.7%
   * - write path
     - 621
     - 158
     - 1.4%
   * - descriptor table
     - 342
     - 73
     - 0.8%
   * - AHB slave and reset synchronizers
     - 280
     - 109
     - 0.6%

STREAMS stays 4, which keeps the nine SRAMs and the four streams that the three
thresholds need. The specification's ceiling on the synthesized count is
62,000 cells.

Error counter clear
-------------------

Release 1.1 was followed by an ECO that gives CTRL[1] the CLEAR_ERRORS strobe,
so software can restart the four error counters without a core reset. The
change was made as a patch against release 1.1's RTL and testbench, which
release 1.3 merged into rtl/ and tb/, and it touches only gcr_regs, where the clear shares the register handshake's
write strobe with FLUSH. The counters keep one increment path, so an event in
the cycle of the clear loads the counter with its own step instead of adding
it, and the counter reads 1. The interface note gives the register rule.

The incremented counts are kept as named wires through synthesis. Without
them, synthesis folded the event into the carry chain once the clear had
joined the counters, and the patched block missed setup by 0.39 ns at the slow
corner on the path from the event register.

Records and groups
------------------

The plan's in-order group FIFO deadlocks when a stream goes quiet after a split
unit (review case S1). Groups therefore retire in any order once their own
outcome and, for a split page, the successor page's outcome are known. The
pages of a stream may be requested in any order, so the record queue links a
split page and the page that holds the rest of its last unit from whichever of
the two is requested second. When the tail page goes first, its entry stays
linkable until the head page is requested, and the head's entry then takes the
tail's outcome or waits for it through the link. No record room is held back
for successors, because no group waits on another group's retirement.

A group waits on a page request in two cases: a split page's group waits for
the request of its successor, and a tail page that went first waits for the
request of its head page. Only a page that is not yet requested can keep a
group waiting, and such a page sits in one of the STREAMS + 2 page buffers. One
page can hold up two groups, the one before it and the one after it, so at
most twelve entries wait at once and 20 stay free to retire. The group entries
must always outnumber twice the page buffers. The groups model deadlocks when
it is given as many entries as buffers.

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

Clock gating
------------

Release 1.3 gates every register bank that loads in a minority of cycles. A
bank is the set of registers loaded under one condition, and each gets one
gcr_clock_gate, the wrapper of the kit's latch-based sg13g2_slgcp_1 with
scan_en on its test enable. The gate opens on the bank's load condition, and
on ~rst_n where the bank has a reset, so that a simulation that starts in reset
still resets it. 156 gates cover 4,601 of the 6,556 bits in register banks of
8 bits or more in the RTL. These stay on the free clock:

- banks that load in most cycles, such as the ingress pipeline (84% to 89% of
  the workload's cycles), the write path and the page buffers' command address,
- the arbiter, whose registers sit on the single-cycle loop from a slot request
  to die_busy or on the claim loop,
- the transfer's read control, on the six-cycle path from a grant to the first
  word,
- banks under 8 bits, unless they share a gated bank's condition exactly.

The bench raises scan_en for one functional cycle at its scan steps, which
opens every gate. A bank whose value is live across many cycles therefore keeps
its load condition in front of its data, so that an open gate reloads the value
it holds. Only banks whose value is unused between loads, or equal to their
data input, drop it.

In shift every gate is open through its test enable, so every register takes
the shift clock. In capture scan_en is low and each gate opens on its
functional enable, as in mission mode. A capture then tests the enable logic
along with the data, at the cost that a bank whose enable is low in the capture
cycle keeps its shifted value, which the pattern generator must allow for.

We prove the gated RTL equal to release 1.2.2's RTL with each gate read as a
load enable (``make equiv-gating``, see the verification note).

The table below gives every register bank of 8 bits or more in the RTL and
every clock gate, with the share of the workload run's clk cycles in which the
bank takes a new value or the gate's enable is high (``make bank-activity``).
The ungated banks fall into the groups listed above. Among them, the record
queue's 32-bit state masks and the arbiter's die masks are sets of one-bit
flags, each with its own set and clear, and several banks (lba_q,
capture_data, rec_data) load in every cycle although their value changes in
about 1% of cycles, so no load enable exists to gate them by.

.. include:: generated/banks-1.3.rst

Power
-----

Release 1.2.2 drew 93.13 mW on the workload run at the typical corner
(gcr-base-eco, run 33), split as below by ``make power-tables`` from the
sign-off command's power check and the final database. The clock network is
the tree's buffers and the clock gates, and the registers' clock pins count as
sequential power. Logic is assigned to the unit of the register it feeds.

.. include:: generated/power-1.2.2.rst

Release 1.3's base drew 63.61 mW on the same workload, mode, corner and
power settings (run 38, commit 9d44c87, before its clock-pin slew was
mended), of which the clock network is 26.76 mW. ``make power-compare`` sets
the two releases side by side:

.. include:: generated/power-1.3-against-1.2.2.rst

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
time even then, which stalls ingress. The workload run contains that sequence.

The program time costs more than the port. A die stays claimed from the request
through the transfer and the 2,000-cycle program, about five page times, and
the streams move over the 16 dies at rates that follow their classes, so one
stream soon reaches dies that another has just used. A page that waits for its
die holds a buffer, and two such pages stall ingress. A stream's younger pages
go ahead of a page that waits for its die. The workload gives 78.2 cycles a
unit, and the same stimulus with a 100-cycle program time gives 68.6, close to
the 67.5 that the plan's model of the pool gave without dies. We hold the
remaining gap to be a limit of the STREAMS + 2 pool at this program time.

The alternating and random class orders are measured in runs of their own and
are limits of the STREAMS + 2 pool.

Trailing pages
~~~~~~~~~~~~~~

Before this change a page in transfer held its whole buffer until its last word
was sent, and in the workload 13,131 of the 19,538 stall cycles fell in such
states. With trailing pages a buffer takes a new page's words as soon as the
page in transfer has sent them.

The six 512x64 SRAMs form three pairs: PB0 with PB1, PB3 with PB4 and PB2 with
PB5. Each pair holds two page slots, so the pool still has STREAMS + 2 = 6
slots, numbered 0 to 5 as the buffers were. Slot s lies in pair s / 2. Its word
w is in the pair's first SRAM when w is even and in the second when w is odd,
at row {s mod 2, w[8:1]}. The macros keep their size, names and places.

* The transfer reads one word a cycle, so it alternates between the two SRAMs
  of its pair. A read is never delayed, and the read timing of the SRAMs and
  the grant latency bound of six cycles do not change.
* The read takes the SRAM. A write that reaches an SRAM's command register in
  a cycle that reads that SRAM waits one cycle in a one-word register of that
  page buffer, and is written in the next cycle, when the read has moved to
  the other SRAM of its pair. Writes to one SRAM come at least two cycles
  apart, because successive words of a stream alternate between the SRAMs of
  a pair, every unit starts at an even word and a discarded unit leaves a
  bubble, so one word is enough. The write path only decodes the SRAM and row
  from the slot and the word.
* A read that scan_en blocks (the bench's scan step) leaves the capture
  register of its SRAM with the word two before it, which the program-data
  port then repeats.
* A slot whose page shows as sending, and whose records the builder has
  finished (at once for a page without a unit start), can be given to a
  packer. A page shows as sending from the start of its read, not from its
  grant, so a page whose grant is held behind the running transfer still
  shows as claimed and keeps its slot. The pool still prefers a free slot, and among slots in transfer the
  one whose page started first. Word w of the new page is written at least
  four cycles after the read of word w was issued, so a write never overtakes
  the read. The descriptor row of the slot is free by then, because the
  builder has read it.
* At the end of the transfer the slot becomes free only if its state is still
  sending. A slot that a packer took, and perhaps released again, keeps the
  state that the packer left. The fields of the page in transfer (fill,
  footer, count, address) are taken by the transfer and the builder before
  the slot can be given out.

The cycle model (model/pool_cycles.py, option --streaming) requests a next
buffer only for a unit that reaches the page end, as the packer does. It
equals the bench to the cycle on the frozen RTL with that request rule, at
seeds 1 to 8 of the workload with program times of 2,000 and 100 cycles and on
the alternating and random runs. With trailing pages it gives the figures
below. It gives a slot out two cycles after its read
starts and does not wait for the builder, so the figures are slightly
optimistic. Giving the slot out 40 cycles after the start costs at most 0.4
cycles a unit on the workload seeds. The goal of 66.0 cycles a unit stays out of
reach, because a page that waits for its die still holds a slot.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL with the request rule, model
     - Trailing pages, model
   * - workload, seed 1
     - 78.0
     - 74.7
   * - workload, seeds 1 to 8
     - 71.5 to 82.7
     - 69.0 to 79.4
   * - workload, 100-cycle programs, seeds 1 to 8
     - 67.0 to 68.5
     - 66.0 to 66.3
   * - alternating
     - 93.2
     - 77.3
   * - random
     - 73.2
     - 67.1

On seed 1 the change removes 8,460 of the 13,322 stall cycles that the model
puts in transfer states, and 3,708 of them return as waits for busy dies.

Floorplan
---------

The outline was drawn at RTL freeze from the area measured after the clock
tree and hold repair on the first outline (Run 14). Cells took 0.918 mm2 and
the macros 1.144 mm2, so 50% utilization over the L core asks for 4.123 mm2.
Keeping the first outline's aspect (2340 x 1760 um) and its notch of 40% of
the width by 35% of the height gives the frozen outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2536.80 x 1907.56 um, 4.839 mm2
   * - Notch (southeast)
     - 1014.72 x 667.65 um
   * - L (die less the notch)
     - 4.162 mm2
   * - L core (placeable)
     - 4.12 mm2
   * - Strip (south edge of the west leg, 9% of the L core)
     - 1522.08 x 243.14 um

flow/floorplan.py draws it from the synthesized database, finding each macro
by its master and instance path and each port by its name. The first outline
(2340 x 1760 um with a 936 x 616 um notch) served until freeze.

The core is the die less 5 um on every side, rounded by the flow to the site
and row grid (5.28 um in x, 7.56 um in y). The notch carries a hard placement
blockage and an obstruction on every layer from Metal1 to TopMetal2, and the
rows that reach into it are cut back by the core's margins. The strip holds
cells but no macro, and every macro stays 20 um clear of it.

The page buffers stand in two columns with a 180 um channel between them,
centred 20 um west of the notch's west edge. The east column ends 160 um short
of the east edge, which leaves a lane for the arbiter and the east registers.
Corridor A starts at the notch's top edge and corridor B lies 120 um above PB2
and PB4, and both are 120 um high. The channel was 100 um and the lane 130 um
on the first outline. There the descriptor table, 784 um wide and 64 um high,
stood as a wall across the west column above corridor B, and 1,499 tracks of
upright overflow lay over it (Run 14). With the wider channel and lane the
overflow fell to 366 tracks in all (Run 15), but detailed routing still left
its shorts on the 32 nets that crossed the table (Run 16). The table now hangs
under the west record SRAM, flush with its east edge and with its pins to the
south, where it adds no wall that the record SRAM does not already make. A row
height (3.78 um) separates the two, because their Metal4 supply pins short
when they abut (Run 17).

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
     - Pin edge faces
   * - PB0
     - 627.84, 476.28
     - MX
     - corridor A
   * - PB1
     - 627.84, 786.24
     - R0
     - corridor A
   * - PB2
     - 627.84, 977.58
     - MX
     - corridor B
   * - PB3
     - 1592.16, 786.24
     - R0
     - corridor A
   * - PB4
     - 1592.16, 977.58
     - MX
     - corridor B
   * - PB5
     - 1592.16, 1288.98
     - R0
     - corridor B
   * - descriptor table
     - 652.32, 1602.62
     - R0
     - south, under the record SRAM
   * - record SRAM, rec_data[63:32]
     - 734.40, 1670.76
     - MX
     - north channel
   * - record SRAM, rec_data[31:0]
     - 1567.20, 1670.76
     - MX
     - north channel

The north channel between the record SRAMs and the north edge is 100 um high.
The record SRAMs stand 130 um apart, with the gap centred over the channel
between the columns, so that upright wires run straight from corridor A to the
north channel. Metal2 to Metal4 are blocked over every SRAM, and on the first
global route (Run 11) 94% of the upright overflow lay over macros, 3,892 tracks
of it over the record SRAMs when they stood 40 um apart. That is about 200 nets
on each gcell row without a track, or about 80 um of extra gap at 18 upright
tracks in a 7.2 um gcell column.
y is rounded to the 3.78 um row pitch and x to the 0.48 um site width, except
the descriptor table's y, which follows the record SRAM above it.

* Standard cells keep 20 um from every macro edge without pins. Where two
  macros stand back to back, the band lies over the other macro.
* The two ends of each corridor and its crossing with the channel take a soft
  blockage 40 um long (100 um at the crossing) that caps cell density at 30%,
  so that cells don't sit on the wires entering the corridor.

The corridors stay 120 um high. On the first global route the across layers
(Metal3 and Metal5) in corridor A were about 92% in use along the west column
and 103% at its west mouth, and about 80% in the east leg, and corridor B ran
a few points lower. The bounding boxes of the placed nets put about 300 nets
across corridor A in the west leg, the 210 nets of the write path, the west
read data and control plus the corridor cells' own wiring. The west leg has no
margin left, so a growth in that traffic must be met by a higher corridor A.

Reduced revision
~~~~~~~~~~~~~~~~

The reduced revision gives the strip to the neighbouring block. Its die is the
base's with the south edge raised by the strip's 243.14 um, so the west leg
ends at the strip's top edge, and the notch keeps its top edge and shrinks to
1014.72 x 424.51 um. The die is 2536.80 x 1664.42 um (4.222 mm2), and the L
core loses the strip's 0.37 mm2. It is built from the base's placed database
with the same netlist (flow/reduced): the grid is removed, the rows under the
new edge are cut, the south pins move up, the cells in the strip move to the
nearest free sites above it, and the base's later stages run with repairs
held to buffering and sizing. Starting from placement, the reduced revision
carries none of the base's route-stage repairs, which its own stages make for
its own layout, and its flow runs beside the base's. The script also removes
a clock tree, fill, diodes and wires, so it can start from a later database
of the base as well.

Both revisions use the same chip coordinates in their DEF and database. The
base's origin is the southwest corner of its die, and the reduced revision's
die runs from y = 243.14 um in those coordinates. Pins on the west, north and
east edges and on the notch keep their coordinates, and every south pin sits
243.14 um higher. A LEF abstract has its origin at the die's lower left corner,
so in the reduced revision's LEF a kept pin at chip (x, y) lies at
(x, y - 243.14) and a south pin keeps the base LEF's coordinates.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position
   * - west
     - ingress_*
     - Metal3
     - 4.2 um pitch, centred on corridor A, all above the strip
   * - notch top
     - prog_*
     - Metal2
     - prog_data[i] over PB3's A_DOUT[i], prog_footer[j] midway between
       data bits 2j and 2j+1, prog_valid and prog_last at PB3's west end
   * - east
     - slot_*, die_*
     - Metal3
     - 4.2 um pitch, centred between PB3's bottom and corridor B's top
   * - north
     - rec_*
     - Metal2
     - rec_data over the B_DOUT pins of the SRAM holding each half
   * - north
     - ahb_*, irq
     - Metal2
     - 4.2 um pitch, west of the record SRAMs
   * - south
     - clk, hclk, resets, test and scan ports
     - Metal2
     - 8.4 um pitch, ending at the west column's west edge

The record SRAM that holds rec_data[63:32] (u_sram_lba) stands west, under
those pins, and u_sram_addr east. The floorplan script finds every macro by
its exact instance name and stops when a name matches nothing, and the
floorplan check holds each record SRAM under its half of the pins.

Two groups of cells are moved after global placement, before the repair that
follows it:

* Every output's port buffer goes to its pin. repair_design never buffers a
  net that drives a port, and the slot_req_addr registers, which also feed the
  record queue and the pool, sat up to 2 mm from their east pins with their
  buffers in run 28, at 1.1 to 1.4 ns of slew.
* Every register that an SRAM output drives alone (480 of them) goes beside
  its pin, as the read timing above requires. In run 28 the placer had pulled
  PB2's capture_data[3] 850 um towards the read mux, and that path was the
  worst at +0.215 ns.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps 5 um wide run upright every
50 um over the L and are the block's supply pins. Over every SRAM, Metal5
straps 2 um wide run horizontally with VDD every 30 um, which crosses each
Metal4 supply pin, VDD! included, whose pins are only 38.8 um long. VDD!,
VDDARRAY! and VSS! join VDD and VSS. Nothing of ours is on TopMetal2.

The rows stop about 2.3 um short of each macro side. A rail that ends under a
TopMetal1 strap overlaps it by too little for the via stack, so flow/pdn.tcl
takes the strap offset that keeps both edges of every strap farthest from any
row end. On the first outline that is 8.25 um from the core edge, with every
strap edge at least 1.29 um from a row end.


Clock tree
----------

Each clock gets one tree from its south-edge pin. Liberty's fanout limit of 8
holds on clock nets too, so leaf clusters take at most 8 sinks and buffers
stand at most 200 um apart on the trunks (-sink_clustering_size 8 and
-distance_between_buffers 200 in CTS_ARGS). The tree takes no spacing rule,
because the router drops such a rule one net at a time under congestion and
restarts its iterations after each drop. At 100 um the trunk buffers alone gave the registers a
mean arrival of 3.96 ns on the first outline, and 200 um brought it to 3.58 ns.

The builder makes every tree buffer a sg13g2_buf_16, and in run 47's base
those 2,176 buffers took 0.099 mm2, the largest share of the cells that put
the final utilization over its band. The first step after the tree
(flow/clock_tree_sizes.tcl) sizes each of them down, from the deepest level
up, to the smallest size whose slew at each of its loads stays within 0.15
ns at the slow corner on placement parasitics. Leaves start from
sg13g2_buf_4 and inner buffers from sg13g2_buf_8: sg13g2_buf_4 on the inner
levels as well put the mean register arrival 1.7 ns later on run 47's tree.
In run 48's base the step left 1,488 sg13g2_buf_4, 672 sg13g2_buf_8 and 16
sg13g2_buf_16, 0.060 mm2 less, and the mean register arrival at 3.37 ns.

The SRAM clock pins are taken off clk while the tree is built, so that the
builder balances only the registers and clock gates. After the tree each SRAM
gets a buffer of its own beside its clock pin, driven from a net of the ungated
trunk whose arrival is about 0.7 ns before the mean register arrival. A second
pick moves any tap whose SRAM lands more than 0.08 ns off a 0.5 ns lead. A tap
never hangs below a clock gate, since the SRAM would then stop with the gate.
The lead serves the read path and the A_DIN hold of the SRAMs (see Timing
budgets) at the cost of about 0.5 ns on their address and write paths, which
have several ns to spare.

The builder leaves a sink on its leaf net wherever the placer put it. A
register clock pin more than 200 um from its leaf driver, or a clock-gate
clock pin more than 600 um from it, gets a sg13g2_buf_8 beside it, shared by
the far pins of that net within 100 um of each other. In run 19 the front
end's core reset synchronizer sat 1,270 um from its hclk leaf buffer, and its
two clock pins took 265 ps of slew at the typical corner against 150. In run
22 a register 263 um from its leaf driver took 153.8 ps, on a leaf routed
with 1,250 um of wire. A gate keeps the longer limit, because a buffer ahead
of it delays its whole gated tree. Clock nets with more than 8 loads are then
split into groups of at most 8, each behind a buffer, since the builder left
16 sinks under two buffers of a gated tree in run 21.

Before the tree is built, each clock gate is moved to the centroid of its
sinks and legalized (flow/clock_gate_place.tcl), because the builder roots a
gate's subtree wherever the gate stands. A gate whose sinks span more than
1,200 um in x or y is first split into regions of that size, so that no sink
is more than 600 um from its gate in either direction, the gate limit of the
far-sink rule. Each region gets a clone with the same clock, enable and test
enable and the suffix _clone_N, and a region with fewer than 8 sinks joins the
nearest larger one. In run 34 two of the 156 gates were cloned, the record
queue's write and skid gates, whose registers stand partly by the rec_data
pins.

The builder puts the clock gates on a tree of their own and balances it
against the register tree only on average, by delay buffers at its root, and
it builds each gated subtree alone. In run 33 the gated registers' mean
arrival ended 0.2 ns ahead of the ungated registers' after extraction, and
single gates ranged from 0.34 ns ahead to 0.08 ns behind. After the far-sink
and fanout steps, flow/clock_gate_balance.tcl therefore brings each gate's
registers to the mean ungated arrival at the slow corner:

* One sg13g2_buf_8 ahead of the earliest gate measures a stage (0.100 ns in
  run 34), and each early gate then gets as many buffers as its error holds
  stages. Gates less than half a stage early keep none, and no buffer is
  taken out again, because a removal in the same session left the
  parasitics state inconsistent (EST-0104, run 34).
* A gate more than 0.06 ns late (half a tree buffer stage) is moved to an
  earlier net of the ungated tree, chosen as the SRAM taps are, and is moved
  back if that does not help. The timer's own connect_pin and disconnect_pin
  make the move.

The residual error of a gate is therefore up to about half a stage. In run 34
34 buffers went ahead of 32 early gates and 50 late gates moved, and every
gate's registers ended within -0.055 to +0.110 ns of the ungated mean with
placement parasitics. After global route the clock's root and trunk nets were
detoured through the full channel, which the balancing cannot see (runs 34
to 36). The
figures come from ``make clock-tree-report`` (TREE_ODB, and TREE_SPEF and
TREE_POWER for a routed database), which writes the insertion delay of gated
and ungated registers, the tree's cells and power and the worst gating setup
paths to build/reports/.

Once the tree exists the SDC is read again with clock_tree_built set, so the
port budgets are taken against the mean register arrival, and setup and hold
are repaired at the slow and fast corners with margins of 0.2 ns and 0.06 ns.

Sign-off extracts the layout once and scales its capacitance by 1.12 at the
slow corner and by 0.88 at the fast one. The flow scales its layer RC by the
same factors at each corner, and the ECO stage reads its own extraction with
the same capacitance units. Run 19 had no such scaling, and its worst setup
path read +0.42 ns in the flow and -0.155 ns at sign-off.

The layer RC itself is fitted to the extraction rather than taken from the
platform. A least-squares fit of each net's extracted capacitance and
resistance against its routed length per layer, over the 27,049 nets of run
28's base with more than 20 um of wire, gives the values below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Extracted C (fF/um)
     - Platform R (ohm/um)
     - Extracted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.135
     - 2.54
     - 3.00
   * - Metal3
     - 0.183
     - 0.166
     - 1.54
     - 1.93
   * - Metal4
     - 0.166
     - 0.161
     - 0.63
     - 1.01
   * - Metal5
     - 0.086
     - 0.201
     - 0.68
     - 0.72

Metal5 is the only signal layer over the SRAMs, so the long nets between the
columns run on it, and the platform's value counted less than half of their
capacitance. On run 28's routed base, global routing with the platform's
values read +0.17 ns and 7 slew, capacitance or fanout misses, where the
extraction of the same netlist read +0.05 ns and 71. With the fitted values
global routing reads -0.03 ns and 59 misses, 32 of them the extraction's own.
The rest differ by route, since detailed routing does not follow every guide.

Routing and ECO
---------------

The flow reads copies of the SRAM abstracts whose input gate areas are scaled
by (1 - CAR / 200), where CAR is the cumulative ratio that the SRAM's own
wiring already holds on the pin's layer (ANTENNAMAXAREACAR, up to 82). The
kit's deck counts that wiring and check_antennas does not, and the diode
beside each SRAM input mostly joins through Metal3, so in run 27 a routed
Metal2 ratio of 142 on A_BIST_ADDR[7] of the east record SRAM read 223 in
the deck.
With the scaled area the flow's ratio reaches 200 exactly where the deck's
does. Sign-off's LVS and DRC read the kit's views.

An SRAM input that a tie cell drives gets no diode, because the tie's output
drain is on the net already: the kit's deck counts any contacted diffusion
over 0.16 um2 as a protection diode, and the outputs of sg13g2_tiehi and
sg13g2_tielo contact 0.39 and 0.30 um2 of drain in the kit's cell layouts.
In run 47's base these inputs (BIST, bit-mask and unused port-B pins) had
taken 1,954 of the 3,078 SRAM diodes, and their 513 tie nets spanned 55 um of
half perimeter at the median and 187 um at most. The flow's antenna repair
and the ECO's diode rounds still judge these nets like any other.

The first global route takes the tree nets that cross corridor A round the
west column, because the corridor's across layers are full at both ends of
it. In run 40 that put the clk registers between 3.96 and 6.40 ns at the
slow corner on global-route parasitics, against 2.92 to 3.46 ns on the
tree's estimate, and the hold repair that followed ran 9,689 s. So each
clock net routed at least 400 um and 1.5 times beyond its half-perimeter is
routed again right after the first route (flow/grt_clock_first.tcl). Its
shortest way on the gcell grid that never runs up or down over an SRAM is
found, two signal nets routed along each gcell of that way give up their
routes, the clock nets are routed alone, and the signal nets are routed
again round them. Nets with a port keep their routes. On run 40's tree this
took the worst register arrival to 3.96 ns and the hold endpoints below zero
from 7,105 to 389 (run 42). A signal net that gives way can take a long
detour, which the electrical repair then buffers.

Global route repairs slew, capacitance, setup and hold on its own parasitics
(setup repair's cells are legalized before hold repair, since an
unlegalized cell stopped the reduced revision's hold repair on DRT-0073 in
run 41) and puts diodes on every net over 90% of an antenna limit, since the kit's
deck counts the Metal1 of each input pin and check_antennas does not.
repair_antennas applies its -ratio_margin to partial ratio limits only, and
the kit gives its metal layers a cumulative limit alone, so flow/antenna_margin.tcl
lowers each cumulative limit by the margin for the repair and restores it
after. Until run 25 the margin reached only the vias, and the strict deck found
gates at 200.25 to 200.85 against 200 (runs 22 and 23).

The repairs' incremental routes reroute every net whose cells they move, and
one of them can take a tree net round the SRAM columns again. In run 47's
base that gave delaynet_85_clk, a two-pin net 467 um long that the
clock-first step had routed on its short way, 4,241 um of route and 3.77 ns
of slew, and the stage ended at -3.38 ns of setup and -2.21 ns
of hold. The grt-clock stage (flow/grt_clock_last.tcl) therefore routes
again, by the same clock-first step, every clock net driven by a cell with a
load over the 0.85 ns slew limit, which no tree net is built to approach. In
run 47 it rerouted that net past 31 signal nets in 49 s, and the base read
-1.13 and -0.08 ns after it. Port nets are left to the ECO's clock
repeaters. The stage reads the global-route stage's database, kept as
5_1_grt_repair.odb, so that it can be redone alone.

After detailed routing the ECO stage works on the routed block in six openroad
processes, because a second detailed_route in one session lost pin access for
new cells and did not converge after new diodes (Run 21):

* Round 1 extracts the routed block, reads the extraction with the corner
  scaling of sign-off, repairs slew, capacitance and setup with the flow's
  margins, sizes down the cells that have setup to spare (below),
  legalizes only the changed cells and routes their nets again.
* Round 2 extracts round 1's result, so that its new buffers are seen with
  their wires, and repairs slew, capacitance, setup and hold (20 ps).
* Round 3 extracts round 2's result and repairs slew, capacitance and hold
  (20 ps) once more, because round 2's hold buffers and repairs are routed
  only after they are sized on global-route estimates. A driver within 1% of
  a limit on the extraction goes one size up first, or gets a buffer beside
  its pin where it is an SRAM output or has no larger size (Runs 22 and 25).
  The worst 2,000 pins are read with their slacks, since the violator list
  of report_check_types leaves out a slack inside its fuzzy zero.
* Rounds 4 and 5 put diodes on the routed wires at a 10% margin and route
  their nets. Round 5 first extracts round 4's wires and mends drivers as
  round 3 does, since diodes are loads (Run 25), and then catches a net that
  is still over its limit once round 4's diodes are routed.
* Round 6 repairs and routes again only if a net still breaks a rule at the
  kit's limits after round 5's route (the reduced revision of Run 26), reports
  the nets still within the margin of a limit (5_4_eco_antennas_margin.log),
  and places the fill.

Repairs size cells up for the worst path through them and never size them
down, and in the first build of run 48 the base's ECO stage ended with 1.003
mm2 of cells, 52.3% of the L core with the macros, against the floorplan
check's 48 to 52%. So round 1, after its setup repair, sizes down the cells
that have setup to spare (flow/cell_sizes.tcl). Each cell that is not on a
clock net, a port's net or an SRAM's net, and is no delay cell of hold
repair, steps to the next smaller size of its function, one step at a time
and from the most setup slack at its output on. A step stands where, on the
extraction, the output keeps 0.5 ns of setup at the slow corner, every pin
of the output net keeps 0.6 ns of slew there (the SDC's 0.85 ns less the
flow's 30% margin), and hold at the cell's pins keeps 50 ps at the fast
corner, or what it had. SRAM nets are left out, since the SRAM inputs' own
limit is 0.595 ns and one A_DIN pin reached it in the first trial. The
round stops if the counts of slew or capacitance violations rise. On run
47's trim input the step saved 0.036 mm2 in 5 minutes, mostly sg13g2_buf_8
to sg13g2_buf_4 (1,455), sg13g2_buf_4 to sg13g2_buf_2 (2,384) and
sg13g2_buf_2 to sg13g2_buf_1 (3,431). A new session on the result read the
worst setup slack as before, -0.41 ns on the knot path that the trim stage
removes, and no new slew or capacitance miss, while the timer's running
worst slack in the sizing session read -8.03 ns; so the step finds the
arrivals again before anything reads them. The later rounds repair slew,
hold and antennas on the new wires: in the first build of run 48 the sizing
ran in the trim stage instead, and the reroute of its 8,622 nets left 94
antenna violations, of which 3 were still over after the clock stage's
repair.

A touched net that leaves the incremental global route without guides is
left without wires by the detailed router. In round 5 of run 48's reduced
revision a hold buffer's net, 10 by 11 um, came out so, and taking its load
off and on again in a session of its own gave it none either. Each round
therefore gives such a net guides over the global-route cells of its pins'
bounding box on Metal1 to Metal3, as the global router writes them, before
the detailed route.

No round repairs setup after round 3's clock repeaters, and setup repair
does not remove hold buffers. In run 39 global route had timed the clock on a
trunk detoured round the channel (0.81 pF against 0.16 pF placed), and hold
repair had delayed the slot grant inputs by up to 2.3 ns. Routed and repeated,
those paths held 0.5 to 0.7 ns of hold and missed setup by up to 0.82 ns. So a
trim stage follows the ECO stage (flow/hold_trim.tcl, one openroad process).
Each delay cell on a path under +0.05 ns of setup steps down the ladder
sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1,
sg13g2_buf_1, one rung at a time, and keeps a rung only while every path
through it keeps 50 ps of hold at the fast corner. Its nets are then routed
again. In run 39 it stepped 11 cells and met all 19 endpoints (408 s).

Setup repair can also string buffers in series on one net and then stop on
it. In run 47 both revisions carried a knot of 35 rebuffer cells on the
ingress age path, within 214 um of half-perimeter in the base and 275 um in
the reduced revision, which took 4.3 ns, and the base a second one of 28
within 60 um, so u_ingress.age_q[3] ended the ECO stage at -0.41 ns in the base and
-0.28 ns in the reduced revision. Before the stepping, the trim stage
therefore removes every run of at least four single-load buffers on a path
under the target whose cells lie within 25 um of half-perimeter per buffer,
since such a run drives no wire. The load after the run moves to the net in
front of it in the database, the router sees the merged net in its
incremental session, and hold is repaired once more with 20 ps. The
resizer's own remove_buffers stopped on GRT-0703 there, because it timed the
merged net on the first buffer's route. A repair_design after the removal,
in the first build of run 47, buffered a net with four diodes on
global-route estimates, and that net read 1.06 ns of slew at sign-off
against 0.85, so the step makes no electrical repair.

Round 3 also repeats a clock net over the slow corner's 0.85 ns, halfway along
its routed path to the load. Sign-off holds each register's clock pin to 150
ps at the typical corner too, and in run 38 two pins below the record queue's
die 0 gate read 168.77 ps. So a clock stage follows the trim stage in both
revisions (flow/clock_slew.tcl, two openroad processes). Its first round
reads every register clock pin's slew at the typical corner, in a process
with only the typical Liberty, and splits each clock net with a pin over 140
ps by a sg13g2_buf_16 halfway along the routed path to its farthest load,
which takes the loads and diodes beyond it. A net whose driver is a tree
buffer that the tree stage sized below sg13g2_buf_16 gets that size back
instead: in run 48 the record queue's die-gate leaf nets, routed past the
SRAM columns behind sg13g2_buf_4 leaves, read up to 232.2 ps, and a split
left 167.7 ps. The second round repairs hold with 20 ps on the first round's
extraction where that round changed anything (the base of run 48 had ended
the stage at -0.01 ns without it), then antennas where a limit is broken, up
to three times, since a diode's reroute can break a rule again, places the
fill and reads the slews again.
The ECO stage and the clock stage share their procedures
(flow/eco_procs.tcl), the routed path among them. On run 38's base the stage
split clknet_2_3_0 at 1,127 of its 2,253 routed um and left the worst pin at
127.6 ps (776 s). On run 39's base it split clknet_4_12_0_hclk, whose
access_wdata registers read up to 223.5 ps, at 978 of its 1,956 routed um
(708 s).

Sign-off also holds each register on a port path to 0.5 ns of its clock's
mean register arrival. The tree meets that on placement estimates, but once
routed, tree nets that detour round the SRAM columns put run 40's core reset
synchronizer at +0.765 ns and the record queue's rec_valid at +0.527 ns. So
the clock stage begins with a round of its own (flow/clock_ports.tcl). It
finds the port registers as sign-off does, at the far end of each endpoint's
worst setup path that starts at an input and of each output's, with test_mode
and scan_en held at 0. Each one more than 0.45 ns from the mean moves to a
leaf net within 400 um whose registers arrive nearer the mean, or to a new
sg13g2_buf_8 beside the driver of a tree net within 700 um that drives only
clock buffers, in both cases behind the same clock gate and with the same
phase, and only where the net keeps within the fanout limit of 8. A move
that would leave a data input under 50 ps of setup is not made. Hold is then
repaired with 20 ps, and the changed nets are routed again. The limit of 0.45 ns
leaves room for the flow's own extraction, which put run 40's synchronizer
0.04 ns further from the mean than sign-off did. On run 40's routed base the
round moved 27 registers (run 41). Once global route routes the clock nets
first, it found none to move (run 43).

Scan
----

Every register is a scan flop (sg13g2_sdfrbpq) from the floorplan stage on,
because scan_replace fails on this kit once the power grid exists. The chains
are stitched by flow/scan_stitch.tcl before legalization. The flops of each
clock are ordered along a serpentine of 30 um bands, and the clk order is cut
into chains 0 to 7 of equal length (917 or 918 flops in release 1.3). Until
release 1.2.2 the flops of each clock gate were kept together, because the
gated trees arrived up to 1.3 ns after the ungated one once routed (Run 15).
The tree stage now brings every gate's registers to the ungated mean arrival,
and with 156 gates the groups added a quarter to the scan wire, so release 1.3
orders every flop by place alone. A synchronizer's first stage is followed in its chain by its own
second stage, and no chain ends on a first stage. scan_in[i] drives the first
flop's SCD through a buffer beside its pin, and the last flop's Q drives
scan_out[i] through another, in place of the RTL's tie. The flow buffers the
other ports before the chains exist.
Every SCE is on scan_en, and the placement repair that follows buffers it to
the fanout limit. flow/scan_stitch.tcl writes the chains, with their lengths
and end flops, to scan_chains.txt in the run folder.

Floorplan check
---------------

scripts/check_floorplan.py holds a placed database and the flow settings in
flow/config.mk to the floorplan and scan rules in the table below. It derives
every figure from those rules and the outline it finds, never from the
floorplan script, and prints one PASS or FAIL line per item. A missing file, a
setting it cannot read, an absent object or an error fails the run. make
check-floorplan runs it on the placed database, once as a check and once with
--self-test:

.. code-block:: sh

   openroad -python -exit -no_splash scripts/check_floorplan.py \
     --odb build/gcr/base/results/ihp-sg13g2/gcr_top/base/3_place.odb --stage place
   openroad -python -exit -no_splash scripts/check_floorplan.py \
     --odb build/gcr/base/results/ihp-sg13g2/gcr_top/base/3_place.odb --stage place --self-test

The self-test loads the database again for each of five faults (a page buffer
moved into the strip, PB1 flipped to MX, ingress_valid moved to the north edge,
a cell placed in the notch and a cell placed 5 um off a pinless macro edge) and
fails unless each one gives a new failure in its own item.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - outline
     - The die is an L whose southeast notch is 40% of the width by 35% of the
       height, within one row height (3.78 um). Rows lie in the L core and none
       enters the notch.
   * - utilization
     - Cells and macros over the L core, fill and decap cells excluded. The
       band is 40 to 60% for the first outline and 48 to 52% with
       --outline freeze. --utilization-band overrides it.
   * - macros
     - STREAMS + 5 SRAMs by master, FIRM or LOCKED, inside the L core. PB0, PB2
       and PB4 are MX, PB1, PB3, PB5 and the descriptor table R0, and the
       record SRAMs have their pins on the north side. Every macro stays 20 um
       clear of the strip.
   * - keep-outs
     - No cell within 20 um of a macro edge without pins, and no instance in
       the notch. The pin side is taken from the placed pin shapes.
   * - pins
     - Every gcr_top port has a pin on its edge (see Ports in the
       interface note), and west pins lie above the strip.
   * - layers
     - MIN_ROUTING_LAYER is Metal2 and MAX_ROUTING_LAYER Metal5. Once the grid
       exists, VDD and VSS have Metal1 rails, Metal5 straps over every SRAM and
       block pins on TopMetal1 only, and no pin or supply shape is on TopMetal2.
   * - scan
     - The scan ports exist, every flop is a scan flop apart from synchronizer
       stages, and every clock gate is sg13g2_slgcp_1. Flops are judged from
       placement on. Stitched chains number nine, chains 0 to 7 on clk and
       chain 8 on hclk, the clk chains differ by at most one flop, every scan
       flop is in a chain, and no chain ends on a meta_q of gcr_sync or
       gcr_reset_sync.

The strip is the south part of the west leg. Its height is 230 um scaled with
the die height, or 9% of the L core over the west leg's width if that is more,
so it follows the outline when it is redrawn at RTL freeze.

Until the chains are stitched the scan.chains line reads NOT STITCHED and does
not fail. --require-chains makes it fail. A die drawn as a rectangle with the
notch blocked fails the outline item, and the other items are then judged
against the notch that the rule gives. Macro overlaps, cell legality and signal
wires above Metal5 are left to the sign-off placement, macros and routing
checks.

make ci-flow, which make ci runs, places the design and then runs
scripts/check_placement.tcl, the early sign-off run and this check on the
placed database. check_placement.tcl fails on a name in the SDC that matches
nothing and on an unconstrained endpoint (see the constraints note), on a macro
that is not FIRM or LOCKED, lies off the manufacturing grid, leaves the core,
enters the notch or overlaps another macro, on an illegal cell placement, on a
power or ground pin without its supply net, and when check_power_grid finds
either grid open. The supply item failed on the placed database of the RTL
before the placement hook ran global_connect (10,454 pins of buffers from
repair_design), and a copy of the Run 11 database with PB2 moved 100 um east
and 50 um down and set PLACED failed the macro and cell items.

Verification
============

The block is verified against a transaction-level reference model written from
the Trailhead-GCR interface note. The model and the testbench share plain-text
case files. The model reads a stimulus file and writes what the block must
produce for it: every page with its address and footer, every relocation record
with the pages that hold its unit, and the counters at the end of the run. The
testbench drives the same stimulus into the RTL and compares.

Reference model
---------------

model/gcr_model.py takes STREAMS (3 to 5, default 4) and uses only the Python
standard library. It executes register writes into a register model, checks
each unit's CRC and framing, classes it by age, packs accepted units into
512-word pages per stream, closes pages when full, on FLUSH and at a
superblock's end, binds addresses in stream order, and keeps one record per
unit start. It has no notion of time, so it says nothing about request order,
grant latency, stalls, interrupts or STATUS. Those are checked by the testbench
against the interface note directly.

A page is expected when it has been closed and has an address. A page still
open at the end of the stimulus, or closed but waiting for a block, is not
expected, and neither is any record that has part of its unit in such a page.
A record is dropped when any page that holds its unit is named by a ``fail``
command. The expected PAGES_SENT counts failed pages too, and RECORDS_OUT
counts the records listed.

At a ``settle`` command the model also gives the counters as they must read at
that point. A page whose last unit continues into a page without an outcome
holds all its records there, as the interface note states in its Records
section. PROGRAM_FAIL_ADDR is given at a settle point when the failing pages
bound since the previous one number exactly one (or none, with a known value
before).

The interface note leaves one point open. The model takes it as follows, and
the generated runs avoid depending on it: the superblock end check is made at
word 0 of every unit whose class is known (at least two words taken), before
its verdict. A unit that is then discarded still leaves the last page padded
and closed.

Writing OPEN_BLOCK[s] puts the page being filled at the position after the
pages that wait for an address, as the interface note states.

Running ``python3 model/gcr_model.py FILE.stim`` prints the expected results of
a stimulus file, which is useful when a case is written by hand.

Case files
----------

Each run NAME has tests/cases/NAME.stim and tests/cases/NAME.expect. Both are
plain text with one command per line and fields separated by single spaces.
Numbers are hexadecimal without a prefix unless marked decimal, and a line that
starts with ``#`` is a comment. The first line of a generated file says that it
is generated and by which script.

Commands run one after another. A unit command ends in the cycle in which its
last word is taken, so consecutive units go back to back, and a register write
that follows a unit reaches the core after that unit's word 1. A reset command
holds its reset for the given cycles before the next command starts.

.. list-table:: Stimulus commands
   :header-rows: 1

   * - Command
     - Meaning
   * - ``reg ADDR VALUE``
     - AHB write of VALUE to byte address ADDR, waiting for its response
   * - ``unit LBA STAMP SEED KIND``
     - One unit on ingress. KIND is ``good``, ``crc`` (bit 0 of the CRC field
       inverted), ``short:N`` (words 0 to N-1 only, decimal N from 1 to 65,
       ingress_last on word N-1) or ``nolast`` (66 words without
       ingress_last, then two zero words, the second with ingress_last)
   * - ``flush``
     - Wait until every unit sent has been taken and no word has been taken
       for at least 80 cycles, write CTRL = 1, then poll CTRL until bit 0 reads 0
   * - ``flush_during N``
     - Start the CTRL = 1 write when word N (decimal, at most 20) of the next
       unit is taken, send that unit's remaining words, then send nothing more
       until CTRL bit 0 reads 0. The model applies the flush right after that
       unit
   * - ``flush_behind N``
     - As ``flush_during``, but the units that follow are sent right behind,
       without waiting for the flush to end
   * - ``fail PAGEADDR``
     - Every program of the page at that address (offset 0) is reported with
       die_done_fail high. It holds for the rest of the run, across a core
       reset, and must come before the page is closed
   * - ``idle N``
     - Send nothing for N cycles (decimal)
   * - ``channel KEY VALUE``
     - Channel knob, ignored by the model: ``grant_lead N`` (grant N cycles
       before the running page's last word, decimal, default 5),
       ``program_cycles N`` (decimal, default 2000), ``busy DIE N`` (raise
       die_busy[DIE] for N cycles from now, both decimal), ``hold DIE N``
       (as ``busy``, with pages waiting for DIE when it falls, so that it is
       requested two cycles later)
   * - ``mapper KEY VALUE``
     - Mapping engine knob, ignored by the model: ``stall N`` (rec_ready low
       for N cycles from now, decimal), ``ready_pattern HEX`` (32-bit pattern
       rotated onto rec_ready, default ffffffff)
   * - ``reset core N``
     - rst_n low for N clk cycles (decimal). The model drops all state, and the
       stimulus must program the registers again
   * - ``reset fabric N``
     - hresetn low for N hclk cycles (decimal). No effect on the model
   * - ``reset both N ADDR VALUE``
     - An AHB write of VALUE to ADDR is started, and rst_n and hresetn assert
       together while its request waits for the core. Both stay low for N clk
       cycles (decimal). The model treats it as ``reset core`` and the write
       as never made, and the testbench reads ADDR back at its reset value
   * - ``taken N``
     - Every word queued so far must be taken within N cycles (decimal). No
       effect on the model
   * - ``scan N``
     - Wait until the ingress has been quiet for 32 cycles, then raise
       test_mode and scan_en for one cycle so that the page buffer read of
       word N (decimal, 2 to 509) of the page in transfer, or of the next
       page, is blocked. On a netlist with scan chains the chains are shifted
       round instead (see Testbench). No effect on the model
   * - ``scan_build``
     - Raise test_mode and scan_en for one cycle at the second descriptor
       read of the build that follows the next grant, or shift the chains
       round there on a netlist. The commands behind it run meanwhile. No
       effect on the model
   * - ``settle``
     - Wait until every unit sent has been taken, every page requested has
       been programmed and no record is offered, without FLUSH, then compare
       the counters listed for this point. It must not be used while a
       ``busy`` or ``stall`` knob holds a page
   * - ``end``
     - Last command

The words of a unit are built from its command, with all arithmetic modulo
2\ :sup:`32`:

.. list-table:: Unit words
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - SEED xor A5A5A5A5
     - LBA
   * - 1
     - CRC
     - STAMP
   * - w from 2 to 65
     - SEED x 9E3779B1 + w x 85EBCA77
     - SEED xor (w x 01000193)

CRC is zlib's crc32 of the 528 bytes of words 0 to 65, each word
little-endian, with the CRC field taken as zero.

.. list-table:: Expected results
   :header-rows: 1

   * - Command
     - Meaning
   * - ``page ADDR STREAM FILL FOOTER SPLIT [HEAD]``
     - A page that will be sent, listed by stream and in the stream's page
       order. ADDR has offset 0, FILL is the number of words before the pad
       (decimal) and FOOTER the CRC-32 of the 512 words as sent. SPLIT is 1
       when the last unit continues in the stream's next page. HEAD is given
       when the page starts with the tail of a unit, and is the page that
       holds its head
   * - ``record LBA PHYS PAGE1 [PAGE2]``
     - A record that will leave on rec_data, with the page or pages that hold
       its unit. Records are compared as a multiset, and each must leave only
       after its pages have been reported done
   * - ``count NAME VALUE``
     - Register value at the end of the run, in hexadecimal.
       STRAY_EVENTS is left out of runs with a core reset, and
       PROGRAM_FAIL_ADDR is given only when exactly one page fails
   * - ``settle N NAME VALUE``
     - Register value at the Nth ``settle`` command of the stimulus (decimal N
       from 1), in hexadecimal
   * - ``flushed N ADDR``
     - A page closed by the Nth ``flush``, ``flush_during`` or ``flush_behind``
       command (decimal N from 1) and bound to ADDR at once. A page that waits
       for a block is not listed
   * - ``end``
     - Last command

After a ``reset core`` or ``reset both`` the expected results cover only what
follows it.

Runs
----

model/cases.py writes the stimulus of every run from fixed seeds and
hand-built sequences, runs the model on it, and writes the expected results.
Long runs store only the unit commands, since the unit words follow from them.
Every run programs SEQ_NOW to 0x100000 and the thresholds to 0x40, 0x400 and
0x4000, so that a unit's class follows from its stamp. Stream s opens a
superblock from die 4s and queues the next one from die 4s + 2, and
PAGES_PER_BLOCK stays 127 except in the superblock run. Every run ends with a
flush, so that no page is left open or waiting.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Units
     - Discarded
     - Pages
     - Records
   * - workload
     - Classes in runs of 4 to 24 units back to back. After unit 700, one
       stream's run ends with a crossing unit and the next two streams' runs
       (the first of four units) each start with one, so three pages close
       within five units
     - 1600
     - 0
     - 208
     - 1600
   * - alternating
     - Classes alternate unit by unit
     - 480
     - 0
     - 64
     - 480
   * - random
     - Classes uniformly random, stamps past SEQ_NOW included
     - 480
     - 0
     - 64
     - 480
   * - errors
     - CRC, short and nolast units between good ones, failing units that
       would cross a page end (four in a row on stream 1, one on each other
       stream), errors right after a page boundary and first in an empty
       page. After a settle point every die is busy while two pages close, so
       all six buffers are in use, and the words must be taken within 4,000
       cycles
     - 154
     - 44
     - 26
     - 154
   * - program_fail
     - Seven failed pages: the head page of a split unit, the tail page of
       another, two pages in a row, a flushed page, and a page that holds only
       the tail of stream 2's last unit, closed by FLUSH after stream 2 went
       quiet. Settle points before and after that FLUSH. Then rec_ready
       stays low for 60,000 cycles while 28 pages are programmed into the
       group entries, the last one closed (a single flushed unit) failing.
       Last, stream 0 alone closes 31 pages under a 24,000-cycle stall, so
       that they take the group entries in page order, and pages 20, 22 and
       so on to 30 of these fail. Every page before a failing one is split
     - 794
     - 0
     - 113
     - 701
   * - superblock
     - PAGES_PER_BLOCK 0. Stream 0 ends its superblock with a queued block
       and then fails a crossing unit in the new one. Streams 1 and 2 end two
       each, the second with nothing queued, and a closed page waits until
       NEXT_BLOCK is written. Each superblock's last page holds the tail of a
       split unit and is padded at 504 words. Stream 3 writes OPEN_BLOCK after
       a settle point in mid-superblock and runs past the end of the new one
     - 1034
     - 1
     - 137
     - 1034
   * - flush
     - Flush at several fills and with every stream empty, flush during a
       crossing unit, an inside unit (once with the next unit of its stream
       right behind it) and a failing crossing unit, and stream 3
       quiet after a split unit while stream 0 fills 41 pages. A settle point
       before the FLUSH that closes stream 3's tail-only page. At the end each
       stream in turn holds one unit alone and is flushed after a settle point
     - 428
     - 1
     - 66
     - 428
   * - backpressure
     - rec_ready low for 45,000 cycles while about 44 pages close, 40
       single-unit flushed pages under a 12,000-cycle stall, whose records
       then drain with rec_ready high one cycle in eight, so that the skid
       register holds the last record of a group entry
     - 460
     - 0
     - 98
     - 460
   * - long_busy
     - die_busy[2] to die_busy[4] held for 20,000 cycles and falling together.
       Stream 0's pages 2 to 4 are flushed, so they end unsplit, and their
       younger pages go ahead of them. Then stream 3's split page 1 waits on
       its die while page 2, failing, is programmed first, and later its split
       page 5, failing, waits while page 6 is programmed first. At the end
       stream 1 runs alone under a 26,000-cycle record stall. Its split page
       16 waits on its die while pages 17 to 22 go ahead, and page 17, with
       an 8-word tail in buffer 4 and group entry 16, fails, so page 16 links
       to a tail whose outcome is already known
     - 407
     - 0
     - 60
     - 380
   * - early_grant
     - Classes in runs of four, with grants 5 and then 4 cycles before the
       running page's last word
     - 480
     - 0
     - 64
     - 480
   * - core_reset
     - 16 units and both resets with a NEXT_BLOCK[2] write pending, then 32
       alternating units, so that every stream has closed a page, and a core
       reset 20 cycles later. The first unit after release goes to stream 3,
       and the registers are programmed after it. After a settle point, eight
       pages are closed one at a time with ``scan 400`` in each, under
       8,000-cycle programs. After a second settle point, stream 0 sends
       three units and a FLUSH closes them in one page behind ``scan_build``
     - 16 + 32 + 176
     - 0
     - 27
     - 176
   * - fabric_reset
     - Fabric resets between traffic. The first write after release changes
       SEQ_NOW, and writes that are unaligned, unmapped or to read-only
       counters must have no effect
     - 180
     - 0
     - 25
     - 180

The last count of units in the core_reset run, its pages and its records are
those after the last reset.

Some events cannot be written in the case format and are made by the testbench
itself: stray grants and die_done reports around a core reset release, AHB
accesses during a reset and in the first hclk cycle after it, byte-sized
accesses, and the timing of a fabric reset against an access in flight.

``python3 model/cases.py`` regenerates every case file, and ``--summary``
prints the table figures. ``python3 model/cases.py --check`` regenerates into a
temporary folder and fails when a committed file differs, is missing or is not
generated. tests/test_model.py checks the CRC, the unit words and several
packing cases worked by hand, and runs the check on the committed files.

Testbench
---------

The testbench (tb/, top gcr_tb) instantiates gcr_top once as dut with
STREAMS 4 and surrounds it with models of its neighbours. It reads the case
files named by ``+test=NAME`` and runs the stimulus commands in order. Every
model counts its own errors, and the run ends with BENCH PASS only when none
was counted.

* gcr_tb_ingress queues unit words and offers them on the ingress port,
  recording the cycles of the first and last accepted word.
* gcr_tb_channel takes requests, grants them in request order no earlier than
  ``grant_lead`` cycles before the running page's last word, holds die_busy
  during the program time (2,000 cycles unless the case says otherwise) and
  reports die_done, with die_done_fail for pages named by ``fail``.
* gcr_tb_encoder checks every page on prog_data against the expected page
  list (address, pad words past the fill, footer) and recomputes the footer
  from the words sent.
* gcr_tb_mapper drives rec_ready from the ``stall`` and ``ready_pattern``
  knobs and checks each record against the expected multiset.
* gcr_tb_ahb_master drives AHB-Lite transfers on hclk and the fabric reset.
  It changes its outputs 1 ns after an hclk edge and samples the block's
  outputs at the falling edge before the next one.

The clocks run at their design periods (clk 8.51 ns from ``+period_ns``, hclk
10 ns, offset by 3.3 ns). Every run applies rst_n and hresetn low at the start.
At the end the bench waits until STATUS.IDLE is set and every expected page
and record has appeared, then reads the counters named in the expected
results. Each run has a watchdog derived from its stimulus (200 cycles a unit,
1,500 a flush, 12,000 a settle point, 2,000 a ``scan`` or ``scan_build``, the
idle, stall, ``taken`` and ``program_cycles`` cycles, plus 40,000).

The block's clock pins are driven by the same generators as the bench's clk
and hclk, and see the same edges except during a chain shift. In the RTL
scan_out is tied low and no chain exists, so a ``scan`` step raises scan_en for
one cycle and the bench expects the RTL's response. In the final netlist every
register is a scan flop on one of nine chains, and the same pulse would shift
each chain by one and scramble the state. A run whose case has scan steps
therefore measures the chains before its first reset release:

* rst_n and hresetn are released with test_mode and scan_en high, because
  chain 8 holds registers that hresetn clears. 2,048 zeros go into every
  chain, then ones, and the edges until the first one reaches scan_out give
  the chain's length. Chains 0 to 7 count clk edges and chain 8 hclk edges.
* Both resets are asserted again and the run starts as usual.
* When every scan_out stays low, the scan steps stay one cycle long. When some
  chains are found but not all, the run fails.

With chains, each scan step shifts every chain by exactly its length while
scan_out is fed back to scan_in, so the registers hold their earlier values
when scan_en falls. Chains 0 to 7 share clk and get as many edges as the
longest of them (909 on the final netlist), so a shorter chain is fed the
value that left it that many edges earlier. hclk stops after the 107 edges of
chain 8. The bench clocks stay low for the whole window, so every model and
monitor skips the toggling outputs and resumes at the next edge, and a NOTE
line reports each window. The watchdog does not count these cycles, which is
safe because each window has a fixed number of edges. The transfer then goes
on with the words held in the page buffer, which checks that scan_en kept the
SRAMs from being read or written, and the ``scan_build`` record is expected
with its own logical address.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What the bench adds to the case file
   * - workload
     - Prints the cycles per unit figure. At least one word must be written
       into a slot in transfer (see Assertions)
   * - alternating, random
     - Print the cycles per unit figure
   * - superblock, early_grant
     - At least one word must be written into a slot in transfer
   * - errors, program_fail, backpressure
     - Nothing beyond the case
   * - flush
     - At least one flush must read busy at its first CTRL read, and at least
       one word must be written into a slot in transfer
   * - long_busy
     - The dies released together are requested in consecutive cycles, the
       first two cycles after die_busy falls, and the pages of one stream
       among them oldest first
   * - core_reset
     - Before the case, six core resets land 0 to 4 hclk edges into a write
       to SEQ_NOW (step 1 twice, with one more read between). Each write must
       be answered and SEQ_NOW must read 0 after the release. Then the core
       reset is released once with test_mode low and once with it high, and
       ingress_ready must rise exactly two cycles earlier with test_mode high.
       In the case, rst_n falls at word 200 of a page with requests outstanding. A read and
       a write during the reset must get ERROR. A stray grant is offered in the
       cycle whose edge releases the core, and a stray grant and a stray
       die_done in the two cycles after, so STRAY_EVENTS must read 2 at the
       end. A write to IRQ_ENABLE in the first hclk cycle after release may get
       OKAY with its effect or ERROR without it, and SEQ_NOW must read 0. For
       ``reset both`` the write must be cut before its response, and the
       register must read its reset value in the first hclk cycle after
       release (unless answered with ERROR), after the core has settled, and
       200 cycles later.

       Two more steps come before the case. Five core resets are released
       1 ns after an hclk edge with test_mode low, each followed by a read of
       ID whose address phase is sampled at the second to the sixth hclk edge
       after the release. Up to the fourth edge it must get ERROR, and from
       the fifth OKAY with the ID, because the release passes a
       gcr_reset_sync and then the two-stage core-in-reset synchronizer on
       hclk (Trailhead-GCR specification, Clocks and resets). Then, with
       test_mode high, eight core resets of 2 ns fall between clock edges,
       the first behind a read of ID, and each is followed 0 to 7 hclk cycles
       later by a read of PAGES_PER_BLOCK that must return 127 with OKAY.

       In the case, no die_done may come in the 200 cycles before a ``scan``
       or ``scan_build`` cycle, so that no record is read then, and ``scan``
       reads ID first. The configuration registers no longer need that read
       (the scan_banks run scans right after a write). The word on prog_data three
       cycles after the scan_en cycle must repeat the word two before it,
       because the two SRAMs of a pair take turns and the blocked read leaves
       the capture register of its SRAM with the last word read there. That
       page's prog_footer, which is computed as the words are written,
       must still equal the expected footer. After ``scan_build`` the
       blocked read returns the first unit's descriptor again, so the
       page's second record (in address order) is expected with the first
       record's logical address. On a netlist with scan chains the chains are
       measured first and every step shifts them round (see Testbench)
   * - fabric_reset
     - hresetn falls halfway through queued ingress words and an ID read is
       made in the first hclk cycle after release. Byte, halfword, unaligned
       and unmapped accesses must get ERROR, IDLE and BUSY a zero-wait OKAY,
       and a write cut by hresetn before and after it reached the core must
       leave no effect and take effect once respectively

Assertions
----------

* The first word of a page appears exactly at the later of grant + 5 and the
  running page's last word + 1, so at most six cycles after its grant.
* No page starts before the running page's last word, and prog_last marks
  exactly word 511.
* No die is requested again before its die_done, and no request names a die
  whose die_busy was high two cycles before.
* A request for die d is never followed by a request for die d in the next
  cycle.
* A page is requested ahead of an older page of its stream only while the
  older page's die is busy or claimed. The older die counts as held for three
  cycles after die_busy falls or its die_done, for the input registers.
* At a settle point, every record whose pages have been reported has left,
  except the records of a page whose last unit continues into a page without
  an outcome.
* A flush that reads busy sets IRQ_STATUS.FLUSH_DONE, which the bench then
  clears.
* After a ``flush`` that directly follows a settle point, every page listed as
  ``flushed`` for it is requested no later than 64 cycles after CTRL.FLUSH
  reads 0. Every die is idle there, so a closed page is requested within a few
  cycles. Two listed pages on one die are not both checked.
* Every record leaves after each page holding its unit was reported done.
* rec_data holds while rec_valid waits for rec_ready, and ingress_ready,
  prog_valid, slot_req_valid and rec_valid are low during a core reset.
* An ERROR response takes two cycles, the first with ahb_hreadyout low.

Two checks need the inside of the block, and the testbench must not reach
into the design. They sit in the RTL under ```ifdef VERILATOR`` as
assertions, so synthesis, the mutants check and the netlist runs of the
testbench never see them, and they run in the bench and coverage checks:

* gcr_top follows the read position of each page slot in transfer (each half
  of a page buffer SRAM) and fails on a write into that slot at a row that
  the transfer has not read yet. A write may take the row read in the same
  cycle, since the read takes the SRAM first. It counts the words written
  into slots in transfer and prints the count as a NOTE line after the run.
  The workload, early_grant, flush and superblock runs fail when it is zero.
* gcr_page_buffer fails when a write arrives while another waits, or when
  one SRAM is read in two cycles running.

Figures
-------

The bench prints ``FIGURE cycles_per_unit`` in the workload run, the cycles
from the first to the last accepted ingress word plus one, divided by the
units sent. The alternating and random runs print the same figure with their
name as prefix. Every run prints ``FIGURE grant_to_data_cycles``, the longest
latency from a grant to the first word of its page.

All twelve runs pass against the working tree's RTL. Before the scan and
reset steps of core_reset they took 5.0 s of simulation together, and the
bench check of ``signoff run --only lock,design,bench`` took 16 s with the
build. The steps lengthen core_reset from 164 us to 425 us of simulated time,
which is 0.2 s more when the binary is run alone (0.45 s against 0.66 s). The
bench check then took 15 to 18 s on a loaded machine. The chain measurement adds
41 us to core_reset on the RTL (466 us), and the bench check reported 7.7 to
8.7 s of simulation for the twelve runs. With trailing pages the bench check
took 22 s, and the twelve runs 6.4 s of simulation.

With trailing pages the figures come within 0.34 cycles a unit of the cycle
model's (75.0, 77.3 and 67.1), which does not wait for the builder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Trailing pages
   * - cycles_per_unit (workload)
     - 78.2
     - 75.0
   * - alternating_cycles_per_unit
     - 93.2
     - 77.6
   * - random_cycles_per_unit
     - 73.3
     - 67.2
   * - grant_to_data_cycles (every run)
     - 6
     - 6

We ran both RTLs on the workload stimuli of seeds 1 to 8 at program times
of 2,000 and 100 cycles and on the alternating and random cases in a scratch
copy of the bench with generated case files, built with Verilator. These
runs are not part of the twelve runs, and the seed-1 row at 2,000 cycles is
the committed workload run. The scratch build uses a behavioural stand-in for the
kit's clock-gate cell. Every run printed BENCH PASS, and
grant_to_data_cycles stayed 6. The cycle model ran with ``--streaming``. The
figures are as printed.

.. list-table:: Cycles a unit, before and after
   :header-rows: 1

   * - Stimulus
     - Frozen RTL (bench)
     - Trailing pages (bench)
     - Trailing pages (cycle model)
   * - workload, seed 1, 2,000 cycles
     - 78.211
     - 74.978
     - 74.950
   * - workload, seed 2, 2,000 cycles
     - 73.199
     - 70.306
     - 70.271
   * - workload, seed 3, 2,000 cycles
     - 72.513
     - 69.856
     - 69.821
   * - workload, seed 4, 2,000 cycles
     - 82.676
     - 79.404
     - 79.382
   * - workload, seed 5, 2,000 cycles
     - 78.334
     - 74.751
     - 74.724
   * - workload, seed 6, 2,000 cycles
     - 74.635
     - 72.059
     - 72.037
   * - workload, seed 7, 2,000 cycles
     - 71.547
     - 69.030
     - 69.009
   * - workload, seed 8, 2,000 cycles
     - 72.883
     - 70.333
     - 70.311
   * - workload, seed 1, 100 cycles
     - 68.552
     - 66.365
     - 66.344
   * - workload, seed 2, 100 cycles
     - 67.438
     - 66.351
     - 66.338
   * - workload, seed 3, 100 cycles
     - 67.459
     - 66.169
     - 66.162
   * - workload, seed 4, 100 cycles
     - 67.771
     - 66.287
     - 66.274
   * - workload, seed 5, 100 cycles
     - 67.884
     - 66.151
     - 66.138
   * - workload, seed 6, 100 cycles
     - 67.644
     - 66.079
     - 66.072
   * - workload, seed 7, 100 cycles
     - 67.662
     - 66.266
     - 66.253
   * - workload, seed 8, 100 cycles
     - 67.008
     - 66.001
     - 66.000
   * - alternating
     - 93.206
     - 77.606
     - 77.269
   * - random
     - 73.338
     - 67.198
     - 67.131

These figures are from before the packer's repair of the spare buffers.
With it, the committed workload run (seed 1 at 2,000 cycles) gives 74.713 on
the bench and 74.685 in the cycle model, and the other fifteen workload rows,
alternating and random give the same figures as above.

The workload figure misses the 66 cycles a unit of full load. The probe and
the runs below were made on the frozen RTL. A probe in a scratch copy of the
bench sorted the stall cycles of the workload (ingress_valid high,
ingress_ready low) by what the closed pages in the pool were waiting for.
Before the change below a tail page was requested only after its head page.

.. list-table::
   :header-rows: 1

   * - Closed pages wait for
     - Program port
     - Tail after head
     - Oldest eligible first
   * - one page behind its head, whose die is busy, the tail's own die idle
     - idle
     - 8,092
     - 0
   * - both pages' dies busy
     - idle
     - 4,949
     - 5,655
   * - one page's die, the other page in transfer
     - busy
     - 6,678
     - 8,590
   * - the port (one page in transfer, one waiting for its grant)
     - busy
     - 9,342
     - 4,541
   * - other
     - either
     - 762
     - 752
   * - total
     -
     - 29,823
     - 19,538

Almost every page starts with the tail of the previous page's last unit, so
with the head-first rule a page that waited for its die held its stream's
younger pages as well. Under the rule of the interface note the younger pages
go ahead, which takes the workload from 84.6 to 78.2 cycles a unit. The
alternating and random runs never had a page wait behind its head, and their
figures did not change.

The rest is die time. The same stimulus with other program times and other
start dies gave the figures below, with the seed of the workload run (1) and
seven more seeds of the same generator. The runs were made in a scratch copy of
the bench with generated case files, and are not part of the twelve runs.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Tail after head
     - Oldest eligible first
   * - workload, seeds 1 to 8
     - 72.2 to 93.6 (84.6 for seed 1)
     - 71.5 to 82.7 (78.2 for seed 1)
   * - workload, program time 1,000 cycles, seeds 1 to 3
     - 70.5 to 73.7
     - 69.1 to 70.6
   * - workload, program time 100 cycles, seeds 1 to 3
     - 67.4 to 68.7
     - 67.4 to 68.6
   * - workload, start dies 0, 1, 2 and 3, seeds 1 to 3
     - 81.5 to 91.3
     - 75.7 to 81.6
   * - workload, start die 0 for every stream, seeds 1 to 3
     - 78.5 to 84.3
     - 72.0 to 78.0
   * - runs of 6 to 10 units, seeds 1 to 3
     - 72.3 to 76.5
     - 71.1 to 73.4
   * - runs of 6 to 10 units, program time 100 cycles, seeds 1 to 3
     - 67.5 to 68.6
     - 67.5 to 68.6

With a short program time the block gives the 67 to 68.6 cycles a unit that
the plan's model of the pool predicted, so the port, the grants and the pool
lose nothing beyond what the model counted. The start dies 0, 4, 8 and 12 are
not the cause either, because other start dies do no better. The streams drift
over the dies at the rates of their classes, and a page that waits out another
stream's 2,000-cycle program holds one of the two spare buffers. No stall waited
for record room, because rec_ready stays high in the workload.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic, and ``--seed 2`` gives a second draw. The RTL changed between
our runs, so the draws changed with it.

.. list-table::
   :header-rows: 1

   * - Bench and draw
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - first checks, seed 1
     - 23
     - 17
   * - settle, superblock and flush checks, seed 1
     - 27
     - 18, and 1 proved equivalent
   * - bench before the split-page step, seed 1
     - 27
     - 18, and 1 proved equivalent
   * - bench without the superblock and long_busy additions, seed 2
     - 22
     - 16
   * - bench with those additions, earlier RTL, seed 2
     - 24
     - 16
   * - present bench (split pages in the group entries), seed 1
     - 27
     - 19, and 1 proved equivalent
   * - present bench, seed 2
     - 23
     - 17
   * - bench before the scan and reset steps, present RTL, seed 2
     - 23 (3 set aside)
     - 17
   * - bench with the scan and reset steps, present RTL, seed 1
     - 28
     - 18, and 1 proved equivalent
   * - bench with the scan and reset steps, present RTL, seed 2
     - 26 (1 set aside)
     - 19
   * - trailing pages, seed 1
     - 28
     - 18, and 1 proved equivalent
   * - trailing pages, seed 2
     - 26 (1 set aside)
     - 19
   * - long_busy and backpressure steps for four survivors, seed 1
     - 29
     - 19, and 1 proved equivalent
   * - long_busy and backpressure steps for four survivors, seed 2
     - 26 (1 set aside)
     - 19

With trailing pages both draws keep the survivors of the frozen RTL that are
discussed below, and no survivor lies in the changed units. The draws caught
mutants in the pool's slot offer, the page buffer's waiting write, the write
path's SRAM decode and the transfer's read start. The two draws ran with
``-j 4``.

The rows of the long_busy and backpressure steps come from ``signoff run
signoff/gcr.toml --only mutants -j 4``, with ``--seed 2`` for the second,
which took 192 s and 282 s. The first draw now catches its two survivors in the link logic (below) in the
long_busy run, and its survivors are the descriptor table's read-valid
register without its reset and the unit stamp captured at every word. The
second draw keeps the five survivors listed at the end of this section.

After tail pages could go ahead of their head pages, the first draw caught 27
of 30 and 18 of 20 in control (1 proved equivalent), which passes both bars.
Two of its survivors lie in the new link logic:

* Bit 16 of the registered tail match stuck at 0 where the tail's known
  outcome is read (survivor 20). Only a head page that links to a tail page
  in entry 16 after the tail's die_done sees it, and long_busy made that link
  twice, in other entries.
* tail_found inverted where the head takes the tail's outcome (survivor 96,
  control). We first took it to be written a cycle late with no change at
  the ports, which was wrong. Both are answered below.

The figures of the two trailing pages rows and the row above them come from
``signoff run signoff/gcr.toml --only mutants`` with ``--seed 2`` (and without
it for seed 1), run with ``-j 2``. The first draw also catches the descriptor SRAM enabled in every
cycle now. Its survivors are the two in the link logic above, the descriptor
table's read-valid register without its reset and the unit stamp captured at
every word, all answered below.

The check sets aside a survivor that shows only in scan mode and draws
another. With the bench before the scan steps it set aside the two SRAM
enables that ignore scan_en and drew these two in their place:

* skid_entry bit 3 loaded with 1 while no record is captured (survivor 31)
* bit 3 of the requested page's offset stuck at 0, which hides a page whose
  first unit starts at word 8 from the successor link (survivor 32)

The scan steps catch the two enables, so they count as caught and the two
above are not drawn. With them set aside the second draw would stand at 24 of
30. For the offset mutant, a stream must run 132 units from an empty page
without a flush, so that page 17 starts with an 8-word tail. A scratch copy
of the flush run with 140 such units of stream 0 at its end passed with the
mutant. The reason is given with its answer below.

The survivors of the earlier draws were answered as follows. Where a test was
added, we first made the mutant by hand in a scratch copy of the RTL, or took
the mutated netlist of the mutants check, and ran the runs on it, for several
streams where the mutant belongs to one stream.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - The pool never frees a buffer that a failing crossing unit of stream 1
       gives back
     - The errors run now fails a crossing unit on every stream before the
       step that needs all six buffers. A lost buffer leaves words waiting
       past the 4,000-cycle limit there. The mutant fails the errors run for
       each of the four streams
   * - A stream drops its FLUSH request while its pad is still running
       (``cur_valid`` stuck at 0 in the flush decision of stream 3)
     - The ``flushed`` check and the four single-stream flushes at the end of
       the flush run. CTRL.FLUSH then reads 0 about 400 cycles before the page
       is closed and requested. The mutant fails the flush run for streams
       0, 2 and 3, the ones we made
   * - The pool's bound bit written inverted at a bind
     - A page is now requested only while its bound bit is set, so the
       inverted write stops every run. No test was needed
   * - The descriptor table's read-valid register without its reset
     - Cannot be seen at the ports. It loads ``command_enable`` and not
       ``command_write`` at every edge, both of which are reset, so it clears at
       the first clk edge of a reset. A core reset with test_mode low lasts at
       least two edges, and the register reaches no output without a further
       register
   * - The descriptor SRAM enabled in every cycle
     - Caught by ``scan_build`` in core_reset. The macro then reads while
       scan_en is high, and the page's second record leaves with its own
       logical address
   * - The unit stamp captured at every word
     - Cannot be seen at the ports. The stamp is written into the upper half of
       the descriptor SRAM, and the record builder reads only the LBA half. The
       class is decided in the ingress from word 1 itself
   * - One bit of the record queue's successor match stuck at 1 in its valid
       flag
     - Could not be seen at the ports while the channel followed the
       interface note. A tail page was then requested only after its head
       page, and the head's group entry stayed until the tail's outcome was
       known, so the match was never empty when a tail page was linked. The
       mutant passed all twelve runs. The successor link has changed since
   * - The successor-failed flag of group entry 26 loaded in every cycle,
       not only at its successor's outcome
     - The flag then follows die_done_fail two cycles late, so a split page
       in entry 26 whose next page fails sends its last record. The
       program_fail run now ends with stream 0 alone under a stall, so page
       k of that step takes entry k - 1, and entry 26 holds a done split
       page whose next page fails. The mutant fails the program_fail run
   * - Stream 3 ignores an OPEN_BLOCK write for its fill position
       (``open_fill`` stuck at 0, second draw)
     - The superblock run now has stream 3 write OPEN_BLOCK in mid-superblock
       and run past the end of the new superblock, which must be padded
       where the new block ends. The mutant fails the superblock run
   * - Pages of one stream all counted older than each other in the
       arbiter (second draw)
     - long_busy now requires the pages of one stream that are released
       together to be requested oldest first. The hand-made mutant fails the
       long_busy run
   * - The register block's request synchronizer without its reset, with
       test_mode high (second draw)
     - core_reset now makes eight core resets of 2 ns in test mode. The
       mutant keeps the toggle of the read before the reset, makes two reads
       of ID of its own, and answers the PAGES_PER_BLOCK read started one hclk
       cycle after the reset with 47435204
   * - The front end's core reset synchronizer without its reset (second
       draw, control)
     - core_reset now fixes the hclk edge from which the front end answers
       OKAY after a release with test_mode low. The mutant passes the release
       one edge early and answers the read sampled at the fourth edge with
       OKAY
   * - Page buffer 3 and the descriptor SRAM enabled while scan_en is high
       (second draw)
     - ``scan 400`` on eight pages and ``scan_build`` in core_reset. The
       page buffer mutant sends the real word 400 of page 51040000, the one
       of the eight that lies in buffer 3. The descriptor mutant reads the
       second descriptor at ``scan_build``
   * - The builder's record count loaded one cycle after the build starts
       (second draw, control)
     - Caught by ``scan_build``, because the first descriptor read then comes
       a cycle later and scan_en blocks the read of the first descriptor
       instead of the second. This rests on the build timing that the step
       fixes, and no other run sees the mutant
   * - Bit 16 of the registered tail match stuck at 0 where the tail's known
       outcome is read (first draw, survivor 20)
     - long_busy now ends with stream 1 alone under a 26,000-cycle stall
       after a settle point, so its pages take the group entries in request
       order. Page 17 takes entry 16 and is programmed while split page 16
       waits on its die, and page 16 links to it about 4,800 cycles after
       page 17's die_done. The mutant never gives page 16 its successor's
       outcome, so the six records of page 16 never leave. The hand-made
       mutant and the mutants check both fail the long_busy run
   * - tail_found inverted where the head takes the tail's outcome (first
       draw, survivor 96, control)
     - The loop over the group entries gives each entry its own copy of the
       condition, and the check inverts the copy that writes succ_failed of
       entry 22 alone. In the cycle after the link match_owner already names
       the entry of the next request, so no late write reaches entry 22, and
       a head page there keeps succ_failed at 0 when its tail page has already
       failed. Page 16 of the long_busy step takes entry 22 and links to page
       17 after page 17 has failed, so the mutant sends the record of the
       unit split across them. The hand-made mutant and the mutants check both
       fail the long_busy run
   * - Bit 3 of the requested page's offset stuck at 0 (second draw with the
       bench before the scan steps, survivor 32)
     - The offset reaches page_tail through the request multiplexer, and the
       mutant stands on the input of buffer 0 alone (bit 3 of page_offset in
       its AND with req_select[0]). We found this by running that draw again
       on the tree of the bench before the scan steps, which gave 23 of 30
       (3 set aside) and 17 of 20 as before. A probe in a scratch copy of the
       bench listed the buffer of every requested page with an 8-word tail.
       On the frozen RTL the cases of that bench had such pages in buffers 1
       to 5 and none in buffer 0, and the 140 added units of the scratch
       flush run put theirs in buffer 5, which is why that run passed. Since
       trailing pages, the workload run requests two such pages from buffer
       0, and a hand-made mutant on buffer 0 with the present RTL fails the
       workload run of both the previous and the present cases. Buffer 4 was
       then the only buffer from which no run requested such a page. In the
       long_busy step, a flush of one unit on each other stream first moves
       their open buffers, so page 17 is requested from buffer 4, and a
       hand-made mutant on buffer 4 passes the previous twelve runs and fails
       the new long_busy run. Hand-made mutants on buffers 1, 2 and 3 fail
       the workload run, and the one on buffer 5 fails the random run
   * - skid_entry bit 3 loaded with 1 while no record is captured (second
       draw with the bench before the scan steps, survivor 31)
     - With rec_ready high one cycle in four, a record read after a pop
       reaches the output register at the next pop, and in the previous
       backpressure run the skid register never held the last record of a
       group entry. The records held by the 12,000-cycle stall of
       backpressure now leave with rec_ready high one cycle in eight while
       about 30 group entries are taken. Each record then waits in the skid
       register, the last record of entry 0 leaves with the number of entry
       8, and entry 8 is freed while it still holds records. The hand-made
       mutant fails the backpressure run with 29 records that never leave

The four answers rest on timing that the bench cannot see, because group
entries, buffers and the skid register are internal. With the present RTL a
probe in a scratch copy of the bench showed page 17 of the long_busy step
requested from buffer 4 into entry 16 and page 16 into entry 22, page 16
linked about 4,800 cycles after page 17's die_done and 4,700 cycles after
page 22 was requested, and the stall ending about 10,000 cycles after that
link. In
backpressure the last record of entry 0 waits in the skid register while 30
entries are taken. A later change to the pool, the arbiter or the record
queue can move these, and the runs then still pass without reaching the
mutants, so the hand-made mutants must be run again after such a change. The
long_busy step adds 178 units, 26 pages and 169 records to the run, and the
Runs table does not show the new step or the new rec_ready pattern of
backpressure yet.

These survivors of the present second draw are not answered by a test:

* The address SRAM of the record queue written in every cycle (survivor 13).
  In a functional cycle without a record its address and data registers hold
  the last record, which is written again. It differs from the RTL only when
  a record write meets scan_en, and the RTL then leaves the slot's earlier
  record, which depends on which group entry the page took. The bench cannot
  predict that from the ports.
* A group entry that keeps its built flag when freed (survivor 19). The
  earliest die_done that the block takes comes one cycle after the grant,
  and even then the builder writes the first record a cycle before the entry
  could be read, and writes the later ones faster than they are read. A split
  page waits for its successor anyway. A scratch channel that reported
  die_done one cycle after the grant, or one cycle after the first word, did
  not make the mutant fail the early_grant run.
* unit_lba loaded while stage 2 holds or drops word 0 (survivor 23). A held
  word 0 loads the same value again, and a dropped one loads a logical
  address that the next unit's word 0 overwrites before its descriptor is
  written at word 1. The previous unit wrote its descriptor at its own word
  1, at least 64 words earlier.
* Bit 14 of CRC_ERRORS stuck at 0 (survivor 28). The counters cannot be
  written, so the count must reach 16,384 through the ingress, at 66 cycles
  a unit. A scratch case of 16,400 CRC units took 6.6 s on the RTL and 6.8 s
  on the mutants check's netlist (11.3 s with other work on the machine),
  against 15 s of CPU for each run of the check, so we did not add it.
* The close fill of stream 3 taken with the condition ``crossed ||
  page_full`` inverted (survivor 109, and 108 with trailing pages, control).
  The mutant loads close_fill with 512 after every good unit that neither
  fills nor crosses the page, and keeps it at a split close. A split close
  therefore sees another value only when no such unit came after the last pad
  start. A pad start is followed by its own close, and the next page must take
  at least six good units before one can cross its end, so that never
  happens and the mutant changes no output.

Coverage
--------

``signoff run --only coverage`` counts the lines and branches of the RTL that
the twelve runs reach, with a bar of 90% for each. Two bench-driven steps were
added to the core_reset run (see Runs): core resets that land at each step of
a register write, and a core reset released with test_mode high. The RTL
changed between the two measurements, so the totals differ.

.. list-table::
   :header-rows: 1

   * - Bench
     - Lines
     - Branches
   * - before the two steps
     - 1486 of 1494 (99.5%)
     - 498 of 505 (98.6%)
   * - with the two steps
     - 1542 of 1546 (99.7%)
     - 515 of 517 (99.6%)
   * - with the scan and reset steps, present RTL
     - 1539 of 1541 (99.87%)
     - 511 of 512 (99.80%)
   * - trailing pages
     - 1600 of 1602 (99.88%)
     - 532 of 533 (99.81%)

The last row comes from ``signoff run signoff/gcr.toml --only coverage``,
which took 19 s with ``-j 4`` (34 s with ``-j 2`` before trailing pages). ``make coverage`` runs the same check into
build/signoff/ci-coverage, and ``make ci`` runs it after the mutants.

One branch is left, the default arm of the AHB front end's state machine,
with its two lines. The state type has seven codes in three bits, and no
input leads to the eighth. The bar holds without an exclusion, so the
configuration has none.

An earlier arbiter kept a second stray of the same cycle in a two-bit
backlog, which lost an event after four such cycles in a row. The arbiter now
reports the pair and gcr_regs adds two, so the branch is gone. Whether a bench
run makes a stray grant and a stray die_done meet in one cycle was not
checked, so the pair count may be unexercised.

CLEAR_ERRORS ECO
----------------

Releases 1.2 to 1.2.2 kept the ECO's RTL and testbench changes as a patch
against release 1.1's rtl/ and tb/, with make targets that applied it to a
copy and ran the bench checks there (commit b430df4). Release 1.3 merged the
patch into rtl/ and tb/, so the steps below are part of the bench that
``make ci`` runs.

The patch adds these steps to the twelve runs. Each compares the counters
through the AHB master and fails the run on a mismatch.

.. list-table::
   :header-rows: 1

   * - Run
     - Step
   * - workload
     - A clear with CTRL = 2 halfway through the stimulus. UNITS_IN,
       PAGES_SENT and RECORDS_OUT must not fall, the ingress must still be
       busy, and the final counts must equal those of the run without it.
   * - errors
     - A clear while idle from non-zero CRC_ERRORS (14), FRAME_ERRORS (30)
       and STRAY_EVENTS (1, from a stray grant made for it). The four error
       counters must read 0, the three others must keep their values and
       CLEAR_ERRORS must read 0. Then each error event is placed one cycle
       before, at and one cycle after the cycle in which the clear takes
       effect, and the counter must read 0, 1 and 1. A stray grant and a
       stray die_done offered for the same cycle are placed the same way,
       and STRAY_EVENTS must read 0, 2 and 2.
   * - program_fail
     - A clear while idle from PROGRAM_FAILS = 13.
   * - flush
     - After the case, all four error counters are raised, one page is left
       open and CTRL = 3 is written. FLUSH must read busy, CLEAR_ERRORS 0,
       the four counters 0 and FLUSH_DONE set. The open page must be
       requested within 64 cycles and sent with its footer and record. A CRC
       unit and one more page after it must move UNITS_IN by 1, PAGES_SENT
       and RECORDS_OUT by 2, and CRC_ERRORS to 1.

A trial starts its AHB write at an hclk edge 1.0 to 2.6 ns after a clk edge,
so the clear lands a fixed number of core cycles after that edge. The event
offsets that meet it were found with ``+sweep_clear=OFFSET+sweep_name=NAME``,
which prints the counter over 100 offsets: -63 for CRC_ERRORS, -1 for
FRAME_ERRORS, 4 for STRAY_EVENTS and 3 for PROGRAM_FAILS. The pages that the
program-fail trials and the flush step send are built by the bench with
their footers and records, because the case files end before them. Each
trial adds 2,000 cycles to the watchdog.

Each new check was seen to fail on a copy of the patched RTL with one fault:
PROGRAM_FAILS left out of the clear, the clear ignored when FLUSH is also
set, the flush ignored when CLEAR_ERRORS is also set, an event in the clear's
cycle dropped, RECORDS_OUT cleared too, and the stray step removed. The
stray pair's check failed once with its expected count set to 1, and once on
a copy of the patched RTL that counts a pair in the clear's cycle as 1.

The channel model sends a second stray beside the first when both are offered
for one cycle, one grant and one die_done, and fails the run if the two are of
one kind or if the die_done would take the place of a program's. With the pair
step, the patched bench reaches every branch of gcr_regs. Coverage then stands
at 1,605 of 1,607 lines and 539 of 540 branches, the one missed branch being
the AHB front end's default state, and mutants at 29 of 30 and 19 of 20 in
control, with the release's two survivors (a run of the signoff command's
bench, coverage and mutants checks through gcr-base-eco on the patch of this
change).

Gate-level checks
-----------------

Two checks of our own run on a netlist written from the layout database,
because the sign-off command neither traces the scan chains nor looks for
unknown outputs after reset. Both use Icarus with a run-time copy of the
kit's cell models whose flop and latch outputs take 0.1 ns. Without that
delay the models lose bits behind the clock tree, and on the CTS netlist five
chains looked 6 to 92 flops short.

.. list-table::
   :header-rows: 1

   * - Command
     - Check
     - Self-test (must report FAIL)
   * - ``make scan-shift``
     - With test_mode and scan_en high, a pseudo-random pattern of 256 bits
       goes into every chain on its own clock, and each scan_out must show it
       delayed by the chain's length in scan_chains.txt. The first and last
       flop of each chain must match the report.
     - ``make scan-shift-selftest``: chain 3 cut, chain 8 reported one flop
       long, a bad report line, a missing report and a time-out
   * - ``make x-check``
     - Inputs idle and test_mode low. After reset every valid, ready,
       request, interrupt and error output (ingress_ready, prog_valid,
       prog_last, slot_req_valid, rec_valid, ahb_hreadyout, ahb_hresp, irq)
       is judged on every cycle of its clock for 400 clk cycles.
     - ``make x-check-selftest``: rec_valid and irq moved to flops without
       reset, and a time-out

NETLIST may name a Verilog netlist or a database, and defaults to the final
netlist. Data buses are counted but not judged. rec_data stays unknown while
idle, because its register has no reset and loads from the record SRAM, and
scan_out[3], [5] and [7] end on such flops too. A netlist written before the
chains are stitched fails the X check, because every floating SCE pin makes
its flop's input unknown.

Clock gating equivalence
------------------------

Release 1.3 moves register banks from load enables onto clock gates. We prove
the gated RTL equal in function to release 1.2.2's RTL (commit e6b10d6) with
``make equiv-gating``, which reads both versions with Yosys and its
SystemVerilog frontend and runs Yosys's equivalence passes. Release 1.3's
functional repairs change that function, so the reference is release 1.2.2's
RTL with each repair ported to it line for line, on a side branch that main
merges without its tree (EQUIV_REFERENCE in mk/equiv.mk, commit b386158 with
the short-reset repair and the clear of core_reset_caught during the fabric
reset). On commit 07997e9 the proof took 38 s for 7,944
register bits and 2,839 output and macro pin bits. The reference files
are taken from the git history, so the check needs a checkout that holds that
commit. Its work files are placed in build/equiv-gating.

Both versions are read the same way:

- Every gcr_clock_gate instance is a black box. A register clocked by its
  gated_clk is read as a register on the gate's clk whose load enable is
  enable | test_enable, and the gate is then removed. The 12 gates of release
  1.2.2 get the same reading.
- The SRAM macros are cut out. Each macro input becomes an output that the
  proof compares, and each macro output becomes an input shared by both sides.
- Asynchronous resets are read as synchronous ones on both sides.
- Registers are paired by name and bit. A register found on one side only, or
  a pair on different clocks or edges, fails the check.

scan_en is held low. It reaches the function only through test_enable, and a
register that moved onto a gate without a hold term in its data would
otherwise load in every scan cycle while the release 1.2.2 register holds.
test_mode is left free. The bench's scan steps, which raise scan_en for one
functional cycle, cover the function with scan_en high at RTL.

The proof is an induction over the paired registers. From any state in which
every pair holds equal values, it shows that every pair, every output and every
macro input are equal in the next cycle. It does not start from reset, so it can
fail on a difference that only an unreachable state shows, but it cannot pass
two designs that differ. An unproven point, a crash, a missing file or a
time-out (3600 s) fails the check.

The proof does not cover:

- the gate's latch and its timing, which the static timing checks cover,
- the function with scan_en high, which the bench's scan steps and the scan
  shift check on the netlist cover,
- the contents and timing of the SRAM macros,
- the netlist, which the sign-off equivalence check compares with the RTL.

``make equiv-gating-selftest`` edits a copy of the RTL so that the CRC gate of
gcr_packer loses the pad_active term of its enable, runs the same proof on the
copy and passes only when the proof fails with the CRC registers unproved.

Clock-gated RTL
---------------

The bench ran unchanged on the clock-gated RTL before the repairs and printed
release 1.2.2's figures to the last digit: 74.978 cycles a unit on the
workload, 77.606 alternating, 67.198 random, and 6 cycles from grant to first
word. On the repaired RTL the workload gives 74.713, and the others are the
same.
The bench's scan steps raise scan_en for one functional cycle, which opens
every clock gate. A gated bank that dropped its load condition therefore
loaded its data input in that cycle, and in the first gated versions of the
record queue, the packers and the registers unit the core_reset run failed
(a watchdog stop, and every counter one higher for each scan step). Those
banks keep their load condition in front of the data.

Mutants and coverage on the gated RTL (commit f9c68ee, the same RTL as the
layout runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2.2
     - Release 1.3
   * - Mutants, all
     - 29 of 30
     - 29 of 30
   * - Mutants, control
     - 19 of 20
     - 19 of 20
   * - Lines
     - 1,605 of 1,607
     - 1,658 of 1,660
   * - Branches
     - 539 of 540
     - 553 of 554

The draw depends on the RTL, so the survivors are new draws:

- u_descriptor_table.rvalid_q without its reset (all), as in every earlier
  draw. It is equivalent in functional mode, which ``make prove-rvalid``
  proves. With test_mode low, core_rst_n comes from gcr_reset_sync and is
  released two clk edges after rst_n rises, so every core reset spans a clk
  edge. At that edge the register loads command_enable and not
  command_write, both held at 0 by the reset, so it is 0 when core_rst_n
  rises, with or without its own reset. In a later reset the mutant can
  hold a 1 until the reset's first clk edge, but its one reader (lba_valid
  in the record queue) is in reset then.
- Survivor 108 (control): the die bank's load condition stuck at 0 in front
  of die_page, in the record queue. die_page then never loads. It feeds only
  the program-fail address, which the bench does not check for every die.
  The fail_address repair run answers it (see Repair runs).

The proof is a miter of gcr_reset_sync feeding two descriptor tables, the
real one and a copy whose rvalid_q has lost its reset. The copy is written
into build/prove-rvalid by scripts/rvalid_lost_reset.py, which moves rvalid_q
to a flip-flop without reset and keeps its D input. The tables share every
input, test_mode is held low, and no register of the synchronizer or the
tables has an initial value. The descriptor macro is replaced in both tables
by a stub whose output is one free input of the miter, so rdata is equal by
construction, and the macro's pins are compared instead whenever the macro
uses them. From the first clk edge at which core_rst_n is low, the proof
requires:

- read_taken and rdata equal in every cycle, and rvalid equal while
  core_rst_n is high,
- the macro enable equal in every cycle, the write, read, address and mask
  pins equal while it is enabled, and the data pins equal while it writes,
- equal command registers, with command_data compared only while a write
  waits for the macro. The induction needs these.

The SymbiYosys run (tests/formal/rvalid.sby) steps time between clk edges
(multiclock on), so a reset can assert and release between two edges, and it
closes by k-induction at depth 12.
``make prove-rvalid-selftest`` runs the same miter with test_mode free and
passes only when the proof fails on rvalid alone. With test_mode high,
core_rst_n follows rst_n, so a core reset can end before any clk edge has
cleared the mutant's rvalid_q. An error, a time-out (60 s) or an undecided
induction fails either target. The two take about 4 s together, and CI runs
both.

The missed line and branch are the AHB front end's default state, as in
release 1.2.2.

Repair runs
-----------

Ten more runs of gcr_tb stand in an ``[[extra_bench]]`` entry of
signoff/gcr.toml, because the bench has its twelve. The sign-off command's
coverage and mutant checks run them, but its bench check does not, so ``make
test-repairs`` builds the bench with Verilator and runs each one. It fails
unless every run exits cleanly, prints no BENCH FAIL and ends on BENCH PASS.
CI runs it. The Verilator build uses tests/sg13g2_slgcp_1.sv, a behavioural
model of the clock-gating cell, in place of the kit's.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - What fails it
   * - spare_idle
     - PAGES_PER_BLOCK 127. Streams 0 and 1 each stop at word 510 of a page,
       then stream 2 takes nine units, the eighth crossing its page end
       (generated case)
     - Ingress words still waiting 3,000 cycles after they were queued, and
       the watchdog
   * - spare_discard
     - As spare_idle, but streams 0 and 1 stop at word 446 after a unit with
       a bad CRC whose words reach the page end (generated case)
     - The same
   * - late_open
     - PAGES_PER_BLOCK 0 and OPEN_BLOCK[0] without NEXT_BLOCK[0]. Two pages
       close and wait after the first superblock, then OPEN_BLOCK[0] is
       written and 310 more units follow, with NEXT_BLOCK[0] written whenever
       BLOCK_NEEDED[0] is set
     - A page bound to position 0 that does not start with word 0 of a unit,
       or one bound to the last position that ends inside a unit
   * - access_reset
     - Reads of ID and IRQ_ENABLE and writes of SEQ_NOW after an odd and an
       even number of accesses, with rst_n falling at every ns from the
       address phase to one hclk cycle past an undisturbed response
     - A read answered OKAY with a value that no earlier write or reset value
       explains, an unanswered access, or a write from before the reset seen
       after it
   * - access_short_reset
     - As access_reset, with test_mode high from power-up and rst_n low for
       2 ns, so that most pulses span no hclk edge
     - The same
   * - idle_after_reset
     - The bus shares HREADY with other subordinates. IDLE and BUSY
       transfers with ahb_hsel high from the first hclk cycle after a
       synchronous release of hresetn, and reads in between
     - ahb_hreadyout low while hresetn is low or in an IDLE or BUSY data
       phase, or ahb_hresp high there
   * - scan_banks
     - test_mode high. One clk cycle of scan_en while a closed page waits
       for a busy die, and after writes of the configuration registers
     - A request, footer, page or record other than the expected one, or a
       configuration register that reads other than its last written value
       after the scan cycle
   * - fail_address
     - IRQ_ENABLE.PROGRAM_FAIL set. Streams 0 and 2 send 380 units each, one
       of each in turn, into superblocks that start at dies 0 and 8. The page
       at index 2 fails on every die (stream 0 on the even dies, stream 2 on
       the odd ones), after both streams have programmed pages at index 0
       and 1 there. The bench builds the expected pages and records
     - PROGRAM_FAIL_ADDR read after an interrupt other than the request
       address of the page whose die_done failed, two fails for one
       interrupt, fewer than 16 interrupts, irq high after the clear, or a
       page, footer or record other than the expected one
   * - reset_overlap
     - rst_n falls and rises while hresetn is low, 100 ns or 2 ns between two
       hclk edges, and hresetn is released at the first to twelfth hclk edge
       after the rise. Either reset asserts first, with the bus idle or a
       write in its data phase. From the first hclk cycle after the release, a
       read of ID, a write of SEQ_NOW and its read-back
     - An unanswered access, ERROR for an address phase that ends more than
       five hclk cycles after the rise of rst_n, or a read answered OKAY with
       a value other than ID or the value written
   * - reset_overlap_test_mode
     - As reset_overlap, with test_mode high from power-up
     - The same

On the RTL before the mends each run failed. spare_idle and spare_discard
stopped with 76 ingress words waiting, the crossing unit held at its word 56.
late_open found the last page of blocks 201 and 202 ending inside a unit.
access_reset found reads of ID answered OKAY with 0x00000000, with rst_n
falling 10 to 19 ns after the address phase (after an odd number of accesses)
and 70 to 99 ns after it (after either number). idle_after_reset found
ahb_hreadyout low during hresetn and in IDLE data phases after it. scan_banks
found a request for address 0 and SEQ_NOW reading 0x12C after the scan cycle.
access_short_reset found reads of ID answered OKAY with 0x00000000, with the
pulse 21 ns and more after the address phase, and stopped after 20 errors.
With the pulse held only until the status synchronizer had sampled it, the
front end still handed a write to the core in the two hclk cycles before the
status showed the reset, and 18 writes of SEQ_NOW read back after the
release. On the repaired RTL all seven pass, in about 4 s of simulation
together.

reset_overlap and reset_overlap_test_mode were run on the RTL before the
mend of core_reset_caught and on the RTL after it (Verilator, seed 1, clk at
8.51 ns). Before it, reset_overlap found the read of ID unanswered for 2,000
hclk cycles when hresetn was released at the third hclk edge after the rise
of rst_n or later (the long reset with the fabric reset first), and so were
the write and read after it. reset_overlap_test_mode found the read of ID
answered ERROR 54 to 124 ns after the rise with the release at the fifth to
twelfth edge, with the bus idle and with a write in flight. Both stopped
after 20 errors. After the mend both pass, and
every access is answered OKAY from the third edge in reset_overlap and from
the second in reset_overlap_test_mode.

fail_address answers a mutant rather than a mend. The twelve runs find a
failed page's address in PROGRAM_FAIL_ADDR only at two settle points of
program_fail, for pages on dies 4 and 5. In a scratch copy of the RTL whose
die_page never loads, the run read 00000000 after each of its 16 fails. In a
second copy, one die's die_page never loads, with the die chosen at run
time. fail_address failed for each of the 16 dies, and program_fail failed
only for dies 4 and 5. On the present RTL fail_address passes in 1.2 s of
simulation.

Three of them judge less than they might. access_reset cannot tell at the
ports whether a write answered OKAY took effect, since the core reset clears
the register either way, so its firm check is on the reads. late_open judges
page positions in the bench itself rather than against the model.
fail_address reads the register once for each fail, and its fails come about
500 or 1,500 cycles apart, so it does not judge which address is kept when
two pages fail before a read. Gate-level simulation does not run the extra
entry.

Mutants and coverage on the repaired RTL (commit 19a5c3a with the repair
runs, which has the RTL of run 39):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Mutants, all
     - 29 of 30 (survivor: u_descriptor_table.rvalid_q without its reset)
   * - Mutants, control
     - 19 of 20 (survivor 109: the record queue's die bank with its load
       condition stuck at 0 in front of die_page, as in release 1.3, answered
       by fail_address)
   * - Lines
     - 1,668 of 1,668 (100.0% by the twelve runs alone)
   * - Branches
     - 559 of 559 (99.8% by the twelve runs alone)

Two control mutants were set aside by the command's rule as showing only in
scan mode. One of them holds the pool's new close condition at 1, which
undoes the scan_banks mend, so the mutant check never counts that run.

With fail_address added (commit c60f646, the same RTL), ``signoff run
signoff/gcr.toml --only mutants -j 2 --out build/signoff/fail-address-mutants``
passed in 1,213 s, and fail_address caught mutant 109.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Mutants, all
     - 29 of 30, 1 proved equivalent (survivor 9: u_descriptor_table.rvalid_q
       without its reset)
   * - Mutants, control
     - 20 of 20, 1 proved equivalent, 2 set aside (91, close_hit[4] of the
       pool stuck at 1, and 98, the ingress's unit_stamp load condition
       stuck at 1)

The command notes 95.0% in control by the design's own bench alone, which is
what binds at a release, because fail_address is an extra run.

With access_short_reset and the short-reset repair (commit 07997e9, in the
CI run of that commit in a fresh clone), the mutant check gave 29 of 30 in
all (survivor 10: u_descriptor_table.rvalid_q without its reset) and 20 of
20 in control, with 1 proved equivalent and 2 set aside (91 and 98 again),
and 95.0% in control by the twelve runs alone. Coverage gave 1,674 of 1,674
lines (100.0% by the twelve runs alone) and 564 of 564 branches (99.8%).

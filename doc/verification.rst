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

The interface note leaves a few points open. The model takes them as follows,
and the generated runs avoid depending on the first three:

* The superblock end check is made at word 0 of every unit whose class is known
  (at least two words taken), before its verdict. A unit that is then discarded
  still leaves the last page padded and closed.
* A frame error is counted alone, even when the 66 words of a unit without
  ingress_last also carry a bad CRC.
* A done page whose last unit continues into a page that never closes still
  releases its other records.
* THRESHOLD[k] is mapped for k up to STREAMS-2 only, so 0x04C is unmapped at
  STREAMS 4.
* Writing OPEN_BLOCK[s] sets the position of the page being filled to 0, even if
  that page already holds words.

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
       die_busy[DIE] for N cycles from now, both decimal)
   * - ``mapper KEY VALUE``
     - Mapping engine knob, ignored by the model: ``stall N`` (rec_ready low
       for N cycles from now, decimal), ``ready_pattern HEX`` (32-bit pattern
       rotated onto rec_ready, default ffffffff)
   * - ``reset core N``
     - rst_n low for N clk cycles (decimal). The model drops all state, and the
       stimulus must program the registers again
   * - ``reset fabric N``
     - hresetn low for N hclk cycles (decimal). No effect on the model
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
   * - ``page ADDR STREAM FILL FOOTER``
     - A page that will be sent, listed by stream and in the stream's page
       order. ADDR has offset 0, FILL is the number of words before the pad
       (decimal) and FOOTER the CRC-32 of the 512 words as sent
   * - ``record LBA PHYS PAGE1 [PAGE2]``
     - A record that will leave on rec_data, with the page or pages that hold
       its unit. Records are compared as a multiset, and each must leave only
       after its pages have been reported done
   * - ``count NAME VALUE``
     - Register value at the end of the run, in hexadecimal.
       STRAY_EVENTS is left out of runs with a core reset, and
       PROGRAM_FAIL_ADDR is given only when exactly one page fails
   * - ``end``
     - Last command

After a ``reset core`` the expected results cover only what follows it.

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
       would cross a page end, errors right after a page boundary and first in
       an empty page
     - 116
     - 48
     - 20
     - 116
   * - program_fail
     - Five failed pages: the head page of a split unit, the tail page of
       another, two pages in a row, and a flushed page
     - 292
     - 0
     - 43
     - 255
   * - superblock
     - PAGES_PER_BLOCK 0. Stream 0 ends its superblock with a queued block
       and then fails a crossing unit in the new one. Stream 1 ends two, the
       second with nothing queued, and a closed page waits until NEXT_BLOCK[1]
       is written. Each superblock's last page holds the tail of a split unit
       and is padded at 504 words
     - 545
     - 1
     - 72
     - 545
   * - flush
     - Flush at several fills and with every stream empty, flush during a
       crossing unit, an inside unit and a failing crossing unit, and stream 3
       quiet after a split unit while stream 0 fills 41 pages
     - 418
     - 1
     - 60
     - 418
   * - backpressure
     - rec_ready low for 45,000 cycles while about 44 pages close, 40
       single-unit flushed pages under a 12,000-cycle stall, and rec_ready
       high one cycle in four
     - 460
     - 0
     - 98
     - 460
   * - long_busy
     - die_busy[2] high for 20,000 cycles. Stream 0's page 2 (die 2) is
       flushed, so it ends unsplit, and its younger pages go ahead of it
     - 159
     - 0
     - 23
     - 159
   * - early_grant
     - Classes in runs of four, with grants 5 and then 4 cycles before the
       running page's last word
     - 480
     - 0
     - 64
     - 480
   * - core_reset
     - 32 alternating units, so that every stream has closed a page, then a
       core reset 20 cycles later. The first unit after release goes to
       stream 3, and the registers are programmed after it
     - 32 + 121
     - 0
     - 17
     - 121
   * - fabric_reset
     - Fabric resets between traffic. The first write after release changes
       SEQ_NOW, and writes that are unaligned, unmapped or to read-only
       counters must have no effect
     - 180
     - 0
     - 25
     - 180

The counts of the core_reset run after the plus sign, its pages and its records
are those after the reset.

Some events cannot be written in the case format and are made by the testbench
itself: a grant in the first cycle after a core reset, AHB accesses during a
reset, a write pending when both resets assert, byte-sized accesses, and the
timing of a fabric reset against an access in flight.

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
1,500 a flush, the idle and stall cycles, plus 40,000).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What the bench adds to the case file
   * - workload, alternating, random
     - Prints the cycles per unit figure
   * - errors, program_fail, superblock, flush, backpressure, long_busy, early_grant
     - Nothing beyond the case
   * - core_reset
     - rst_n falls at word 200 of a page with requests outstanding, an AHB read
       during the reset must get ERROR, a stray grant is offered in the first
       cycle after release, and a write is cut when both resets assert at once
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
* Every record leaves after each page holding its unit was reported done.
* rec_data holds while rec_valid waits for rec_ready, and ingress_ready,
  prog_valid, slot_req_valid and rec_valid are low during a core reset.
* An ERROR response takes two cycles, the first with ahb_hreadyout low.

Figures
-------

The bench prints ``FIGURE cycles_per_unit`` in the workload run, the cycles
from the first to the last accepted ingress word plus one, divided by the
units sent. The alternating and random runs print the same figure with their
name as prefix. Every run prints ``FIGURE grant_to_data_cycles``, the longest
latency from a grant to the first word of its page.

The bench has been run against the working tree's RTL, and also with
behavioural stand-ins for gcr_arbiter and gcr_record_queue in place of the
RTL units. In both builds all twelve runs pass in about 6 s together, with
the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cycles_per_unit (workload)
     - 84.4
   * - alternating_cycles_per_unit
     - 93.1
   * - random_cycles_per_unit
     - 73.1
   * - grant_to_data_cycles (every run)
     - 6

The workload figure misses the 66 cycles a unit of full load.

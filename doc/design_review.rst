Design review
=============

The plan was reviewed twice before design work, each time against the
requirements and the plan alone. Every finding below was shown with a concrete
failing case. The table keeps the case, its severity, what we changed or why we
changed nothing, and the test or run that covers it. Bench runs are the
``+test=NAME`` runs of the top-level testbench, and the Murphi models are run by
``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - rst_n falls 200 words into a transfer. The encoder keeps the partial page
       and the channel later grants requests from before the reset, one of which
       matches a new claim on the same die.
     - high
     - rst_n also resets the channel sequencers and the encoder. Grants and
       die_done reports without a claim are ignored and counted as stray.
     - bench run core_reset (reset in mid-transfer with requests outstanding,
       ingress word and grant in the first cycle after release)
   * - R2
     - rec_ready held low while 33 pages of one stream end exactly 256 units.
       The 33rd page fits the record check while the 32-entry group FIFO is
       full.
     - high
     - Superseded by the group table of S1. A page needs a free group entry
       at its request, counted on the request edge, and each entry owns its
       own eight records.
     - bench run backpressure (rec_ready low past 40 pages, single-unit
       flushed pages), Murphi model groups.m
   * - R3
     - hresetn asserts after a write has reached the core. The request clears
       before the acknowledge, and every later response is off by one.
     - high
     - The request and held data are not cleared by hresetn. After release,
       an access is held in its data phase until the handshake is idle, and
       IDLE and BUSY transfers get a zero-wait OKAY.
     - bench run fabric_reset (hresetn before and after the request crosses,
       access in the first hclk cycle after release), repair run
       idle_after_reset (IDLE and BUSY transfers from the first cycle after
       release on a shared bus)
   * - R4
     - A superblock ends inside a split unit with no next block queued, so
       filling stalls and FLUSH never finds a unit boundary. With a block
       queued, a CRC fail on the crossing unit skips a page index.
     - high
     - A page's address is bound when it closes, in stream order. Filling
       never waits for a block. BLOCK_NEEDED is high while no next block is
       queued.
     - bench run superblock
   * - R5
     - FLUSH closes a page at 132 words, but the footer covers only those 132
       words while 512 are sent.
     - medium
     - The packer runs the footer CRC over the pad words before the page is
       full.
     - reference model footer over the 512 words as sent, bench run flush
   * - R6
     - A grant at L-5 puts the new page's word 0 in the same cycle as the
       running page's word 511.
     - high
     - Word 0 goes out at the later of grant + 5 and L + 1, so at most six
       cycles after its grant.
     - bench run early_grant, bench assertions on the six-cycle bound and on
       no overlap
   * - R7
     - Classes alternating unit by unit stall ingress for most of a page time
       per round, about 94 cycles a unit at STREAMS 4.
     - high
     - No fix within STREAMS + 2 buffers. Full load is defined as runs of 4 to
       24 units of one class, and the alternating and random figures are listed
       as limits of the pool.
     - bench runs workload, alternating and random with their figures
   * - R8
     - Strict page order per stream lets one busy die stall a whole stream and
       then the pool.
     - medium
     - The oldest eligible page of a stream goes first, also ahead of the page
       that holds the head of its first unit. Split records wait for both
       pages' outcomes through the successor link of the group table, which
       the page requested second makes.
     - bench runs long_busy (unsplit and split pages held, failing pages on
       both sides) and workload, the bench check that an older page is passed
       over only while its die is held, Murphi models messages.m and groups.m

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Stream A goes quiet after a split unit. Its page waits at the head of the
       in-order group FIFO for a successor that never fills, stream B's groups
       queue behind it, the entries run out and ingress stops on a B unit.
     - high
     - Groups retire in any order once their own and, if split, their
       successor's outcome is known. Each of the 32 entries owns eight records
       of the record SRAMs. The page of a split pair that is requested second
       makes the successor link, and a tail page that went first keeps its
       entry until then. FLUSH releases the quiet stream's record.
     - bench runs flush (a quiet stream's split record waits while another
       stream's records leave, and FLUSH releases it) and program_fail (a
       tail-only page that fails), Murphi model groups.m, and make model
       FAULT=IN_ORDER, which deadlocks
   * - S2
     - A unit split across two superblocks loses its tail when the second
       superblock is erased, and its record cannot locate the tail.
     - high
     - In a superblock's last page a unit that does not fit is not started.
       The page is padded and the unit starts in the next superblock. The pad
       stalls only that stream, once per superblock.
     - bench run superblock (last page padded), reference model
   * - S3
     - With runs of four units, three streams can cross their page ends within
       330 cycles while one full page is still in transfer, so ingress stalls
       for 182 cycles or more under the plan's own full load.
     - high
     - Three attempts were measured. Letting a tail page go ahead of its head
       took the workload from 84.6 to 78.2 cycles a unit. The third attempt
       pairs the page-buffer SRAMs and stripes each slot over its pair, so a
       slot in transfer takes a new page behind its read (trailing pages,
       74.98). The figure stands against the 66-cycle goal as an open item,
       because a page that waits for a die still programming another
       stream's page holds its slot (see the specification, Throughput).
     - bench run workload (contains the sequence, and writes into slots in
       transfer), figure bench_cycles_per_unit
   * - S4
     - A write is pending when rst_n and hresetn assert together. The request
       survives both, and the core performs the stale write after release.
     - high
     - The front end's request register is reset by the core reset taken into
       hclk through a gcr_reset_sync, not by hresetn. An access pending at a
       core reset is answered with ERROR, and the front end answers an
       acknowledge only once the core reset's status covers the edge that
       took it, since the reset clears both toggles.
     - bench run core_reset (write pending at both resets, read back after
       release), repair runs access_reset (rst_n swept across reads and
       writes after odd and even numbers of accesses) and access_short_reset
       (the same with test_mode high and a 2 ns pulse)
   * - S5
     - Scan shifting writes random words into every SRAM, so write-then-read
       patterns cannot test the arrays.
     - medium
     - The SRAM wrappers hold the memory enable low while scan_en is high.
     - make test-scan-hold (every wrapper keeps 832 written words through
       2,000 shift cycles of random commands, and fails with scan_en hidden
       from the wrappers), scan shift simulation once chains are stitched

Review of trailing pages
------------------------

The third attempt at S3 was written into the specification and the cycle
model before any RTL, and then reviewed against the requirements and the
specification by a reviewer with no part in it. Each finding below came with
a failing case and changed the plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The transfer engine is idle and a grant for slot 0 arrives. Its read of
       word 0 reaches PB0's command register in the same cycle as stream 1's
       write of word 20 of slot 1, whose last decision in the write path was
       taken a cycle before the grant was known. The write had priority, so
       word 0 of the page was lost.
     - high
     - The read takes the SRAM at each page buffer's command register, and a
       meeting write waits one cycle in that buffer. Writes to one SRAM come
       at least two cycles apart, so one word is enough. The planned skid in
       the write path was dropped.
     - RTL assertions in the bench runs (no second write while one waits, no
       SRAM read two cycles running, no write into a slot in transfer ahead
       of its read), all twelve bench runs
   * - T2
     - The core_reset run's scan step blocks the read of word 400. The
       capture register of that SRAM last held word 398, so the bench's check
       that the word before repeats fails.
     - medium
     - The specification and the verification note state that a blocked read
       repeats the word two before it, and the encoder model checks that.
     - bench run core_reset (eight scan steps)
   * - T3
     - A slot in transfer is taken by stream 0, released again by a discarded
       unit, and given by the free path to stream 1. If the end of the
       transfer keyed on a flag set when a packer took the slot, it would
       free the slot under stream 1.
     - high
     - The end of a transfer frees a slot only if the slot's state is still
       sending. The Murphi model later showed that a page must show as
       sending from the start of its read, not from its grant, or a held
       grant's slot can be freed.
     - Murphi model messages.m with make model FAULT=FREE_AT_DONE and
       FAULT=SENDING_AT_GRANT, which fail, bench runs flush and superblock


Review of runs 29 to 33
-----------------------

Release 1.3 was planned against four findings on the runs of releases 1.1 to
1.2.2. Each came with the run and the figure that showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The channel between the two page-buffer columns is full at global
       route, so nets from corridor A to corridor B detour round a column,
       up to 2,354 um for a 542 um span (run 33, 165 such nets, mean
       routed length 1.9 times the span).
     - medium
     - Each column was moved 50.4 um outwards, for a 280 um channel,
       with every pin in place. With release 1.3's RTL, global route then
       ended with 7,037 gcells of overflow and 6.79 m of wire, against 62
       and 6.24 m on the frozen floorplan (run 34), and most of the overflow
       lay over the west column between the corridors. The floorplan stays.
     - runs/34-clock-gating.rst, scripts/corridor_nets.py
   * - F2
     - Run 29's worst setup path, stream 3's pad_active to crc[7], crosses
       the 400 um between its ends four times, because the packer's CRC
       registers sit by corridor A and its control registers by corridor B.
     - medium
     - A pull of each packer's private cells toward its middle shortened
       the path from 1,904 to 1,322 um at placement but crowded the west
       leg, so it was not kept. On release 1.3's placement the path has
       2.64 ns of slack after the tree (run 34), so it no longer limits the
       clock, although its cause was not fixed. The packers are still spread (stream
       3's registers span 1,124 x 1,077 um).
     - runs/34-clock-gating.rst, scripts/packer_path.tcl
   * - F3
     - The README names tags and a release branch that the project's
       history does not hold.
     - low
     - The README opens with one table of the releases by commit, each with
       its verdicts, figures, open items and the command that rebuilds it.
     - README, Releases
   * - F4
     - Once rtl/ holds the CLEAR_ERRORS change, main's ECO targets no longer
       build release 1.2.2, whose start is release 1.1's RTL.
     - medium
     - The ECO targets, configurations and scripts were removed from main.
       Release 1.2.2 is rebuilt with ``make eco-signoff`` at its commit
       b430df4.
     - make ci, README, Releases

Trailhead-GCR interface
=======================

Trailhead-GCR takes live units on one 64-bit stream, sorts them by age into
STREAMS destination streams, packs each stream into 4 KB pages, sends full
pages to the program-path ECC encoder when the channel grants them, and hands
the relocation record of every programmed unit to the mapping engine. This note
defines what is seen at the ports and registers, and it is written so that the
block can be verified from it alone. STREAMS is 4 in the delivered design.
The page slots are laid out over pairs of SRAMs, so another value needs an
even number of page buffers and a new pairing, and elaboration stops on any
STREAMS but 4.

Conventions
-----------

* clk is the core clock (8.51 ns) and hclk the fabric clock (10 ns). The two
  are asynchronous. hclk may stop while no access is in progress, and the core
  runs on.
* A valid/ready transfer takes place on a rising clk edge where both are high.
  A source must hold its data while valid is high and ready is low.
* Words are 64 bits. Byte k of a word is bits 8k+7 to 8k, so a word is sent
  little-endian wherever a CRC is computed over bytes.
* CRC-32 is the IEEE 802.3 polynomial in its usual reflected form: initial value
  0xFFFFFFFF, final inversion, bytes fed least significant bit first. It equals
  zlib's crc32 over the bytes in order.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock
   * - hclk
     - in
     - 1
     -
     - Fabric clock (AHB)
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released after two clk edges
   * - hresetn
     - in
     - 1
     - hclk
     - Fabric reset, active low. Asserted asynchronously, released synchronously to hclk
   * - ingress_valid
     - in
     - 1
     - clk
     - A unit word is offered
   * - ingress_last
     - in
     - 1
     - clk
     - The offered word is the last word of its unit
   * - ingress_data
     - in
     - 64
     - clk
     - Unit word
   * - ingress_ready
     - out
     - 1
     - clk
     - The block accepts the word. Driven by a register
   * - prog_valid
     - out
     - 1
     - clk
     - A page word is on prog_data
   * - prog_last
     - out
     - 1
     - clk
     - Word 511 of a page. prog_footer is valid in this cycle
   * - prog_data
     - out
     - 64
     - clk
     - Page word
   * - prog_footer
     - out
     - 32
     - clk
     - CRC-32 over the page's 512 words as sent. Zero when prog_last is low
   * - slot_req_valid
     - out
     - 1
     - clk
     - One program-slot request, one cycle long
   * - slot_req_addr
     - out
     - 32
     - clk
     - Physical address of the requested page, offset zero
   * - slot_gnt_valid
     - in
     - 1
     - clk
     - The channel grants the page claimed on slot_gnt_die
   * - slot_gnt_die
     - in
     - 4
     - clk
     - Die of the grant
   * - die_busy
     - in
     - 16
     - clk
     - Die d is programming or otherwise busy
   * - die_done_valid
     - in
     - 1
     - clk
     - Die die_done_id has finished programming its page
   * - die_done_id
     - in
     - 4
     - clk
     - Die of the report
   * - die_done_fail
     - in
     - 1
     - clk
     - The program operation failed
   * - rec_valid
     - out
     - 1
     - clk
     - A relocation record is offered
   * - rec_data
     - out
     - 64
     - clk
     - Logical address in bits 63:32, new physical address in bits 31:0
   * - rec_ready
     - in
     - 1
     - clk
     - The mapping engine takes the record
   * - ahb_hsel, ahb_haddr[9:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - irq
     - out
     - 1
     - hclk
     - Interrupt, active high, level
   * - test_mode
     - in
     - 1
     - static
     - Scan test mode. Bypasses the core reset synchronizer
   * - scan_en
     - in
     - 1
     - clk, hclk
     - Scan shift enable
   * - scan_in
     - in
     - 9
     - clk, hclk
     - Scan chain inputs. Chains 0 to 7 on clk, chain 8 on hclk
   * - scan_out
     - out
     - 9
     - clk, hclk
     - Scan chain outputs

Data formats
------------

A unit is 66 words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - Logical address (LBA)
   * - 0
     - 63:32
     - Reserved, carried unchanged
   * - 1
     - 31:0
     - Write-sequence stamp
   * - 1
     - 63:32
     - CRC-32 of the unit
   * - 2 to 65
     -
     - 512 data bytes

The unit CRC is computed over the 528 bytes of all 66 words with bits 63:32 of
word 1 read as zero.

A physical address is die [31:28], block [27:16], page [15:9] and word offset
[8:0]. A request carries offset zero. A record carries the address of its
unit's word 0.

Ingress
-------

Words are taken whenever ingress_valid and ingress_ready are both high. A unit
ends at the word that has ingress_last set.

* A unit of exactly 66 words whose CRC matches is accepted. Its class is the
  number of thresholds k, for k from 0 to STREAMS-2, with
  ``(SEQ_NOW - stamp) mod 2**32 >= THRESHOLD[k]``, so an unsigned age below
  every threshold gives class 0. Class c goes to stream c.
* A unit whose CRC does not match is discarded, CRC_ERRORS is incremented and
  IRQ_STATUS.CRC_ERROR is set. Nothing of it appears on any output.
* A unit that ends before word 65, or whose word 65 lacks ingress_last, is a
  framing error. It is discarded, FRAME_ERRORS is incremented and
  IRQ_STATUS.FRAME_ERROR is set. A unit with a framing error counts as a
  framing error alone, whatever its CRC. In the second case the unit is
  counted when its word 65 is taken, and every word up to and including the
  next word with ingress_last belongs to the discarded unit.
* SEQ_NOW and THRESHOLD are read when word 1 of a unit is taken. A write that
  lands while a unit is in flight applies to the next unit whose word 1 is taken
  after the write has reached the core.

ingress_ready is low while the core is in reset, and also while the stream that
the next word belongs to has no room: its page is full and no free buffer is
left, it is padding a page for FLUSH or at a superblock's end, or the block is
otherwise busy. The block sustains one word per cycle when buffers are free.
A stream holds a second buffer only while its unit in flight reaches the end
of the page, and gives it back when the unit is discarded, so streams without
a unit in flight never hold the two spare buffers.

Pages
-----

Units of one stream are packed back to back into pages of 512 words in the
order in which they were accepted. A unit that does not fit in the rest of a
page continues at word 0 of the stream's next page (a split unit). The order of
pages within a stream is the order in which they are filled, and each stream
numbers its pages from zero after reset.

A page is closed in three cases:

* It is full with 512 words. It counts as full only once the unit that filled it
  has been accepted, so a discarded unit never leaves a page behind.
* FLUSH was written and the stream reached a unit boundary with a non-empty
  page. The rest of the page is pad words (all ones).
* The page is the last page of its superblock and the next unit would not fit
  in it. The rest of the page is pad words, and that unit starts the first page
  of the next superblock. No unit is ever split across two superblocks.

A closed page is sent as 512 words on prog_data, pad words included, with the
footer beside word 511. The footer is the CRC-32 over the 4096 bytes of the 512
words as sent.

Page addresses
--------------

Each stream programs one superblock at a time: the same block number on all 16
dies, starting at the die given in OPEN_BLOCK[s]. Page n of a superblock
(counted from 0) goes to die (start_die + n) mod 16 and page index n div 16.
A superblock holds 16 x (PAGES_PER_BLOCK + 1) pages.

* Addresses are bound to closed pages in the stream's page order. A closed page
  that has no address waits in the block, and the pages behind it wait too.
* Writing OPEN_BLOCK[s] makes that block the stream's current superblock. The
  next page to be bound takes position 0, and the page being filled takes the
  position after the closed pages that still wait for an address, so the page
  padded at the superblock's end is the one bound to its last position. It
  should be written only while stream s has no open or closed page, because
  pages still waiting for an address are bound to the new superblock. A queued
  NEXT_BLOCK[s] stays queued when OPEN_BLOCK[s] is written.
* After the last page of a superblock is bound, the stream takes NEXT_BLOCK[s]
  as its current superblock if one is queued, clears the queue and sets
  BLOCK_NEEDED[s]. If none is queued, the stream has no current superblock,
  later closed pages wait, and writing NEXT_BLOCK[s] or OPEN_BLOCK[s] lets them
  go on. In that case NEXT_BLOCK[s] is taken as current at once.
* BLOCK_NEEDED[s] (STATUS) is high exactly while no next block is queued for
  stream s. IRQ_STATUS.BLOCK_NEEDED is set whenever a stream's flag rises.
* After reset no stream has a block, so firmware must write OPEN_BLOCK[s] and
  should queue NEXT_BLOCK[s] before traffic for stream s arrives.

Program slots
-------------

A closed page with a bound address is eligible when its die is idle (die_busy[d]
low and no claim of ours on d) and a free group entry exists in the record
queue. In each cycle the block picks at most one eligible page: a round-robin
pointer over the streams chooses the stream, and within it the oldest eligible
page goes first, so a younger page can overtake an older one whose die is busy.
The request is a one-cycle pulse of slot_req_valid with the page address. From
the request until die_done for that die, die d is claimed, and no second request
names d.

die_busy is sampled by a register and the request leaves from one, so die_busy
must be high at least two cycles before the block could otherwise request that
die. A request made in the cycle in which die_busy rises, or in the next cycle,
is valid and must be queued by the channel.

Grants and transfers
--------------------

slot_gnt_valid with slot_gnt_die = d grants the page claimed on d. The first
word of that page appears on prog_data five cycles after the grant, or one
cycle after the last word of a running transfer, whichever is later. The
channel must not grant earlier than five cycles before the last word of the
running transfer, and at most one grant may wait. The first word therefore
follows its grant by at most six cycles.

A page occupies 512 consecutive cycles of prog_valid. Pages follow one another
without a gap when grants arrive early enough. prog_data, prog_last and
prog_footer are zero while prog_valid is low.

Events that meet on one die or cycle:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Grant for a die with no claim, or whose claim is already granted
     - Ignored. STRAY_EVENTS is incremented and IRQ_STATUS.STRAY is set
   * - die_done for a die that has no claim, or whose claim has not been granted
     - Ignored and counted as above
   * - Grant and die_done for the same die in one cycle
     - Each is judged against the state before that cycle, so if the claim was
       granted earlier the die_done completes it and the grant is stray, and if
       the claim was not yet granted the grant is taken and the die_done is stray
   * - Grant in the same cycle as our request for that die
     - The grant is judged against the state before the request, so it is stray
   * - die_done during the page's own transfer
     - Taken. The channel must not report a die before it has the page's last
       word, so this is a channel fault that the block does not detect

Records
-------

At a grant, one record is built for every unit that starts in the page. A
record leaves on rec_data only after every page that holds part of its unit has
been programmed without failure.

* die_done with die_done_fail low marks the page done, and high marks it failed.
* A done page's records leave in unit order. When its last unit continues in
  the next page, all of the page's records wait for that page's outcome, and
  the last one leaves only if that page is done too.
* A page whose first unit began in the previous page can be requested before
  that page, when the older page waits for its die. Its records then wait
  until the older page has been requested.
* A failed page's records are dropped. PROGRAM_FAILS is incremented,
  PROGRAM_FAIL_ADDR takes the page address and IRQ_STATUS.PROGRAM_FAIL is set.
  The record of a unit split between a done page and a failed page is dropped
  too. Firmware relocates those units again, because their victim block is not
  erased until their records arrive.
* Records of different pages may leave in any order. Two records for one
  logical address leave in the order in which their pages complete, which need
  not be the order of the units. Firmware must therefore not relocate a logical
  address again until the earlier record has been delivered.
* A page whose last unit continues into a page that is never closed holds its
  records. Writing FLUSH closes that page and releases them, also when the
  page holds nothing but the tail of that unit.
* rec_valid stays high until rec_ready. With rec_ready low, pages complete into
  the 32 group entries, and when no entry is free no further page is requested
  and ingress stops once the buffers are full.

Registers
---------

The registers are 32 bits wide at word addresses on the AHB port. Only
word-sized (ahb_hsize = 2), aligned NONSEQ or SEQ transfers to a mapped address
get an OKAY response. Any other transfer gets a two-cycle ERROR response and has
no effect. IDLE and BUSY transfers get a zero-wait OKAY. Every access is carried
into the core domain and back, so a transfer has several wait states.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x47435200 + STREAMS
     - Block identifier and stream count
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] FLUSH. Writing 1 starts a flush. Reads 1 until every stream has closed
       the page that was open at the write.
       [1] CLEAR_ERRORS. Writing 1 clears CRC_ERRORS, FRAME_ERRORS, STRAY_EVENTS
       and PROGRAM_FAILS. Reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x20F
     - [3:0] BLOCK_NEEDED, bit s for stream s, [8] FLUSH busy, [9] IDLE (no
       closed page, claim, group or record in the block)
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] PROGRAM_FAIL, [1] BLOCK_NEEDED, [2] CRC_ERROR, [3] FRAME_ERROR,
       [4] STRAY, [5] FLUSH_DONE (set when CTRL.FLUSH returns to 0, also after
       a FLUSH with nothing to close)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits. irq is high while any enabled status bit is set
   * - 0x014
     - SEQ_NOW
     - RW
     - 0
     - Current write-sequence number for the age
   * - 0x018
     - PAGES_PER_BLOCK
     - RW
     - 127
     - [6:0] pages per block minus one. It applies at once, so it must be
       written only while every stream is empty, before the OPEN_BLOCK writes
       of the superblocks that it sizes
   * - 0x01C
     - PROGRAM_FAIL_ADDR
     - RO
     - 0
     - Address of the latest failed page
   * - 0x020
     - UNITS_IN
     - RO
     - 0
     - Units accepted
   * - 0x024
     - CRC_ERRORS
     - RO
     - 0
     - Units discarded for their CRC
   * - 0x028
     - FRAME_ERRORS
     - RO
     - 0
     - Units discarded for their length
   * - 0x02C
     - PAGES_SENT
     - RO
     - 0
     - Pages whose last word was sent
   * - 0x030
     - RECORDS_OUT
     - RO
     - 0
     - Records taken by the mapping engine
   * - 0x034
     - STRAY_EVENTS
     - RO
     - 0
     - Grants and die_done reports ignored
   * - 0x038
     - PROGRAM_FAILS
     - RO
     - 0
     - Pages reported failed
   * - 0x040 + 4k
     - THRESHOLD[k]
     - RW
     - 0
     - Age threshold, k from 0 to STREAMS-2
   * - 0x080 + 8s
     - OPEN_BLOCK[s]
     - RW
     - 0
     - [11:0] block, [19:16] start die, [31] a current superblock exists (read
       only). Reads the current superblock
   * - 0x084 + 8s
     - NEXT_BLOCK[s]
     - RW
     - 0
     - [11:0] block, [19:16] start die, [31] queued (read only). Reads the
       queued block

Counters are 32 bits and wrap. The core reset clears all of them, and a write
of 1 to CTRL.CLEAR_ERRORS clears the four error counters in the core cycle in
which the write takes effect. UNITS_IN, PAGES_SENT and RECORDS_OUT are never
cleared by it, and writing 0 to the bit has no effect. A write with FLUSH and
CLEAR_ERRORS both set does both. Writes to read-only registers and fields are
ignored with an OKAY response.

The block and die fields of OPEN_BLOCK[s] and NEXT_BLOCK[s] can read any value
while bit 31 is 0. THRESHOLD[k] for k above STREAMS-2 and OPEN_BLOCK[s] and
NEXT_BLOCK[s] for s above STREAMS-1 are unmapped (0x04C to 0x07C and 0x0A0 to
0x0BC at STREAMS 4).

Writes reach the core in the order of the AHB transfers, and a read returns the
value after every earlier write. A write has taken effect in the core when it
is answered. A write that meets a core event on the same register bit (for
example an IRQ_STATUS clear in the cycle that sets the same bit) leaves the bit
set. In the same way an error event in the cycle of a CLEAR_ERRORS write is
counted after the clear, so its counter reads 1 (2 for a pair of stray events
in that cycle).

Resets
------

The two resets are independent.

Core reset (rst_n low):

* Every page, claim, group and record is lost, the counters clear and the
  registers return to their reset values. ingress_ready, prog_valid,
  slot_req_valid and rec_valid are low while the core is in reset.
* rst_n also resets the channel sequencers and the encoder, so a running
  transfer is cut on both sides. After the release, grants and die_done reports
  for dies without a claim are ignored and counted as stray.
* Every AHB access while the core is in reset gets an ERROR response, and an
  access whose address phase ends within five hclk cycles after rst_n rises
  can still get ERROR. An access in its data phase when rst_n falls also gets
  ERROR and leaves no effect, unless rst_n falls in its last two wait states.
  The core has then done the access, and it is answered as without the reset,
  with the value from before the reset. The core reset clears the front end's
  request, so a write from before the reset never takes effect after it.
* The first ingress word and the first grant can be offered in the first cycle
  after release.

Fabric reset (hresetn low):

* The core keeps running and irq is low.
* An access that has already reached the core completes there exactly once. One
  that has not leaves no effect.
* ahb_hreadyout is high while hresetn is low, and IDLE and BUSY transfers get
  a zero-wait OKAY from the first hclk cycle after release. An access may be
  started in that cycle too. Its data phase is held with wait states until the
  handshake with the core is idle, so that it is answered correctly.

Scan
----

With test_mode high the core reset synchronizer passes rst_n straight through.
The Resets rules for register accesses hold for a core reset of any width,
including one that spans no hclk edge.
While scan_en is high the SRAMs are disabled, so their contents survive
shifting and a scan pattern can write a word, shift, and read it back. Chains 0
to 7 hold the core registers and chain 8 the fabric registers. The SRAMs are not
in any chain.

A functional cycle with scan_en high during a transfer blocks the page buffer
read of that cycle. prog_data then repeats the last word read from the same
SRAM in place of the blocked word, and that is the word two before it unless
the blocked word is word 0 or 1 of its page. The footer stays that of the page
as filled, and a record built in that cycle can carry a wrong logical address.

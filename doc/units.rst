Units and pipeline
==================

Every unit is one module in the core clock domain, except the AHB front end.
gcr_top instantiates them and holds no logic of its own. The port lists in
gcr_top are the contract between units. This note gives the timing of each
internal interface and the rules that a unit must keep. Times are clk edges.

Ingress
-------

gcr_ingress registers the port inputs, holds a two-entry skid buffer so that
ingress_ready comes from a register, counts words, captures word 0 and word 1
of each unit, and computes the class from SEQ_NOW and THRESHOLD once word 1 is
in. Words 0 and 1 are held until the class is known, so the packers see every
word of a unit with its class.

* word_data and word_index (0 to 65) go to all packers, with one word_valid
  bit per stream, decoded from the class into a register. The packer of that
  stream takes the word in a cycle where its ready is high. ready is a packer
  register.
* unit_lba and unit_stamp hold the unit's header from the cycle its word 0
  leaves stage 2 until the next unit's word 0 does, which is long after the
  packer has written the descriptor at word 1.
* Stage 2 moves on only while the skid entry behind the output stage is empty.
  The packers' ready therefore reaches the output stage and the skid entry,
  and nothing before them.
* The unit CRC runs at 64 bits a cycle on the input side. The final CRC is
  compared with the header's field in the cycle after the last word has left
  the front, while that word waits in stage 1, so the verdict is known before
  word 65 reaches the packers. verdict_valid, again one bit per stream,
  is high together with word 65 (verdict_good high only for a correct CRC and a
  correct length), or alone with word_valid low for a unit that ended early
  after at least one word was offered.
* event_unit, event_crc_error and event_frame_error are one-cycle pulses, one
  per unit. event_unit and event_crc_error come one cycle after the last word
  has left the front.
* A FLUSH write (flush_request from gcr_regs) marks every word that ingress
  holds at that moment, including a word taken in the same cycle. flush_release
  goes to the packers once the last marked word has been taken or dropped, and
  flush_waiting is high in between. A unit that was partly taken at the port
  before the write therefore closes with the flushed page, even when its stream
  was stalled without a buffer. CTRL.FLUSH reads 1 while flush_waiting or any
  flush_pending is high.

Packer
------

One gcr_packer per stream owns its filling buffer: write pointer, slot count
(units that start in the page), footer CRC, and a checkpoint of the three taken
at each unit's word 0. It also owns the stream's superblock: current and queued
block, the position of the next page to fill, and the position of the next page
to bind.

* A word taken at pointer p is written to the buffer at address p. Word 1 of a
  unit also writes the descriptor {stamp, lba} at index {buffer, slot}.
* From pointer 510 the packer asks the pool for the next buffer
  (alloc_request), two words early because the grant comes a cycle after the
  request, but only for a unit that started at pointer 446 or later and so
  reaches the page end, or for a pad. A unit whose word 0 is taken at pointer
  510 or 511 asks in that cycle. At pointer 512 it continues at pointer 0 of
  the granted buffer. Without a free buffer ready falls.
* ready and alloc_request are registers computed from the next state, apart
  from the same-cycle request of a unit that starts at 510 or 511, which is a
  gate on registers.
  superblock_last is a register as well, so a PAGES_PER_BLOCK write reaches
  the packers one cycle after gcr_regs.
* The word that fills a page restarts the footer CRC, and the full page's CRC
  is held until the unit's verdict, which closes the page as split.
* A verdict applies to the unit in flight. Good: a page that the unit filled is
  closed (close_fire) with split set when the unit continued past word 511.
  Bad: the pointer, slot count and CRC return to the checkpoint, and a second
  buffer is released whether or not the unit had crossed into it, also one
  whose grant arrives after the verdict.
* FLUSH (flush_release from ingress) sets flush_pending. At the next unit boundary, a
  non-empty page is padded and closed, and flush_pending clears. Padding runs
  the footer CRC over one pad word a cycle up to word 511, with ready low.
* At word 0 of a unit, when the page is the last of its superblock and the unit
  does not fit, the page is padded and closed first, and the unit starts in a
  new page.
* Closed pages are bound in order. The packer keeps the closed, unbound buffers
  of its stream in order and binds the oldest whenever it has a current block
  (bind_fire with the address).
* The page sequence number, the fill position and the bind queue advance in the
  cycle of close_fire, one cycle after the verdict or pad step that closed the
  page. An OPEN_BLOCK write reaches the fill position one cycle late as well, to
  keep its order with a close, and sets it to the number of closed pages that
  wait for an address. A page that has just closed has its pointer
  below the last fit, so the late superblock_last cannot start a pad.
* close_offset is the number of words of a split unit at the start of the page,
  close_count the units that start in it, close_fill the words before the pad.

Pool
----

gcr_pool holds, for each of the STREAMS + 2 page slots, its state (free,
filling, full, claimed, sending) and page fields. The units name a page by its
slot, in signals that still carry the word buffer. The pool grants one
alloc_request per cycle, lowest stream first, with the lowest free slot.
alloc_grant and alloc_buffer are registers, so the grant comes in the cycle
after the request, and a stream whose grant shows in a cycle is left out of
that cycle's decision.

When no slot is free, the pool grants the slot whose page is sending, once
slot_built from the record queue is high for it. The new page then fills the
slot behind the transfer (Trailhead-GCR specification, Trailing pages). At most
one slot is sending, because a page starts only after the send_done of the page
before it.

* The transfer copies the page's fill and footer on the edge that makes the
  slot sending, and the builder has taken its count, offset and address before
  slot_built rises. The new page can therefore change the slot's fields.
* At send_done a slot becomes free only if it is still sending. A slot that a
  packer took keeps the state that the packer left, also after a release.

Closes, binds and requests are registered in the pool, with the buffer
decoded, before they change a page. A page therefore turns full, bound or
claimed one cycle after close_fire, bind_fire or request_fire. The arbiter
cannot request a page twice meanwhile, because its die is already claimed.

page_ready[b] is high for a full page with a bound address, and depends only on
pool registers. A page that begins with the tail of a split unit can be
requested before the page that holds the head of that unit (see Record queue).

Arbiter
-------

gcr_arbiter registers die_busy, the grant and die_done inputs beside the east
pins and drives slot_req_valid and slot_req_addr from registers.

* request_fire and the one-hot request_select are the decision of the current
  cycle. On the edge that ends it, slot_req_valid and slot_req_addr take the
  request, the claim table sets claimed[d], the page is marked as waiting for
  its grant (claim_wait), and the record queue counts the group in
  group_available. The next decision sees all of that. The pool and the record
  queue's table follow one cycle later.
* A grant finds its page as the waiting page whose copied die matches. A
  claimed page keeps its address until it has been sent, so the copy stays
  valid.
* A page is eligible when page_ready is high, die_busy[d] (registered) is low,
  claimed[d] is clear and group_available is high. die_busy and the next
  claims are ORed into one register per die (die_blocked), one gate from the
  pin. page_ready and the page's die are copied into arbiter registers one
  cycle after the pool. The claim loop therefore starts from local registers.
  A page that was just requested can still show ready in the copy, but its die
  is claimed from the edge of the request.
* The round-robin pointer moves past the stream that was served. Within the stream the lowest page
  sequence number wins. We compare two pages of a stream by the sign of the
  8-bit difference of their sequence numbers, which is exact across the wrap
  because a stream never has more than STREAMS + 2 pages in the pool.
* Both orders are folded into a matrix from registers, beats[i][j], set when
  page i goes ahead of page j. A page wins when it is eligible and no eligible
  page beats it, so the claim loop holds only the die lookup, one AND-OR and
  the claim decoder.
* slot_gnt_die is also decoded one-hot into registers beside the pins. A
  registered grant for a claimed, ungranted die gives grant_fire with the
  claim's buffer (also one-hot as grant_select) and die in the cycle after the
  grant's input edge. A registered die_done for a granted claim gives
  done_fire and clears the claim.
  Everything else is stray (event_stray).
* The claim table already holds a claim in the cycle of its request and in the
  cycle after, but a grant sampled in either of them came before or with the
  request. Such a grant is stray. The arbiter finds it from the one-hot dies of
  the request on slot_req_addr and of the request before it.
* A stray grant and a stray die_done can come in one cycle. event_stray_pair
  then tells gcr_regs to add two to STRAY_EVENTS, so every stray is counted
  however often they meet.

Transfer engine and read path
-----------------------------

gcr_transfer starts a page at grant_fire when idle, or holds one grant while a
page runs. It drives buffer_read combinationally from grant_select at the
start, so the page buffer's command register loads the read on the next edge.
buffer_read has one bit per SRAM. Even words come from the first SRAM of the
slot's pair and odd words from the second, so the two take turns and no SRAM
is read in two cycles running. buffer_raddr is the row, {slot mod 2, word
index[8:1]}, and its low eight bits are zero whenever no page runs.

* Edge 1 registers the grant, edge 2 loads the buffer's command register, edge 3
  is the SRAM read, edge 4 loads the capture register and edge 5 the prog_data
  register. Word 0 of a page is on prog_data in the fifth cycle after the grant.
* A held grant starts so that its word 0 follows the running page's word 511
  without a gap, or at grant plus five, whichever is later.
* At the start the engine only looks up whether the page is empty. It copies
  the page's fill and footer in the next cycle from the registered select,
  marks the buffer sending (send_start) in that cycle too, and frees it
  (send_done) when the last read has been issued.
* mux_select, mux_valid, mux_pad, mux_last and mux_footer are aligned with the
  capture registers, and mux_select names the SRAM that was read. Words at or
  past the fill are replaced by pad words.
* capture_enable has one bit per SRAM, high before the capture edge of a read
  of that SRAM only.

gcr_page_buffer registers every command and captures DOUT in 64 registers
beside the macro's pins. The read has priority. A write that arrives with a
read of the same SRAM keeps its data in the command data register and its row
in waiting_addr, and is written in the next cycle, when the read is at the
other SRAM of the pair. Writes to one SRAM come at least two cycles apart
(Trailhead-GCR specification, Trailing pages), so one waiting write is enough,
and a simulation assertion checks that no second write arrives while one
waits. gcr_read_mux is one registered AND-OR stage onto prog_data, prog_last
and prog_footer, all zero when no word is valid.

Write path
----------

gcr_write_path registers the one active packer write (data, row and one write
enable per SRAM) at the west end, then once more in a repeater for each leg.
The SRAM is decoded from the slot and the parity of the word, and the row is
{slot mod 2, word[8:1]}. Buffers 0, 1, 2 and 6 take the west repeater and
buffers 3 to 5 the east one. A write reaches the SRAM four edges after it
leaves the packer, or five when it meets a read, which is earlier than any
read of that word can follow the page's close.

Descriptor table
----------------

gcr_descriptor_table owns the 64x64 SRAM. A write (at most one packer a cycle)
has priority over the record builder's read, which is then not taken and is
offered again. A taken read returns rdata with rvalid two cycles later, in
order.

Record queue
------------

gcr_record_queue holds 32 group entries. Entry g owns records 8g to 8g+7 of
the two record SRAMs, u_sram_lba (logical address) and u_sram_addr (physical
address).

* The entry for the next request is kept in a register, found from the used
  bits and, after a request, with that entry left out. At request_fire it is
  marked used. group_available is a register that already counts that
  allocation on the same edge. One cycle later the page's fields are copied
  from the pool, and one cycle after that the entry's stream, sequence number,
  count and split bit are written, and the die's entry number and page address
  go into a 16-entry table for the grant and the die_done.
* A split page and the page with the next sequence number of its stream (its
  tail page) are linked by the one of the two that is requested second. The
  later page searches the 32 entries one cycle after its own entry is written,
  for a split entry with the previous sequence number when it has a non-zero
  offset, and for an unlinked tail entry with the next sequence number when it
  is split. The matches are registered before they are written as the link.
* When the head page comes second, it takes the tail's outcome at the link if
  that is known, from the table or from a report in the same cycle, and
  otherwise the tail entry is linked to it as in the usual order. A tail
  entry does not retire before it is linked, so its records wait for the
  request of the head page.
* The grant is registered, and in the next cycle the page's buffer, count,
  offset and address go into a hold register. The builder takes them when it
  is idle. It reads the count
  descriptors, registers the descriptor SRAM output, and writes record k with
  the logical address and the physical address page address plus offset plus
  66k. The hold register is a single entry because grants come at most once
  per transfer time.
* slot_built[b] goes to the pool. It falls at a grant of slot b and rises when
  the builder has written the page's last record, or takes a page without a
  unit start. A page that trails into the slot writes its descriptors into the
  same rows of the descriptor table, so it must wait for that.
* done_fire marks the die's entry done or failed and, one cycle later, writes
  the same outcome as the successor outcome of a linked predecessor. A failed
  page raises event_program_fail with its page address two cycles after
  done_fire.
* An entry is ready when its records are built, its own outcome is known and,
  if split, its successor's outcome is known. A die_done that arrives before
  the builder has finished therefore waits for it. The whole entry waits for
  the successor, including the records of units that lie wholly in the page.
* The ready vector is registered. The lowest ready entry is picked with a
  one-level find-first, its record count is registered in the next cycle, and
  in the cycle after that it either starts sending or, when it has no record
  to send (failed, or nothing left after a failed successor), is freed. A done entry sends its records in slot order, the last
  one only if the successor is done.
* A record read passes the SRAM read register, the macro, a capture register
  and the output register. At most two records are in that path and the skid
  entry together, because the SRAM read cannot be stalled. This gives two
  records in five cycles, well above the record rate of one page per transfer.
* rec_ready only selects between holding the output register and loading the
  next record, which is prepared from the skid and capture registers.
* An entry is freed in the cycle after its last record is taken. idle is high
  when every entry is free.

Registers and front end
-----------------------

gcr_ahb_slave takes AHB-Lite transfers on hclk and carries each access to
gcr_regs with a toggle handshake: access_req changes once per access while
access_write, access_index and access_wdata are held, and access_ack changes
once when gcr_regs has done it, with access_rdata and access_error held. Both
sides pass the other's toggle through gcr_sync. access_req is cleared by the
core reset, taken into hclk by a gcr_reset_sync, and not by hresetn. The front
end answers ERROR while the core is in reset, and after hresetn holds an
access in its data phase until access_req equals the synchronized access_ack.
An acknowledge is answered only two hclk edges after it was taken, once the
core reset's status covers that edge. A core reset clears both toggles and can
fake an acknowledge, so an access that such a reset meets gets ERROR. With
test_mode high the core reset reaches the front end unsynchronized and can
begin and end between two hclk edges. core_reset_caught, set by the core
reset and cleared once the status shows it, then stands in front of the
status synchronizer, and access_req does not change while it is set. Every
pulse is therefore seen, and no access goes to the core before the status
shows the reset. hresetn holds the status synchronizer at 0, so
core_reset_caught is also cleared at every hclk edge that the first settle
stage shows in fabric reset, which includes the first edge after the
release. A core reset that ends before that edge then leaves nothing behind
in either mode, and one that ends in the cycle before it can still give
ERROR to the first access after the release. The
response registers of gcr_regs have no reset, so that an access done before a
reset is answered with its own value.

gcr_regs performs an access within a few cycles of seeing the toggle, counts
the events, keeps IRQ_STATUS and IRQ_ENABLE, and drives core_irq, which the
front end synchronizes into the irq register.

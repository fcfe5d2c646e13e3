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

* word_valid, word_data, word_index (0 to 65) and word_class are offered to all
  packers. The packer with STREAM equal to word_class takes the word in a cycle
  where its ready is high. ready depends only on packer registers.
* unit_lba and unit_stamp hold the unit's header from its word 0 until its last
  word is taken.
* The unit CRC runs at 64 bits a cycle on the input side, so the verdict is known
  before word 65 reaches the packers. verdict_valid is high together with word
  65 (verdict_good high only for a correct CRC and a correct length), or alone
  with word_valid low for a unit that ended early after at least one word was
  offered. verdict_class is the unit's class.
* event_unit, event_crc_error and event_frame_error are one-cycle pulses, one
  per unit.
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
* At pointer 512 the packer asks the pool for a buffer (alloc_request) and
  continues at pointer 0 of the granted one. Without a free buffer ready falls.
* A verdict applies to the unit in flight. Good: a page that the unit filled is
  closed (close_fire) with split set when the unit continued past word 511.
  Bad: the pointer, slot count and CRC return to the checkpoint, and a buffer
  that the unit had crossed into is released.
* FLUSH (flush_release from ingress) sets flush_pending. At the next unit boundary, a
  non-empty page is padded and closed, and flush_pending clears. Padding runs
  the footer CRC over one pad word a cycle up to word 511, with ready low.
* At word 0 of a unit, when the page is the last of its superblock and the unit
  does not fit, the page is padded and closed first, and the unit starts in a
  new page.
* Closed pages are bound in order. The packer keeps the closed, unbound buffers
  of its stream in order and binds the oldest whenever it has a current block
  (bind_fire with the address).
* close_offset is the number of words of a split unit at the start of the page,
  close_count the units that start in it, close_fill the words before the pad.

Pool
----

gcr_pool holds the free list and, for each buffer, its state (free, filling,
full, claimed, sending) and page fields. It grants one alloc_request per cycle,
lowest stream first, with the lowest free buffer, in the same cycle.

page_ready[b] is high for a full page with a bound address whose predecessor in
the stream is not a split page still waiting for its request. A page that begins
with the tail of a split unit is therefore requested only after the page holding
the head of that unit, so that the record queue always finds the head's group
(see Record queue). page_ready depends only on pool registers.

Arbiter
-------

gcr_arbiter registers die_busy, the grant and die_done inputs beside the east
pins and drives slot_req_valid and slot_req_addr from registers.

* request_fire and request_buffer are the decision of the current cycle. On the
  edge that ends it, slot_req_valid and slot_req_addr take the request, the pool
  marks the page claimed, the claim table sets claimed[d] with the buffer, and
  the record queue allocates a group. The next decision sees all of that.
* A page is eligible when page_ready is high, die_busy[d] (registered) is low,
  claimed[d] is clear and group_available is high. The round-robin pointer
  moves past the stream that was served. Within the stream the lowest page
  sequence number wins. We compare two pages of a stream by the sign of the
  8-bit difference of their sequence numbers, which is exact across the wrap
  because a stream never has more than STREAMS + 2 pages in the pool.
* A registered grant for a claimed, ungranted die gives grant_fire with the
  claim's buffer and die in the cycle after the grant's input edge. A
  registered die_done for a granted claim gives done_fire and clears the claim.
  Everything else is stray (event_stray).
* The claim table already holds a claim in the cycle of its request and in the
  cycle after, but a grant sampled in either of them came before or with the
  request. Such a grant is stray. The arbiter finds it by comparing the grant's
  die with slot_req_addr and with the request of the previous cycle.
* A stray grant and a stray die_done can come in one cycle. The second goes
  into a two-bit backlog and is reported in the next cycle, so STRAY_EVENTS
  counts both.

Transfer engine and read path
-----------------------------

gcr_transfer starts a page at grant_fire when idle, or holds one grant while a
page runs. It drives buffer_read and buffer_raddr combinationally at the start,
so the page buffer's command register loads the read on the next edge.

* Edge 1 registers the grant, edge 2 loads the buffer's command register, edge 3
  is the SRAM read, edge 4 loads the capture register and edge 5 the prog_data
  register. Word 0 of a page is on prog_data in the fifth cycle after the grant.
* A held grant starts so that its word 0 follows the running page's word 511
  without a gap, or at grant plus five, whichever is later.
* The engine copies the page's fill and footer at the start, marks the buffer
  sending (send_start), and frees it (send_done) when the last read has been
  issued.
* mux_select, mux_valid, mux_pad, mux_last and mux_footer are aligned with the
  capture registers. Words at or past the fill are replaced by pad words.

gcr_page_buffer registers every command (write has priority, but the pool never
lets a buffer be written and read at once) and captures DOUT in 64 registers
beside the macro's pins. gcr_read_mux is one registered AND-OR stage onto
prog_data, prog_last and prog_footer, all zero when no word is valid.

Write path
----------

gcr_write_path registers the one active packer write (data, word address and
one write enable per buffer) at the west end, then once more in a repeater for
each leg. Buffers 0, 1, 2 and 6 take the west repeater and buffers 3 to 5 the
east one. A write reaches the SRAM four edges after it leaves the packer, which
is earlier than any read of that word can follow the page's close.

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

* At request_fire the lowest free entry, found from registers, is marked used.
  group_available is a register that already counts that allocation on the
  same edge. The entry's stream, sequence number, count and split bit are
  written from the registered request one cycle later, and the die's entry
  number and page address go into a 16-entry table for the grant and the
  die_done.
* A page with a non-zero offset is linked to the entry of its stream with the
  previous sequence number that is split and still waits for its successor.
  The search over the 32 entries runs one cycle after the entry is written.
  The link is first used at the page's die_done, which is far later.
* At grant_fire the page's buffer, count, offset and address go into a hold
  register, and the builder takes them when it is idle. It reads the count
  descriptors, registers the descriptor SRAM output, and writes record k with
  the logical address and the physical address page address plus offset plus
  66k. The hold register is a single entry because grants come at most once
  per transfer time.
* done_fire marks the die's entry done or failed and writes the same outcome
  as the successor outcome of a linked predecessor. A failed page raises
  event_program_fail with its page address in the cycle after done_fire.
* An entry is ready when its records are built, its own outcome is known and,
  if split, its successor's outcome is known. A die_done that arrives before
  the builder has finished therefore waits for it. The whole entry waits for
  the successor, including the records of units that lie wholly in the page.
* The ready vector is registered. The lowest ready entry is picked with a
  one-level find-first, and in the next cycle it either starts sending or,
  when it has no record to send (failed, or nothing left after a failed
  successor), is freed. A done entry sends its records in slot order, the last
  one only if the successor is done.
* A record read passes the SRAM read register, the macro, a capture register
  and the output register. At most two records are in that path and the skid
  entry together, because the SRAM read cannot be stalled. This gives two
  records in five cycles, well above the record rate of one page per transfer.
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
end answers ERROR while the core is in reset, and after hresetn holds
ahb_hreadyout low until access_req equals the synchronized access_ack.

gcr_regs performs an access within a few cycles of seeing the toggle, counts
the events, keeps IRQ_STATUS and IRQ_ENABLE, and drives core_irq, which the
front end synchronizes into the irq register.

Model checks of records and groups
==================================

The record queue and the arbiter share one protocol. A page is requested,
granted, sent and reported, and its records leave only when every page that
holds their units has been programmed. We check that protocol with two Murphi
models before gcr_record_queue and gcr_arbiter are written. ``make model``
generates C from each model with rumur, compiles it with ``cc -O2 -mcx16``, and
runs it with four threads and a limit of 300 s. The run fails on any error, a
deadlock, a time-out or a missing "No error found" line. The build copies and
logs go to build/model-check.

Models
------

messages.m follows the messages between packer, pool, arbiter, channel,
transfer engine and record queue. It has two streams, two dies, three page
slots, four group entries, two unit starts per page and two units alive at
once. A unit can stay inside a page, fill it, or cross into a new page (a split
unit), and its CRC can fail. A tail page can be requested before its head page,
and the page requested second makes the link. die_busy changes freely,
die_done can report a failure, and a core reset can come at any time. A grant
or die_done that no claim expects, a record for a unit whose pages are not all
programmed, and a die_done for a group that is not pending are errors.

A slot in messages.m is a page buffer index, and it holds one page in the pool
at a time. Trailing pages let the slot of the page being read take a new page
while the read goes on. The grant has already copied the old page's records
into its group entry and the transfer keeps its die, so the slot's fields pass
to the new page, and the transfer only notes that its slot was taken. The pool
gives out such a slot only when no slot is free. The new page fills, closes or
is flushed, can be requested and granted, and is then held behind the read of
its own slot. A discarded unit can release it again. At the last word sent the
slot is freed only if it still shows as sending.

The model keeps PageSending from the grant on, while the pool shows a slot as
sending only from the start of its read, as gcr_pool does (it takes the
sending state from send_start). A held grant's page therefore never shows as
sending, and SENDING_AT_GRANT below shows why it must not.

groups.m follows the record queue cycle by cycle: the group table with lowest
free allocation and lowest ready retirement, the successor link made at the
request in either order (a tail page first, whose entry then waits for its head
page, or the head page first), the per-entry outcomes, the record builder, the record read and the
two-entry output skid buffer, and group_available as a register that counts
the allocation and the frees of its own edge. Each cycle takes one request,
one grant, one die_done and one rec_ready level as inputs, so events that meet
in one cycle are covered, strays included, and so is a head page linked in the
cycle of its tail page's die_done. It has two dies, two group entries, one
unrequested page that an entry can wait for, and two records per entry.

.. list-table::
   :header-rows: 1

   * - Property
     - messages.m
     - groups.m
   * - Ownership
     - a slot is filling exactly when one packer or the ingress tail holds it.
       A sending page is read once, by the running read or the held grant, and
       a held grant's slot keeps its page. A slot that is read holds a new page
       only after the grant took the old page's records. A free slot has no
       filler and no held grant, and is read only after it was given out. A
       die belongs to at most one claim
     - no entry is both free and referenced by a claim, a link, the builder or
       the output path, the free count matches the table, a die has at most one
       pending entry
   * - Data
     - every released record belongs to a unit whose pages were all programmed
       without failure, every dropped one to a failed unit
     - no record is read before it is built, none leaves that is not due, none
       twice, and no entry is freed with a due record unsent
   * - Order
     - records of a page leave in unit order, and a stream's oldest eligible
       page is requested first
     - records of an entry leave in slot order
   * - Deadlock
     - rumur's deadlock check, and from every state of a quiet period a
       settled state is reachable
     - the same

A quiet period stops new units, holds die_busy low and keeps rst_n high. In
one form of it FLUSH is written, and then every page, group and unit must end.
In the other form FLUSH is not written, and only a group whose split unit
continues into a still open page may stay. Traffic resumes from a settled state.

Results
-------

Measured by ``make model`` on this machine with four threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - messages.m
     - 355,884
     - 1,497,576
     - 26 s
     - No error found
   * - groups.m
     - 114,969
     - 1,118,090
     - 68 s
     - No error found

The whole target, generation and compilation included, took about 100 s.
Before tail pages could go first the models had 206,960 and 55,395 states, and
before trailing slots messages.m had 353,208. Trailing adds few states because
a slot is given out behind a read only when no slot is free, and with two units
alive that is rare. The covers of messages.m were hit as follows:

.. list-table::
   :header-rows: 1

   * - Cover
     - Hits
   * - a tail page is requested ahead of its head page
     - 5,278
   * - a slot is filled while its old page is read
     - 826
   * - a new page is held behind the read of its own slot
     - 20
   * - a slot is released while its old page is read
     - 1,536

Both drafts first reported a deadlock in the empty end state of the quiet
period. That was a fault of the models, and the quiet period now ends with new
traffic.

messages.m then deadlocked once FLUSH was allowed in the quiet period. A stream
went quiet right after a split unit, and its open page held only the tail of
that unit with no unit start. The draft treated the page as empty, so FLUSH did
not close it and the head's group never retired. The specification now counts
such a page as non-empty (specification, section Records and groups, and the
interface, section Records).

The fault switches at the top of each model turn on a rejected design, and
``make model FAULT=NAME`` runs the models with that switch on. The state counts
at the first error vary a little with the thread schedule.

.. list-table::
   :header-rows: 1

   * - Switch
     - Model
     - Result
   * - IN_ORDER (groups retire in request order)
     - messages.m, groups.m
     - deadlock, and in groups.m after about 4,400 states
   * - NO_SUCC_WAIT (a split group retires before its successor reports)
     - messages.m, groups.m
     - record released before all its pages were programmed, and in groups.m
       an entry freed while still referenced, about 9,300 states
   * - LINK_AT_GRANT (link from a per-stream register at the grant)
     - messages.m
     - deadlock. The tail page is granted first, finds no head group, and the
       head's group waits for ever
   * - FREE_AT_DONE (the last word sent frees the slot whatever its state)
     - messages.m
     - a slot that a packer fills behind the read is freed under it
   * - SENDING_AT_GRANT (a slot shows as sending from the grant on)
     - messages.m
     - a held grant's slot is freed before its read, see below
   * - LINK_MISSES_REPORT (a head page that links to a tail page's entry
       ignores that page's die_done of the same cycle)
     - groups.m
     - deadlock, about 38,000 states. The head's entry waits for an outcome
       that has already passed

messages.m fails first, so ``make`` stops before groups.m in the runs of the
switches that both models have. The messages.m runs printed:

.. list-table::
   :header-rows: 1

   * - FAULT
     - First error
     - States
     - Rules fired
     - Time
   * - FREE_AT_DONE
     - invariant "slot filled by at most one packer or the ingress tail"
     - 2,138
     - 9,378
     - 0 s
   * - SENDING_AT_GRANT
     - invariant "free slot held by nobody"
     - 15,220
     - 68,252
     - 1 s
   * - IN_ORDER
     - deadlock
     - 16,136
     - 75,444
     - 0 s
   * - NO_SUCC_WAIT
     - record released before all its pages were programmed
     - 5,808
     - 28,105
     - 0 s
   * - LINK_AT_GRANT
     - deadlock
     - 26,729
     - 115,329
     - 1 s

In the FREE_AT_DONE trace a full page is granted and read. A split unit then
finds no free slot, and its tail goes into the slot behind the read. The last
word sent frees the slot while the ingress tail still fills it.

The SENDING_AT_GRANT trace shows that the rule in the specification holds only
if a held grant's page does not show as sending. A full page is granted and
read, and the tail of a split unit takes its slot. In the quiet period FLUSH
closes that tail page, which is requested and granted and waits behind the read
of its own slot. With the sending state set at the grant, the last word of the
first page sees "sending" and frees the slot before its second page was read.
The other half of the hazard needs three units alive. In a separate run with
UNITS at 3 and the last word sent as in the passing model, a packer is given
the slot of a held grant, which is then overwritten before its read (invariant
"held page keeps its slot until it is read", 31,902 states). With the
sending state taken from the read start, only the slot being read can be given
out, and a held page in that slot does not show as sending at the last word.

groups.m with as many entries as unrequested pages (one and one) deadlocks
after 160 states, because the waiting group holds the only entry that the page
needs for its request. An unrequested page can hold up two groups, the split
group before it and a tail page's group after it, which gives the sizing rule in
the specification that the group entries must outnumber twice the page buffers.
The model limits the waiting groups to one, and a model with one page that
holds up two groups needs three entries, which did not finish within 300 s.

Not modelled
------------

* FLUSH in the middle of traffic. With it messages.m passed 21 million states
  without finishing in 300 s, so FLUSH is written only while ingress is quiet.
* More than two group entries in groups.m. Three entries did not finish within
  300 s, so one page holding up two groups at once is not modelled there.
* Three units alive at once. A packer reaches the slot of a held grant only
  with three, and messages.m with UNITS at 3 had not finished after 600 s and
  18 million states, so that case rests on the SENDING_AT_GRANT run above.
* The builder's timing. The grant stands for the builder having read the old
  page's descriptors before its slot is given out.
* Superblock ends, unbound pages and BLOCK_NEEDED. A page's die is chosen when
  it becomes full.
* The descriptor table's write priority over the builder. die_done follows its
  grant by more than 500 cycles, so the model holds die_done until the records
  are built and lets a grant wait for an idle builder.
* Page data, footers, addresses, the program-data timing and the order of
  writes behind the read.
* The fabric clock, the register front end and the fabric reset.

Token writer
============

``moco_token_writer`` sits at the end of each match engine. It takes one
token a cycle from the match pipeline, maps it to its Deflate symbols,
writes the token word into the token buffer, counts its symbols in the
symbol-count file and closes blocks. It owns both macros of that path and
serves the back end's reads of them. Both macros have a single owner, and
the sharing rules live in one place. The ports and the token and
count layouts are those of the unit interfaces (sections "Match pipeline to
token writer", "Engine to back end", "Token word" and "Symbol counts").

The unit contains three modules:

* ``moco_token_writer``: block bookkeeping, both SRAM ports, the count
  pipeline and the block offer.
* ``moco_token_map``: length and distance codes of RFC 1951, section 3.2.5.
* ``moco_token_req_queue``: a two-entry queue for back-end read requests,
  used once for tokens and once for counts.

Token path
----------

An accepted token is held in an input register for one cycle while it is
mapped. In the next cycle its word is loaded into the token buffer's input
registers, and its symbols go into the increment FIFO. The engine always
wins the token buffer port. A token never waits there, and the input
register is the whole token queue. The token index and half come from a fill
counter at the handshake. A block closes on its 1,024th token or on
``tw_tile_end``, and the next token starts a block in the other half.

``tw_ready`` is decoded from registers and does not depend on
``tw_valid``. It is high when all of these hold:

* the increment FIFO has a free entry,
* a block is open or the next half is free, and
* no back-end slot is due in the next cycle (see below).

A half is free when its token half has been released and its count half
has been released and cleared.

The increment FIFO holds four tokens. It pops at least every other cycle
while it holds an entry, because a match takes two increments and a
literal one. A token in the input register plus a token accepted on the
last free entry therefore never overflows it. An assertion in the RTL
checks this.

Count path
----------

Each count update is a read-modify-write through the count file's one
read port and one write port. A literal makes one increment. A match makes
two, first its length symbol and then its distance symbol (counter
288 + d, lane 4, word 32 + d). The FIFO entry holds the whole token, and
the issue logic steps through its one or two increments.

.. list-table:: Count pipeline
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - issue from the FIFO head, or a back-end read, into the read address register
   * - 1
     - count file read
   * - 2
     - read data register (also drives ``cnt_rsp_data``)
   * - 3
     - add one to the selected lane, into the write register
   * - 4
     - count file write

An increment issued up to three cycles after another one to the same word
reads stale data. The write in cycle 4 of the older increment has not yet
reached the macro, or reaches it at the read's own edge, which returns the
old word. We keep the write register and the two writes before it. Their
addresses are compared with the word in cycle 2, and in cycle 3 the
youngest match replaces the read data. Back-to-back increments of one word
therefore count correctly at one increment a cycle, and no stall is
needed.

Sharing with the back end
-------------------------

The engine has priority on both macros. The back end reads in the cycles
that the engine leaves free:

* Token buffer: the port is free in every cycle without a token write.
* Count file read port: free in every cycle in which the increment FIFO is
  empty.
* Count file write port: increment writes first. A released count half is
  cleared to zero in the remaining write cycles.

Back-end requests enter a two-entry queue per macro. ``tok_req_ready`` and
``cnt_req_ready`` are registers, and they are low only while that queue is
full. A request that finds the queue empty and the port free goes straight
to the SRAM input registers. Its response is then valid three cycles after
the request cycle. Responses keep request order and are driven from the
SRAM output registers.

Engine priority alone would let a long run of increments lock the back
end out of the count file. To bound the wait, we count the cycles in which
a queued back-end read is blocked by the engine on either macro. After
eight such cycles the engine gives up one cycle:

* ``tw_ready`` is low for one cycle, so no token is written in the cycle
  after it and the token buffer port is free,
* in that cycle no increment is issued if a count read is queued, and the
  count read goes instead.

The heads of both queues are served in the same slot, and the count of
blocked cycles starts again from zero. A match whose length increment was issued before
the slot continues with its distance increment after it. Because no token
enters the input register in the slot, the FIFO still cannot overflow.

A queued read therefore gets its port at most nine cycles after it
reaches the head of its queue. The second entry was accepted at least one
cycle after the head, so every response comes at most 20 cycles after its
request was accepted.

.. list-table:: Requests that meet on one address
   :header-rows: 1

   * - case
     - outcome
   * - increment of a count word that the back end reads
     - Cannot happen. The engine counts only into the open block's half,
       and the back end reads only offered blocks, whose counts are final.
   * - back-end read of a token of the open block
     - Cannot happen for the same reason. The result of such a read is
       undefined.
   * - clear of a count half
     - Only after ``cnt_release`` of that half, so the back end no longer
       reads it. The engine starts no block in the half until the 64th
       clear write is done.
   * - back-to-back increments of one word, up to three cycles apart
     - Forwarded, every increment counts.
   * - increment and back-end read in the same cycle
     - The increment is issued, and the read waits in its queue, except
       in a back-end slot.
   * - token write and back-end read in the same cycle
     - The write goes first, and the read waits in its queue. A slot
       never has a token write.

Block close, offer and release
------------------------------

The closing token carries a mark through the increment FIFO and the count
pipeline. When its last increment is loaded into the write register, the
block's counts are final and the block is offered on ``blk_*``. Its tokens
were written earlier, because every token reaches the token buffer before
its first increment is read. The last count write reaches the macro at the
end of the first cycle in which ``blk_valid`` is high. A count read issued
in that cycle reaches the macro one edge later, so the back end may read as
soon as it sees ``blk_valid``.

Two block descriptors are kept (the offered one and the next). Blocks are
offered in order, and the halves alternate, starting with half 0 after
reset. ``blk_half`` toggles on every accepted block.

``blk_ready`` may stay low for any number of cycles. While the offered
block waits, the engine goes on filling the other half once it has been
released, and a block that closes then is held in the second descriptor.
A block that closes in the cycle in which the offered block is taken goes
straight into the offered descriptor. A count of blocks whose counts are
final, but which are not yet taken, gates ``blk_valid``. Note that a block
is transferred only at a rising edge where ``blk_valid`` and ``blk_ready``
are both high, and a back end that counts its blocks must sample the two
at the same edge.

``tok_release`` frees the token half of the oldest block that still holds
one. ``cnt_release`` marks the count half of the oldest such block for
clearing. The two pulses are independent, and the back end may send them in
either order. Clearing takes 64 write cycles per half plus one cycle for
each increment write in that time, and the halves are cleared in release
order.

Reset
-----

Reset is synchronous. Both count halves are marked for clearing.
``tw_ready`` stays low for the first 64 cycles after reset while half 0 is
cleared, and half 1 is cleared in the 64 cycles after that.
``tok_req_ready`` and ``cnt_req_ready`` rise in the second cycle after
reset. Every valid and ready output is low from the first clock edge in
reset.

Cycles lost to sharing
----------------------

These are the figures for the throughput model:

* Token buffer: every token write takes one port cycle from the back end.
  A block of N tokens costs the back end N read cycles, spread over the
  time in which the engine fills the next block.
* Count file reads: every literal takes one read cycle and every match
  two. The back end's 64 count reads of a block wait while the FIFO is
  busy, but never more than nine cycles at the head of their queue.
* Count file writes: the 64 clear writes of a half use idle write cycles.
  A count half can take a new block 65 cycles after the ``cnt_release``
  pulse at the earliest.
* The engine loses cycles when both halves are unreleased, when the
  FIFO is full, and in back-end slots. The FIFO fills only when tokens
  bring more than one increment a cycle for several cycles.
* A back-end slot costs the engine one ``tw_ready`` cycle and one
  increment cycle. It comes at most once in nine cycles, and only after
  the engine has blocked a queued read for eight cycles.

Because a match covers at least three bytes and the engine takes at most
one byte a cycle, the increment rate stays below one a cycle, and the
head table holds a run of literals to 0.5 a cycle. Slots are therefore
rare in the engine. The unit testbench drives tokens faster than the match
pipeline can. There, before the slot was added, a count read waited up to
2,051 cycles over eight seeds, and now every read is answered within 20
cycles.

Size
----

A trial synthesis of the unit alone (yosys with ``read_slang``, macros as
black boxes, ASAP7 LVT cells at SS) gives 2,658 cells, 657 of them
flip-flops, and 378 um2 of cell area. The increment FIFO, the forwarding
registers and the two descriptors make up most of the flip-flops, and the
back-end slot adds five. The longest path after a resize without placement
starts at ``tw_valid`` and loads the block descriptor. With ``tw_valid``
arriving 500 ps into the cycle it meets 1.25 ns with 121 ps to spare.
These figures are estimates without wires.

Verification
------------

The unit testbench is in ``tests/unit/token_writer`` (``make`` runs it with
Verilator on eight seeds, and ``make lint`` lints the unit). It drives
random tokens and random back-end timing. Every token word and every count
word is checked against a reference in the bench, which maps symbols from
the base tables of RFC 1951 rather than the RTL's bit decoding. Two checks
catch a block that is offered too early:

* Half of the blocks are read in a shuffled order, starting with the last
  word written.
* The last count word of every block is read on offer, in the first free
  cycle in which ``blk_valid`` is high and before the block is taken. The
  request is driven from the falling edge, so it can go out in the cycle in
  which ``blk_valid`` rises.

Every read must be answered within 20 cycles of its acceptance, and
``blk_valid`` and the descriptor must hold until the block is taken. The
phases cover:

* a token offered in the first cycle after reset, with ``tw_ready``
  required to rise exactly 64 cycles later
* random tiles with moderate request timing
* tiles of exactly 1,024, 2,048, 1,025 and 1,023 tokens, and runs of
  one-token tiles
* release delays of 1,500 to 4,000 cycles, which fill both halves
* repeated increments of one word (one literal, four literals and a length
  that share word 1, and one repeated match)
* a sparse source, and a back end with one request outstanding
* a reset in mid-traffic, with stale counts left in the count file
* ``blk_ready`` held low for up to 300 cycles at a time, with short tiles
  and fast releases, so that blocks close and halves are released while a
  block waits. A one-cycle ``blk_ready`` pulse is sometimes placed on a
  closing token to make a close meet a take.
* a back end that registers ``blk_valid`` and answers with one-cycle
  ``blk_ready`` pulses
* a mix of all token patterns with release delays of up to 3,000 cycles

The bench fails if a run never closes a block while another waits, never
releases a half while a block waits, or never closes a block in the cycle
of a take.

.. list-table:: Results (8 seeds, all pass; seed 1 shown)
   :header-rows: 1

   * - figure
     - value
   * - tokens accepted
     - 74,514
   * - blocks checked (full, one token)
     - 201 (41, 26)
   * - token words checked
     - 73,446
   * - count words checked (read on offer)
     - 12,997 (170)
   * - cycles with ``tw_valid`` high and ``tw_ready`` low
     - 118,513
   * - of these, with both halves unreleased
     - 84,592
   * - blocks closed while another waited (at a take)
     - 13 (9)
   * - releases while a block waited
     - 40
   * - read latency, request accepted to response
     - 3 to 20 cycles

We ran the bench against faults put into copies of the RTL. It caught
every fault below on seed 1:

.. list-table:: Faults
   :header-rows: 1

   * - fault
     - first failure
   * - no forwarding from the write register, from the first older write,
       or from the second older write (three runs)
     - wrong count word
   * - no clear at reset
     - stale count word after reset
   * - no clear after ``cnt_release``, ``tok_release`` ignored
     - time-out, the engine never gets a free half
   * - block offered one or two cycles early
     - count word read on offer before its last increment
   * - length 258 mapped to 284
     - wrong token word
   * - wrong distance counter lane, wrong distance extra bits
     - wrong count word, wrong token word
   * - ``tw_ready`` ignoring the FIFO
     - FIFO overflow assertion
   * - clear write taking the write port from an increment
     - wrong count word
   * - back-end read taking the token port from the engine
     - wrong token word
   * - wrong queue bypass
     - wrong response
   * - wrong ``blk_tile_bytes``
     - descriptor mismatch
   * - block that closes in the cycle of a take is dropped
     - descriptor mismatch, in the held ``blk_ready`` phase
   * - ``blk_valid`` computed from the ready-block count before its update
     - ``blk_valid`` dropped before ``blk_ready``, in the held phase
   * - a close overwrites the waiting descriptor
     - descriptor mismatch
   * - no back-end slot
     - count read waited 24 cycles
   * - back-end slot without the ``tw_ready`` drop
     - FIFO overflow assertion
   * - back-end slot that loses a pending distance increment
     - wrong count word

Without the read on offer and the held phase, the bench missed the offer
one cycle early, the dropped close and the early ``blk_valid`` update.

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
``tw_valid``. It is high when both of these hold:

* the increment FIFO has a free entry, and
* a block is open, or the next half is free. A half is free when its token
  half has been released and its count half has been released and cleared.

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
     - The increment is issued, and the read waits in its queue.
   * - token write and back-end read in the same cycle
     - The write goes first, and the read waits in its queue.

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
  busy.
* Count file writes: the 64 clear writes of a half use idle write cycles.
  A count half can take a new block 65 cycles after the ``cnt_release``
  pulse at the earliest.
* The engine loses cycles only when both halves are unreleased, or when
  the FIFO is full. The FIFO fills only when tokens bring more than one
  increment a cycle for several cycles.

Because a match covers at least three bytes and the engine takes at most
one byte a cycle, the increment rate stays below one a cycle, and the
head table holds a run of literals to 0.5 a cycle. The back end is locked
out of the count file only while increments are issued in every cycle.
The unit testbench drives tokens faster than the match pipeline can, and
there a read waited up to 2,051 cycles over eight seeds.

Size
----

A trial synthesis of the unit alone (yosys with ``read_slang``, macros as
black boxes, ASAP7 LVT cells at SS) gives 2,617 cells, 652 of them
flip-flops, and 374 um2 of cell area. The increment FIFO, the forwarding
registers and the two descriptors make up most of the flip-flops. The
longest path after a resize without placement starts at ``tw_valid`` and
loads the block descriptor. With ``tw_valid`` arriving 500 ps into the
cycle it meets 1.25 ns with 180 ps to spare. These figures are estimates
without wires.

Verification
------------

The unit testbench is in ``tests/unit/token_writer`` (``make`` runs it with
Verilator, and ``make lint`` lints the unit). It drives random tokens
and random back-end timing. Every token word and every count word is
checked against a reference in the bench, which maps symbols from the base
tables of RFC 1951 rather than the RTL's bit decoding. Half of the blocks
are read in a shuffled order, starting with the last word written, to
catch a block that is offered too early. The phases cover:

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

.. list-table:: Results (8 seeds, all pass; seed 1 shown)
   :header-rows: 1

   * - figure
     - value
   * - tokens accepted
     - 47,809
   * - blocks checked (full, one token)
     - 76 (26, 11)
   * - token words checked
     - 46,700
   * - count words checked
     - 4,808
   * - cycles with ``tw_valid`` high and ``tw_ready`` low
     - 64,243
   * - of these, with both halves unreleased
     - 50,805
   * - read latency, request accepted to response
     - 3 to 1,501 cycles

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
   * - block offered two cycles early
     - count word read before its last increment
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

An offer one cycle early is not caught. The bench's back end makes its
first read in the cycle after it sees ``blk_valid``, and that read still
reaches the macro one edge after the last count write. A back end that
reads in the cycle in which ``blk_valid`` rises would get stale data from
such an offer. The offer timing above covers that case.

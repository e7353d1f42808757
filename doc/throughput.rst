Throughput estimate
===================

We estimate the busy cycles of every engine resource and of the back end
on the sustained workload, ahead of the RTL. The estimate replays the
visit loop of ``model/engine.py`` and gives each lookup, walk and decision
a cycle. It checks that its tokens are the model's own, so the walks,
candidates and compare lengths are exactly those of the engine policy in
:doc:`engine`. The figures on this page come from::

   python3 model/throughput.py

The command takes about three minutes. It prints the table below and ends
with the recommended configuration and its resource load.

Workload
--------

The sustained workload is the ``workload`` case set of
``model/make_cases.py``. It has 11 text-like tiles of 4,720 to 11,969
bytes, 104,984 bytes in all, which is enough to keep both engines busy for
40,000 cycles at one byte a cycle each. Every tile is tuned so that its
model ratio (tile bytes over ``out_len``) at the default configuration lies
between 1.8 and 2.2, and the tiles measure 1.90 to 2.10.

Note that this data is denser than the dense case assumed in the
specification. At the default configuration it needs 0.53 tokens and 0.63
walked positions per byte, against 0.4 and 0.5. At 2:1 the literals of
text cost about 4.5 bits each, so a large share of the bytes stays literal
and the matches are short (about 7 bytes).

Timing rules
------------

.. list-table::
   :header-rows: 1

   * - resource
     - rule in the estimate
   * - input
     - Byte ``x`` of a tile enters no earlier than cycle ``x``, and the
       lookup of ``x`` waits for byte ``x + 2``.
   * - head table
     - A lookup holds the port for 2 cycles (read and write-back).
   * - first compare
     - Starts 4 cycles after its lookup and completes in the fifth.
   * - window banks
     - One compare a cycle. The first compare of candidate ``c`` covers
       ``min(COMPARE_BYTES, 16 - c mod 8)`` bytes and later ones
       ``COMPARE_BYTES``. The compare that finds the end of a match is
       counted. Each 8-byte window write takes one cycle of the banks.
   * - chain
     - One port. A walk reads one link for every candidate after the first
       (one more when it ends on an invalid link), and a pair of positions
       takes one write.
   * - decisions
     - A walk's result is known one cycle after its last compare. Lookups
       run at most two positions past the last decided visit, because the
       engine looks up ``v + 1``, not ``v + 2``, before ``v`` is walked.
       The lookup after a pending match starts once the match length is
       known. A lazy check that wins discards that lookup, and the next
       one waits for the check.
   * - token writer
     - The engine waits while both halves are closed and not released.
   * - back end
     - Per block, 800 fixed cycles and 1,200 per 1,024 tokens (the
       specification's budget). Token reads use only cycles in which the
       engine does not write its token buffer, and count reads only cycles
       in which it does not read its count file. Blocks are served in the
       order in which they close, and a block releases its halves when
       its last token is emitted.

Results
-------

``engine`` is the rate of an engine whose back end never holds it, and
``system`` is the lower of the two engines' rates with the shared back end.
All rates are in bytes per cycle, with lazy matching on.

.. list-table::
   :header-rows: 1

   * - candidates
     - nice
     - ratio
     - tokens/B
     - walks/B
     - compares/walk
     - engine 16
     - engine 8
     - system 16
     - system 8
   * - 1
     - 32
     - 1.908
     - 0.611
     - 0.688
     - 0.90
     - 0.485
     - 0.482
     - 0.360
     - 0.360
   * - 2
     - 8
     - 1.978
     - 0.530
     - 0.617
     - 1.67
     - 0.467
     - 0.463
     - 0.415
     - 0.414
   * - 2
     - 32
     - 1.979
     - 0.530
     - 0.627
     - 1.68
     - 0.464
     - 0.460
     - 0.414
     - 0.414
   * - 2
     - 258
     - 1.979
     - 0.530
     - 0.630
     - 1.68
     - 0.462
     - 0.457
     - 0.414
     - 0.414
   * - 3
     - 32
     - 2.008
     - 0.492
     - 0.599
     - 2.32
     - 0.430
     - 0.426
     - 0.412
     - 0.409
   * - 4
     - 32
     - 2.023
     - 0.472
     - 0.584
     - 2.85
     - 0.400
     - 0.396
     - 0.369
     - 0.366
   * - 4
     - 64
     - 2.024
     - 0.472
     - 0.588
     - 2.85
     - 0.397
     - 0.392
     - 0.374
     - 0.370

Nice lengths of 8 to 258 move the rate by less than 0.01 at every
candidate limit, because few matches of this data are longer than 16 bytes.
The command prints all of them.

Load of each resource at candidate limit 2, nice length 32, 16-byte
compares, in busy cycles per input byte of one engine:

.. list-table::
   :header-rows: 1

   * - resource
     - cycles per byte
   * - head table (lookups and write-backs)
     - 1.27
   * - window banks (compares and writes)
     - 1.19
   * - token buffer port (engine write and back-end read)
     - 1.06
   * - chain port (link reads and pair writes)
     - 0.92
   * - count file read port
     - 0.67
   * - back end, shared by both engines
     - 2.37

Default configuration
---------------------

We set the defaults to candidate limit 2, nice length 32 and lazy matching
on. The limit of 2 gives the best system rate, and of the limits above 1
the best engine rate. It costs about 2% of ratio against a limit of 4.
The nice length is the shortest one at the best ratio. The test cases of
``model/make_cases.py`` use these values.

With these defaults the estimate gives 0.414 byte a cycle with 16-byte
compares and 0.414 with 8-byte compares. The floor of 0.4 at 8 bytes is met,
and the goal of 0.5 at 16 bytes is not. Two limits meet, and both need work
before the goal can be met on this workload:

- The back end is busy for the whole run. At 0.53 tokens a byte, two
  engines at 0.5 byte a cycle need 0.53 tokens a cycle. A back end at its
  budget, which can read a token only when the engine is not writing one,
  gives 0.45 over the workload's 61 blocks.
- An engine alone reaches 0.46, held by decision latency. A walk of
  ``v + 2`` cannot start until its lookup, which waits for ``v``'s
  decision, so a run of literals costs 3 cycles a byte or more instead of
  the 2 that the head table allows (3.4 on a random tile).

With lookups allowed three positions ahead (``--ahead 3``) an engine alone
reaches 0.54. Together with a back end of 400 fixed cycles and one token
a cycle (``--ahead 3 --block-fixed 400 --block-full 1424``) the system
reaches 0.490 with 16-byte compares and 0.477 with 8. The compare width
matters little here, because 1.7 compares are made per walk and most end
in the first one.

Bound from the SRAM ports
-------------------------

The estimate above and the RTL both take the visits in series. To see
how far any schedule could go with the present macros, we count the SRAM
accesses that the workload's tokens need on each port of one engine. A
port makes one access a cycle, so a port that needs ``a`` accesses per
input byte holds the engine to ``1 / a`` byte a cycle, whatever the order,
latency and overlap of the accesses. The lowest of these is the bound.
The figures below come from commit ``9ec53ce``::

   python3 scripts/port_bound.py

The script reads the ``workload`` case set from ``tests/cases``, which
holds the tiles of ``make_cases.workload_tiles()`` at candidate limit 2,
nice length 32 and lazy matching. It runs ``engine.tokenize`` on each tile
with a matcher that counts every lookup and walk, at 8-byte compares
(``COMPARE_BYTES``).

.. list-table::
   :header-rows: 1

   * - macro
     - use in each engine
     - ports
   * - ``fakeram_256x64``
     - head table, window even bank, window odd bank
     - one read or write a cycle (``ce_in``, ``we_in``, ``addr_in``)
   * - ``fakeram7_2048x39``
     - chain, token buffer
     - one read or write a cycle
   * - ``fakeregfile_128x64``
     - symbol counts
     - one read and one write a cycle (``raddr_in``, ``waddr_in``)

We assume:

- Every port makes at most one access a cycle. A write also returns the
  old word at its own address, which no other access can use. The 256x64
  macro has no write mask, so a head write-back carries the whole word
  that its lookup read.
- Only the accesses that the tokens need are counted. A schedule can do
  without the RTL's speculative accesses (second walks that are stopped,
  dropped guess reads, peek lookups released without a write-back,
  first-link fetches and start link reads that the walk does not use), so
  the RTL's own port loads are higher than these.
- The engine holds no copy of SRAM words beyond those of the RTL, which
  are the head table's valid flags and the chain's open pair. A lookup
  into a word whose flag is clear needs no read, although the RTL makes
  one. Candidate bytes are read from the window banks, also while they
  still lie in the lookahead.

Each visit is counted as follows:

.. list-table::
   :header-rows: 1

   * - port
     - reads
     - writes
   * - head table
     - one per lookup into a word whose flag is set
     - one per lookup
   * - chain
     - one link for every compared candidate that the walk goes past,
       and the link that ends a walk as invalid, unless it lies in the
       open pair
     - one per pair word of inserted positions, except the pair left
       open at the end of a tile
   * - window bank
     - one per compare in each bank, as ``moco_window`` reads them, or
       only in the banks that hold the bytes the compare must examine
     - one per 16-byte row
   * - token buffer
     - one per token, by the back end
     - one per token
   * - count file
     - one per literal and two per match, and 64 back-end reads a block
     - one per literal and two per match, and 64 clears a block

The lazy visit of ``p + 1`` walks with the pending rule and is counted as
a walk of its own. Its lookup was made at the visit of ``p``, as at every
visit without a pending match, and is among the lookups. A lookup is the
only way to insert a position, and the insertion rule decides later
candidates, so no schedule can leave one out.

The model's run of the workload tiles gives this mix:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - literals per byte
     - 0.4295
   * - matches per byte
     - 0.1001
   * - match length
     - mean 5.70, median 3, 88.1% at 8 bytes or less, 6.2% over 16
   * - positions inserted per match
     - 1.996
   * - lookups per byte
     - 0.6292, of which 0.6091 into a word whose flag is set
   * - walks without a pending match, per byte
     - 0.5251, with 0, 1 and 2 candidates in 12.1%, 10.8% and 77.1%,
       1.703 compares and 0.876 link reads each
   * - lazy walks of ``p + 1``, per byte
     - 0.1016, with 0, 1 and 2 candidates in 4.4%, 9.9% and 85.7%,
       1.937 compares and 0.930 link reads each
   * - chain pair writes per byte
     - 0.3643 (15 link reads in all served by the open pair)
   * - window rows per byte
     - 0.0626
   * - blocks
     - 61

and these port loads:

.. list-table::
   :header-rows: 1

   * - port
     - reads per byte
     - writes per byte
     - accesses per byte
     - bound (byte/cycle)
   * - head table
     - 0.6091
     - 0.6292
     - 1.2382
     - **0.808**
   * - chain
     - 0.5546
     - 0.3643
     - 0.9189
     - 1.088
   * - window bank, both banks a compare
     - 1.0908
     - 0.0626
     - 1.1534
     - 0.867
   * - window bank, banks that hold the bytes (even, odd)
     - 0.6032, 0.6026
     - 0.0626
     - 0.6658, 0.6651
     - 1.502, 1.503
   * - token buffer
     - 0.5296
     - 0.5296
     - 1.0592
     - 0.944
   * - count file, read port
     - 0.6669
     -
     - 0.6669
     - 1.499
   * - count file, write port
     -
     - 0.6669
     - 0.6669
     - 1.499

No schedule with these macros can pass 0.808 byte a cycle on this
workload, and the limit is the head table's port. That is 2.02 times the
0.4 that the specification asks for at 8-byte compares, and the RTL's
0.3128 on seed 1 is 39% of it. Every inserted position costs the head
table a read and a write-back, so a run of literals is held to 0.5 byte a
cycle, as the specification's budget says. The mean lies higher because
a match of 5.7 bytes inserts only two positions. With the reads that the
RTL makes into words whose flag is clear, the head table allows 0.795.
The ports therefore do not rule out 0.4 at this mix, and the RTL's
shortfall lies in its schedule. If the compare of ``moco_window``, which
reads both banks, is kept, the window banks come next at 0.867.

The bound covers the engine's SRAM ports alone. The back end, which both
engines share and which this page takes at its budget, and the
lookahead's read port, which is built from flip-flops, are outside it.

Shared head read
~~~~~~~~~~~~~~~~

The head table keeps four buckets in a word chosen by the hash, so ``x``
and ``x + 1`` fall into one word only by chance (298 of the 30,735 pairs
below). The RTL hashes both positions from one lookahead read
(:doc:`engine`, Throughput, step 21) but reads the table once for each. Suppose that a
lookup of ``x + 1`` could take the head read of ``x``, with consecutive
inserted positions paired in insertion order (0.2928 pairs a byte, which
include every lookup of ``p + 1`` made together with that of ``p``). The
head table would then need 0.3327 reads and 0.6292 writes a byte and
allow 1.040 byte a cycle. The bound would move to 0.944, set by the token
buffer's write and back-end read of every token, or to 0.867, set by the
window banks, with compares that read both banks. The write-backs alone
hold the head table to 1.589 byte a cycle.

Every position inserted
~~~~~~~~~~~~~~~~~~~~~~~

Since commit ``fb8c517`` the model inserts every position with three
bytes left, in order, whether or not it is visited (:doc:`engine`,
Policy). The figures above were taken with the earlier rule, which
inserted only the positions that the visits looked up. With every
position inserted, ``scripts/port_bound.py`` on the regenerated workload
tiles gives:

.. list-table::
   :header-rows: 1

   * - port
     - reads per byte
     - writes per byte
     - bound (byte/cycle)
   * - head table
     - 0.9782
     - 0.9995
     - **0.506**
   * - chain
     - 0.5649
     - 0.4997
     - 0.939
   * - window bank, both banks a compare
     - 1.1332
     - 0.0626
     - 0.836
   * - token buffer
     - 0.5312
     - 0.5312
     - 0.941

The head table's port now holds any schedule to 0.506 byte a cycle, 1.26
times the floor, because every byte costs a lookup and a write-back. The
rule gives up the head table's room above that, and in return no lookup
waits for a decision. A shared read of ``x`` and ``x + 1`` would move the
head table to 0.669, but the two positions fall in one word in only 530
of 52,462 pairs.

The estimate above, rerun with every position inserted and lookups
allowed 8 positions past the visit (``python3 model/throughput.py``,
which now defaults to ``--ahead 8``), gives 0.500 byte a cycle for an
engine alone at candidate limits 1 and 2, the head table's rate, and a
system rate of 0.419 at candidate limit 2 and nice length 32 with 8-byte
compares. It recommends a candidate limit of 3 (0.442 at 8 bytes), which
we have not taken, because the test cases and the bench's workload use
the limit of 2. The estimate does not see that the RTL decides the
visits in series, so it lies well above the RTL (:doc:`engine`,
Throughput).

Limits of the estimate
----------------------

- The dispatcher's beat pool and the output stream are taken as never
  stalling.
- Chain read latency is not modelled beyond the port count, and the
  first-compare latency is the same for every candidate.
- The back end is its budget, not a design. Its real cycle counts replace
  the two budget figures when they are known.
- Tiles go to the engine with less work so far, so the two engines'
  loads differ by at most one tile.

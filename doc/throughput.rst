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

Huffman code builder
====================

``moco_huff_build`` turns the symbol counts of one alphabet into length-limited
Huffman code lengths. The back end runs it three times for every block: for the
literal/length code (286 symbols, limit 15), the distance code (30 symbols,
limit 15) and the code-length code (19 symbols, limit 7). The Python function
``code_lengths`` in ``model/huffman.py`` gives the same lengths bit for bit, and
the unit testbench in ``tests/unit/huff`` holds the RTL to it.

Construction
------------

A build runs these steps in order. The rule in every step is exact, so that the
model and the RTL agree on every count vector, not only on the cost.

#. **Filler symbols.** If fewer than two counts are nonzero, the lowest-numbered
   symbols with a zero count are given a count of one until two are nonzero. The
   code is then always complete and has at least two codes.
#. **Leaf order.** The symbols with a nonzero count are sorted by count, then by
   symbol number, both ascending. We call the position in this order the rank.
#. **Merging.** The tree is built with two queues: the leaves in rank order, and
   the internal nodes in the order they are made. Each merge takes the lighter
   head twice and appends the sum to the node queue. When a leaf and a node weigh
   the same, the leaf is taken. This puts new nodes behind equal weights, which
   gives the shallowest of the optimal trees. For each merge we keep only the
   number of leaves it took (0, 1 or 2).
#. **Level counts.** Internal nodes are consumed in the order they were made, so
   read backwards from the root the merges come out level by level. A walk over
   the kept leaf numbers with three counters (current level, nodes left on it,
   nodes found for the next level) gives the number of leaves at each depth. A
   leaf deeper than the limit is counted at the limit.
#. **Kraft repair.** Let the Kraft sum be counted in units of 2^-L, where L is the
   limit, so that a complete code sums to 2^L. While the sum is above 2^L, one
   step is taken: one code is removed from level L, the deepest nonempty level
   below L loses one code, the level under that one gains two, and the sum drops
   by one. Every step keeps the number of codes, so the loop ends with a complete
   code within the limit. Without clamped leaves the sum is exactly 2^L and no
   step is taken.
#. **Assignment.** Lengths are handed out in rank order, longest first: the first
   ranks take as many codes of length L as level L holds, the next ranks take
   level L-1, and so on. Symbols with a zero count (and no filler role) get
   length 0.

Only the code-length code reaches its limit in practice. A block carries at most
1,025 symbol occurrences, so the literal/length and distance codes stay below
about 14 bits. The repair still holds for any 12-bit counts, and the testbench
drives Fibonacci counts that force it for both limits.

Canonical codes
---------------

Codes follow RFC 1951, section 3.2.2. With ``count[d]`` the number of codes of
length d, the first code of length d is
``next_code[d] = (next_code[d-1] + count[d-1]) << 1`` with ``next_code[1] = 0``,
and codes of one length are given in ascending symbol order. The back end does
this step. ``canonical_codes`` in the model returns the same values, most
significant bit first.

Interface
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk`` and the synchronous active-high reset
   * - ``test_mode``
     - in
     - test enable of every clock gate in the builder, 1 in scan shift and 0
       in functional mode
   * - ``start``
     - in
     - one-cycle pulse that drops the last code and takes ``symbols`` and
       ``max_length``; it may come at any time, also during a build
   * - ``symbols[8:0]``
     - in
     - alphabet size, 2 to 286
   * - ``max_length[3:0]``
     - in
     - length limit, 7 or 15 (any limit with 2^limit not below ``symbols``
       works)
   * - ``load_valid``, ``load_ready``, ``load_count[11:0]``
     - in, out, in
     - counts in symbol order 0 to ``symbols`` - 1, each exactly once;
       ``load_ready`` is high from the cycle after ``start`` until the last count
       is taken
   * - ``done``
     - out
     - high from the end of the build until the next ``start`` or reset
   * - ``length_symbol[8:0]``, ``length_value[3:0]``
     - in, out
     - combinational read of the length table while ``done`` is high; symbols
       at or above ``symbols`` read 0

The interface is the one the back end was given, with ``test_mode`` added for
the clock gates. ``load_ready`` and ``done`` are low during reset and in the
cycle after it.

Implementation
--------------

The builder keeps its counts by symbol and finds the rank order by searching
them, instead of sorting the counts as they arrive. Every storage row is written
from one shared bus under its own write enable.

.. list-table::
   :header-rows: 1

   * - storage
     - size
     - use
   * - symbol table
     - 286 x 12 bits, one write enable a row
     - the count of each symbol, then its rank, then its length
   * - symbol flags
     - 286 x 4 bits
     - live (counted, not ranked), pending (ranked, no length yet), candidate
       and found
   * - node queue
     - 144 x 13 bits, one write enable a row
     - internal nodes between their merge and their use, circular
   * - merge record
     - 285 x 2 bits, one clock gate
     - leaves taken by each merge, newest first
   * - leaf queue
     - 4 x 12 bits
     - ranked counts on their way to the merge
   * - level counts
     - 15 x 9 bits, 17-bit Kraft sum
     - codes per length

Load
~~~~

Each count is registered with its symbol number, decoded into three octal
digits, and written into its row in the next cycle. A nonzero count sets the
row's live flag. The builder also keeps the OR of all counts, the number of
nonzero counts and the two lowest symbols with a zero count. Filler symbols are
written through the same port with a count of one.

Ranking
~~~~~~~

The smallest live count is found one bit a cycle, from the top bit of the OR of
all counts down to bit 0. At each bit, if some candidate has a 0 there, every
candidate with a 1 is dropped. What is left is the group of symbols with the
smallest count. The group is then ranked one symbol a cycle, lowest symbol first
through a priority chain in groups of 16, which is the tie rule. Each ranked
symbol has its row overwritten with its rank and its count sent to the leaf
queue. The search for the next group runs while the current one is ranked, on
the found flags, and takes over when the last candidate leaves. A group
therefore costs the larger of its size and one cycle more than the number of
count bits.

Merge
~~~~~

The merge takes two cycles as before. The first compares the two leaves at the
head of the leaf queue with the two nodes at the head of the node queue and
picks both operands, and it waits while fewer than two leaves are queued and the
ranking is not finished. The second adds the operands and writes the sum to the
node queue, which can be the next node head. The node queue is read in pairs
from its even and odd rows.

Node weights are kept in 13 bits and saturate at 4,096. A node of that weight is
heavier than every leaf, and once the leaves are gone the nodes are taken in
queue order without a compare. An exact weight above 4,095 therefore never
decides a merge, and the lengths are those of the model.

Levels, repair and assignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level walk reads the merge record from the newest entry back, one merge a
cycle, and the Kraft repair follows as before. The assignment then goes through
the used lengths from the longest. For each length the running threshold (the
codes of this and all longer lengths) is compared with the rank in every row at
once, one bit a cycle from the top bit of the largest rank. Every pending row
with a rank below the threshold is written with the length. The last length
takes every row still pending without a compare. Rows with a zero count keep
their count of 0, which reads as length 0.

Clock gates
~~~~~~~~~~~

The builder has three clock gates: one for the merge record and two for the
candidate and found flags. Each has its test enable tied to ``test_mode``, so
every register shifts in scan, and ``test_mode`` must be 0 in functional mode.
The symbol and node rows use write enables instead. With a gate on each of
their 430 rows the builder was 23,692 cells, but Verilator then evaluated every
gated clock as its own trigger and the top-level testbench ran about six times
slower, over its time budget.

Cycle count
-----------

With ``load_valid`` held high, ``done`` rises this many cycles after the
``start`` edge:

  cycles = n + 2 + 2 (m' - m) + M + m' + E + 1 + (U - 1)(R + 1) + 1

Here n is ``symbols``, m is the number of nonzero counts, m' = max(m, 2), E is
the number of repair steps, U is the number of lengths in use after the repair
and R is the number of bits in m' - 1. M is the merge phase. It is at least
2 (m' - 1) cycles, and it grows when the ranking falls behind. The ranking needs
about the sum over the count groups of the larger of the group size and B + 1,
where B is the number of bits in the largest count. Each cycle in which
``load_valid`` is low during the load adds one. ``build_cycles`` in the model
steps through the same schedule and gives the exact figure, and the testbench
checks it on every build without load gaps.

.. list-table::
   :header-rows: 1

   * - vector
     - n
     - m
     - groups
     - cycles
     - before
   * - skewed block of 200 to 1,025 symbols
     - 286
     - 91 to 98
     - 21 to 24
     - 629 to 654
     - 652 to 680
   * - all counts 1
     - 286
     - 286
     - 1
     - 1,160
     - 1,432
   * - Fibonacci counts, limit 15
     - 286
     - 286
     - 18
     - 1,408
     - 1,441
   * - random counts up to 4,095
     - 286
     - 286
     - 275 to 280
     - 4,421 to 4,491
     - 1,433
   * - skewed block
     - 30
     - 30
     - 14 to 18
     - 223 to 269
     - 152
   * - random counts up to 4,095
     - 30
     - 30
     - 30
     - 501 to 507
     - 152
   * - skewed block
     - 19
     - 19
     - 9 to 15
     - 149 to 227
     - 97
   * - Fibonacci counts, limit 7
     - 19
     - 19
     - 18
     - 309
     - 107

The literal/length build of a real block is faster than before, because a block
of at most 1,025 symbols has few distinct counts. The distance and code-length
builds are slower whenever most of their counts differ, since every group then
pays for a full search. Counts spread over the whole 12-bit range, which a block
cannot produce, are about three times slower. A search of two bits a cycle would
halve the search time at about 3,000 more cells.

Size
----

Yosys with ABC on the ASAP7 LVT slow-corner libraries, at a 1,250 ps delay
target, with the clock gate read as a black box from the library:

.. list-table::
   :header-rows: 1

   * - design
     - cells
     - flip-flops
     - clock gates
     - cell area (um2)
   * - sorter of count and symbol, 21-bit node queue
     - 67,774
     - 11,483
     - 0
     - 8,454
   * - symbol table with search, 13-bit node queue, row clock gates
     - 23,692
     - 7,534
     - 433
     - 4,149
   * - the same with row write enables
     - 35,030
     - 7,534
     - 3
     - 4,800

Both are above the 8,000 cells planned. In the gated version about 2,000 cells
are the 12-to-1 bit select of the search in every row, about 3,500 the node
queue, 1,450 the 286-way read of ``length_value`` and 1,200 the merge record.
The write enables add a 2:1 multiplexer to each of the 7,500 stored bits.

Verification
------------

``python3 model/huffman.py`` checks about 6,000 count vectors for each limit,
among them all zero, one nonzero, all equal, all 4,095 and Fibonacci counts. For
every vector the lengths must stay within the limit, form a complete prefix code
(Kraft sum exactly one, no code a prefix of another), fall as the count rises,
and, whenever the textbook Huffman code fits the limit, cost exactly as much as
that code.

``make -C tests/unit/huff run`` lints the RTL with ``verilator -Wall`` and runs
the testbench on ``huff_vectors.hex``, which
``python3 model/huffman.py --vectors tests/unit/huff`` writes. It has 63 vectors
(zero, one and few nonzero, random, skewed, Fibonacci and full, for all three
alphabets), of which every fifth is loaded with random gaps. The bench compares
every length and the cycle count with the model, and then runs a restart in
mid-load and a reset in mid-build followed by a start in the first cycle after
reset. The kit's cell models come only in the RVT flavour, so the bench carries
its own model of ``ICGx1_ASAP7_75t_L`` (a latch open while the clock is low).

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

The interface is the one the back end was given. ``load_ready`` and ``done`` are
low during reset and in the cycle after it.

Implementation
--------------

The build is one state machine over the storage below.

.. list-table::
   :header-rows: 1

   * - storage
     - size
     - use
   * - sorter
     - 286 x (12-bit count, 9-bit symbol, used flag)
     - insertion sort as counts arrive, then the leaf queue and the rank order
   * - node queue
     - 144 x 21-bit weight
     - internal nodes between their merge and their use, circular
   * - leaf numbers
     - 285 x 2 bits
     - leaves taken by each merge
   * - level counts
     - 15 x 9 bits, 17-bit Kraft sum
     - codes per length
   * - length table
     - 286 x 4 bits
     - result, cleared by ``start``

Every incoming count is compared with all sorter entries at once. The entries
above it move up by one and it takes the freed place, so the sort costs no cycles
beyond the load. Counts are registered once before the sorter to keep the input
port off the 286-way compare. A filler symbol is inserted through the same path.
It is compared as zero so that it goes first, except when the one real symbol is
symbol 0 with a count of one, which must stay first.

The weights are 21 bits because 286 counts of 4,095 sum to under 2^21. The node
queue never holds more than half the leaves, hence 144 entries. Leaves and nodes
are read in pairs from the even and odd entries, so each pair costs one
multiplexer of half the depth.

A merge takes two cycles. The first compares the two leaf heads with the two node
heads and picks both operands. The second adds them and writes the sum, which can
be the next head of the node queue. The level walk and the assignment each take
one entry a cycle, and the symbol read for the assignment is registered before
the length table is written.

Cycle count
-----------

With ``load_valid`` held high, ``done`` rises this many cycles after the
``start`` edge:

  cycles = n + 4 m' + 2 (m' - m) + E + 2

Here n is ``symbols``, m is the number of nonzero counts, m' = max(m, 2), and E is
the number of repair steps (the Kraft excess, zero unless a leaf was clamped).
Each cycle in which ``load_valid`` is low during the load adds one.
``build_cycles`` in the model gives the same figure, and the testbench checks it
on every build without load gaps.

.. list-table::
   :header-rows: 1

   * - vector
     - n
     - m
     - E
     - cycles
   * - all counts nonzero
     - 286
     - 286
     - 0
     - 1,432
   * - skewed block of 200 to 1,025 symbols
     - 286
     - 91 and 96
     - 0
     - 652 and 672
   * - Fibonacci counts, limit 15
     - 286
     - 286
     - 9
     - 1,441
   * - all counts nonzero
     - 30
     - 30
     - 0
     - 152
   * - all counts nonzero
     - 19
     - 19
     - 0
     - 97
   * - Fibonacci counts, limit 7
     - 19
     - 19
     - 10
     - 107

A full literal/length build is above the 1,000 cycles we aimed for. The merge at
two cycles a merge sets most of it. One merge a cycle would need the sum compared
before it is complete (a carry-save compare), and two entries a cycle in the
level walk and the assignment would bring the total near n + 2m.

Size
----

Yosys with ABC on the ASAP7 LVT slow-corner libraries, at a 1,250 ps delay
target, gives 67,774 cells for the builder alone, of which 11,483 are flip-flops
(8,454 um2 of cell area). This is far above the 8,000 cells planned. The flip-flops
are set by the storage above, and each stored bit with a hold needs a
multiplexer in ASAP7, which has no enable flip-flop. Most of the logic is the
sorter (286 comparators and a three-way choice on 22 bits per entry) and the
node queue.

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
reset.

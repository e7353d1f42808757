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
   * - ``length_enable``
     - in
     - the length store may be written; the builder waits for it before it
       sends the first length and does not look at it again in that build
   * - ``length_valid``, ``length_symbol[8:0]``, ``length_value[3:0]``
     - out
     - one nonzero code length a cycle, in rank order, without backpressure;
       symbols that are not sent have length 0
   * - ``length_levels[15:1][8:0]``
     - out
     - the number of codes of each length, valid while ``done`` is high
   * - ``done``
     - out
     - high from the cycle after the last length until the next ``start`` or
       reset

``load_ready``, ``length_valid`` and ``done`` are low during reset and in the
cycle after it.

Implementation
--------------

The builder keeps the counts by symbol and finds the rank order by searching
them, instead of sorting the counts as they arrive. The counts are never
rewritten during a build. A first ranking pass feeds the merge, and once the
lengths per level are known a second pass ranks the same counts again and
sends each symbol its length. We pay for the second pass in cycles, so that no
rank or length has to be stored per symbol.

.. list-table::
   :header-rows: 1

   * - storage
     - size
     - use
   * - count rows
     - 286 x 12 bits and a nonzero flag, one shift register
     - the count of each symbol, shifted in during the load
   * - row flags
     - 3 x 286 bits
     - live (not ranked in this pass), candidate and found
   * - node queue
     - 144 x 12 bits, one shift register
     - internal nodes between their merge and their use
   * - merge record
     - 285 x 2 bits, one shift register
     - leaves taken by each merge, newest first
   * - leaf queue
     - 4 x 12 bits
     - ranked counts on their way to the merge
   * - level counts
     - 15 x 9 bits, 17-bit Kraft sum
     - codes per length

Every large array sits behind a clock gate of its own, so a held bit costs no
multiplexer. The counts, the node queue and the merge record are shift
registers, and the row flags change as whole vectors. There are six clock gates (count rows, live,
candidate, found, node queue and merge record). Each has its test enable tied
to ``test_mode``, so every register shifts in scan, and ``test_mode`` must be 0
in functional mode. We do not gate single rows, because Verilator then
evaluates every gated clock as its own trigger and the top-level testbench
becomes about six times slower.

The kit's flip-flops have an inverted output only, so a shift register
that stores every stage as it is needs an inverter behind each flip-flop.
The three shift registers therefore invert at every stage. The odd count
rows and the even entries of the node queue and the merge record hold the
complement, and their reads undo it. Each stage then loads straight from
the inverted output of the stage before it. This takes the builder from
29,018 to 24,140 cells in the whole synthesis (see ``doc/backend.rst``,
Clock gates). No build reads a row or entry that it has not written, so
the complement is never seen.

Load
~~~~

Each count is registered with its symbol number and shifted in at row 285, so
after n counts symbol s sits in row 286 - n + s and the lowest row holds the
lowest symbol. The nonzero flags are cleared at ``start`` and shift with the
counts, which keeps stale rows below the alphabet out of both passes. The
builder also keeps the OR of all counts, the number of nonzero counts, the
first two nonzero symbols and the first two symbols with a zero count.

With two nonzero counts or fewer the code has exactly two leaves after the
filler rule, and both get length 1. The builder then skips both passes and
sends the two symbols directly.

Ranking
~~~~~~~

The smallest live count is found one bit a cycle, from the top bit of the OR of
all counts down to bit 0, through a 12-to-1 select of the probed bit in every
row. At each bit, if some candidate has a 0 there, every candidate with a 1 is
dropped. What is left is the group of symbols with the smallest count. The
group is then ranked one symbol a cycle, lowest row first through a priority
chain in groups of 16, which is the tie rule. The search for the next group
runs while the current one is ranked, on the found flags, and takes over when
the last candidate leaves. A group therefore costs the larger of its size and
one cycle more than the number of count bits. Both passes use the same logic,
and each pass starts with the live flags loaded from the nonzero flags.

The probe reaches every row, so we keep the search apart from the builder's
control. Every group of 16 rows has its own copy of the probe and of the
first-step flag, and no flip-flop drives rows across the whole builder. The
copies, the result register and the found flags take neither the start of a
search nor the hand-off. A probe waits at the top bit between searches, a step
is the first one when the probe did not shift in the cycle before, and the
result shifts in one bit a step. The decoded state and the hand-off reach
only the start and end flags of the search, the rank and the count of the
group, not the probe or the result. The cycle count is unchanged.

The hand-off only needs to know whether any candidate, or more than one, is
left. Both answers are flip-flops that share the candidate flags' clock
gate, so the hand-off and its broadcast to the rows start from registers.
At the hand-off they are loaded from balanced trees over the found flags.
When the lowest candidate leaves, "any" takes the old "more", and "more"
is set when a tree over the candidates finds three or more. The answers take
the same branches as the candidate flags in every cycle in which the gate is
open, so they also match in test mode, where it stays open. In a synthesis of
the builder alone (ABC buffering, no wires) the path into ``group_value``
falls from 19 cells to 12 and the hand-off reaches the candidate flags in 9
cells. The worst path into the candidate flags is then the priority chain, 17
cells with about the same slack as before (562 against 573 ps), and the trees
cost about 600 cells.

Merge
~~~~~

In the first pass each ranked count goes to the leaf queue. The merge takes two
cycles. The first compares the two leaves at the head of the leaf queue with
the two oldest nodes and picks both operands, and it waits while fewer than two
leaves are queued and the ranking is not finished. The second adds the
operands and shifts the sum into the node queue. The newest node is in entry 0,
so the oldest live node is in entry ``live - 1``. The two oldest are read as a
pair from the even and odd entries into two registers.

Node weights saturate at 4,095. A node is only ever compared with a leaf, and
a saturated node is taken after every leaf of 4,095 or less, which is also the
order of its exact weight. Once the leaves are gone the nodes are taken in
queue order without a compare, so the lengths are those of the model.

Levels and repair
~~~~~~~~~~~~~~~~~

The level walk reads the merge record from the newest entry back, one merge a
cycle, and the Kraft repair follows one step a cycle.

Assignment
~~~~~~~~~~

The second pass ranks the counts again and hands out the lengths in rank
order, longest first. A counter holds the codes left at the current length,
and when it runs out the next shorter used length is loaded. Every ranked
symbol is sent one cycle after its rank, through one register stage for the
row number and one for the subtraction that turns the row into the symbol.
The level counts stay in place and are the histogram that ``length_levels``
shows.

Cycle count
-----------

With ``load_valid`` and ``length_enable`` held high, ``done`` rises this many
cycles after the ``start`` edge:

  cycles = n + 2 + M + m + E + 1 + 1 + A + 2

Here n is ``symbols``, m is the number of nonzero counts, E is the number of
repair steps, M is the merge phase and A is the second pass. M is at least
2 (m - 1) cycles, and it grows when the ranking falls behind. A is about the
sum over the count groups of the larger of the group size and B + 1, where B is
the number of bits in the largest count. With two nonzero counts or fewer the
build takes n + 7 cycles. Each cycle in which ``load_valid`` or
``length_enable`` is low adds one. ``build_cycles`` in the model steps through
the same schedule and gives the exact figure, and the testbench checks it on
every build without load gaps.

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
     - 759 to 799
     - 629 to 654
   * - all counts 1
     - 286
     - 286
     - 1
     - 1,440
     - 1,160
   * - Fibonacci counts, limit 15
     - 286
     - 286
     - 18
     - 1,862
     - 1,408
   * - random counts up to 4,095
     - 286
     - 286
     - 275 to 280
     - 7,919 to 8,054
     - 4,421 to 4,491
   * - skewed block
     - 30
     - 30
     - 14 to 18
     - 308 to 410
     - 223 to 269
   * - random counts up to 4,095
     - 30
     - 30
     - 30
     - 866 to 872
     - 501 to 507
   * - skewed block
     - 19
     - 19
     - 9 to 15
     - 206 to 362
     - 149 to 227
   * - Fibonacci counts, limit 7
     - 19
     - 19
     - 18
     - 528
     - 309

The second pass adds about the ranking time again, 130 to 145 cycles on the
literal/length code of a real block and a similar share on the two small
codes. The back end no longer copies the 335 lengths out after the builds, so
its fixed cost per block still fell (see the back end notes). Counts spread
over the whole 12-bit range, which a block cannot produce, take about twice as
long as before.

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
   * - count shift register, two ranking passes, node shift register
     - 20,551
     - 7,405
     - 6
     - 3,750

The flip-flops are now nearly all storage that the algorithm needs: 3,432 for
the counts, 1,728 for the node queue, 570 for the merge record and 1,144 for
the row flags. Of the logic, about 2,600 cells are the node pair read and
about 2,600 the 12-to-1 select of the search in every row. The copies of the
probe and the first-step flag add 234 flip-flops and 2.7% to the cells. Putting the
internal nodes into the rows of consumed leaves, as the in-place method does
with a sorted array, does not work here. The rows are indexed by symbol, and a
node queue in them would need the row of each rank, which costs as much as
the queue.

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
alphabets), of which every fifth is loaded with random gaps and with
``length_enable`` low in random cycles. The bench collects the lengths that
are sent, flags a symbol sent twice, a zero length or a symbol outside the
alphabet, and compares every length, the level counts, the number of lengths
sent and the cycle count with the model. It then runs a restart in mid-load
and a reset in mid-build followed by a start in the first cycle after reset.
The kit's cell models come only in the RVT flavour, so the bench carries its
own model of ``ICGx1_ASAP7_75t_L`` (a latch open while the clock is low).

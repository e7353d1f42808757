Match engine
============

Each ``moco_engine`` turns one tile at a time into LZ77 tokens. Beats of
16 bytes enter a lookahead buffer in flip-flops and are written at the same
time into a 4 KB window held in two SRAM banks. Positions are hashed into a
head table of 1,024 buckets, each bucket's older positions are linked
through a chain memory, and up to ``cfg_candidates`` candidates are
compared against the lookahead. A lazy stage defers each match by one
position and hands tokens to ``moco_token_writer``.

The tokens depend only on the tile's bytes and the configuration sampled
at its first beat. ``model/engine.py`` implements the policy below and is
the reference for every test. The compare width ``COMPARE_BYTES`` changes
only the cycle count.

Policy
------

Positions ``x`` count from 0 at the first byte of the tile, and ``N`` is
the tile length (1 to 65,536).

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - lookahead
     - 288 bytes (18 rows of 16)
   * - largest distance ``MAX_DISTANCE``
     - 4,096 - 288 = 3,808
   * - match length
     - 3 to 258
   * - empty head value
     - 0xFFFF

Hash
~~~~

Only a position with three bytes left (``x <= N - 3``) is hashed. With
bytes ``b0``, ``b1`` and ``b2`` at ``x``, ``x + 1`` and ``x + 2``, the
10-bit bucket is::

   bucket = {b1[1:0], b0} ^ {b2[3:0], b1[7:2]} ^ {6'b0, b2[7:4]}

Every output bit is the XOR of at most three input bits.

Head table
~~~~~~~~~~

Bucket ``h`` is lane ``h[1:0]`` (bits ``16*lane+15 : 16*lane``) of
head-table word ``h[9:2]``. A lane holds the last position inserted into
the bucket, or 0xFFFF when the bucket is empty. No inserted position
reaches 0xFFFF, because the last hashed position of the largest tile is
65,533.

Every bucket is empty at the start of a tile. The engine keeps one
valid flag per head-table word in flip-flops and clears all 256 flags
when a tile starts. A word whose flag is clear reads as four empty
lanes, and its first write-back stores the other three lanes as 0xFFFF
and sets the flag. The SRAM is never cleared, so power-up contents and
older tiles cannot reach a lookup.

A lookup of position ``x`` reads the bucket's lane as ``x``'s first
candidate ``c0``, writes ``x`` into the lane, and writes ``c0`` as the
chain link of ``x``. This is the only way that a position is inserted.

Chain
~~~~~

The link of position ``x`` is held in chain word ``x[11:1]``, lane
``x[0]`` (bits ``[18:0]`` for lane 0 and ``[37:19]`` for lane 1, bit 38
zero). A link holds the 16-bit head value in its low bits, and its three
upper bits are zero. Both links of a word are written together, once the
lookups have moved past that word. A lane whose position was not inserted
is written as 0xFFFF and is never read, because only inserted positions
become candidates.

Positions are inserted in increasing order, so a link always points to an
earlier position or is empty.

Candidates
~~~~~~~~~~

The walk of position ``v`` takes ``c0`` and then follows links
(``c1 = link(c0)`` and so on). A candidate ``c`` is valid when its
distance ``d = v - c`` lies in 1 to ``MAX_DISTANCE``. The walk stops at
the first invalid candidate, after ``cfg_candidates`` candidates, or
earlier by the selection rules below. A position with ``v > N - 3`` has
no candidates.

The length of a candidate is the number of leading bytes with
``data[c + i] == data[v + i]``, up to ``min(258, N - v)``. Bytes past the
tile end never count, whatever the window holds there.

Selection without a pending match: the longest candidate wins, and a tie
goes to the earlier one in walk order. The walk stops after a candidate
of length ``cfg_nice`` or more. The result is a match when the winner is
3 bytes or longer.

Selection with a pending match of length ``P``: the first candidate
longer than ``P`` wins and ends the walk. There is no result when no
candidate is longer.

Visits and lazy matching
~~~~~~~~~~~~~~~~~~~~~~~~

The engine visits positions in increasing order, starting at 0. When
``v`` is visited with no pending match, ``v`` and ``v + 1`` are looked up
(each only once, and only when hashable) before ``v`` is walked, because
``v + 1`` is needed whatever ``v``'s walk finds. Then:

- no match: a literal ``data[v]`` is emitted and ``v + 1`` is visited;
- a match of length ``L`` with ``cfg_lazy`` set and ``L < cfg_nice``:
  the match is pending and ``v + 1`` is visited with it;
- any other match: it is emitted and ``v + L`` is visited.

When ``v = p + 1`` is visited with a pending match ``(p, P)``, it is
walked with the pending rule:

- a result of length ``L`` (``L > P``): a literal ``data[p]`` is emitted.
  If ``L >= cfg_nice``, the match at ``v`` is emitted and ``v + L`` is
  visited. Otherwise it becomes the pending match, ``v + 1`` is looked up
  and visited with it;
- no result: the match at ``p`` is emitted, ``p + P`` is looked up and
  visited with no pending match.

Positions inside an emitted match are not inserted, except ``p + 1`` of a
match at ``p`` that came from a visit without a pending match.

The table below lists every lookup in order for a short example with
``cfg_lazy`` set (a match of 5 at 10 that loses to a match of 6 at 11).

.. list-table::
   :header-rows: 1

   * - event
     - lookups
   * - visit 10, no pending
     - 10, 11
   * - walk of 10 gives 5, pending
     - none
   * - walk of 11 gives 6, pending 11
     - 12
   * - walk of 12 gives no result, match at 11 emitted
     - 17
   * - visit 17, no pending
     - 18

Configuration
~~~~~~~~~~~~~

``cfg_candidates``, ``cfg_nice`` and ``cfg_lazy`` are taken with the first
beat of a tile and held until its last token. Any 3-bit candidate limit
and 9-bit nice length give the tokens of the model, and the register file
keeps them to 1 to 4 and 3 to 258. We recommend 4, 258 and lazy on as
defaults until the throughput model sets them.

Blocks
~~~~~~

The token writer closes a block after its 1,024th token and after the
last token of a tile (``tw_tile_end``).

Pipeline
--------

The RTL keeps the policy at any input and output timing because every
step waits for its data. A lookup waits until ``x + 3`` bytes have
arrived or the tile is complete, and a walk waits until ``v + 258`` bytes
have arrived or the tile is complete. Nothing in the token sequence
depends on when a beat arrives or when ``tw_ready`` is high.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``moco_engine_input``
     - two-beat input buffer, registered ``beat_ready``, configuration
       stored with each beat
   * - ``moco_engine_lookahead``
     - 18 rows of 16 bytes, one read port of ``COMPARE_BYTES`` bytes,
       its first four bytes a cycle early for the hashes
   * - ``moco_window``
     - even and odd word banks, row writes, aligned reads
   * - ``moco_compare``
     - masked byte compare and leading-match count
   * - ``moco_head``
     - hash and guessed hash, head-table read, first candidate,
       write-back and link
   * - ``moco_chain``
     - paired link writes and link reads with a forward
   * - ``moco_engine_walk``
     - candidate slots, overlapped link reads and chunked compares,
       selection (two instances)
   * - ``moco_lazy``
     - visit order, lazy decisions, lookup requests, first-link fetches
       and tokens

Arrival tests and limits
~~~~~~~~~~~~~~~~~~~~~~~~

The waits above and the walk limit ``min(258, N - v)`` are not computed
from the tile length in the cycle in which they are used. Each arrival
test is computed a cycle ahead from the next value of its position and
held in a register, twice, for the rows written so far and for one row
more, and ``row_grew`` picks one of them. The walk limits are taken from
counts of the bytes left, which grow with each row write (by 16, or by
the byte count of a last beat) and shrink by the step of each decision.
Before the last beat they count arrived bytes, and from then on they
equal ``N`` less the position.

.. list-table::
   :header-rows: 1

   * - register
     - module
     - content
   * - ``row_grew``
     - ``moco_engine``
     - a row was written in the previous cycle
   * - ``visit_arrival``, ``expect_arrival``
     - ``moco_lazy``
     - ``v + 258`` and ``b_expect + 258`` have arrived
   * - ``queue_arrival``, one per entry
     - ``moco_lazy``
     - the entry's position plus 3 has arrived
   * - ``guess_arrival``
     - ``moco_head``
     - the guessed position plus 3 has arrived
   * - ``visit_left``, ``expect_left``
     - ``moco_lazy``
     - bytes arrived less ``v`` and less ``b_expect``

On a decision every next position is the visit plus a step of at most
259, so the arrival test compares the step with a room formed from
registers alone. Nothing reads the arrival registers in the cycle after a
tile start, so the start does not set them, except for its two queue
entries, whose 3 and 4 bytes arrive with the first row. An assertion in
``moco_lazy`` checks that no walk starts in that cycle. The registers give
the results of the direct comparisons, so the cycle counts are unchanged.

Lookahead and window
~~~~~~~~~~~~~~~~~~~~

A beat is written into the next free lookahead row and, in the same
cycle, into both window banks at word address ``row[7:0]`` (bytes 0 to 7
in the even bank, 8 to 15 in the odd bank). A row is freed when the
current visit and every queued lookup have moved past it. Because at most
18 rows are held, a window word is overwritten only after every position
that could still reach it lies more than ``MAX_DISTANCE`` ahead of it.

The 18 rows form a ring that carries on from one tile to the next, so a
beat is always written at the ring's write slot and every row has a
single write source. The first row of a tile is remembered as the base
slot.

The lookahead has one read port of ``COMPARE_BYTES`` bytes at any byte
offset, shared by compares and by the hashes, which use its first four
bytes. For the read, the ring is seen as 36 words of 8 bytes (at the
planned width of 16, as 18 words of 16). Byte lane ``j`` of the port
takes byte ``j`` of the word that holds the first byte when ``j`` is at
or above the offset in that word, and of the next word otherwise. Each
lane is therefore one 36-way select of a single byte, and a rotate by
the offset puts the lanes in order. Both steps end in a register.

A first beat waits until the previous tile has produced its last token
and its lookups have drained, and the window restarts at word 0. A tile
therefore never reads another tile's bytes as a valid candidate, and
stale window bytes past the tile end are removed by the compare limit.

Compare
~~~~~~~

A compare at window byte ``a`` reads word ``a[11:3]`` and the next word,
one from each bank, and covers ``min(COMPARE_BYTES, 16 - a[2:0])`` bytes
(the first compare of a candidate at ``c`` covers ``16 - c mod 8`` bytes
at the planned width, and later ones are aligned). The lookahead side
reads the matching bytes through its byte lanes. The count is
also limited to the bytes left of ``min(258, N - v)``. A compare is
issued in cycle 0 and its count is used in cycle 4:

.. list-table::
   :header-rows: 1

   * - cycle
     - window side
     - lookahead side
   * - 0
     - address registers
     - word and byte offset registers
   * - 1
     - SRAM read
     - byte-lane select
   * - 2
     - read data aligned by ``a[2:0]``
     - rotate by the byte offset in the word
   * - 3
     - compare and count
     - compare and count
   * - 4
     - count used by the walk
     - count used by the walk

A row write takes both banks for one cycle and a lookup takes the
lookahead port for one cycle. Either one delays a compare issue by a
cycle, except that a guessed lookup (see Head table) gives way to a
compare that is already held and to a link answer that is due, which
may load one. The second case is taken from registers (the unit's start
link register and the chain's response tag), so a link answer outside
the window also holds the guess back for a cycle.

The two walk units (see Walk) share the port. It goes to a unit that
holds a compare, the visit's walk first. When neither holds one, it goes
to the visit's walk if that may issue a compare at once (a walk start or
a link answer due from a register), and to the other unit otherwise. The
choice is made from registers alone so that it adds no depth to the
address paths. A unit that loses the port keeps its compare in its own
register.

The first compare of a candidate, formed at the walk start or from a
link answer, goes to the ports in the cycle in which it is formed. It is
held in a register and issued later only when another compare is held or
the ports are taken. Its lookahead side reads at the walk position,
which is the visit for the visit's walk and ``b_expect`` for the other
one. The lookahead computes the row slot of the visit or of ``b_expect``
apart from the slot of a registered address, choosing by the unit that
wins the port. The late choice adds one multiplexer to the index path.
Later compares of a candidate always pass through the register.

Head table
~~~~~~~~~~

A lookup has a front and a back. The front reads ``x`` to ``x + 2`` from
the lookahead and hashes them, and the back reads the head table, forms
the first candidate and writes the word back. The front takes its bytes
from the lookahead's byte lanes, a cycle before the rotated word is
registered for a compare. When the back is idle, a hashed request reads
the table in the same cycle, addressed by the hash itself, and the valid
flag of the word is read with the data a cycle later. When the back is
about to free, the request goes to its address register and reads in the
next cycle, and otherwise it waits as hashed. The front of the next
lookup runs while the back serves the previous one. A read therefore
always follows the previous write-back, and no forward is needed.

After each request the front guesses the next position (the request plus
one) and hashes it while no request waits. A request for exactly that
position takes the hashed guess and skips the lookahead read, and any
other request drops the guess. A guess always waits as hashed, so that
the request compare of a hit stays out of the direct path. While no
request waits and the back is free, the back reads the table for the
hashed guess and holds the first candidate and write-back word. The back
is free when it is idle and also in the cycle of a write-back, so a guess
is read in the cycle after the previous lookup's result. A hit then gives
the result in the next cycle, and the write-back follows as for any
lookup. No other lookup can write the table while the guess is held, so
the held word stays current, and a dropped guess leaves the table
untouched. One read before a tile start is discarded.

A request that misses does not wait for a guess read in the front. It
takes the lookahead port in either cycle of the guess read's pipeline,
and the guess is dropped. A guess that would reach the hash in the cycle
of the request is not hashed, and one read in the cycle before is marked
(``front_killed``) and ignored when its bytes arrive. The request is
then hashed two cycles after it was presented, as with an idle front.

The lookahead read gives four bytes, so one read hashes two positions.
When the fourth byte had arrived at the read, which is tested in the
cycle in which the read picks its lanes:

- a request that goes to the table from the front leaves the hash of the
  position after it as the guess, with no read of its own;
- a guess read fills the hashed guess and a second guess slot with the
  position after it.

A guess read also fills the second slot alone while the hashed guess is
held. A hit moves the second guess up, and the front then reads the
position after it, so in a run of literals the next two positions are
hashed ahead and the back reads the next one in the cycle after each
result. Any request that misses drops both guesses. The second slot
holds only a hash and a literal, so it never sees the table.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - lookahead read of ``x`` to ``x + 2`` (skipped on a guess hit)
   * - 2
     - hash from the byte lanes, head read addressed by the hash, head
       address register
   * - 3
     - word valid flag read, first candidate and write-back word
   * - 4
     - result to the lazy stage, write-back and link write
   * - 5 or later
     - write-back and link write of a held lookup in the cycle of its
       commit, which the back may also use to take the next lookup

A held lookup (a peek) presents its result while it waits for its
decision, in ``DECIDE`` as well as in ``RESULT``, because the lookup of
``p + P`` may now return before the decision that makes ``p + P`` the
second lookup's position (see Early end lookup). The lazy stage takes a
result into ``a`` or ``b`` only while that slot is empty.

The back takes a waiting lookup in the cycle of its result, so lookups
in a row start every three cycles. A guess hit gives the result one
cycle after the request when the guess was read ahead, two or three
cycles after it otherwise, and a miss four cycles after it when the back
is idle.

A committed request that hits a guess held by the back writes the word
back in the cycle of the hit, and the result follows in the next cycle
as before. The back is then free in the result cycle, so the table reads
the next hashed lookup in that cycle, addressed by the hashed slot,
whether or not the lazy stage takes the result. The read is dropped when
the result stays, which keeps ``res_ready`` out of the address. In a run
of literals the next guess therefore has its data two cycles after the
hit instead of three. The link write of such a hit is made in the result
cycle, as for any other lookup, so the hit compare stays out of the
chain inputs and the chain port is free in the cycle in which the next
walk starts (see Walk). A held peek lookup still writes back in the cycle
of its commit. The planned alternation of read and write-back with a
one-cycle forward is not built yet.

Chain
~~~~~

Links are collected in an open pair register and written as one word when
a link for another word arrives. A read of the open pair's word takes the
link from the register. The engine compares each read source (the two
walk units and the link fetch) with the open pair's word beside the port
arbitration, and the chain takes the result of the source that wins. A
pair write has priority over a read, which then waits a cycle. The
chain SRAM is addressed by the request in its own cycle, without an
address register, and the answer is taken from the SRAM output (or from
the open pair, registered with the request) in the next cycle, with the
tag of the walk that asked for it. A link read therefore returns in the
cycle after it is taken. Nothing registers the answer, so the logic
behind it is kept short (see Walk).

The lazy stage also reads the first link of every candidate that a
lookup returns, in chain cycles that the walk leaves free, and keeps it
with the candidate. Answers are matched to the waiting candidates by
value, because the link of a position never changes within a tile once
it is written. A tag bit marks these reads, and a tile ends only when
none is on its way.

Walk
~~~~

A walk keeps up to four candidates in slots (candidate ``i`` in slot
``i mod 4``) and lets their link reads and compares overlap:

- The first candidate's link answers in the cycle after the start,
  from the lazy stage when it holds the link and otherwise from a chain
  read in the start cycle. The read is made before the candidate is
  checked, and the answer is dropped if the walk has no use for it.
- The first compare of the first candidate is issued in the start cycle.
- A link answer is checked in the cycle it arrives and, when no compare
  is held, becomes the candidate's first compare at once. The next link
  is read in the following cycle. The window test compares the link
  with the walk position and with the position less 3,808, both taken
  from the walk's register, so the chain SRAM output meets only two
  comparators and the compare issue behind them.
- A candidate whose count fills its chunk, with bytes left, asks for its
  next chunk, and slots are served in index order.
- Candidates are selected from in walk order. A candidate is selected
  from in the cycle of its last count when it is next in order, otherwise
  from its slot.

A slot keeps only the candidate's window byte, its length so far, the
bytes it may still count and its chunk. The addresses of its next
compare are the candidate plus the length on the window side and the
visit plus the length on the lookahead side, and its distance is formed
from the candidate when it is selected.

Every compare and link read carries a two-bit walk number, and counts and
links that arrive after a stop are dropped. A walk lasts at least two
cycles and a count returns four cycles after its compare, so the number
cannot come round while an answer is still on its way. The walk result
goes to the lazy stage in the cycle after the selection that ends it,
the lazy stage decides in that cycle, and the next walk starts one cycle
later.

A walk may start from the head's result register in the cycle the
result is presented, before the lazy stage has taken it. The lazy stage
compares the head's position with the visit and with the second
lookup's position a cycle ahead and drops the comparison when a decision
or a tile start moves them, so the start is decided from registers.

After a literal without a pending match, the second walk may also start
in the cycle after the decision from a guess that the head holds, a
cycle before the head presents it as a result. The lazy stage registers
this in the decision cycle (``guess_ahead``) when the decision keeps the
other unit, the request queue is empty, the head holds or is reading
the hashed guess with no request in its front (``guess_ready``), and
the guess is ``v + 2``. The request for ``v + 2`` that the decision
pushes is then the next lookup, so it hits the guess, and no write can
fall between the read and the walk. The head presents the same
candidate as its result a cycle later, and the lazy stage takes it into
``b`` as usual.

We run two walk units. Unit ``walk_unit`` walks the visit, and while it
does, the other unit walks the position of the second lookup once the
head presents its result. Without a pending match this is ``v + 1``.
With a pending match ``(p, P)`` it is ``p + P``, whose lookup is read
ahead and waits for the decision (see Head table). That walk does not
know its selection rule yet, so it reads links and compares as usual but
selects nothing, and its lengths stay in its slots. When ``v`` is
decided:

- if the walked position is visited next (a literal or a new pending
  match without a pending match, no result with one), the other unit
  becomes ``walk_unit`` and selects from its slots with the rule that the
  decision gives (plain, or the pending length);
- otherwise the other unit is stopped in the next cycle and its late
  answers are dropped.

Each unit has two start ports, one for the visit and one for the
position after it, and ``walk_unit`` picks the port. Whatever may issue a
compare or a link read in the start cycle reads its own port, so the
choice stays out of those paths. Compare and link tags carry the unit,
and the compare decodes the unit bit into one valid line a unit. Both
walks issue their start compare and the compare of a link answer at
once when they have the port (see Compare). A walk that
starts in the decision cycle is kept or stopped like an earlier one,
because the decision takes the start from registers (``spec_valid`` and
the unit's ``start_ready``).

Selection starts at a length of 2, so a walk that takes nothing returns
2 and the lazy stage reads any length below 3 as no result. This keeps
the length test out of the walk's output path.

For the first two candidates the cycles are:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - walk start, first compare issued, link read unless the lazy stage
       holds the link
   * - 1
     - link answer, second compare issued
   * - 4
     - first count, selection
   * - 5
     - second count, selection
   * - 6
     - walk result, lazy decision

Each walk unit also flags a selection with the plain rule that raised
its best length (``took``), for the early end lookup below.

Early end lookup
~~~~~~~~~~~~~~~~

A visit without a pending match whose walk finds a match shorter than
``cfg_nice`` makes it pending, and the lookup of its end ``p + P`` was
pushed by that decision, five cycles before its result. The pending visit
``p + 1`` was then often decided before the walk of ``p + P`` could
start. On the workload tiles the first match that the visit's walk
selects is the one that becomes pending in 10,043 of 10,238 pending
decisions, and it is selected one to five cycles before the decision.

In the cycle after such a selection (``took``, visit without a pending
match, lazy matching on, length from 3 to ``cfg_nice`` less one, no
decision in that cycle, room in the queue) the lazy stage pushes
``visit + length`` as a held lookup and keeps the length. It does so once
a visit. At the decision:

- when the decision makes a match of exactly that length pending, it
  pushes nothing, and the held lookup is decided by the pending visit as
  before;
- otherwise it sets ``decide_valid`` with ``decide_commit`` low, so the
  held lookup is released without a write-back when it reaches
  ``DECIDE``, and the decision pushes its own lookups behind it.

A later selection can only be longer, so the released position lies
below the next visit and is never taken into ``a`` or ``b``. The lookups
stay in increasing order of insertion, because the position after the
visit is queued before the walk of the visit starts.

Size
~~~~

Cell counts below come from Yosys and ABC mapped to the ASAP7 LVT cells
at SS with a 1,250 ps target, macros as black boxes, before placement.
The ORFS synthesis of the whole block counts about 10 to 20 percent more.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flip-flops
   * - ``moco_engine_lookahead``
     - 10,127
     - 2,480
   * - ``moco_engine_walk`` (each)
     - 1,938
     - 267
   * - ``moco_lazy``
     - 2,762
     - 336
   * - ``moco_window``
     - 963
     - 218
   * - ``moco_engine``, all units and the token writer
     - 25,160
     - 5,234

The cell counts predate the arrival registers and byte counts (see Arrival
tests and limits), which add 49 flip-flops and about 800 cells to
``moco_engine``, most of them in ``moco_lazy``. Steps 11 to 20 of the
throughput table take ``moco_engine`` from 27,205 to 27,573 cells and
from 5,283 to 5,217 flip-flops in the same mapping, the chain's address
and data registers having gone in step 20. With the flow's dont-use list
the engine maps to 28,115 cells and 5,258 flip-flops after step 21 and
to 28,184 and 5,261 after step 25 (see Timing under Throughput). Steps 26
to 28 take it from 26,334 to 26,338 cells and from 5,261 to 5,253
flip-flops in the mapping of ``scripts/engine_depth``, which gives fewer
cells than the one above.

The lookahead is set by its storage. The kit has no flip-flop with an
enable, so each of the 2,304 row bits cost a flip-flop and a hold
multiplexer of about two cells, which was about 7,000 cells before any
read logic. Each row is now clocked through its own ``moco_clk_gate``,
whose enable is the row's write condition and whose test enable is
``test_mode``, so a held row costs no multiplexer. The 18 gates of each
engine take its lookahead from 10,215 to 5,544 cells in the whole
synthesis (``doc/backend.rst``, Clock gates). The read port adds about
2,900 cells, most of them in the 64 lane selects of 36 inputs each.

The two entries of the input buffer are clocked the same way, each
through a gate enabled by a push at its index, which takes the buffer
from 1,435 to 813 cells with ``scripts/unit_synth.sh --flow``. The
window's read register holds the complement of the aligned bytes and
drives the compare from its inverted outputs, which takes the window
from 1,135 to 1,077 cells in the whole synthesis.

Throughput
----------

We measure with the testbench's sustained sets, six text-like tiles of 4
to 16 KB (59,796 bytes) fed without gaps, once with candidate limit 2,
nice length 32 and lazy matching (the throughput model's default) and
once with 4, 258 and lazy matching, each with 16-byte and with 8-byte
compares. The tokens are bit-exact with the model in every row, and the
directed tiles pass on three seeds after every step. Figures are in
input bytes per cycle, and the 8-byte figures of steps 0 to 4 were not
taken.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - 2, 32
     - 4, 258
     - 2, 32 at 8
     - 4, 258 at 8
   * - 0
     - one candidate at a time, four-cycle lazy handoff
     - 0.156
     - 0.105
     -
     -
   * - 1
     - candidate slots, tagged compares, link read at the first compare
     - 0.175
     - 0.136
     -
     -
   * - 2
     - lazy decision in the cycle of the walk result
     - 0.187
     - 0.143
     -
     -
   * - 3
     - first link read at walk start, link answer loads its compare
     - 0.213
     - 0.157
     -
     -
   * - 4
     - selection in the cycle of the last count
     - 0.226
     - 0.163
     -
     -
   * - 5
     - head front overlapped with the previous lookup
     - 0.236
     - 0.168
     - 0.225
     - 0.162
   * - 6
     - first compare issued in the cycle it is formed
     - 0.255
     - 0.175
     - 0.241
     - 0.169
   * - 7
     - first link fetched while the candidate waits for its walk
     - 0.255
     - 0.188
     - 0.242
     - 0.181
   * - 8
     - next position hashed before its request
     - 0.273
     - 0.196
     - 0.259
     - 0.189
   * - 9
     - write-back in the result cycle, guessed reads give way to held
       compares
     - 0.274
     - 0.197
     - 0.260
     - 0.190
   * - 10
     - second walk unit for ``v + 1``, selection after the decision
     - 0.291
     - 0.221
     - 0.279
     - 0.214
   * - 11
     - second walk unit also for ``p + P`` under a pending match
     - 0.291
     - 0.225
     - 0.279
     - 0.218
   * - 12
     - hash from the byte lanes, hashed request to the table at once
     - 0.313
     - 0.239
     - 0.300
     - 0.232
   * - 13
     - second walk kept when it starts in the decision cycle
     - 0.317
     - 0.242
     - 0.303
     - 0.235
   * - 14
     - head word of the guessed position read ahead and held
     - 0.321
     - 0.245
     - 0.307
     - 0.237
   * - 15
     - held lookup written back in the cycle of its commit
     - 0.327
     - 0.244
     - 0.311
     - 0.237
   * - 16
     - early walk issues the compare of a link answer at once
     - 0.327
     - 0.248
     - 0.312
     - 0.240
   * - 17
     - idle head table read in the cycle of the hash
     - 0.337
     - 0.252
     - 0.322
     - 0.243
   * - 18
     - early walk started from the head's result register
     - 0.343
     - 0.264
     - 0.326
     - 0.255
   * - 19
     - visit's walk started from the head's result register
     - 0.355
     - 0.266
     - 0.339
     - 0.257
   * - 20
     - chain SRAM addressed without a register, links in two cycles
     - 0.377
     - 0.300
     - 0.357
     - 0.287
   * - 21
     - two guesses hashed from one lookahead read, guess read in the
       cycle after each write-back
     - 0.389
     - 0.306
     - 0.368
     - 0.293
   * - 22
     - second walk started from the held guess after a literal
     - 0.390
     - 0.308
     - 0.369
     - 0.295
   * - 23
     - guessed lookahead read gives way to a due link answer
     - 0.397
     - 0.309
     - 0.375
     - 0.295
   * - 24
     - second walk issues its start compare at once
     - 0.400
     - 0.310
     - 0.378
     - 0.296
   * - 25
     - hit on a held guess written back in its own cycle, next table
       read in the result cycle
     - 0.402
     - 0.312
     - 0.379
     - 0.298
   * - 26
     - a request takes the lookahead port while a guess read is in the
       head's front
     - 0.404
     - 0.313
     - 0.381
     - 0.298
   * - 27
     - end of the visit's first selected match looked up before the
       decision
     - 0.415
     - 0.322
     - 0.392
     - 0.307
   * - 28
     - link answered from the chain SRAM output, window test against
       the walk position
     - 0.428
     - 0.360
     - 0.402
     - 0.340

After step 28 the sustained set reaches 0.402 at candidate limit 2 and
8-byte compares. The specification's figure comes from the workload
tiles of the top-level bench, which reach 0.330 alone in the unit bench
and 0.3064 in the top-level bench (see Top-level workload), so the
engine still misses it. The unit bench now runs these tiles as its third
sustained set. After step 20, at candidate limit 2 and 8-byte compares
the sustained set takes 167,593 cycles for 26,829 decisions. The second
unit's walk is kept in 17,088 decisions, which are followed by the next
one after 4.8 cycles on average, and the other 9,740 after 8.8 cycles.
The largest shares are:

- 3,824 pending visits that end without a result and whose ``p + P`` was
  not walked early (37,005 cycles). The lookup of ``p + P`` is requested
  in the cycle after the decision of ``p`` and returns four cycles later,
  and the pending walk of ``p + 1`` is often decided before that.
- 4,535 literals without a kept walk (31,592 cycles). In 2,217 of them
  the walk finds no candidate in the window and ends a cycle after the
  start, and the visit has waited two to four cycles for its lookup,
  because the guess of the next position is hashed and read only after
  the previous request, one lookup after another.
- 859 pending visits that found a longer match (12,422 cycles), whose
  next position is looked up only at the decision.

Visits wait 15,840 cycles in all for their own lookup. A walk of two
candidates whose link is read at the start takes seven cycles from its
start to the decision, two for the link read and four for the compare
of the second candidate. Issuing the start compare of the early walk in
the cycle it is formed, with its own lookahead slot, saved 195 of
191,568 cycles after step 16, because that compare is not what ends the
walk, so we did not keep it. Reading the table for a guess in the cycle
of its hash raised the figures by 0.001 after step 19, and we did not
keep it either.

Step 21 takes the lookup latency of a run of literals from 3.6 to 2.8
cycles after the decision on the workload tiles. The request hashes the
position after it from the same read, and the guess read hashes the two
positions after that, so no lookup in the run waits for a lookahead
read of its own. Hashing the guess from the request's read and reading
the table after the write-back, without the second slot, gave 0.360
and 0.288 at 8 bytes and saved 0.3% of the cycles on the workload tiles,
because in a run of literals every request hits a guess and no request
read is left to pair with.

Top-level workload
~~~~~~~~~~~~~~~~~~

The top-level bench reads ``FIGURE engine_bytes_per_cycle``, the bytes
that the slower engine's tiles pass into the design in 40,012 cycles
from the first beat of tile 1, with candidate limit 2, nice length 32,
lazy matching and 8-byte compares. Its workload tiles hold 0.53 tokens a
byte against 0.32 in the sustained set and run at 0.274 alone in the
unit bench on the frozen RTL, and ``tw_ready`` is never low. The bench
presents a beat of one of its two open tiles in every cycle, chosen at
random, which the port protocol allows. Because ``in_ready`` is one
signal for both engines and a presented beat stays until it is taken,
the beats enter in the order of the source.

The slower engine lost the rest to this interleave. On the frozen RTL
with seed 1, counted over the window:

.. list-table::
   :header-rows: 1

   * - count
     - cycles
   * - ``in_ready`` low, both input register slots full
     - 38,747
   * - engine 0 offered no beat
     - 14,174 (35.4%)
   * - of these, the oldest beat waits for engine 1's full FIFO
     - 13,653
   * - of these, an engine 0 beat waits behind it
     - 7,043
   * - engine 1's FIFO full
     - 27,318
   * - engine 0's visit waits for input bytes
     - 3,438 (8.6%)

The source, the port and the engine's input buffer behave as specified.
The dispatcher's 5-beat FIFOs are the cause. In a fair random interleave
the beats of one engine run ahead of the other's by tens of beats (the
difference has a standard deviation of 35 beats over the 1,258 beats of
the window), so the engine that is ahead fills its FIFO and holds the
port while the other one drains. Engine 0 advanced 0.2395
positions a cycle against 0.263 for its tile alone. Deeper FIFOs of 12
and 24 beats for each engine gave 0.2450 and 0.2631. A pool that both
engines share (see ``moco_dispatch``) gives the engine that is ahead the
entries that the other one does not use, so 12 shared beats do about as
much as 12 for each engine. Pools of 16 and 20 beats gave the same mean
as 12 over eight seeds, and 24 gained 0.001 more.

The figure counts the bytes taken into the buffers as well, so a deeper
buffer raises it by up to its own size over the window (0.2888 with 64
beats for each engine, against 0.263 for the tile alone). We therefore
also give the positions that the slower engine advanced a cycle. The
interleave varies with the seed, so the table gives seed 1, which the
bench runs, and the mean and lowest figures of seeds 1 to 8.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - seed 1
     - mean of 8
     - lowest of 8
     - positions a cycle, slower engine, mean of 8
     - workload tiles alone, unit bench
   * - before
     - frozen RTL
     - 0.2455
     - 0.2440
     - 0.2319
     - 0.2362
     - 0.274 (383,748 cycles)
   * - pool
     - one pool of 12 beats for both engines, a share of 10 each
     - 0.2551
     - 0.2606
     - 0.2543
     - 0.2504
     - 0.274
   * - 21
     - two guesses hashed from one read
     - 0.2587
     - 0.2673
     - 0.2587
     - 0.2576
     - 0.288 (365,106 cycles)
   * - 22
     - second walk from the held guess
     - 0.2639
     - 0.2741
     - 0.2639
     - 0.2650
     - 0.293 (357,977 cycles)
   * - 23
     - guessed read gives way to a link answer
     - 0.2785
     - 0.2783
     - 0.2724
     - 0.2693
     - 0.299 (350,753 cycles)
   * - 24
     - second walk's start compare at once
     - 0.2889
     - 0.2854
     - 0.2615
     - 0.2759
     - 0.305 (344,247 cycles)
   * - 25
     - hit written back in its own cycle
     - 0.2896
     - 0.2917
     - 0.2704
     - 0.2832
     - 0.310 (338,904 cycles)
   * - 26
     - request overtakes a guess read
     - 0.2808
     - 0.2946
     - 0.2808
     -
     - 0.313 (335,741 cycles)
   * - 27
     - early end lookup
     - 0.2989
     - 0.2984
     - 0.2948
     -
     - 0.318 (329,947 cycles)
   * - 28
     - link from the chain SRAM output
     - 0.3064
     - 0.3084
     - 0.3025
     -
     - 0.330 (317,685 cycles)
   * - reserve
     - four pool entries kept for each engine, a share of 8
     - 0.3128
     - 0.3058
     - 0.2928
     -
     - 0.330 (317,685 cycles)

The specification keeps at least four beats of input for each engine,
and the share of 10 left the slower engine only two entries of the
pool. We lowered the share to 8, so four of the 12 entries are always
free for each engine, and a beat held for a full share or a full pool
waits only for its own engine to take a beat. Seed 1 gains 0.0064, but
the mean of eight seeds loses 0.0026 and the lowest seed (seed 4) drops
from 0.3025 to 0.2928, because the engine that runs ahead can hold two
beats fewer. The unit bench has no dispatcher and reads the same. The
merge with the clock gates and inverted storage of the size branch
moves no cycle, so step 28 stands for the merged RTL as well
(``scripts/lockstep/run.sh rate`` on all ten runs).

The interleave still costs the slower engine. After step 21 with seed 1
engine 0 is offered no beat in 32.9% of the window and waits for input
bytes in 9.0% of it, because the faster engine now runs further ahead.
The pool adds 2,492 cells and 776 flip-flops to ``moco_dispatch`` in a
generic Yosys mapping (4,492 cells and 1,909 flip-flops before), most
of them in the five extra beats and the head multiplexer.

After step 25 with seed 1 the slower engine is engine 1, which advances
0.2787 positions a cycle, is offered no beat in 18.4% of the window and
waits for input bytes in 4.7% of it. Both lookaheads are full in about
nine tenths of the window, so the engines and not the input set the
figure.

We did not take the positions a cycle for steps 26 to 28. Step 26 lowers
seed 1 from 0.2896 to 0.2808 while it raises the mean of eight seeds and
the lowest seed, because the seeds differ by more than the step: seed 1
ran 0.7% below the mean of eight before it and 4.7% below after it. The figures
come from ``bash tb/run.sh workload`` for seed 1 and from the bench's
``+test=workload +seed=N`` runs for seeds 1 to 8, and the tiles alone
from the unit bench's workload set.

Literal cost
~~~~~~~~~~~~

We counted every decision on the workload tiles alone in the unit bench
(candidate limit 2, nice length 32, lazy matching, 8-byte compares). A
literal is kept when its walk ran in the second unit before the decision
ahead of it, and the candidates are those in the window. Cycles are
counted from the decision before.

.. list-table::
   :header-rows: 1

   * - literal
     - step 21
     - cycles each
     - step 25
     - cycles each
   * - kept, no candidate
     - 4,306
     - 2.04
     - 4,041
     - 2.03
   * - kept, one candidate
     - 3,733
     - 3.85
     - 3,544
     - 2.88
   * - kept, two candidates
     - 28,600
     - 5.08
     - 26,761
     - 4.38
   * - not kept, no candidate
     - 2,379
     - 3.50
     - 2,644
     - 3.49
   * - not kept, one candidate
     - 1,067
     - 7.44
     - 1,256
     - 7.57
   * - not kept, two candidates
     - 4,531
     - 10.12
     - 6,370
     - 9.69
   * - all
     - 44,616
     - 5.17
     - 44,616
     - 4.84

Literals take 230,513 of the 365,106 cycles at step 21 and 216,122 of
the 338,904 at step 25. A literal that is not kept waits 2.2 to 2.3
cycles for its own lookup and then walks, about 7.5 cycles with two
candidates. The kept literal with two candidates is the common case, and
its walk ran as follows (mean cycles from the walk start):

.. list-table::
   :header-rows: 1

   * - event
     - step 21
     - step 25
   * - walk start, from the decision ahead of it
     - -2.56
     - -2.87
   * - first compare issued
     - 1.02
     - 0.23
   * - first link answer
     - 2.41
     - 2.16
   * - second compare issued
     - 2.48
     - 2.17
   * - decision
     - 7.63
     - 7.25
   * - link read in the start cycle
     - 59% of walks
     - 84% of walks

Two units share this walk, so a run of literals with two candidates
costs the walk plus the cycles from a decision until the freed unit
starts again, over two. At step 21 the freed unit started two or three
cycles after the decision, when the head had presented the result of
``v + 2``. Step 22 starts it in the next cycle from the held guess, and
step 25 makes the guess ready for that more often, because the table
reads the next guess two cycles after a hit instead of three. Step 24
issues the first compare in the start cycle, and step 23 stops a guessed
lookahead read from pushing the second compare back by a cycle. The
walk itself is set by the link read (two cycles), the compare (four
cycles) and the cycle from the last selection to the decision. A run of
literals without candidates is held by the head table, whose lookups
follow one another every three cycles.

We also tried these and did not keep them:

- Fetching the first link of the candidate that the head holds, so that
  the second walk has it at its start. The link was there at 33 of
  26,970 starts, because the candidate is known a cycle before the walk
  starts and a link read takes two. After step 26 we also let a walk
  take a fetch that was still on its way as its start link, and fetched
  the links of ``a`` and ``b`` only for walks that had not started. About
  14,700 of 53,900 second-walk starts then had the link a cycle earlier,
  but the workload tiles took 336,707 cycles instead of 335,741, because
  faster decisions found the next guess of the head not yet read more
  often. On top of step 27 it gave 330,170 cycles against 329,947, and
  step 28 makes every link answer arrive in the cycle after the start.
- Letting the second walk select with the plain rule before its rule is
  known, and select again when it is kept with the pending rule. On top
  of the hit write-back alone it saved 0.8% on the workload tiles but
  took the 2, 32 set from 0.376 to 0.369, because a walk kept with the
  pending rule selects a cycle later.
- Deciding a visit whose first candidate lies outside the window in the
  cycle in which its walk would start. It saved 279 of 338,904 cycles
  and added three levels (Yosys gates) to the decision cone that reaches
  the head's registers and the chain SRAM inputs. These visits wait for
  their lookup, not for the one-cycle walk.
- The hit write-back of step 25 before step 24. It cost 0.9% on the
  workload tiles, because in runs of fast decisions the head fell behind
  and missed its guesses.
- After step 28, a guess read that also gives way to a walk start, so
  that the start compare is not held. It took the sustained set from
  148,615 to 147,300 cycles and the workload tiles from 317,685 to
  318,367, and giving way to the visit's walk alone saved 64 cycles on
  the workload tiles. The guess reads that it delays are what the head
  needs in runs of literals.

Decisions after step 28
~~~~~~~~~~~~~~~~~~~~~~~

The unit bench writes every decision with ``+decisions=FILE`` (cycles
since the decision before, pending flag, walk length, nice length, and
whether the walk ran in the other unit before that decision), and
``tests/unit/engine/decisions.py`` sums them by kind. On the workload
tiles alone, at candidate limit 2, nice length 32, lazy matching and
8-byte compares:

.. list-table::
   :header-rows: 1

   * - decision
     - step 25
     - cycles each
     - step 28
     - cycles each
   * - literal, kept
     - 34,346
     - 3.95
     - 36,145
     - 3.91
   * - literal, not kept
     - 10,270
     - 7.82
     - 8,471
     - 6.92
   * - match made pending, kept
     - 7,845
     - 4.91
     - 8,437
     - 4.94
   * - pending, no result, kept
     - 9,682
     - 3.92
     - 9,649
     - 3.91
   * - match made pending, not kept
     - 2,393
     - 10.63
     - 1,801
     - 9.80
   * - pending, no result, not kept
     - 511
     - 13.69
     - 544
     - 12.04
   * - match emitted (nice length reached)
     - 270
     - 36.07
     - 270
     - 35.79
   * - pending, longer match
     - 478
     - 8.71
     - 478
     - 8.95
   * - all
     - 65,795 (338,798 cycles)
     - 5.15
     - 65,795 (317,590 cycles)
     - 4.83

The decision counts move because a walk is kept more often, not because
the tokens change. Step 26 serves the lookup of ``p + P`` without the
wait for a guess read in the front, and step 27 requests it one to five
cycles earlier, so more visits at ``p + P`` find their walk running. The
literals that follow a pending visit without a result went from 6,309
not kept (8.86 cycles each) to 4,248 not kept (8.04 cycles each), as
``decisions.py --after`` counts them. Step 28
shortens every walk that reads a link by a cycle, which shows in the
decisions that are not kept.

Kept literals hardly gained from step 28, although their walks are a
cycle shorter. Two walk units give a run of literals half a walk and a
restart each, about 3.5 cycles, but a decision two cycles after the one
before finds the guess of the next position not yet read, because the
head gives a lookup every three cycles. The walk of that position then
starts from the head's result a cycle or more later.

Timing
~~~~~~

We mapped ``moco_engine`` alone with Yosys (``read_slang``) and ABC to the
kit's LVT cells at SS with a 1,250 ps target and the flow's dont-use
list, macros as black boxes, and counted the cells on the longest path
between registers, ports and macro pins.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
     - area (um2)
     - worst path (cells)
   * - step 21
     - 28,115
     - 5,258
     - 4,108
     - 29
   * - step 25
     - 28,184
     - 5,261
     - 4,120
     - 29

The mapping moves paths that did not change by up to two cells between
these runs (the walk's ``best_length`` reads 27 to 31 over steps 21 to
25), so only larger changes in the table below mean much. The endpoints
that the steps touch read:

.. list-table::
   :header-rows: 1

   * - endpoint
     - step 21
     - step 25
     - logic added
   * - ``u_lookahead.word_q``
     - 28
     - 29
     - slot of ``b_expect`` (step 24)
   * - ``u_window.even_ce``, ``u_compare.valid_pipe``
     - 25, 25
     - 23, 24
     - start compare of the second walk (step 24)
   * - ``u_lazy.phase``
     - 27
     - 28
     - none in its cone
   * - ``u_lazy.guess_ahead``
     -
     - 23
     - new register (step 22)
   * - head SRAM ``ce``, ``we``
     - 15, 13
     - 18, 14
     - hit compare in the write-back (step 25)
   * - chain SRAM ``addr``, ``ce``
     - 19, 17
     - 19, 15
     - two terms of ``link_valid`` (step 25)

In Yosys's own gates, which map the same way every time, step 24 adds
one to two levels to the compare issue (``op_window``, ``op_limit``,
``op_tag``) and step 25 two levels to the head SRAM enables and to the
chain SRAM inputs, through the two new terms of ``link_valid``. The
lookahead's ``word_q`` now reads as many cells as the worst path, and
the other endpoints stay below it. None of this has been through
placement.

The mapping behind the two tables above was not recorded, so we took
steps 25 to 28 with ``scripts/engine_depth/run.sh``, which maps with
plain ``abc -D 1250`` and the same libraries, dont-use list and black
boxes. It gives fewer cells for the same RTL, with the same flip-flops:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
     - area (um2)
     - worst path (cells)
     - from the chain SRAM output (cells)
     - worst path (Yosys gates)
   * - step 25 (``9cf4a3f``)
     - 26,334
     - 5,261
     - 3,605.6
     - 25
     - 4
     - 46
   * - step 26 (``52b33d8``)
     - 26,315
     - 5,262
     - 3,608.6
     - 23
     - 4
     - 46
   * - step 27 (``9fe21c2``)
     - 26,250
     - 5,274
     - 3,605.7
     - 24
     - 4
     - 46
   * - step 28 (``56a2f5a``)
     - 26,338
     - 5,253
     - 3,604.9
     - 24
     - 23
     - 46
   * - merged with the size branch (``298d4b5``)
     - 21,195
     - 5,252
     - 3,164.2
     - 24
     - 23
     - 46

The merged RTL has 20 clock gates in each engine, 18 on the lookahead
rows and 2 on the input buffer entries, which replace hold multiplexers
and take about 5,100 cells off the engine in this mapping. The script
reads ``moco_clk_gate`` and the kit's gate cell for them, and the gate
enables count as endpoints. The worst path stays at 24 cells.

The worst path in Yosys gates is the lookahead's byte lanes
(``lane_q``) at every step. The steps move these endpoints in Yosys
gates:

.. list-table::
   :header-rows: 1

   * - endpoint
     - before
     - after
     - logic added
   * - head ``hashed_*``, ``second_*``, ``guess_open``
     - 29
     - 30
     - request over a guess read (step 26)
   * - ``u_lazy.queue_arrival``
     - 41
     - 42
     - early end push (step 27)
   * - ``decide_valid`` enable
     - 9
     - 13
     - release of the early lookup (step 27)
   * - walk ``want``, ``held``, ``length``, ``remaining``
     - 32 to 33
     - 35 to 36
     - link from the chain SRAM output (step 28)
   * - ``u_window.even_ce``, ``u_lookahead.word_q`` enable
     - 33
     - 35
     - link from the chain SRAM output (step 28)

Step 28 starts paths at the chain SRAM output. They reach 27 Yosys
gates (35 with the old window test, which subtracted the link from the
position) and 23 cells, into the walk's candidate and compare registers.
The worst paths from registers reach 44 gates into ``word_q`` and 24
cells into the lazy stage's byte counts. The cell counts leave out the SRAM's
clock-to-output of 218 ps at SS, where a flip-flop takes about 60 ps,
which is worth about five cells. None of this has been through placement
or timing.

The next steps, in the order we expect them to pay:

- Alternate head reads and write-backs with the one-cycle forward, which
  takes a run of lookups from three cycles each to two. With walks of
  six cycles the head now sets the pace of a run of literals.
- A third walk unit for ``v + 2``, which pays only together with the
  head's two-cycle lookups.
- Balance the interleave at the source or deepen the dispatcher's
  pool, because the slower engine still waits for input bytes in 4.7%
  of the window on seed 1 (step 25, not measured since).
- Time the chain SRAM output paths of step 28 and the chain SRAM inputs,
  driven without a register, in placement at SS, together with the new
  head, walk and dispatcher logic.

None of these changes the tokens.

Lookups ahead of the visits (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port bound (``doc/throughput.rst``, Bound from the SRAM ports) left
room above 0.4, so we built one step of another kind (steps 29 and 30,
``b825963``). Every position with three bytes left was inserted into the
head table in order, whatever the decisions, so that lookups no longer
waited for a visit. The head scanned the tile on its own, alternated
reads and write-backs on its port with a forward from the write-back
register, and left its results in a ring of 32 positions in the lazy
stage, whose decision dropped the results that an emitted match covered.
The insertion rule still depends on the data alone (design review S5),
and the model and ``tests/cases`` changed with it.

.. list-table::
   :header-rows: 1

   * - figure
     - steps 1 to 28 (``423d04e``)
     - step 30, ring of 8
     - step 30, ring of 32 (``b825963``)
   * - workload, seed 1 (byte a cycle)
     - 0.3128
     - 0.3329
     - 0.3543
   * - workload, mean of eight seeds
     - 0.3058
     - 0.3319
     - 0.3506
   * - workload tiles alone, unit bench
     - 0.330
     - 0.354
     - 0.388

On the new tiles the RTL of ``423d04e`` reads 0.3041 on seed 1 and
0.3044 over eight seeds, so on the same data the step gained 16.5% and
15.2%. The model's compressed size of the 11 workload tiles fell from
53,052 to 52,716 bytes at candidate limit 2 and nice length 32, and from
51,872 to 51,068 at 4 and 258. The ten testbench runs, the round trip of
every case tile, the unit benches, coverage (99.1% of lines, 97.7% of
branches) and mutants (28 of 30 and 18 of 20) passed on ``b825963``, and
setup at SS after detailed placement read -42.3 ps. The whole synthesis
counted 140,871 cells.

The third review (``doc/design_review.rst``) found that a result now
waits in the ring, so the first candidate compare of a position comes 7
to 128 cycles after its head-table lookup (67.9 on average on the
workload tiles), where the requirements set five cycles. The step also
puts two head accesses on every byte, which holds any schedule of that
head to 0.5001 byte a cycle and closes the 0.5 of 16-byte compares. We
did not keep it. The decisions of step 30 were held by the two walk
units (3.55 cycles for each kept literal) and by the head catching up
after long matches, so even a third walk unit would have met the head's
bound soon after 0.4.

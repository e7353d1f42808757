Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults below, each with its failing case. Every finding was
fixed in the plan before the RTL was written. The last column names the
test or run that covers it: bench runs are the ``+test=`` entries of
``design.json``, and flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With one input stream fed at one engine's pace, a 64 KB tile takes
       at least 65,536 cycles to enter, so in a 40,000-cycle run engine 1
       gets no bytes and the lower engine's rate is 0.
     - Up to two open tiles interleaved by ``in_tag``, a pool of 12 beats
       that both engines share (a share of 8 each, so four are kept for
       each engine), and ``in_ready`` that depends on the presented beat's
       engine.
     - Bench ``workload`` (two interleaved tiles, both engines' rates) and
       ``fifo_full`` (one engine's share full while the other takes beats).
   * - R2
     - high
     - The lazy decision at q waits for all of q's candidates (about cycle
       12 after lookup) before the next lookup can start, which alone
       holds an engine near 0.40 byte a cycle.
     - The walk for p+1 stops at the first candidate longer than the
       pending match, and the lookups of p+1 (and of the position after a
       match) start before the decision resolves. Decision latency is in
       the throughput model.
     - ``model/throughput.py`` before the RTL, and the bench's
       ``engine_bytes_per_cycle`` in ``workload``.
   * - R3
     - medium
     - A candidate at c = 1001 needs words 125, 126 and 127, so the first
       16-byte compare covers only 15 bytes (9 when c mod 8 = 7).
     - The first compare covers up to the end of the second word read,
       later compares are aligned, and the model counts the extra compare.
     - Bench ``matches`` (matches at every c mod 8) bit-exact against the
       model, and the engine's unit bench.
   * - R4
     - medium
     - The token buffer and the count file are shared by an engine and the
       back end, and about 200 of 1,366 back-end reads a block collide at
       2:1. Clearing a count half uses the engine's write port.
     - Engine priority behind short token and increment FIFOs, back-end
       reads in free cycles, clearing in idle write slots, lost cycles in
       the model.
     - Bench ``workload`` (output bit-exact, so no token or count is lost)
       and the token writer's unit bench with random request timing.
   * - R5
     - high
     - Dense 2:1 data closes a block every 2,560 cycles with both engines
       at 0.5 byte a cycle, against a back end budgeted at 3,000 cycles a
       block, and 4 KB tiles add a short block each at full fixed cost.
     - Back end at most 2,000 cycles a full block and 800 fixed; distance
       codes in registers.
     - ``model/throughput.py`` (back-end estimate) and bench ``workload``
       with 4 KB and dense tiles.
   * - R6
     - medium
     - At 0.5 positions a byte an engine has 4 cycles a position, against
       up to 4 compares plus window writes.
     - Candidate limit and nice length set from the model, and the
       workload defined (4 to 16 KB tiles, ratio 1.8 to 2.2).
     - ``doc/throughput.rst`` and bench ``workload``.
   * - R7
     - medium
     - The plan's own storage is about 12,000 flip-flops against 9,000
       stated, so the 216 x 238 um die was undersized.
     - Estimate raised to about 14,000 flip-flops and the die set from the
       first synthesis.
     - First synthesis in ``runs/``, and the floorplan derived from it.
   * - R8
     - high
     - A core reset with an AXI read response pending: ``ctl_clk`` stops,
       ``rvalid`` stays 1 through reset, and at release the master
       completes a handshake on a stale response; a tile accepted early
       samples unreset configuration.
     - Every port valid and ready forced low by its domain's
       synchronizer output, the divider through reset specified, the
       control reset released after two control edges, and ``in_ready``
       low until both domains are out of reset. The synchronizers first
       asserted asynchronously; S4 below made the assertion synchronous.
     - Bench ``reset`` (reset in mid-tile and mid-transaction, no
       handshake in reset, an access in the first cycle after), and the
       four-state check ``scripts/xcheck``.
   * - R9
     - medium
     - Counters on ``ctl_clk`` miss a one-cycle ``core_clk`` event at an
       odd core edge, so a 1,000-cycle stall reads 500.
     - Counters count in ``core_clk`` and are read over the synchronous
       core-to-control path.
     - Bench ``regs`` compares every counter with its own count of events.
   * - R10
     - high
     - A 65,533-byte tile: the last 5 bytes are never written to the
       window, and stale bytes extend a distance-1 match from 3 to 7
       bytes, so the tile decodes wrongly and is not flagged raw.
     - The partial last word is written at ``in_last``, and every compare
       is masked to the bytes left in the tile.
     - Bench ``directed`` (every last-beat length, stale window contents)
       and ``big`` (a 65,533-byte tile), bit-exact and round-tripped by the
       model's decoder.

The review also worked these through and found them sound: the head
table's read and write-back alternation with its one-cycle forward; the
token, count, chain and code-table formats and sizes; the width of
``out_len``; macro widths and stacks against the die height; pin counts on
the west, north and south edges; port budgets at 800 MHz; the return
bus's stage-to-stage path at 1 GHz over the macros; the five-cycle first
compare; and the macro power of 51 mW.

Second review
-------------

A later review of the plan and the requirements, made by reading and
without running anything, reported five more cases. Each held for the
plan as written. We checked each against the design as built and added
the test or rule that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - id
     - failing case
     - outcome
     - covered by
   * - S1
     - Lanes that take short codes for many rounds hold their words open
       while the other lanes fill the packer's reorder buffer, so the
       packer stops and both engines hang.
     - Already handled. The reorder buffer holds 128 words, and a tile
       that would need more is cut and sent raw with a defined length
       (back-end notes, Raw tiles). The model applies the same
       rule.
     - The back end's unit bench with a tile whose lanes 0 to 15 take
       1-bit codes and 16 to 31 about 9 bits, which overflows. No tile of
       the top-level bench overflows, because the engine's tokens from
       real data did not skew the lanes enough in the tiles we tried.
   * - S2
     - A reset in mid-tile loses the dispatcher's tags, so a source that
       carries on sends the rest of the tile as a new one, which arrives
       as a normal tile of the wrong content.
     - Already handled in the specification, now stated for the source,
       the consumer and the master: a reset drops every tile and
       transaction that is not complete, and each is started again from
       its first beat.
     - Bench ``reset`` (three resets in mid-tile and mid-transaction,
       every tile sent again from its first beat and checked bit-exact).
   * - S3
     - A tag reused after ``in_last`` but before its ``out_last`` can put
       two tiles under one ``out_tag`` at the output.
     - Rule added to the specification: a tag is in use until its
       ``out_last`` beat. The design does not detect a reuse.
     - The bench's tag monitor on every first beat, seen to fail by
       ``tb/probe_tag_reuse.sh``.
   * - S4
     - An asynchronously asserted reset drops ``in_ready``, ``out_valid``
       and the AXI4-Lite handshakes between clock edges, inside the
       neighbors' setup windows.
     - Fixed. Both synchronizers now assert synchronously, the
       handshakes drop just after a clock edge, the divider stops only
       once the control synchronizer has taken the reset, and the minimum
       pulse is 8 core cycles.
     - Bench ``reset`` and every run's power-up reset (handshakes by
       edge through assertion and release), and ``scripts/xcheck``.
   * - S5
     - Head-table write-backs issued ahead of the lazy decision insert
       positions that the policy would skip, so the stream depends on
       stalls.
     - Already handled for the stream. Insertion depends on the data
       alone and every step waits for its data, so the tokens do not
       depend on timing. The cost is the engine rate (0.2459 byte a
       cycle on the workload against 0.4 at commit ``6e83b95``), which
       stays open with the next steps of the engine notes.
     - Bench runs with random input gaps and output stalls, bit-exact
       against the model, and ``FIGURE engine_bytes_per_cycle``.

Third review
------------

The lookups ahead of the visits (steps 29 and 30) changed the engine's
architecture, so they were reviewed again against the requirements, the
plan, the specification and the engine notes. The review read the head,
the lazy stage, the walk and the chain, and ran the engine's unit bench
on ``b825963`` with a copy of it under ``build/``. The copy compares
every head result with the first candidate that the model gives for its
position, checks that each walk start and decision finds the ring slot
of its own position, counts the head port's accesses, and can reset the
engine in mid-tile and offer the first beat again in the first cycle
after. It ran the directed, workload and sustained sets and a set of 137
tiles made for the review (pairs of positions in one head word, tiles of
1 to 23 bytes, tiles that end in a match of 31 to 300 bytes, literal runs
that fill the ring, pending matches of 29 to 35 bytes), on three seeds
with input gaps and release delays and once without. Every token was
bit-exact and every head result was the model's. The faults below lie
in the documents and in two requirements that the step no longer meets.
Because of T2 the step was not kept: the design keeps the visits of
steps 1 to 28, and the step stands in the history at ``b825963``
(``doc/engine.rst``, Lookups ahead of the visits, not kept). The tests
marked new in the table were not written for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - medium
     - The interface notes (Engines and back end, head-table lookup of a
       bucket written by the previous lookup) still say that a read is
       issued only after the previous write-back, that lookups start
       every three cycles and that no forward is needed. The read of
       ``x + 1`` now comes before the write-back of ``x`` and takes the
       word from the write-back register when both lie in one word. The
       bench copy counted 351 such forwards on the workload tiles and
       36,297 on the directed set, so a testbench written from the
       interface notes expects other cycles.
     - Rewrite the row from the engine notes (Head table under
       Pipeline): two reads, then two write-backs, the second read
       forwarded from the first write-back in the same word, and
       insertion in increasing order.
     - Unit bench ``directed`` (runs of one byte put both positions of a
       pair in one lane). New: the unit bench compares every head result
       with the model's first candidate of that position, visited or
       not.
   * - T2
     - medium
     - The requirements ask for the first candidate compare to complete
       within five cycles of its head-table lookup. A result now waits in
       the ring, so its walk starts three cycles after the lookup at the
       earliest and its first count is used four cycles later. On the
       workload tiles without gaps, 1,008 of 66,944 walks had their first
       count 7 cycles after the lookup, and the mean was 67.9 and the
       largest 128. No document states the change.
     - None in the RTL, because a visit no longer waits for its own
       lookup and the start compare counts in the fourth cycle after the
       walk start. The specification must state the rule as built, from
       the walk start that reads the ring, and say where it departs from
       the requirement.
     - New: an assertion in ``moco_engine_walk`` that a start compare
       issued in its walk's start cycle returns its count four cycles
       later.
   * - T3
     - low
     - At 16-byte compares the requirement is 0.5 byte a cycle. The head
       port makes 1.9996 accesses a byte on the workload tiles, so no
       schedule of this head passes 0.5001, or 0.506
       (``scripts/port_bound.py``) with the reads of words whose valid
       flag is clear left out. With ``COMPARE_BYTES``
       set to 16 in a copy of ``moco_pkg`` the workload tiles alone ran
       at 0.400. The specification still offers the 16-byte width.
     - The specification should state that the insertion rule fixes the
       compare width at 8 bytes and the floor at 0.4. The RTL needs no
       change, since it is built with 8-byte compares.
     - New: the unit bench's ``workload`` set with ``COMPARE_BYTES`` at
       16, which prints the rate (0.400 on ``b825963``).
   * - T4
     - low
     - The timing rules of the throughput estimate still say that
       lookups run at most two positions past the last decided visit and
       that a lazy check discards a lookup. ``model/throughput.py`` now
       looks up 8 positions ahead by default, the RTL up to 31, and
       nothing is discarded.
     - Rewrite the decisions row for the new rule, with the lookahead
       of 8 positions that the estimate uses.
     - ``python3 model/throughput.py``, which prints its lookahead.

These cases held. The runs above exercised each of them, and the
reasons come from the RTL:

- The head port never takes a read and a write-back in one cycle,
  because a read waits while a write-back is due. Back-to-back lookups
  into one word, two positions in one lane, and a third lookup after
  both write-backs all gave the model's candidate.
- A chain read waits for a pair write in its cycle. A walk reads the
  link of ``c`` at least two cycles after the head wrote it, and the
  chain word of ``c`` is written again only by ``c + 4096``, while the
  head runs at most 31 positions past the visit. Row writes and compares
  never share the window banks.
- The last two positions of a tile give a result without an SRAM access.
  A tile ended in a match with lookups still in flight 48 times in the
  review's set, and the next tile followed without a gap.
- The full ring held the head for 58,705 cycles on the workload tiles.
  A decision stepped past positions whose results had not yet reached
  the ring 365 times there, and those results, when they came, only
  brought the count back.
- Engine resets of 1 and 8 cycles at a forward, with the ring full, at a
  write-back, with a lookahead read in flight and in ``DRAIN`` with
  lookups in flight, each followed by a beat in the first cycle after,
  gave bit-exact tokens for the tiles sent again. The change adds no
  state to the control or fabric domains. Bench ``reset`` passed.
- The tokens stayed bit-exact under every input gap, release delay and
  seed, so rule S5 holds.

The head table's budget under the new rule, from the unit bench's
workload tiles without gaps on ``b825963``, is 104,962 reads and 104,962
write-backs for 104,984 bytes, which is 1.9996 accesses a byte. The port
therefore allows 0.5001 byte a cycle, 1.25 times the 0.4 floor, and at
the floor it must be busy in 80.0% of the cycles. At the measured 0.388
it was busy for 209,924 of 270,365 cycles (77.6%), held by the full
ring for 58,705 and idle for the other 1,736. At 0.4 an engine has 2.5
cycles a byte, of which the head needs 2.0, so the cycles in which the
head makes no access must fall from 0.576 a byte in this run (0.559 of
them held by the full ring) to below 0.500.

Found in our own runs
---------------------

Cases that the reviews did not raise and that our own runs showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - id
     - failing case
     - outcome
     - covered by
   * - F1
     - At power-up the control synchronizer can start with its output
       set and its first stage clear while the core synchronizer holds
       the reset. The divider stopped at once and froze the first stage,
       so the control registers saw the reset at one control edge only
       and the AXI4-Lite readies rose two control edges early.
     - Fixed. The control reset now shifts the synchronized core reset
       through two flops on ``ctl_clk``, both timed, and the divider
       stops only when both hold the reset. The reset timeline moved
       (C2 at A5 or A6).
     - ``tb/power_up.sh`` (all ones and 60 random starts of the
       ``directed`` and ``reset`` runs), and the gate-level runs of
       sign-off's ``gatesim`` from random starts, where it was first
       seen as a bench miss.
   * - F2
     - ``in_ready`` depends on ``in_tag`` through a tag compare, and the
       port path has 212 ps between the input and output budgets. After
       the clock tree of run 007 it missed by 233 ps at SS in the flow,
       and sign-off read -123 ps at SS on the routed views.
     - Fixed in the RTL, not yet routed. The port path first came down
       through pins beside the dispatcher, port buffers and a select of
       registered ready values (``5ce16e4``), to -78.1 ps at run 010's
       global route. On that database every cell of the path was already
       SLVT, and the compare and select alone took about 190 ps of the
       212 ps. The port now takes beats into a two-beat input register
       and ``in_ready`` comes from a flip-flop (``b9adc3f``). A source
       now sees up to two beats taken ahead of a beat that waits, and the
       order of the stream is unchanged, since a presented beat could
       never be withdrawn. ``scripts/in_ready_cone.sh``
       shows that only flip-flops drive ``in_ready``.
     - Runs 007, 009 and 010 (``runs/007_clock_balance.rst``,
       ``runs/009_port_buffers_and_pins.rst``,
       ``runs/010_engine_rate_and_ready_select.rst``).
   * - F3
     - Hold before repair read -116 to -146 ps at SS after the tree, and
       the hold repair put in 15,000 to 28,000 buffers, four in five of
       them on scan inputs fed straight from the chain's previous
       flip-flop. The tree builder gave the registers on the port's own
       net a tree beside the gated tree, joined only at the port, so hold
       checks between them got no reconvergence credit. A 10 ps hold
       margin at FF took run 019 to 202,092 instances and its global
       route overflowed in the packer.
     - Partly fixed. The register tree now hangs on the gated tree at
       its arrival (``9a29e48``), which took the failing endpoints at SS
       from 10,851 to 9,199, and hold at FF is repaired at 0 ps. The
       register tree stays deeper than the gated branches, and stitching
       the chains again after the tree was not tried.
     - Runs 019 and 020 (``runs/019_fixed_outline_and_tree_roots.rst``).
   * - F4
     - Hold after routing. Run 022's hold stages met hold at SS (+9.0 ps)
       and read -0.4 ps at FF on the placement estimate, and sign-off
       read -61.6, -54.2 and -49.5 ps at SS, TT and FF on the routed
       views, the worst paths ending on scan inputs. Releasing
       ``scan_en`` in the hold stage changed nothing (the same -176,279.7
       ps of total negative slack before the repair), since OpenSTA
       times the SI checks with the enable at 0, so the loss comes from
       routing and extraction.
     - Open. The ECO now repairs hold on the flow's own extraction of the
       routed database, and ``make signoff`` includes it. On run 023 it
       put in 5,349 hold buffers and read -4.4, -18.0 and -24.6 ps on 1,
       1 and 3 endpoints before its routing, and cost setup 25 ps. Routed
       from its own guides (run 024), the flow's extraction of ``7_eco``
       reads -1.5, +1.3 and -10.6 ps at SS, TT and FF (9, 0 and 118
       endpoints), the worst at FF on an SRAM's write data.
     - Runs 022, 023 and 024 (``runs/022_release_candidate.rst``,
       ``runs/023_slew_margin_and_eco_extraction.rst``,
       ``runs/024_eco_route_from_guides.rst``).
   * - F5
     - Slew after routing. The flow repairs slew against Liberty's 320 ps
       on estimates, and run 022's routed views had 188 pins over at SS,
       the worst a clock gate's test enable at 517.6 ps, on a net that
       is constant under case analysis and that the global-route repair
       therefore skipped.
     - Partly fixed. Global route repairs against 300 ps with
       ``scan_en`` and ``test_mode`` released (``2e9c043``). Sign-off's
       functional SS report on run 023 reads 68 pins over, worst 379.6 ps
       on a data pin; global-route setup ended 29 ps worse than run
       022's, not traced. After the ECO (run 024) the flow's extraction
       reads 27 pins, the worst the inputs of the ECO's own hold buffers
       on the window SRAMs' nets (335.7 ps).
     - Run 023 (``runs/023_slew_margin_and_eco_extraction.rst``).
   * - F6
     - Clock slew at the packer slots. Each slot's 32 flops sit behind a
       clock gate and a two-level H-tree of four leaves. On run 023's
       routed wires, extracted by the flow, 50 slot clock pins read 60 to
       74.3 ps of slew at TT, over sign-off's 60 ps, where the leaves
       held 8 to 12 sinks over up to 15 x 48 um.
     - Open. The tree builder now clusters at most 10 sinks within 20 um
       (``276afef``), but the slot trees stop at its 15-sink leaf limit
       and keep four leaves. On run 025 their sinks were placed closer
       (slot 87 of tile 1: average sink wire 35.1 um against 42.1), and
       the routed slew is not yet measured.
     - Runs 023 and 025 (``runs/025_merged_registers_margins_and_tree_leaves.rst``).

Mutants
-------

The sign-off mutation check of ``97e5cdb`` left seven survivors. We
applied each mutation by hand to a copy of the RTL under ``build/`` and
ran the bench on it, on the named instance only where the tool named
one. Where the tool's text allows more than one reading we built each.
The readings that clear bit 9 of every next-code increment, or drop the
whole reset of an engine input stage, fail most existing runs, so the
survivors must be the narrower readings in the table. For survivor 90
we inverted the condition for one item symbol at a time. Symbols 0 to
10 and 16 to 18 fail the ``directed`` run, and symbols 11 to 15 passed
every run before the ``config_c`` case was added. Survivor 97 is the
one described in ``runs/005_fanout_and_repair.rst``, drawn again. The
check of ``3b8865d``, with the input register, left survivors 6, 100,
102 and 108, each already in the table. The check of ``eee6e02``, after
the throughput steps, left survivors 9, 91, 100 and 102. Its survivor 9
is the earlier 6, and 91 is new.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - survivor
     - mutation
     - test that kills it, or why none can
   * - 2
     - engine 1, the lazy stage takes every chain response as the answer
       to its link fetch (``chain_rsp_tag[3]`` stuck at 1)
     - Case ``config_c`` in run ``config_b`` fails on engine 1. With more
       than two candidates a walk reads later links, and one that returns
       after a fetch overwrites the fetched link of the waiting candidate.
       With two candidates a walk reads only the first link, which is the
       fetched value itself, so no earlier case could see it.
   * - 9 (6 in earlier draws)
     - engine 0, ``pair_open`` set instead of cleared at reset and tile
       start
     - None. A walk uses only the links of inserted positions, and the
       first link write of the tile opens the pair in the real RTL too.
       Before that write the mutant can only flush the old pair into a
       word that the tile rewrites before it reads it, and delay a read
       by a cycle. A read for an empty candidate (position 4095) can come
       earlier and be answered from the old pair, but no walk uses that
       answer. If the first link falls in the old pair's word, the other
       lane keeps an old link instead of ``EMPTY`` until its own position
       is inserted, and no walk reads it before then.
   * - 90
     - the builder's item-length write condition inverted for one item
       symbol
     - Symbols 11 to 13 fail on tile 6 of ``config_c``, whose second
       block has literal/length codes of 1 to 13 bits. Symbols 14 and 15
       cannot be seen. With a leaf winning a tie, a 14-bit code needs
       symbol counts that add up to 1,596, and a block has at most 1,025
       (1,024 tokens and the end of block), so their length is always 0.
       A nonzero stray write to these entries comes only in
       ``DIST_WAIT``, before ``ITEM_LOAD`` clears them, or in the next
       block's literal assignment, which waits until the header has been
       sent.
   * - 91
     - engine 0, the head's ``second_hashable`` set to 1 where the second
       guess slot takes the position after a guess read
       (``hashable_next`` stuck at 1), or in every cycle but a load of
       the slot with the hashed slot taken
     - None. ``hashable_next`` is 0 only when the tile length is known
       and the position lies in the last two bytes or past the end. The
       mutant reads and writes the table for such a position, but a walk
       there has a limit of at most 2 bytes and takes only lengths above
       2, and a second walk past the end is aborted by the decision that
       ends the tile. A later lookup that finds the written-back position
       is again in the last two bytes or past the end. The chain entry
       that it writes also serves the position 4,096 bytes earlier, more
       than 3,808 bytes behind every running walk, and ``tile_start``
       clears the head's valid bits.
       Only the cycles change (with the second reading, the stall counts
       of ``bursts`` and ``config_b``). A third reading, in which the flag
       takes ``hashable_next`` in every cycle but a load of the slot with
       the hashed slot taken, clears the flag of a guess at the third
       byte from the end while it waits in the slot. Tile 69 of
       ``directed`` fails on it.
   * - 97
     - ``top_op_valid`` not cleared when the start op is taken in
       ``E_START``
     - None. The flag drives the packer only in ``E_START`` and ``E_END``,
       the state leaves ``E_START`` in the cycle the op is taken, and the
       flag is written again on the way into ``E_END``.
   * - 100
     - engine 1, walk unit 0, ``held`` stuck at 1 in ``link_load``
     - None. A link answer that finds the compare port busy is marked
       wanted and issued by ``load`` a cycle later with the same window,
       lookahead and limit. Only the cycle changes (``workload`` gives
       0.3077 instead of 0.3128 byte a cycle on ``eee6e02``), and the
       tokens do not depend on timing.
   * - 102
     - the table's ``start`` clears ``items_ready`` in every phase
     - None. ``header_start`` comes only from ``E_START``, after
       ``E_WAIT`` has seen ``table_done``, which rises when the table is
       back in ``IDLE``.
   * - 108
     - engine 1 input stage, ``beat_ready`` not reset
     - None, and the tool now classes it as equivalent. From A3 to E2 the
       dispatcher's queue and crossing register for the engine are reset,
       so no beat is offered, and from E3 on both versions compute
       ``beat_ready`` from the same reset count.
   * - 109
     - the canonical code increment leaves bit 7 of the 9-bit next code
       unchanged (bit 127 of ``next_code``)
     - Tile 7 of ``config_c``, whose first block has about 160 literal
       codes of 9 bits, so code 384 is handed out by an increment that
       carries into bit 7 and the mutant repeats code 256. No earlier
       tile had enough 9-bit codes to reach 384.

Every "none" above is our reasoning from the RTL and the specification,
not a proof. A floor on the ``workload`` rate would kill survivor 100,
but it would also fail on any later change that costs 1.6% of the engine
rate, so we did not add one.

With these cases, ``signoff run signoff/moco_cmp.toml --only mutants``
on ``1400ed3`` passed in 1,706 s (``build/signoff/mut_tb2``). Of the 52
mutants it ran, 46 were caught, 2 were classed as equivalent by the tool
(108 among them) and 4 survived: 6, 97, 100 and 102, each listed above
with the reason no test can see it. Survivors 2, 90 and 109 are caught
by run ``config_b``.

The same check on ``eee6e02`` passed with 29 of 30 mutants caught, and
17 of 20 in the control group with 2 proved equivalent. We applied
survivors 9, 91, 100 and 102 by hand to copies of that RTL, with the
engine-level ones in a renamed copy of the engine used by the named
engine only, and each passed all ten bench runs (``tb/run.sh``). For 91
we built three readings, and all three passed. The two in the table
change no tokens. The third now fails run ``directed`` on the two tiles
added at the end of that case (tile 69, output byte 283 of 556). Each of
these tiles ends in six unmatched bytes and a 3-byte match, and with the
bench's timing for seed 1 the head serves the lookup of that match from
its second guess slot, on engine 1 for tile 68 and on engine 0 for tile
69. A change of timing in the head can move that lookup out of the slot,
so the tiles must be checked again against the third reading after such
a change. They add about 5 µs of simulated time to the ``directed`` run
(108 to 113 µs), and on the real RTL every run still passes.

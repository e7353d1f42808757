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
     - Up to two open tiles interleaved by ``in_tag``, an input FIFO of
       four beats for each engine, and ``in_ready`` that depends on the
       presented beat's engine.
     - Bench ``workload`` (two interleaved tiles, both engines' rates) and
       ``fifo_full`` (one engine's FIFO full while the other takes beats).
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
       asynchronously asserted synchronizer output, the divider through
       reset specified, the control reset released after two control
       edges, and ``in_ready`` low until both domains are out of reset.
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

Runs 015 to 018: merged RTL, state encoding and buffers on clock nets
=====================================================================

These runs took the RTL changes after the freeze into the flow: the clock
gates and inverted storage that bring synthesis under the size limit
(``cceed45``), the engine throughput steps with the shared dispatcher
pool (``eee6e02``), and synthesis with the RTL's state encoding
(``5a1ef65``). Four threads each, from an empty build folder for run 016.

- Run 015 (``cceed45``, size changes alone) was stopped at the start of
  global route when the throughput changes were merged. It decided
  nothing beyond 134,190 synthesized cells.
- Run 016 (``eee6e02``) ran to the hold repair at FF.
- Run 017 held every clock net during the placement repair and was
  stopped after that stage.
- Run 018 (``df3ff24``) started from run 016's placement and removes the
  buffers on clock nets before the tree.

Synthesis and the comparison with the RTL
-----------------------------------------

Synthesis of ``eee6e02`` counts 138,117 cells without buffers and ties
(``scripts/cell_count.py``), 40,234 flip-flops and 559 clock gates,
against 176,487 for the frozen RTL and the 144,000 that sign-off allows.
Keeping the state encoding costs 718 cells over the 137,399 of the same
RTL without it.

Sign-off's ``rtl`` check alone on run 016's placed database
(``signoff run ... --only rtl``, 976 s) now passes its ports, outputs,
clocks, resets and macro inputs, and fails 423 of 40,402 registers, where
the frozen RTL with one-hot state machines failed 8,015 and 32 macro
inputs:

.. code-block:: text

   FAIL  rtl   5 of 6 items passed, 976 s
         fail registers: 423 of 40402 registers' next states differ from
         the RTL: u_dispatch.g_out[0].held[0], ...
         note: 17 registers of the RTL have no partner
         note: 59 registers of the final netlist have no partner

Of the 423, 358 are in the dispatcher and 65 have no partner. Our own
module-level comparisons traced both. The dispatcher's ``older`` words
never write bit 0; synthesis' early memory passes dropped that bit and
numbered the rest from 0, so each ``older`` flip-flop carries the name of
the bit below it, and the pool's valid bits and output beats, which read
them, differ too. Synthesis has mapped memories of up to 8,192 bits to
flip-flops before those passes since ``45bcdb7``, at 139,308 cells, and
the dispatcher then proves under its own names. The 65 read 17 RTL
registers without a partner: 15 that have no reset and only ever load
one value, which synthesis tied off, and two words of engine 0's limit
pipe that it merged. Those need an RTL change and stay open.

Buffers on clock nets
---------------------

Run 014's sign-off found hold at SS -113.4 ps into flip-flops behind
``split3884``, a buffer that the setup repair at detailed placement had
put on the Huffman builder's gated row clock (``runs/014_fitted_rc_and_tree_slew.rst``).
Run 016's repair did the same: one buffer to split loads in each of its
two passes, both on ``u_backend/u_huff_build/rows_clk``, and the tree
builder again reported trees of their own for ``net2949`` (930 sinks)
and ``net`` (1,859 sinks).

Run 017 held every net that reaches a clock pin (561 nets) during the
placement repair. The repair then made no move at all and ended at
-489.9 ps, where run 016's repair had reached -33.2 ps, so the change was
reverted. The cause of the stop was not traced.

Run 018 instead removes every buffer that drives a clock pin at the start
of the tree stage. Its first start passed instance objects to
``remove_buffers``, which found no name among them and removed all 14,004
buffers of the design (-12.95 ns setup after the tree), so the stage now
passes names and checks the count. The second start removed the two split
buffers, and the row clock got one tree of 3,718 sinks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 018
   * - setup at SS after detailed placement (ps, TNS ns)
     - -33.2, -4.3
     - same database
   * - setup at SS after the tree's repair (ps, TNS ns)
     - -16.5, -0.064
     - -12.0, -0.050
   * - hold at SS before its repair (ps, TNS ns)
     - -146.2, -258.5
     - -116.6, -134.0
   * - hold at SS after its repair (ps)
     - +9.3
     - +9.3
   * - hold at FF before its repair (ps)
     - -51.5
     - -35.1
   * - hold at FF after its repair (ps)
     - -0.6
     - -0.6
   * - instances after the hold repair at FF
     - 187,895
     - 186,212

Stage times of run 016 at four threads, from the logs' times: synthesis
about 5 min, floorplan 0.7, global placement 2.7, placement repair 3.5,
detailed placement 7.9, tree 3.3, setup repair 10.6, hold at SS 6.0,
hold at FF 11.2.

Run 018 reached global route with no overflow (M3 the fullest at
49.7%) and 1,972,007 um of wire. Setup at SS read -53.8 ps before the
repair and +2.9 ps after it (509 cells to SLVT, 5 buffers), with 186,312
instances at 60% utilization. Stage times at four threads, from the logs'
times: tree about 2.5 min, setup repair 6.6, hold at SS 3.6, hold at FF
2.9, global route and repair 27.0. Detailed route did not start, because the ECO routing probe
on run 014 held the memory that the router needs.

Not done
--------

- No run on this RTL has been routed or signed off.
- The 423 registers of the ``rtl`` check are not explained.
- Why holding the clock nets stopped the placement repair, and why the
  flow's hold timing after the tree did not show the split row clock in
  run 014, have not been traced.

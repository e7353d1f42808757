Run 008: Huffman builder and packer cuts, control reset behind the core synchronizer
====================================================================================

This run took commit ``77170c5`` (the RTL of ``a9c8cbd``) through
``make place`` with four threads, beside run 007. It has three RTL
changes against run 006:

- The Huffman builder's search no longer takes the decoded state or the
  hand-off. The result shifts in one bit a step, and each group of 16 rows
  has its own copy of the probe and the first-step flag, so no flip-flop
  drives all 286 rows. The builder's cycle count is unchanged.
- The packer reads a lane's residue and count one cycle ahead, with a
  bypass from the item written in that cycle, so the item's cycle holds
  only the merge and the write. Its cycle count is unchanged.
- The control reset shifts the synchronized core reset on control edges
  (``doc/design_review.rst``, F1), which adds no logic of note.

Synthesis gave 190,927 cells (44,192 um2), 2,286 fewer than run 006,
most of them in the packer.

.. list-table::
   :header-rows: 1

   * - step
     - run 006 WNS (ps)
     - run 008 WNS (ps)
     - run 008 TNS (ns)
     - run 008 instances
   * - fanout trees
     - -1,320
     - -927
     - -1,090
     - 196,760
   * - placement repair, two passes
     - -1,008
     - -781
     - -599
     - 199,273
   * - setup repair, 500 moves at most
     - -349
     - -214
     - -209
     - 199,284
   * - detailed placement
     - -372
     - -213
     - -208
     - 199,284

Setup repair stopped after a few moves because the worst endpoints form a
wall at about -210 ps in several units, none of them in the builder's
search or the packer's lane update any more:

.. code-block:: text

   u_engine0/u_lazy/queue_count[2]$_SDFF_PP0_/D            1189.49 1402.77 -213.28 (VIOLATED)
   u_backend/u_build/u_runs/item_symbol[3]$_DFFE_PP_/D     1187.77 1400.41 -212.64 (VIOLATED)
   u_engine0/u_lazy/queue_count[1]$_SDFF_PP0_/D            1183.94 1395.92 -211.97 (VIOLATED)
   u_engine0/u_lookahead/word_q[2]$_DFFE_PP_/D             1188.18 1399.96 -211.78 (VIOLATED)
   u_engine0/u_chain/forward_q$_DFF_P_/D                   1182.35 1393.59 -211.25 (VIOLATED)

The target is -62 ps at placement, so the run still misses it by 151 ps.
The next cuts are the engines' lazy queue count, the lookahead word and
the chain forward, and the back end's run-length symbol, each of which
repair could not move.
.. image:: place_08.png
   :width: 400

On the stitched placement, ``scripts/check_floorplan.py`` passed all ten
items (utilization 53.5%, chains of 6,331 or 6,332 and 576 flip-flops),
``signoff run --early`` passed its five groups (``build/signoff/early008``),
the scan shift simulation passed all eight chains in 407 s, and the SLVT
share was 0.00%.

Clock tree
----------

``make cts`` ran on this placement with four threads. The control clock's
gate moved up the core tree as in run 007 (control mean from 1,114.6 to
724.3 ps against a core mean of 694.7 ps at SS).

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
   * - tree, SDC read again (both corners)
     - -275.3
     - -286
     - -245.7 SS, -284.0 FF
     - 206,681
   * - setup repair, 300 moves and a threshold pass
     - -131.1
     - -67
     - -182.5 SS, -304.1 FF
     - 206,698
   * - hold repair at SS alone
     - -131.1
     - -67
     - +9.8 SS
     - 210,360
   * - hold repair at FF alone, stopped
     - not timed
     - not timed
     - -0.4 FF
     - not written

The hold repair at FF started at -38.1 ps, reached -0.4 ps after about
2,000 moves, and then kept inserting buffers for 870 moves with the
worst endpoint (``u_backend/u_build/issue_symbol[0]`` scan input) and TNS
both fixed at -0.408 ps, so it was stopped and no ``4_4_hold_fast.odb``
exists. With FF alone loaded, the stall is not the control clock's mixed
latency of run 007.

A first bound of 2,500 moves a session (``-max_iterations``, commit
``5bde10b``) stopped the slow session at -68.4 ps with 1,775 buffers,
where the unbounded one had met hold. The repair now runs in rounds of
1,000 moves and stops after a round with no gain in total hold slack
(commit ``dbdcfd4``, its stopping test corrected in ``bc3748f``).

With the rounds, the slow session met hold in three rounds (total
negative hold slack from -75,493 to -10,179 to 0 ps, worst +9.8 ps). The
fast session's first round was still running after 2,300 moves at
-0.74 ps (TNS -88.6 ps) when it was stopped to leave memory for run
007's sign-off, so ``-max_iterations 1000`` did not bound that round, and
the stall at FF is still open.

Function checks on this RTL
---------------------------

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on commit
``a9c8cbd`` passed every group (``build/signoff/fn008``, mutants in
1,888 s). Six mutants survived: 2, 5, 90, 99, 101 and 109, as described
in ``005_fanout_and_repair`` and ``006_backend_cuts``. None of them is in
the units that this run changed, and none has a better test yet.

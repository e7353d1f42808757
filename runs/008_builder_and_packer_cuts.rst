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

Function checks on this RTL
---------------------------

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on commit
``a9c8cbd`` passed every group (``build/signoff/fn008``, mutants in
1,888 s). Six mutants survived: 2, 5, 90, 99, 101 and 109, as described
in ``005_fanout_and_repair`` and ``006_backend_cuts``. None of them is in
the units that this run changed, and none has a better test yet.

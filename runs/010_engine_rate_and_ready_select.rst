Run 010: faster engines and the four-way ready select
=====================================================

This run took the RTL of commit ``6e83b95`` through ``make place`` and
``make cts`` with four threads, with the hold settings of ``2349aa8``. Against
run 009 it has two RTL changes:

- The engines' lookup and walk steps 11 to 20 of ``doc/engine.rst``,
  which raise the unit bench's sustained rate at 8-byte compares from
  0.279 to 0.357 byte a cycle and the top bench's workload figure from
  0.1947 to 0.2459. The chain SRAM is now addressed by the request in its
  own cycle.
- ``in_ready`` as the two tag compares selecting one of four ready values
  that come from registers (``doc/design_review.rst``, F2).

``signoff run --only lock,design,bench,coverage,mutants -j 3`` passed
every group on this RTL (``build/signoff/fn011``, mutants in 1,958 s).
Seven mutants survived (2, 6, 90, 100, 102, 108 and 109), drawn anew for
the changed RTL.

Synthesis gave 194,829 cells (44,580 um2), 237 more than run 009.

Placement
---------

.. list-table::
   :header-rows: 1

   * - step
     - run 009 WNS (ps)
     - run 010 WNS (ps)
     - run 010 TNS (ns)
     - run 010 instances
   * - fanout trees
     - -576
     - -593
     - -1,289
     - 202,265
   * - placement repair
     - -56.8
     - -45.9
     - -7.7
     - 204,241
   * - second repair on the legal placement
     - -56.1
     - -45.7
     - -7.5
     - 204,243
   * - detailed placement
     - -59.3
     - -48.8
     - -8.7
     - 204,243

The placement meets the target of -62 ps at SS by 13 ps. ``in_ready`` is
still the repairs' last endpoint (-45.7 ps against -56.1 ps in run 009).
The worst endpoints after legalization:

.. code-block:: text

   u_backend/u_packer/word_data[63]$_SDFFCE_PP0P_/D   1189.18 1237.94  -48.76 (VIOLATED)
   u_engine0/u_lazy/visit_left[16]$_DFFE_PN_/D        1189.26 1237.57  -48.31 (VIOLATED)
   u_engine0/u_lookahead/word_q[3]$_DFFE_PP_/D        1188.90 1236.78  -47.88 (VIOLATED)
   u_engine0/u_lookahead/base_slot[3]$_SDFFE_PP0P_/D  1179.81 1227.67  -47.86 (VIOLATED)
   u_engine1/u_lazy/visit_left[11]$_DFFE_PN_/D        1189.10 1236.87  -47.77 (VIOLATED)

Utilization was 48.1% at global placement and 56% after detailed
placement.

.. image:: place_10.png
   :width: 400

Clock tree
----------

``make cts`` ran on this placement. The control clock's gate moved up
the core tree (control mean from 1,046.2 to 715.2 ps against a core mean
of 681.0 ps at SS, no delay buffers).

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
   * - tree, SDC read again (both corners)
     - -265.1
     - -29.0
     - -224.7 SS, -282.4 FF
     - 211,548
   * - setup repair
     - -44.7
     - -0.17
     - -113.0 SS (alone)
     - 211,568
   * - hold repair at SS alone, 10 ps margin (2,480, 180 and 2 endpoints
       in three rounds)
     - -43.0
     - -0.17
     - +9.9 SS
     - 214,287
   * - hold repair at FF alone, no margin (2,546 and 39 endpoints in two
       rounds)
     - not timed at SS
     - not timed at SS
     - -0.1 FF (after legalization; no endpoint was left failing before
       it)
     - 216,749

Each hold session ended within about ten minutes. The
FF session's buffers are timed at SS by the global-route stage.

On the stitched placement, ``scripts/check_floorplan.py`` passed all ten
items (utilization 53.5%, chains of 6,328 or 6,329 and 576 flip-flops),
``signoff run --early`` passed its five groups (``build/signoff/early010``),
and the scan shift simulation passed all eight chains in 389 s.

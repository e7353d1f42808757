Run 004: reworked netlist to global placement
=============================================

After runs 001 to 003 the packer, the Huffman builder with the code-table
logic, and the engine's lookahead and dispatcher were reworked for area,
with the same outputs, and ``COMPARE_BYTES`` was set to 8. This run took
the RTL of commit ``b0ad3aa`` through ``make place`` in ``build/flow``,
synthesis with four threads and the later stages with eight.

Synthesis
---------

.. code-block:: text

   190938 4.41E+04 cells
   Chip area for top module '\moco_cmp': 44097.706600
    38704 1.13E+04   DFFHQNx1_ASAP7_75t_L
    18192 1.33E+03   BUFx2_ASAP7_75t_L
   Elapsed time: 30:46.88[h:]min:sec.

.. list-table::
   :header-rows: 1

   * - item
     - run 001
     - run 004
   * - cells after synthesis
     - 269,098
     - 190,938
   * - flip-flops
     - 41,282
     - 38,704
   * - standard cell area (um2)
     - 32,403
     - 25,494
   * - instances after buffer removal at the floorplan
     - 243,240 (run 003)
     - 171,470
   * - core (um)
     - 299.3 x 329.1 (run 003)
     - 279.2 x 307.0

Floorplan and global placement
------------------------------

.. code-block:: text

   [INFO RSZ-0026] Removed 19468 buffers.
   cells 24260 um2, macros 18604 um2, core 279.180 x 306.990 um at 50.0%
   scan: 38704 flops swapped, 4 kept plain
   [INFO GPL-0106] Timing-driven: worst slack -1.9173333e-08
   SLVT share 0.0% (cap 25%)

The placed-design check (``scripts/check_floorplan.py``) passed all ten
items on ``3_global_place.odb``: outline 1.100, utilization 53.3%, 13
macros in R0 or MY on the grid with halos, pins on their edges, eight
chains (six of 6,258 or 6,259 flip-flops on ``core_clk`` and two of 576 on
``fabric_clk``), and signals on M1 to M7.

Timing at global placement is not yet a measure of the logic. The worst
setup slack, -23,951 ps, is at the ``candidate`` flags of
``moco_huff_build``, whose search bit is an unbuffered OR and broadcast
over 286 rows, and ``scan_en`` (38,704 loads) and the builder's gated
row clock (3,718 loads) are still unbuffered. ``ctl_clk`` meets with
496 ps and ``fabric_clk`` with 44 ps, both before the clock trees.

The first early sign-off on this database failed ``sdc``: the scan ports,
now driven after stitching, had no budget in the configuration. A zero
functional budget failed as well, so the scan ports now have half of each
period in ``func`` (625 ps on ``core_clk``, 500 ps on ``fabric_clk``) and
4 ns in ``shift``, in ``constraints/func.sdc`` and the configuration. The
early run with that SDC on the same database passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 46 s
   PASS  exceptions   3 of 3 items passed, 422 s
   PASS  constrained  19 of 19 items passed, 424 s
   PASS  sdc          21 of 21 items passed, 427 s
   SIGNOFF PARTIAL moco_cmp (not signed off): 5 passed

The netlist itself was synthesized with the earlier SDC, whose only
difference is the functional delay of the scan ports.

Detailed placement
------------------

``make place`` started detailed placement at 03:15 with eight threads.
Its first ``repair_design`` printed the header of its progress table and
had reported no iteration after 20 minutes, with 173,343 nets to repair:

.. code-block:: text

   Design area 45997 um^2 54% utilization.
   instances 181962
           0 |     +0.0% |       0 |       0 |             0 |    173343

So this run has no detailed placement, no repaired timing and no worst
paths after repair. ``scan_en`` is held out of that repair, so the time
goes elsewhere, most likely to the other nets with thousands of loads
(the builder's gated row clock, and the synchronized resets). Finding
them, and buffering them by location before the repair, is the next
step. Also unchecked: congestion, hold with a clock tree, and every
stage after placement.

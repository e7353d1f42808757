Run 002: first floorplan
========================

We took the netlist of run 001 (commit ``e330074``, 269,098 cells) through
our own stages from floorplan to scan swap, ran the early sign-off on the
result, and started global placement. Each stage was run by hand with the
scripts of the working tree, three threads, into ``build/flow/run02``,
because the RTL moved on while Yosys ran and ``make`` would have
synthesized again first.

Floorplan
---------

The core follows from the synthesized area at 50% and a height over width
of 1.1. The macro columns keep their widths and the rest of the width goes
to the I/O strip and the three logic columns.

.. code-block:: text

   cells 32638 um2, macros 18604 um2, core 305.208 x 335.610 um at 50.0%
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 307.368 337.770 ) um
   columns: io 34.3, engine 47.6, back end 45.7 um
   [INFO TAP-0005] Inserted 5048 tapcells.
   pins: 428 west at 0.780 um, 576 bus bits at 0.174 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   scan: 41282 flops swapped, 4 kept plain

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - run 002
   * - standard cell area (um2)
     - 10,000
     - 32,638
   * - core (um)
     - 228 x 251
     - 305.2 x 335.6
   * - flip-flops swapped for scan
     - about 15,150
     - 41,282
   * - utilization after scan swap
     - 50%
     - 53.0%

The picture ``floorplan_01.png`` shows the macro columns, the halos and the
pins. The bus pins span x = 100 to 200 um as planned, which is now left of
the die's center.

Problems found
--------------

- ``check_setup`` stopped the floorplan stage on three unconstrained
  endpoints, the ``SE`` pins of the clock gates in ``moco_huff_build``.
  That module's ``test_mode`` input is not connected in ``moco_backend``,
  so the pins float. For this run only, the pins were tied to the
  ``test_mode`` port in the run's copy of the synthesized database. The
  RTL must connect them.
- The first early sign-off failed ``sdc`` on port delays that no
  ``[[timing.port]]`` entry covers: ``ctl_phase`` in functional mode and
  the functional ports in shift mode. Both now have entries in
  ``signoff/moco_cmp.toml``, and the second run passed.

.. code-block:: text

   PASS  placement    2 of 2 items passed, 58 s
   PASS  exceptions   3 of 3 items passed, 402 s
   PASS  constrained  19 of 19 items passed, 404 s
   PASS  sdc          21 of 21 items passed, 408 s
   SIGNOFF PARTIAL moco_cmp (not signed off): 5 passed

Global placement
----------------

With resizer changes kept (the placer's default), the first timing-driven
pass started rebuffering all 222,957 driver pins after its ``repair_design``
and had reported no progress after 25 minutes, so that attempt was stopped.
The placer now discards the buffering of its timing-driven passes. The
second attempt finished its virtual ``repair_design`` 15 minutes in
(2,013 buffers on 757 nets) and then printed nothing for another 18
minutes, so it was stopped as well, 33 minutes into the stage.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 295, overflow: 0.635, keep resizer changes at: 0, HPWL: 1954478276
   [INFO RSZ-0038] Inserted 2013 buffers in 757 nets.

Not checked: placement, stitching and detailed placement on this netlist,
and every timing figure. The scratch design of about 47,000 instances went
through all stages of the flow, including stitching and detailed placement.

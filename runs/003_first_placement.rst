Run 003: first placement
========================

We placed the netlist of run 001 again, from the synthesized database of
run 002 (269,098 cells). Synthesis buffers are now removed at the
floorplan, and global placement is timing driven at a cost that fits the
integration runs. All stages ran through ``make`` with four threads into
``build/place2/make``. The RTL changed while we worked, so the old
database was copied in and ``make`` was told to take it as up to date:

.. code-block:: text

   make FLOW_DIR=build/place2/make NUM_CORES=4 \
     -o $PWD/build/place2/make/orfs/results/asap7/moco_cmp/base/1_synth.odb place

Synthesis buffers
-----------------

The floorplan stage runs ``remove_buffers`` before the core is sized. It
removed every buffer in the netlist, ABC's 24,611 BUFx2 and 1,598 of
larger sizes. The 27,261 INVx1 stay, since ``remove_buffers`` leaves
inverters alone.

.. code-block:: text

   [INFO RSZ-0026] Removed 26209 buffers.
   buffers: 26209 removed, 242889 instances left
   cells 30680 um2, macros 18604 um2, core 299.322 x 329.130 um at 50.0%

.. list-table::
   :header-rows: 1

   * - item
     - run 002
     - run 003
   * - instances after synthesis and tie cells
     - 269,436
     - 243,240
   * - standard cell area at the floorplan (um2)
     - 32,638
     - 30,680
   * - core (um)
     - 305.2 x 335.6
     - 299.3 x 329.1
   * - movable area in global placement (um2)
     - 39,729
     - 37,669
   * - nets and pins in global placement
     - 270,925 and 992,633
     - 244,729 and 898,946

Global placement run time
-------------------------

Timestamps on every log line showed where the time goes. Loading, the
constraint checks and the initial placement take about 1.5 minutes, and
the Nesterov loop about 6 minutes for 466 iterations. Each timing-driven
event costs far more than that, because it runs a virtual
``repair_design`` on the whole netlist and then rebuffers every driver
one at a time with incremental timing (the part that kept run 002 silent
for 18 minutes). Stack samples of the running placer showed two
quadratic costs as well. ``repair_design`` looks up a net's driver once
for every load over its slew limit, and OpenSTA does the same for every
pin that is connected again. On ``scan_en`` (41,282 SE pins) and
``core_clk`` (38,929 unbuffered sinks) each costs minutes.

.. list-table::
   :header-rows: 1

   * - attempt (one event at 29% overflow)
     - event
     - outcome
   * - defaults, buffers removed
     - 9.5 min before the repair loop started
     - stopped 20 min into placement
   * - SE pins taken off ``scan_en``
     - 4.6 min before the loop, loop unfinished after 3.5 min
     - stopped
   * - also clock sinks at 30 ps, every net dont_touch
     - 1 min 50 s
     - placement finished, SE reconnection and timing took 8 more min
   * - SE reconnected by scan stitching (final)
     - 1 min 34 s
     - stage finished in 7 min 6 s

The settings we kept are in ``flow/scripts/place.tcl``:

- one reweighting point at 30% overflow
  (``-timing_driven_net_reweight_overflow {30}``), which leaves about a
  hundred iterations to act on the weights, and
  ``-keep_resize_below_overflow 0`` so that nothing of the event stays;
- every net set dont_touch during the placer, so that the event only
  times the placement as it stands, which skips the virtual repair and the
  rebuffering;
- the SE pins off ``scan_en`` during placement, put back by
  ``flow/scripts/scan_stitch.tcl`` in a session without timing;
- ``set_assigned_transition 30`` on every register clock pin until the
  tree is built (also in ``detail_place.tcl``);
- density 0.60 for a core at 50%, no cell padding and no routability mode.

.. code-block:: text

   02:26:19 [INFO GPL-0100] Timing-driven iteration 1/1, virtual: true.
   02:27:53 [INFO GPL-0106] Timing-driven: worst slack -1.1224544e-07
   02:28:32 [INFO GPL-1001] Global placement finished at iteration 466
   02:29:27 scan: 41282 enable pins back on scan_en
   02:29:30 scan: chain 7 on fabric_clk, 576 flops

The stage from ``2_floorplan.odb`` to ``3_1_global_place.odb`` took
7 min 6 s and scan stitching 14 s. With the floorplan stages (2 min 8 s),
the CI target ``place_global`` costs about 10 minutes after synthesis.

Timing at global placement
--------------------------

Without the virtual repair, the nets of more than 100 loads are timed
unbuffered, and they set the worst slack. The event's worst slack of
-112 ns therefore makes the weighting nearly flat. By the placer's
formula a net at -1 ns gets a weight of about 1.04, where the worst net
gets 5. The placement is timing driven in name only until the
high-fanout nets are buffered for the event.

.. code-block:: text

   == global placement
   worst slack max -112169.6
   worst slack min 12.7
   tns max -782185088.0
   Design area 52623 um^2 53% utilization.
   instances 254028
   SLVT share 0.0% (cap 25%)

SLVT share
----------

Synthesis maps to LVT only. In the placement stages, ``repair_design``
runs with every SLVT cell barred, and SLVT becomes available only to
``repair_timing``. That command has no limit of its own on the share, so
``check_slvt_share`` stops the stage when more than 25% of the
instances (taps and macros not counted) are SLVT.

Picture
-------

``place_03.png`` shows the placement density of the stitched global
placement (``3_global_place.odb``) at 0.6 um a pixel, since the detailed
stage did not finish. Standard cells are too small to draw at that scale.
The cells fill the logic columns evenly, with the SRAM columns, the code
table and the pins as in run 002.

Not finished or not checked
---------------------------

- Detailed placement was started on the stitched database and stopped
  after 13 minutes, with ``repair_design`` still in its repair loop. Its
  forward pass over the loads alone took 5 min 8 s, which we put down to
  the 41,282 loads of ``scan_en``, the only net of that size left once
  the clock sinks have an assigned transition. WNS, TNS, hold, utilization and the worst
  paths after repair are therefore missing, and ``make place`` was not
  seen to finish. ``scan_en`` should be buffered by location in scan
  stitching, outside a timing session, before the next attempt.
- The weighting problem above is open. Buffering only the nets of more
  than 100 loads in the event (437 nets) would make the slacks
  meaningful, at a cost that was not measured.
- The picture step of ``detail_place.tcl`` now draws the density map as
  well. It has not run inside that stage.
- The netlist is that of run 001, not the current RTL.
- Congestion was not checked, since routability mode is off and no
  global route was run.

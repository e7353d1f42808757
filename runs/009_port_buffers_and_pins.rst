Run 009: engine and back-end cuts, tile-input pins beside the dispatcher, port buffers
======================================================================================

This run took the RTL of ``3d4fccb`` (the engines' arrival tests
registered a cycle ahead, the back end's run-length queue) through
``make place`` and ``make cts`` with four threads. The flow changed three
times on the way, each from a report of the run before:

- ``df5db46``: the tile input's valid, ready, tag, last and byte count
  sit between the halves of ``in_data``. In run 008 they were at the south
  end of the group, 55 um from the dispatcher's tag compare, and
  ``in_tag`` to ``in_ready`` missed by 233 ps after the tree of run 007.
- ``583819a``: a short second setup repair on the legal placement.
- ``50f4a09``: a ``BUFx4`` at each switching port. Sign-off's
  ``electrical`` group found 27 ports of run 007 that meet logic with no
  buffer, and ``in_tag[3]`` drove seven loads straight from the pin.

Synthesis gave 194,592 cells (44,550 um2), 3,665 more than run 008, most
of them in the engines' arrival registers and byte counts.

Placement
---------

.. list-table::
   :header-rows: 1

   * - step
     - first pass (``df5db46``) WNS (ps)
     - final pass (``50f4a09``) WNS (ps)
     - final pass TNS (ns)
     - final pass instances
   * - port buffers (772 in, 781 out)
     - not run
     - -20,986
     - -154,601
     - 188,377
   * - fanout trees
     - -576
     - -576
     - -1,072
     - 201,916
   * - placement repair
     - -60.2
     - -56.8
     - -41.8
     - 203,784
   * - second repair on the legal placement
     - not run
     - -56.1
     - -40.1
     - 203,785
   * - detailed placement
     - -65.7
     - -59.3
     - -44.9
     - 203,785

The final pass meets the placement target of -62 ps at SS with scan flops,
clock gates, 5% OCV and 38 ps of uncertainty. Legalization costs 3 to
6 ps. The first pass ended at -65.7 ps, and a pass with the second repair
but no port buffers at -62.6 ps. The repairs stop on ``in_ready``, which
is their worst endpoint in every pass (-60.2, -59.9 and -56.1 ps). Its
path at the first pass:

.. code-block:: text

   in_tag[3] (in)                         559.8   fanout 7, 21.1 fF
   u_dispatch/_07190_/Y (XOR2x2)          608.9
   u_dispatch/_07192_/Y (AND4x1)          640.4
   u_dispatch/_07193_/Y (AND4x1)          676.4
   u_dispatch/_07317_/Y (AOI211x1)        692.5
   u_dispatch/_07318_/Y (OR3x2)           735.7
   u_dispatch/_10371_/Y (INVx5)           755.6
   in_ready (out)                         771.9   required 712.0, slack -59.9

The worst endpoints after detailed placement are spread over both
engines' lookahead and lazy stages and the packer:

.. code-block:: text

   u_engine1/u_lookahead/word_q[5]$_DFFE_PP_/D        1182.62 1241.92  -59.29 (VIOLATED)
   u_backend/u_packer/word_data[29]$_SDFFCE_PP0P_/D   1188.84 1248.13  -59.29 (VIOLATED)
   u_engine0/u_lazy/visit_left[15]$_DFFE_PN_/D        1189.27 1247.83  -58.56 (VIOLATED)
   u_engine1/u_lazy/expect_left[10]$_DFFE_PN_/D       1183.21 1241.73  -58.53 (VIOLATED)
   u_engine0/u_lookahead/base_slot[1]$_SDFFE_PP0P_/D  1187.76 1245.70  -57.94 (VIOLATED)

Utilization was 48.1% at global placement and 56% after detailed
placement.

.. image:: place_09.png
   :width: 400

Clock tree
----------

``make cts`` ran on the final placement. The control clock's gate moved
up the core tree as before (control mean from 1,054.8 to 718.1 ps against
a core mean of 683.2 ps at SS, no delay buffers).

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
   * - tree, SDC read again (both corners)
     - -264.7
     - -97.1
     - -229.5 SS, -279.8 FF
     - 211,128
   * - setup repair
     - -93.1
     - -2.0
     - -129.7 SS (alone)
     - 211,157
   * - hold repair at SS alone, two rounds at 10 ps
     - -93.0
     - -1.9
     - +9.1 SS
     - 214,436
   * - hold repair at FF alone, 3 ps margin, stopped
     - not timed
     - not timed
     - -75.3 FF before the repair
     - not written

Against run 008 the setup repair after the tree ended 38 ps better and
with a thirtieth of the negative slack. The SS session of the hold repair
ran with the settings of ``50f4a09`` (10 ps, one-pass rounds), the same as
those of ``97e5cdb`` at SS. The FF session had 4,062 endpoints below its
3 ps margin and had reached the 450th 17 minutes after it started, with
the worst endpoint at -24.2 ps, when it was stopped to leave the cores to
run 010. The margin at FF is now 0 (``2349aa8``).

Global route
------------

With the fast session stopped, the global-route stage was run by hand
from ``4_3_hold_slow.odb`` (``flow/scripts/global_route.tcl``, four
threads, 58 minutes) to judge routing and setup, and its database kept
under another name.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - TNS (ns)
     - overflow
   * - global route
     - -126.1
     - -6.5
     - 0 (2,212,476 um)
   * - repair and incremental route
     - -69.3
     - -0.28
     - no congestion reported

The repair's last endpoint is the port path, and the rest lie within
23 ps:

.. code-block:: text

   in_ready (output)                                      1321.95 1391.29  -69.34 (VIOLATED)
   u_engine1/u_lookahead/arrive_row[12]$_SDFFE_PP0P_/D    1809.86 1832.47  -22.60 (VIOLATED)
   u_engine0/u_lazy/queue_count[1]$_SDFF_PP0_/D           1759.13 1781.66  -22.53 (VIOLATED)
   u_engine1/g_walk[0].u_walk/done_distance[6]$_SDFFE_PP0P_/D  1774.63 1794.78  -20.15 (VIOLATED)
   u_engine0/u_lazy/queue_count[2]$_SDFF_PP0_/D           1764.19 1784.08  -19.89 (VIOLATED)

The stage times hold with both corners loaded, which reads the control
clock's latency from two corners, so its hold figures (-168 ps at SS,
-234 ps at FF) are not comparable with sign-off's and are left out of the
table. Run 009 is not routed further: run 010 carries the same flow with
the new ``in_ready`` select and the faster engines.

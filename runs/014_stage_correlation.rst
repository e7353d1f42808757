Run 014: stage timing against sign-off
======================================

Run 014 read -3.7 ps setup at SS after the repair at global route and
-47.5 ps in sign-off's timing group on its routed views
(``runs/014_fitted_rc_and_tree_slew.rst``). On sign-off's 500 worst setup
endpoints the global route's slack was 45.6 ps better than sign-off's at
the median and 57.9 ps at p95, so most of it is an offset. We traced the
worst paths through each stage to find the offset's source, and changed
the flow so that each repair aims at its stage's measured offset.

No stage was run again. Every figure below comes from run 014's stage
databases (``3_place``, ``4_4_hold_fast``, ``5_1_global_route``) and from
``build/signoff/timing014``, at SS in func mode.

Method
------

``scripts/stage_margins/trace.sh`` takes sign-off's worst setup paths,
times each one from its startpoint to its endpoint in a session per stage,
set up as the stage sets itself up, and in a sign-off session on the final
database with the SS parasitics. The sign-off session gives sign-off's
slack to 0.001 ps on all 500 paths. Each path is reported as timed,
without derates, and in the stages also with sign-off's slews set on its
input pins, and ``trace_summary.py`` splits the slack into parts
(``scripts/stage_margins/README.rst``, Path trace)::

   scripts/stage_margins/trace.sh /var/cache/moco_cmp/main_build/flow \
     /var/cache/moco_cmp/main_build/signoff/timing014 500 build/trace014_500
   python3 scripts/stage_margins/trace_summary.py summary build/trace014_500 20

The run took 7 min 50 s with two threads a session. At global route, 498
of the 500 traced pairs are also the endpoint's worst path, and the
medians of the slack less sign-off's are those of the stage margin check
(-5.7, 16.6 and 45.6 ps).

Components
----------

Mean over the 20 worst paths, as each part enters the slack (ps). The
cell delay of a stage is taken at sign-off's slews, and what the stage's
own slews change in cell delay and setup time is given apart. No path of
the 500 starts or ends at a port or an SRAM, so port delay and the SRAM
derate do not appear.

.. list-table::
   :header-rows: 1

   * - part
     - placement
     - after the tree
     - global route
     - sign-off
   * - launch clock latency
     - 0.0
     - -691.1
     - -693.0
     - -682.3
   * - capture clock latency
     - 0.0
     - 680.8
     - 692.8
     - 678.4
   * - cell delay
     - -1091.5
     - -1073.6
     - -1044.0
     - -1051.7
   * - cell delay from input slew
     - 21.4
     - 27.3
     - 12.2
     - 0.0
   * - wire delay
     - -65.6
     - -65.1
     - -77.0
     - -101.1
   * - setup time
     - -24.9
     - -21.9
     - -21.9
     - -22.5
   * - derates
     - -56.8
     - -124.1
     - -124.7
     - -125.7
   * - uncertainty
     - -38.0
     - -38.0
     - -38.0
     - -38.0
   * - CRPR
     - 0.0
     - 64.4
     - 65.5
     - 64.1
   * - slack
     - -5.4
     - 8.7
     - 21.9
     - -28.7

Stage less sign-off, mean over the paths (ps, positive where the stage is
optimistic). The columns add up to the slack row within 0.2 ps.

.. list-table::
   :header-rows: 1

   * - part
     - placement, 20
     - tree, 20
     - global route, 20
     - placement, 500
     - tree, 500
     - global route, 500
   * - launch clock latency
     - 682.3
     - -8.8
     - -10.7
     - 680.5
     - -14.8
     - -10.9
   * - capture clock latency
     - -678.4
     - 2.5
     - 14.4
     - -673.9
     - 3.8
     - 13.2
   * - cell delay
     - -39.9
     - -22.0
     - 7.7
     - -80.0
     - -46.9
     - 3.5
   * - cell delay from input slew
     - 21.4
     - 27.3
     - 12.2
     - 24.7
     - 29.9
     - 12.0
   * - wire delay
     - 35.5
     - 36.0
     - 24.1
     - 43.9
     - 44.1
     - 26.6
   * - setup time
     - -2.4
     - 0.6
     - 0.6
     - -1.1
     - 1.0
     - 0.3
   * - derates
     - 68.9
     - 1.5
     - 1.0
     - 67.2
     - 0.5
     - 0.9
   * - uncertainty
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - CRPR
     - -64.1
     - 0.3
     - 1.5
     - -65.3
     - 0.5
     - 1.5
   * - slack
     - 23.3
     - 37.4
     - 50.6
     - -4.0
     - 18.1
     - 47.0

At global route the wire delay, the slew that the wires leave at the
loads and the cell delay of the lighter loads make 42 of the 47 ps. The
clock adds 2.3 ps (the capture clock reads 13.2 ps late and the launch
clock 10.9 ps late against sign-off), CRPR and derates 2.4 ps, setup
time 0.3 ps and uncertainty nothing. At placement the ideal clock costs
8.5 ps (6.6 ps of skew, and 67.2 ps of derate that sign-off puts on the
clock paths against 65.3 ps of CRPR that it gives back). The placement
and tree stages read their cells 47 to 80 ps slower than sign-off, because
the later repairs size and swap those cells, and that hides wire and slew
estimates that are about 70 ps optimistic.

Where the offset comes from
---------------------------

We replaced parts of sign-off's parasitics with the global route's
estimate in a sign-off session and timed the 500 endpoints again
(``scripts/stage_margins/swap.sh``, 10 min). The estimate is written by
``estimate_parasitics -global_routing -spef_file``. A matched set keeps
the estimate's networks and either scales each net's capacitance to
sign-off's total, or raises the last resistor before each load until the
resistance from the driver equals sign-off's, or both.

.. list-table::
   :header-rows: 1

   * - parasitics in the sign-off session
     - p50 (ps)
     - p95 (ps)
   * - sign-off
     - 0.0
     - 0.0
   * - estimate on the data nets, sign-off on the clock nets
     - 53.4
     - 63.6
   * - estimate on every net
     - 55.4
     - 67.1
   * - sign-off on the data nets, estimate on the clock nets
     - 2.7
     - 6.2
   * - estimate on the data nets, capacitance matched
     - 16.5
     - 22.3
   * - estimate on the data nets, resistance to each load matched
     - 51.4
     - 62.1
   * - estimate on the data nets, both matched
     - 14.7
     - 20.0

So the offset lies in the capacitance of the data nets. The resistance
from the driver to each load is 17 to 19% low in the estimate (0.835 on
the 3,031 loads of the 500 paths' nets, 0.814 on the 898 of the 20) but is
worth 2 ps, and the clock nets 2.7 ps. The estimate reads 10 ps more optimistic in this session
than in the stage (55.4 against 45.6 ps at p50) because the SPEF writer
leaves out the capacitance on pin nodes (``report_net`` on
``u_backend/u_packer/_034752_``: 3.685 fF of wire in the stage, 3.196 fF
read back). The matched sets take their totals from the ``*D_NET``
lines, which hold it.

The layer table's capacitance per um is within 3% of OpenRCX's over the
block and 13% low on these nets (``spef_swap.py nets`` and ``density``,
on the nets that the traced paths drive):

.. list-table::
   :header-rows: 1

   * - routed signal nets of 1 um or more
     - count
     - OpenRCX C over the table's
     - coupling (fF/um)
     - OpenRCX R over the table's
   * - all
     - 106,954
     - 1.028
     - 0.1030
     - 0.997
   * - packer
     - 21,624
     - 1.097
     - 0.1119
     - 0.998
   * - on the 500 paths
     - 417
     - 1.139
     - 0.1216
     - 0.999
   * - on the 20 paths
     - 138
     - 1.133
     - 0.1209
     - 0.999

The critical paths run through the packer, the most densely routed part
of the block, where each wire sees more coupling than the block's average
that the table was fitted to. The global route's estimate gives these
nets 0.903 (20 paths) and 0.908 (500 paths) of sign-off's capacitance,
while over all 207,847 nets it gives 1.092, because short nets are
estimated from gcell centres. Its wire lengths are 12.8% longer than the
routed ones on the 939 nets of the 500 paths, so detours are not the
cause, and the table with the vias gives OpenRCX's resistance of these
nets within 0.1%. The loads seen by the drivers of the 500 paths
are 0.961 of sign-off's at global route and 0.866 after the tree.

A larger layer capacitance would centre the estimate. The global route
stage timed with the table's capacitance on M2 to M7 scaled
(``stage_slacks.tcl`` with a scaled copy of the build's
``layer_rc.tcl``):

.. list-table::
   :header-rows: 1

   * - capacitance on M2 to M7
     - p50 (ps)
     - p95 (ps)
     - worst at global route (ps)
   * - fitted table
     - 45.6
     - 57.9
     - -3.7
   * - fitted table x 1.028
     - 31.5
     - 43.2
     - -11.4
   * - fitted table x 1.10
     - -5.0
     - 7.2
     - -48.4

Ten percent more capacitance puts the global route within 5 ps of
sign-off, but the table would then be 10% off OpenRCX, against the 5% that
the layer RC target allows, and it would load every other net too, which
the estimate already reads 9% heavy. The 2.8% that OpenRCX reads over the
table on all signal nets, weighted by length, stays inside the target and
is worth 14 ps. It is not taken here, because it changes how
``scripts/layer_rc`` fits the table.

Fix
---

The per-layer table cannot see routing density, so the flow now takes the
offset where the repairs set their target. ``stage_margin`` in
``flow/scripts/common.tcl`` reads a stage's margin from
``flow/stage_margins.tsv``, and the setup repairs at detailed placement
(``detail_place.tcl``), after the tree (``cts_repair.tcl``) and at global
route (``global_route.tcl``) pass it to ``repair_timing -setup_margin``.
The table is an input of those stages' stamps. The stage fails if the
table lacks the stage, has no header, holds a line that is not two fields
or a margin that is not a number; each of these was seen to fail in a
session on a bad copy.

The margins are the medians of stage slack less sign-off slack on run
014, rounded up:

.. list-table::
   :header-rows: 1

   * - stage
     - old margin (ps)
     - over 20 ps with it
     - new margin (ps)
     - after the margin, p50 and p95 (ps)
     - over 20 ps with it
   * - placement
     - -62
     - 100%
     - 0
     - -5.7, 16.8
     - 3.6%
   * - after the tree
     - 0
     - 29.0%
     - 17
     - -0.4, 15.1
     - 4.0%
   * - global route
     - 0
     - 100%
     - 46
     - -0.4, 11.9
     - 1.2%

With these margins ``stage_margins.py check`` passes every stage on run
014's files. The -62 ps at placement came from the slack that the run
records held placement to, not from a comparison. As a repair target it
lets placement stop 62 ps short on the belief that sign-off reads better,
while run 014 shows sign-off 5.7 ps better at the median and 16.8 ps worse
at p95. It is now 0. A negative margin at placement would pass the check
down to -3.2 ps and buys nothing.

Not checked
-----------

- The margins are checked on the same run that gave them. A run built
  with the margin-aimed repairs and signed off must show whether the
  offsets hold once the repairs work on them.
- No stage was run with the change, so the cells, area and SLVT share
  that 17 and 46 ps more repair cost are not known.
- 584 of the 4,197 clock nets, the gated clocks of the Huffman builder
  and the code table, were not read from the estimate's SPEF, whose
  writer escapes the / in their names (STA-1650). They kept sign-off's
  parasitics in the clock swap.
- The 14.7 ps left with capacitance and resistance matched were not
  split further. They lie in where the capacitance sits along each net.
- Hold, the shift mode and the other corners were not traced.

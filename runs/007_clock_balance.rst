Run 007: control clock balanced, hold one corner at a time, global route
=======================================================================

This run took the RTL of commit ``6f306f2`` (the RTL of run 006, unchanged
up to ``c1b9c6d``) through the flow of commit ``676c6c0`` from a clean
build folder. Synthesis ran with four threads and the later stages with
eight. Synthesis and placement repeated run 006 exactly: 193,213 cells,
200,352 instances and a worst slack of -371.7 ps after detailed placement.

Control clock
-------------

In run 006 the tree builder hung the divider's gate on a delay chain at a
core leaf, so the control registers were clocked a whole control tree
after the core registers. The tree stage now reads the arrivals at SS
alone, moves the gate's clock pin up the core tree to the first branch
that is no later than the core mean less the control tree's own delay, and
would add delay buffers if the control mean were then early.

.. code-block:: text

   cts: mean arrival core 678.0, control 1076.1, control gate 953.1
   cts: control gate moved to u_clk_div/u_gate/delaynet_16_core_clk
   cts: mean arrival core 677.2, control 720.3, control gate 589.4
   cts: 0 delay buffers before the control gate

The control registers now arrive 43 ps after the core mean at SS, against
398 ps before. The core tree itself spreads from 549 to 787 ps at SS, the
latest being SRAM clock pins on register leaves, and the fabric tree from
243 to 292 ps.

Hold with both corners loaded
-----------------------------

The first hold repair, with SS and FF loaded in one session as in run 006,
found 8,214 failing endpoints. Its worst endpoint stayed at -248.8 ps
(``u_regs/axi_rdata[29]`` scan input) for 6,600 moves, and from move 5,400
on it inserted about one buffer a move with no change in TNS (-19.4 ns),
so it was stopped. The path report showed the cause. At FF the capture
clock of a control register carried SS delays up to the divider's gate:

.. code-block:: text

   Corner: FF   (launch, core_clk)       (capture, ctl_clk)
   12.4   12.4 ^ core_clk (in)           26.0   26.0 ^ core_clk (in)
   13.2   25.5 ^ wire2692/Y              28.9   54.9 ^ wire2692/Y
   ...
                                         67.9  622.3 ^ u_clk_div/u_gate/u_icg/GCLK
   -275.9   slack (VIOLATED)

OpenSTA takes a generated clock's source latency from the slow corner for
late arrivals and from the fast corner for early ones when both are
loaded, so every path into a control register read up to 280 ps worse at
FF than with FF alone. Hold is now repaired one corner a session
(``flow/scripts/hold.tcl``), as sign-off times it, and setup repair keeps
both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - instances
     - time
   * - tree, SDC read again (both corners)
     - -423.7
     - -214.6
     - -275.9
     - 207,561
     - 9 min
   * - setup repair, 300 moves and a threshold pass
     - -257.3
     - -150.3
     - -288.7
     - 207,596
     - 11 min
   * - hold repair at SS alone (2,493 endpoints)
     - -257.2
     - +9.4
     - not timed
     - 210,309
     - 5 min
   * - hold repair at FF alone (6,259 endpoints)
     - not timed
     - not timed
     - +9.8
     - 216,408
     - 18 min

Most hold misses are scan inputs of neighbours in a chain that sit on
differently gated branches of the core tree. The FF session also showed
``in_ready`` missing setup at FF by 47 ps. At SS, with SS alone, the port
path from ``in_tag`` to ``in_ready`` misses by 233 ps: its 212 ps budget
holds a tag compare, five gates and an ``INVx1`` that drives the port
(111 ps).

.. code-block:: text

   500.0 1083.8 v input external delay
    71.6 1155.4 v in_tag[0] (in)
    65.9 1221.3 ^ u_dispatch/_07176_/Y (XOR2x2_ASAP7_75t_L)
   ...
   111.0 1491.1 ^ u_dispatch/_10371_/Y (INVx1_ASAP7_75t_L)
    37.6 1528.7 ^ in_ready (out)
   -232.9   slack (VIOLATED)

Global route
------------

Global route took 41 minutes, most of it in pin access, and left no
overflow after nine extra iterations.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1103643        519452           47.07%             0 /  0 /  0
   M3             2188413       1180037           53.92%             0 /  0 /  0
   M4             1628928        504669           30.98%             0 /  0 /  0
   M5             1976667        660960           33.44%             0 /  0 /  0
   Total         10337289       3196296           30.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2275408 um

With global-route parasitics, setup at SS read -391.3 ps (TNS -749 ns) and
hold -159.3 ps at SS and -215.8 ps at FF. Both hold figures come from a
session with both corners loaded and are not yet separated into real
misses and control clock paths.

Setup repair at global route (300 moves on the worst endpoint, then a
threshold pass over 1,567 cells) took setup at SS from -391.3 to
-187.0 ps and TNS from -749 to -438 ns, with 176 more instances and an
SLVT share of 2.3%. Global route and its repair took 50 minutes in all.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - TNS (ns)
     - hold SS (ps)
     - hold FF (ps)
   * - global route
     - -391.3
     - -749
     - -159.3
     - -215.8
   * - repair at global route
     - -187.0
     - -438
     - -156.5
     - -213.0

The hold figures here come from one session with both corners and still
include the control clock's mixed latency described above.

.. code-block:: text

   u_engine1/u_chain/forward_link_q[7]$_DFF_P_/D                 1818.00 2005.03 -187.03 (VIOLATED)
   u_backend/u_build/u_runs/item_symbol[2]$_DFFE_PP_/D           1751.43 1924.84 -173.41 (VIOLATED)
   u_backend/u_huff_build/group_value[9]$_DFFE_PP_/D             1729.85 1897.84 -167.99 (VIOLATED)
   u_engine1/g_walk[0].u_walk/done_distance[6]$_SDFFE_PP0P_/D    1769.21 1937.15 -167.95 (VIOLATED)

Detailed route
--------------

``make route`` (antenna check, then the router with ten threads) routed
the design with no violation left. Pin access took about 15 minutes and
the router 1 hour 49 minutes, with a peak of 29 GB.

.. list-table::
   :header-rows: 1

   * - router iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 61,099
     - 8,747
     - 6,745
     - 152
     - 3
     - 0

.. code-block:: text

   Total wire length = 1857948 um.
   Total wire length on LAYER M2 = 263051 um.
   Total wire length on LAYER M3 = 696403 um.
   Total wire length on LAYER M4 = 331695 um.
   Total wire length on LAYER M5 = 376339 um.
   Total number of vias = 2413862.
   route: 0 router violations
   [INFO ANT-0002] Found 0 net violations.

Fill and GDS
------------

The first finishing run stopped in filler placement with
``[ERROR DPL-0050] No fillers found for SLVTN``: repair had left 2.3% of
the cells in SLVT, and a gap beside one takes a filler of the same
implant. With the SLVT fillers added to the list (commit ``47b6277``) the
stage placed 1,152,702 fillers, found VDD and VSS each in one piece, and
streamed the GDS from the DEF with the platform's layer map. The three
SRAM views have no layout in the kit, so they stay black boxes in the
GDS. The finishing stage was run by hand from a checkout of this run's
flow with that one change, because the checkout of ``main`` already held
newer RTL.

.. image:: route_07.png
   :width: 400

Whole sign-off run
------------------

``signoff run signoff/moco_cmp.toml`` ran on the final views of this run
from a checkout of its RTL and flow (branch ``run007``, commit
``5179953``: ``676c6c0`` with ``patience = 3``), with the pending list of
that commit. The first attempt, with six jobs, was killed by the kernel's
out-of-memory killer after 31 minutes, its main process at 24.5 GB. The
second, with four jobs (``build/signoff/run007b``), printed these groups
before this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 116 s
   OPEN  size         1 of 2 items passed, 118 s
   OPEN  structure    4 of 6 items passed, 190 s
   FAIL  antenna      0 of 1 items passed, 207 s
   PASS  bench        14 of 14 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 320 s
   FAIL  equiv        6 of 7 items passed, 466 s
   FAIL  placement    4 of 5 items passed, 507 s
   FAIL  crossings    4 of 5 items passed, 1231 s
   FAIL  lvs          7 of 8 items passed, 2083 s

Each FAIL above is the one item that says a pending row has nothing left
under it: the antenna check (the kit has no antenna rules), equivalence of
the final netlist to the synthesized one, placement, crossings and LVS
(metal and vias traced to the cells' pins, the SRAMs taken as their LEF
pins) all passed on this layout, and the first attempt showed the same
for the grid. ``structure`` found two constant outputs (``axi_bresp[0]``,
``axi_rresp[0]``) and 22 unread AXI4-Lite inputs, which the register map
intends and which are now listed under ``[[allow]]`` with their reasons.
``size`` is the known miss (173,320 cells against 144,000).

``gatesim`` then reported 0 of 20 items (2,818 s). Every one of the ten
bench runs failed on the synthesized and on the final netlist from all
ones and from seed 1 (and on the final netlist from seed 3) with the
same message, and passed from the other starts:

.. code-block:: text

   BENCH FAIL test=directed edge 4: no second control edge from A1 to A4

This is the bench's power-up check of this commit, which assumed the
timeline of a running reset at power-up, together with the control reset
fault F1 of ``doc/design_review.rst``. Both were corrected after this
run's RTL, and the corrected bench passes 122 random and all-ones starts
on the current RTL, but no gate-level run of the current RTL exists yet.

``power`` passed its items after 3,233 s (its only failing item being
the stale pending row), with activity from a run without cell delays and
the SRAMs' power taken from their Liberty views, so the figures are
estimates. The timing groups, DRC and IR drop were still running when
this record was written, so their results are not in it.

Timing and IR on the routed views
---------------------------------

The timing groups and IR drop were run again alone on the same views
(``signoff run --only timing,ir -j 4``, from the checkout of run 007).
The timing groups took 5,600 s for slack and 14,600 s for the clock and
constraint audits, one mode and corner at a time, and the whole run
15,300 s.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS
     - -252.8 ps, packer ``held_context`` to ``residual[1722]``; 4,240 of
       78,585 endpoints miss, 660 ns in all
   * - port path ``in_tag[3]`` to ``in_ready``
     - -123.5 ps at SS, -43.1 ps at TT, -0.6 ps at FF
   * - hold, func and shift
     - met at SS; -7.2 ps at TT (7 endpoints) and -23.5 ps at FF (310
       endpoints, 1.8 ns in all), packer ``slots`` scan inputs
   * - slew
     - 448 pins over at SS (worst 469 ps against 320 ps, packer), 33 at
       TT, 28 at FF
   * - port buffers
     - 27 ports meet logic with no buffer or pad (``axi_araddr`` bits and
       22 more)
   * - clock pins
     - one pin at 76.1 ps against 60 ps at TT
       (``u_backend/u_build/literal_lengths[304]``); the registers on
       port paths lie near the mean arrival
   * - parasitics, corners, sdc, constrained, exceptions
     - passed, but for the stale pending rows

The static drop on VSS was 6.38% of the supply at 0.160 W (worst 44.6 mV
at the M1 terminal of engine 1's count file, against 3%). The worst drop
in 28 by 31 um tiles of sign-off's per-terminal voltages, in mV, north
at the top, shows the drop spread over the band of the macro columns and
lowest above and below it:

.. code-block:: text

    2.0   3.3   3.5   1.4   1.5   1.4   3.4   3.2   3.3   2.0   0.6
    3.8   4.8   4.8   5.6   5.7   5.1   6.0   5.9   3.7   2.4   1.0
   10.1  17.0  10.2  11.1  10.7  10.6   9.5   9.2  12.4  26.4   0.9
    9.7  12.6  11.2  14.8  18.9  17.0  10.8   9.6  11.9  15.9   0.0
   10.4  17.0  10.0  16.4  18.3  18.3  12.9  12.5  11.9  26.2   0.0
   10.5  17.5  11.3  10.9  10.1  31.5  13.1   8.8  12.1  26.1   0.0
   11.9  16.4  14.6  14.4  17.4  15.0  12.0   8.7  12.7  23.6   0.0
    9.8  26.5  13.2  10.2   9.5   9.5   8.9   9.4  10.1  44.6  12.0
    4.2   4.4   4.5   3.9   4.7   4.1   3.6   2.1   0.8   0.7   0.6
    2.3   3.7   4.2   4.4   5.6   4.5   4.0   1.5   0.4   0.2   0.1

The macros' power rests on their typical-only views, so the figure is an
estimate, but it is twice the limit. We have not yet found why the band
between the macro columns drops as much as the macros themselves; the
grid's M5 and M6 straps over the macros and their halos are the first
thing to check. VDD dropped 5.79% (40.5 mV at the same macro). Both nets
were fed over their 13 M9 straps, with ideal supplies.

The port path and the missing port buffers led to the pin and buffer
changes of run 009. The hold misses at FF come after global-route repair,
which was run with both corners loaded.

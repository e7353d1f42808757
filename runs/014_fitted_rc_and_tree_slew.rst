Run 014: fitted layer RC and the tree's slew changes
====================================================

This run took the flow with its two changes since run 013 to global
route, on the frozen RTL of ``3b8865d``: the M2 to M7 wire RC of the
table fitted to OpenRCX on run 013 (``3d6c8a0``) and the tree's slew
changes of the branch ``clock_slew`` (``bc75e35``). It ran from
``dce8464``, which is ``592cc86`` with that branch merged, and its flow
up to global route is the flow of ``ee79e14`` on main. Synthesis was
taken from run 013's build folder, whose inputs it matched, so every
stage from the floorplan on ran again. Four threads, beside run 013's
whole sign-off run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - setup at SS after detailed placement (ps, TNS ns)
     - -31.7, -4.4
     - -25.4, -10.1
   * - setup at SS after the tree's repair (ps, TNS ns)
     - -9.6, -0.10
     - -29.4, -0.36
   * - hold at FF after its repair, FF alone (ps)
     - -0.2
     - -0.3
   * - setup at SS at global route before repair (ps, TNS ns)
     - -55.3, -2.3
     - -131.6, -23.4
   * - setup at SS at global route after repair (ps, TNS ns)
     - -4.0, -0.004
     - -3.7, -0.006
   * - global route overflow
     - 0
     - 0
   * - global route wire (um)
     - 2,276,422
     - 2,280,195
   * - instances at global route
     - 219,934
     - 219,811

The fitted table raises M2 resistance by 47% over the platform's, so
the estimates of every stage are slower than run 013's. Before the
global route's repair the setup TNS is ten times run 013's, and the
repair (572 cells to SLVT, 5 sized up) ends within 0.3 ps of run 013's
worst slack. Whether the stage figures now track sign-off more closely
is known only once this run is routed and signed off. After the
tree's repair setup is 20 ps worse than run 013's, close to the tree's
change alone on run 013's placement (-32.2 ps), and the global route's
repair takes it back. The shares of the tree and of the table in this
have not been separated.
The control clock's mean arrival at SS after the tree reads 30.8 ps
after the core mean (run 013: 37.8 ps), with placement parasitics.

.. image:: place_14.png
   :width: 400

Stage times at four threads: floorplan 0.9 min, global placement and
scan stitching 5.4, placement repair 8.6, detailed placement 11.9, tree
4.3, setup repair 15.8, hold at SS 9.9, hold at FF 37.7, global route
and repair 43.9.

Detailed route and sign-off timing
----------------------------------

The build folder was lost with the machine, so the run was built again
from an empty folder at ``e7afa06``, whose flow up to the finishing stage
is that of ``dce8464``. Every stage figure up to global route came out as
before (-25.39 ps at detailed placement, -131.6 and -3.7 ps at global
route). The router then took 48.8 min with ten threads, peaked at
29.3 GB and ended with no violation (63,638, 9,255, 7,061, 172, 4 and 0
violations in its iterations), and the wire came to 1,865,137 um. Fill
and GDS followed in 4 minutes.

.. image:: route_14.png
   :width: 400

``signoff run signoff/moco_cmp.toml --only timing -j 2`` on the final
views (``build/signoff/timing014``) gave, against run 013's whole run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - setup at SS (ps, endpoints, TNS ns)
     - -59.4, 24, 0.42
     - -47.5, 311, 2.46
   * - hold at SS (ps, endpoints)
     - -10.0, 90
     - -113.4, 1,119
   * - hold at TT (ps, endpoints)
     - -21.0, 337
     - -71.6, 1,229
   * - hold at FF (ps, endpoints)
     - -31.6, 829
     - -49.0, 1,685
   * - pins over the slew limit at SS, TT, FF
     - 349, 2, 0
     - 457, 16, 12
   * - outputs over the capacitance limit
     - 1 (23.8 fF)
     - 1 (25.8 fF)

The worst setup path is still the packer's ``released[6]`` to
``word_data[5]``. The worst hold paths at every corner end on scan
inputs of the Huffman builder's count rows, and the worst at SS reads:

.. code-block:: text

   launch  core_clk tree to group_first[5] CLK        0.6250
   capture core_clk (in)                              0.1386
           clkbuf_1_1_0_core_clk                      0.2207
           u_rows_gate/gate_buffer3898 (BUFx12)       0.3259
           u_rows_gate/u_icg/GCLK (ICGx1, 394 ps)     0.4848
           clkbuf_1_1__f_.../rows_clk                 0.6316
           split3884 (BUFx2, 190 ps)                  0.7023
           clkbuf_leaf_8_net3876                      0.9176
           row_count[2124] CLK                        0.9206
   slack                                             -0.1134

The capture clock passes ``split3884``, a buffer that the setup repair
at detailed placement put on the row clock's net (``3_place.log``: one
buffer to split loads in each of its two passes, both on
``u_backend/u_huff_build/rows_clk``). The tree builder took the two
split buffers as sinks of the row clock and built a tree of its own
behind each (``Clock net "net3876" has 930 sinks``, ``Clock net "net"
has 1859 sinks``), so those flip-flops are clocked about 300 ps after
the core tree. The flow's own timing after the tree did not show this
against the 10 ps hold margin at SS, and the cause of that has not been
traced. The tree stage now removes every buffer that drives a clock pin
before it builds the tree (``68cec92``, ``df3ff24``); holding the clock
nets during the placement repair instead stopped that repair at its
first move (run 017).

Sign-off's clock check passed 18 of its 22 items, against 20 on run
013. Two clock pins read over the 60 ps slew at TT in each mode (worst
61.5 ps, ``u_engine1/u_token_writer/h1_address[1]``), where run 013 had
12 up to 74.8 ps, so the tree's slew changes did their part. The new
failures are port skew at SS and TT: three port registers in the
Huffman builder (worst ``row_count[651]``) arrive 112 ps after the mean
at SS against 62.5 ps allowed, and they sit behind the same split row
clock.

The stage margins of ``scripts/stage_margins`` against this sign-off
(``build/stage_margins014``), as stage slack less sign-off slack on the
500 worst setup endpoints at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - p50 (ps)
     - p95 (ps)
     - over 20 ps optimistic
   * - placement (margin -62 ps)
     - -5.7
     - 16.8
     - 100%
   * - after the tree
     - 16.6
     - 32.1
     - 29.0%
   * - global route
     - 45.6
     - 57.9
     - 100%

So the fitted layer table did not bring the global route's estimate
closer to sign-off: run 013 read 54.8 ps at p95 there, and this run
57.9 ps. The table itself agrees with OpenRCX on this run's routed
wires: ``scripts/layer_rc/layer_rc.py`` on the final database
(``build/layer_rc014``) passes, with the least-squares fit over 207,847
nets within 0.8% in R and C on every layer from M2 to M7, where run 013
read +46.7% in R on M2. The optimism at global route therefore lies
elsewhere than in the layer RC, for example in the global route's wire
lengths or in the routed tree's skew, which have not been separated.

ECO on sign-off's parasitics
----------------------------

The ECO routing stage of run 013 stopped on a pin without access
(DRT-1231). A probe on this run's routed database put a hold buffer in
front of 200 scan inputs, left their nets without wires and routed them
in a new session:

.. list-table::
   :header-rows: 1

   * - guides
     - result
   * - all nets, as in run 013's ECO
     - DRT-1231 in run 013 (not repeated here)
   * - changed nets only, pin access first
     - one short left after 60 iterations (M2, against an unchanged
       Huffman builder net), 1,657 s
   * - changed nets and nets with a pin within 3 um of their cells
     - no violation, no net without wires, 1,337 s, 30.0 GB peak

The ECO routing stage now works the third way (``e775dda``). The probe
did not compare the wires of the nets that kept them before and after.

The ECO stage (``eco.tcl`` of ``296087e``, with the hold margin and
setup reserve in picoseconds) then ran on this run's final database with
the SPEF of ``build/signoff/timing014``. Its own timing on those
parasitics:

.. code-block:: text

   sign-off parasitics: setup SS -47.5 ps (311); hold SS -113.4 (1,119),
                        TT -71.6 (1,228), FF -49.0 (1,678)
   after setup repair:  setup SS +8.0 ps; hold SS -133.6 (1,244)
   hold passes:         2,661, 1,282, 1,062 and 444 endpoints below 3 ps
   after repair:        setup SS -13.1 ps (9); hold SS -47.1 (219),
                        TT -25.9 (117), FF -15.0 (43); 4 slew pins
   eco:                 5,449 hold buffers, 5,618 cells added,
                        8,467 nets to route again

Four hold passes are not enough for the paths behind the split row
clock, which need several buffers each, and the new buffers' estimated
wires cost setup. With 5,618 new cells spread over the die, the
routing stage opened 156,912 nets to the router (the 8,467 changed nets'
21,468 pins with their 3 um neighbours) and kept 56,620 as routed, so at
this size the ECO route works nearly as a full route. Pin access took
18.7 min at four threads, and the router's first iteration stood at
7,748 violations at 60% when this record was written. The ECO has no
routed result yet, and no sign-off group has timed it.

Not done
--------

- No whole sign-off run on this run.
- The ECO routing stage had not ended, so the ECO's result is neither
  routed nor signed off.
- The setup paths' optimism at global route was traced afterwards
  (``runs/014_stage_correlation.rst``): it lies in the capacitance of the
  critical nets.

Run 013: clean build to GDS with bounded grid stacks
=====================================================

This run took commit ``cef0fa0`` from an empty build folder through
``make finish`` with four threads, and the router with its fixed ten. The
RTL is the frozen RTL of ``3b8865d`` and the flow is run 012's with one
change, the power grid of ``ca0b0f9``. Run 010's DRC had found M6 taller
than 640 nm (M6.W.2, 313 markers) and V7.M7.EN.1 (74) where the grid's M5
to M8 stacks cross the 1.6 um M8 straps, because each stack's M6 and M7
pads take the height of the strap. Both ``add_pdn_connect {M5 M8}`` lines
now bound the stacks to eight cut rows, which leaves M6 pads of 0.600 um.
Our own grid analysis put the cost at VDD 15.8 mV (2.3%) and VSS
17.6 mV (2.5%) on run 010's database, against 10.3 and 11.7 mV with
unbounded stacks (``scripts/ir_estimate``, an estimate, not sign-off).

Stages
------

Every stage up to the tree's hold repair gave exactly run 012's figures,
since placement does not see the straps above M2.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup SS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
   * - synthesis
     - 14.0
     -
     -
     -
     - 196,050 cells
   * - floorplan, macros, pins, grid, scan swap
     - 1.3
     -
     -
     -
     -
   * - global placement and stitching
     - 5.2
     -
     -
     -
     -
   * - placement repair
     - 8.7
     -
     -
     -
     -
   * - detailed placement
     - 10.5
     - -31.7
     - -4.4
     - +25.8 (ideal clocks)
     - 205,520
   * - tree
     - 3.5
     - -360.7
     - -31.5
     -
     - 212,919
   * - setup repair
     - 15.0
     - -9.6
     - -0.10
     -
     - 212,946
   * - hold at SS alone
     - 7.3
     - -9.6
     - -0.10
     - +9.7 SS
     - 216,772
   * - hold at FF alone
     - 50.8
     -
     -
     - -0.2 FF (after legalization)
     - 219,900
   * - global route and repair
     - 36.3
     - -4.0
     - -0.004
     -
     - 219,934

The global route met no overflow on any layer, with 2,276,422 um of wire
against run 012's 2,288,022 um. The bounded stacks leave more of M6 to
signals (1,674,988 tracks against 1,643,219):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1119271        532707           47.59%             0 /  0 /  0
   M3             2220079       1183662           53.32%             0 /  0 /  0
   M4             1650711        525660           31.84%             0 /  0 /  0
   M5             2003049        623900           31.15%             0 /  0 /  0
   M6             1674988        195425           11.67%             0 /  0 /  0
   M7             1868426        127199            6.81%             0 /  0 /  0

Before repair the worst setup slack was -55.3 ps at SS with -2.3 ns TNS.
The repair (673 cells resized, 671 of them to another threshold) left one
endpoint at -4.0 ps, ``u_backend/u_table/feed_length_q[3]``, where run
012 had ended at +1.6 ps.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - router iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - guide tiles
     - last
   * - violations
     - 43,006
     - 8,431
     - 6,458
     - 159
     - 0
     - 6
     - 0

The router took 1 h 24 min with ten threads and peaked at 29.4 GB, with
the tree trials below (four threads) beside it. It left no violation and no antenna violation, with
1,855,045 um of wire on M2 to M7 (M3 699,017 um, M2 269,410 um) and
2,457,742 vias. The finishing stage placed 1,170,437 fillers, found both
supply nets connected, and wrote the DEF, netlist, GDS and picture in
10 minutes. The picture is the finishing stage's, scaled to half size.

.. image:: route_13.png
   :width: 400

Own checks on the final views
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift`` on ``6_final.v``
     - pass, all eight chains (330 s)
   * - ``scripts/slvt_share.py`` on ``6_final.odb``
     - pass, 2,830 SLVT of 209,718 standard cells (1.35%)
   * - ``scripts/check_floorplan.py`` on the stitched placement
     - pass, 10 of 10
   * - ``scripts/layer_rc`` on ``6_final.odb``
     - fail, as on run 010: R +46.7% on M2, +13.2% on M3, +10.2% on M4;
       C -7.6% on M3, +6.8% on M4, -23.0% on M7 (207,973 nets)

The layer figures are within 0.4 points in R and 2.5 points in C of run
010's, so the table fitted here is committed as
``flow/tech/layer_rc_fitted.tcl`` and the flow takes M2 to M7 from it
from ``3d6c8a0`` on. No routed run has used it yet.

Clock slew at the registers
---------------------------

Sign-off bars more than 60 ps of slew at a register's clock pin at TT, and
run 007 had one pin at 76.1 ps. We timed this run's tree with the TT
Liberty files and placement parasitics (our own OpenSTA run, not
sign-off). Ten clock pins were over 60 ps and 14 over 55 ps:

.. code-block:: text

   u_backend/u_huff_build/u_rows_gate/u_icg/CLK          100.9
   u_clk_div/u_gate/u_icg/CLK                             90.6
   u_engine1/u_token_writer/rf_ren$_SDFF_PP0_/CLK         65.6
   u_engine1/u_token_writer/h1_address[1]$_DFF_P_/CLK     65.0
   u_engine1/u_token_writer/u_counts/u_macro/rclk         62.7

Two causes account for all of them:

- The tree builder hangs clock gates on upper branches, and the control
  clock gate is moved up the tree on purpose, so the Huffman builder's row
  gate and the control gate sit 142 and 135 um from their drivers. The
  wire sets the slew, which reads nearly the same at SS (105.8 and
  92.6 ps on the database after hold repair).
- Each SRAM clock pin is 25 fF, the load of about forty flip-flops. The
  leaf that took both pins of engine 1's register file is driven by a
  BUFx12 and carries the slowest flip-flops of the tree.

A change to ``flow/scripts/cts.tcl`` was tried on this run's placement,
in its own build folder: leaves that take two SRAM pins are driven by a
BUFx24, a BUFx12 is placed beside every clock gate more than 40 um from
its driver, and the control gate's buffer is moved up the tree again to
take back its own delay.

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - with the change
   * - worst clock pin slew at TT, placement parasitics (ps)
     - 100.9
     - 53.6
   * - clock pins over 55 ps at TT
     - 14
     - 0
   * - control clock mean after the core mean at SS (ps)
     - 37.8
     - 14.8
   * - setup at SS after the tree's repair (ps, TNS ns)
     - -9.6, -0.10
     - -32.2, -1.41
   * - hold at FF after its repair (ps)
     - -0.2
     - -0.6
   * - setup at SS at global route after repair (ps, TNS ns)
     - -4.0, -0.004
     - -12.9, -0.029

The setup repair after the tree is bounded, and from a different start it
left engine 0's lazy-match and chain paths 30 ps short, which the global
route's repair brought back to -12.9 ps. The change was kept on the branch
``clock_slew`` (``bc75e35``) until sign-off's clock check on this run
reported (below), and is in the flow from ``ee79e14``.

Sign-off groups on the final views
----------------------------------

Two ``signoff run --only`` runs started on the final views from the run's
own checkout, with this commit's pending list, beside the own checks
above: ``drc,routing,antenna,macros,grid`` with four jobs
(``build/signoff/layout013``) and ``slack,clocks,electrical`` with three
(``build/signoff/timing013``).

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 855 s
   FAIL  macros       15 of 16 items passed, 1852 s
   FAIL  routing      6 of 7 items passed, 2856 s
   OPEN  electrical   3 of 13 items passed, 3028 s
   OPEN  slack        29 of 36 items passed, 3033 s
   FAIL  drc          3 of 4 items passed, 4025 s

The one failing item of ``drc``, ``macros`` and ``routing`` is the
pending row that now has nothing under it, so the three rows are removed.
The DRC deck ran on 186 of the die's 928 windows. Its 88,532 markers lie
in 15 rules that stock blocks break too, and M6.W.2 and V7.M7.EN.1, which
run 010's grid broke at its stacks, are gone. The timing groups read:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS
     - -59.4 ps, packer ``released[6]`` to ``word_data[5]``; 24 of 79,691
       endpoints miss, 0.42 ns in all (run 007: -252.8 ps, 660 ns)
   * - hold, func and shift
     - -10.0 ps at SS (90 endpoints), -21.0 ps at TT (337), -31.6 ps at FF
       (829, 5.6 ns in all); at FF 419 of the 829 are scan inputs, and
       the Huffman builder holds 360 of them and the packer 220
   * - slew
     - 349 pins over at SS (worst 398 ps against 320 ps,
       ``u_bus_pipe/bus_out[446]`` D), 2 at TT, none at FF
   * - capacitance
     - ``u_dispatch/_07714_/Y`` at 23.7 fF against 23.04 fF in every corner

From sign-off's ``setup.rpt`` at SS (func), the worst path with its
largest steps:

.. code-block:: text

   Fanout  Cap    Slew    Delay   Time
        3  15.42  0.1709  0.1166  0.7830 ^ u_backend/u_packer/released[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
        2  16.04  0.2031  0.1088  0.9576 ^ u_backend/u_packer/_069662_/Y (OR3x1_ASAP7_75t_L)
       13  16.18  0.1523  0.0984  1.2425 v u_backend/u_packer/_069794_/Y (INVx1_ASAP7_75t_L)
        2  15.49  0.2130  0.1415  1.3840 ^ u_backend/u_packer/_069828_/Y (NAND2x1_ASAP7_75t_L)
        1  12.01  0.1567  0.1053  1.7857 ^ u_backend/u_packer/_072559_/Y (AND4x1_ASAP7_75t_L)
                                  1.9306   data arrival time
                                  1.8712   data required time
                                 -0.0594   slack (VIOLATED)

The worst setup path runs through x1 cells that drive 12 to 16 fF at 150
to 210 ps of slew. The flow's table reads M3 and M7 capacitance 8% and
23% below OpenRCX, which makes such loads lighter in the flow than in
sign-off, but we have not traced the layers of these nets. The flow's
hold repair met hold at FF alone after the tree (-0.2 ps), so the 31.6 ps
at FF came with the routed wires. The Huffman builder's share may come
from its gated branches, whose gates hang on long wires (see the clock
slew section above); this was not checked.

The clock check had not reported when these groups were stopped. The
whole run below gives its result.

Whole sign-off run
------------------

``signoff run signoff/moco_cmp.toml -j 6 --record`` ran on the final views
from the run's checkout, with the pending list of ``592cc86``, and took
3 h 42 min, with run 014's placement and the ECO below running beside
it. It wrote ``runs/signoff.csv``.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 65 s
   PASS  gatesim      20 of 20 items passed, 2694 s
   PASS  mutants      2 of 2 items passed, 4284 s
   PASS  drc          3 of 3 items passed, 4317 s
   PASS  power        4 of 4 items passed, 4850 s
   OPEN  electrical   3 of 13 items passed, 5525 s
   OPEN  slack        29 of 36 items passed, 5550 s
   OPEN  rtl          4 of 6 items passed, 6670 s
   FAIL  ir           2 of 3 items passed, 9659 s
   OPEN  clocks       20 of 22 items passed, 12250 s
   PASS  routing      6 of 6 items passed, 13217 s
   OPEN  goals        2 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL moco_cmp (not signed off): 21 passed; failed: ir, record;
     open: size, rtl, slack, clocks, electrical, goals; not applicable:
     frozen, antenna, rebuilt, levels, faults

The two failures are pending rows with nothing left under them. IR drop
passes at 2.32% on VDD (16.2 mV at the code table's macro) and 2.67% on
VSS (18.7 mV at engine 1's token count macro) against 3%, close to our
own estimate of 2.3% and 2.5%, and the record row was written for this
run. Both rows are removed. Every other miss is open under its row, with
this run's figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size
     - 176,487 cells without buffers and ties (196,037 synthesized) against
       144,000
   * - slack, electrical
     - as the timing group above, in both modes
   * - clocks
     - 12 of 39,427 clock pins over 60 ps at TT, worst 74.8 ps at
       ``u_engine1/u_token_writer/rf_ren`` CLK; the control clock's mean
       arrival and the other 19 items pass
   * - rtl
     - 9,466 of 39,368 registers' next states differ from the RTL (899
       differ, 8,567 unmatched, 55 undecided), most in the engines' walk
       units and lookaheads, and 32 of 1,100 macro inputs (chain SRAM
       ``addr_in``, ``ce_in`` and ``we_in``, head SRAM ``ce_in`` and
       ``we_in``, window SRAM ``ce_in``)
   * - goals
     - 0.2455 byte a cycle against 0.4, margin -0.1545

Equivalence with the synthesized netlist, the gate-level runs from three
random starts and from all ones, LVS, crossings, structure, power, DRC
and the constraint checks pass. The ``rtl`` result disagrees with
``equiv`` and ``gatesim`` on the same netlist. We compared module copies
of the synthesized netlist with the RTL ourselves, with Yosys ``sat`` on a
miter of each register's next state, each output and each macro or
submodule input, from tied start states (scratch scripts, not
committed). The four walk copies (291 points each), both chains with
their SRAM inputs (99), the engine glue (222) and engine 0's lookahead
(2,484, every ``rows`` bit paired by name), input stage, compare and
window prove equal. The only pairings needed were registers that
synthesis copied (``retire``), merged (the compare pipes, ``even_ce``
into ``odd_ce``) or found constant, and the lazy stage's
``tokens[1][31]`` differs only while reset is asserted. A miter with one
comparison changed in the walk failed, as it should. The head's state
register was recoded to one-hot by synthesis and was not proved, and the
token writer's comparison was not finished. The registers that the
sign-off list leaves without a partner on both sides (the lazy stage's
``phase``, the input stage's ``count``, the lookahead's ``base_slot``)
feed the walk's and the rows' next states, so the pairing of renamed and
recoded registers is the likely cause, but this is not confirmed. The clock result is the one that the branch ``clock_slew`` was
made for, so that branch is merged (``ee79e14``).

ECO on sign-off's parasitics
----------------------------

The ECO stage of ``b0054f9`` ran on this run's final database with the
parasitics of the ``timing013`` group and the fitted layer table. It
loads SS, TT and FF together. With both corners loaded, OpenSTA gives
the control clock's source latency from the slow corner to late
arrivals and from the fast corner to early ones, and the first trial read
hold at FF as -254.5 ps on 908 endpoints. Without the hold checks of
``ctl_clk`` the same session read what sign-off reads, one corner at a
time:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - ECO session
   * - setup, SS
     - -59.4 ps, 24 endpoints
     - -59.4 ps, 24 endpoints
   * - hold, SS
     - -10.0 ps, 90
     - -13.8 ps, 92
   * - hold, TT
     - -21.0 ps, 337
     - -21.0 ps, 338
   * - hold, FF
     - -31.6 ps, 829
     - -31.6 ps, 827
   * - slew and capacitance, SS
     - 349 pins
     - 349 pins

The resizer's hold repair was killed for memory after an hour in its
first pass over 1,837 endpoints, with the sign-off run beside it, so the
stage now puts a hold buffer in front of each failing endpoint pin and
times the three corners again after each pass. The repair gave:

.. code-block:: text

   repair_design: 137 buffers in 83 nets, 4 resized
   setup:         19 resized, 1 pin swap; -59.4 ps -> +5.8 ps at SS
   hold:          856, 118, 11 and 1 endpoints in four passes,
                  986 buffers
   after repair:  setup SS -1.8 ps (1 endpoint); hold SS +0.6, TT +3.1,
                  FF +0.0 ps
   eco: 1123 cells added, 2149 nets to route again

The stage's log labels the passes "below 3 ps", but the margins were
written in nanoseconds (0.003 for hold, 0.030 for the setup reserve)
while the kit's Liberty time unit is the picosecond. The passes therefore
took endpoints below 0.003 ps, and only an endpoint with less than
0.03 ps of setup slack at SS was left out. The stage now gives both in
picoseconds (3 and 30) and stops if the libraries' unit is not the
picosecond.

After each hold pass the stage reads the SPEF files again over the global
route's estimates. This puts the pre-ECO wires back on the 83 nets that
``repair_design`` had split, so the report after the repair lists slew
violations at the inputs of the new buffers that the estimate before the
passes did not have. The last setup figure rests on those nets too. The
routing stage takes these nets up again, and only sign-off on its result
can tell.

The routing stage's first start was killed for memory beside the sign-off
run. Its second start, alone, stopped in the router's first iteration
after 8 min at 28.9 GB:

.. code-block:: text

   Completing 80% with 5933 violations.
   [ERROR DRT-1231] Pin u_dispatch/g_queue\[1\].entry\[1\]\[50\]$_DFFE_PP_/SE does not have access point

The router worked through the whole die in that iteration, and its
memory was that of a full route, so the nets that kept their wires were
not simply left alone. On the repair stage's database the failing
flip-flop has the neighbours that it had in ``6_final.odb``, with no ECO
cell beside it, and all four of its signal nets kept their wires. The
pin access failure and the router's treatment of routed nets have not
been traced further, and the ECO has no routed database.

Not done
--------

- The cause of the ``rtl`` check's differences has not been found.
- The ECO's routing stage failed (DRT-1231), so there is no routed ECO
  result to sign off.
- The layer RC table fitted here and the margins measured here are
  judged only on the next routed run.

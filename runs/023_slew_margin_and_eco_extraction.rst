Run 023: slew margin at global route, and the ECO on the flow's own extraction
===============================================================================

Run 023 is ``make signoff NUM_CORES=8`` on a worktree of ``2e9c043``,
with its build folder new on a replaced machine (Debian 13, OpenROAD
26Q2). The RTL is the second freeze's (``2cb3905``), and the flow is run
022's with one change at global route: the slew repair aims at 300 ps,
20 ps under Liberty's 320 ps, with ``scan_en`` and ``test_mode`` released
from case analysis for it, as at placement. Run 022 had 188 pins over the
slew limit at SS in sign-off, the worst a clock gate's test enable at
517.6 ps.

The stages up to ``4_3_hold_slow`` were built by ``make signoff`` on
``f6dadb0`` in the same folder, whose flow is the same up to that stage
(the content stamps kept them). The first ``4_4_hold_fast`` was stopped
by mistake at 19:10, together with a probe of the same stage, and was
built again by the run on ``2e9c043``. The times below are the files'
write times.

A probe and its result
----------------------

Run 022's worst hold paths in sign-off ended on scan inputs (SI). The
flow's SDC holds ``scan_en`` at 0, so a probe released it in the hold
stage (``unset_case_analysis``) to see whether the repair had left the SI
paths untimed. At SS the total negative hold slack before the repair
read -176,279.7 ps with and without the release, and the repair worked
on SI endpoints in both sessions: OpenSTA times the SI hold checks with
the enable at 0, so the flow already repairs them. The change was not
kept. The 50 to 62 ps that run 022 lost on these paths between the
tree's repair and sign-off therefore come from routing and extraction;
they were not traced further on this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ends at
     - setup SS (ps)
     - TNS (ns)
     - hold (ps)
     - instances
   * - synthesis (started 17:56)
     - 18:08
     -
     -
     -
     -
   * - floorplan
     - 18:10
     -
     -
     -
     -
   * - global placement, stitching, placement repair
     - 18:25
     -
     -
     -
     -
   * - detailed placement and its repair
     - 18:39
     - -25.6 (-20.0 before legalization)
     - -1.91
     - +20.1
     - 163,521
   * - tree and its setup repair
     - 18:54
     - -0.8
     - -0.0008
     -
     - 172,854
   * - hold at SS alone (10 ps margin)
     - 19:01
     - -0.8
     -
     - +9.0 SS
     - 182,922
   * - hold at FF alone (0 ps margin)
     - 19:20
     -
     - 0
     - -0.4 FF
     - 188,531
   * - global route and repair
     - 19:59
     - +4.5
     - 0
     -
     - 188,753
   * - detailed route
     - 21:49
     -
     -
     -
     -
   * - finish (fill, GDS)
     - 21:58
     -
     -
     -
     - 1,215,693 fillers

Up to the FF hold stage the figures equal run 022's. Global routing read
the same demand as run 022 before the repair (1,991,055 um, no overflow
on any layer).

At global route the slew repair against 300 ps found 134 slew and 4
capacitance violations and inserted 206 buffers and resized 60 cells; 5
register output nets then took 10 more buffers. The setup repair aims at
the stage's 46 ps margin. In its own view it reached +41.9 ps (stopping
with RSZ-0062), and after legalization and the incremental route the
stage reads +4.5 ps at SS, where run 022 read +33.8 ps. The 37 ps lost
in legalization and rerouting after the repair were not traced on this
run; the extra buffers of the slew repair are one suspect.

Detailed routing took 1 h 29 min at ten threads (run 022: 41 min on the
previous machine), peaked at 27.7 GB, and ended with no violation:
1,618,613 um of wire and 2,110,354 vias. Design area is 49,089 um2 at
56% of the core. Synthesis took 12 minutes against run 022's 4, so the
machine is slower throughout, and a whole ``signoff run`` after the GDS
does not fit in one session on it.

.. image:: route_23.png
   :alt: routed moco_cmp, run 023

Layer RC against OpenRCX
------------------------

``make layer_rc`` on ``6_final.odb`` fails the specification's 5% on the
capacitance of three layers (least squares over all nets of 1 um or more
on the layer):

.. code-block:: text

   layer     flow R  OpenRCX R    diff   flow C  OpenRCX C    diff    nets
   M2         31.50      31.52    -0.1   0.1822     0.1808    +0.8   55067
   M3         32.08      32.08    +0.0   0.1667     0.1678    -0.7   86091
   M4         18.42      18.54    -0.6   0.1774     0.1872    -5.2   32068
   M5         19.15      19.17    -0.1   0.1703     0.1715    -0.7   12805
   M6         11.93      11.97    -0.3   0.1841     0.1731    +6.4    4734
   M7         12.55      12.64    -0.7   0.1909     0.2165   -11.8    1790
   FAIL layer RC: M4 C differs from OpenRCX by -5.2%
   FAIL layer RC: M6 C differs from OpenRCX by +6.4%
   FAIL layer RC: M7 C differs from OpenRCX by -11.8%

The table was fitted on run 013 and read within 0.8% on run 014. Every
resistance is still within 0.7%. The median over nets that run 90% on
one layer reads M6 and M7 29.6% and 22.5% lower than the table, on 279
and 50 nets, while the fit over all nets reads M7 11.8% higher, so the
few long M6 and M7 nets do not settle the fit. The fit on this run's
nets (``build/layer_rc/layer_rc_fitted.tcl``) is not committed: the table
is in the technology stamp, so a new one rebuilds every stage, and this
run's database is kept for the ECO and sign-off instead. Whether the
shift comes from the new OpenROAD's extraction or from this routing was
not separated.

ECO on the flow's own extraction
--------------------------------

The ECO stage read sign-off's parasitics, so ``make signoff`` could not
include it. Now a stage extracts the
routed database with OpenRCX and the platform's rules
(``flow/scripts/extract.tcl``, 4 minutes, a 384 MB SPEF), and the ECO
reads that SPEF at SS, TT and FF, since ASAP7 has one set of extraction
rules. Its readings on run 023's ``6_final``, all three corners loaded,
with the control clock's hold left to sign-off as before:

.. code-block:: text

   == extracted parasitics
   setup SS worst slack -81.01886, 3 endpoints failing
   hold SS worst slack -67.153786, 207 endpoints failing
   setup TT worst slack 134.151138, 0 endpoints failing
   hold TT worst slack -47.666428, 544 endpoints failing
   setup FF worst slack 168.876694, 0 endpoints failing
   hold FF worst slack -44.292931, 2225 endpoints failing
   slew and capacitance: 71 pins over
   == after setup repair
   setup SS worst slack 7.492229, 0 endpoints failing
   hold SS worst slack -62.156223, 295 endpoints failing
   hold TT worst slack -44.267422, 641 endpoints failing
   hold FF worst slack -44.292957, 2295 endpoints failing
   slew and capacitance: 3 pins over
   eco: hold pass 1, 4457 endpoints below 3 ps

After the fourth hold pass and a second slew repair, the repair stage
read, on the same SPEF with the new cells estimated:

.. code-block:: text

   == after repair
   setup SS worst slack -18.012369, 2 endpoints failing
   hold SS worst slack -4.389322, 1 endpoints failing
   hold TT worst slack -17.950586, 1 endpoints failing
   hold FF worst slack -24.594715, 3 endpoints failing
   slew and capacitance: 42 pins over
   eco: 5349 hold buffers, 0 endpoints left for setup reasons
   eco: 5408 cells added, 5425 cells new, moved or resized, 10033 nets to route again

The repair stage took 80 minutes at four threads (22:03 to 23:22), most
of it in the hold passes, which time every corner again after each
buffer. The hold buffers took setup at SS from +7.5 to -18.0 ps on two
endpoints and the slew from 3 pins to 42; the second slew repair did not
bring them back, and why was not traced on this run. The extraction
agrees with sign-off where both were read: setup at SS was -81.0 ps in
both. Routing of the ECO (``7_eco``) began at 23:25 beside sign-off. It
opened the 10,133 nets without wires and 37,053 routed nets over the
5,425 changed cells, and kept 135,102 as routed. It stopped at 01:07,
10 minutes into the router's first optimization iteration (9,365
violations at 60%), on a pin that it could not reach:

.. code-block:: text

   [ERROR DRT-1231] Pin u_backend/u_packer/g_residue_tile\[1\].g_residue\[10\].bits\[7\]$_DFF_P_/D does not have access point
   Error: eco_route.tcl, 110 DRT-1231

This is the trap that 'signoff help closing' (asap7 at size) describes
for an ECO's route on a routed block. Its remedies are to destroy that
net's wires too and route again, or to destroy every wire and route
from the kept guides. Neither was tried in this session.

The extraction stage and the ECO's reading of it are now part of the
flow, and ``make signoff`` builds ``7_eco`` and signs it off
(``doc/flow.rst``, ECO). The ECO's routing has not yet ended on this
design: on run 014 a route of 200 of its buffers took 22 minutes at
30 GB, and here the whole ECO's route stopped on DRT-1231. Until it
ends, ``make signoff`` stops at ``7_eco``, and ``make signoff
final=6_final`` is the way to a verdict without the ECO.

Sign-off
--------

``make signoff`` started ``signoff run signoff/moco_cmp.toml -j 4`` on
``6_final`` at about 22:00. These groups had reported at 23:25:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 137 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        14 of 14 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 391 s

Sign-off's timing sessions of the functional mode had written their
reports (``timing/func/{SS,TT,FF}``), and we read them before the slack
and electrical groups had judged them:

- setup at SS: -81.0 ps, packer ``released[21]`` to
  ``g_word[1].data[18]`` (data arrival 1.7445 ns against the 1.25 ns
  period), the next path -5.7 ps; run 022 had -25.4 ps on the same pair;
- hold: -40.1 ps at SS (worst from the packer's ``g_slot[106].word[7]``
  to ``g_slot[78].word[7]``), -34.6 ps at TT and -44.3 ps at FF;
- slew: 68 pins over at SS, worst ``u_backend/cnt_rsp_data_q[30]`` D at
  379.6 ps against 320 ps, 3 of them clock gates' SE pins; 1 at TT, none
  at FF (run 022, both modes: 188 at SS, worst a clock gate's SE at
  517.6 ps);
- capacitance: 3 outputs in every corner, worst ``u_dispatch/_10278_/Y``
  at 26.2 fF against 23.04 fF, as on run 022.

The shift mode's sessions were still running. On this machine the whole
sign-off after the GDS takes longer than the session that started it had
left, so the run has no verdict, and ``make views``, which follows sign-off,
did not run.

The project's own checks, which ``make signoff`` now runs beside
sign-off, had all passed by 23:25 (``build/final_checks/own_checks.log``):
the X check (3,704 cycles, no unknown control output), the 122 power-up
runs of ``tb/power_up.sh 60``, the scan shift through all eight chains
of ``6_final.v`` (6,509 to 6,510 flops on each core chain, 576 on each
fabric chain), the SLVT share at 2.16% against 25%, and the 10 floorplan
checks (utilization 50.0% at global placement, window 47 to 55%). The slew
repair at global route removed the clock gates' SE pins from the top of
the list and cut the worst slew by 138 ps, but left 68 pins, and the
global-route stage ended 29 ps worse in setup than run 022's, and
sign-off's worst setup path is 56 ps worse, on the same pair of
registers. Whether the slew buffers cause that was not traced.

Later in the same run
---------------------

After this record first landed, the run went on, and these groups
reported (times from the start of ``signoff run``):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 6568 s
   PASS  placement    4 of 4 items passed, 6639 s
   PASS  gatesim      20 of 20 items passed, 6778 s
   OPEN  electrical   3 of 13 items passed, 7303 s
   PASS  parasitics   3 of 3 items passed, 7310 s
   OPEN  slack        29 of 36 items passed, 7323 s
   PASS  corners      11 of 11 items passed, 7323 s
   PASS  power        4 of 4 items passed, 7636 s

Slack: setup at SS -81.0 ps on 3 of 81,803 endpoints (0.089 ns in all);
hold -40.1 ps at SS (154 endpoints, 0.90 ns), -34.6 ps at TT (461) and
-44.3 ps at FF (2,056), the same in both modes, the worst from
``scan_in[1]`` and between the packer's slot words on SI. Run 022 had
1,071, 1,664 and 3,289 hold endpoints. Electrical: 68 slew pins at SS in
each mode, 1 at TT (``u_clk_div/u_gate/u_icg/SE``, 323.4 ps), and the 3
capacitance pins in every corner. These rows stood OPEN under the
pending rows of the checkout that ran, whose text still gave run 014's
figures; ``signoff/pending`` now gives run 023's.

The rtl group then failed at 9,114 s:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 9114 s
     fail registers: 36 of 40304 registers' next states differ from the RTL:
       u_backend.u_header.op_value[0], u_backend.u_header.op_value[10], ... and 31 more
     fail macros: 2 of 1100 macro inputs differ from the RTL:
       u_engine1.u_window.u_even.u_macro/ce_in, u_engine0.u_window.u_even.u_macro/ce_in
     note: 4 registers of the RTL have no partner: u_backend.u_huff_build.row_base[0],
       u_backend.u_header.item_symbol[4], u_engine1.u_window.even_ce, u_engine0.u_window.even_ce
     note: 50 registers of the final netlist have no partner: u_backend.tok_rsp_data_q[0], ...

The unmatched registers are the header's ``op_value`` and ``op_width``,
the Huffman builder's ``length_symbol`` and ``out_row``, and the
windows' ``even_ce`` in front of the SRAMs' CE pins. The same check
passed all its items on a placement of ``2931c5c`` with the previous
machine's synthesis. The RTL has not changed since, so the likeliest cause is that
synthesis on this machine's Yosys merged or renamed these registers;
that was not traced on this run.

At 00:40 the machine had 0.5 GB of its 48 GB free, with the ECO's router
at 27.7 GB and sign-off at about 18 GB. The rest of sign-off could not
end in this session, so we stopped it to let the ECO's route go on. The
clocks, mutants, drc, routing, macros, crossings and ir groups did not
report, and ``make views`` did not run.

Stage margins against this run's sign-off
-----------------------------------------

``scripts/stage_margins/run.sh`` on run 023's stage databases with
sign-off's func SS facts (500 endpoints from -81.0 to 111.7 ps):

.. code-block:: text

   stage           margin  found     p50     p95  over 20 ps  verdict  smallest margin
   placement          0.0    500   -36.8    72.2       38.6%     FAIL             52.2
   cts               17.0    500     6.8    79.2       39.2%     FAIL             59.2
   global_route      46.0    500     8.4    61.7        3.6%     pass             41.7

Global route passes with its 46 ps. Placement and the tree fail: their
p95 of 72 and 79 ps against p50 of -37 and 7 ps is spread, not offset,
and a margin that covers it (52 and 59 ps) would ask the early repairs
for more than global route then loses. The table is left as it is until
the spread is traced.

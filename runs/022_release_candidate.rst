Run 022: clean build of bf282df through ``make signoff``
========================================================

Run 022 is ``make signoff NUM_CORES=8`` on a new worktree of
``bf282df`` with an empty build folder. The RTL is the second freeze's
(``2cb3905``, RTL of ``2931c5c``), and the flow has the stage margins of
``flow/stage_margins.tsv`` (placement 0, tree 17, global route 46 ps) and
the single tree root of ``9a29e48``. It is the first routed run with both.
The log times below are the files' write times.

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
   * - synthesis
     - 14:17 (started 14:13)
     -
     -
     -
     -
   * - floorplan, global placement, stitching, placement repair
     - 14:22
     -
     -
     -
     -
   * - detailed placement
     - 14:28
     - -20.0 (-25.6 after the stage's last report)
     - -1.35 (-1.91)
     - +20.1 (ideal clocks)
     - 163,521
   * - tree and setup repair
     - 14:36
     - -0.8
     - -0.0008
     -
     - 172,854
   * - hold at SS alone
     - 14:39
     - -0.8
     - -0.0008
     - +9.0 SS (297 buffers, then 1)
     - 182,922
   * - hold at FF alone
     - 14:42
     -
     - 0
     - -0.4 FF (20 buffers)
     - 188,531
   * - global route and repair
     - 14:59
     - +33.8
     - 0
     -
     - 188,656
   * - detailed route
     - 15:49
     -
     -
     -
     -
   * - finish (fill, GDS)
     - 15:55
     -
     -
     -
     - 1,216,158 fillers

From the empty folder to GDS took 1 h 42 min. Global routing met no
overflow on any layer, with 1,991,055 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1114701        449068           40.29%             0 /  0 /  0
   M3             2220079       1059621           47.73%             0 /  0 /  0
   M4             1650711        432165           26.18%             0 /  0 /  0
   M5             2003049        568220           28.37%             0 /  0 /  0
   M6             1674988        184649           11.02%             0 /  0 /  0
   M7             1868426         92653            4.96%             0 /  0 /  0
   Total         10531954       2786376           26.46%             0 /  0 /  0

The global-route stage aims its setup repair at its 46 ps margin and
stops at +33.8 ps with RSZ-0062. Its report also prints hold at
-194.6 ps (SS) and -212.2 ps (FF); that report loads all three corners in
one session, where the control clock's latency is mixed between corners
(see the note in ``flow/scripts/hold.tcl``). We did not trace these two
figures on this run: sign-off's timing group, one corner a session, is
the reading that counts, and it had not reported (below).

The router took 41 min with eight threads, peaked at 27.9 GB and left no
violation and no antenna violation. Design area is 49,075 um2 at 56%
of the core.

Sign-off
--------

``make signoff`` started ``signoff run signoff/moco_cmp.toml -j 4`` on
``6_final`` at 15:55. These groups had reported at 17:00:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 111 s
   PASS  bench        14 of 14 items passed, 154 s
   PASS  placement    4 of 4 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  crossings    4 of 4 items passed, 2244 s
   OPEN  electrical   1 of 13 items passed, 4251 s
   PASS  parasitics   3 of 3 items passed, 4254 s
   PASS  corners      11 of 11 items passed, 4263 s
   OPEN  slack        29 of 36 items passed, 4264 s
   PASS  power        4 of 4 items passed, 4567 s

The open timing items, from sign-off's lines (OPEN: each is on the
pending list):

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS
     - -25.4 ps, packer ``released[21]`` to ``g_word[1].data[18]``; 6 of
       81,803 endpoints miss, 0.088 ns in all (run 014: -47.5 ps)
   * - hold, func and shift
     - -61.6 ps at SS (1,071 endpoints, 16.0 ns), -54.2 ps at TT (1,664,
       19.6 ns), -49.5 ps at FF (3,289, 31.8 ns); the worst path at each
       corner ends on a scan input (SI)
   * - slew
     - 188 pins over at SS, worst ``u_dispatch/g_out[1].u_gate/u_icg/SE``
       at 517.6 ps against 320 ps; 2 pins at TT and 2 at FF
   * - capacitance
     - 3 pins over in every corner, worst ``u_dispatch/_10278_/Y`` at
       26.2 fF against 23.04 fF

Hold at the flow's stages read +9.0 ps at SS and -0.4 ps at FF, each
corner alone after the tree, so 50 to 62 ps of hold is lost between the
tree's repair and sign-off's routed parasitics, mostly on scan inputs.
We have not traced where. The ECO stage, which repairs hold and slew on
sign-off's parasitics, did not run on this database.

The timing (clocks), rtl, gatesim, mutants, drc, routing, macros, grid
and ir groups had not reported when the session had
to stop, and the run was ended with it, so this run has no verdict, and
``make views``, the own checks and the ECO did not run on it. On run 013
the whole run took 3 h 42 min at six jobs, and the clocks group alone
12,250 s. A run that is to end with a verdict needs that time after the
GDS, which is about 5 h 30 min from an empty folder at these settings.

Run 014: fitted layer RC and the tree's slew changes, to global route
=====================================================================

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

Not done
--------

- Detailed route, fill and GDS have not run. The router needs about
  30 GB, which the whole sign-off run beside it left no room for.
- No sign-off group has run on this run.

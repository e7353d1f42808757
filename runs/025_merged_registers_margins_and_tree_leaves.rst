Run 025: merged registers, stage margins and clock tree leaves
==============================================================

Run 025 is a new build of ``276afef`` at four threads, in a build folder
of its own, begun at 02:53 beside run 024. It changes four inputs
against run 023:

- the RTL keeps one register of each pair that this machine's synthesis
  merged (``abefab3``, README, Second freeze);
- the layer RC table is fitted on run 023's routed nets, since run 023
  read the capacitance of M4, M6 and M7 -5.2%, +6.4% and -11.8% off the
  run 013 fit (``0190152``);
- the setup margins at placement and after the tree are 53 and 60 ps, the
  smallest that pass run 023's facts, rounded up (``0190152``,
  ``doc/flow.rst``, Stage margin table);
- clock tree leaves are clusters of at most 10 sinks within 20 um
  (``276afef``).

Clock tree leaves
-----------------

On run 023's routed wires, extracted by the flow and timed at TT, 50
clock pins had more than 60 ps of slew, up to 74.3 ps, all of them
flops of 13 packer slots. Each slot's 32 flops are clocked by a gate and
a two-level H-tree of four leaves. Clustered by the buffer's capacitance
limit, the leaves held 8 to 12 sinks each over up to 15 x 48 um (slot 87
of tile 1: 32 sinks over 23.4 x 69.0 um). The tree builder now clusters
at most 10 sinks within 20 um. On run 025 the log shows the new
clustering for the register trees, but the slot trees are still built
as two-level H-trees of four leaves, since their 32 sinks stop at its
15-sink limit. Slot 87 of tile 1 was placed over 43.3 x 27.0 um, and its
average sink wire fell from 42.1 to 35.1 um. Whether the slot pins now
meet 60 ps at TT will be known after routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ends at
     - setup SS (ps)
     - hold (ps)
     - instances
     - run 023 setup SS (ps)
     - run 023 instances
   * - synthesis
     - 03:05
     -
     -
     -
     -
     -
   * - detailed placement and its repair (53 ps margin)
     - 03:31
     - +6.4
     - +19.8
     - 163,520
     - -25.6
     - 163,521
   * - tree and its setup repair (60 ps margin)
     - 03:55
     - +29.1
     -
     - 171,699
     - -0.8
     - 172,854
   * - hold at SS alone (10 ps margin)
     - 04:04
     - +28.1
     - +9.3 SS
     - 181,646
     - -0.8
     - 182,922
   * - hold at FF alone (0 ps margin)
     - 04:15
     -
     - -0.3 FF
     - 185,907
     -
     - 188,531
   * - global route and repair (46 ps margin)
     - 05:16
     - +39.0
     -
     - 186,102
     - +4.5
     - 188,753

The hold stage at SS inserted 9,552 and 395 buffers in two rounds, and
the one at FF 4,252 and 8. The global route stage's hold reading
(-199.3 ps at SS and FF) comes from the session with both corners
loaded, where the control clock's source latency mixes them
(``flow/scripts/hold.tcl``). Its slew repair found 113 violations
against the stage's 300 ps aim and left 5 nets over it, and its setup
repair stopped short of the 46 ps margin (RSZ-0062).

Detailed routing began at 05:27, beside run 024's sign-off, under a
watch that stops it if the machine has less than 3 GB free, so that
sign-off keeps its memory.

Checks on this RTL
------------------

``.ci/run`` ran at four threads in this build folder on ``2b41459``,
whose RTL and flow up to global placement are this run's, so the flow
step reused its stages. All 17 steps passed: the X check, the
tag monitor probe, four power-up states, the ``in_ready`` cone check and
its probe, sign-off's lock, design, bench, coverage and mutants groups
(survivors 9, 91, 100 and 102, whose reasoning is in
``doc/design_review.rst``), the early sign-off of the placement (lock,
placement, exceptions, constrained, sdc), the floorplan targets, the
scan shift through all eight chains of the stitched placement (457 s),
the SLVT share and the scripts' self-tests. Before it, sign-off's rtl group alone on this RTL's
synthesized netlist (``-D final`` naming it) proved 40,296 of 40,296
registers and 1,100 of 1,100 macro inputs, and the lockstep comparison
with ``de7cfca`` passed all 10 runs.

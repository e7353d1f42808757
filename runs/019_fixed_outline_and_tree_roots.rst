Runs 019 to 021: fixed outline, hold margins and one clock root
===============================================================

Run 019 took the merged RTL (``45bcdb7`` synthesis) from an empty build
folder into the outline that the specification fixed at the freeze
(``c74e894``, core 281.286 x 309.42 um). Eight threads. The floorplan
reads 46.5% starting utilization (21,897 um2 of cells and 18,604 um2 of
macros) and placement ended at -19.1 ps setup at SS.

Hold buffers and the overflow of run 019
----------------------------------------

Run 019 also repaired hold at FF with a 10 ps margin, as at SS, to leave
less to the ECO. That took 14,579 hold buffers at FF against 4,630 in run
018 at 0 ps, 28,077 with those of SS, and 202,092 instances in all.
Global route then ended on the overflow:

.. code-block:: text

   M4   1650711   494181   29.94%   3 / 1 / 104
   M6   1674988   216382   12.92%   3 / 0 / 198
   Total                            10 / 7 / 447
   [ERROR GRT-0116] Global routing finished with congestion.

Every region in the congestion report lies in the packer, in the lower
left corner of the core (x 12 to 34 um, y 23 to 56 um), among the slot
clocks' leaves and the packer's own nets.

The hold misses before repair were classified on run 019's tree, at SS
in the stage's own timing:

.. list-table::
   :header-rows: 1

   * - endpoint pin
     - failing
     - of which below -30 ps
     - TNS (ns)
   * - scan input (SI)
     - 8,658
     - 3,134
     - -215.2
   * - data input (D)
     - 2,010
     - 694
     - -48.9
   * - SRAM inputs
     - 183
     - 17
     - -2.6

Four in five failing endpoints are scan inputs fed straight from the
previous flip-flop of the chain, and the worst path showed why. The tree
builder had given the registers on the clock port's own net a tree of
their own (``core_clk_regs``), with a chain of six delay buffers from
the port to match the latency of the gated tree, so the two trees met
only at the port. A hold check between them got no reconvergence credit
(0.00 ps) for the derates on some 500 ps of each tree:

.. code-block:: text

   launch  core_clk (in) 73.34, delaybuf_105 ... clkbuf_leaf_309_core_clk_regs  485.63
   capture core_clk (in) 119.68, clkbuf_0_core_clk ... g_entry[6].entry_clk     659.25
           clock reconvergence pessimism 0.00
           slack (VIOLATED) -123.37

Fix
---

- The tree stage now hangs the first buffer after such a chain on the
  gated tree at the same arrival and removes the delay buffers
  (``9a29e48``). On run 019's placement the register tree's root moved
  onto ``clknet_2_1_1_core_clk`` (-1.9 ps) and six delay buffers went.
  Hold TNS at SS before repair went from -266.7 to -222.2 ns and the
  failing endpoints from 10,851 to 9,199. The worst hold miss became
  worse (-117.2 to -133.7 ps), on paths whose trees now share only the
  root buffer, so the register tree stays much deeper than the gated
  branches and the skew is not removed.
- Hold at FF is repaired at 0 ps again, and what routing takes from it
  is left to the ECO.

Run 020 restarted from run 019's placement with both changes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 020
   * - hold at SS before its repair (ps)
     - -123.4
     - -93.0
   * - hold buffers at SS, at FF
     - 13,439, 14,638
     - 12,751, 5,220
   * - instances after the hold repair at FF
     - 202,092
     - 191,981
   * - global route overflow
     - 447
     - 0
   * - setup at SS after the repair at global route (ps, TNS ns)
     - not reached
     - -30.2, -0.032
   * - wire after global route (um)
     - 2,140,364
     - 2,044,745

Run 021 takes the RTL with the register changes for the rtl check
(``2931c5c``, merged as ``2cb3905``) from the placement on which that check
passed, with the tree stage of run 020.

Not done
--------

- The scan chains are stitched by location before the tree, so
  neighbours in a chain often sit on branches with 100 ps between their
  arrivals. Stitching again after the tree, in the order of the leaves,
  was not tried.
- ``-balance_levels`` on the tree builder gave the same tree on run
  019's placement and was not kept.

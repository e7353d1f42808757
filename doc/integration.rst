Integration notes
=================

Moco-CMP is delivered as the hard block ``moco_cmp``: one flat level in
ASAP7 with 13 SRAM macros, three clocks, an asynchronous reset, a grid up
to M9 and all signal pins on M4 and M5. These notes give what a chip
integrator needs to place it, feed it, clock it and time it, and which
views carry it.

Every figure below was measured on run 014's routed database
(``runs/014_fitted_rc_and_tree_slew.rst``, built at ``e7afa06`` from the
RTL of ``3b8865d``) with sign-off's parasitics of it, unless another run
is named. Run 014 is not signed off: sign-off's timing group reads setup
-47.5 ps and hold -113.4 ps at SS on it (``signoff/pending``), so its
views serve to set up the integration and must be written again from
the signed-off run.

Outline
-------

The block is a rectangle of 283.446 x 311.580 um (88,316 um2) in
orientation R0, origin at its south-west corner. The core is 281.286 x
309.420 um, inset by 1.080 um on every side, and holds the rows of site
``asap7sc7p5t``. The margin holds no cell, only the pin stubs. The outline
is fixed since the RTL freeze (``flow/scripts/floorplan.tcl``).

Pins
----

All 1,580 signal pins are on the west, north and south edges. The east
edge has none. The table is the output of
``python3 scripts/views/pin_table.py`` on run 014's database. Positions
are the pin centres along the edge, in um from the south-west corner,
and the west edge is listed from north to south.

.. list-table::
   :header-rows: 1
   :widths: 8 22 8 8 18 36

   * - edge
     - pins
     - layer
     - count
     - from, to (um)
     - order
   * - west
     - ``axi_araddr[11:0]`` to ``axi_wvalid``
     - M4
     - 106
     - 309.564, 234.108
     - address and data buses bit 0 northmost, in the order araddr,
       arready, arvalid, awaddr, awready, awvalid, bready, bresp,
       bvalid, rdata, rready, rresp, rvalid, wdata, wready, wstrb, wvalid
   * - west
     - ``in_data[63:0]``
     - M4
     - 64
     - 233.388, 188.124
     - bit 0 northmost
   * - west
     - ``in_bytes[3:0]``, ``in_last``, ``in_ready``, ``in_tag[7:0]``,
       ``in_valid``
     - M4
     - 15
     - 187.404, 177.372
     - bit 0 northmost
   * - west
     - ``in_data[127:64]``
     - M4
     - 64
     - 176.652, 131.340
     - bit 64 northmost
   * - west
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``ctl_phase``,
       ``scan_en``, ``test_mode``
     - M4
     - 6
     - 130.620, 127.068
     - in this order
   * - west
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - M4
     - 16
     - 126.348, 115.548
     - bit 0 northmost
   * - west
     - ``out_data[127:0]``, ``out_last``, ``out_len[16:0]``, ``out_raw``,
       ``out_ready``, ``out_tag[7:0]``, ``out_valid``
     - M4
     - 157
     - 114.828, 2.700
     - bit 0 northmost
   * - north
     - ``bus_in[575:0]``
     - M5
     - 576
     - 100.092, 199.932
     - bit 0 westmost, x rising with the bit
   * - south
     - ``bus_out[575:0]``
     - M5
     - 576
     - 100.092, 199.932
     - bit 0 westmost, at the x of ``bus_in`` of the same bit

The west pins are 0.240 x 0.024 um stubs on the M4 tracks, 0.72 um
apart. The bus pins are 0.024 x 0.240 um stubs on the M5 tracks, 0.174 um
apart on average, in the neighbours' bit order over x = 100 to 200 um.
``bus_in[i]`` lies straight above
``bus_out[i]``, so a column of blocks passes the bus down without a
crossing. The supply pins are on M9 (see `Power`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty (setup, hold)
     - domain
   * - ``core_clk``
     - ``core_clk``
     - 1.25 ns
     - 38, 8 ps
     - engines, back end, streams, counters
   * - ``ctl_clk``
     - none, ``core_clk`` divided by two inside
     - 2.5 ns
     - 75, 8 ps
     - AXI4-Lite port and register file
   * - ``fabric_clk``
     - ``fabric_clk``
     - 1.0 ns
     - 30, 8 ps
     - return-bus pipeline only

``fabric_clk`` is asynchronous to ``core_clk``, and no signal crosses
between them. ``ctl_clk`` is not a pin. Its rising edges are every other
``core_clk`` rising edge, and ``ctl_phase`` is high in the core cycle that
ends on one, so that an AXI4-Lite master on ``core_clk`` can align to it
(``doc/interface.rst``, Clocks).

The insertion delay at the clock sinks was measured by
``scripts/clock_insertion`` (``make clock_insertion``), one corner a
session, with the views' func SDC without a driver on the clock ports.
The delays therefore count from the edge at the block's clock pin. A
sink's delay is midway between its early and late arrival, with the
SDC's 5% derates, and skew is the spread of that delay over the sinks.

.. list-table:: Insertion delay from the clock pin, run 014 (ps)
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - mean
     - earliest early
     - latest late
     - skew
   * - ``core_clk``
     - 38,192 flip-flops
     - SS
     - 618.6
     - 521.9
     - 824.1
     - 218.4
   * -
     -
     - TT
     - 488.4
     - 417.4
     - 619.7
     - 138.1
   * -
     -
     - FF
     - 419.3
     - 361.3
     - 511.0
     - 93.8
   * - ``core_clk``
     - 13 SRAMs
     - SS
     - 602.2
     - 548.0
     - 671.3
     - 46.9
   * -
     -
     - TT
     - 480.3
     - 436.9
     - 541.6
     - 43.4
   * -
     -
     - FF
     - 416.6
     - 379.4
     - 473.3
     - 40.8
   * - ``ctl_clk``
     - 83 flip-flops
     - SS
     - 687.1
     - 641.2
     - 733.9
     - 5.0
   * -
     -
     - TT
     - 539.0
     - 503.2
     - 575.6
     - 4.5
   * -
     -
     - FF
     - 455.8
     - 425.6
     - 486.9
     - 4.6
   * - ``fabric_clk``
     - 1,152 flip-flops
     - SS
     - 255.7
     - 228.0
     - 300.6
     - 36.8
   * -
     -
     - TT
     - 205.5
     - 183.2
     - 243.1
     - 31.6
   * -
     -
     - FF
     - 177.4
     - 157.6
     - 210.6
     - 28.8

The ``core_clk`` skew of run 014 is mostly the 5,446 flip-flops of the
Huffman builder's row clock that sit behind a buffer that placement
repair split off the gated clock net. At SS they arrive 708.5 to
775.2 ps from the pin, and the other 32,746 flip-flops spread over
147.0 ps (556.8 to 703.8 ps). The tree stage has removed such buffers
since ``df3ff24``, which no routed run has used yet.

With the flow's own SDC, which drives the clock pins from a ``BUFx2``,
the same script gave at SS means of 715.1, 782.5 and 281.6 ps for
``core_clk``, ``ctl_clk`` and ``fabric_clk`` and a ``core_clk`` skew of
215.9 ps, which are sign-off's figures for run 014. The driver adds about
96 ps on ``core_clk``, whose pin carries 40 fF, and 26 ps on
``fabric_clk``.

Port budgets
~~~~~~~~~~~~

Every budget is the part of the period taken outside the block, counted
from the mean arrival of the port's clock at the block's registers
(``doc/interface.rst``, Ports). In the views' SDC each budget is a
``-reference_pin`` on the register whose clock arrives nearest that mean.
At the block's pin, an input must therefore be valid by the mean
insertion delay plus its budget after the clock edge at the clock pin,
and an output is valid by the mean insertion delay plus the period less
its budget. For ``in_valid`` at SS this is about 618.6 + 500 = 1,118.6 ps
after the ``core_clk`` edge at the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget each way
   * - ``in_*``, ``ctl_phase``
     - ``core_clk``
     - 500 ps
   * - ``out_*``
     - ``core_clk``
     - 560 ps
   * - ``axi_*``
     - ``ctl_clk``
     - 1,100 ps
   * - ``bus_in``, ``bus_out``
     - ``fabric_clk``
     - 500 ps
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 625 ps in func, 4 ns in shift
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - ``fabric_clk``
     - 500 ps in func, 4 ns in shift

``core_rst_n`` is asynchronous (see `Reset`_). In shift mode both clocks
run at 10 ns and every functional port has 2 ns each way.

Reset
-----

``core_rst_n`` is the only reset and is active low. It is synchronized in
the block by two flip-flops on ``core_clk``, and the control reset follows
that synchronizer on control edges, so the pin needs no timing to a
clock edge. The SDC bounds it to 1,250 ps from the pin to the first
synchronizer stages, whatever the clock tree adds, and it has no hold
check.

- The pulse must be at least 8 ``core_clk`` cycles long, with ``core_clk``
  running. A shorter pulse has no specified outcome.
- At power-up ``core_clk`` must run while ``core_rst_n`` is low, because
  nothing is reset before the synchronizer has clocked it.
- ``in_ready`` and ``out_valid`` are low from A2, the core edge after the
  first one that samples the pin low (A1), and the AXI4-Lite readies and
  valids after C2, the second control edge at or after A3 (A6 at the
  latest). Tiles
  and transactions not complete by then are dropped and must be sent
  again.
- After release the first input beat can be taken at the seventh core
  edge (E7) and the first AXI4-Lite handshake completed at the eighth
  (E8), counted from the first edge that samples the pin high.
- The return bus keeps running through a reset, and ``scan_out`` is not
  affected.

The edge-by-edge sequence is in ``doc/interface.rst`` (Reset).

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal.
Its grid (``flow/scripts/pdn.tcl``) is:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width, pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018, 0.54
   * - M5
     - vertical straps, also over the SRAMs, stacked to M8 there
     - 0.12, 5.4
   * - M6
     - horizontal straps, left out over the SRAMs
     - 0.288, 5.4
   * - M8
     - horizontal straps
     - 1.6, 10.8
   * - M9
     - vertical straps, 14 of each net, the supply pins
     - 1.6, 20.48

The supply pins are the M9 straps themselves, each 1.6 um wide and
running from y = 1.071 to 310.509 um: VDD at x = 7.480 + 20.48 k um and
VSS at x = 4.280 + 20.48 k um, for k = 0 to 13, the x of each strap's
west edge. The chip's grid must connect to every strap.

Sign-off's power section sets only the mode (func), so its IR check fed
the grid over every M9 strap. On run 013, whose grid run 014 keeps, it
read 2.32% (16.2 mV) on VDD and 2.67% (18.7 mV) on VSS against the
specification's 3% per rail, for 162.7 mW. That leaves 0.68 and 0.33
points of a 3% chip budget for the drop of the chip's grid up to the
straps. The power and the drop rest on the SRAMs' typical views and on
the macro power that the specification assumes (3 or 6 mW a macro,
51 mW in all), so both are estimates.

Keep-outs
---------

- The abstract obstructs M1 to M9 over the whole outline, so the chip
  routes no wire across the block and places no cell inside it.
- Signals reach the pins at the edge on the pin's own layer, M4 on the
  west edge and M5 on the north and south edges.
- M8 and M9 over the block are the block's own grid (see `Power`_).

Return bus
----------

The crossbar's 576-bit return bus enters on ``bus_in`` at the north edge
and leaves on ``bus_out`` at the south edge. ``bus_out`` is ``bus_in``
two ``fabric_clk`` rising edges later, exactly. The first stage sits
along the north edge and the second along the south edge, with the wires
between them on M5 and M7 over engine 1's macros. The pipeline has no
reset, so ``bus_out`` is unknown for the first two fabric cycles after
power-up and never depends on ``core_rst_n``. Scan chains 6 and 7 run
through it in shift mode.

At SS the model gives ``bus_in[0]`` a setup of -23.8 ps and a hold of
57.4 ps against the ``fabric_clk`` pin, and ``bus_out[0]`` a clock to
output of 396.0 ps at 5.76 fF.

Views
-----

``make views`` writes the views of a routed database to ``build/views/``
(``doc/flow.rst``, Views). On run 014 each passed its check, and each
Liberty session took about 3.5 minutes and 3.7 GB at two threads:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - file
     - size
     - content and check
   * - ``moco_cmp.gds``
     - 413 MB
     - layout with fill, streamed with the platform's layer map; one top
       cell, 283.446 x 311.580 um. The 13 SRAM cells are empty, because
       the kit's SRAMs have no layout.
   * - ``moco_cmp.lef``
     - 241 kB
     - abstract, ``CLASS BLOCK``; 1,582 pins (428 on M4 west, 576 on M5
       north, 576 on M5 south, VDD and VSS with 14 M9 shapes each);
       obstructions on M1 to M9 over the outline
   * - ``moco_cmp.v``
     - 46 MB
     - netlist without fill and taps, 209,608 instances
   * - ``moco_cmp_physical.v``
     - 128 MB
     - netlist with supplies and the 1,181,006 fill and tap cells
   * - ``moco_cmp_func.sdc``, ``moco_cmp_shift.sdc``
     - 7 kB, 6 kB
     - one per mode, plain SDC in ps and fF; read back, each gives the
       flow's 4,756 commands in OpenSTA's form, the shift SDC with its
       reference registers set aside
   * - ``moco_cmp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1.3 MB each
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C); 2,326 arcs each
   * - ``moco_cmp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 443 MB each
     - sign-off's extraction, 207,847 nets. The kit has one set of
       extraction rules, so the three files are the same.

The models were written from the func SDC without a driver on the clock
ports, so no arc carries the driver's delay. ``write_timing_model`` leaves
the SDC's derates and clock uncertainty out of the arcs (a derate of 2.0
on a test netlist changed no arc), so the arcs are at the corner's
nominal delay and the chip's own derate applies to them as to any cell.
``write_timing_model`` also relates no arc to a clock generated
inside the block, so for the models the divider's ``ctl_clk`` gives way
to ``core_clk`` through the same gate. The AXI4-Lite arcs are therefore
related to ``core_clk``. That port moves only on control edges, so the
chip times it over two ``core_clk`` cycles, with a multicycle of 2 for
setup and 1 for hold on those pins.

.. list-table:: Sample arcs (ps, outputs at 5.76 fF)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``in_ready`` clock to output
     - 1,155.1
     - 905.9
     - 767.6
   * - ``out_valid`` clock to output
     - 1,135.8
     - 906.2
     - 782.1
   * - ``axi_rvalid`` clock to output
     - 925.3
     - 711.8
     - 589.8
   * - ``in_valid`` setup, hold
     - -219.9, 388.9
     - -209.2, 326.4
     - -205.4, 299.8
   * - ``axi_awvalid`` setup, hold
     - -433.6, 636.5
     - -362.9, 503.1
     - -320.8, 428.0
   * - ``core_clk`` tree, min and max
     - 549.4, 784.9
     - 439.4, 590.2
     - 380.3, 486.7

Of the 783 outputs, 781 have a clock-to-output arc. ``axi_bresp[0]`` and
``axi_rresp[0]`` are constant 0. Of the 795 data inputs, 771 have setup
and hold arcs. The 22 unread AXI4-Lite address and data bits have none,
nor do ``scan_en`` and ``test_mode``, which func mode holds at 0.

Estimates
---------

The SRAM macros have typical views only, which serve SS and FF as well
with a 10% derate. The following rest on them and are estimates:

- the block's own timing at SS and FF, the sign-off slacks included;
- the clock figures at SS and FF, in the part that the SRAM clock pins
  load with their typical pin capacitance;
- the power and the IR drop (see `Power`_).

No port of the models has a path through an SRAM: the Liberty session
lists the ports in the fan-in of an SRAM input or the fan-out of an SRAM
output, and found none at SS, TT or FF. The model arcs therefore do not
rest on SRAM timing.

Open
----

- Run 014 is not signed off, and its views are not the hand-off. They
  must be written again from the first signed-off run, which will also
  carry the tree stage's change for the split row clock.
- The AXI4-Lite multicycle at the chip follows from the port's protocol,
  not from the views, and no chip-level run has checked it.
- The abstract carries no antenna data, because the kit's LEF has no
  antenna rules.

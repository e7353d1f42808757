Run 024: the ECO routed from its own guides
===========================================

Run 024 is ``make eco`` and then ``make signoff`` on ``583c082``, in the
build folder of run 023. The content stamps of ``583c082`` matched every
stage of run 023 up to the ECO's repair (``7_1_eco_repair``), so only
the ECO's routing stage ran again. The RTL is therefore still the second
freeze's, with the registers that this machine's synthesis merged
(``runs/023_slew_margin_and_eco_extraction.rst``).

Cause and fix
-------------

On run 023 the ECO's route opened the 10,133 nets that the repair had
left without wires and the 37,053 routed nets that passed within 0.3 um
of a changed cell, and kept 135,102 nets as routed. It stopped in its
first iteration on a flop's D pin without an access point (DRT-1231).
'signoff help closing' gives two remedies: destroy the named pin's net
as well and route again, or destroy every wire and route from the
guides. The router names only the first such pin, after a whole pin
access and part of an iteration (about 30 minutes here), so the first
remedy could take several rounds. ``eco_route.tcl`` now routes the design
globally again, destroys every signal wire and routes all nets from
those guides (``ECO_ROUTE=open`` keeps the old selection).

Route
-----

The stage began at 02:08. Pin access took 21 minutes at eight threads,
and the global route found no overflow:

.. code-block:: text

   eco route (full): 10133 nets without wires, 172155 routed nets opened, 0 kept as routed, 5425 changed cells

Detailed routing took 1 h 37 min at ten threads and peaked at 28.6 GB,
against 1 h 29 min and 27.7 GB for run 023's own route. Its violations
by iteration were 62,939, 10,215, 8,004, 217, 9, 4 and 0. The stage
ended at 04:37 with no router or antenna violation.

.. list-table::
   :header-rows: 1

   * - database
     - wire (um)
     - vias
     - design area (um2)
     - fillers
   * - ``6_final`` (run 023)
     - 1,618,613
     - 2,110,354
     - 49,089 (56%)
     - 1,215,693
   * - ``7_eco``
     - 1,639,343
     - 2,150,612
     - 49,408 (57%)
     - 1,205,051

.. image:: route_24.png
   :alt: routed moco_cmp after the ECO, run 024

Timing in the flow
------------------

``make eco_timing`` extracts ``7_eco`` with OpenRCX and the platform's
rules and times it at SS, TT and FF in one session, with the control
clock's hold left to sign-off as in the ECO's repair. Its first version
read a path end after the next search had freed it and crashed (signal
11), so the figures below come from the corrected script
(``flow/scripts/eco_timing.tcl``), run by hand with the make recipe's
environment while ``make signoff`` ran in the same folder.

.. list-table::
   :header-rows: 1

   * - reading (flow's extraction)
     - setup SS (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
     - slew and cap pins
   * - ``6_final``, before the repair
     - -81.0 (3)
     - -67.2 (207)
     - -47.7 (544)
     - -44.3 (2,225)
     - 71
   * - after the repair, new cells estimated
     - -18.0 (2)
     - -4.4 (1)
     - -18.0 (1)
     - -24.6 (3)
     - 42
   * - ``7_eco``, routed and extracted
     - -8.5 (3)
     - -1.5 (9)
     - +1.3 (0)
     - -10.6 (118)
     - 27

Failing endpoints are in parentheses. Setup at TT and FF has 133.1 and
168.0 ps to spare. The remaining misses in this reading:

- setup: packer ``released[21]`` to ``g_word[1].data[26]``, ``[19]`` and
  ``[18]`` (-8.5, -3.7 and -0.6 ps), the path that run 023 missed by
  81.0 ps;
- hold at FF: 118 endpoints, the worst at an SRAM's write data
  (``u_engine0/u_window/u_odd/u_macro/wd_in[52]``);
- slew: the worst are the inputs of the ECO's own hold buffers on the
  window SRAMs' nets (up to 335.7 ps against 320 ps) and the clock
  divider's gate enable (``u_clk_div/u_gate/u_icg/SE``, 327.9 ps).

A race in the build folder
--------------------------

``make eco_timing`` and ``make signoff`` were first started together in
the same folder. Both rewrote the repair stage's content stamp at once,
its time became newer than ``7_1_eco_repair.odb``, and both began to
build that stage again. They were stopped within 20 seconds, before
either wrote a database. The stamp's content equalled the hash of its
inputs, and its time was set back so that the stage stood as built. Only
one make may run in a build folder.

Sign-off
--------

``make signoff`` began at 04:47 with ``signoff run signoff/moco_cmp.toml
-j 4 -D final=7_eco`` and the project's own checks beside it. These
groups had reported by 07:41:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 166 s
   PASS  size         2 of 2 items passed, 209 s
   PASS  structure    7 of 7 items passed, 269 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        14 of 14 items passed, 365 s
   PASS  coverage     3 of 3 items passed, 550 s
   PASS  placement    4 of 4 items passed, 610 s
   PASS  equiv        6 of 6 items passed, 706 s
   PASS  grid         7 of 7 items passed, 4575 s
   PASS  crossings    4 of 4 items passed, 5352 s
   PASS  gatesim      20 of 20 items passed, 7743 s
   PASS  lvs          7 of 7 items passed, 7888 s
   OPEN  electrical   3 of 13 items passed, 9703 s
   PASS  parasitics   3 of 3 items passed, 9718 s
   OPEN  slack        31 of 36 items passed, 9726 s
   PASS  corners      11 of 11 items passed, 9726 s

Sign-off extracts the layout again. Its timing sessions at SS and TT
had written their reports by 06:53, and we read them before the slack
and electrical groups had judged them. Their setup and hold agree with
the flow's extraction to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
     - slew pins
     - capacitance pins
   * - func SS
     - -8.5, ``released[21]`` to ``g_word[1].data[26]``
     - -1.5, out stage ``g_beat[0].g_word[0].data[19]`` SI
     - 27
     - 1
   * - func TT
     - met
     - +1.3
     - 2
     - 1
   * - shift SS
     - met
     - -1.5
     - 27
     - 1
   * - shift TT
     - met
     - +1.3
     - 2
     - 1

On run 023's ``6_final`` the same sessions read setup -81.0 ps, hold
-40.1 ps at SS and -34.6 ps at TT, and 68 slew pins at SS. The worst
slew pin is now the input of one of the ECO's hold buffers in engine 1's
input chain (``u_engine1/u_chain/u_chain/eco_hold_126320765/A``, 436.2
ps at SS against 320 ps), and 12 of the 27 are such inputs in the token
buffers, window SRAMs and input chains. The ECO places each hold buffer
at its load pin, so the long wire that fed a macro pin now ends on the
buffer's input, which has a slew limit. The capacitance pin is
``u_dispatch/_10088_/Y`` (23.8 fF against 23.04 fF at SS). The slack group then failed setup at SS (3 endpoints, 12.8 ps in all)
and hold at SS (9 endpoints) and FF (-10.6 ps on 125 endpoints, the worst
at ``u_engine0/u_window/u_odd/u_macro/wd_in[52]``, an estimate since the
SRAM views are typical only), in both modes, and passed TT. The
electrical group failed the 27 and 2 slew pins above and the one
capacitance pin in every corner (up to 23.87 fF at FF). The clocks, rtl,
mutants, drc, routing, macros, power and ir groups had not reported when
this record was written, so the run has no verdict yet. Its rtl group checks the
second freeze's RTL, whose merged registers failed it on run 023.

Run 001: first synthesis
========================

The first full synthesis of ``moco_cmp`` ran on the integrated RTL at
commit ``e330074`` (``COMPARE_BYTES`` = 16), with ORFS synthesis at the
WC corner, LVT and SLVT cells, ``SYNTH_HIERARCHICAL`` = 1 and an empty
adder map. It took 28 minutes 35 seconds of Yosys.

.. code-block:: text

   Chip area for top module '\moco_cmp': 51007.095700
     of which used for sequential elements: 12039.347520 (23.60%)
   41282  1.2E+04   DFFHQNx1_ASAP7_75t_L
   24611 1.79E+03   BUFx2_ASAP7_75t_L

The netlist has 269,098 cells, of which 41,282 are flip-flops and
24,611 are ``BUFx2``. Standard cells take 32,403 um2 and the 13 macros
18,604 um2. The specification planned about 48,000 placed instances and
about 14,000 flip-flops in core and control.

.. list-table:: Largest modules
   :header-rows: 1

   * - module
     - cells
     - area (um2)
   * - ``moco_packer``
     - 99,231
     - 11,870
   * - ``moco_huff_build``
     - 44,086
     - 5,592
   * - ``moco_engine_lookahead`` (each of two)
     - 15,909
     - 1,922
   * - ``moco_backend_build``
     - 13,747
     - 1,578
   * - ``moco_backend_table``
     - 9,287
     - 1,026
   * - ``moco_dispatch``
     - 7,611
     - 984

Diagnosis: the back end holds about 16,500 flip-flops of its own (8,200 in
the two reorder buffers, 4,400 in lane state, 2,600 in code lengths and
codes) plus 7,500 in the Huffman builder, and ASAP7 has no flip-flop with
an enable, so every held bit also costs a multiplexer. The reorder buffer
has two dynamic write ports and a 128-way read, and its pending flags use a
subtract-and-compare for each of 256 slots.

Decisions that followed:

- The packer, the builder with the code-table logic, and the engine's
  lookahead and dispatcher are reworked for area, with the same outputs.
- ``COMPARE_BYTES`` is set to 8. A generic Yosys synthesis of one engine
  gave 19,769 cells at 16 bytes and 18,911 at 8, and the engine unit bench
  measured 0.291 and 0.279 byte a cycle, so the wider compare buys 4% of
  rate for 860 cells an engine. The throughput goal is 0.4 at 8 bytes.

Not checked in this run: timing, and any stage after synthesis.

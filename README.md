# Moco-CMP

Moco-CMP is the GDeflate tile compression engine of the GPU's compressed
page pool. Tiles of up to 64 KB arrive on a 128-bit valid/ready stream,
one of two LZ77 match engines turns each tile into tokens, and a shared
back end builds a length-limited dynamic Huffman code for every block and
writes the 32-lane GDeflate stream, with its length and a raw flag, to a
second 128-bit stream. An AXI4-Lite port on a divided clock holds
configuration and counters, and the crossbar's 576-bit return bus crosses
the block on its own 1 GHz clock through two pipeline stages. The block is
one flat level, `moco_cmp`, hardened in ASAP7 at 800 MHz with 13 SRAM
macros.

![Floorplan of moco_cmp](runs/floorplan_01.png)

**The design is not signed off.** It has not yet been taken past
placement, and the open items are listed below and in `signoff/pending`.

## Targets and results

@@TARGETS@@

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification (`spec.rst`), unit interfaces, engine, token writer, Huffman builder, back end, ports and registers (`interface.rst`), throughput estimate, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` holds simulation models of the three SRAM macros |
| `model/` | Python reference model (engine, Huffman builder, back end), an independent GDeflate decoder, the workload generator, the throughput estimate, and the writer of the expected outputs in `tests/cases/` |
| `tb/` | self-checking top-level testbench and its run script |
| `tests/` | generated test cases, and the unit testbenches of the engine, token writer, Huffman builder and back end |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up generated from the installed kit, ORFS synthesis settings, and our own Tcl stages from floorplan to ECO |
| `scripts/` | own checks: four-state reset check, floorplan and scan targets |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.11.
Nothing of the kit is copied into the repository: the technology set-up
reads it in place at build time.

## Use

    make synth              # ORFS synthesis of moco_cmp
    make floorplan          # floorplan, macros, pins, power grid, scan swap
    make place_global       # global placement and scan stitching (what CI runs)
    make place              # detailed placement
    bash tb/run.sh          # the nine testbench runs in Verilator
    python3 model/make_cases.py   # regenerate tests/cases from the model

The test command, which `.ci/run` calls, is

    bash .ci/run

It runs `signoff run signoff/moco_cmp.toml --only lock,design,bench,mutants`,
the four-state reset check, the flow through global placement, the early
sign-off on the placed database, and the floorplan and scan target check.
Build products go to `build/`, which is not committed.

## Notes

- Flat timing across a hierarchy does not apply: Moco-CMP is one level.
- The SRAM macros have typical-only Liberty views, so every figure that
  rests on their timing or power is an estimate.

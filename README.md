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

![Routed moco_cmp, run 014](runs/route_14.png)

**The design is not signed off.** The last whole `signoff run` is on
run 013 (`runs/013_clean_build_to_gds.rst`), which took the RTL frozen at
`3b8865d` from an empty build folder to GDS. It passed 21 checks, DRC,
LVS, IR drop, power, gate-level simulation, equivalence with the
synthesized netlist and the constraint checks among them, and left setup,
hold, slew, clock slew, the comparison with the RTL and the size open.
Run 014 (`runs/014_fitted_rc_and_tree_slew.rst`) routed the same RTL with
the fitted layer RC and the tree's slew changes, and sign-off's timing
group on it reads setup -47.5 ps and hold -113.4 ps at SS, the hold
behind a buffer that the placement repair had put on a gated clock. The
tree stage now removes such buffers. The RTL changes listed under RTL
freeze bring synthesis to 140,871 cells against the 144,000 allowed and
the engines to 0.3543 byte a cycle against the required 0.4. Run 018
took the changes before the last one to global route with no overflow
and +2.9 ps setup at SS after repair
(`runs/016_merged_rtl_and_clock_buffers.rst`), the last one (lookups
ahead of the visits, 0.3128 before it) was placed at -42.3 ps, and no
run on them is routed yet. Every open item is listed in
`signoff/pending`.

## Targets and results

Measured figures come from the runs named in each row: run 013
(`runs/013_clean_build_to_gds.rst`, commit `cef0fa0`) for the whole
sign-off run (`runs/signoff.csv`), run 014 (commit `e7afa06`, same RTL)
for the routed views that sign-off's timing group judged, and runs 016
and 018 for the RTL changes after the freeze. Figures that
rest on the SRAM macros' typical-only views are estimates.

| target | specification | measured | status |
|---|---|---|---|
| function | bit-exact GDeflate tiles, 32 lanes | 10 testbench runs pass on commit `3b8865d`, and again on `298d4b5` with the 122 runs of `tb/power_up.sh` and the engine, Huffman builder and back-end unit benches; on `b825963`, with every position inserted and the cases regenerated, the 10 runs, the first 4 states of `tb/power_up.sh`, `scripts/xcheck` and the four unit benches pass, and all 127 case tiles round-trip through `model/decode.py`; every test tile round-trips through `model/decode.py`; `tb/power_up.sh` passes 122 runs from all-ones and random power-up states; gate-level runs from three random starts and from all ones pass on run 013's synthesized and final netlists, and the final netlist is proved equal to the synthesized one (whole sign-off run on run 013); sign-off's comparison of the final netlist with the RTL finds 9,466 of 39,368 registers whose next states differ, because synthesis recoded the state machines to one-hot bits under the RTL's register names; synthesis keeps the RTL encoding since `eb91def`; the rtl check alone on run 016 (RTL of `eee6e02`) fails 423 of 40,402, 358 of them dispatcher flip-flops that the memory passes of synthesis had misnamed, and synthesis maps small memories before those passes since `45bcdb7`, not yet through sign-off; the other 65 read registers that synthesis tied to constants (`signoff/pending`) | **open** |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.1% of lines, 97.7% of branches, 93.3% (28 of 30) and 90.0% (18 of 20, 2 proved equivalent) of mutants on `b825963` (`build/signoff/fn`), survivors 7, 13, 98 and 100 reasoned in `doc/design_review.rst` (Mutants); before that 99.2% of lines, 97.6% of branches, 96.7% (29 of 30) and 85.0% (17 of 20, 2 proved equivalent) of mutants in `signoff run --only design,bench,coverage,mutants` on `eee6e02`; survivors 9, 91, 100 and 102 of that draw each have a test or their reasoning in `doc/design_review.rst` (Mutants); 99.1%, 97.4%, 96.7% and 90.0% in the whole sign-off run on run 013 | met on RTL |
| engine throughput | at least 0.4 byte a cycle at 8-byte compares | 0.3543 in sign-off's bench group on `b825963`, 0.3506 over eight seeds and 0.3437 on the lowest, with every position looked up ahead of the visits, against 0.3041 and 0.3044 for `423d04e` on the same regenerated tiles; 0.388 on the workload tiles alone in the unit bench (`doc/engine.rst`, Lookups ahead of the visits); before that 0.2455 byte a cycle (`FIGURE engine_bytes_per_cycle`, workload run, `3b8865d`); 0.3128 in sign-off's bench group on `eee6e02` (`build/signoff/fn016`) and on `298d4b5`, 0.3058 over eight seeds and 0.2928 on the lowest; 0.357 on the engine unit bench's sustained set on `3b8865d` and 0.402 on `298d4b5`, and 0.330 on the workload tiles alone (`doc/engine.rst`) | **missed** |
| compare width | 8 to 16 bytes | 8 | met |
| size | about 48,000 placed instances | 140,871 cells without buffers and ties in the whole synthesis of `b825963` by `scripts/cell_count.py`, 166,400 instances after detailed placement; before that 176,487 cells without buffers and ties (196,037 synthesized) against the 144,000 that sign-off allows in the whole sign-off run on run 013; the RTL changes under RTL freeze synthesize to 138,117 (run 016, `eee6e02`) and 139,308 with small memories mapped before the early passes (`45bcdb7`), by `scripts/cell_count.py`, not yet judged by sign-off; 187,895 instances after the hold repair in run 016 | **missed** |
| core clock | 800 MHz, setup at SS with 5% OCV and 38 ps uncertainty | -42.3 ps after detailed placement on `b825963` (`doc/engine.rst`, Lookups ahead of the visits), no tree or route yet; -47.5 ps in sign-off's timing group on run 014 (311 endpoints, 2.46 ns, packer `released[6]` to `word_data[5]`), from -25.4 ps at detailed placement and -3.7 ps at global route after repair; -59.4 ps in the whole sign-off run on run 013; the ECO stage reads +8.0 ps at SS after its setup repair and -13.1 ps after its 5,449 hold buffers, on run 014's sign-off parasitics, and its routing had not ended | **missed** |
| control and fabric clocks | 400 MHz and 1.0 GHz | sign-off's clock check on run 014 passes 18 of 22 items; 2 clock pins over 60 ps at TT (61.5 ps; run 013: 12 up to 74.8 ps), and port skew of three Huffman builder port registers at 112 ps against 62.5 ps at SS, behind the split row clock that the tree stage now removes (`df3ff24`) | **missed** |
| hold | at SS and FF | sign-off's timing group on run 014: -113.4 ps at SS (1,119 endpoints), -71.6 ps at TT (1,229), -49.0 ps at FF (1,685), worst behind the split row clock; whole run on run 013: -10.0, -21.0 and -31.6 ps; run 018 with the split buffers removed halves the hold TNS at SS before repair against run 016 (-134.0 against -258.5 ns) | **missed** |
| port budgets | 500, 560, 1,100 and 500 ps | in the SDC against the mean clock arrival; `in_ready` now from a register, +132.6 ps at placement (run 011), where the tag compare missed by 78.1 ps at run 010's global route | not final |
| outline | rectangle, height over width 1.1, 50% starting utilization | core 281.29 x 309.42 um, 1.100, 53.5% at global placement, 58% after the tree and at global route (run 013) | met |
| pins | streams, AXI4-Lite, clocks on the west; bus in north, out south in bit order | `scripts/check_floorplan.py` passes on run 013 | met |
| layers | M1 to M7 signals, M8 and M9 power | set in the flow and checked by `scripts/check_floorplan.py`; run 013 routed on M2 to M7 with no router violation, and sign-off's routing group passed | met |
| Vt | SLVT at most 25% of instances | 1.35% on run 013's final database (`scripts/slvt_share.py`) | met |
| scan | eight chains, shift through every chain | `scripts/scan_shift` passes all eight chains on run 013's final netlist (330 s) | met |
| static IR drop | 3% per rail | VDD 2.32% (16.2 mV) and VSS 2.67% (18.7 mV) in the whole sign-off run on run 013 | met |
| DRC | no class of error beyond a stock block's | the whole sign-off run on run 013's GDS passes, on the 186 of 928 windows that its deck draws (88,532 markers in 15 rules that stock blocks break too, not judged); run 010's M6.W.2 and V7.M7.EN.1 at the grid's stacks are gone with the bounded stacks | met on the windows checked |
| layer RC | within 5% of OpenRCX, M2 to M7 | run 014's routed database against OpenRCX: the flow's table, fitted on run 013, within 0.8% in R and C on every layer (`scripts/layer_rc`, `build/layer_rc014`); run 013 read +46.7% in R on M2 with the platform's table | met |
| stage margins | 95% of the 500 worst endpoints within 20 ps | run 014 against its sign-off timing: p95 of stage slack less sign-off slack 16.8 ps at placement (margin -62 ps), 32.1 ps after the tree and 57.9 ps at global route, so every stage fails with the margins of `flow/stage_margins.tsv`; the fitted layer RC did not reduce the optimism at global route (run 013: 54.8 ps) | **missed** |

## RTL freeze

The RTL is frozen at commit `3b8865d`. The last change before the freeze
took `in_ready` from a register behind a two-beat input register
(`b9adc3f`), because the tag compare in front of the port missed its
budget in runs 007 to 010 (`doc/design_review.rst`, F2). On that RTL the
testbench, coverage and mutants passed in
`signoff run --only lock,design,bench,coverage,mutants` (`build/signoff/fn013`),
and coverage runs in CI on every landing. A later change to `rtl/` needs a
reason from a report, a review or a failing test, and is listed here with
it.

- Clock gates in place of hold multiplexers. Sign-off's size check counts
  176,490 cells against the 144,000 allowed (`signoff/pending`,
  `moco_cmp:size`). Register groups of the packer, the rest of the back
  end and the dispatcher that are written as a whole now load through 358
  new clock gates (`doc/backend.rst`, Clock gates). The whole synthesis
  goes from 176,500 to 152,959 cells without buffers and ties
  (`scripts/cell_count.py`), still over the limit. The outputs, the
  engines' beats and the tokens match the frozen RTL cycle for cycle on
  the ten testbench runs (`scripts/lockstep`). No placement or timing has
  been run on it.
- Inverted shift registers and more clock gates. After the clock gates the
  whole synthesis still counted 152,959 cells, over the 144,000 that
  sign-off's size check allows (`moco_cmp:size`). Most of the 18,972
  inverters sat behind the kit's inverted-output flip-flops in shift
  registers and at module outputs (`scripts/inverter_sites.py`). The
  Huffman builder's count rows, node queue and merge record and the code
  table load's two code registers now invert at every stage, and the
  second stage of the return-bus pipeline holds the complement of the bus,
  so that no inverter sits between their flip-flops. The engines'
  lookahead rows (36 gates), the packer's slot pointers (128) and the
  build stage's item counts (19) now load through clock gates, 550 gates
  on `core_clk` in all (`doc/interface.rst`). The whole synthesis counts
  134,190 cells without buffers and ties (`doc/backend.rst`, Clock gates).
  The outputs, the engines' beats, blocks and tokens match the frozen RTL
  cycle for cycle on the ten testbench runs (`scripts/lockstep`). The ten
  testbench runs take 116 s in Verilator against 68 s before. No placement
  or timing has been run on it.
- Engine throughput. The engines ran at 0.2455 byte a cycle on the
  workload against the 0.4 that the specification asks for
  (`doc/engine.rst`, Throughput). The dispatcher's input FIFOs became one
  pool of 12 beats that both engines share, the head table hashes two
  guesses from one lookahead read and writes a hit on a held guess back
  in the cycle of the hit, and the second walk unit starts from the held
  guess after a literal and issues its first compare at once. A request
  then takes the lookahead port while a guess read is in the head's
  front, the end of a match that is about to become pending is looked up
  before its decision, and a link read is answered from the chain SRAM
  output in the cycle after the request (steps 21 to 28, `cc5488e`). The
  figure went to 0.3064.
- Merge of the size and throughput changes. The merged RTL
  matches the throughput branch cycle for cycle on the ten testbench runs
  (`scripts/lockstep/run.sh rate`), and the pool entries and output
  registers took clock gates in it. The specification asks for at least
  four beats of input for each engine, and the pool guaranteed each
  engine only two of its entries, so four of the 12 are now kept for each
  engine (`00b9159`). That moves the figure to 0.3128 on seed 1 and the
  mean of eight seeds from 0.3084 to 0.3058. The whole synthesis then
  counted 141,354 cells without buffers and ties. To bring it down, the
  pool entries and output registers hold the complement of the beat
  (`7bb188d`), each engine's two input buffer entries load through clock
  gates (`e907483`), and the window's read register and the build stage's
  three level histograms hold their complement (`298d4b5`). The whole
  synthesis counts 137,399 cells with 559 gates on `core_clk`, and the
  last three changes match `00b9159` cycle for cycle on the ten runs
  (`scripts/lockstep/run.sh 00b9159`). No placement or timing has been
  run on it.
- Lookups ahead of the visits. The engines still read 0.3128 byte a
  cycle on the workload against the 0.4 required, and the lookups of the
  visits waited for the decisions that chose which positions to insert
  (`doc/engine.rst`, Throughput). The policy now inserts every position
  with three bytes left, in order, and the model and `tests/cases` were
  regenerated (`fb8c517`). The head scans the tile at two cycles a
  position with a forward between a read and the previous write-back,
  and its results wait in a ring of 32 in the lazy stage, whose entries
  load through clock gates (`4769b09`, `b66e023`, `b825963`). The
  request queue, held lookups, guesses, early end lookups and first-link
  fetches are gone. The workload reads 0.3543 on seed 1 and 0.3506 over
  eight seeds, against 0.3041 and 0.3044 for `423d04e` on the same
  regenerated tiles, and the model's tiles are 0.6% smaller at the
  default configuration. The bench's `regs` run now changes CONTROL only
  after the 12th beat of every tile, because the dispatcher can hold 11
  beats for one engine and the run had passed by its timing alone.

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification (`spec.rst`), unit interfaces, engine, token writer, Huffman builder, back end, ports and registers (`interface.rst`), throughput estimate, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` holds simulation models of the three SRAM macros |
| `model/` | Python reference model (engine, Huffman builder, back end), an independent GDeflate decoder, the workload generator, the throughput estimate, and the writer of the expected outputs in `tests/cases/` |
| `tb/` | self-checking top-level testbench and its run script |
| `tests/` | generated test cases, and the unit testbenches of the engine, token writer, Huffman builder and back end |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up generated from the installed kit, the layer RC table fitted to OpenRCX (`flow/tech/layer_rc_fitted.tcl`, written by `scripts/layer_rc`), ORFS synthesis settings, and our own Tcl stages from floorplan to ECO |
| `scripts/` | own checks: four-state reset check, `in_ready` cone, floorplan and scan targets, scan shift simulation through every chain, SLVT share, layer RC against OpenRCX, lockstep comparison against a reference commit, the unit synthesis, cell count and inverter site scripts, and cells and path depth of the engine alone (`scripts/engine_depth`) |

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
    make place_global       # global placement, scan stitching and the scan enable tree (what CI runs)
    make place              # fanout trees, placement repair, setup repair, detailed placement
    make cts                # clock trees, control clock balanced, SRAM clock pins on the register tree; setup repair, then hold at SS and at FF, each alone
    make global_route       # global route and repair at global route
    make route              # detailed route
    make gds                # fill, final views and the GDS
    make eco                # repair on sign-off's parasitics (ECO_SPEF_DIR, default build/signoff/moco_cmp/parasitics), then route the changed nets
    make signoff            # everything to the GDS, then signoff run and the project's own checks
    signoff run signoff/moco_cmp.toml -D final=7_eco   # sign-off on the ECO's routed views instead of the finishing stage's
    bash tb/run.sh          # the ten testbench runs in Verilator
    bash tb/power_up.sh     # directed and reset runs from all-ones and 60 random power-up states (make signoff); CI runs the first 4 states (tb/power_up.sh 4)
    bash tb/probe_tag_reuse.sh    # shows that the bench's tag monitor fails a source that reuses a tag early
    bash scripts/in_ready_cone.sh         # in_ready is driven by flops alone, no input in its cone
    bash scripts/in_ready_cone_probe.sh   # shows the cone check failing on a copy with in_tag in front of in_ready
    python3 model/make_cases.py   # regenerate tests/cases from the model
    scripts/engine_depth/run.sh OUT_DIR   # engine cells, flip-flops and path depth in kit cells and Yosys gates
    make scan_shift         # scan shift simulation through every chain of the stitched placement
    make slvt_share         # SLVT share of the stitched placement
    make layer_rc           # layer RC table against OpenRCX on the final database, and a fitted table

    python3 scripts/scan_shift/fault_test.py NETLIST.v CHAINS.txt OUTDIR   # shows the scan check failing on broken chains

The test command, which `.ci/run` calls, is

    bash .ci/run

It runs `signoff run signoff/moco_cmp.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check, the tag monitor probe, the `in_ready` cone
check and its probe, the power-up runs from
all-ones and random states, the flow through global
placement, the early sign-off on the placed database, the floorplan and
scan target check, the scan shift simulation through every chain of the
stitched placement, the SLVT share with its self-test, and the
self-tests of the layer RC and stage margin checks.
Build products go to `build/`, which is not committed.

## Notes

- Flat timing across a hierarchy does not apply: Moco-CMP is one flat
  level with no hardened partition, so the own flat-timing script that the
  specification asks of a hierarchy has nothing to compare.
- The SRAM macros have typical-only Liberty views, so every figure that
  rests on their timing or power is an estimate.

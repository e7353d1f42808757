ROOT  := $(abspath ../../..)
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/engine
SEEDS ?= 1 2 3

SOURCES := \
  $(RTL)/moco_pkg.sv \
  $(RTL)/moco_hash.sv \
  $(RTL)/moco_head.sv \
  $(RTL)/moco_chain.sv \
  $(RTL)/moco_window.sv \
  $(RTL)/moco_compare.sv \
  $(RTL)/moco_lazy.sv \
  $(RTL)/moco_engine_input.sv \
  $(RTL)/moco_engine_lookahead.sv \
  $(RTL)/moco_clk_gate.sv \
  $(RTL)/moco_engine_walk.sv \
  $(RTL)/moco_engine.sv \
  $(RTL)/moco_token_map.sv \
  $(RTL)/moco_token_req_queue.sv \
  $(RTL)/moco_token_writer.sv \
  $(RTL)/moco_sram_256x64.sv \
  $(RTL)/moco_sram_2048x39.sv \
  $(RTL)/moco_sram_128x64.sv \
  $(RTL)/sim/fakeram_256x64.sv \
  $(RTL)/sim/fakeram7_2048x39.sv \
  $(RTL)/sim/fakeregfile_128x64.sv

# The clock gates of the lookahead rows use the cell model of the builder's own testbench.
CELLS := $(ROOT)/tests/unit/huff/ICGx1_ASAP7_75t_L.sv

.PHONY: all run lint synth clean

all: lint run

$(BUILD)/cases/directed_index.hex: make_engine_cases.py $(ROOT)/model/engine.py
	python3 make_engine_cases.py $(BUILD)/cases

$(BUILD)/obj/Vtb_engine: $(SOURCES) $(CELLS) tb_engine.sv
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_engine --Mdir $(BUILD)/obj $(SOURCES) $(CELLS) tb_engine.sv

# Every seed runs with random input gaps and release delays, one run adds blk_ready backpressure, and the
# sustained sets (candidates 2, nice 32 and candidates 4, nice 258, both lazy) and the tiles of the top-level
# workload case run without gaps or delays for the throughput figures.
run: $(BUILD)/obj/Vtb_engine $(BUILD)/cases/directed_index.hex
	@status=0; \
	for seed in $(SEEDS); do \
	  $(BUILD)/obj/Vtb_engine +verilator+seed+$$seed +verilator+rand+reset+2 +cases=$(BUILD)/cases/directed > $(BUILD)/directed_$$seed.log 2>&1; \
	  if grep -q "RESULT PASS" $(BUILD)/directed_$$seed.log; then echo "directed seed $$seed PASS"; \
	  else echo "directed seed $$seed FAIL"; grep -m 10 -E "ERROR|RESULT|Error" $(BUILD)/directed_$$seed.log; status=1; fi; \
	done; \
	$(BUILD)/obj/Vtb_engine +verilator+seed+1 +verilator+rand+reset+2 +cases=$(BUILD)/cases/directed +blkstall > $(BUILD)/backpressure.log 2>&1; \
	if grep -q "RESULT PASS" $(BUILD)/backpressure.log; then echo "blk_ready backpressure PASS"; \
	else echo "blk_ready backpressure FAIL"; grep -m 10 -E "ERROR|RESULT|Error|writer" $(BUILD)/backpressure.log; status=1; fi; \
	for set in sustained sustained_wide workload; do \
	  $(BUILD)/obj/Vtb_engine +verilator+seed+1 +verilator+rand+reset+2 +cases=$(BUILD)/cases/$$set +gaps=0 +stall=0 > $(BUILD)/$$set.log 2>&1; \
	  if grep -q "RESULT PASS" $(BUILD)/$$set.log; then echo "$$set PASS"; \
	  else echo "$$set FAIL"; grep -m 10 -E "ERROR|RESULT|Error" $(BUILD)/$$set.log; status=1; fi; \
	  grep FIGURE $(BUILD)/$$set.log; \
	done; \
	exit $$status

lint:
	verilator --lint-only -Wall -Wno-LATCH --top-module moco_engine $(SOURCES) $(CELLS)

# The macros are read as blackboxes from their simulation models.
synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang --blackboxed-module fakeram_256x64 \
	  --blackboxed-module fakeram7_2048x39 --blackboxed-module fakeregfile_128x64 $(SOURCES); \
	  hierarchy -top moco_engine; synth -top moco_engine; stat" > /dev/null
	sed -n '/^4. Printing statistics/,/Found and reported/p' $(BUILD)/synth/yosys.log | grep -E "cells|DFF|fakeram|fakeregfile"

clean:
	rm -rf $(BUILD)

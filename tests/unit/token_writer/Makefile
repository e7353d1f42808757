ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/token_writer
SEEDS ?= 1 2 3 4 5 6 7 8

SOURCES := \
  $(ROOT)/rtl/moco_pkg.sv \
  $(ROOT)/rtl/moco_token_map.sv \
  $(ROOT)/rtl/moco_token_req_queue.sv \
  $(ROOT)/rtl/moco_token_writer.sv \
  $(ROOT)/rtl/moco_sram_2048x39.sv \
  $(ROOT)/rtl/moco_sram_128x64.sv \
  $(ROOT)/rtl/sim/fakeram7_2048x39.sv \
  $(ROOT)/rtl/sim/fakeregfile_128x64.sv \
  tb_token_writer.sv

.PHONY: all run lint clean

all: run

$(BUILD)/obj/Vtb_token_writer: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_token_writer --Mdir $(BUILD)/obj $(SOURCES)

# Every seed runs, and the target fails if any of them does not print RESULT PASS.
run: $(BUILD)/obj/Vtb_token_writer
	@status=0; \
	for seed in $(SEEDS); do \
	  $(BUILD)/obj/Vtb_token_writer +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/seed_$$seed.log 2>&1; \
	  if grep -q "RESULT PASS" $(BUILD)/seed_$$seed.log; then echo "seed $$seed PASS"; \
	  else echo "seed $$seed FAIL"; grep -m 10 -E "ERROR|RESULT|Error" $(BUILD)/seed_$$seed.log; status=1; fi; \
	done; \
	exit $$status

lint:
	verilator --lint-only -Wall --top-module moco_token_writer lint.vlt $(filter-out tb_token_writer.sv,$(SOURCES))

clean:
	rm -rf $(BUILD)/obj $(BUILD)/seed_*.log

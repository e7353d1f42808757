ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/huff
RTL   := $(ROOT)/rtl/moco_huff_build.sv $(ROOT)/rtl/moco_clk_gate.sv

run: lint $(BUILD)/Vtb_huff_build
	cd $(CURDIR) && $(BUILD)/Vtb_huff_build

vectors:
	python3 $(ROOT)/model/huffman.py --vectors $(CURDIR)

# The kit's cell models come only in the RVT flavour, so the clock gate is modelled here.
$(BUILD)/Vtb_huff_build: tb_huff_build.sv ICGx1_ASAP7_75t_L.sv $(RTL)
	verilator --binary --timing -j 4 -Wno-LATCH \
		--top-module tb_huff_build --Mdir $(BUILD) -o Vtb_huff_build \
		$(RTL) ICGx1_ASAP7_75t_L.sv tb_huff_build.sv

lint:
	verilator --lint-only -Wall --top-module moco_huff_build $(RTL) ICGx1_ASAP7_75t_L.sv

.PHONY: run vectors lint

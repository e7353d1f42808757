export DESIGN_NAME = moco_cmp
export DESIGN_NICKNAME = moco_cmp
export PLATFORM = asap7

export VERILOG_FILES = $(MOCO_RTL)
export SDC_FILE = $(MOCO_ROOT)/constraints/func.sdc

# MACROS
MACRO_NAMES = fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Small memories are mapped to flip-flops before the coarse passes, and state
# machines keep the RTL's encoding. SYNTH_ARGS = -nofsm would not do the
# second, because the hierarchical flow's first synth pass runs without
# SYNTH_ARGS.
export SYNTH_CANONICALIZE_TCL = $(MOCO_ROOT)/flow/scripts/synth_canonicalize.tcl

# The packer's reorder buffers are flip-flop arrays of 8,192 bits, as planned,
# above the stock 4,096-bit guard against unmapped memories.
export SYNTH_MEMORY_MAX_BITS = 8192

# The stock adder map puts the platform's slow full adders on every carry chain.
export ADDER_MAP_FILE =

export SKIP_REPORT_METRICS = 1

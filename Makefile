SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
MOCO_RTL ?= $(filter-out rtl/moco_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MOCO_RTL_FILES := $(wildcard rtl/moco_pkg.sv) $(MOCO_RTL)

ROOT := $(CURDIR)
FLOW := $(abspath $(FLOW_DIR))
TECH := $(FLOW)/tech
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
ORFS_WORK := $(FLOW)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/moco_cmp/base
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

export FLOW_HOME
export FLOW_DIR := $(FLOW)
export TECH_DIR := $(TECH)
export MOCO_ROOT := $(ROOT)
export QT_QPA_PLATFORM := offscreen

.PHONY: all tech synth floorplan place_global place scan_shift slvt_share FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a touched file alone. Paths are
# written relative to the checkout, so that a build folder copied to another
# checkout keeps its stamps.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(patsubst $(ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

COMMON := flow/scripts/common.tcl

# TECHNOLOGY SET-UP
$(eval $(call stamp,tech,flow/tech/setup.tcl flow/tech/layer_rc_fitted.tcl))
$(TECH)/tech.mk: $(STAMPS)/tech.sha
	@mkdir -p $(LOGS)
	TECH_OUT=$(TECH) $(OPENROAD) flow/tech/setup.tcl 2>&1 | tee $(LOGS)/0_tech.log

$(TECH)/tech.tcl $(TECH)/layer_rc.tcl: $(TECH)/tech.mk ;

tech: $(TECH)/tech.mk

# SYNTHESIS
$(eval $(call stamp,synth,$(TECH)/tech.mk flow/config.mk flow/scripts/synth_canonicalize.tcl constraints/func.sdc $(MOCO_RTL_FILES)))
$(ORFS_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  MOCO_ROOT=$(ROOT) MOCO_RTL="$(addprefix $(ROOT)/,$(MOCO_RTL_FILES))" NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$$(sed -n 's/^DONT_USE_SYNTH := //p' $(TECH)/tech.mk)" clean_synth synth \
	  2>&1 | tee $(LOGS)/1_synth.log

synth: $(ORFS_RESULTS)/1_synth.odb

# FLOORPLAN
# Each stage reads the previous database and writes its own, with any
# further inputs in the stamp.
define stage
$(eval $(call stamp,$(1),$(2) $(TECH)/tech.tcl $(TECH)/layer_rc.tcl flow/scripts/$(3).tcl $(COMMON) constraints/func.sdc $(4)))
$(FLOW)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(2) STAGE_OUT=$$@ $(OPENROAD) flow/scripts/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,$(ORFS_RESULTS)/1_synth.odb,floorplan))
$(eval $(call stage,2_2_macros,$(FLOW)/2_1_floorplan.odb,macros))
$(eval $(call stage,2_3_pins,$(FLOW)/2_2_macros.odb,pins))
$(eval $(call stage,2_4_pdn,$(FLOW)/2_3_pins.odb,pdn))
$(eval $(call stage,2_floorplan,$(FLOW)/2_4_pdn.odb,scan_swap))

floorplan: $(FLOW)/2_floorplan.odb

# PLACEMENT
$(eval $(call stage,3_1_global_place,$(FLOW)/2_floorplan.odb,place))
$(eval $(call stage,3_global_place,$(FLOW)/3_1_global_place.odb,scan_stitch))
# The setup repairs of detailed placement, the tree and global route aim at
# their stage's margin.
MARGINS := flow/stage_margins.tsv
$(eval $(call stage,3_place,$(FLOW)/3_2_place_repair.odb,detail_place,$(MARGINS)))

place_global: $(FLOW)/3_global_place.odb

# OWN CHECKS ON THE STITCHED PLACEMENT
# The scan shift simulation reads a Verilog netlist of the stitched
# placement, and the SLVT count reads the database.
$(FLOW)/3_global_place.v: $(FLOW)/3_global_place.odb flow/scripts/write_netlist.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) flow/scripts/write_netlist.tcl > $(LOGS)/3_global_place_netlist.log 2>&1

scan_shift: $(FLOW)/3_global_place.v
	scripts/scan_shift/run.sh $< $(FLOW)/scan_chains.txt build/scan_shift

slvt_share: $(FLOW)/3_global_place.odb
	python3 scripts/slvt_share.py $<

place: $(FLOW)/3_place.odb

FORCE:

# LATER STAGES
-include flow/later.mk

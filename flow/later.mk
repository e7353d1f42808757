.PHONY: cts global_route route finish gds eco stage_margins stage_trace

# LATER STAGES
# As the stages above, with the shared procedures of the later stages and
# any further inputs in the stamp.
LATE_SCRIPTS := flow/scripts/post_place.tcl flow/scripts/stream_gds.py

define late_stage
$(eval $(call stamp,$(1),$(2) $(TECH)/tech.tcl $(TECH)/layer_rc.tcl flow/scripts/$(3).tcl $(COMMON) $(LATE_SCRIPTS) constraints/func.sdc $(4)))
$(FLOW)/$(1).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS)
	STAGE_IN=$(2) STAGE_OUT=$$@ $(OPENROAD) flow/scripts/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

# PLACEMENT REPAIR
$(eval $(call late_stage,3_2_place_repair,$(FLOW)/3_global_place.odb,place_repair))

# CLOCK TREE
# The tree and the control clock's balance are saved before the repair, so
# that a change to the repair does not rebuild the tree. Hold is repaired
# at SS and then at FF, each corner alone (flow/scripts/hold.tcl).
$(eval $(call late_stage,4_1_tree,$(FLOW)/3_place.odb,cts))
$(eval $(call late_stage,4_2_setup,$(FLOW)/4_1_tree.odb,cts_repair,$(MARGINS)))
$(eval $(call late_stage,4_3_hold_slow,$(FLOW)/4_2_setup.odb,hold))
$(eval $(call late_stage,4_4_hold_fast,$(FLOW)/4_3_hold_slow.odb,hold))

cts: $(FLOW)/4_4_hold_fast.odb

# ROUTING
$(eval $(call late_stage,5_1_global_route,$(FLOW)/4_4_hold_fast.odb,global_route,$(MARGINS)))
$(eval $(call late_stage,5_route,$(FLOW)/5_1_global_route.odb,route))

global_route: $(FLOW)/5_1_global_route.odb

route: $(FLOW)/5_route.odb

# FINAL VIEWS
# The finishing stage writes the DEF, netlist, GDS and picture beside its
# database.
$(eval $(call late_stage,6_final,$(FLOW)/5_route.odb,finish))

finish: $(FLOW)/6_final.odb

gds: $(FLOW)/6_final.odb

# ECO
# The ECO reads the parasitics that sign-off extracted from 6_final, so
# sign-off must have run on that database first. The repair stage leaves
# the nets that it changed without wires, and the routing stage routes them.
ECO_SPEF_DIR ?= build/signoff/moco_cmp/parasitics
export ECO_SPEF_DIR := $(abspath $(ECO_SPEF_DIR))

$(eval $(call late_stage,7_1_eco_repair,$(FLOW)/6_final.odb,eco,$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/TT.spef $(ECO_SPEF_DIR)/FF.spef))
$(eval $(call late_stage,7_eco,$(FLOW)/7_1_eco_repair.odb,eco_route))

eco: $(FLOW)/7_eco.odb

# LAYER RC AGAINST OPENRCX
# OpenRCX runs on the final database and the flow's table is judged on
# M2 to M7. The table fitted to this block is written beside the report.
.PHONY: layer_rc
layer_rc: $(FLOW)/6_final.odb
	python3 scripts/layer_rc/layer_rc.py $< $(TECH)/layer_rc.tcl build/layer_rc/layer_rc_fitted.tcl

# STAGE MARGINS
# Sign-off's 500 worst setup endpoints at SS in func mode are timed again
# at placement, after the tree and at global route, and each stage's slack
# less its margin in flow/stage_margins.tsv is compared with sign-off's.
# The facts must come from a sign-off of the views of these same stage
# databases.
STA_FACTS ?= build/signoff/moco_cmp/timing/func/SS/sta.tsv

stage_margins: $(FLOW)/3_place.odb $(FLOW)/4_4_hold_fast.odb $(FLOW)/5_1_global_route.odb
	NUM_CORES=$(NUM_CORES) scripts/stage_margins/run.sh $(FLOW) $(STA_FACTS) build/stage_margins

# PATH TRACE
# The 20 worst setup paths of the same sign-off, split into their parts at
# each stage and in a sign-off session on its SS parasitics.
SIGNOFF_DIR ?= build/signoff/moco_cmp

stage_trace: $(FLOW)/3_place.odb $(FLOW)/4_4_hold_fast.odb $(FLOW)/5_1_global_route.odb
	scripts/stage_margins/trace.sh $(FLOW) $(SIGNOFF_DIR) 20 build/stage_trace

# WHOLE SIGN-OFF
# Every stage is rebuilt as needed up to the GDS, then the sign-off command
# and the project's own checks run on the final views. The floorplan check
# reads the stitched placement, for which its utilization window is set.
# Each check runs even after another has failed, and the target fails if
# any did.
FINAL_CHECKS := build/final_checks

.PHONY: signoff
signoff: $(FLOW)/6_final.odb
	@mkdir -p $(FINAL_CHECKS)
	@status=0; \
	signoff run signoff/moco_cmp.toml -j 4 || status=1; \
	bash scripts/xcheck/run.sh || status=1; \
	scripts/scan_shift/run.sh $(FLOW)/6_final.v $(FLOW)/scan_chains.txt $(FINAL_CHECKS)/scan_shift || status=1; \
	python3 scripts/slvt_share.py $(FLOW)/6_final.odb || status=1; \
	python3 scripts/check_floorplan.py $(FLOW)/3_global_place.odb || status=1; \
	exit $$status

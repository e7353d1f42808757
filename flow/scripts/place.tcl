source $::env(MOCO_ROOT)/flow/scripts/common.tcl
load_stage
read_constraints
check_constraints
check_macros

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_stage "global placement"
check_slvt_share

write_stage

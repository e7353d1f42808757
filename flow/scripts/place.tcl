source $::env(MOCO_ROOT)/flow/scripts/common.tcl
load_stage
read_constraints
check_constraints
check_macros

# GLOBAL PLACEMENT
# Timing-driven passes weight nets and then discard their buffering. Kept
# buffering rebuffers every pin at each pass, and at 250,000 cells the first
# pass had not finished after 25 minutes. Repair follows after stitching.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.60

estimate_parasitics -placement
report_stage "global placement"
check_slvt_share

write_stage

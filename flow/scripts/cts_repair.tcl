source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_corners

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean arrival at the registers, which is known
# only now, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_constraints
check_constraints

estimate_parasitics -placement
report_corners "clock tree"
foreach corner {SS FF} {
  report_clock_latency -scenes $corner -digits 1
}

# REPAIR
# Setup is repaired here, bounded as at placement because every move
# retimes the whole design. Hold follows in stages of one corner each.
repair_design_outside_registers
repair_timing -setup -setup_margin [stage_margin cts] -repair_tns 0 -max_passes 300 -skip_last_gasp \
  -max_utilization 70 -verbose

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "clock tree setup repair"
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay max -scenes SS -digits 1 -fields {fanout cap slew}
check_slvt_share

write_stage

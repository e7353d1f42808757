source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_stage
read_constraints
check_constraints

# Clock sinks keep the assumed 30 ps of global placement until the tree is
# built.
set_assigned_transition 30 [all_registers -clock_pins]
estimate_parasitics -placement
report_stage "stitched global placement"

# PORT BUFFERS
# Sign-off wants a buffer at each port that switches. buffer_ports skips
# inputs under case analysis, so scan_en and test_mode are released first,
# and it leaves the clock ports to the tree.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
read_constraints
estimate_parasitics -placement
report_stage "port buffers"

# FANOUT TREES
build_fanout_trees BUFx4_ASAP7_75t_L
estimate_parasitics -placement
report_stage "fanout trees"

# SLEW, CAPACITANCE AND WIRES
# The repair takes LVT cells only, so that the SLVT share is spent on
# setup. scan_en reaches the SE pins through the tree that scan stitching
# built, so the port's net has at most 16 loads.
# scan_en and test_mode are constant under case analysis in functional
# mode, and repair_design leaves constant nets alone, which left the scan
# enable tree's upper levels and the clock gates' test enables at over 1 ns
# of slew. Both are released for the repair.
set_dont_use $::tech_slvt_cells
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_outside_registers
read_constraints

estimate_parasitics -placement
report_stage "placement repair"
report_checks -path_delay max -group_path_count 40 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}

write_stage

source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_stage

# FILL
# Fillers only. Decap cells placed after routing can break spacing to the
# routed M1 and M2.
filler_placement $::fill_cells
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_views

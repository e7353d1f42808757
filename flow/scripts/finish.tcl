source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_stage

# FILL
# Fillers only. Decap cells placed after routing can break spacing to the
# routed M1 and M2. A gap beside an SLVT cell takes an SLVT filler, since
# the placer matches the implant (DPL-0050 on run 007 without them).
filler_placement [concat $::fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_views

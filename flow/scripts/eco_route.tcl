source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_stage
set stage [file rootname $::env(STAGE_OUT)]

# ROUTING
# Nets that kept their wires are taken as routed. The global route gives
# guides to the nets that the repair stage left without wires.
set_routing_layers \
  -signal [join $::tech_signal_layers -] \
  -clock [join $::tech_clock_layers -]
global_route -congestion_iterations 30 -congestion_report_file $stage.congestion.rpt
route_details $stage

# FILL AND SUPPLIES
filler_placement [concat $::fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_views

source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_corners
set ::clock_tree_built 1
read_constraints
check_constraints

set stage [file rootname $::env(STAGE_OUT)]

# ROUTING LAYERS
# M1 to M4 are blocked over the SRAMs, so the return bus and the long
# engine 1 nets cross the macro columns on M5 and M7. M2 carries the rails
# and most pin access and gets the largest reduction. M8 and M9 stay power
# only.
set_routing_layers \
  -signal [join $::tech_signal_layers -] \
  -clock [join $::tech_clock_layers -]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.20

# HIGH FANOUT
# Repair leaves nets under case analysis (scan_en) unbuffered, and such a net
# of 8,192 pins made the global router stop with GRT-0228 after 15 minutes.
# It is caught here instead.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 256} {
    error "route: [$net getName] has [llength [$net getITerms]] pins and must be buffered at placement"
  }
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow left after its
# congestion iterations, which fails the stage.
pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $stage.congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_corners "global route"

# REPAIR AT GLOBAL ROUTE
# Setup only. Hold was repaired one corner at a time after the tree
# (flow/scripts/hold.tcl), since with both corners loaded the control
# clock's paths read worse than at either corner alone, and what is left
# after routing goes to the ECO.
#
# Slew: on run 022 sign-off found 188 pins over Liberty's 320 ps slew
# limit at SS on the routed wires, the worst a clock gate's test enable
# (u_dispatch/g_out[1].u_gate/u_icg/SE, 517.6 ps). The repair here aims at
# 300 ps, 20 ps under the limit, to leave room for what detailed routing
# and extraction add; the limit is set in this session only, and sign-off
# judges the SDC's and Liberty's. scan_en and test_mode are constant under
# the functional SDC, and repair_design leaves constant nets alone, so
# they are released for the repair as at placement, and the SDC is read
# again after it.
set_max_transition 300 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_outside_registers
read_constraints
repair_timing -setup -setup_margin [stage_margin global_route] -repair_tns 0 -max_passes 300 -skip_last_gasp \
  -max_utilization 72 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage.congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners "global route repair"
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
check_slvt_share

write_stage

source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_corners
set ::clock_tree_built 1
read_constraints
check_constraints

set block [ord::get_db_block]
set stage [file rootname $::env(STAGE_OUT)]

# SNAPSHOT
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# GLOBAL ROUTES
# The router keeps no global routes in the database, and the repair asks it
# for them (RSZ-0074, or a crash in addDirtyNet, without), so the routed nets
# are routed globally again. Their estimates serve only the nets that the
# repair changes, because the SPEF below covers the rest.
set_routing_layers \
  -signal [join $::tech_signal_layers -] \
  -clock [join $::tech_clock_layers -]
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# SIGN-OFF PARASITICS
# The repair works on the parasitics that sign-off extracted from the routed
# database, one file a corner.
foreach corner {SS FF} {
  set spef $::env(ECO_SPEF_DIR)/$corner.spef
  if {![file exists $spef]} {
    error "eco: $spef is missing, run sign-off on the routed database first"
  }
  read_spef -corner $corner $spef
}
report_corners "sign-off parasitics"

# REPAIR
# Setup is repaired by sizing and pin swaps only. Buffer moves merged and
# split nets that the router then lost (GRT-0013, GRT-0228), and sizing
# disturbs the routing least.
repair_design
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed or whose cells moved loses its wires, so that the
# router takes it up again from the new global route.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [dict get $cells_before [$inst getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [llength $touched] nets to route again"
global_route -congestion_iterations 30 -congestion_report_file $stage.congestion.rpt

# DETAILED ROUTE
route_details $stage

# FILL AND SUPPLIES
filler_placement [concat $::fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_views

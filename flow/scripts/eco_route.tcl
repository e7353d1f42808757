source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_stage
set stage [file rootname $::env(STAGE_OUT)]

# GUIDES
# The router takes up every net that has guides and keeps the wires of the
# others as they are. The repair stage left the nets that it changed
# without wires. Their cells and the nets with a pin within 3 um of those
# cells keep their guides, so that the router can move a neighbour's wire
# out of the way. On run 014's routed database, 200 hold buffers routed
# with guides on the changed nets alone ended on a short against an
# unchanged net that the router could not move, and with the 3 um
# neighbours they routed with no violation in 22 minutes.
set_routing_layers \
  -signal [join $::tech_signal_layers -] \
  -clock [join $::tech_clock_layers -]
pin_access
global_route -congestion_iterations 30 -congestion_report_file $stage.congestion.rpt

set block [ord::get_db_block]
set reach 3000
set sites {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend sites [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cells are binned by 10 um so that each site looks at its own bins only.
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / 10000}],[expr {[$box yMin] / 10000}]" $inst
}
set open_nets {}
foreach site $sites {
  lassign $site x0 y0 x1 y1
  for {set bx [expr {($x0 - $reach) / 10000 - 1}]} {$bx <= ($x1 + $reach) / 10000} {incr bx} {
    for {set by [expr {($y0 - $reach) / 10000 - 1}]} {$by <= ($y1 + $reach) / 10000} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach inst [dict get $bins "$bx,$by"] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach
            || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set open_nets [$net getId] 1
          }
        }
      }
    }
  }
}
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![dict exists $open_nets [$net getId]]} {
    $net clearGuides
    incr kept
  }
}
puts "eco route: [dict size $open_nets] nets open to the router around [llength $sites] pins, $kept kept as routed"

# ROUTING
route_details $stage

# FILL AND SUPPLIES
filler_placement [concat $::fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_views

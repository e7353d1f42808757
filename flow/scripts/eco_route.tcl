source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl
load_stage
set stage [file rootname $::env(STAGE_OUT)]

# GUIDES
# The router takes up every net that has guides and keeps the wires of the
# others as they are. The repair stage left the nets that it changed
# without wires. A routed net whose M1 to M3 wires pass within 0.3 um of a
# new, moved or resized cell keeps its guides too, so that the router can
# move it off the cell's pins. On run 014's routed database, 200 hold
# buffers routed with guides on the changed nets alone ended on a short
# against an unchanged net that the router could not move. Opening every
# net with a pin within 3 um of the changed nets' cells routed those 200
# clean, but opened 156,912 nets for the 5,449 buffers of the full ECO,
# since the unchanged drivers and loads of the changed nets counted as
# sites too.
set_routing_layers \
  -signal [join $::tech_signal_layers -] \
  -clock [join $::tech_clock_layers -]
pin_access
global_route -congestion_iterations 30 -congestion_report_file $stage.congestion.rpt

set block [ord::get_db_block]
set changed_file [file rootname $::env(STAGE_IN)].changed_cells.txt
if {![file exists $changed_file]} {
  error "eco route: $changed_file is missing"
}
set channel [open $changed_file]
set changed_cells [split [string trim [read $channel]] \n]
close $channel

# Site boxes are binned by 10 um so that each wire looks at its own bins only.
set halo 300
set bin 10000
set sites {}
foreach name $changed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: changed cell $name is not in the database"
  }
  set box [$inst getBBox]
  set site [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  for {set bx [expr {[lindex $site 0] / $bin}]} {$bx <= [lindex $site 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $site 1] / $bin}]} {$by <= [lindex $site 3] / $bin} {incr by} {
      dict lappend sites "$bx,$by" $site
    }
  }
}

proc wire_over_sites {wire sites bin} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 3} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $sites "$bx,$by"]} {
            continue
          }
          foreach site [dict get $sites "$bx,$by"] {
            lassign $site sx0 sy0 sx1 sy1
            if {$x1 >= $sx0 && $x0 <= $sx1 && $y1 >= $sy0 && $y0 <= $sy1} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# ECO_ROUTE = full destroys every signal wire and routes all nets from the
# guides of the global route above. On run 023's ECO (5,425 changed cells)
# the opened route (ECO_ROUTE = open) stopped in its first iteration with
# DRT-1231 on a flop's D pin, and 'signoff help closing' gives both
# remedies: destroy those nets' wires as well, or every wire with the
# guides kept. The pin is named only when the router stops, so the first
# costs a whole pin access and part of an iteration for each pin; full is
# the default.
set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$mode ni {full open}} {
  error "eco route: ECO_ROUTE is $mode, not full or open"
}
set unrouted 0
set opened 0
set kept 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial]} {
    continue
  } elseif {$wire eq "NULL"} {
    incr unrouted
  } elseif {$mode eq "full"} {
    odb::dbWire_destroy $wire
    incr opened
  } elseif {[wire_over_sites $wire $sites $bin]} {
    incr opened
  } else {
    $net clearGuides
    incr kept
  }
}
puts "eco route ($mode): $unrouted nets without wires, $opened routed nets opened, $kept kept as routed, [llength $changed_cells] changed cells"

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

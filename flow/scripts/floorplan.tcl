source $::env(MOCO_ROOT)/flow/scripts/common.tcl
load_stage
read_constraints
check_constraints

# SYNTHESIS BUFFERS
# ABC's buffers are removed before the core is sized, so that the die
# follows the logic alone and repair after placement buffers each net from
# its real loads.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_buffers
puts "buffers: [expr {$before - [llength [$block getInsts]]}] removed, [llength [$block getInsts]] instances left"

# CORE OUTLINE
# The outline is fixed since the RTL freeze, at 50% of the frozen netlist's
# cell and macro area with height over width 1.1. The core is a whole number
# of sites wide and of rows high, and the margin of four rows puts every
# multiple of 2.16 um on a row boundary, which the macro placement relies on.
set core_width 281.286
set core_height 309.420
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

# TRACKS AND LAYERS
source $platform/openRoad/make_tracks.tcl
set_routing_layers \
  -signal [join $::tech_signal_layers -] \
  -clock [join $::tech_clock_layers -]

# TIE CELLS
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_stage

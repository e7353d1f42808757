read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(VIEWS_DIR)
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$top.lef.tmp

# The obstructions that write_abstract_lef gives stop at the core's east
# edge and leave the 1.08 um margin there open, so every obstruction is
# widened to the whole outline.
set stream [open $out/$top.lef.tmp]
set lines [split [read $stream] "\n"]
close $stream
set in_obstruction 0
set widened 0
set lef {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line [format "%sRECT  0 0 %s %s ;" $indent [expr {$width}] [expr {$height}]]
    incr widened
  }
  lappend lef $line
}
if {$widened == 0} {
  error "views: the abstract has no obstruction"
}

# POWER PINS
# The grid's M9 straps are the block's supply pins, so the abstract must
# give each supply exactly the database's M9 shapes.
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    error "views: the database has no $supply pin"
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        error "views: a $supply pin shape lies on [[$box getTechLayer] getName], not M9"
      }
      incr shapes
    }
  }
  set start [lsearch -exact $lef "  PIN $supply"]
  set end [lsearch -exact $lef "  END $supply"]
  if {$start < 0 || $end < $start} {
    error "views: the abstract has no $supply pin"
  }
  set pin_lines [lrange $lef $start $end]
  set layers [lsort -unique [regexp -all -inline {LAYER \S+} [join $pin_lines "\n"]]]
  set rects [llength [lsearch -all -regexp $pin_lines {^\s*RECT\s}]]
  if {$layers ne [list "LAYER M9"] || $rects != $shapes} {
    error "views: the abstract gives $supply $rects shapes on $layers, the database $shapes on M9"
  }
  puts "views: $supply has $shapes M9 shapes in the abstract"
}

set stream [open $out/$top.lef w]
puts -nonewline $stream [join $lef "\n"]
close $stream
file delete $out/$top.lef.tmp
puts "views: abstract $width x $height um, $widened obstructions on the outline"

# NETLISTS
# Fill and taps carry no logic, so the logical netlist leaves them out.
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
    dict incr counts [$master getName]
  }
}
set physical [dict keys $counts]
puts "views: physical cells $counts"
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_physical.v

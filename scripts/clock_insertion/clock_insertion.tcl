source $::env(MOCO_ROOT)/flow/scripts/views_common.tcl

set corner $::env(CLOCK_CORNER)
load_corner $corner
read_parasitics $::env(VIEWS_SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_constraints $::env(CLOCK_SDC)

# SINKS
# Every register and SRAM clock pin counts. Clock gates drive the tree and
# are not sinks. A sink's latency is midway between its early and late
# arrival of the rising edge.
set stream [open $::env(CLOCK_OUT) w]
puts $stream "clock\tkind\tpin\tearly_ps\tlate_ps"
set sinks 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "clock insertion: [get_full_name $pin] has clocks {$clocks}"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock insertion: [get_full_name $pin] has no arrival"
  }
  set kind [expr {[$master isBlock] ? "sram" : "register"}]
  puts $stream "[lindex $clocks 0]\t$kind\t[get_full_name $pin]\t$early\t$late"
  incr sinks
}
close $stream
if {$sinks == 0} {
  error "clock insertion: no clock sink found"
}
puts "clock insertion: $sinks sinks at $corner written to $::env(CLOCK_OUT)"

source $::env(MOCO_ROOT)/flow/scripts/views_common.tcl

set corner $::env(VIEWS_CORNER)
load_corner $corner
read_parasitics $::env(VIEWS_SPEF_DIR)/$corner.spef
read_constraints $::env(VIEWS_SDC_IN)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# ARCS THROUGH SRAMS
# The SRAM views are typical only, so an arc made of a path through an SRAM
# is an estimate at SS and FF. Every port with such a path is listed.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [get_cells [$inst getName]]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set through {}
foreach port [concat \
    [get_fanin -to [get_pins -of_objects $srams -filter "direction == input"] -startpoints_only -flat] \
    [get_fanout -from [get_pins -of_objects $srams -filter "direction == output"] -endpoints_only -flat]] {
  set name [get_full_name $port]
  if {[get_property $port is_port] && ![dict exists $clock_ports $name]} {
    dict set through $name 1
  }
}
puts "views: [llength $srams] SRAMs, [dict size $through] ports with a path through one: [lrange [dict keys $through] 0 19]"

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIB_OUT)

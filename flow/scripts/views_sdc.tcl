source $::env(MOCO_ROOT)/flow/scripts/views_common.tcl

set out $::env(VIEWS_SDC_DIR)
file mkdir $out

load_corner TT
read_parasitics $::env(VIEWS_SPEF_DIR)/TT.spef
set ::clock_tree_built 1
read_constraints
check_constraints

# REFERENCE REGISTERS
# The flow's SDC counts each port budget from the register whose clock
# arrives nearest the mean of its clock, which the sign-off helper picks
# as the SDC is read. The views take the picks of this session.
set stream [open $out/references.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.+)$} $key -> clock pin
  puts $stream "$clock\t$pin"
}
close $stream
foreach clock {core_clk ctl_clk fabric_clk} {
  if {[llength [array names ::clock_arrival::chosen $clock,*]] != 1} {
    error "views: no single reference register for $clock"
  }
}

# PORTS
set stream [open $out/ports.tsv w]
foreach port [get_ports *] {
  puts $stream "[get_full_name $port]\t[get_property $port direction]"
}
close $stream

write_sdc -no_timestamp $out/func.tool.sdc
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

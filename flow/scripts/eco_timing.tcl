source $::env(MOCO_ROOT)/flow/scripts/common.tcl

# CORNERS
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if {![regexp {FAKE} $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints

# EXTRACTED PARASITICS
set spef $::env(STAGE_SPEF)
if {![file exists $spef]} {
  error "eco timing: $spef is missing"
}
foreach corner {SS TT FF} {
  read_spef -corner $corner $spef
}

# CONTROL CLOCK HOLD
# As in the ECO's repair session, hold checks of ctl_clk are left out,
# because with three corners loaded its source latency mixes them. Sign-off
# times them one corner at a time.
set_false_path -hold -from [get_clocks ctl_clk]
set_false_path -hold -to [get_clocks ctl_clk]

# SUMMARY
set report [open $::env(STAGE_OUT) w]
puts $report "stage [file tail $::env(STAGE_IN)], parasitics [file tail $spef]"
foreach corner {SS TT FF} {
  foreach {delay label} {max setup min hold} {
    # A path end lives only until the next search, so it is read at once.
    set path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
    if {![llength $path]} {
      error "eco timing: no $label path at $corner"
    }
    set slack [get_property [lindex $path 0] slack]
    set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
    set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%s %s worst %.1f ps, %d endpoints failing, worst at %s" $label $corner $slack $failing $endpoint]
  }
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::teeStringEnd]
puts $report "slew and capacitance: [regexp -all -line {\(VIOLATED\)} $violators] pins over"
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report

# WORST PATHS
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 -group_path_count 5
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 -group_path_count 5
puts $violators

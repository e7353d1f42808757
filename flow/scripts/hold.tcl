source $::env(MOCO_ROOT)/flow/scripts/common.tcl
source $::env(MOCO_ROOT)/flow/scripts/post_place.tcl

# ONE CORNER
# With both corners loaded, OpenSTA takes the control clock's source latency
# at the slow corner for late arrivals and at the fast corner for early
# ones, whichever corner it times. Hold at FF then read up to 280 ps worse on
# every path into a control register than with FF alone, and the hold
# repair of run 007 inserted 2,000 buffers without gain against it. Hold is
# repaired one corner a session, as sign-off times it, and the stage name
# gives the corner.
set corner [expr {[string match *hold_fast* $::env(STAGE_OUT)] ? "FF" : "SS"}]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![regexp {FAKE} $lib]} {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_2048x39 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_IN)
source $tech_dir/layer_rc.tcl
set_dont_use $::tech_dont_use
set ::clock_tree_built 1
read_constraints
check_constraints

estimate_parasitics -placement
report_stage "hold at $corner before repair"

# REPAIR
# The margin covers the few ps by which hold at FF read worse at sign-off
# than in the flow. Setup is checked at this corner only, which binds at
# SS, so the fast session's buffers are checked at SS by the next stage.
# The fast session of run 008 reached -0.4 ps after 2,000 moves and then
# inserted a buffer a move for 870 more with no change in slack, while the
# slow session of run 007 needed 2,750 moves and the fast one 6,350. The
# repair runs in rounds and stops after a round that leaves the total hold
# slack where it was. -max_iterations ended the slow session's first round
# of run 008 at 1,775 buffers, but did not end the fast session's first
# round, which was still running after 2,300 moves.
set before [total_negative_slack -min]
for {set round 1} {$round <= 12} {incr round} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -max_iterations 1000 -verbose
  set after [total_negative_slack -min]
  puts [format "hold: round %d, total negative slack %.1f to %.1f ps" $round $before $after]
  if {$after <= $before} {
    break
  }
  set before $after
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "hold at $corner after repair"
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -format end
check_slvt_share

write_stage

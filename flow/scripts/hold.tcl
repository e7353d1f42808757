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
# Each pass visits every endpoint below the margin once. The 10 ps at SS
# leave room for what routing and extraction change. At FF the margin is 0.
# Run 019 repaired FF at 10 ps as well and took 14,579 hold buffers at FF
# against run 018's 4,630 at 0 ps, 28,077 in all, and its global route then
# overflowed. What routing takes from hold at FF is left to the ECO.
# Setup is checked at this corner only, which binds at SS, so the fast
# session's buffers are checked at SS by the next stage.
set margin [expr {$corner eq "FF" ? 0 : 10}]

# A hold buffer on the net from an input port to its port buffer delays
# every load of the port. In run 010 one sat in front of in_tag[4]'s port
# buffer and cost the port path to in_ready 31 ps, so those nets are held
# for the repair and hold is mended behind the port buffers.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
puts "hold: [llength $port_nets] input port nets held"
set before [total_negative_slack -min]
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30 -max_passes 1 -verbose
  set after [total_negative_slack -min]
  puts [format "hold: round %d at %d ps, total negative slack %.1f to %.1f ps" $round $margin $before $after]
  if {$after <= $before} {
    break
  }
  set before $after
}

# LEFTOVERS
# An endpoint that the repair leaves failing gets a hold buffer in front of
# its own pin, so that no other load of the net is delayed. A buffer adds
# about 14 ps at FF, so up to three passes are made.
set mended 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set leftovers [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
  puts "hold: pass $pass, [llength $leftovers] endpoints failing"
  if {[llength $leftovers] == 0} {
    break
  }
  if {[llength $leftovers] >= 500} {
    error "hold: 500 or more endpoints left after the repair"
  }
  set names {}
  foreach path $leftovers {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set pin [get_pins $name]
    set db_pin [sta::sta_to_db_pin $pin]
    if {[llength $pin] != 1 || $db_pin eq "NULL" || $db_pin eq ""} {
      error "hold: leftover endpoint $name is not one instance pin"
    }
    set location [[$db_pin getInst] getLocation]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name hold_${corner}_leftover_$mended -net_name hold_${corner}_leftover_net_$mended
    incr mended
  }
  estimate_parasitics -placement
}
puts "hold: $mended leftover buffers"
foreach net $port_nets {
  $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "hold at $corner after repair"
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -format end
check_slvt_share

write_stage

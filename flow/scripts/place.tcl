source $::env(MOCO_ROOT)/flow/scripts/common.tcl
load_stage
read_constraints
check_constraints
check_macros

# SCAN ENABLE
# scan_en reaches all 41,282 scan flops. repair_design and OpenSTA look up
# the net's driver once for each load they touch, which cost the timing-
# driven event several minutes. The SE pins are taken off the net here and
# put back by scan stitching, in a session without timing. scan_en is held
# at 0 by case analysis, so the functional timing is the same.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend enable_pins $iterm
  }
}
foreach iterm $enable_pins {
  $iterm disconnect
}
puts "placement: [llength $enable_pins] scan enable pins off scan_en"

# CLOCK SINKS
# The clock nets are not buffered until the tree is built, so every flop's
# clock pin reads a slew of nanoseconds. repair_design looks up the net's
# driver for each load over its slew limit, which is quadratic on core_clk
# (38,929 sinks). The sinks are given an assumed 30 ps until the tree exists.
set_assigned_transition 30 [all_registers -clock_pins]

# TIMING-DRIVEN EVENT
# Each event runs a virtual repair_design and then rebuffers every driver
# one at a time with incremental timing. At 243,000 cells a single event at
# 30% overflow had not finished after 12 minutes, against 6 minutes for the
# whole Nesterov loop. Every net is set dont_touch for the placer, so the
# event only times the placement as it stands and weights the worst nets.
# Repair follows after stitching.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# GLOBAL PLACEMENT
# One weighting event at 30% overflow leaves about a hundred iterations to
# act on the weights. Routability mode stays off, as the core is at 50%.
global_placement \
  -timing_driven \
  -timing_driven_net_reweight_overflow {30} \
  -keep_resize_below_overflow 0 \
  -density 0.60

foreach net $held_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
report_stage "global placement"
check_slvt_share

write_stage

source $::env(MOCO_ROOT)/flow/scripts/common.tcl
load_stage
read_constraints
check_constraints

# SETUP REPAIR
# Clock sinks keep the assumed 30 ps of global placement until the tree is
# built. repair_timing has no limit of its own for the SLVT share, and
# check_slvt_share below stops the stage above the cap.
set_assigned_transition 30 [all_registers -clock_pins]
estimate_parasitics -placement

# Each repair move retimes the whole design, about 2.5 s at 200,000
# instances, and the stock repair of every failing endpoint had not ended
# after 50 minutes on run 005, so the repair works on the worst endpoint
# for at most 500 moves. -max_iterations did not bound it.
set margin [stage_margin placement]
repair_timing -setup -setup_margin $margin -repair_tns 0 -max_passes 500 -skip_last_gasp -max_utilization 70 -verbose
report_stage "placement repair"

# LEGALIZATION
# Legalizing the repaired placement of run 009 cost 5.5 ps (-60.2 to
# -65.7 ps), so a short second repair works on the legal placement and the
# few cells that it moves are legalized again.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -repair_tns 0 -max_passes 150 -skip_last_gasp -max_utilization 70 -verbose
report_stage "second placement repair"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "detailed placement"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
check_slvt_share
check_power_grid -net VDD
check_power_grid -net VSS

write_stage

# LAYOUT PICTURE
set picture {
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Heat Maps/Placement Density} visible true
}
append picture "save_image -resolution 0.6 $flow_dir/3_place.png"
gui::show $picture false

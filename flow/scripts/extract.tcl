source $::env(MOCO_ROOT)/flow/scripts/common.tcl

# EXTRACTION FOR THE ECO
# OpenRCX with the platform's rules on the routed database, written as one
# SPEF. ASAP7 has one set of extraction rules, so sign-off reads the same
# RC at every corner ('signoff help timing', corners and parasitics), and
# the ECO reads this file for SS, TT and FF alike. The ECO's figures on it
# are the flow's; sign-off extracts again on the ECO's result.
read_db $::env(STAGE_IN)
set rules $platform/rcx_patterns.rules
if {![file exists $rules]} {
  error "extract: $rules is missing"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(STAGE_OUT)
puts "extract: [file size $::env(STAGE_OUT)] bytes written to $::env(STAGE_OUT)"

source $::env(MOCO_ROOT)/flow/scripts/views_common.tcl

set corner $::env(VIEWS_CORNER)
load_corner $corner
read_parasitics $::env(VIEWS_SPEF_DIR)/$corner.spef
read_constraints $::env(VIEWS_SDC_IN)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIB_OUT)

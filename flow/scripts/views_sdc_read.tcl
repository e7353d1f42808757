source $::env(MOCO_ROOT)/flow/scripts/views_common.tcl

# The SDC is read with propagated clocks and without parasitics, and
# written again in OpenSTA's own form, in which two SDCs compare line by
# line.
load_corner TT
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC_IN)
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)

source $::env(TOP_DIR)/reload_sdc.tcl

# CONSTRAINTS
set ::clock_tree_built 1
vtt_reload_sdc $::env(FLOW_SDC)

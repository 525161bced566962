source $::env(FLOW_LIB)/checks.tcl
source $::env(TOP_DIR)/clock_spine.tcl

# SUPPLIES
vtt_check_macros
vtt_check_supplies

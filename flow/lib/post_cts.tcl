source $::env(FLOW_LIB)/checks.tcl

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that at_mean_arrival gives each port budget its reference register.
set ::clock_tree_built 1
vtt_check_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# BLOCK CLOCK SETTINGS
if {[info exists ::env(BLOCK_CLOCK_TCL)]} {
  source $::env(BLOCK_CLOCK_TCL)
}

# TIMING REPAIR
repair_timing_helper
if {[info exists ::env(REBUFFER_CHAIN_LENGTH)]} {
  source $::env(FLOW_LIB)/rebuffer_chains.tcl
  vtt_repair_without_chains $::env(REBUFFER_CHAIN_LENGTH) cts
}
detailed_placement

# ELECTRICAL REPAIR
# Hold buffers and resized drivers come after the last slew, capacitance and fanout repair of placement, and they
# left slew misses at the banks' data pins (run 5), so the repair runs again on the legal placement.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# FIXED CLOCK WIRING
# A block's trunk is laid on the final placement.
if {[info exists ::env(BLOCK_TRUNK_TCL)]} {
  source $::env(BLOCK_TRUNK_TCL)
}

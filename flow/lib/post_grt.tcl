estimate_parasitics -global_routing
set changed 0

# REBUFFER CHAINS
# The repair on global-route parasitics can string rebuffer cells as the one after the tree does.
if {[info exists ::env(REBUFFER_CHAIN_LENGTH)]} {
  source $::env(FLOW_LIB)/rebuffer_chains.tcl
  incr changed [vtt_repair_without_chains $::env(REBUFFER_CHAIN_LENGTH) grt]
}

# ELECTRICAL REPAIR
# The flow's timing repair at global route comes after its slew and capacitance repair, and resized drivers then
# escaped the slew limit at the banks' data pins (run 7), so the repair runs once more on these parasitics.
if {[info exists ::env(GRT_FINAL_REPAIR_DESIGN)] && $::env(GRT_FINAL_REPAIR_DESIGN)} {
  repair_design_helper
  incr changed
}

# Changed cells are placed and routed incrementally, and the guides written again.
if {$changed} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
report_worst_slack -max
report_worst_slack -min
report_tns

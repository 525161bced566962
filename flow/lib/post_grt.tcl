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
global_route -start_incremental

# MACRO INPUT DIODES
# Each driven input of the macros in ANTENNA_MACROS gets a diode at its pin (antenna_cells.tcl). Their own input
# wiring takes up to 41% of the antenna limit, and repair_antennas leaves some of them over it.
if {[info exists ::env(ANTENNA_MACROS)]} {
  source $::env(FLOW_LIB)/antenna_cells.tcl
  set diodes [vtt_macro_input_diodes $::env(ANTENNA_MACROS) bank_antenna]
  global_connect
  puts "antenna: $diodes sg13g2_antennanp cells at macro inputs"
  incr changed $diodes
}

if {$changed} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
} else {
  global_route -end_incremental
}
report_worst_slack -max
report_worst_slack -min
report_tns

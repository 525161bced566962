# The flow's global-route step reroutes incrementally after each repair, and that reroute stops on any overflow
# (GRT-0116, GRT-0232) even where global routing itself was allowed to finish with some. The top's global route is
# therefore this step: antenna cells, one global route that may end with a few overflowed cells for the detailed
# router, and the guides. Timing is repaired after the tree and after detailed routing.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set fastroute $::env(FASTROUTE_TCL)
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(TOP_DIR)/pre_grt.tcl
source $fastroute

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

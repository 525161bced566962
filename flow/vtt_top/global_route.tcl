# The flow's global-route step reroutes incrementally after each repair, and that reroute stops on any overflow
# (GRT-0116, GRT-0232) even where global routing itself was allowed to finish with some. The top's global route is
# therefore this step: antenna cells, one global route that may end with a few overflowed cells for the detailed
# router, a repair on global-route parasitics whose changed nets are routed again under the same allowance, and the
# guides. Timing is also repaired after the tree and after detailed routing.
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

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Run top-route-1 repaired nothing here: the long nets between the partitions and the channel left 19 slew and 27
# capacitance misses at sign-off, and setup missed by 1.4 ns there against -0.83 ns at this step. Slew, capacitance
# and fanout are repaired first, then setup to GRT_SETUP_MARGIN and hold to the flow's hold margin; new and resized
# cells are legalized and only their nets are routed again. The incremental start takes the congestion allowance
# too: without it, the reroutes inside repair_design stopped on GRT-0232.
global_route -start_incremental -allow_congestion
repair_design -verbose
# With buffering the repair swung between -1.6 and -3.3 ns for over 1,000 iterations on the band floorplan at 42% and
# strung rebuffer chains of up to 37 cells (run top-grt-12), so here it only sizes, swaps pins and removes buffers,
# for at most 300 iterations. The slew and capacitance repair above does the buffering.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp -sequence unbuffer,sizeup,swap \
  -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Buffers of long nets that run from the band to the south strip are put on the net's straight line, over a
# partition, up to 476 um from the nearest row, where the default reach of 100 rows failed (run top-grt-12).
detailed_placement -max_displacement {1000 600}

# SECOND REPAIR AFTER LEGALIZATION
# A repair buffer that lands on rows already full, under a bank or over a partition, is legalized up to 800 um away
# along its row. In run top-route-3 that left 17 slew and capacitance misses (up to 6.2 ns against 2.5 ns) and one
# register read path 1.3 ns worse, whose a22oi_1 then drove 0.22 pF to its buffer. The slew and capacitance repair
# runs again on the legalized cells, setup sizing once more, and the new cells are legalized in their turn.
repair_design -verbose
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp -sequence unbuffer,sizeup,swap \
  -max_iterations 100 -verbose
detailed_placement -max_displacement {1000 600}
repair_design -verbose
detailed_placement -max_displacement {1000 600}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

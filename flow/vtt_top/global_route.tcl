# GLOBAL ROUTE
# The flow's global-route step reroutes incrementally after each repair, and that reroute stops on any overflow
# (GRT-0116, GRT-0232) even where global routing itself was allowed to finish with some. The top therefore has its
# own step, in which the first route and the reroutes after repair may leave a few overflowed cells to the detailed
# router.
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

# Repair puts buffers between a partition pin and the gates beyond it. Their diodes go in ahead of each slew,
# capacitance and fanout repair, which then counts them as loads, and again ahead of each legalization.
proc vtt_repair_diodes {} {
  set places [vtt_block_pin_places {} vtt_partition]
  set places [vtt_macro_input_places $places RM_IHPSG13_1P_512x64_c2_bm_bist]
  puts "antenna: [vtt_add_diodes $places grt_antenna] sg13g2_antennanp cells added"
  global_connect
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Run top-route-1 repaired nothing here. The long nets between the partitions and the channel left 19 slew and 27
# capacitance misses at sign-off, and setup missed by 1.4 ns there against -0.83 ns at this step. The incremental
# start takes the congestion allowance too, because without it the reroutes inside repair_design stopped on GRT-0232.
global_route -start_incremental -allow_congestion
vtt_repair_diodes
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# With buffering the repair swung between -1.6 and -3.3 ns for over 1,000 iterations on the band floorplan at 42% and
# strung rebuffer chains of up to 37 cells (run top-grt-12), so here it only sizes, swaps pins and removes buffers,
# for at most 300 iterations. The slew and capacitance repair above does the buffering.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp -sequence unbuffer,sizeup,swap \
  -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
vtt_repair_diodes
# Buffers of long nets that run from the band to the south strip are put on the net's straight line, over a
# partition, up to 476 um from the nearest row, where the default reach of 100 rows failed (run top-grt-12).
detailed_placement -max_displacement {1000 600}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# ROUNDS ON THE LEGALIZED CELLS' ROUTES
# Repair times each new net on its Steiner estimate until the net is routed. In run top-route-3 the legalization
# moved buffers up to 477 um along full rows, and the second repair, still on those estimates, found one slew miss
# where the routed nets then had eight (up to 5.0 ns against 2.5 ns), and sign-off read 40 slew and 31 capacitance
# pins. So each later round starts from the routes of the legalized cells: the changed nets are routed again, their
# parasitics estimated from those routes, and slew, capacitance and setup sizing repaired on them.
foreach round {2 3} {
  global_route -start_incremental -allow_congestion
  vtt_repair_diodes
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp -sequence unbuffer,sizeup,swap \
    -max_iterations 100 -verbose
  vtt_repair_diodes
  detailed_placement -max_displacement {1000 600}
  check_placement -verbose
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair$round.rpt
  estimate_parasitics -global_routing
  puts "grt: after repair round $round"
  report_worst_slack -max
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc

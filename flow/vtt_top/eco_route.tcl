# ECO ROUND, DETAILED ROUTE
read_db $::env(VTT_ECO_GRT_ODB)
source $::env(TOP_DIR)/spine_wire.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
source $::env(FLOW_LIB)/checks.tcl
vtt_check_routed
# The antenna diodes go in before this route, in the repair session (eco.tcl). A repair here with a second route in
# the same session rerouted from 4,768 violations and stood at 69 for over an hour (on the ECO round of top-route-4's
# variant base), so what is left waits for the next round, and check_antennas reports it.
check_antennas
vtt_spine_release

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# The result is written as 6_1_fill.odb of the ECO variant.
write_db $::env(VTT_ECO_ODB)

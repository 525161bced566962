# ECO ROUND, ROUTING
# Reads the repaired and globally rerouted database that eco.tcl saved, routes it in detail with antenna repair, lays
# the spine again as regular wiring, fills and writes the result as 6_1_fill.odb of the ECO variant.
read_db $::env(VTT_ECO_GRT_ODB)
source $::env(TOP_DIR)/spine_wire.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas
vtt_spine_release

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(VTT_ECO_ODB)

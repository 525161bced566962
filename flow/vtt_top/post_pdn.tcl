source $::env(FLOW_LIB)/checks.tcl
source $::env(TOP_DIR)/clock_spine.tcl
source $::env(TOP_DIR)/band_supply.tcl
if {[info exists ::env(VTT_TOP_FLOORPLAN)] && $::env(VTT_TOP_FLOORPLAN) eq "column"} {
  source $::env(TOP_DIR)/bank_straps.tcl
}

# BAND SUPPLY LINKS
# Laid after the spine, so that their TopMetal1 straps keep clear of it. With VTT_FLOORPLAN_LINKS at 0 they are left
# to the first ECO round on the routed top (eco.tcl), which lays them clear of the signal wiring.
if {$::env(VTT_FLOORPLAN_LINKS)} {
  vtt_band_supply_links
} else {
  puts "band supply: links left to the ECO round (VTT_FLOORPLAN_LINKS = 0)"
}

# SUPPLIES
vtt_check_macros
vtt_check_supplies

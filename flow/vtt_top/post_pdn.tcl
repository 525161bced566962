source $::env(FLOW_LIB)/checks.tcl
source $::env(TOP_DIR)/clock_spine.tcl
source $::env(TOP_DIR)/band_supply.tcl

# BAND SUPPLY LINKS
# Laid after the spine, so that their TopMetal1 straps keep clear of it.
vtt_band_supply_links

# SUPPLIES
vtt_check_macros
vtt_check_supplies

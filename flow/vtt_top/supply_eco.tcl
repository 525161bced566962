# SUPPLY ECO
# Signal wiring is not touched, and a link that would come near it is left out.
read_db $::env(VTT_ODB)
source $::env(TOP_DIR)/band_supply.tcl
vtt_band_supply_links
foreach name {VDD VSS} {
  check_power_grid -net $name
}
write_db $::env(VTT_ECO_ODB)

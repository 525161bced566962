# SUPPLY ECO
# Lays the band's supply links on a finished top that has none, or mends those it has (band_supply.tcl), and writes
# the result as 6_1_fill.odb of its own flow variant. Signal wiring is not touched: a link that would come near it is
# left out.
read_db $::env(VTT_ODB)
source $::env(TOP_DIR)/band_supply.tcl
vtt_band_supply_links
foreach name {VDD VSS} {
  check_power_grid -net $name
}
write_db $::env(VTT_ECO_ODB)

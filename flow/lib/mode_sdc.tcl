# MODE SDC FOR HAND-OFF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(VTT_MACROS) {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
if {[info exists ::env(VTT_BLOCK_LIBS)]} {
  foreach pattern $::env(VTT_BLOCK_LIBS) {
    read_liberty [string map {CORNER typ} $pattern]
  }
}
read_db $::env(VTT_ODB)
# The top's single SDC selects its mode by SIGNOFF_MODE, as sign-off reads it.
set ::env(SIGNOFF_MODE) $::env(VTT_MODE)
set ::clock_tree_built 1
read_sdc $::env(VTT_SDC)
write_sdc -no_timestamp $::env(VTT_MODE_SDC)
puts "views: $::env(VTT_MODE) constraints written to $::env(VTT_MODE_SDC)"

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtt_partition"} {
    set partition_bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set partition_top [expr {double([[$inst getBBox] yMax]) / $dbu}]
  }
}

# TOP GRID
# The top's rows get Metal1 rails and Metal4 straps, fed from the TopMetal2 straps through stacked vias. TopMetal1
# carries no supply strap outside the banks, so that the band keeps it for the clock spine.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 TopMetal2}

# TopMetal2 pairs run the whole length: a narrow pair over the south strip, pairs at an even pitch over the
# partitions, and three over the band. The band's lowest pair stands 26 um above the partitions, 10 um clear of the
# spine, which runs on TopMetal1 two rows above them, and its highest just inside the core's top edge. With the pair
# 40 um up, the grid generator filled the gap below the banks with a TopMetal2 channel strap of its own, whose stacked
# vias landed 1.5 um from the spine. At 22 um the links of band_supply.tcl that pass under the lowest strap had room
# for one row of cuts between the spine and that strap, and at 26 um they have three. The two straps of a pair stand
# 5 um apart, the kit's spacing for TopMetal2 lines wider than 5 um over a run of more than 50 um (TM2.bR).
add_pdn_stripe -grid top -layer TopMetal2 -width 3.0 -spacing 2.0 -pitch 100.0 -number_of_straps 1 -offset 0.5 \
  -starts_with POWER
set first [expr {round(($partition_bottom + 40.0) * 100) / 100.0}]
set last [expr {$partition_top - 40.0}]
set pairs [expr {int(ceil(($last - $first) / 100.0))}]
set pitch [expr {round(($last - $first) / $pairs / 0.01) * 0.01}]
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch $pitch -number_of_straps [expr {$pairs + 1}] \
  -offset [expr {$first - $core_bottom}] -starts_with POWER
set band_first [expr {round(($partition_top + 26.0) * 100) / 100.0}]
set band_last [expr {$core_top - 26.0}]
set band_pitch [expr {round(($band_last - $band_first) / 2 / 0.01) * 0.01}]
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch $band_pitch -number_of_straps 3 \
  -offset [expr {$band_first - $core_bottom}] -starts_with POWER

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps, which the top's TopMetal2 straps cross and join through TopVia2.
# The halo keeps the top's Metal4 straps clear of the partition's edge pins.
define_pdn_grid -name partition -macro -cells vtt_partition -halo {2.0 2.0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# CORRELATION BANKS
# A bank's supply pins run north-south on Metal4. Metal5 straps cross them, TopMetal1 straps cross those, and the
# band's TopMetal2 pairs over the bank join the TopMetal1 straps. Metal5 is the only east-west layer over a bank, and
# with straps every 20 um and their vias to TopMetal1 a global-route cell over the bank kept 7 of its 17 tracks, so
# the band overflowed there by 10,830 (run top-grt-9). The bank draws about 1 mA, and four pairs carry it.
if {[info exists ::env(VTT_TOP_FLOORPLAN)] && $::env(VTT_TOP_FLOORPLAN) eq "column"} {
  # A turned bank's Metal4 supply pins run east-west, as Metal5 does, so no Metal5 strap crosses them. TopMetal1
  # straps cross the bank and join the TopMetal2 pairs above, and bank_straps.tcl lays a Metal5 strap along each pin
  # and joins it to both.
  define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -halo {2.0 2.0} \
    -grid_over_boundary
  add_pdn_stripe -grid bank -layer TopMetal1 -width 4.0 -pitch 24.0 -offset 8.0
  add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}
} else {
  define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE
  add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -spacing 2.0 -pitch 60.0 -offset 6.0
  add_pdn_stripe -grid bank -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 25.2 -offset 6.0
  add_pdn_connect -grid bank -layers {Metal4 Metal5}
  add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
  add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}
}

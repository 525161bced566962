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
# carries no supply strap outside the banks, so the north channel keeps it for the clock spine, and the only
# TopMetal1 supply shapes there are the landings of those stacks under the channel's TopMetal2 pair. The turned banks
# get their straps after the grid (bank_straps.tcl).
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 TopMetal2}

# TopMetal2 pairs run the whole length: a narrow pair over the south strip, a wide pair over the north part of the
# channel (above the spine), and pairs at an even pitch over the partitions between them.
set strip_pair_y [expr {$core_bottom + 0.5}]
add_pdn_stripe -grid top -layer TopMetal2 -width 3.0 -spacing 2.0 -pitch 100.0 -number_of_straps 1 -offset 0.5 \
  -starts_with POWER
# The channel's pair is twice as wide as the others, since it alone carries the channel's supply along its length
# (a drop of 0.81% in run top-signoff-1).
set channel_pair_y [expr {round(($core_top - 48.0) * 100) / 100.0}]
add_pdn_stripe -grid top -layer TopMetal2 -width 20.0 -spacing 4.0 -pitch 100.0 -number_of_straps 1 \
  -offset [expr {$channel_pair_y - $core_bottom}] -starts_with POWER
set first [expr {round(($partition_bottom + 40.0) * 100) / 100.0}]
set last [expr {$partition_top - 40.0}]
set pairs [expr {int(ceil(($last - $first) / 100.0))}]
set pitch [expr {round(($last - $first) / $pairs / 0.01) * 0.01}]
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 4.0 -pitch $pitch -number_of_straps [expr {$pairs + 1}] \
  -offset [expr {$first - $core_bottom}] -starts_with POWER

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps, which the top's TopMetal2 straps cross and join through TopVia2.
# The halo keeps the top's Metal4 straps clear of the partition's edge pins.
define_pdn_grid -name partition -macro -cells vtt_partition -halo {2.0 2.0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

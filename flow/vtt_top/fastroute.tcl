# The north channel's horizontal tracks bind. At 0.3 on Metal3 and 0.1 above, 1,749 global cells overflowed after
# the tree, most where the channel meets the central region. At 0.15 on Metal3 and 0.05 above, 165 were left (run
# top-grt-5). On the band floorplan at 42% those settings sent band nets through a channel and the south strip and
# back. A first global route from the clock-tree database of run top-route-4 took 56 nets of the band below it, and 5
# were left after three repair rounds, with slews up to 6.8 ns. The band's east-west tracks are Metal3 and Metal5, and
# at 0.10 on Metal3 and none above, the same route took none below the band, with setup -0.81 ns against -12.09 ns
# before repair.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5-TopMetal1 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal5 over the banks
# The global router halves Metal5 over any macro's Metal4 obstruction, because the default TopVia1 (a 0.62 um pad on
# a 0.42 um pitch) makes Metal5 a transition layer. Over a bank that left 8 of 17 tracks a cell, 7 under the bank
# grid, where the nets cross on Metal5 and never stop. Tagging the present default via of every other cut layer as
# OR_DEFAULT takes TopVia1 out of the router's default-via list and the halving with it. A probe with 64 nets over a
# bank then used all 17 tracks a cell, and detailed routing finished it without violations (run top-grt-17).
if {[info exists ::env(VTT_GRT_FULL_METAL5)] && $::env(VTT_GRT_FULL_METAL5)} {
  foreach name {Via1_XX Via2_XX Via3_XX Via4_XX TopVia2EWNS} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
      error "fastroute: no via $name in the technology"
    }
    if {[odb::dbStringProperty_find $via OR_DEFAULT] eq "NULL"} {
      odb::dbStringProperty_create $via OR_DEFAULT 1
    }
  }
  puts "fastroute: Metal5 kept whole over macros (OR_DEFAULT on the vias of the other cut layers)"

  # Over a bank the router also climbed to TopMetal1 to change Metal5 rows, and each TopVia1 pad (0.62 um on the
  # 0.42 um Metal5 pitch) then shorted the Metal5 wires beside it: 1,627 Metal5 shorts over the banks' inner ends
  # after the detailed router's fourth pass (run top-route-9). The halving had been there for those pads. TopMetal1
  # is therefore shut to signals over the banks, and Metal5 over them carries only nets that cross.
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "vtt_partition"} {
      continue
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -layer TopMetal1 -adjustment 1.0
    puts "fastroute: TopMetal1 shut to signals over [$inst getName]"
  }

  # The cell row at an upright bank's pin edge lies partly under the bank. The router enters it on Metal4 across its
  # lower edge, which is clear of the bank, and then counts all its Metal5 tracks, but those over the bank can be
  # reached only through the bank's Metal4. Taking them for open left 1,781 Metal5 shorts at the pin edges after the
  # detailed router's fifth pass (run top-route-8), so that row keeps only the tracks clear of the bank. Cells are
  # 7.2 um (15 Metal2 pitches) from the die origin.
  set gcell 7.2
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "vtt_partition" || [$inst getOrient] ni {R0 MY}} {
      continue
    }
    set box [$inst getBBox]
    set edge [expr {double([$box yMin]) / $dbu}]
    set row_bottom [expr {floor($edge / $gcell) * $gcell}]
    set row_top [expr {$row_bottom + $gcell}]
    set over [expr {($row_top - $edge) / $gcell}]
    set region [list [expr {double([$box xMin]) / $dbu}] [expr {$row_bottom + 0.1}] [expr {double([$box xMax]) / $dbu}] \
      [expr {$row_top - 0.1}]]
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment [format %.2f $over]
    puts [format "fastroute: Metal5 in the pin-edge row of %s (y %.1f to %.1f um) reduced by %.2f" [$inst getName] \
      $row_bottom $row_top $over]
  }
}

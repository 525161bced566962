set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set site 0.48
set row 3.78

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# PARTITIONS
# The four partitions stand in a row on the south strip, as drawn, so that their coef_* pins face the south edge and
# the rest the north band. They span the length with a plain channel between neighbours. Each is numbered by the
# digit at the end of its instance name.
set partition_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vtt_partition"} {
    continue
  }
  if {![regexp {([0-3])$} [$inst getName] -> index]} {
    error "floorplan: partition [$inst getName] has no number"
  }
  set partition($index) $inst
  set partition_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set partition_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}
if {[lsort [array names partition]] ne {0 1 2 3}} {
  error "floorplan: found partitions [lsort [array names partition]], expected 0 to 3"
}

set gap $::env(VTT_PARTITION_GAP)
set partition_y [expr {$core_bottom + $::env(VTT_SOUTH_STRIP)}]
set column_floorplan [expr {[info exists ::env(VTT_TOP_FLOORPLAN)] && $::env(VTT_TOP_FLOORPLAN) eq "column"}]
set column [expr {$column_floorplan ? $::env(VTT_COLUMN_WIDTH) : 0.0}]
foreach index {0 1 2 3} {
  set partition_x($index) [snap [expr {$core_left + $::env(VTT_ROW_OFFSET) + $index * ($partition_width + $gap) + \
    ($column_floorplan && $index >= 2 ? $column - $gap : 0.0)}] $site]
  set name [$partition($index) getName]
  place_macro -macro_name $name -location [list $partition_x($index) $partition_y] -orientation R0 -exact
  puts [format "floorplan: partition %d %s at (%.2f, %.2f)" $index $name $partition_x($index) $partition_y]
}
set band_bottom [expr {$partition_y + $partition_height}]
puts [format "floorplan: north band %.2f to %.2f um" $band_bottom $core_top]

# repair_tie_fanout placed each tie cell beside its load before the partitions moved, which leaves the ties of the
# partition_index pins under a partition. They are unplaced here, and global placement takes them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# CORRELATION BANKS
# Each bank stands at the top of the band, as drawn with its pins on its south edge, over the channel between a pair
# of partitions: bank 0 over P0 and P1, bank 1 over P2 and P3. There it covers the two partitions' inner north banks
# and none of their north pin windows, which lie in the middle of each partition. The east bank is mirrored about
# its vertical axis, so that the data halves nearest the middle of both banks face the correlator between them.
set bank_keepout 10.08
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "vtt_partition"} {
    lappend banks [$inst getName]
    set bank_width [expr {double([$master getWidth]) / $dbu}]
    set bank_height [expr {double([$master getHeight]) / $dbu}]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2} {
  error "floorplan: expected two correlation banks, found [llength $banks]"
}
if {$column_floorplan} {
  # In the column the banks stand turned on the south strip, 4.8 um from the partitions, with their pin edges facing
  # each other across the strip that holds their registers. Bank 0 is turned R90 (pins east) and bank 1 MXR90 (pins
  # west), so that both count their pins upward and equal bits face each other. The correlator stands above them.
  set column_left [expr {$partition_x(1) + $partition_width}]
  set column_right $partition_x(2)
  set bank_x(0) [snap [expr {$column_left + 4.8}] $site]
  set bank_x(1) [snap [expr {$column_right - 4.8 - $bank_height}] $site]
  foreach index {0 1} orientation {R90 MXR90} {
    set name [lindex $banks $index]
    place_macro -macro_name $name -location [list $bank_x($index) $partition_y] -orientation $orientation -exact
    puts [format "floorplan: bank %s at (%.2f, %.2f) %s in the column %.2f to %.2f um" $name $bank_x($index) \
      $partition_y $orientation $column_left $column_right]
  }
  set central_left $column_left
  set central_right $column_right
} else {
  set bank_y [expr {floor(($core_top - $bank_height) * 200) / 200.0}]
  foreach index {0 1} pair {{0 1} {2 3}} orientation {R0 MY} {
    set slot [expr {($partition_x([lindex $pair 0]) + $partition_width + $partition_x([lindex $pair 1])) / 2}]
    set bank_x($index) [snap [expr {$slot - $bank_width / 2}] $site]
    set name [lindex $banks $index]
    place_macro -macro_name $name -location [list $bank_x($index) $bank_y] -orientation $orientation -exact
    puts [format "floorplan: bank %s at (%.2f, %.2f) %s, slot centred at %.2f um" $name $bank_x($index) $bank_y \
      $orientation $slot]
  }
  set central_left [expr {$bank_x(0) + $bank_width}]
  set central_right $bank_x(1)
}

# KEEP-OUTS
# The channels between the partitions are plain routing channels. Hard blockages keep cells out of them, so that no
# cell is stranded there.
proc hard_blockage {block dbu x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  puts [format "floorplan: keep-out (%.2f, %.2f) to (%.2f, %.2f)" $x0 $y0 $x1 $y1]
  return $blockage
}
foreach {west east} [expr {$column_floorplan ? {0 1 2 3} : {0 1 1 2 2 3}}] {
  hard_blockage $block $dbu [expr {$partition_x($west) + $partition_width}] $partition_y $partition_x($east) \
    $band_bottom
}
# In the column floorplan the south strip is kept free of cells under the column and for 300 um on each side of
# it, short of P1's and P2's canceller pins. On the first column placements the correlator's cells ran into the strip
# under P2, from where their nets had no way north but over the partition (run top-grt-18). With the strip open
# only 20 um either side of each partition's coef_* pins, its port and hold buffers found no legal place after
# the clock tree. The strip under the column itself stays open: with it blocked too, the tree builder put two of the
# column tap's tree buffers (clock_spine.tcl) into the blocked strip beside the column, at (2,135, 3.8) and (2,694,
# 3.8) um, where legalization failed; with it open the tree legalized (run top-route-11).
if {$column_floorplan} {
  hard_blockage $block $dbu [expr {$column_left - 300.0}] $core_bottom $column_left $partition_y
  hard_blockage $block $dbu $column_right $core_bottom [expr {$column_right + 300.0}] $partition_y
  hard_blockage $block $dbu $column_left $partition_y $bank_x(0) [expr {$partition_y + $bank_width}]
  hard_blockage $block $dbu [expr {$bank_x(1) + $bank_height}] $partition_y $column_right \
    [expr {$partition_y + $bank_width}]
}
# With VTT_END_KEEPOUTS set, the gaps between the row of partitions and the core's west and east edges are kept free
# of cells too. Their width is what the die's length leaves beyond the row, split between the ends: 71 um at 42% and
# 26 um at 48%, where the placer put 275 cells into the west gap and global routing overflowed along it (run
# top-grt-16). The 42% build is made without them.
if {[info exists ::env(VTT_END_KEEPOUTS)] && $::env(VTT_END_KEEPOUTS)} {
  hard_blockage $block $dbu $core_left $partition_y $partition_x(0) $band_bottom
  hard_blockage $block $dbu [expr {$partition_x(3) + $partition_width}] $partition_y $core_right $band_bottom
}

# Over a bank only Metal5 runs east-west, and global routing saw 7 of its 17 tracks a cell there, so a bank column
# carries about 350 nets. Left to itself the placer filled the west end with parts of the tracker and the correlator
# and overflowed the column by 6,778 (runs top-grt-9 and top-grt-10). The west end keeps a pocket by the pins
# (VTT_WEST_POCKET) for the APB bridge, TAP and registers, and four rows along the partitions for P0's pin
# repeaters. The rest of it is kept free of cells, so that little but the register and host buses crosses bank 0's
# column.
if {!$column_floorplan} {
  set west_pocket $::env(VTT_WEST_POCKET)
  hard_blockage $block $dbu [expr {$core_left + $west_pocket}] [expr {$band_bottom + 4 * $row}] \
    [expr {$bank_x(0) - $bank_keepout}] $core_top
}

# PINS
# North: clk in the middle of the edge with rst_n beside it, err_* west of them and evt_* east, over the correlator
# between the banks. The scan ports of a partition's chains stand on the north edge above that partition's pin
# window. South: each canceller channel straight under its partition's own coef_* pins. West, over the band: APB,
# TAP, test controls and the top's own chains, top to bottom. Vertical edges use Metal3 and horizontal edges Metal2.
proc spread {names layer edge first last die_width die_height} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set position [expr {round(($first + $index * $step) / 0.48) * 0.48}]
    incr index
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0.0] }
      west { set location [list 0.0 $position] }
    }
    set size [expr {$edge eq "west" ? {1.0 0.2} : {0.2 1.0}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc bus {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set middle [snap [expr {$column_floorplan ? ($central_left + $central_right) / 2 : $die_width / 2}] $site]
place_pin -pin_name clk -layer Metal2 -location [list $middle $die_height] -pin_size {0.4 1.0} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$middle + 4.8}] $die_height] -pin_size {0.2 1.0} \
  -force_to_die_boundary
set err_pins [concat err_valid err_ready [bus err_data 34]]
set evt_pins [concat evt_valid [bus evt_data 24]]
spread $err_pins Metal2 north [expr {$central_left + 30.0}] [expr {$middle - 20.0}] $die_width $die_height
spread $evt_pins Metal2 north [expr {$middle + 20.0}] [expr {$central_right - 30.0}] $die_width $die_height

# Scan ports that meet a partition pin on their own net
proc partition_of_port {block name} {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "vtt_partition" && [regexp {([0-3])$} [[$iterm getInst] getName] -> index]} {
      return $index
    }
  }
  return ""
}

set top_scan_pins {}
foreach index {0 1 2 3} {
  set partition_scan($index) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set index [partition_of_port $block $name]
  if {$index eq ""} {
    lappend top_scan_pins $name
  } else {
    lappend partition_scan($index) $name
  }
}
foreach index {0 1 2 3} {
  set names [lsort -dictionary $partition_scan($index)]
  set xs {}
  foreach iterm [$partition($index) getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $names] == 0 || [llength $xs] == 0} {
    error "floorplan: partition $index has no scan ports at the top"
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set span [expr {4.8 * ([llength $names] - 1)}]
  spread $names Metal2 north [expr {$centre - $span / 2}] [expr {$centre + $span / 2}] $die_width $die_height
  puts "floorplan: [llength $names] scan ports above partition $index at x [format %.2f $centre] um"
}

foreach index {0 1 2 3} {
  set names {}
  set xs {}
  foreach iterm [$partition($index) getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match coef_* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  foreach name $names x $xs {
    place_pin -pin_name $name -layer Metal2 -location [list [snap $x $site] 0.0] -pin_size {0.2 1.0} \
      -force_to_die_boundary
  }
  puts "floorplan: [llength $names] canceller pins under partition $index"
}

set apb_pins [concat pclk presetn psel penable pwrite [bus paddr 12] [bus pwdata 32] [bus prdata 32] pready pslverr]
set tap_pins {tck trst_n tms tdi tdo}
set test_pins [concat test_mode scan_en [lsort -dictionary $top_scan_pins]]
set west_top [expr {$die_height - 8.0}]
set west_bottom [expr {$band_bottom + 8.0}]
set west_pins [concat $apb_pins $tap_pins $test_pins]
spread $west_pins Metal3 west $west_top $west_bottom $die_width $die_height

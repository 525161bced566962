# FEED STRAPS
# The north channel's cells draw their supply from the channel's TopMetal2 pair, which only Metal4 straps in the west
# column and the central region join to the TopMetal2 pairs below, about 600 um from the taps on the middle pair. Run
# top-signoff-1 read a static drop of 0.81% there against 0.64%. TopMetal1 straps in those two regions now join every
# TopMetal2 strap of their net that they cross, VDD and VSS alternating, each centred between two Metal4 straps so
# that it stays clear of the grid's stacked vias. In the central region they stop below the clock spine and keep
# clear of the banks, whose own TopMetal1 straps join the pairs over them; in the west column, which the spine does
# not reach, they run up to the channel's pair. Sourced after bank_straps.tcl, whose via_array it uses.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_via2 [$tech findLayer TopVia2]
set top_metal2 [$tech findLayer TopMetal2]
set metal4 [$tech findLayer Metal4]

proc feed_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Regions and keep-outs
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "vtt_partition"} {
    lappend partitions [$inst getBBox]
  } elseif {[$master isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
if {[llength $partitions] != 4} {
  error "feed straps: found [llength $partitions] partitions, expected 4"
}
set partition_top [[lindex $partitions 0] yMax]
# Strap ends: below the spine, whose TopMetal1 runs 8 um above the partitions' top edge, in the central region; up to
# the core's top in the west column.
set central_top [expr {$partition_top - [feed_um 12.0]}]
set regions [list \
  [list [$core xMin] [expr {[[lindex $partitions 0] xMin] - [feed_um 2.0]}] [$core yMax]] \
  [list [expr {[[lindex $partitions 1] xMax] + [feed_um 2.0]}] [expr {[[lindex $partitions 2] xMin] - [feed_um 2.0]}] $central_top]]

# Metal4 straps of the grid: their x spans
set metal4_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $metal4 && [$sbox yMax] - [$sbox yMin] > [feed_um 50.0]} {
        lappend metal4_spans [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
set metal4_spans [lsort -unique -integer -index 0 $metal4_spans]

# Existing TopMetal1 shapes of either net, which the straps must clear by the layer's spacing
proc feed_topmetal1_shapes {block layer} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via ne "NULL" && ([$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer)} {
            lappend shapes [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        } elseif {[$sbox getTechLayer] eq $layer} {
          lappend shapes [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $shapes
}
set existing [feed_topmetal1_shapes $block $top_metal1]

set width [feed_um 10.0]
set spacing [feed_um 2.0]
set net_name VDD
set straps 0
set cuts 0
foreach region $regions {
  lassign $region x_low x_high y_high
  for {set index 0} {$index < [llength $metal4_spans] - 1} {incr index} {
    set left [lindex $metal4_spans $index 1]
    set right [lindex $metal4_spans [expr {$index + 1}] 0]
    set middle [expr {($left + $right) / 2}]
    set x0 [expr {$middle - $width / 2}]
    set x1 [expr {$x0 + $width}]
    if {$x0 < $x_low || $x1 > $x_high || $right - $left < $width + 2 * [feed_um 4.0]} {
      continue
    }
    # Over a bank the strap starts above it
    set y0 [expr {[$core yMin] + [feed_um 1.0]}]
    foreach bank $banks {
      if {$x1 > [$bank xMin] - $spacing && $x0 < [$bank xMax] + $spacing} {
        set y0 [expr {max($y0, [$bank yMax] + [feed_um 4.0])}]
      }
    }
    set y1 [expr {$y_high - [feed_um 1.0]}]
    if {$y1 - $y0 < [feed_um 100.0]} {
      continue
    }
    # Clear of every TopMetal1 shape that it does not belong to
    set clear 1
    foreach shape $existing {
      lassign $shape shape_net sx0 sy0 sx1 sy1
      if {$sx1 + $spacing > $x0 && $sx0 - $spacing < $x1 && $sy1 + $spacing > $y0 && $sy0 - $spacing < $y1} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top_metal1 $x0 $y0 $x1 $y1 STRIPE
    lappend existing [list $net_name $x0 $y0 $x1 $y1]
    incr straps
    foreach other [$net getSWires] {
      foreach sbox [$other getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal2} {
          continue
        }
        if {[$sbox yMin] >= $y0 && [$sbox yMax] <= $y1 && [$sbox xMin] <= $x0 && [$sbox xMax] >= $x1} {
          incr cuts [via_array $block $swire feed_topvia2 $top_metal1 $top_via2 $top_metal2 \
            [list $x0 [$sbox yMin] $x1 [$sbox yMax]] 900 1960 500]
        }
      }
    }
    set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  }
}
if {$straps == 0} {
  error "feed straps: no TopMetal1 strap placed"
}
puts "pdn: $straps TopMetal1 feed straps in the west column and the central region, $cuts TopVia2 cuts"

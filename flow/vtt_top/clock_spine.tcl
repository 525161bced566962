# CLOCK SPINE
# clk enters in the middle of the north edge. A root buffer at the foot of the band drives the spine, a double-width
# TopMetal1 wire east and west along the band with a drop to each partition's clk pin, and eight taps, each the root
# of the top's own tree for one eighth of the length (seven and a column tap in the column floorplan). Local taps keep
# the top's trees shallow, so that the top's
# registers can be clocked with the partitions' (one tree over the whole length clocked them 1.1 ns later in run
# top-route-2). TopMetal1 runs against its preferred direction here, which no router does over 2 mm, so the spine is
# laid as pre-routed wiring of its net: the trunk and drops with the non-default rule, and stacked vias down to the
# buffers' Metal1 pins and to each partition pin. The net is kept special, with special wiring, so that the global
# and detailed routers treat it as fixed metal, and dont_touch, so that no repair buffers it.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PARTITION CLOCK PINS
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtt_partition"} {
    lappend partition_pins [$inst findITerm clk]
    set partition_top [[$inst getBBox] yMax]
  }
}
set clock_net [[$block findBTerm clk] getNet]

# BUFFERS
# All stand in the band's row two rows above the partitions: the root under the clk pin, the taps at the middles of
# equal stretches of the core's length.
set buffer_master [$db findMaster sg13g2_buf_16]
set spine_row ""
foreach row [$block getRows] {
  set origin [lindex [$row getOrigin] 1]
  if {$origin >= $partition_top + [um 7.56] && ($spine_row eq "" || $origin < [lindex [$spine_row getOrigin] 1])} {
    set spine_row $row
  }
}
set row_y [lindex [$spine_row getOrigin] 1]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set middle [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set site [[$spine_row getSite] getWidth]
set root_x [expr {($middle - [um 6.0]) / $site * $site}]
set core [$block getCoreArea]
# The column floorplan has seven taps along the spine besides its column tap (below), so that the root drives eight
# buffers, the kit's fanout limit: with eight and the column tap sign-off found the root at nine (run top-route-11).
set tap_count [expr {[info exists ::env(VTT_TOP_FLOORPLAN)] && $::env(VTT_TOP_FLOORPLAN) eq "column" ? 7 : 8}]
set stretch [expr {double([$core dx]) / $tap_count}]
# The spine's via stacks drop through Metal4 onto each buffer's pins, so no buffer may stand under a Metal4 supply
# stripe. At the 42% die the root stood over the VDD stripe of the P1-P2 channel and tap 4 under a VSS stripe of the
# band, and sign-off found both stacks shorted to the supplies (run top-route-3). A buffer moves east by whole sites,
# then west, until it keeps 0.5 um from every Metal4 supply stripe that crosses its row.
proc vtt_metal4_stripes {block row_y row_top} {
  set stripes {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        if {[$box yMax] > $row_y && [$box yMin] < $row_top} {
          lappend stripes [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $stripes
}

proc vtt_clear_x {x width site stripes} {
  set margin [um 0.5]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set clear 1
      foreach stripe $stripes {
        lassign $stripe x0 x1
        if {$candidate - $margin < $x1 && $candidate + $width + $margin > $x0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "clock spine: no place clear of the Metal4 supply stripes near x [expr {$x / 1000.0}] um"
}

set buffer_width [$buffer_master getWidth]
set stripes [vtt_metal4_stripes $block $row_y [expr {$row_y + [[$spine_row getSite] getHeight]}]]
set root_x [vtt_clear_x $root_x $buffer_width $site $stripes]
set root [odb::dbInst_create $block $buffer_master clk_spine_root]
$root setOrient [$spine_row getOrient]
$root setLocation $root_x $row_y
$root setPlacementStatus FIRM
set taps {}
for {set index 0} {$index < $tap_count} {incr index} {
  set x [expr {round(([$core xMin] + ($index + 0.5) * $stretch) / $site) * $site}]
  if {abs($x - $root_x) < [um 20.0]} {
    set x [expr {$root_x + [um 19.2]}]
  }
  set x [vtt_clear_x $x $buffer_width $site $stripes]
  set tap [odb::dbInst_create $block $buffer_master clk_top_tap$index]
  $tap setOrient [$spine_row getOrient]
  $tap setLocation $x $row_y
  $tap setPlacementStatus FIRM
  lappend taps $tap
}

# COLUMN TAP
# In the column floorplan the correlation banks' read and write registers stand in the strip between the turned
# banks, up to 1,050 um below the spine. On trees from the spine's taps the tree builder balanced every register of
# taps 3 and 4 to the farthest of them, at 3.17 and 3.20 ns at the slow corner against the partitions' 2.0 ns, and
# the top's port budgets, which count from its register nearest the mean arrival, moved with them (run
# top-route-11). A further tap therefore stands in that strip at the middle of the banks' height, reached by a drop of
# the spine down the strip on double-width TopMetal1 (spine_wire.tcl), and roots the tree of every top sink below the
# banks' top edge (pre_cts.tcl). The strip's middle lies between its two Metal4 supply stripes and clear of the
# TopMetal1 pads where the TopMetal2 straps meet them.
if {[info exists ::env(VTT_TOP_FLOORPLAN)] && $::env(VTT_TOP_FLOORPLAN) eq "column"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "vtt_partition"} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 2} {
    error "clock spine: [llength $banks] banks found for the column tap, expected 2"
  }
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  set strip_middle [expr {([[[lindex $banks 0] getBBox] xMax] + [[[lindex $banks 1] getBBox] xMin]) / 2}]
  set banks_bottom [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
  set banks_top [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
  set target_y [expr {($banks_bottom + $banks_top) / 2}]
  set tap_row ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x origin_y
    set row_box [$row getBBox]
    if {[$row_box xMin] > $strip_middle - $buffer_width || [$row_box xMax] < $strip_middle + $buffer_width} {
      continue
    }
    if {$tap_row eq "" || abs($origin_y - $target_y) < abs([lindex [$tap_row getOrigin] 1] - $target_y)} {
      set tap_row $row
    }
  }
  if {$tap_row eq ""} {
    error "clock spine: no row crosses the middle of the strip between the banks"
  }
  lassign [$tap_row getOrigin] tap_row_x tap_row_y
  set x [expr {$tap_row_x + round(($strip_middle - $buffer_width / 2 - $tap_row_x) / double($site)) * $site}]
  set x [vtt_clear_x $x $buffer_width $site \
    [vtt_metal4_stripes $block $tap_row_y [expr {$tap_row_y + [[$tap_row getSite] getHeight]}]]]
  set tap [odb::dbInst_create $block $buffer_master clk_top_tap$tap_count]
  $tap setOrient [$tap_row getOrient]
  $tap setLocation $x $tap_row_y
  $tap setPlacementStatus FIRM
  lappend taps $tap
  puts [format "clock spine: column tap at (%.3f, %.3f) um for the sinks below %.3f um" [expr {$x / 1000.0}] \
    [expr {$tap_row_y / 1000.0}] [expr {$banks_top / 1000.0}]]
}

# NETS
# The port net keeps only the root buffer and the partition pins move to the spine. The top's own sinks go to the
# tap nearest them by x once they are placed (pre_cts.tcl); until then they hang on the middle tap.
set spine [odb::dbNet_create $block clk_spine]
set tap_nets {}
foreach tap $taps {
  lappend tap_nets [odb::dbNet_create $block [regsub {_tap} [$tap getName] {_}]]
}
set first_net [lindex $tap_nets [expr {$tap_count / 2}]]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  if {[lsearch -exact $partition_pins $iterm] >= 0} {
    $iterm connect $spine
  } else {
    $iterm connect $first_net
  }
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $spine
foreach tap $taps net $tap_nets {
  [$tap findITerm A] connect $spine
  [$tap findITerm X] connect $net
}

# RULE
create_ndr -name clock_spine -width {TopMetal1 3.28} -spacing {TopMetal1 1.64}
set rule [$block findNonDefaultRule clock_spine]
set top_metal1 [$tech findLayer TopMetal1]
set spine_rule [$rule getLayerRule $top_metal1]
$spine setNonDefaultRule $rule

# WIRING
source $::env(TOP_DIR)/spine_wire.tcl
vtt_spine_lay
vtt_spine_hold

global_connect
$spine setSpecial
$spine setDoNotTouch 1
foreach inst [concat $root $taps] {
  $inst setDoNotTouch 1
}
puts [format "clock spine: root at x %.3f um" [expr {$root_x / 1000.0}]]

# The spine is held as special wiring of a special net from the floorplan to the end of detailed routing, because the
# detailed router drops the regular wiring of a special net and routes signals through its place. After routing it is
# laid again as regular wiring and the net made ordinary, since extraction skips special nets.

proc vtt_spine_pin_boxes {iterm layer_name} {
  set boxes {}
  foreach {layer box} [join [$iterm getGeometries]] {
    if {[$layer getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Each stack lands on Metal1 with a Metal2 to Metal4 pad of 0.16 um2 at every level, above the layers' minimum area.
proc vtt_spine_stack {encoder tech vias} {
  foreach name $vias {
    $encoder addTechVia [$tech findVia $name]
    if {[string match Via2* $name] || [string match Via3* $name] || [string match Via4* $name]} {
      $encoder addRect -200 -200 200 200
    }
  }
}

# REGULAR WIRING
proc vtt_spine_lay {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set spine [$block findNet clk_spine]
  set root [$block findInst clk_spine_root]
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_top_tap[0-9]+$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  set top_metal1 [$tech findLayer TopMetal1]
  set spine_rule [[$block findNonDefaultRule clock_spine] getLayerRule $top_metal1]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vtt_partition"} {
      lappend partition_pins [$inst findITerm clk]
      set partition_top [[$inst getBBox] yMax]
    }
  }

  # Height
  # The spine runs at the height of the taps' input pins, over a Metal1 strip of the root's output that spans it.
  # A tap that does not stand in the root's row (the column floorplan's column tap, clock_spine.tcl) is reached by a
  # drop of the spine instead.
  set root_y [lindex [$root getLocation] 1]
  set drop_taps {}
  set row_taps {}
  foreach tap $taps {
    if {[lindex [$tap getLocation] 1] == $root_y} {
      lappend row_taps $tap
    } else {
      lappend drop_taps $tap
    }
  }
  set taps $row_taps
  lassign [lindex [vtt_spine_pin_boxes [[lindex $taps 0] findITerm A] Metal1] 0] ax0 ay0 ax1 ay1
  set spine_y [expr {($ay0 + $ay1) / 2 / 5 * 5}]
  set tap_xs {}
  foreach tap $taps {
    lassign [lindex [vtt_spine_pin_boxes [$tap findITerm A] Metal1] 0] ax0 ay0 ax1 ay1
    lappend tap_xs [expr {($ax0 + $ax1) / 2 / 5 * 5}]
  }
  set drop_points {}
  foreach tap $drop_taps {
    lassign [lindex [vtt_spine_pin_boxes [$tap findITerm A] Metal1] 0] ax0 ay0 ax1 ay1
    lappend drop_points [list [expr {($ax0 + $ax1) / 2 / 5 * 5}] [expr {($ay0 + $ay1) / 2 / 5 * 5}]]
  }
  set root_tap_x ""
  foreach box [vtt_spine_pin_boxes [$root findITerm X] Metal1] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= round(0.26 * $dbu) && $y0 <= $spine_y - round(0.2 * $dbu) && $y1 >= $spine_y + round(0.2 * $dbu)} {
      set root_tap_x [expr {($x0 + $x1) / 2 / 5 * 5}]
    }
  }
  if {$root_tap_x eq ""} {
    error "clock spine: the root's output has no Metal1 strip across the spine at [expr {$spine_y / 1000.0}] um"
  }

  set stack_down {TopVia1EWNS Via4_YY Via3_YY Via2_YY Via1_YY}
  set xs [concat $root_tap_x $tap_xs [lmap point $drop_points {lindex $point 0}]]
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / 5 * 5}]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]

  if {[$spine getWire] ne "NULL"} {
    odb::dbWire_destroy [$spine getWire]
  }
  set wire [odb::dbWire_create $spine]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire

  # Trunk, west end to east end, with a junction at every tap
  $encoder newPath $top_metal1 ROUTED $spine_rule
  set junction [dict create]
  foreach x [lsort -integer -unique [concat $west $xs $east]] {
    dict set junction $x [$encoder addPoint $x $spine_y]
  }

  # Root output and tap inputs
  foreach x [concat $root_tap_x $tap_xs] iterm [concat [$root findITerm X] [lmap tap $taps {$tap findITerm A}]] {
    $encoder newPath [dict get $junction $x] ROUTED
    vtt_spine_stack $encoder $tech $stack_down
    $encoder addITerm $iterm
  }

  # Drops to taps below the spine, on TopMetal1 with the spine's rule down to the pin's height, then a stack
  foreach tap $drop_taps point $drop_points {
    lassign $point x y
    $encoder newPath [dict get $junction $x] ROUTED $spine_rule
    set landing [$encoder addPoint $x $y]
    $encoder newPath $landing ROUTED
    vtt_spine_stack $encoder $tech $stack_down
    $encoder addITerm [$tap findITerm A]
  }

  # Drops to the partitions
  foreach iterm $partition_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / 5 * 5}]
    set pin_layer [[lindex [join [$iterm getGeometries]] 0] getName]
    $encoder newPath [dict get $junction $x] ROUTED $spine_rule
    if {$pin_layer eq "TopMetal1"} {
      $encoder addPoint $x [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      # The stack lands 0.6 um above the partition's edge, so that the Metal5 jog into the pin stays within the
      # 2 um that check_clock_trunk.tcl allows off TopMetal1.
      set landing [$encoder addPoint $x [expr {$partition_top + round(0.6 * $dbu)}]]
      $encoder newPath $landing ROUTED
      vtt_spine_stack $encoder $tech [lrange $stack_down 0 [expr {5 - [string index $pin_layer end]}]]
      $encoder addPoint $x [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $encoder addITerm $iterm
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder

  puts [format "clock spine: TopMetal1 at y %.3f um from x %.3f to %.3f um, %d partition drops, %d tap drops" \
    [expr {$spine_y / 1000.0}] [expr {$west / 1000.0}] [expr {$east / 1000.0}] [llength $partition_pins] \
    [llength $drop_taps]]
}

# SPECIAL WIRING
# The wire's shapes become special boxes, with the pads that the stacks put under Via2 to Via4.
proc vtt_spine_hold {} {
  set block [ord::get_db_block]
  set spine [$block findNet clk_spine]
  set wire [$spine getWire]
  if {$wire eq "NULL"} {
    error "clock spine: clk_spine has no wiring to hold"
  }
  set swire [odb::dbSWire_create $spine ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set point [odb::dbWirePathShape_point_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        if {[regexp {^Via[234]} [$via getName]]} {
          odb::dbSBox_create $swire [$via getBottomLayer] [expr {[$point getX] - 200}] [expr {[$point getY] - 200}] \
            [expr {[$point getX] + 200}] [expr {[$point getY] + 200}] NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $spine setSpecial
  $spine setDoNotTouch 1
  puts "clock spine: $count shapes held as special wiring"
}

# Back to regular wiring after detailed routing
proc vtt_spine_release {} {
  set block [ord::get_db_block]
  set spine [$block findNet clk_spine]
  foreach swire [$spine getSWires] {
    odb::dbSWire_destroy $swire
  }
  vtt_spine_lay
  $spine clearSpecial
  $spine setDoNotTouch 1
  puts "clock spine: laid again as regular wiring, net no longer special"
}

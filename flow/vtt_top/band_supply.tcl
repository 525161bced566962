# BAND SUPPLY LINKS
# The band's rows take their supply from the band's TopMetal2 straps, and those straps take it from the partitions'
# TopMetal1 supply pins, which the top's TopMetal2 straps over the partitions join. All TopMetal2 straps run east-west
# and TopMetal1 is free of supply over the band only above the clock spine, so without these links the band was fed
# through the narrow strips at the ends of the die and one channel. That gave 80.6 mV of static drop on VSS and Metal4
# at 7.2 times its current limit (run top-route-4).
#
# Each link is a TopMetal2 strap running north-south over one partition supply pin, from just above the top's highest
# strap over the partitions to the band's lowest strap, joined to the pin by a column of TopVia2 cuts. The partition's
# VDD and VSS pins stand in pairs 2.2 um apart, so a link covers its pin and widens to 5.9 um away from the other pin
# of its pair. A link of the net of the band's lowest strap runs into that strap, and a link of the other net stops
# a spacing below it. Above the clock spine a TopMetal1 strap of the link's width runs north from the link's end and
# joins every TopMetal2 strap of its net over the band that it can reach clear of other metal, with three columns of
# TopVia2 cuts. It carries the other net under the lowest strap, and ties the band's straps together more closely
# than the Metal4 straps do (run top-pwr-1 had 8.2 mV VDD and 10.5 mV VSS with links alone, most of it between the
# band's lowest and highest straps). A TopMetal1 strap stops below the first strap it cannot reach without coming
# within spacing of other TopMetal1 metal (the spine, the banks' straps, the via stacks of the Metal4 straps, signal
# wiring). A link of the other net that cannot reach its own strap is left out.

proc vtt_band_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron] / 5.0) * 5}]
}

# Boxes of one layer in the special and regular wiring of the nets given (all by default), as {xMin yMin xMax yMax net}.
proc vtt_band_layer_boxes {layer_name {nets ""}} {
  set block [ord::get_db_block]
  set boxes {}
  if {$nets eq ""} {
    set nets [$block getNets]
  }
  foreach net $nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}] [$net getName]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [expr {[$point getX] + [$via_box xMin]}] [expr {[$point getY] + [$via_box yMin]}] \
                [expr {[$point getX] + [$via_box xMax]}] [expr {[$point getY] + [$via_box yMax]}] [$net getName]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
        }
      }
    }
  }
  return $boxes
}

# Clear when no box comes within the spacing, leaving out the boxes of the net named, which the new metal may join.
proc vtt_band_clear {boxes x0 y0 x1 y1 space net} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1 owner
    if {$owner eq $net} {
      continue
    }
    if {$bx0 < $x1 + $space && $bx1 > $x0 - $space && $by0 < $y1 + $space && $by1 > $y0 - $space} {
      return 0
    }
  }
  return 1
}

# A column of TopVia2 cuts at pitch 1.96 um between y0 and y1 (the cuts' 1.9 um enclosures inside that span).
proc vtt_band_cuts {swire via x y0 y1} {
  set pitch [vtt_band_um 1.96]
  set half [vtt_band_um 0.95]
  set count 0
  for {set y [expr {$y0 + $half}]} {$y + $half <= $y1} {incr y $pitch} {
    odb::dbSBox_create $swire $via $x $y STRIPE
    incr count
  }
  return $count
}

proc vtt_band_supply_links {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_metal1 [$tech findLayer TopMetal1]
  set top_metal2 [$tech findLayer TopMetal2]
  set via [$tech findVia TopVia2EWNS]
  set link_width [vtt_band_um 5.9]
  set columns 3
  set metal1_space [$top_metal1 getSpacing]
  set metal2_space [$top_metal2 getSpacing]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vtt_partition"} {
      lappend partitions $inst
      set partition_top [[$inst getBBox] yMax]
    }
  }
  if {[llength $partitions] == 0} {
    error "band supply: no vtt_partition instance"
  }

  # A database that has its links already (one routed after them) keeps them, but a jog narrower than TopMetal2's
  # minimum width grows south to that width. With the band's lowest strap 22 um above the partitions, the jogs were
  # one row of cuts tall, 1.9 um, and sign-off's DRC found 53 of them under TM2.a (run top-signoff-6).
  set laid 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2 && [$box getDY] > [$box getDX] &&
          [$box yMax] > $partition_top} {
        set laid 1
      }
    }
  }
  if {$laid} {
    set minimum [$top_metal2 getWidth]
    set mended 0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getDY] >= $minimum ||
              [$box yMin] < $partition_top} {
            continue
          }
          odb::dbSBox_create $swire $top_metal2 [$box xMin] [expr {[$box yMax] - $minimum - [vtt_band_um 0.1]}] \
            [$box xMax] [$box yMax] STRIPE
          odb::dbSBox_destroy $box
          incr mended
        }
      }
    }
    puts "band supply: links already laid, $mended jogs grown to the minimum width"
    return
  }

  # The highest TopMetal2 strap of each net over the partitions, and its straps over the band from south to north
  set region_top {}
  set band_straps {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set below ""
    set above {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getDX] < [$box getDY]} {
          continue
        }
        if {[$box yMax] <= $partition_top && ($below eq "" || [$box yMax] > [lindex $below 3])} {
          set below [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[$box yMin] >= $partition_top} {
          lappend above [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$below eq "" || [llength $above] == 0} {
      error "band supply: $name has no TopMetal2 strap over the partitions or over the band"
    }
    dict set region_top $name $below
    dict set band_straps $name [lsort -integer -index 1 $above]
  }
  set lowest_net [expr {[lindex [dict get $band_straps VDD] 0 1] < [lindex [dict get $band_straps VSS] 0 1] ? "VDD" : "VSS"}]
  set highest_net [expr {[lindex [dict get $region_top VDD] 3] > [lindex [dict get $region_top VSS] 3] ? "VDD" : "VSS"}]
  set region_ceiling [lindex [dict get $region_top $highest_net] 3]
  set band_floor [lindex [dict get $band_straps $lowest_net] 0 1]
  # The TopMetal1 straps start a spacing above the clock spine, and at least one row of cuts below a link that stops a
  # spacing under the band's lowest strap.
  set strap_bottom [expr {$band_floor - $metal2_space - [vtt_band_um 1.9]}]
  set spine [$block findNet clk_spine]
  if {$spine ne "NULL"} {
    set spine_top ""
    foreach box [vtt_band_layer_boxes TopMetal1 $spine] {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 > [vtt_band_um 100.0] && ($spine_top eq "" || $y1 > $spine_top)} {
        set spine_top $y1
      }
    }
    if {$spine_top ne ""} {
      set strap_bottom [expr {min($strap_bottom, $spine_top + $metal1_space + [vtt_band_um 0.1])}]
    }
  }

  # The partitions' supply pins on TopMetal1, as {x0 x1 yMax net}
  set pins {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        continue
      }
      foreach {layer box} [join [$iterm getGeometries]] {
        if {$layer eq $top_metal1 && [$box yMax] >= $partition_top - [vtt_band_um 10.0]} {
          lappend pins [list [$box xMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
  }

  set metal1_boxes [vtt_band_layer_boxes TopMetal1]
  set metal2_boxes [vtt_band_layer_boxes TopMetal2]

  set summary {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    set links 0
    set skipped 0
    set cuts 0
    set jogs 0
    array unset reached
    set straps [dict get $band_straps $name]
    # Bottom: into the net's own strap over the partitions where that strap is the highest, else a spacing above it.
    if {$name eq $highest_net} {
      set bottom [expr {$region_ceiling - [vtt_band_um 1.0]}]
      set first_cut [expr {$region_ceiling + [vtt_band_um 1.2]}]
    } else {
      set bottom [expr {$region_ceiling + $metal2_space}]
      set first_cut $bottom
    }
    # Top: into the band's lowest strap where it is the net's own, else a spacing below it.
    if {$name eq $lowest_net} {
      set top [expr {$band_floor + [vtt_band_um 1.0]}]
      set joined [lindex $straps 0 3]
    } else {
      set top [expr {$band_floor - $metal2_space}]
      set joined $top
    }
    # A jog is at least TopMetal2's minimum width tall.
    set jog_bottom [expr {min($strap_bottom, $top - [$top_metal2 getWidth] - [vtt_band_um 0.1])}]
    # Links and their TopMetal1 straps stay within the length of the net's band straps, so that every cut lands on a
    # strap. Unbounded, the east end's VDD strap of the column floorplan moved six cut pitches east, past the straps'
    # end at 4,819.20 um and the die's edge at 4,823.28 um, and its cuts' TopMetal2 left 135 TM2.b and 46 TM2.a
    # markers in sign-off's DRC (run top-route-12).
    set strap_x0 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 0}]]
    set strap_x1 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 2}]]
    foreach pin $pins {
      lassign $pin px0 px1 pin_top owner
      if {$owner ne $name} {
        continue
      }
      # The link widens away from the nearest pin of the other net.
      set centre [expr {($px0 + $px1) / 2}]
      set partner ""
      foreach other $pins {
        if {[lindex $other 3] ne $name} {
          set distance [expr {([lindex $other 0] + [lindex $other 1]) / 2 - $centre}]
          if {$partner eq "" || abs($distance) < abs($partner)} {
            set partner $distance
          }
        }
      }
      # Where the wide link or its strap is blocked, its TopMetal1 strap moves away from the other pin in steps of one
      # cut pitch, up to 19.6 um, with a TopMetal2 jog from the link to it above the spine. Then a link as wide as the
      # pin, with one column of cuts, is tried the same way. The candidate that reaches the highest strap is taken.
      set away [expr {$partner > 0 ? -1 : 1}]
      if {$away < 0} {
        set spans [list [list [expr {$px1 - $link_width}] $px1 $columns] [list $px0 $px1 1]]
      } else {
        set spans [list [list $px0 [expr {$px0 + $link_width}] $columns] [list $px0 $px1 1]]
      }
      set chosen ""
      foreach span $spans {
        lassign $span x0 x1 span_columns
        if {$x0 < $strap_x0 || $x1 > $strap_x1} {
          continue
        }
        if {![vtt_band_clear $metal2_boxes $x0 [expr {$bottom + [vtt_band_um 1.0]}] $x1 \
            [expr {$top - [vtt_band_um 1.0]}] $metal2_space $name]} {
          continue
        }
        for {set step 0} {$step <= 10} {incr step} {
          set shift [expr {$away * $step * [vtt_band_um 1.96]}]
          set s0 [expr {$x0 + $shift}]
          set s1 [expr {$x1 + $shift}]
          if {$s0 < $strap_x0 || $s1 > $strap_x1} {
            break
          }
          set j0 [expr {min($x0, $s0)}]
          set j1 [expr {max($x1, $s1)}]
          if {$step > 0 && ![vtt_band_clear $metal2_boxes $j0 $jog_bottom $j1 [expr {$top - [vtt_band_um 1.0]}] \
              $metal2_space $name]} {
            break
          }
          # The highest of the net's band straps that a TopMetal1 strap reaches clear of other metal
          set reach -1
          for {set index 0} {$index < [llength $straps]} {incr index} {
            set strap_top [expr {[lindex $straps $index 3] - [vtt_band_um 0.05]}]
            if {![vtt_band_clear $metal1_boxes $s0 $strap_bottom $s1 $strap_top $metal1_space ""]} {
              break
            }
            set reach $index
          }
          if {$reach < 0 && $name ne $lowest_net} {
            continue
          }
          if {$chosen eq "" || $reach > [lindex $chosen 3]} {
            set chosen [list $x0 $x1 $span_columns $reach $s0 $s1]
          }
          if {$reach == [llength $straps] - 1} {
            break
          }
        }
        if {$chosen ne "" && [lindex $chosen 3] == [llength $straps] - 1} {
          break
        }
      }
      if {$chosen eq ""} {
        incr skipped
        continue
      }
      lassign $chosen x0 x1 span_columns reach s0 s1
      incr reached($reach)
      odb::dbSBox_create $swire $top_metal2 $x0 $bottom $x1 $top STRIPE
      lappend metal2_boxes [list $x0 $bottom $x1 $top $name]
      if {$s0 != $x0} {
        set j0 [expr {min($x0, $s0)}]
        set j1 [expr {max($x1, $s1)}]
        odb::dbSBox_create $swire $top_metal2 $j0 $jog_bottom $j1 $top STRIPE
        lappend metal2_boxes [list $j0 $jog_bottom $j1 $top $name]
        incr jogs
      }
      incr cuts [vtt_band_cuts $swire $via [expr {$centre / 5 * 5}] $first_cut [expr {$pin_top - [vtt_band_um 0.05]}]]
      incr links
      if {$reach < 0} {
        continue
      }
      set strap_top [expr {[lindex $straps $reach 3] - [vtt_band_um 0.05]}]
      odb::dbSBox_create $swire $top_metal1 $s0 $strap_bottom $s1 $strap_top STRIPE
      lappend metal1_boxes [list $s0 $strap_bottom $s1 $strap_top $name]
      set zones [list [list $strap_bottom $joined]]
      for {set index 0} {$index <= $reach} {incr index} {
        set strap [lindex $straps $index]
        if {[lindex $strap 1] < $joined} {
          continue
        }
        lappend zones [list [expr {[lindex $strap 1] + [vtt_band_um 0.05]}] [expr {[lindex $strap 3] - [vtt_band_um 0.05]}]]
      }
      foreach zone $zones {
        for {set column 0} {$column < $span_columns} {incr column} {
          set x [expr {$s0 + [vtt_band_um 0.95] + $column * [vtt_band_um 1.96]}]
          incr cuts [vtt_band_cuts $swire $via $x {*}$zone]
        }
      }
    }
    if {$links == 0} {
      error "band supply: no link could be laid for $name"
    }
    set reaches {}
    foreach index [lsort -integer [array names reached]] {
      lappend reaches "$reached($index) to strap [expr {$index + 1}]"
    }
    lappend summary [format "%s %d links (%d left out, %d with a jog), TopMetal1 straps %s, %d TopVia2 cuts" $name \
      $links $skipped $jogs [join $reaches ", "] $cuts]
  }
  puts "band supply: [join $summary {; }]"
}

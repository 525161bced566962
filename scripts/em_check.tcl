set scale 1.25                           ;# storm current to the specification's 1.25 times storm
set derate 0.6                           ;# share of the LEF's DC limit
set bin_size 50.0                        ;# um
set failures {}

proc fail_now {text} {
  puts "em_check: FAIL, $text"
  exit 1
}

# LEF LIMITS
# DCCURRENTDENSITY AVERAGE in mA per um of width on routing layers and mA per cut on cut layers. A table form is
# not read, so it fails.
set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
if {![file exists $lef]} {
  fail_now "no technology LEF $lef"
}
set channel [open $lef]
set layer ""
set limits {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s} $line]} {
    if {![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
      fail_now "unread LEF line for $layer: [string trim $line]"
    }
    dict set limits $layer $value
  }
}
close $channel
puts "em_check: DC limits from $lef: $limits"

# DATABASE
foreach name {VTT_ODB VTT_CURRENTS} {
  if {![info exists ::env($name)]} {
    fail_now "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail_now "no file $::env($name)"
  }
}
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set files [lsort [glob -nocomplain -directory $::env(VTT_CURRENTS) *.current.csv]]
if {[llength $files] == 0} {
  fail_now "no current files in $::env(VTT_CURRENTS)"
}

# SHAPE INDEX
# Wires and via arrays of each supply net, with its block pins and the supply pins of macros, binned by layer and
# position.
proc bins {xmin ymin xmax ymax} {
  set size [expr {round($::bin_size * $::dbu)}]
  set found {}
  for {set x [expr {$xmin / $size}]} {$x <= $xmax / $size} {incr x} {
    for {set y [expr {$ymin / $size}]} {$y <= $ymax / $size} {incr y} {
      lappend found $x,$y
    }
  }
  return $found
}

proc add_shape {kind net layer xmin ymin xmax ymax value} {
  foreach bin [bins $xmin $ymin $xmax $ymax] {
    dict lappend ::shapes $kind/$net/$layer/$bin [list $xmin $ymin $xmax $ymax $value]
  }
}

# Cuts of a via by cut layer, from its generated array or from its own boxes.
proc via_cuts {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  } elseif {[$via hasParams]} {
    set params [$via getViaParams]
    return [dict create [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
  }
  set cuts {}
  foreach part [$via getBoxes] {
    if {[[$part getTechLayer] getType] eq "CUT"} {
      dict incr cuts [[$part getTechLayer] getName]
    }
  }
  return $cuts
}

# A point of a master turned by an orientation, before the instance's origin is added.
proc placed {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MX { return [list $x [expr {-$y}]] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    MXR90 { return [list $y $x] }
  }
  fail_now "unknown orientation $orient"
}

set shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict for {cut count} [via_cuts $box] {
          add_shape via $name $cut [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count
        }
        # A stacked via's landing pads carry current along the via's extent on its metal layers (the grid's Metal5
        # pads under the TopMetal2 straps, for one), so each counts as a wire of the via's size there.
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          add_shape wire $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
        }
      } else {
        add_shape wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_shape wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      add_shape cell $name Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        lassign [placed $orient [$geometry xMin] [$geometry yMin]] x0 y0
        lassign [placed $orient [$geometry xMax] [$geometry yMax]] x1 y1
        add_shape wire $name [[$geometry getTechLayer] getName] [expr {min($x0, $x1) + $origin_x}] \
          [expr {min($y0, $y1) + $origin_y}] [expr {max($x0, $x1) + $origin_x}] [expr {max($y0, $y1) + $origin_y}] 0
      }
    }
  }
}

proc cut_between {lower upper} {
  set layer [$::tech findLayer $lower]
  if {$layer eq "NULL" || [$layer getUpperLayer] eq "NULL"} {
    return ""
  }
  set cut [$layer getUpperLayer]
  if {[$cut getUpperLayer] eq "NULL" || [[$cut getUpperLayer] getName] ne $upper} {
    return ""
  }
  return [$cut getName]
}

# The shapes of one kind that hold both points. A wire gives its width across the segment, and a via its cuts.
proc holding {kind net layer x0 y0 x1 y1} {
  set size [expr {round($::bin_size * $::dbu)}]
  set key $kind/$net/$layer/[expr {$x0 / $size}],[expr {$y0 / $size}]
  set found {}
  if {![dict exists $::shapes $key]} {
    return $found
  }
  foreach shape [dict get $::shapes $key] {
    lassign $shape xmin ymin xmax ymax value
    if {$x0 >= $xmin && $x0 <= $xmax && $y0 >= $ymin && $y0 <= $ymax &&
        $x1 >= $xmin && $x1 <= $xmax && $y1 >= $ymin && $y1 <= $ymax} {
      if {$kind eq "via"} {
        lappend found $value
      } elseif {$y0 == $y1 && $x0 != $x1} {
        lappend found [expr {$ymax - $ymin}]
      } elseif {$x0 == $x1 && $y0 != $y1} {
        lappend found [expr {$xmax - $xmin}]
      } else {
        lappend found [expr {min($xmax - $xmin, $ymax - $ymin)}]
      }
    }
  }
  return $found
}

# The cuts of each via array that meets the box between two nodes. The two nodes of a via can stand apart, each on
# the nearest node of its own wire, so the array lies somewhere between them, and every bin under that box is
# searched. With the nodes' own bins alone, two TopVia2 arrays of the column floorplan's bank grid, in the bin at the
# corner between their nodes' bins, were not found (run top-route-12).
proc crossing {net layer x0 y0 x1 y1} {
  set left [expr {min($x0, $x1)}]
  set right [expr {max($x0, $x1)}]
  set bottom [expr {min($y0, $y1)}]
  set top [expr {max($y0, $y1)}]
  set found {}
  set seen {}
  foreach bin [bins $left $bottom $right $top] {
    set key via/$net/$layer/$bin
    if {![dict exists $::shapes $key]} {
      continue
    }
    foreach shape [dict get $::shapes $key] {
      lassign $shape xmin ymin xmax ymax cuts
      if {[dict exists $seen $shape]} {
        continue
      }
      dict set seen $shape 1
      if {$xmin <= $right && $xmax >= $left && $ymin <= $top && $ymax >= $bottom} {
        lappend found $cuts
      }
    }
  }
  return $found
}

# SEGMENTS
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set worst {}
foreach file $files {
  set net [string map {.current.csv ""} [file tail $file]]
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "$file names no net of the database"
    continue
  }

  set channel [open $file]
  gets $channel first
  if {[string trim $first] ne $header} {
    lappend failures "$file has the header '$first'"
    close $channel
    continue
  }
  set rows 0
  set pin_rows 0
  set unread 0
  set unmatched 0
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    incr rows
    set fields [split $line ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[llength $fields] != 7 || ![string is double -strict $x0] || ![string is double -strict $y0] ||
        ![string is double -strict $x1] || ![string is double -strict $y1] || ![string is double -strict $current]} {
      if {$unread < 3} {
        puts "em_check: unread line in $file: $line"
      }
      incr unread
      continue
    }
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set milliamps [expr {abs($current) * 1000.0 * $scale}]
    if {$layer0 eq $layer1} {
      set layer $layer0
      set widths [holding wire $net $layer $x0 $y0 $x1 $y1]
      if {[llength $widths] == 0} {
        set capacity ""
      } else {
        set width [expr {[tcl::mathfunc::max {*}$widths] / double($dbu)}]
        set capacity [expr {[dict exists $limits $layer] ? [dict get $limits $layer] * $width : ""}]
      }
    } else {
      set layer [cut_between $layer0 $layer1]
      if {$layer eq ""} {
        set layer [cut_between $layer1 $layer0]
      }
      set cuts [crossing $net $layer $x0 $y0 $x1 $y1]
      if {[llength $cuts] == 0} {
        set capacity ""
      } else {
        set capacity [expr {[dict exists $limits $layer] ? [dict get $limits $layer] * [tcl::mathfunc::min {*}$cuts] : ""}]
      }
    }
    # The solver joins a cell to its rail through nodes on the cell's own pin, and those rows are counted apart.
    if {$capacity eq "" && $layer0 eq $layer1 &&
        [llength [holding cell $net $layer $x0 $y0 $x0 $y0]] + [llength [holding wire $net $layer $x0 $y0 $x0 $y0]] > 0 &&
        [llength [holding cell $net $layer $x1 $y1 $x1 $y1]] + [llength [holding wire $net $layer $x1 $y1 $x1 $y1]] > 0} {
      incr pin_rows
      continue
    }
    if {$capacity eq "" || $capacity <= 0} {
      if {$unmatched < 3} {
        puts "em_check: no $layer shape or limit under $line"
      }
      incr unmatched
      continue
    }
    set ratio [expr {$milliamps / ($derate * $capacity)}]
    foreach key [list $net/$layer $net] {
      if {![dict exists $worst $key] || $ratio > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $ratio $milliamps $capacity [format "(%.2f, %.2f)" [expr {$x0 / double($dbu)}] \
          [expr {$y0 / double($dbu)}]]]
      }
    }
  }
  close $channel
  puts "em_check: $file: $rows rows, $pin_rows to cell pins, $unread unread, $unmatched without a shape"
  if {$rows == 0} {
    lappend failures "$file holds no segment"
  }
  if {$unread} {
    lappend failures "$unread unread lines in $file"
  }
  if {$unmatched} {
    lappend failures "$unmatched rows of $file match no supply shape"
  }
}

# REPORT
puts [format "%-22s %10s %12s %14s %s" "net/layer" "ratio" "1.25 I (mA)" "DC limit (mA)" "worst at (um)"]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] ratio milliamps capacity place
  puts [format "%-22s %10.3f %12.4f %14.4f %s" $key $ratio $milliamps $capacity $place]
  if {$ratio > 1.0 && [string first / $key] > 0} {
    lappend failures [format "%s at %.2f of 0.6 times the limit" $key $ratio]
  }
}

if {[llength $failures]} {
  puts "em_check: FAIL, [join $failures {; }]"
  exit 1
}
puts "em_check: PASS, every supply segment and via within 0.6 of the DC limit at 1.25 times the workload's current"

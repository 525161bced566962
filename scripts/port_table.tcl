proc fail_now {text} {
  puts "port_table: FAIL, $text"
  exit 1
}

# DATABASE
if {![info exists ::env(VTT_ODB)]} {
  fail_now "VTT_ODB is not set"
}
if {![file exists $::env(VTT_ODB)]} {
  fail_now "no database $::env(VTT_ODB)"
}
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set config signoff/vtt_top.toml
if {[info exists ::env(VTT_SIGNOFF_CONFIG)]} {
  set config $::env(VTT_SIGNOFF_CONFIG)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# 1190.3 -> 1,190.30
proc figure {value} {
  set text [format %.2f $value]
  regexp {^(-?)(\d+)(\.\d+)$} $text -> sign whole fraction
  while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return "$sign$whole$fraction"
}

# PORTS BY EDGE
# Each signal port's pin centre, edge and layer. A port without a placed pin, or with a pin off the die edge, fails.
set failures {}
foreach edge {north west south east} {
  set ports($edge) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend failures "port $name has no pin"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED} || ![llength [$bpin getBoxes]]} {
    lappend failures "port $name has no placed pin"
    continue
  }
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } else {
    lappend failures [format "port %s at (%.2f, %.2f) is on no edge of the die" $name $x $y]
    continue
  }
  switch [$bterm getIoType] {
    INPUT { set direction in }
    OUTPUT { set direction out }
    default { set direction [string tolower [$bterm getIoType]] }
  }
  lappend ports($edge) [list $along $name $direction $layer]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "port_table: $failure"
  }
  fail_now "[llength $failures] ports without a pin on the die edge"
}

# BUS GROUPS
# Neighbours along an edge join one row when they are bits of one bus in steps of one, on one layer and in one
# direction. North and south run west to east, west and east top to bottom.
proc row_of {group} {
  lassign $group base first last start end direction layer edge
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  if {$first eq ""} {
    set label "``$base``"
  } elseif {$first == $last} {
    set label "``$base\[$first\]``"
  } else {
    set label "``$base\[$first:$last\]``"
  }
  if {$start == $end} {
    set position "$axis [figure $start]"
  } else {
    set position "$axis [figure $start] to [figure $end]"
  }
  return [list $label $direction $edge $layer $position]
}

set rows {}
set count 0
foreach edge {north west south east} {
  if {$edge in {north south}} {
    set ordered [lsort -real -increasing -index 0 $ports($edge)]
  } else {
    set ordered [lsort -real -decreasing -index 0 $ports($edge)]
  }
  set group {}
  set step 0
  foreach port $ordered {
    lassign $port along name direction layer
    incr count
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit ""
    }
    if {[llength $group] && $bit ne ""} {
      lassign $group group_base first last start end group_direction group_layer
      set joins [expr {$base eq $group_base && $last ne "" && $direction eq $group_direction && $layer eq $group_layer}]
      if {$joins && $step == 0 && abs($bit - $last) == 1} {
        set step [expr {$bit - $last}]
      }
      if {$joins && $step != 0 && $bit - $last == $step} {
        set group [list $base $first $bit $start $along $direction $layer $edge]
        continue
      }
    }
    if {[llength $group]} {
      lappend rows [row_of $group]
    }
    set group [list $base $bit $bit $along $along $direction $layer $edge]
    set step 0
  }
  if {[llength $group]} {
    lappend rows [row_of $group]
  }
}

# SUPPLY TAPS
# The sign-off configuration's power sources, each of which must land on a TopMetal2 strap of its own rail.
set channel [open $config]
set text [read $channel]
close $channel
set taps {}
foreach rail {VDD VSS} {
  if {![regexp "\\nsources\\.$rail = \\\[(\[^\\n\]*)\\\]\\n" $text -> points]} {
    fail_now "$config has no power sources for $rail"
  }
  set found [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points]
  if {![llength $found]} {
    fail_now "the $rail sources of $config are not in the form \[\"layer\", x, y\]"
  }
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail_now "no net $rail in $::env(VTT_ODB)"
  }
  foreach {match layer x y} $found {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width ""
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer &&
            $px >= [$sbox xMin] && $px <= [$sbox xMax] && $py >= [$sbox yMin] && $py <= [$sbox yMax]} {
          set width [um [expr {min([$sbox getDX], [$sbox getDY])}]]
          break
        }
      }
      if {$width ne ""} {
        break
      }
    }
    if {$width eq ""} {
      fail_now "$rail tap at ($x, $y) lands on no $layer shape of $rail"
    }
    lappend taps [list $rail $layer $x $y $width]
  }
}

# TABLES
# A relative path is named as given. Normalized, it would name the target of a linked build folder instead.
set source $::env(VTT_ODB)
set home [file normalize [pwd]]
if {[file pathtype $source] ne "relative" && [string first "$home/" [file normalize $source]] == 0} {
  set source [string range [file normalize $source] [string length "$home/"] end]
}
puts ".. Generated by scripts/port_table.tcl from"
puts "   $source"
puts "   and $config."
puts ""
puts ".. list-table:: Signal ports ($count)"
puts "   :header-rows: 1"
puts ""
puts "   * - ports"
puts "     - direction"
puts "     - edge"
puts "     - layer"
puts "     - pin centre (um)"
foreach row $rows {
  lassign $row label direction edge layer position
  puts "   * - $label"
  puts "     - $direction"
  puts "     - $edge"
  puts "     - $layer"
  puts "     - $position"
}
puts ""
puts ".. list-table:: Supply taps"
puts "   :header-rows: 1"
puts ""
puts "   * - rail"
puts "     - layer"
puts "     - x (um)"
puts "     - y (um)"
puts "     - strap width (um)"
foreach tap $taps {
  lassign $tap rail layer x y width
  puts "   * - $rail"
  puts "     - $layer"
  puts "     - [figure $x]"
  puts "     - [figure $y]"
  puts "     - [figure $width]"
}

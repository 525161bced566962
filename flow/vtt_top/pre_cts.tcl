# PARTITION CLOCK PINS
# The tree builder balances every sink under clk, and the partitions' clk pins hang on the spine, which is pre-routed
# and dont_touch, so it stopped when it tried to put delay cells in front of them (ODB-0372). The pins leave the
# spine for the tree step and join it again after it. The top's own registers are then balanced to the partitions by
# delay at the top tree's root (clock.tcl).
set block [ord::get_db_block]
set spine [$block findNet clk_spine]
set ::vtt_spine_loads {}
$spine setDoNotTouch 0
foreach iterm [$spine getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "vtt_partition"} {
    lappend ::vtt_spine_loads [[$iterm getInst] getName]
    $iterm disconnect
  }
}
$spine setDoNotTouch 1
if {[llength $::vtt_spine_loads] != 4} {
  error "clock tree: found [llength $::vtt_spine_loads] partition clk pins on clk_spine, expected 4"
}
puts "clock tree: partition clk pins off the spine for the tree step: $::vtt_spine_loads"

# TAPS
# Every top sink on clk moves to the spine tap nearest it by x, so that each tap's tree covers one stretch of the band.
# In the column floorplan every sink below the banks' top edge moves to the column tap, which stands below the spine
# in the strip between the banks (clock_spine.tcl).
proc vtt_tap_of {x y taps} {
  if {$::vtt_column_tap ne "" && $y < $::vtt_column_reach} {
    return $::vtt_column_tap
  }
  set best ""
  set distance 0
  foreach tap $taps {
    if {$tap eq $::vtt_column_tap} {
      continue
    }
    set tap_x [lindex [$tap getLocation] 0]
    if {$best eq "" || abs($x - $tap_x) < $distance} {
      set best $tap
      set distance [expr {abs($x - $tap_x)}]
    }
  }
  return $best
}

set taps {}
set ::vtt_column_tap ""
set ::vtt_column_reach 0
set root_y [lindex [[$block findInst clk_spine_root] getLocation] 1]
foreach inst [$block getInsts] {
  if {[regexp {^clk_top_tap[0-9]+$} [$inst getName]]} {
    lappend taps $inst
    if {[lindex [$inst getLocation] 1] != $root_y} {
      set ::vtt_column_tap $inst
    }
  } elseif {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "vtt_partition"} {
    set ::vtt_column_reach [expr {max($::vtt_column_reach, [[$inst getBBox] yMax])}]
  }
}
if {$::vtt_column_tap ne ""} {
  puts [format "clock tree: sinks below %.3f um go to the column tap [$::vtt_column_tap getName]" \
    [expr {$::vtt_column_reach / 1000.0}]]
}

# CLOCK GATE CLONES
# The correlator's datapath gate clocks 1,355 flops spread over 3.3 mm of the band and the tracker's CORDIC gate 501
# over 2.9 mm, and the trees below them ran 16 buffers deep, clocking those flops 1.0 to 1.3 ns after the other
# taps' registers (run top-cts-3). A gate's loads are grouped by the tap nearest them, and each group but the largest
# gets a copy of the gate at its centre, with the same inputs, so that every gated tree stays within one stretch.
set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match sg13g2_*lgcp* [$master getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      dict lappend groups [[vtt_tap_of [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $taps] getName] $iterm
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  set largest ""
  dict for {tap members} $groups {
    if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
      set largest $tap
    }
  }
  dict for {tap members} $groups {
    if {$tap eq $largest} {
      continue
    }
    set clone [odb::dbInst_create $block $master "[$gate getName]_$tap"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_$tap"]
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $clone_net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts "clock tree: [$gate getName] clocks [dict size $groups] stretches, copied for all but $largest"
}
if {$clones} {
  global_connect
  detailed_placement
}
puts "clock tree: $clones clock gate copies"
set moved 0
foreach tap $taps {
  set net [[$tap findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set nearest [vtt_tap_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $taps]
    if {$nearest ne $tap} {
      $iterm disconnect
      $iterm connect [[$nearest findITerm X] getNet]
      incr moved
    }
  }
}
foreach tap $taps {
  set count 0
  foreach iterm [[[$tap findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  puts "clock tree: [$tap getName] drives $count sinks"
}
puts "clock tree: $moved sinks moved to their nearest tap"

# TAP TREES
# With every tap on clk, the tree builder balances the taps' trees against each other by putting delay in front of
# the shallower ones, and stops at the taps, which are dont_touch. Each tap leaves the spine for the tree step and
# its tree is built under a clock of its own on the tap's output. The taps join the spine again after the step, and
# the delay that balances them to the partitions is inserted below each tap (clock.tcl).
set clock_period [get_property [get_clocks clk] period]
$spine setDoNotTouch 0
foreach tap $taps {
  $tap setDoNotTouch 0
  [$tap findITerm A] disconnect
  create_clock -name [$tap getName] -period $clock_period [get_pins [$tap getName]/X]
}
$spine setDoNotTouch 1
puts "clock tree: [llength $taps] taps off the spine, each the root of its own clock for the tree step"

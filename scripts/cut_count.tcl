# Cut demand of a top floorplan counted before it is built, from the synthesized netlist. Each unit, partition pin
# window, bank and port group stands at one x in the floorplan model (scripts/cut_plans.tcl), and a net crosses a
# cut when it has pins on both sides of it. Nets inside one unit are not counted, so a cut must not split a unit. A gate stands with the unit
# whose registers it feeds, which counts a read multiplexer at the registers, so this is the upper bound.
proc fail_now {text} {
  puts "cut_count: FAIL, $text"
  exit 1
}

foreach name {VTT_ODB VTT_PLAN} {
  if {![info exists ::env($name)]} {
    fail_now "$name is not set"
  }
}
if {![file exists $::env(VTT_ODB)]} {
  fail_now "no database $::env(VTT_ODB)"
}
read_db $::env(VTT_ODB)
set block [ord::get_db_block]

# The March engine sits inside the correlator in the RTL, but stands beside the banks, apart from the controller.
set ::unit_patterns_first {{^u_core\.u_correlator\.u_march} march}
source [file join [file dirname [info script]] unit_attribution.tcl]

source [file join [file dirname [info script]] cut_plans.tcl]
if {![dict exists $plans $::env(VTT_PLAN)]} {
  fail_now "no plan $::env(VTT_PLAN) in cut_plans.tcl"
}
set plan [dict get $plans $::env(VTT_PLAN)]
set x_of [dict get $plan places]

# PLACES
# Partition pins go by side, and the canceller ports with their partition's south pins, which they face.
proc partition_index {inst} {
  if {![regexp {([0-3])$} [$inst getName] -> index]} {
    fail_now "partition [$inst getName] has no number"
  }
  return $index
}

proc place_of_iterm {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "vtt_partition"} {
    set index [partition_index $inst]
    if {[string match coef_* [[$iterm getMTerm] getName]]} {
      return south$index
    }
    return P$index
  }
  if {[$master isBlock]} {
    if {![regexp {u_bank([01])} [$inst getName] -> index]} {
      fail_now "bank [$inst getName] has no number"
    }
    return B$index
  }
  return $::placed($inst)
}

proc place_of_bterm {bterm} {
  set name [$bterm getName]
  if {[regexp {^coef([0-3])_} $name -> index]} {
    return south$index
  }
  if {[regexp {^(err_|evt_|rst_n$)} $name]} {
    return north
  }
  if {[string match scan_* $name]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "vtt_partition"} {
        return scan[partition_index [$iterm getInst]]
      }
    }
  }
  return west
}

# NETS
# Clocks run on the spine and its taps, and tie cells stand beside their loads, so neither is counted. A member of
# a net is a cell of the top, which stands at its unit's x, or a fixed place.
set clock_nets {clk pclk tck}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact $clock_nets [$net getName]] >= 0} {
    continue
  }
  set tied 0
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set tied 1
    }
    set place [place_of_iterm $iterm]
    if {![dict exists $x_of $place]} {
      fail_now "plan $::env(VTT_PLAN) gives no x for $place (net [$net getName])"
    }
    if {[$inst getMaster] ne "" && ![[$inst getMaster] isBlock]} {
      set at($inst) [dict get $x_of $place]
      lappend members $inst
    } else {
      lappend members [dict get $x_of $place]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend members [dict get $x_of [place_of_bterm $bterm]]
  }
  if {$tied || [llength $members] < 2} {
    continue
  }
  lappend nets $members
}

proc member_x {member} {
  if {[info exists ::at($member)]} {
    return $::at($member)
  }
  return $member
}

# HYPERGRAPH
# With VTT_DUMP set, the cuts and nets are written for cut_mincut.py, a net a line: each member as a cell at its x,
# with 1 where it kept no name and may move, or as a fixed x.
if {[info exists ::env(VTT_DUMP)]} {
  set channel [open $::env(VTT_DUMP) w]
  foreach {label x tracks router_tracks} [dict get $plan cuts] {
    puts $channel "cut $x $tracks $router_tracks $label"
  }
  foreach members $nets {
    set fields {}
    foreach member $members {
      if {[info exists at($member)]} {
        lappend fields "c[$member getId]:$at($member):[anonymous [$member getName]]"
      } else {
        lappend fields "x:$member"
      }
    }
    puts $channel [join $fields " "]
  }
  close $channel
}
puts "cut_count: [llength $nets] nets on plan $::env(VTT_PLAN)"

# CUTS
puts [format "%-34s %9s %6s %7s %7s %7s" cut x nets tracks ratio router]
set worst 0.0
foreach {label x tracks router_tracks} [dict get $plan cuts] {
  set count 0
  foreach members $nets {
    set west 0
    set east 0
    foreach member $members {
      if {[member_x $member] < $x} {
        set west 1
      } else {
        set east 1
      }
    }
    if {$west && $east} {
      incr count
    }
  }
  set ratio [expr {double($count) / $tracks}]
  set router_ratio [expr {double($count) / $router_tracks}]
  set worst [expr {max($worst, $router_ratio)}]
  puts [format "%-34s %9.1f %6d %7d %7.2f %7.2f" $label $x $count $tracks $ratio $router_ratio]
  foreach {unit from to} [dict get $plan spans] {
    if {$x > $from && $x < $to} {
      puts [format "%-34s splits %s (%.0f to %.0f um): its own nets across it are not counted" "" $unit $from $to]
    }
  }
}

# STRIP
# Nets that leave the banks' pin strip northward: every net with a pin on a bank or on a cell that the plan puts
# in the strip, and a pin elsewhere. Read registers fed straight from a bank output stand at its pins.
if {[dict exists $plan strip]} {
  set inside [dict get $plan strip]
  set read_registers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "vtt_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $inst && [string match sg13g2_*df* [[[$other getInst] getMaster] getName]]} {
          set ::at_pins([$other getInst]) 1
          incr read_registers
        }
      }
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact $clock_nets [$net getName]] >= 0} {
      continue
    }
    set in_strip 0
    set outside 0
    set tied 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set tied 1
      }
      set place [place_of_iterm $iterm]
      if {[info exists ::at_pins($inst)] || [lsearch -exact $inside $place] >= 0} {
        set in_strip 1
      } else {
        set outside 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set outside 1
    }
    if {$in_strip && $outside && !$tied} {
      incr count
    }
  }
  lassign [dict get $plan strip_tracks] tracks router_tracks
  set router_ratio [expr {double($count) / $router_tracks}]
  set worst [expr {max($worst, $router_ratio)}]
  puts [format "%-34s %9s %6d %7d %7.2f %7.2f" "north end of the bank strip" - $count $tracks \
    [expr {double($count) / $tracks}] $router_ratio]
  puts "cut_count: $read_registers read registers stand at the bank pins, with [join $inside {, }] in the strip"
}
puts [format "cut_count: plan %s, worst cut at %.0f%% of the tracks the router keeps" $::env(VTT_PLAN) [expr {100 * $worst}]]

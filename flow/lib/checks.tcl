# STAGE CHECKS
# Each check stops the stage with an error, so that make fails and CI sees it.

proc vtt_fail {what lines} {
  foreach line $lines {
    puts "VTT-CHECK $what: $line"
  }
  error "VTT-CHECK $what failed ([llength $lines] items)"
}

# A constraint that matches nothing only warns in OpenSTA. The SDC is read again with its messages captured.
proc vtt_check_sdc {sdc_file} {
  utl::teeStringBegin
  set status [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    vtt_fail sdc [list $message]
  }
  set bad {}
  foreach line [split $log "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid objects|matches nothing|no matches)} $line]} {
      lappend bad $line
    }
  }
  if {[llength $bad]} {
    vtt_fail sdc $bad
  }
  puts "VTT-CHECK sdc: $sdc_file matched every object it names"
}

proc vtt_check_constrained {} {
  set report [file join $::env(REPORTS_DIR) check_setup_[pid].txt]
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  file delete $report
  if {[llength $lines] && [lindex $lines 0] ne ""} {
    vtt_fail constrained $lines
  }
  puts "VTT-CHECK constrained: no unconstrained endpoint, unclocked register, loop or port without a delay"
}

# Every supply pin of every instance must be on a supply net, and each supply net must pass the grid check. Before
# placement the grid check leaves out the unplaced cells.
proc vtt_check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set bad {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend bad "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {[llength $bad]} {
    vtt_fail supplies [lrange $bad 0 49]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set floorplanning [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
      if {[catch {check_power_grid -net [$net getName] {*}$floorplanning} message]} {
        vtt_fail supplies [list "[$net getName]: $message"]
      }
    }
  }
  puts "VTT-CHECK supplies: every supply pin is connected and every supply net passes check_power_grid"
}

# Macros must lie inside the core, on the manufacturing grid, fixed, and apart from each other.
proc vtt_check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set bad {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend bad "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend bad "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend bad "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $bad]} {
    vtt_fail macros $bad
  }
  puts "VTT-CHECK macros: [expr {[llength $boxes] / 2}] macros fixed inside the core, on grid and apart"
}

proc vtt_check_placement {} {
  if {[catch {check_placement -verbose} message]} {
    vtt_fail placement [list $message]
  }
  vtt_check_macros
  puts "VTT-CHECK placement: check_placement is clean"
}

# UNROUTED NETS
# Every signal net with a driver and a load must have wiring after detailed routing. The router counts no violation
# for a net that global routing never took.
proc vtt_check_routed {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} {
      continue
    }
    lappend unrouted [$net getName]
  }
  if {[llength $unrouted]} {
    vtt_fail "routing (signal nets without wiring)" $unrouted
  }
  puts "routing: every signal net has wiring"
}

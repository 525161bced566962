proc fail_now {text} {
  puts "unit_cells: FAIL, $text"
  exit 1
}

# UNITS
# Ordered patterns on hierarchical names, first match wins. The correlation banks' March engine sits inside the
# correlator in the RTL but belongs to the MBIST controller, and the synchronizers inside the APB bridge and the TAP
# are counted with the core reset synchronizer.
set units {
  correlator  "correlator"                        {``u_core.u_correlator`` without ``u_march``}
  tracker     "drift tracker"                     {``u_core.u_tracker``}
  scheduler   "correction scheduler"              {``u_core.u_scheduler``}
  registers   "host access and registers"         {``u_core.u_registers``, ``u_core.u_host_access``}
  apb         "APB bridge"                        {``u_apb`` without its synchronizers}
  tap         "TAP"                               {``u_tap`` without its synchronizers}
  mbist       "MBIST controller"                  {``u_core.u_mbist_ctrl``, ``u_core.u_correlator.u_march``}
  sync        "reset and crossing synchronizers"  {``u_reset_sync``, ``u_apb.u_*``, ``u_tap.u_*``}
  top         "top level"                         {ties and the unstitched scan outputs}
}
set patterns {
  {^u_core\.u_correlator\.u_march}  mbist
  {^u_core\.u_correlator\.}         correlator
  {^u_core\.u_tracker\.}            tracker
  {^u_core\.u_scheduler\.}          scheduler
  {^u_core\.u_registers\.}          registers
  {^u_core\.u_host_access\.}        registers
  {^u_core\.u_mbist_ctrl\.}         mbist
  {^u_reset_sync\.}                 sync
  {^u_apb\.u_}                      sync
  {^u_tap\.u_}                      sync
  {^u_apb\.}                        apb
  {^u_tap\.}                        tap
}

proc unit_of {name} {
  foreach {pattern unit} $::patterns {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# A synchronizer holds flops only, so a gate that drives one of its nets belongs to the unit around it.
proc net_unit {name} {
  set unit [unit_of $name]
  if {$unit eq "sync" && [regexp {^u_(apb|tap)\.} $name -> owner]} {
    return $owner
  }
  return $unit
}

proc anonymous {name} {
  return [regexp {^_[0-9]+_$} $name]
}

# DATABASE
if {![info exists ::env(VTT_ODB)]} {
  fail_now "VTT_ODB is not set"
}
if {![file exists $::env(VTT_ODB)]} {
  fail_now "no database $::env(VTT_ODB)"
}
read_db $::env(VTT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# ANCHORS
# Flops, clock gates and every other cell that kept its name are placed by that name. A gate whose output net
# carries a unit's name is placed by the net.
set cells {}
set partitions 0
set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "vtt_partition"} {
    incr partitions
    continue
  }
  if {[$master isBlock]} {
    incr banks
    continue
  }
  lappend cells $inst
  set name [$inst getName]
  if {![anonymous $name]} {
    set unit [unit_of $name]
    if {$unit eq ""} {
      fail_now "no unit for cell $name"
    }
    set ::anchor($inst) $unit
    set ::rule($inst) "their instance name"
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set unit [net_unit [$net getName]]
    if {$unit ne ""} {
      set ::anchor($inst) $unit
      set ::rule($inst) "their output net's name"
    }
  }
}
if {$partitions != 4 || $banks != 2} {
  fail_now "expected the top with 4 partitions and 2 banks, found $partitions and $banks"
}

# CONES
# The units of the nearest anchors after a gate (the registers whose next state it forms) and before it. Macro
# and partition pins end a cone without a unit. The reset and test-mode pins count as the reset unit's, because
# the test-mode bypass of every reset synchronizer is built from them alone.
set reset_ports {rst_n presetn trst_n test_mode}

proc cone {inst direction} {
  if {[info exists ::cone($direction,$inst)]} {
    return $::cone($direction,$inst)
  }
  set ::cone($direction,$inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "backward" && [lsearch -exact $::reset_ports [$net getName]] >= 0} {
      lappend found sync
    }
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set next [$other getInst]
      if {$next eq $inst || [[$next getMaster] isBlock]} {
        continue
      }
      if {[info exists ::anchor($next)]} {
        lappend found $::anchor($next)
      } else {
        lappend found {*}[cone $next $direction]
      }
    }
  }
  set ::cone($direction,$inst) [lsort -unique $found]
  return $::cone($direction,$inst)
}

interp recursionlimit {} 20000

# ATTRIBUTION
# A gate goes with the one unit whose registers it feeds, else with the one unit that drives it. A gate that
# serves no single unit either way stays at the top level.
foreach inst $cells {
  if {[info exists ::anchor($inst)]} {
    set placed($inst) $::anchor($inst)
    continue
  }
  set after [cone $inst forward]
  set before [cone $inst backward]
  if {[llength $after] == 1} {
    set placed($inst) $after
    set ::rule($inst) "the registers they feed"
  } elseif {[llength $before] == 1} {
    set placed($inst) $before
    set ::rule($inst) "the unit that drives them"
  } else {
    set placed($inst) top
    set ::rule($inst) "no single unit, at the top level"
  }
}

# TALLY
# Every flop is replaced by its scan twin before placement, so the area counts each at the twin's area.
foreach {key label instances} $units {
  set count($key) 0
  set flops($key) 0
  set area($key) 0.0
}
foreach inst $cells {
  set key $placed($inst)
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set master $twin
    incr flops($key)
  }
  incr count($key)
  set area($key) [expr {$area($key) + [master_area $master]}]
  incr rules($::rule($inst))
}

# TABLE
proc group {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

set total_cells 0
set total_flops 0
set total_area 0.0
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - unit"
puts "     - instances"
puts "     - cells"
puts "     - flops"
puts "     - area (um2)"
foreach {key label instances} $units {
  puts "   * - $label"
  puts "     - $instances"
  puts "     - [group $count($key)]"
  puts "     - [group $flops($key)]"
  puts "     - [group $area($key)]"
  incr total_cells $count($key)
  incr total_flops $flops($key)
  set total_area [expr {$total_area + $area($key)}]
}
puts "   * - total"
puts "     -"
puts "     - [group $total_cells]"
puts "     - [group $total_flops]"
puts "     - [group $total_area]"
puts ""
if {$total_cells != [llength $cells]} {
  fail_now "the table holds $total_cells cells of [llength $cells]"
}

# LOADS
# A cell whose outputs reach no pin would serve nothing.
set unloaded {}
foreach inst $cells {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
  }
  if {$loads == 0} {
    lappend unloaded [$inst getName]
  }
}
puts "unit_cells: [llength $unloaded] cells drive no pin"
foreach name [lrange $unloaded 0 9] {
  puts "unit_cells: no load on $name"
}

foreach name [lsort [array names rules]] {
  puts "unit_cells: $rules($name) cells by $name"
}
puts "unit_cells: [llength $cells] cells from $::env(VTT_ODB)"

# The units of the top's own cells, by name where a cell kept one and else by the registers it feeds. Expects the
# top's database loaded. On a database from the flow (VTT_UNITS_PLACED), cells that the flow added go by their cones.
proc vtt_units_fail {text} {
  if {[info procs fail_now] ne ""} {
    fail_now $text
  }
  error "unit attribution: $text"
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
# A caller may put patterns of its own ahead of these (unit_patterns_first).
if {[info exists ::unit_patterns_first]} {
  set patterns [concat $::unit_patterns_first $patterns]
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

# ANCHORS
# Flops, clock gates and every other cell that kept its name are placed by that name. A gate whose output net
# carries a unit's name is placed by the net.
set block [ord::get_db_block]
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
  set unit [unit_of $name]
  if {$unit eq "" && [info exists ::env(VTT_UNITS_PLACED)] && ![anonymous $name]} {
    # On a database from the flow, cells that the flow added (port buffers, ties, repeaters) go by their cones.
    set name "_0_"
  }
  if {![anonymous $name]} {
    if {$unit eq ""} {
      vtt_units_fail "no unit for cell $name"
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
  vtt_units_fail "expected the top with 4 partitions and 2 banks, found $partitions and $banks"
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


# ANTENNA CELLS
# An sg13g2_antennanp beside a pin protects the gates on its net from every layer that the router lays there. The
# abstract of a hardened block carries no metal, and a macro's own input wiring is not part of the router's count, so
# check_antennas misses nets into both. A pass gives each net a diode at each such pin, and counts the diodes that the
# net already has, since legalization can move a diode well away from a crowded pin field. It can therefore run again
# after every repair that makes new nets.

proc vtt_routed_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]}]
}

# A net driven by a tie cell or by nothing is left alone.
proc vtt_driven_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc vtt_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

# PLACES
# Each place is a net and a point. A block input gets its diode just outside the block's edge at the pin, and every
# gate that a block output drives gets one at the gate. A gate that is itself an input of a block is served by that
# block's input diode. A macro input gets its diode at the pin.
proc vtt_block_pin_places {places master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
          set y [expr {[$box yMin] - round(4.0 * $dbu)}]
        } else {
          set y [expr {[$box yMax] + round(1.0 * $dbu)}]
        }
        dict lappend places [$net getName] [list $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![vtt_is_diode $load_inst]} {
            dict lappend places [$net getName] [$load_inst getLocation]
          }
        }
      }
    }
  }
  return $places
}

proc vtt_macro_input_places {places masters} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || ![vtt_routed_signal $net] || ![vtt_driven_net $net]} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend places [$net getName] [list [$box xCenter] [$box yCenter]]
    }
  }
  return $places
}

# DIODES
# Places of one net within 20 um of each other, such as a bank's neighbouring pins, share a diode, so that the diodes
# do not push a driver over the fanout limit. A net that has fewer diodes than places gets the missing ones at the
# places farthest from its diodes. A new diode is put inside the core, and the next legalization moves it to a free
# site.
proc vtt_add_diodes {places prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set added 0
  dict for {name all_points} $places {
    set net [$block findNet $name]
    set points {}
    foreach point $all_points {
      lassign $point x y
      set shared 0
      foreach kept $points {
        lassign $kept kept_x kept_y
        if {abs($kept_x - $x) + abs($kept_y - $y) <= $reach} {
          set shared 1
          break
        }
      }
      if {!$shared} {
        lappend points $point
      }
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[vtt_is_diode [$iterm getInst]]} {
        lappend diodes [[$iterm getInst] getLocation]
      }
    }
    set missing [expr {[llength $points] - [llength $diodes]}]
    if {$missing <= 0} {
      continue
    }
    set ranked {}
    foreach point $points {
      lassign $point x y
      set nearest inf
      foreach diode $diodes {
        lassign $diode diode_x diode_y
        set nearest [expr {min($nearest, abs($diode_x - $x) + abs($diode_y - $y))}]
      }
      lappend ranked [list $nearest $x $y]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$missing - 1}]] {
      lassign $entry nearest x y
      while {[$block findInst ${prefix}_$::vtt_diode_serial] ne "NULL"} {
        incr ::vtt_diode_serial
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$::vtt_diode_serial]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr added
    }
  }
  return $added
}
set ::vtt_diode_serial 0

# SINGLE PASS
# The partition puts its diodes in one pass after its last repair at global route. There a macro input with a diode
# on its net within 20 um of the pin is taken as served.
proc vtt_diode_near {net x y} {
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![vtt_is_diode $inst]} {
      continue
    }
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc vtt_add_diode {net x y prefix} {
  if {[vtt_diode_near $net $x $y]} {
    return 0
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  while {[$block findInst ${prefix}_$::vtt_diode_serial] ne "NULL"} {
    incr ::vtt_diode_serial
  }
  set inst [odb::dbInst_create $block $master ${prefix}_$::vtt_diode_serial]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return 1
}

proc vtt_macro_input_diodes {masters prefix} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || ![vtt_routed_signal $net] || ![vtt_driven_net $net]} {
        continue
      }
      set box [$iterm getBBox]
      incr added [vtt_add_diode $net [$box xCenter] [$box yCenter] $prefix]
    }
  }
  return $added
}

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

# A bank input's own net is dont_touch (BANK INPUT DRIVERS below), and the database refuses a new connection to such a
# net, so the hold is lifted while the diode joins it.
proc vtt_connect_diode {inst net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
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
      vtt_connect_diode $inst $net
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
  vtt_connect_diode $inst $net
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

# BANK INPUT DRIVERS
# A macro's input gate is protected by a diode or a driver only from the layers that join them to it. The router may
# run a bank input's net along the pin edge inside the keep-out on Metal3 and join the diode and the driver through
# Metal4, and then the gate sees that whole run alone (233 on Metal3 at bank 0's A_BIST_ADDR[4] in each partition of
# run partition-route-13). Each driven bank input therefore gets a driver of its own, placed beside its pin outside
# the keep-out, so that the pin's net holds only the pin, that driver and the pin's diode, and all of its metal lies
# within a few tens of microns of the pin, whatever layers the router takes. The long net ends on the driver's input
# instead, a standard gate with 1.57 times the bank gate's area (sg13g2_buf_4). The net is dont_touch, so that no
# repair removes the driver or buffers the net. With hold_cells at 1 the driver is dont_touch too, and no repair
# sizes it; repair then cannot put a buffer ahead of it either (RSZ-3006), which the top needs where one net feeds
# the drivers of both banks' pins. Clock pins (*CLK) are left to the clock tree.
proc vtt_bank_input_drivers {masters buffer keepout prefix hold_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set height [[[ord::get_db] findMaster $buffer] getHeight]
  set width [[[ord::get_db] findMaster $buffer] getWidth]
  set offset [expr {round(($keepout + 1.0) * $dbu)}]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]] || ![vtt_routed_signal $net] ||
          ![vtt_driven_net $net] || [$net isDoNotTouch]} {
        continue
      }
      # The driver stands on the side of the macro edge that carries the pin.
      set pin [$iterm getBBox]
      set x [expr {[$pin xCenter] - $width / 2}]
      set y [$pin yCenter]
      set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        west { set x [expr {[$box xMin] - $offset - $width}] }
        east { set x [expr {[$box xMax] + $offset}] }
        south { set y [expr {[$box yMin] - $offset - $height}] }
        north { set y [expr {[$box yMax] + $offset}] }
      }
      lappend pins [list $iterm $x $y]
    }
  }
  estimate_parasitics -placement
  set drivers {}
  foreach entry $pins {
    lassign $entry iterm x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set sta_pin [get_pins $name]
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${prefix} \
      -net_name ${prefix}_net
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst] $net
      }
    }
  }
  if {[llength $drivers] != 2 * [llength $pins]} {
    error "antenna: [llength $pins] bank inputs but [expr {[llength $drivers] / 2}] drivers found after insertion"
  }
  # global_connect skips dont_touch cells, so the drivers are tied to the supplies first.
  global_connect
  foreach {inst net} $drivers {
    $inst setDoNotTouch $hold_cells
    $net setDoNotTouch 1
  }
  estimate_parasitics -placement
  return [llength $pins]
}

# Distance (um, Manhattan, pin centre to cell origin) from each bank input to its own driver, after legalization; the
# largest is reported by the stage that placed them.
proc vtt_bank_driver_reach {masters} {
  set block [ord::get_db_block]
  set worst 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]] || $net eq "NULL" ||
          ![$net isDoNotTouch]} {
        continue
      }
      set pin [$iterm getBBox]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] x y
          set worst [expr {max($worst, abs($x - [$pin xCenter]) + abs($y - [$pin yCenter]))}]
        }
      }
    }
  }
  return [expr {double($worst) / [$block getDbUnitsPerMicron]}]
}

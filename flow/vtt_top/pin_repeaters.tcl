# PARTITION PIN REPEATERS
# No long top net may end on a partition pin, where the partition's abstract gives neither the slew limit nor the
# antenna figures of what lies behind it. Run top-route-2 ended 18 such nets on antenna diodes beside the pins, with
# slews up to 3.1 ns. Each partition pin on a net that spans more than 50 um gets a repeater of its own just outside
# the partition's edge. An input's repeater drives the pin alone, and an output's repeater drives every other load of
# the net, so the long wiring is the top's own and the repair that follows sizes and buffers it. The canceller nets
# between the south strip and the pins above it are shorter and keep no repeater.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The scan stitching before this changed the netlist, and the buffer insertion refuses stale parasitics.
estimate_parasitics -placement

proc vtt_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc vtt_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set inputs 0
set outputs 0
set count 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "vtt_partition"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [vtt_net_span $net] < 50.0} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set pin [$iterm getBBox]
    set sta_net [get_nets -of_objects [get_pins [vtt_pin_name $iterm]]]
    set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {double([$box yMin]) / $dbu - 6.0}]
    } else {
      set y [expr {double([$box yMax]) / $dbu + 2.0}]
    }
    if {[$iterm isInputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -load_pins [get_pins [vtt_pin_name $iterm]] \
        -location [list $x $y] -buffer_name partition_repeater_$count -net_name partition_repeater_net_$count
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location [list $x $y] \
        -buffer_name partition_repeater_$count -net_name partition_repeater_net_$count
      incr outputs
    } else {
      continue
    }
    incr count
  }
}
estimate_parasitics -placement
puts "repeaters: $count at the partitions' pins, $inputs on inputs and $outputs on outputs"

# BANK OUTPUT REPEATERS
# A correlation bank's data outputs may drive 64 fF. Their read nets run to registers beyond the bank's halo, and
# after routing six of them stood at up to 73.9 fF at the slow corner, which three ECO rounds did not repair (runs
# top-signoff-8 and release-1). With VTT_BANK_OUTPUT_REPEATERS at 1 each output on a net that spans more than 20 um
# drives a repeater of its own just outside the bank's pin edge, which then drives the long net.
if {[info exists ::env(VTT_BANK_OUTPUT_REPEATERS)] && $::env(VTT_BANK_OUTPUT_REPEATERS)} {
  set bank_count 0
  foreach bank [$block getInsts] {
    set master [$bank getMaster]
    if {![$master isBlock] || [$master getName] eq "vtt_partition"} {
      continue
    }
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [vtt_net_span $net] < 20.0} {
        continue
      }
      # The repeater stands 6 um out from the bank edge that carries the pin: the south edge of an upright bank, the
      # east or west edge of a turned one.
      set pin [$iterm getBBox]
      set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
      set y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
      if {[$pin xMax] >= [$box xMax] - 1000} {
        set x [expr {double([$box xMax]) / $dbu + 6.0}]
      } elseif {[$pin xMin] <= [$box xMin] + 1000} {
        set x [expr {double([$box xMin]) / $dbu - 6.0}]
      } else {
        set y [expr {double([$box yMin]) / $dbu - 6.0}]
      }
      set sta_net [get_nets -of_objects [get_pins [vtt_pin_name $iterm]]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location [list $x $y] \
        -buffer_name bank_repeater_$bank_count -net_name bank_repeater_net_$bank_count
      incr bank_count
    }
  }
  if {$bank_count == 0} {
    error "repeaters: no bank output found for VTT_BANK_OUTPUT_REPEATERS"
  }
  estimate_parasitics -placement
  puts "repeaters: $bank_count at the correlation banks' outputs"
}

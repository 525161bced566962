# INSERTION DELAY
# The partitions' registers are clocked about their Liberty insertion delay after their clk pins, and the top's own
# registers must be clocked with them. Where a tap's tree is the shorter, delay cells between the tap and the tree
# below it close the gap, so that every register, bank and clock gate of that stretch moves by the same amount.
# Where it is the longer, nothing is inserted and the gap is reported. The partition's register arrivals spread about
# 0.3 ns under the Liberty's longest clock path.
source $::env(TOP_DIR)/clock_taps.tcl

set partition_tree [expr {[vtt_liberty_value $::env(PARTITION_VIEWS)/vtt_partition_slow.lib max_clock_tree_path] - 0.3}]
set partition_pin [vtt_arrival [get_pins u_partition0/clk]]
set target [expr {$partition_pin + $partition_tree}]
estimate_parasitics -placement
puts [format "clock tree: partition pin %.3f ns, partition registers about %.3f ns" $partition_pin $target]

set block [ord::get_db_block]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set tolerance 0.1
set before [vtt_tap_register_means]
dict for {tap mean} $before {
  set tap_net [[[$block findInst $tap] findITerm X] getNet]
  set inserted {}
  for {set round 0} {$round < 8} {incr round} {
    set now [dict get [vtt_tap_register_means] $tap]
    if {$target - $now <= $tolerance} {
      break
    }
    # A delay cell goes between the tap and the tree below it, and takes whichever of the delay cells brings the
    # tap's mean register arrival nearest the target. Their delays at the slow corner are not their names' order of
    # magnitude (a dlygate4sd2_1 added 0.67 ns and a dlygate4sd1_1 0.52 ns in run top-route-3), so each is tried.
    set existing [vtt_tap_delay_cells $block $tap]
    set loads [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$tap_net getName] -load_pins $loads \
      -buffer_name clock_delay_$tap -net_name clock_delay_$tap
    detailed_placement
    estimate_parasitics -placement
    set cell ""
    foreach inst [vtt_tap_delay_cells $block $tap] {
      if {$inst ni $existing} {
        set cell $inst
      }
    }
    set best ""
    foreach choice $delay_cells {
      $cell swapMaster [[ord::get_db] findMaster $choice]
      set trial [dict get [vtt_tap_register_means] $tap]
      if {$best eq "" || abs($target - $trial) < [lindex $best 0]} {
        set best [list [expr {abs($target - $trial)}] $choice]
      }
    }
    if {[lindex $best 0] >= abs($target - $now)} {
      vtt_remove_delay_cell $block $cell
      estimate_parasitics -placement
      break
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lappend inserted [lindex $best 1]
    detailed_placement
    estimate_parasitics -placement
  }
  set after [dict get [vtt_tap_register_means] $tap]
  puts [format "clock tree: %s registers %.3f ns, %d delay cells (%s), now %.3f ns against %.3f ns" $tap $mean \
    [llength $inserted] [join $inserted " "] $after $target]
}

# BANK CLOCKS
# A bank's clock must arrive no later than the earliest of its read registers' clocks. The builder put both banks
# on the macro tree, 0.09 and 0.13 ns after their read registers (run top-cts-2), so a late bank's clock pin moves up
# one buffer level of the tree at a time.
# The read registers are found through the output repeaters at the bank's pins (pin_repeaters.tcl), which in the
# column floorplan stand on every data output: with only the pins' direct loads searched, no register was found, the
# earliest read arrival read 0.0 ns, and each bank's clock was moved up four levels (run top-route-11). A bank whose
# read registers are not found keeps its clock.
proc vtt_bank_read_loads {pin depth} {
  set registers {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [$load instance]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*df* $master]} {
      lappend registers $cell
    } elseif {$depth > 0 && [string match sg13g2_buf* $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend registers {*}[vtt_bank_read_loads $output [expr {$depth - 1}]]
      }
    }
  }
  return $registers
}

proc vtt_bank_read_clock {bank} {
  # The pins' direct loads first, as in the band floorplan, where most outputs have no repeater; then through them.
  foreach depth {0 2} {
    set earliest ""
    foreach data [get_pins [get_full_name $bank]/A_DOUT*] {
      foreach cell [vtt_bank_read_loads $data $depth] {
        set arrival [vtt_arrival [get_pins [get_full_name $cell]/CLK]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
    }
    if {$earliest ne ""} {
      return $earliest
    }
  }
  return ""
}

set block [ord::get_db_block]
foreach bank [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" -hierarchical] {
  set name [get_full_name $bank]
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  for {set level 0} {$level < 4} {incr level} {
    set bank_clock [vtt_arrival [get_pins $name/A_CLK]]
    set earliest [vtt_bank_read_clock $bank]
    if {$earliest eq ""} {
      puts [format "clock tree: bank %s clock %.3f ns, no read register found, clock kept" $name $bank_clock]
      break
    }
    puts [format "clock tree: bank %s clock %.3f ns, earliest read register %.3f ns" $name $bank_clock $earliest]
    if {$bank_clock <= $earliest} {
      break
    }
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      puts "clock tree: bank $name has no earlier tree buffer to move to"
      break
    }
    set earlier [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $earlier
    puts "clock tree: bank $name clock moved up to [$earlier getName]"
    estimate_parasitics -placement
  }
}

# INSERTION DELAY
# The partitions' registers are clocked about their Liberty insertion delay after their clk pins, and the top's own
# registers must be clocked with them. Where a tap's tree is the shorter, delay cells between the tap and the tree
# below it close the gap, so that every register, bank and clock gate of that stretch moves by the same amount.
# Where it is the longer, nothing is inserted and the gap is reported. The partition's register arrivals spread about
# 0.3 ns under the Liberty's longest clock path.
proc vtt_liberty_value {file timing_type} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "timing_type : $timing_type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "clock tree: no $timing_type in $file"
  }
  return $value
}

proc vtt_arrival {pin} {
  return [tcl::mathfunc::max {*}[get_property $pin arrival_max_rise]]
}

# Mean arrival at the flops whose clock comes from each tap, found by walking up the tree from each flop's clock net
proc vtt_tap_of_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^clk_top_tap[0-9]+$} [$driver getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

proc vtt_tap_register_means {} {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set tap [vtt_tap_of_net [$iterm getNet]]
    if {$tap eq ""} {
      continue
    }
    dict lappend sums $tap [vtt_arrival $pin]
  }
  set means [dict create]
  dict for {tap values} $sums {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    dict set means $tap [expr {$total / [llength $values]}]
  }
  return $means
}

set partition_tree [expr {[vtt_liberty_value $::env(PARTITION_VIEWS)/vtt_partition_slow.lib max_clock_tree_path] - 0.3}]
set partition_pin [vtt_arrival [get_pins u_partition0/clk]]
set target [expr {$partition_pin + $partition_tree}]
estimate_parasitics -placement
puts [format "clock tree: partition pin %.3f ns, partition registers about %.3f ns" $partition_pin $target]

set block [ord::get_db_block]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set before [vtt_tap_register_means]
dict for {tap mean} $before {
  set tap_net [[[$block findInst $tap] findITerm X] getNet]
  set inserted {}
  for {set round 0} {$round < 8} {incr round} {
    set gap [expr {$target - [dict get [vtt_tap_register_means] $tap]}]
    if {$gap < 0.15} {
      break
    }

    # The longest cell that fits the gap, else the shortest
    set choice [lindex $delay_cells end]
    foreach cell $delay_cells {
      set delay [expr {$cell eq "sg13g2_dlygate4sd3_1" ? 0.85 : ($cell eq "sg13g2_dlygate4sd2_1" ? 0.45 : ($cell eq "sg13g2_dlygate4sd1_1" ? 0.3 : 0.15))}]
      if {$delay <= $gap + 0.1} {
        set choice $cell
        break
      }
    }
    set loads [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell $choice -net [$tap_net getName] -load_pins $loads -buffer_name clock_delay_$tap \
      -net_name clock_delay_$tap
    lappend inserted $choice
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
proc vtt_bank_read_clock {bank} {
  set earliest ""
  foreach data [get_pins [get_full_name $bank]/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $data] -filter "direction == input"] {
      set cell [$load instance]
      if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
        set arrival [vtt_arrival [get_pins [get_full_name $cell]/CLK]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
    }
  }
  return [expr {$earliest eq "" ? 0.0 : $earliest}]
}

set block [ord::get_db_block]
foreach bank [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" -hierarchical] {
  set name [get_full_name $bank]
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  for {set level 0} {$level < 4} {incr level} {
    set bank_clock [vtt_arrival [get_pins $name/A_CLK]]
    set earliest [vtt_bank_read_clock $bank]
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

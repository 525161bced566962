set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(PARTITION_VIEWS)

# LIBRARIES AND PARASITICS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
read_liberty -corner slow $views/vtt_partition_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/vtt_partition_fast.lib
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set ::env(VTT_FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $platform/setRC.tcl
}
source $::env(FASTROUTE_TCL)
read_spef -corner slow $::env(VTT_SPEF_SLOW)
read_spef -corner fast $::env(VTT_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
report_tns

# NET SIGNATURES
# A net is routed again when any of its pins changed master, place or orientation.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# FILL AND SPINE
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}
# The spine is held as special wiring while the changed nets are routed again.
source $::env(TOP_DIR)/spine_wire.tcl
vtt_spine_hold

# BAND SUPPLY LINKS
# A database routed before the links existed gets them here (band_supply.tcl); one that has them is left as it is.
source $::env(TOP_DIR)/band_supply.tcl
vtt_band_supply_links

set before [net_signatures $block]
set statuses {}
set masters {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ANTENNA DIODES
# The flow's antenna rounds after detailed routing route the whole top again, and they stalled at bank 0 (run
# top-route-3, 175 nets over the rule). The diodes therefore go in here, on the routed wiring. repair_antennas puts
# one beside each gate over the rule or within 10% of it, and the nets that gain a diode are routed again with the
# others. On the database of run top-route-3 this put in 374 diodes in 15 s.
set diodes [repair_antennas -ratio_margin 10 -iterations 1]
puts "eco: $diodes antenna diodes"

# CLOCK PINS ON BRANCH NETS
# The tree builder left a register's clock pin on a branch net that also drives leaf buffers over 1.1 mm, and its
# clock slew read 254 ps at the typical corner against 150 (u_core.u_host_access.host_wdata[27], run top-route-2).
# Such a pin moves to the output net of the nearest leaf buffer on the same branch; the repair below then times it.
# In the column floorplan a pin with no leaf buffer within 150 um stays: a bank 1 read register in the south strip
# under P2 was moved to a leaf 1,055 um north in the band, and its new clock net was routed down over P2 on
# TopMetal1 and left three shorts with the partition's supply pins through 35 passes of the ECO route (run
# top-route-11). The band of release 1.1 moves every such pin, as it was signed off.
set clock_move_reach [expr {$::env(VTT_TOP_FLOORPLAN) eq "column" ? round(150.0 * [$block getDbUnitsPerMicron]) : 1e12}]
proc vtt_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A leaf net over the fanout limit of 8 (the first round moved a ninth register onto four of them) gives its farthest
# register to the nearest leaf net of the same clock that has room.
proc vtt_relieve_clock_leaves {block limit} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  foreach leaf $leaves {
    set net [[$leaf findITerm X] getNet]
    while {[vtt_net_loads $net] > $limit} {
      lassign [$leaf getLocation] lx ly
      set farthest ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$farthest eq "" || $distance > [lindex $farthest 0]} {
          set farthest [list $distance $iterm]
        }
      }
      if {$farthest eq ""} {
        break
      }
      set iterm [lindex $farthest 1]
      lassign [[$iterm getInst] getLocation] x y
      set suffix [regsub {^clkbuf_leaf_[0-9]+_} [$leaf getName] ""]
      set best ""
      foreach other $leaves {
        if {$other eq $leaf || [regsub {^clkbuf_leaf_[0-9]+_} [$other getName] ""] ne $suffix} {
          continue
        }
        set other_net [[$other findITerm X] getNet]
        if {[vtt_net_loads $other_net] >= $limit} {
          continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other_net]
        }
      }
      if {$best eq ""} {
        break
      }
      $iterm disconnect
      $iterm connect [lindex $best 1]
      puts "eco: [[$iterm getInst] getName] clock moved from [$net getName] to [[lindex $best 1] getName] (fanout)"
      incr moved
    }
  }
  return $moved
}

proc vtt_move_branch_clock_pins {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set children {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkbuf_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend children $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $children] == 0} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach child $children {
        if {[vtt_net_loads [[$child findITerm X] getNet]] >= 8} {
          continue
        }
        lassign [$child getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $child]
        }
      }
      if {$best eq "" || [lindex $best 0] > $::clock_move_reach} {
        if {$best ne ""} {
          puts "eco: [[$iterm getInst] getName] clock kept on [$net getName], nearest leaf [expr {[lindex $best 0] / \
            double([$block getDbUnitsPerMicron])}] um away"
        }
        continue
      }
      set target [[[lindex $best 1] findITerm X] getNet]
      if {$target eq "NULL"} {
        continue
      }
      $iterm disconnect
      $iterm connect $target
      puts "eco: [[$iterm getInst] getName] clock moved from [$net getName] to [$target getName]"
      incr moved
    }
  }
  return $moved
}
set moved_clock_pins [vtt_move_branch_clock_pins $block]
puts "eco: $moved_clock_pins register clock pins moved off branch nets"
set relieved [vtt_relieve_clock_leaves $block 8]
puts "eco: $relieved register clock pins moved off full leaf nets"

# CLOCK TAP BALANCE
# The tree step sizes each tap's delay cells on placement parasitics. On the routed top of run top-route-3, sign-off's
# parasitics put the registers below taps 2 and 4 at 2.50 and 2.65 ns on average against the partitions' 2.27 ns,
# and the register read path lost 0.49 ns to it. Here the last delay cell of each tap takes whichever of the delay
# cells, or none, brings that tap's mean register arrival nearest to the partitions' registers, on extracted
# parasitics. A swap keeps the nets; a removal joins the tap's loads to the net before the cell.
source $::env(TOP_DIR)/clock_taps.tcl
set tap_partition_tree [expr {[vtt_liberty_value $views/vtt_partition_slow.lib max_clock_tree_path] - 0.3}]
set tap_target [expr {[vtt_arrival [get_pins u_partition0/clk]] + $tap_partition_tree}]
set tap_choices {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set tap_tolerance 0.1

dict for {tap mean} [vtt_tap_register_means] {
  set cells [vtt_tap_delay_cells $block $tap]
  if {abs($mean - $tap_target) <= $tap_tolerance || [llength $cells] == 0} {
    puts [format "eco: %s registers at %.3f ns against %.3f ns, unchanged" $tap $mean $tap_target]
    continue
  }
  # The last cell of the chain drives the tree below the tap.
  set last ""
  foreach cell $cells {
    set output [[$cell findITerm X] getNet]
    set feeds_delay 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
        set feeds_delay 1
      }
    }
    if {!$feeds_delay} {
      set last $cell
    }
  }
  set original [[$last getMaster] getName]
  set best [list [expr {abs($mean - $tap_target)}] $original $mean]
  foreach choice $tap_choices {
    if {$choice eq $original} {
      continue
    }
    $last swapMaster [[ord::get_db] findMaster $choice]
    set trial [dict get [vtt_tap_register_means] $tap]
    puts [format "eco: %s with %s: %.3f ns" $tap $choice $trial]
    if {abs($trial - $tap_target) < [lindex $best 0]} {
      set best [list [expr {abs($trial - $tap_target)}] $choice $trial]
    }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  # Removal is judged last, from the arrival with the fastest cell less that cell's delay. Once the cell is removed,
  # the loads sit on the tap's net, whose extracted wire ends at the removed cell's input.
  if {[lindex $best 1] eq [lindex $tap_choices end] && [lindex $best 2] > $tap_target} {
    set name [$last getName]
    set cell_delay [expr {[vtt_arrival [get_pins $name/X]] - [vtt_arrival [get_pins $name/A]]}]
    set predicted [expr {[lindex $best 2] - $cell_delay}]
    if {abs($predicted - $tap_target) < [lindex $best 0]} {
      vtt_remove_delay_cell $block $last
      set trial [dict get [vtt_tap_register_means] $tap]
      puts [format "eco: %s registers at %.3f ns, %.3f ns without %s, against %.3f ns" $tap $mean $trial $name \
        $tap_target]
      continue
    }
  }
  puts [format "eco: %s registers at %.3f ns, %.3f ns with %s as %s, against %.3f ns" $tap $mean [lindex $best 2] \
    [$last getName] [lindex $best 1] $tap_target]
}

# BANK CLOCKS
# A correlation bank must be clocked no later than the earliest register that reads its data, so that skew never
# shortens the read path. The tree step hangs each bank's clock on a chain of delay buffers sized on placement
# parasitics, and on sign-off's parasitics bank 0 came 0.087 ns after its earliest read register (run top-route-4,
# make check-clock-balance). A late bank's clock pin moves up the chain, one buffer at a time, until its arrival,
# predicted as its own less the buffers' delays that it skips, is at least 0.01 ns before that register.
proc vtt_bank_read_registers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [list [$iterm getNet] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net depth
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend registers $cell
        } elseif {$depth < 2 && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          lappend queue [list [[$cell findITerm X] getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# The late arrival of a pin is its slow corner's. In the column floorplan a bank's lead is also taken on the early
# arrivals, which are the fast corner's: the fourth round of run top-route-12 left bank 1 0.032 ns ahead of its read
# registers at the slow corner and 0.0005 ns behind them at the fast corner, where make check-clock-balance failed.
proc vtt_early_arrival {pin} {
  return [tcl::mathfunc::min {*}[get_property $pin arrival_min_rise]]
}
proc vtt_bank_leads {bank_pin register_pins} {
  set late_bank [vtt_arrival $bank_pin]
  set late {}
  set early {}
  foreach pin $register_pins {
    lappend late [expr {[vtt_arrival $pin] - $late_bank}]
  }
  set leads [list [tcl::mathfunc::min {*}$late]]
  if {$::env(VTT_TOP_FLOORPLAN) eq "column"} {
    set early_bank [vtt_early_arrival $bank_pin]
    foreach pin $register_pins {
      lappend early [expr {[vtt_early_arrival $pin] - $early_bank}]
    }
    lappend leads [tcl::mathfunc::min {*}$early]
  }
  return $leads
}
proc vtt_buffer_delays {buffer} {
  set input [get_pins [$buffer getName]/A]
  set output [get_pins [$buffer getName]/X]
  set delays [list [expr {[vtt_arrival $output] - [vtt_arrival $input]}]]
  if {$::env(VTT_TOP_FLOORPLAN) eq "column"} {
    lappend delays [expr {[vtt_early_arrival $output] - [vtt_early_arrival $input]}]
  }
  return $delays
}

proc vtt_early_bank_clocks {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm A_CLK]
    set registers [vtt_bank_read_registers $inst]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [llength $registers] == 0} {
      continue
    }
    set name [$inst getName]
    set bank [vtt_arrival [get_pins $name/A_CLK]]
    set register_pins [lmap register $registers {get_pins [$register getName]/CLK}]
    set earliest [tcl::mathfunc::min {*}[lmap pin $register_pins {vtt_arrival $pin}]]
    # The bank's lead on its earliest read register, late arrivals first and then (column) early ones
    set leads [vtt_bank_leads [get_pins $name/A_CLK] $register_pins]
    set predicted $bank
    set net [$clock getNet]
    set target $net
    for {set level 0} {$level < 3 && [tcl::mathfunc::min {*}$leads] < 0.01} {incr level} {
      set driver [$target getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      if {$input eq "NULL" || [$input isSpecial]} {
        break
      }
      set skipped [vtt_buffer_delays $buffer]
      set predicted [expr {$predicted - [lindex $skipped 0]}]
      set leads [lmap lead $leads delay $skipped {expr {$lead + $delay}}]
      set target $input
    }
    if {$target eq $net} {
      puts [format "eco: %s clock at %.3f ns, its %d read registers from %.3f ns, leads %s, unchanged" $name $bank \
        [llength $registers] $earliest [lmap lead $leads {format %.3f $lead}]]
      continue
    }
    $clock disconnect
    $clock connect $target
    incr moved
    puts [format "eco: %s clock at %.3f ns, its %d read registers from %.3f ns; moved from %s to %s, about %.3f ns, leads %s" \
      $name $bank [llength $registers] $earliest [$net getName] [$target getName] $predicted \
      [lmap lead $leads {format %.3f $lead}]]
  }
  return $moved
}
puts "eco: [vtt_early_bank_clocks $block] bank clock pins moved"

# RESET TREE
# The first round (run top-eco-1) left a recovery miss of -1.242 ns on the reset tree, which met before it. The nets
# from each reset synchronizer through its buffers to the registers' reset pins are held unchanged through the
# repair, and released after it.
proc vtt_reset_tree_nets {block} {
  set nets {}
  set queue {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend queue [$pin getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]] || [$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict values $nets]
}
set reset_nets [lmap net [vtt_reset_tree_nets $block] {
  if {[$net isDoNotTouch]} { continue }
  set net
}]
foreach net $reset_nets {
  $net setDoNotTouch 1
}
puts "eco: [llength $reset_nets] reset tree nets held"

# REPAIR
# With sign-off's parasitics alone, every net that repair made or changed had none (EST-0027, wire load models), and
# the first round left a buf_1 driving 1.84 mm of the scheduler's corr_slope[13] at 3.76 ns of slew and 597 fF (run
# top-signoff-5). The nets are therefore first estimated from placement, which sets the estimate that repair keeps up
# to date on the nets it changes, and sign-off's parasitics are then read again over the rest. Estimates from the global
# routes failed here (RSZ-0074: the incremental global routes of a routed net did not reach all of its pins).
global_route -start_incremental -allow_congestion

# PORT BUFFERS
# Port buffers are made after the incremental start so that global routing takes their nets. When they were made
# before it, two of 21 input port buffers that legalization left in place were never routed (third round of run
# top-route-5).
source $::env(TOP_DIR)/port_buffers.tcl
puts "eco: [vtt_buffer_output_ports $block sg13g2_buf_4] output ports buffered"
if {$::env(ECO_BUFFER_INPUT_PORTS)} {
  puts "eco: [vtt_buffer_input_ports $block sg13g2_buf_4] input ports buffered"
}

estimate_parasitics -placement
read_spef -corner slow $::env(VTT_SPEF_SLOW)
read_spef -corner fast $::env(VTT_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min
# A round can be kept from the smallest buffers (ECO_DONT_USE). The second round of run top-route-5 put a buf_1 on the
# register read select, whose net came back from the reroute at 461 fF, and setup fell from -0.50 to -1.53 ns.
if {$::env(ECO_DONT_USE) ne ""} {
  set_dont_use [get_lib_cells $::env(ECO_DONT_USE)]
}
# BANK INPUTS
# In the column floorplan a bank data input can stay over the macro's slew limit with no cell over its own: the first
# round left both banks' A_DIN[27] at 0.638 ns against 0.595 ns behind an inv_1 whose input, a nand2_1 driving 168 fF,
# slewed at 1.56 ns, which repair does not count as a violation (run top-route-11). As in the partition's round, every
# bank input over the slew margin of its limit gets a buffer at its pin, unless its net is held (its own driver,
# flow/lib/antenna_cells.tcl). The band floorplan leaves its banks' inputs
# to repair, as it was signed off.
if {$::env(VTT_TOP_FLOORPLAN) eq "column"} {
  set bank_slew_target [expr {$::env(ECO_BANK_PIN_SLEW) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set slow_bank_pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] ne "" && ![[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch] &&
        max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $bank_slew_target} {
      lappend slow_bank_pins $pin
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $slow_bank_pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name eco_bank_pin_buffer -net_name eco_bank_pin_net
  }
  puts [format "eco: %d bank inputs over %.3f ns buffered" [llength $slow_bank_pins] $bank_slew_target]

  # RESET TREE SIZING
  # Global placement's repair strung the column's reset from the synchronizer in the west group to the drift tracker
  # as a chain of eleven buf_1 over 1.2 mm, 7.2 ns from the synchronizer's output to an integrator's reset pin, with
  # stages up to 1.03 ns at 175 fF. With the tree held through repair, the first round left a recovery miss of
  # -0.106 ns on 14 integrator pins (run top-route-11). Every buf_1 and buf_2 on a recovery path under the setup
  # margin is made a buf_4 here. The tree's nets stay held from repair; the sized cells' nets are routed again as
  # their masters changed.
  set reset_sized {}
  foreach path [find_timing_paths -path_group asynchronous -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2} && [$inst getName] ni $reset_sized} {
        lappend reset_sized [$inst getName]
      }
    }
  }
  foreach name $reset_sized {
    replace_cell $name sg13g2_buf_4
  }
  puts "eco: [llength $reset_sized] reset tree buffers on recovery paths under the margin made buf_4"
  report_checks -path_group asynchronous -path_delay max -format end -group_path_count 3
}

# PARTITION AND BANK DIODES
# The round's port and pin buffers and its repair can put new gates behind partition outputs and new nets into the
# banks. Each gets its diode as at global route (flow/lib/antenna_cells.tcl), since the abstract and the banks' LEF
# hide those nets from repair_antennas: once ahead of the repair, which then counts the diodes as loads, and once
# after it.
source $::env(FLOW_LIB)/antenna_cells.tcl
set places [vtt_block_pin_places {} vtt_partition]
set places [vtt_macro_input_places $places $macro]
puts "eco: [vtt_add_diodes $places eco_antenna] antenna diodes at partition and bank pins"
global_connect

# The cell swaps, diodes and supply connections above are database edits, which leave the estimator holding some nets'
# parasitics invalid, and repair then stops (EST-0104, first round of run top-route-15). The nets are estimated from
# placement again, and sign-off's parasitics read again over the rest.
estimate_parasitics -placement
read_spef -corner slow $::env(VTT_SPEF_SLOW)
read_spef -corner fast $::env(VTT_SPEF_FAST)

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
# As at global route, setup repair by default only sizes, swaps pins and removes buffers (ECO_SETUP_SEQUENCE), for
# at most 300 iterations. With buffering and no bound it swung for over 1,000 iterations on the band floorplan (run
# top-grt-12).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -sequence $::env(ECO_SETUP_SEQUENCE) \
  -max_iterations 300 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set places [vtt_block_pin_places {} vtt_partition]
set places [vtt_macro_input_places $places $macro]
puts "eco: [vtt_add_diodes $places eco_antenna] antenna diodes at partition and bank pins after repair"
global_connect

foreach net $reset_nets {
  $net setDoNotTouch 0
}

# Cells that existed before with the same master are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {1000 600}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose

set changed 0
dict for {name pins} [net_signatures $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -allow_congestion

# The detailed router refused the guides of the incremental reroute in this session (DRT-0352, congested guides),
# while it takes the same kind of guides from a saved database in the route stage. The database is therefore saved
# here and routed in a session of its own (eco_route.tcl).
write_db $::env(VTT_ECO_GRT_ODB)

# ECO ROUND ON THE ROUTED PARTITION
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro RM_IHPSG13_1P_512x32_c2_bm_bist

# LIBRARIES AND PARASITICS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/${macro}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/${macro}_fast_1p32V_m55C.lib
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set ::env(VTT_FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FASTROUTE_TCL)
read_spef -corner slow $::env(VTT_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(VTT_SPEF_DIR)/fast_1p32V_m40C.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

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

# FILL AND TRUNK
# Decap cells are spacers too, so only the flow's fill cells are taken out.
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}

# The router moves a regular trunk wire, so the trunk is special wiring again while it routes.
set ::trunk_form special
source $::env(BLOCK_TRUNK_TCL)

set before [net_signatures $block]
set statuses {}
set masters {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# BANK INPUTS
# Some bank data pins are driven by an o21ai_1, which has no larger size, over a short net, and repair_design left
# them over the slew limit (run 8). Every bank input over the repair's target gets a buffer at its pin, unless its
# net is held (its own driver, flow/lib/antenna_cells.tcl).
set target [expr {$::env(ECO_PIN_SLEW) * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set slow_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "direction == input"] {
  if {[get_nets -quiet -of_objects $pin] ne "" && ![[[sta::sta_to_db_pin $pin] getNet] isDoNotTouch] &&
      max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $target} {
    lappend slow_pins $pin
  }
}

# With sign-off's parasitics alone, every net that repair makes or changes has none (EST-0027, wire load models): the
# first round at the column outline left six new fanout buffers at up to 388 fF against 300 and one setup endpoint
# that repair had closed on wire loads at -0.043 ns (run partition-route-10). With ECO_PLACEMENT_ESTIMATES the nets
# are first estimated from placement, which sets the estimate that repair keeps up to date on the nets it changes,
# and sign-off's parasitics are then read again over the rest, as in the top's ECO round.
global_route -start_incremental
if {$::env(ECO_PLACEMENT_ESTIMATES)} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(VTT_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(VTT_SPEF_DIR)/fast_1p32V_m40C.spef
}
foreach pin $slow_pins {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name eco_pin_buffer -net_name eco_pin_net
}
puts [format "eco: %d bank inputs over %.3f ns buffered" [llength $slow_pins] $target]

# REPAIR
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# ECO_SETUP_SEQUENCE, where set, limits setup repair to those moves: with buffering at a 0.1 ns margin the round at the
# column outline strung 15 buf_1 rebuffer cells in series on a lane path (1.6 ns) and left setup at -0.214 ns (run
# partition-route-11).
if {$::env(ECO_SETUP_SEQUENCE) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE) -verbose
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

# DRIVER BUFFERS
# Sizing alone left two lane endpoints of the arithmetic repair's partition at -0.099 ns, behind an xnor2_1 and a
# nand3b_1 that drove 58 and 40 fF of wire at slews of 0.77 and 0.57 ns (run partition-route-12); these cells come in
# one size only. Where ECO_DRIVER_SLEW is set, each gate on a path still short of the margin whose output slew is
# above it gets one buffer beside it for all its loads. The round inserts no other buffer, so no chain can form.
if {$::env(ECO_DRIVER_SLEW) ne ""} {
  set buffered {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach pin [[$path_end path] pins] {
      if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [get_full_name $net] in $buffered ||
          max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(ECO_DRIVER_SLEW)} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) -net $net -load_pins $loads \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name eco_driver_buffer -net_name eco_driver_net
      lappend buffered [get_full_name $net]
    }
  }
  puts [format "eco: %d drivers over %.2f ns buffered" [llength $buffered] $::env(ECO_DRIVER_SLEW)]
  if {[llength $buffered]} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE) -verbose
  }
}

# Cells that existed before with the same master are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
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
global_route -end_incremental

# ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas
source $::env(BLOCK_DIR)/clock_trunk_routed.tcl

# FILL AND SUPPLIES
filler_placement $fill_masters
global_connect
check_placement -verbose
# The result is written as 6_1_fill.odb of its own flow variant, from which the flow's final report and GDS are made.
write_db $::env(VTT_ECO_ODB)

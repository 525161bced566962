source $::env(FLOW_LIB)/checks.tcl

# BANK INPUT DRIVERS
# With BANK_INPUT_DRIVER set, each driven input of the macros in ANTENNA_MACROS gets a driver of its own beside its
# pin (flow/lib/antenna_cells.tcl), ahead of the repairs, which then time it. Drivers and their nets are held.
if {[info exists ::env(BANK_INPUT_DRIVER)] && $::env(BANK_INPUT_DRIVER) ne ""} {
  source $::env(FLOW_LIB)/antenna_cells.tcl
  set drivers [vtt_bank_input_drivers $::env(ANTENNA_MACROS) $::env(BANK_INPUT_DRIVER) \
    $::env(BANK_INPUT_DRIVER_KEEPOUT) bank_driver 1]
  detailed_placement
  puts [format "antenna: %d bank inputs with a %s of their own, the farthest %.1f um from its pin" $drivers \
    $::env(BANK_INPUT_DRIVER) [vtt_bank_driver_reach $::env(ANTENNA_MACROS)]]
}

# SETUP REPAIR
# Hold waits for the clock tree. The repair's own estimate misses what legalization moves afterwards (0.27 ns in
# run 2), so a second pass starts from the legal placement.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# SUPPLIES OF NEW CELLS
global_connect

# PLACED DESIGN
vtt_check_placement
vtt_check_supplies
vtt_check_constrained

source $::env(FLOW_LIB)/checks.tcl
source $::env(TOP_DIR)/reload_sdc.tcl

# CONSTRAINTS
vtt_check_sdc $::env(FLOW_SDC)
vtt_check_constrained

# SCAN REPLACEMENT
# scan_replace crashes on this kit once the power grid exists, so every flop is swapped here, before the grid.
set_dft_config -max_length $::env(SCAN_MAX_LENGTH) -clock_mixing no_mix
scan_replace
vtt_reload_sdc $::env(FLOW_SDC)

# The TAP controller's state and instruction registers stay out of every chain, so that shifting never moves the TAP.
# Their scan twins keep the scan input off for good, with scan enable and scan data tied low. The tie cell and its net
# must have different names, or the written Verilog declares one name twice.
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] u_tap_scan_tie]
set off [odb::dbNet_create $block tap_scan_off]
[$tie findITerm L_LO] connect $off
set unscanned 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tap\.(state_code|instruction_shift|instruction_code)} [$inst getName]]} {
    continue
  }
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: [$inst getName] has no $pin pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $off
  }
  incr unscanned
}
if {$unscanned == 0} {
  error "scan: no TAP state or instruction register found"
}
puts "scan: $unscanned TAP state and instruction flops kept out of the chains"

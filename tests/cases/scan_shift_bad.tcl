read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set chain $::env(VTT_CHAIN)

# CHAIN FLOPS
# Walked back from scan_out over buffers, inverters and each flop's SCD.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set flops {}
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
for {set step 0} {$step < 5000} {incr step} {
  set inst [driver $net]
  if {$inst eq ""} {
    break
  }
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm SCD] getNet]
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
if {[llength $flops] < 3} {
  error "scan_shift_bad: chain $chain has [llength $flops] flops"
}

# The first flop from the middle of the chain whose D differs from its SCD gets its scan enable tied low, so it
# captures its functional input while the others shift. A pipeline flop stitched in its own order would shift on.
# A trace still finds the chain whole.
set index [expr {[llength $flops] / 2}]
while {$index < [llength $flops]} {
  set inst [lindex $flops $index]
  if {[[$inst findITerm D] getNet] ne [[$inst findITerm SCD] getNet]} {
    break
  }
  incr index
}
if {$index == [llength $flops]} {
  error "scan_shift_bad: every flop of chain $chain past the middle has D on its SCD net"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_shift_bad_tie]
set low [odb::dbNet_create $block scan_shift_bad_low]
[$tie findITerm L_LO] connect $low
set pin [$inst findITerm SCE]
$pin disconnect
$pin connect $low
set position [expr {$index + 1}]
puts "scan_shift_bad: [$inst getName], flop $position of [llength $flops] from scan_out\[$chain\], has SCE tied low"
write_verilog $::env(VTT_NETLIST)

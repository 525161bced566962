read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set port $::env(VTT_PORT)
set net [[$block findBTerm $port] getNet]
for {set depth 0} {$depth < 20} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm RESET_B] ne "NULL"} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
if {$driver eq "" || [$driver findITerm RESET_B] eq "NULL"} {
  error "four_state_bad: no flop found behind $port"
}

# Reset taken off the flop behind the port
[$driver findITerm RESET_B] disconnect
puts "four_state_bad: [$driver getName] behind $port has its reset disconnected"
write_verilog $::env(VTT_NETLIST)

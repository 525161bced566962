source $::env(TOP_DIR)/reload_sdc.tcl

# CONSTRAINTS
set ::clock_tree_built 1
vtt_reload_sdc $::env(FLOW_SDC)

# NET NAMES
# insert_buffer appends one counter to the names it is given, so a delay cell and its input net can share a name
# (clock_delay_clk_top_tap713340 in run top-route-5). A SPEF node of that net then reads as a pin of that cell, and
# sign-off's parasitics check found the net without parasitics. Such a net takes the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _net
  }
  $net rename $new_name
  puts "net names: $name renamed $new_name, as an instance has its name"
  incr renamed
}
puts "net names: $renamed nets renamed"

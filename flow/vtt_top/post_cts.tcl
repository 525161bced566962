# PARTITION CLOCK PINS
set block [ord::get_db_block]
set spine [$block findNet clk_spine]
$spine setDoNotTouch 0
foreach name $::vtt_spine_loads {
  [[$block findInst $name] findITerm clk] connect $spine
}
$spine setDoNotTouch 1
puts "clock tree: partition clk pins back on the spine"

source $::env(FLOW_LIB)/post_cts.tcl

# PARTITION CLOCK PINS
# The tree builder balances every sink under clk, and the partitions' clk pins hang on the spine, which is pre-routed
# and dont_touch, so it stopped when it tried to put delay cells in front of them (ODB-0372). The pins leave the
# spine for the tree step and join it again after it. The top's own registers are then balanced to the partitions by
# delay at the top tree's root (clock.tcl).
set block [ord::get_db_block]
set spine [$block findNet clk_spine]
set ::vtt_spine_loads {}
$spine setDoNotTouch 0
foreach iterm [$spine getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "vtt_partition"} {
    lappend ::vtt_spine_loads [[$iterm getInst] getName]
    $iterm disconnect
  }
}
$spine setDoNotTouch 1
if {[llength $::vtt_spine_loads] != 4} {
  error "clock tree: found [llength $::vtt_spine_loads] partition clk pins on clk_spine, expected 4"
}
puts "clock tree: partition clk pins off the spine for the tree step: $::vtt_spine_loads"

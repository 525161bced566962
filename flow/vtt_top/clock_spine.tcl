# CLOCK SPINE
# clk enters in the middle of the north edge. A root buffer in the north channel drives the spine, a double-width
# TopMetal1 wire east and west along the channel with a drop to each partition's clk pin, and the input of the top's
# own tree root beside it. TopMetal1 runs against its preferred direction here, which no router does over 2 mm, so
# the spine is laid as pre-routed wiring of its net: the trunk and drops with the non-default rule, and stacked vias
# down to the two buffers' Metal1 pins and to each partition pin. The net is kept special, with special wiring, so
# that the global and detailed routers treat it as fixed metal, and dont_touch, so that no repair buffers it.
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PARTITION CLOCK PINS
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtt_partition"} {
    lappend partition_pins [$inst findITerm clk]
    set partition_top [[$inst getBBox] yMax]
  }
}
set clock_net [[$block findBTerm clk] getNet]

# BUFFERS
# Both stand in the channel row two rows above the partitions, the root under the clk pin and the top tree's root
# 19.2 um east of it.
set buffer_master [$db findMaster sg13g2_buf_16]
set spine_row ""
foreach row [$block getRows] {
  set origin [lindex [$row getOrigin] 1]
  if {$origin >= $partition_top + [um 7.56] && ($spine_row eq "" || $origin < [lindex [$spine_row getOrigin] 1])} {
    set spine_row $row
  }
}
set row_y [lindex [$spine_row getOrigin] 1]
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set middle [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set site [[$spine_row getSite] getWidth]
set root_x [expr {($middle - [um 6.0]) / $site * $site}]
set top_x [expr {$root_x + [um 19.2]}]

set root [odb::dbInst_create $block $buffer_master clk_spine_root]
set top_root [odb::dbInst_create $block $buffer_master clk_top_root]
foreach inst [list $root $top_root] x [list $root_x $top_x] {
  $inst setOrient [$spine_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

# NETS
# The port net keeps only the root buffer. Every other sink moves to the top tree's net, and the partition pins to
# the spine.
set spine [odb::dbNet_create $block clk_spine]
set top_clock [odb::dbNet_create $block clk_top]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  if {[lsearch -exact $partition_pins $iterm] >= 0} {
    $iterm connect $spine
  } else {
    $iterm connect $top_clock
  }
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $spine
[$top_root findITerm A] connect $spine
[$top_root findITerm X] connect $top_clock

# RULE
create_ndr -name clock_spine -width {TopMetal1 3.28} -spacing {TopMetal1 1.64}
set rule [$block findNonDefaultRule clock_spine]
set top_metal1 [$tech findLayer TopMetal1]
set spine_rule [$rule getLayerRule $top_metal1]
$spine setNonDefaultRule $rule

# WIRING
source $::env(TOP_DIR)/spine_wire.tcl
vtt_spine_lay
vtt_spine_hold

global_connect
$spine setSpecial
$spine setDoNotTouch 1
foreach inst [list $root $top_root] {
  $inst setDoNotTouch 1
}
puts [format "clock spine: root at x %.3f um" [expr {$root_x / 1000.0}]]

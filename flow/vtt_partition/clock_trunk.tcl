# CLOCK TRUNK
# The trunk runs from the clk pin through the root buffer to the first buffer level, at twice Metal5's width and
# spacing. Metal5 runs east-west, and the drop from the north pin runs north-south, which the router does not do on
# a preferred-direction layer over hundreds of microns. The trunk is therefore laid here as pre-routed wiring of its
# two nets, with stacked vias down to the buffers' Metal1 pins. Both nets are dont_touch, so that no repair buffers
# them, and the buffers are fixed in place.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
if {[$block findNonDefaultRule metal5_trunk] eq "NULL"} {
  create_ndr -name metal5_trunk -width {Metal5 0.4} -spacing {Metal5 0.42}
}
set trunk_rule [[$block findNonDefaultRule metal5_trunk] getLayerRule $metal5]

set port [$block findBTerm clk]
set port_net [$port getNet]
set port_loads [$port_net getITerms]
set root [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match sg13g2_buf* [[$root getMaster] getName]]} {
  error "clock trunk: clk must drive exactly one root buffer, found [llength $port_loads] pins"
}
set trunk_net [[$root findITerm X] getNet]
set first_level {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend first_level $iterm
  }
}

# The via stack lands on the pin's largest Metal1 box that holds a Via1 enclosure (0.21 x 0.29 um).
proc via_point {iterm} {
  set best ""
  set best_area 0
  foreach {layer box} [join [$iterm getGeometries]] {
    set dx [expr {[$box xMax] - [$box xMin]}]
    set dy [expr {[$box yMax] - [$box yMin]}]
    if {[$layer getName] ne "Metal1" || $dx < 210 || $dy < 290} {
      continue
    }
    if {$dx * $dy > $best_area} {
      set best_area [expr {$dx * $dy}]
      set best [list [expr {([$box xMin] + [$box xMax]) / 2 / 5 * 5}] [expr {([$box yMin] + [$box yMax]) / 2 / 5 * 5}]]
    }
  }
  if {$best eq ""} {
    error "clock trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no Metal1 box for a via"
  }
  return $best
}

# The trunk's geometry is kept as Metal5 runs ({net x0 y0 x1 y1}, centre lines) and via stacks ({net x y}), so
# that the same shapes can be laid as special wiring or as a regular wire.
set ::trunk_runs {}
set ::trunk_stacks {}
set ::stack_vias {Via4_YY Via3_YY Via2_YY Via1_YY}

# Metal2 to Metal4 get a pad of 0.16 um2 at each level, above the layers' minimum area.
proc stack_down {encoder tech x y} {
  foreach name $::stack_vias {
    $encoder addTechVia [$tech findVia $name]
    if {$name ne "Via1_YY"} {
      $encoder addRect -200 -200 200 200
    }
  }
}
# The grid's stacked vias from the Metal1 rails to the TopMetal1 straps fill Metal2 to Metal5 under every strap at
# each rail, so no north-south run may pass under a strap. The columns are the straps widened by 1 um each side.
set ::strap_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend ::strap_columns [list [expr {[$box xMin] - 1000}] [expr {[$box xMax] + 1000}]]
      }
    }
  }
}

proc free_x {x columns} {
  foreach column $columns {
    lassign $column low high
    if {$x > $low && $x < $high} {
      return [free_x [expr {($x - $low < $high - $x ? $low : $high) / 5 * 5}] $columns]
    }
  }
  return $x
}

# Path from a junction on Metal5, north-south between the strap columns and then east-west, ending in a stack onto
# the pin.
# With order along_first the branch runs east-west first and drops at the target instead.
# An explicit x for the north-south run overrides the order.
proc branch {encoder tech rule junction from iterm {order drop_first} {drop_x ""}} {
  set net_name [[$iterm getNet] getName]
  lassign $from x0 y0
  lassign [via_point $iterm] x1 y1
  set xv [free_x [expr {$order eq "drop_first" ? $x0 : $x1}] $::strap_columns]
  if {$drop_x ne ""} {
    set xv $drop_x
  }
  $encoder newPath $junction ROUTED $rule
  set last $junction
  set points [list [list $x0 $y0]]
  foreach point [list [list $xv $y0] [list $xv $y1] [list $x1 $y1]] {
    if {$point ne [lindex $points end]} {
      set last [$encoder addPoint {*}$point]
      lassign [lindex $points end] xa ya
      lassign $point xb yb
      lappend ::trunk_runs [list $net_name $xa $ya $xb $yb]
      lappend points $point
    }
  }
  $encoder newPath $last ROUTED
  stack_down $encoder $tech $x1 $y1
  lappend ::trunk_stacks [list $net_name $x1 $y1]
  $encoder addITerm $iterm
}

# global_connect skips dont_touch cells, so the tree's buffers are tied to the supplies first.
global_connect
foreach inst [concat [list $root] [lmap iterm $first_level {$iterm getInst}]] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# The trunk is laid as special wiring before routing, because both routers keep a special net's special wiring as
# fixed metal and route around it, while they move or drop a regular wire. Extraction reads only regular wiring of
# ordinary nets, so after detailed routing (clock_trunk_routed.tcl) the same shapes become a regular wire again and
# the nets ordinary ones. The regular wire is laid first in both cases.
set form [expr {[info exists ::trunk_form] ? $::trunk_form : "special"}]
foreach net [list $port_net $trunk_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Clock pin
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / 5 * 5}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / 5 * 5}]

# Root buffer to the first buffer level
lassign [via_point [$root findITerm X]] root_x root_y
$trunk_net setNonDefaultRule [$block findNonDefaultRule metal5_trunk]
set wire [odb::dbWire_create $trunk_net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal5 ROUTED $trunk_rule
set start [$encoder addPoint $root_x $root_y]
$encoder newPath $start ROUTED
stack_down $encoder $tech $root_x $root_y
lappend ::trunk_stacks [list [$trunk_net getName] $root_x $root_y]
$encoder addITerm [$root findITerm X]
foreach iterm $first_level {
  branch $encoder $tech $trunk_rule $start [list $root_x $root_y] $iterm
}
$encoder end

# Pin to root buffer
# The pin's branch takes the first of its two shapes that keeps a spacing of 0.42 um from every run and stack of the
# root's output. A drop under the pin ended in an east-west run across the root's output stack, which stood under
# the pin, and shorted the two nets (LVS of run partition-route-9).
proc clear_of {segments others} {
  foreach segment $segments {
    lassign $segment xa ya xb yb
    set box [list [expr {min($xa, $xb) - 620}] [expr {min($ya, $yb) - 620}] [expr {max($xa, $xb) + 620}] \
      [expr {max($ya, $yb) + 620}]]
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 < [lindex $box 2] && $ox1 > [lindex $box 0] && $oy0 < [lindex $box 3] && $oy1 > [lindex $box 1]} {
        return 0
      }
    }
  }
  return 1
}

set others {}
foreach run $::trunk_runs {
  lassign $run net_name xa ya xb yb
  lappend others [list [expr {min($xa, $xb) - 200}] [expr {min($ya, $yb) - 200}] [expr {max($xa, $xb) + 200}] \
    [expr {max($ya, $yb) + 200}]]
}
foreach stack $::trunk_stacks {
  lassign $stack net_name x y
  lappend others [list [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}]]
}
# When neither shape is clear, the run drops beside the root buffer, 2 to 16 um to either side of its input, and
# reaches the input from there.
lassign [via_point [$root findITerm A]] input_x input_y
set candidates [list [list drop_first [free_x $pin_x $::strap_columns]] [list along_first [free_x $input_x $::strap_columns]]]
foreach offset {2000 -2000 4000 -4000 8000 -8000 16000 -16000} {
  lappend candidates [list beside [free_x [expr {($input_x + $offset) / 5 * 5}] $::strap_columns]]
}
set order ""
foreach candidate $candidates {
  lassign $candidate name xv
  set segments [list [list $pin_x $pin_y $xv $pin_y] [list $xv $pin_y $xv $input_y] [list $xv $input_y $input_x $input_y]]
  if {[clear_of $segments $others]} {
    set order $name
    set drop_x $xv
    break
  }
}
if {$order eq ""} {
  error "clock trunk: no clear path from the clk pin ($pin_x $pin_y) to the root's input ($input_x $input_y)"
}
puts "clock trunk: pin branch $order, north-south run at x = [expr {$drop_x / 1000.0}] um"

$port_net setNonDefaultRule [$block findNonDefaultRule metal5_trunk]
set wire [odb::dbWire_create $port_net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal5 ROUTED $trunk_rule
set start [$encoder addPoint $pin_x $pin_y]
$encoder addBTerm $port
branch $encoder $tech $trunk_rule $start [list $pin_x $pin_y] [$root findITerm A] $order $drop_x
$encoder end

# TRUNK SHAPES
# Each shape is {net layer x0 y0 x1 y1} or {net via name x y}, as the encoder lays them: runs extended by half their
# width at both ends, vias centred on the stack, pads of 0.4 um square on Metal2 to Metal4.
set trunk_shapes {}
foreach run $::trunk_runs {
  lassign $run net_name xa ya xb yb
  lappend trunk_shapes [list $net_name Metal5 [expr {min($xa, $xb) - 200}] [expr {min($ya, $yb) - 200}] \
    [expr {max($xa, $xb) + 200}] [expr {max($ya, $yb) + 200}]]
}
foreach stack $::trunk_stacks {
  lassign $stack net_name x y
  foreach name $::stack_vias {
    lappend trunk_shapes [list $net_name via $name $x $y]
  }
  foreach layer_name {Metal4 Metal3 Metal2} {
    lappend trunk_shapes [list $net_name $layer_name [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}]]
  }
}

proc special_shapes {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend found [list [$net getName] via [[$box getTechVia] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend found [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

if {$form eq "special"} {
  foreach net [list $port_net $trunk_net] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape $trunk_shapes {
      if {[lindex $shape 0] ne [$net getName]} {
        continue
      }
      if {[lindex $shape 1] eq "via"} {
        lassign $shape net_name kind name x y
        odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
      } else {
        lassign $shape net_name layer_name x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
  }
} else {
  # The special wiring must still be there and match the regular wire exactly, or the wire would short.
  set expected [lsort $trunk_shapes]
  set found [lsort [concat [special_shapes $port_net] [special_shapes $trunk_net]]]
  if {$found ne $expected} {
    error "clock trunk: the special wiring ([llength $found] shapes) differs from the trunk ([llength $expected] shapes)"
  }
  foreach net [list $port_net $trunk_net] {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

# No trunk wire may come near the supply metal on Metal2 to Metal5.
set supply_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
        set levels [list $level $level]
      }
      lappend supply_boxes [list {*}$levels [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set checked {}
foreach run $::trunk_runs {
  lassign $run net_name xa ya xb yb
  lappend checked [list 5 5 [expr {min($xa, $xb) - 200}] [expr {min($ya, $yb) - 200}] [expr {max($xa, $xb) + 200}] \
    [expr {max($ya, $yb) + 200}]]
}
foreach stack $::trunk_stacks {
  lassign $stack net_name x y
  lappend checked [list 2 4 [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}]]
}
foreach shape $checked {
  lassign $shape low high x0 y0 x1 y1
  foreach supply $supply_boxes {
    lassign $supply bottom top sx0 sy0 sx1 sy1
    if {$high < $bottom || $low > $top} {
      continue
    }
    if {$sx0 < $x1 + 500 && $sx1 > $x0 - 500 && $sy0 < $y1 + 500 && $sy1 > $y0 - 500} {
      error "clock trunk: wiring on levels $low to $high at $x0 $y0 $x1 $y1 meets supply metal at $sx0 $sy0"
    }
  }
}

foreach net [list $port_net $trunk_net] {
  $net setDoNotTouch 1
  puts "clock: trunk net [$net getName] laid on Metal5 at 0.4 um as $form wiring with [$net getITermCount] pins"
}


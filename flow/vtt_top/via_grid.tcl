# VIA ARRAYS ON THE DRAWING GRID
# A repair stage for a top laid out before bank_straps.tcl put its arrays on the kit's 5 nm grid: every generated
# via array whose cut edges lie off that grid is laid again with its centre moved down to the grid (at most 4 nm),
# in the same special wire. Nothing else changes. Written as 6_1_fill.odb of its own flow variant.
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set moved 0
set total 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set fixes {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} {
        continue
      }
      incr total
      set params [$via getViaParams]
      set width [expr {[$params getNumCutCols] * [$params getXCutSize] + ([$params getNumCutCols] - 1) * [$params getXCutSpacing]}]
      set height [expr {[$params getNumCutRows] * [$params getYCutSize] + ([$params getNumCutRows] - 1) * [$params getYCutSpacing]}]
      lassign [$box getViaXY] x y
      if {(2 * $x - $width) % 10 == 0 && (2 * $y - $height) % 10 == 0} {
        continue
      }
      lappend fixes [list $box $via $x $y $width $height]
    }
    foreach fix $fixes {
      lassign $fix box via x y width height
      set new_x [expr {$x - (($x - $width / 2) % 5)}]
      set new_y [expr {$y - (($y - $height / 2) % 5)}]
      set wire_type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $via $new_x $new_y $wire_type
      incr moved
    }
  }
}
puts "via grid: $moved of $total generated via arrays moved onto the 5 nm grid"
write_db $::env(VTT_ECO_ODB)

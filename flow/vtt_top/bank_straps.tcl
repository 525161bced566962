# BANK PIN STRAPS
# A turned bank's Metal4 supply pins do not lie on one pitch (the periphery in the bank's middle breaks it), so each
# pin gets a Metal5 strap of its own shape, joined to it by a Via4 array and to every TopMetal1 strap that crosses it
# by a TopVia1 array.
set block [ord::get_db_block]
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
proc via_array {block swire name lower cut upper box cut_size cut_pitch enclosure} {
  lassign $box x0 y0 x1 y1
  set columns [expr {int((($x1 - $x0) - 2 * $enclosure - $cut_size) / $cut_pitch) + 1}]
  set rows [expr {int((($y1 - $y0) - 2 * $enclosure - $cut_size) / $cut_pitch) + 1}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set via_name "${name}_${columns}x${rows}"
  set via [$block findVia $via_name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $via_name]
    set params [$via getViaParams]
    $params setBottomLayer $lower
    $params setCutLayer $cut
    $params setTopLayer $upper
    $params setXCutSize $cut_size
    $params setYCutSize $cut_size
    $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
      $params set$side $enclosure
    }
    $via setViaParams $params
  }
  # The array's centre stands on the manufacturing grid, so that every cut's edges do (its half-width is a whole number
  # of grid steps): centred on the pin alone, the Via4 arrays of the turned banks put 1,182,720 cut edges off the 5 nm
  # grid (sign-off's DRC, run top-route-11).
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round(($x0 + $x1) / 2.0 / $grid) * $grid}]
  set y [expr {round(($y0 + $y1) / 2.0 / $grid) * $grid}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  return [expr {$columns * $rows}]
}

set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set via4 [$tech findLayer Via4]
set top_via1 [$tech findLayer TopVia1]
set straps 0
set cuts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set crossing {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal1} {
          lappend crossing $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach {layer box} [join [$iterm getGeometries]] {
      if {$layer ne $metal4} {
        continue
      }
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $pin x0 y0 x1 y1
      odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
      incr straps
      incr cuts [via_array $block $swire bank_via4 $metal4 $via4 $metal5 $pin 190 480 50]
      foreach {strap_net strap} $crossing {
        if {$strap_net ne [$net getName]} {
          continue
        }
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
          continue
        }
        set overlap [list [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]]
        incr cuts [via_array $block $swire bank_topvia1 $metal5 $top_via1 $top_metal1 $overlap 420 840 420]
      }
    }
  }
}
puts "pdn: $straps Metal5 straps laid over the turned banks' supply pins, $cuts cuts"

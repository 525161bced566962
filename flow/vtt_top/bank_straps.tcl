set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "vtt_partition"} {
    set bank_master [$master getName]
  }
}

# BANK STRAPS
# The pins do not lie on one pitch (the periphery in the bank's middle breaks it), so each row of Metal4 pins gets a
# Metal5 strap along it, joined to the pins by Via4 arrays and to every TopMetal1 strap of its net by a TopVia1 array.
# Every cut edge must lie on the kit's 5 nm drawing grid (rule via4_drw_Offgrid failed 1,182,720 times in run
# top-route-2): the array's centre is put on that grid, and the array is sized 10 nm inside the box so that the shift
# keeps the enclosure.
proc via_array {block swire name lower cut upper box cut_size cut_pitch enclosure} {
  lassign $box x0 y0 x1 y1
  set columns [expr {int((($x1 - $x0) - 10 - 2 * $enclosure - $cut_size) / $cut_pitch) + 1}]
  set rows [expr {int((($y1 - $y0) - 10 - 2 * $enclosure - $cut_size) / $cut_pitch) + 1}]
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
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 10 * 5}] [expr {($y0 + $y1) / 10 * 5}] STRIPE
  return [expr {$columns * $rows}]
}

set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set via4 [$tech findLayer Via4]
set top_via1 [$tech findLayer TopVia1]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findLayer TopVia2]
set straps 0
set cuts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  # TopMetal1 straps cross the whole bank, VDD and VSS alternating 12 um apart, each joined by TopVia2 to every
  # TopMetal2 strap of its net that crosses it.
  set box [$inst getBBox]
  set crossing {}
  set x [expr {[$box xMin] + 6000}]
  set net_name VDD
  while {$x + 4000 <= [$box xMax] - 2000} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set strap [list $x [$box yMin] [expr {$x + 4000}] [$box yMax]]
    odb::dbSBox_create $swire $top_metal1 {*}$strap STRIPE
    lappend crossing $net_name $strap
    foreach other [$net getSWires] {
      foreach sbox [$other getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal2} {
          continue
        }
        if {[$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax] && [$sbox xMin] <= $x && [$sbox xMax] >= $x + 4000} {
          incr cuts [via_array $block $swire bank_topvia2 $top_metal1 $top_via2 $top_metal2 \
            [list $x [$sbox yMin] [expr {$x + 4000}] [$sbox yMax]] 900 1960 500]
        }
      }
    }
    set x [expr {$x + 12000}]
    set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  }

  # Pins of one net in one row (VDD! next to the pin edge, VDDARRAY! beyond it) share one strap, so that the short
  # VDD! pins also meet a TopMetal1 strap.
  set rows [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach {layer box} [join [$iterm getGeometries]] {
      if {$layer eq $metal4} {
        dict lappend rows [list [$net getName] [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {row spans} $rows {
    lassign $row net_name y0 y1
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set x0 [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
    incr straps
    foreach span $spans {
      incr cuts [via_array $block $swire bank_via4 $metal4 $via4 $metal5 [list [lindex $span 0] $y0 [lindex $span 1] $y1] 190 480 50]
    }
    foreach {strap_net strap} $crossing {
      if {$strap_net ne $net_name} {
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
puts "pdn: $straps Metal5 straps laid over the turned banks' supply pins, $cuts cuts"

# East-west demand of the top's band at vertical cuts: the nets whose pins lie on both sides of the cut, counted from
# their placed pins, against the Metal3 and Metal5 tracks that cross the cut above the partitions. Over a bank only
# Metal5 crosses, between the bank grid's Metal5 straps.
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 0.42

set band_bottom 0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "vtt_partition"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  } elseif {[$master isBlock]} {
    lappend banks [$inst getBBox]
  }
}
if {$band_bottom == 0} {
  error "cut_demand: no partition found"
}

# Net spans in x, over the nets with a pin above the partitions
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set xs {}
  set in_band 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= $band_bottom} {
      set in_band 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= $band_bottom} {
      set in_band 1
    }
  }
  if {$in_band && [llength $xs] > 1} {
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

set cuts [expr {[info exists ::env(VTT_CUTS)] ? $::env(VTT_CUTS) : {}}]
if {![llength $cuts]} {
  for {set x 200} {$x < [$core xMax] / $dbu} {incr x 200} {
    lappend cuts $x
  }
}
puts [format "%10s %8s %8s %8s  %s" "cut (um)" nets tracks ratio where]
foreach cut $cuts {
  set x [expr {round($cut * $dbu)}]
  set nets 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr nets
    }
  }
  set height [expr {double([$core yMax] - $band_bottom) / $dbu}]
  set tracks [expr {int(2 * $height / $pitch)}]
  set where "clear of the banks"
  foreach bank $banks {
    if {$x > [$bank xMin] && $x < [$bank xMax]} {
      set below [expr {double([$bank yMin] - $band_bottom) / $dbu}]
      set over [expr {double([$bank yMax] - [$bank yMin]) / $dbu}]
      set tracks [expr {int(2 * $below / $pitch + 0.8 * $over / $pitch)}]
      set where "through a bank"
    }
  }
  puts [format "%10.1f %8d %8d %8.2f  %s" $cut $nets $tracks [expr {double($nets) / $tracks}] $where]
}

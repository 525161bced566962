# Metal5 over each correlation bank in a globally routed top. The grid holds each cell's nominal tracks as its
# capacity, and the router's reductions together with its wires as its usage.
proc fail_now {text} {
  puts "grt_capacity: FAIL, $text"
  exit 1
}

if {![info exists ::env(VTT_ODB)] || ![file exists $::env(VTT_ODB)]} {
  fail_now "no database in VTT_ODB"
}
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail_now "$::env(VTT_ODB) holds no global-route grid"
}
set layer [[ord::get_db_tech] findLayer Metal5]
set xs [$grid getGridX]
set ys [$grid getGridY]

set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "vtt_partition"} {
    continue
  }
  incr banks
  set box [$inst getBBox]
  array unset count
  set cells 0
  set used 0.0
  set full 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    if {[lindex $xs $i] < [$box xMin] || [lindex $xs [expr {$i + 1}]] > [$box xMax]} {
      continue
    }
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      if {[lindex $ys $j] < [$box yMin] || [lindex $ys [expr {$j + 1}]] > [$box yMax]} {
        continue
      }
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      incr count([expr {int($capacity)}])
      set used [expr {$used + $usage}]
      if {$usage >= $capacity} {
        incr full
      }
      incr cells
    }
  }
  if {$cells == 0} {
    fail_now "no global-route cell lies over [$inst getName]"
  }
  set parts {}
  foreach capacity [lsort -integer [array names count]] {
    lappend parts "$capacity tracks in $count($capacity)"
  }
  puts "grt_capacity: [$inst getName] ([$inst getOrient]), $cells cells, nominal [join $parts {, }]"
  puts [format "grt_capacity: [$inst getName] usage %.1f tracks a cell on average, %d cells at or over capacity" \
    [expr {$used / $cells}] $full]
}
if {$banks != 2} {
  fail_now "found $banks banks, expected 2"
}

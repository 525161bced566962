proc fail_now {text} {
  puts "unit_cells: FAIL, $text"
  exit 1
}

# DATABASE
if {![info exists ::env(VTT_ODB)]} {
  fail_now "VTT_ODB is not set"
}
if {![file exists $::env(VTT_ODB)]} {
  fail_now "no database $::env(VTT_ODB)"
}
read_db $::env(VTT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

source [file join [file dirname [info script]] unit_attribution.tcl]

# TALLY
# Every flop is replaced by its scan twin before placement, so the area counts each at the twin's area.
foreach {key label instances} $units {
  set count($key) 0
  set flops($key) 0
  set area($key) 0.0
}
foreach inst $cells {
  set key $placed($inst)
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set master $twin
    incr flops($key)
  }
  incr count($key)
  set area($key) [expr {$area($key) + [master_area $master]}]
  incr rules($::rule($inst))
}

# TABLE
proc group {value} {
  set text [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

set total_cells 0
set total_flops 0
set total_area 0.0
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - unit"
puts "     - instances"
puts "     - cells"
puts "     - flops"
puts "     - area (um2)"
foreach {key label instances} $units {
  puts "   * - $label"
  puts "     - $instances"
  puts "     - [group $count($key)]"
  puts "     - [group $flops($key)]"
  puts "     - [group $area($key)]"
  incr total_cells $count($key)
  incr total_flops $flops($key)
  set total_area [expr {$total_area + $area($key)}]
}
puts "   * - total"
puts "     -"
puts "     - [group $total_cells]"
puts "     - [group $total_flops]"
puts "     - [group $total_area]"
puts ""
if {$total_cells != [llength $cells]} {
  fail_now "the table holds $total_cells cells of [llength $cells]"
}

# LOADS
# A cell whose outputs reach no pin would serve nothing.
set unloaded {}
foreach inst $cells {
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
  }
  if {$loads == 0} {
    lappend unloaded [$inst getName]
  }
}
puts "unit_cells: [llength $unloaded] cells drive no pin"
foreach name [lrange $unloaded 0 9] {
  puts "unit_cells: no load on $name"
}

foreach name [lsort [array names rules]] {
  puts "unit_cells: $rules($name) cells by $name"
}
puts "unit_cells: [llength $cells] cells from $::env(VTT_ODB)"

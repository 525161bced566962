# AREA FROM SYNTHESIS
# The flow runs this after every synthesis (POST_SYNTH_TCL), on the design it has loaded, so the floorplan always
# reads the outline of the netlist it places.
if {[info exists ::env(VTT_SYNTH_ODB)]} {
  read_db $::env(VTT_SYNTH_ODB)
}
set outline_file [expr {[info exists ::env(VTT_OUTLINE)] ? $::env(VTT_OUTLINE) : "$::env(RESULTS_DIR)/outline.mk"}]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Every flop is replaced by its scan twin at the floorplan, so each counts here at the twin's area. Buffers from
# synthesis are left out, because the floorplan's repair removes most of them and placement buffers anew.
set cell_area 0.0
set buffer_area 0.0
set buffers 0
set scan_cell_area 0.0
set bank_area 0.0
set cells 0
set flops 0
set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
    set bank_master $master
    incr banks
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
    incr buffers
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set area [master_area $twin $dbu]
    incr flops
  }
  set scan_cell_area [expr {$scan_cell_area + $area}]
}
if {$banks != 4} {
  error "outline: expected 4 banks, found $banks"
}

# CORE AREA
# The target holds for the finished partition, so the growth factor is the routed cell area over this scan area. The
# clock tree, hold buffers, antenna diodes and repairs took run 5 from 213,217 to 269,095 um2 (1.26), against 1.14
# at placement.
set target 0.53
set growth 1.26
set core_area [expr {($scan_cell_area * $growth + $bank_area) / $target}]

# OUTLINE
# The four partitions span the top's length in one row under the top's north band (doc/plan.rst, top floorplan), so
# the partition is wider than tall. The core keeps the band plan's proportion of 951 um high for 1,186 um wide. At
# the old proportion (1,107.54 um tall) no 4:1 top at 54% left more than about 80 um above the partitions. The core
# must still hold two banks side by side with the north pins and keep-outs between them.
set aspect [expr {951.0 / 1186.0}]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pin_gap 160.0
set site 0.48
set row 3.78
set margin_x [expr {8 * $site}]
set margin_y $row
set width [expr {max(sqrt($core_area / $aspect), 2 * $bank_width + $pin_gap)}]

# The column floorplan of the top sets the die width (VTT_PARTITION_DIE_WIDTH).
if {[info exists ::env(VTT_PARTITION_DIE_WIDTH)] && $::env(VTT_PARTITION_DIE_WIDTH) ne ""} {
  set width [expr {$::env(VTT_PARTITION_DIE_WIDTH) - 2 * $margin_x}]
  if {$width < 2 * $bank_width + $pin_gap} {
    error "outline: a core of $width um can't hold two banks and the pin gap"
  }
}
set width [expr {ceil($width / $site) * $site}]
set height [expr {ceil($core_area / $width / $row) * $row}]

# The column floorplan also fixes the height (VTT_PARTITION_DIE_HEIGHT), since the top's die is sized around its
# partitions. The area estimate then only reports the utilization that the fixed outline gives.
if {[info exists ::env(VTT_PARTITION_DIE_HEIGHT)] && $::env(VTT_PARTITION_DIE_HEIGHT) ne ""} {
  puts [format "outline: the area estimate asks for a core %.2f um high" $height]
  set height [expr {$::env(VTT_PARTITION_DIE_HEIGHT) - 2 * $margin_y}]
}

# The core sits one row in from the die edge, where the pins are.
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

# REPORT
set lines {}
lappend lines [format "cells %d (%d without synthesis buffers), flops %d, banks %d" $cells [expr {$cells - $buffers}] $flops $banks]
lappend lines [format "cell area %.0f um2 (%.0f in buffers), without buffers and with scan flops %.0f um2, banks %.0f um2" \
  $cell_area $buffer_area $scan_cell_area $bank_area]
lappend lines [format "core area (%.0f x %.2f + %.0f) / %.2f = %.0f um2" $scan_cell_area $growth $bank_area $target $core_area]
lappend lines [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization at the scan netlist %.1f%%" \
  $width $height $die_width $die_height [expr {100 * ($scan_cell_area + $bank_area) / ($width * $height)}]]
lappend lines [format "north gap between the banks %.2f um, middle band %.2f um" \
  [expr {$width - 2 * $bank_width}] [expr {$height - 2 * $bank_height}]]
foreach line $lines {
  puts "outline: $line"
}

set text "# [join $lines "\n# "]\n"
append text [format "export DIE_AREA = 0 0 %.2f %.2f\n" $die_width $die_height]
append text [format "export CORE_AREA = %.2f %.2f %.2f %.2f\n" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# The file is rewritten only when the outline moves, so that make keeps the floorplan otherwise.
set old ""
if {[file exists $outline_file]} {
  set channel [open $outline_file]
  set old [read $channel]
  close $channel
}
if {$old ne $text} {
  set channel [open $outline_file w]
  puts -nonewline $channel $text
  close $channel
}

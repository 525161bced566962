# AREA FROM SYNTHESIS
read_db $::env(VTT_SYNTH_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Every flop is replaced by its scan twin before placement, so each counts here at the twin's area.
set cell_area 0.0
set scan_cell_area 0.0
set bank_area 0.0
set cells 0
set flops 0
set banks 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master getName] eq "vtt_partition"} {
    set partition_master $master
    incr partitions
    continue
  }
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
    set bank_master $master
    incr banks
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set area [master_area $twin $dbu]
    incr flops
  }
  set scan_cell_area [expr {$scan_cell_area + $area}]
}
if {$partitions != 4 || $banks != 2} {
  error "outline: expected 4 partitions and 2 banks, found $partitions and $banks"
}

# PARTITION SIZE
# The partition's size is read from the LEF that the top is built with, so a new abstract moves the outline.
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# CORE AREA
# Utilization is (top cells + top banks) / (core - partitions), so the partitions enter at their full outline.
# Placement adds port buffers and repairs on top of the scan netlist, by the growth factor.
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set growth [expr {[info exists ::env(PLACEMENT_GROWTH)] ? $::env(PLACEMENT_GROWTH) : 1.05}]
set partition_area [expr {4 * $partition_width * $partition_height}]
set top_area [expr {($scan_cell_area * $growth + $bank_area) / $target}]
set core_area [expr {$partition_area + $top_area}]

# OUTLINE
# The die is 4:1, with the core one row in from the die edge, where the pins are. For a die of 4:1 the core height
# solves (4 h + k) h = area, with k = 8 margin_y - 2 margin_x. The height goes to the nearest row, which moves the
# utilization by about half a point either way.
set site 0.48
set row 3.78
set margin_x [expr {8 * $site}]
set margin_y $row
set k [expr {8 * $margin_y - 2 * $margin_x}]
set height [expr {(-$k + sqrt($k * $k + 16 * $core_area)) / 8}]
set height [expr {round($height / $row) * $row}]
set die_height [expr {$height + 2 * $margin_y}]
set die_width [expr {4 * $die_height}]
set width [expr {floor(($die_width - 2 * $margin_x) / $site) * $site}]
set margin_x [expr {($die_width - $width) / 2}]

# NORTH BAND
# The partitions span the length in one row on a south strip of three rows, which holds the canceller port buffers.
# Everything of the top's own stands in the band above them: both correlation banks, the logic and the clock spine.
# The length left over by the partitions goes to the three plain channels between them, up to 30 um each, and what
# a lower utilization leaves beyond that to the two ends of the row alike.
set strip [expr {3 * $row}]
set band [expr {$height - $strip - $partition_height}]
# The channel is a whole number of sites: 30 um is not, so the widest channel is 29.76 um (62 sites). A gap of 30.0
# was rounded up to 30.24 um where the floorplan puts the partitions on sites (variant band42).
set max_gap [expr {floor(30.0 / $site) * $site}]
set gap [expr {min($max_gap, floor(($width - 4 * $partition_width) / 3 / $site) * $site)}]
if {$gap < 10.0} {
  error "outline: partition channels of $gap um, under 10 um"
}
set row_offset [expr {$gap < $max_gap ? 0.0 : floor(($width - 4 * $partition_width - 3 * $gap) / 2 / $site) * $site}]
set column 0.0
set floorplan [expr {[info exists ::env(VTT_TOP_FLOORPLAN)] ? $::env(VTT_TOP_FLOORPLAN) : "band"}]
if {$floorplan eq "column"} {
  # COLUMN
  # Both banks stand turned in a column between P1 and P2, and the plain channels P0-P1 and P2-P3 carry no top
  # signal, so they are ten sites wide. The column takes the rest of the length, and the partitions meet the core's
  # west and east edges.
  set gap [expr {10 * $site}]
  set row_offset 0.0
  set column [expr {floor(($width - 4 * $partition_width - 2 * $gap) / $site) * $site}]
  if {$column < 2 * $bank_height + 60.0} {
    error "outline: a column of $column um can't hold two turned banks and their pin strip"
  }
  if {$bank_width > $partition_height} {
    error "outline: a turned bank of $bank_width um is taller than the partitions"
  }
} elseif {$floorplan ne "band"} {
  error "outline: unknown floorplan $floorplan"
} elseif {$band < $bank_height + 30.0} {
  error "outline: the north band of $band um can't hold a bank with its pin strip"
}
set utilization [expr {($scan_cell_area * $growth + $bank_area) / ($width * $height - $partition_area)}]

# REPORT
set lines {}
lappend lines [format "cells %d, flops %d, banks %d, partitions %d" $cells $flops $banks $partitions]
lappend lines [format "cell area %.0f um2, with scan flops %.0f um2, banks %.0f um2" $cell_area $scan_cell_area $bank_area]
lappend lines [format "partition %.2f x %.2f um, four take %.0f um2" $partition_width $partition_height $partition_area]
lappend lines [format "core area %.0f + (%.0f x %.2f + %.0f) / %.2f = %.0f um2" $partition_area $scan_cell_area \
  $growth $bank_area $target $core_area]
lappend lines [format "core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1)" $width $height $die_width $die_height \
  [expr {$die_width / $die_height}]]
lappend lines [format "south strip %.2f um, north band %.2f um, partition channels %.2f um, row offset %.2f um" \
  $strip $band $gap $row_offset]
if {$floorplan eq "column"} {
  lappend lines [format "bank column %.2f um between P1 and P2" $column]
}
lappend lines [format "utilization at placement, outside the partitions, %.1f%%" [expr {100 * $utilization}]]
foreach line $lines {
  puts "outline: $line"
}

set text "# [join $lines "\n# "]\n"
append text [format "export DIE_AREA = 0 0 %.2f %.2f\n" $die_width $die_height]
append text [format "export CORE_AREA = %.2f %.2f %.2f %.2f\n" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
append text [format "export VTT_PARTITION_GAP = %.2f\n" $gap]
append text [format "export VTT_ROW_OFFSET = %.2f\n" $row_offset]
append text [format "export VTT_SOUTH_STRIP = %.2f\n" $strip]
if {$floorplan eq "column"} {
  append text [format "export VTT_COLUMN_WIDTH = %.2f\n" $column]
}

# The file is rewritten only when the outline moves, so that make keeps the floorplan otherwise.
set old ""
if {[file exists $::env(VTT_OUTLINE)]} {
  set channel_file [open $::env(VTT_OUTLINE)]
  set old [read $channel_file]
  close $channel_file
}
if {$old ne $text} {
  set channel_file [open $::env(VTT_OUTLINE) w]
  puts -nonewline $channel_file $text
  close $channel_file
}

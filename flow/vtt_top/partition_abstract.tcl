# PLANNED OUTLINE AND PINS
# The top is floorplanned against this abstract until the partition flow writes its own. Sizes and pin sides follow
# the plan. The timing arcs are estimates, with every input going to a flop and every output leaving one.
set out_dir [lindex $argv 0]
file mkdir $out_dir

# A view is replaced only when its text changes, so that make keeps the top's stages otherwise.
proc keep_if_same {path} {
  if {[file exists $path]} {
    set old [open $path]
    set new [open $path.new]
    set same [expr {[read $old] eq [read $new]}]
    close $old
    close $new
    if {$same} {
      file delete $path.new
      return
    }
  }
  file rename -force $path.new $path
}

# The band outline of the partition (doc/plan.rst, partition floorplan). The abstract of the earlier, taller outline
# gave the top's outline step a band of 105.84 um on a clean checkout, where no partition views exist yet.
set width 1183.68                      ;# 2,466 sites
set height 952.56                      ;# 252 rows
set pullback 1.0
# The column floorplan's partition, and the obstruction's pull-back from the north and south edges that the
# partition's own views carry (Makefile, hand-off views).
if {[info exists ::env(VTT_ABSTRACT_SIZE)] && $::env(VTT_ABSTRACT_SIZE) ne ""} {
  lassign $::env(VTT_ABSTRACT_SIZE) width height pullback
}
set pin_pitch 1.44
set supply_pitch 75.6
set supply_width 4.0
set supply_offset 13.6

# name direction width side
set ports {
  clk             input  1  north
  rst_n           input  1  north
  partition_index input  2  north
  corr_valid      input  1  north
  corr_line       input  3  north
  corr_slope      input  16 north
  corr_done       output 1  north
  host_valid      input  1  north
  host_write      input  1  north
  host_addr       input  11 north
  host_wdata      input  32 north
  host_ready      output 1  north
  host_rvalid     output 1  north
  host_rdata      output 32 north
  bist_start      input  1  north
  bist_done       output 1  north
  bist_fail       output 1  north
  test_mode       input  1  north
  scan_en         input  1  north
  scan_in         input  4  north
  scan_out        output 4  north
  coef_req_valid  input  1  south
  coef_req_ready  output 1  south
  coef_req_addr   input  11 south
  coef_rsp_valid  output 1  south
  coef_rsp_data   output 32 south
}

# Slow-corner estimates in ns, scaled for the other corners.
set setup_ns 0.20
set hold_ns 0.00
set clock_to_output_ns 1.20
# Insertion delay at the clk pin, latest and earliest register, as the partition's slow view gives them (run
# release-2's partition measured 1.92 and 0.92 ns).
set clock_tree_ns {max_clock_tree_path 1.92 min_clock_tree_path 0.92}
set corners {slow 1.0 typ 0.70 fast 0.50}

proc bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# PIN POSITIONS
# North and south pins sit in the middle band between the partition's banks, clk alone on TopMetal1 in its centre.
foreach side {north south} {
  set names($side) {}
}
foreach {name direction bus side} $ports {
  if {$name eq "clk"} {
    continue
  }
  foreach bit [bits $name $bus] {
    lappend names($side) $bit
    set pin_direction($bit) $direction
  }
}

set lef [open [file join $out_dir vtt_partition.lef.new] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
puts $lef "MACRO vtt_partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN vtt_partition 0 0 ;\n  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

set centre [expr {$width / 2.0}]
foreach side {north south} {
  set count [llength $names($side)]
  set x [expr {$centre - ($count - 1) * $pin_pitch / 2.0}]
  foreach bit $names($side) {
    set x0 [format %.3f [expr {round(($x - 0.1) / 0.005) * 0.005}]]
    set x1 [format %.3f [expr {$x0 + 0.2}]]
    if {$side eq "north"} {
      set y0 [format %.3f [expr {$height - 0.6}]]
      set y1 $height
    } else {
      set y0 0
      set y1 0.6
    }
    puts $lef "  PIN $bit\n    DIRECTION [string toupper $pin_direction($bit)] ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal4 ;\n        RECT $x0 $y0 $x1 $y1 ;\n    END\n  END $bit"
    set x [expr {$x + $pin_pitch}]
    if {abs($x - $centre) < 6.0} {
      set x [expr {$centre + 6.0}]
    }
  }
}

# The clock pin is double width, so that the top's TopMetal1 drop lands on it flush.
set clk_x0 [format %.3f [expr {$centre - 1.64}]]
set clk_x1 [format %.3f [expr {$centre + 1.64}]]
puts $lef "  PIN clk\n    DIRECTION INPUT ;\n    USE CLOCK ;\n    PORT\n      LAYER TopMetal1 ;\n        RECT $clk_x0 [expr {$height - 2.0}] $clk_x1 $height ;\n    END\n  END clk"

# SUPPLY STRAPS
# VDD and VSS alternate on TopMetal1 across the whole height. The strap that would meet the clock pin stops short of it.
foreach net {VDD VSS} use {POWER GROUND} start [list $supply_offset [expr {$supply_offset + $supply_pitch / 2.0}]] {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  for {set x $start} {$x + $supply_width < $width} {set x [expr {$x + $supply_pitch}]} {
    set top $height
    if {$x < $centre + 4.0 && $x + $supply_width > $centre - 4.0} {
      set top [expr {$height - 10.0}]
    }
    puts $lef "    PORT\n      LAYER TopMetal1 ;\n        RECT [format %.3f $x] 0 [format %.3f [expr {$x + $supply_width}]] $top ;\n    END"
  }
  puts $lef "  END $net"
}

puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef "    LAYER $layer ;\n      RECT 0 $pullback $width [expr {$height - $pullback}] ;"
}
puts $lef "  END\nEND vtt_partition\n\nEND LIBRARY"
close $lef
keep_if_same [file join $out_dir vtt_partition.lef]

# TIMING VIEWS
# Liberty braces are written as << and >>, so that the Tcl bodies below stay balanced.
proc emit {channel text} {
  puts $channel [string map {<< \{ >> \}} $text]
}

foreach {corner scale} $corners {
  set lib [open [file join $out_dir vtt_partition_$corner.lib.new] w]
  set setup [format %.3f [expr {$setup_ns * $scale}]]
  set hold [format %.3f [expr {$hold_ns * $scale}]]
  set delay [format %.3f [expr {$clock_to_output_ns * $scale}]]
  emit $lib "library (vtt_partition_$corner) <<\n  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n  capacitive_load_unit (1, pf) ;\n  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1uW\" ;"
  emit $lib "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;\n  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;\n  slew_lower_threshold_pct_rise : 20 ;\n  slew_lower_threshold_pct_fall : 20 ;\n  slew_upper_threshold_pct_rise : 80 ;\n  slew_upper_threshold_pct_fall : 80 ;"
  foreach bus {2 3 4 11 16 32} {
    emit $lib "  type (bus_$bus) <<\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $bus ;\n    bit_from : [expr {$bus - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  >>"
  }
  emit $lib "  cell (vtt_partition) <<\n    area : [format %.1f [expr {$width * $height}]] ;\n    is_macro_cell : true ;\n    dont_touch : true ;\n    dont_use : true ;"
  emit $lib "    pin (clk) <<\n      direction : input ;\n      clock : true ;\n      capacitance : 0.010 ;"
  foreach {type value} $clock_tree_ns {
    set tree [format %.3f [expr {$value * $scale}]]
    emit $lib "      timing () <<\n        timing_type : $type;\n        cell_rise(scalar) <<\n          values(\"$tree\");\n        >>\n        cell_fall(scalar) <<\n          values(\"$tree\");\n        >>\n      >>"
  }
  emit $lib "    >>"
  foreach {name direction bus side} $ports {
    if {$name eq "clk"} {
      continue
    }
    if {$bus == 1} {
      emit $lib "    pin ($name) <<"
    } else {
      emit $lib "    bus ($name) <<\n      bus_type : bus_$bus ;"
    }
    emit $lib "      direction : $direction ;"
    if {$direction eq "input"} {
      emit $lib "      capacitance : 0.005 ;"
      foreach check {setup_rising hold_rising} value [list $setup $hold] {
        emit $lib "      timing () <<\n        related_pin : \"clk\" ;\n        timing_type : $check ;\n        rise_constraint (scalar) << values (\"$value\") ; >>\n        fall_constraint (scalar) << values (\"$value\") ; >>\n      >>"
      }
    } else {
      emit $lib "      max_capacitance : 0.300 ;"
      emit $lib "      timing () <<\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;\n        cell_rise (scalar) << values (\"$delay\") ; >>\n        cell_fall (scalar) << values (\"$delay\") ; >>\n        rise_transition (scalar) << values (\"0.150\") ; >>\n        fall_transition (scalar) << values (\"0.150\") ; >>\n      >>"
    }
    emit $lib "    >>"
  }
  emit $lib "  >>\n>>"
  close $lib
  keep_if_same [file join $out_dir vtt_partition_$corner.lib]
}
puts "provisional partition abstract written to $out_dir"

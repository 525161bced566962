set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(VTT_MODE)
set corner $::env(VTT_CORNER)
set trial [expr {[info exists ::env(VTT_TRIAL)] && $::env(VTT_TRIAL)}]
set failures {}

proc require {path} {
  if {![file exists $path]} {
    puts "flat_timing: FAIL, $::mode at $::corner, no file $path"
    exit 1
  }
  return $path
}

# LIBRARIES
# The Liberty views that the flow closed both levels on and that sign-off times them with: the flow platform's
# standard cells and macros, and the kit's SRAM folder for a macro that the platform has none of (512x32), as
# flow/lib/ihp.mk reads them. The kit's own standard-cell Liberty is a later revision with pin capacitance ranges,
# which OpenSTA counts at their upper bound on late paths; doc/checks.rst gives its figure.
if {![info exists ::env(FLOW_HOME)] || ![info exists ::env(PDK_ROOT)]} {
  puts "flat_timing: FAIL, FLOW_HOME and PDK_ROOT must name the flow and the kit"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]
if {[info exists ::env(VTT_STDCELL_LIBERTY)]} {
  set stdcell $::env(VTT_STDCELL_LIBERTY)
} else {
  set stdcell $platform/sg13g2_stdcell_$corner.lib
}
read_liberty [require $stdcell]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  set view $platform/${macro}_$sram_corner.lib
  if {![file exists $view]} {
    set view $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  read_liberty [require $view]
}
puts "flat_timing: standard cells from $stdcell"

# NETLISTS
read_verilog [require $::env(VTT_PARTITION_NETLIST)]
read_verilog [require $::env(VTT_TOP_NETLIST)]
link_design vtt_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == vtt_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  puts "flat_timing: FAIL, found partitions: $partitions"
  exit 1
}

# PARASITICS
# Each copy of the partition gets the partition's own SPEF under its instance path.
set spefs [list $::env(VTT_TOP_SPEF) {}]
foreach partition $partitions {
  lappend spefs $::env(VTT_PARTITION_SPEF) $partition
}
foreach {spef path} $spefs {
  if {[file exists $spef]} {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  } elseif {$trial} {
    puts "flat_timing: no parasitics from $spef for [expr {$path eq "" ? "vtt_top" : $path}], wires count as zero"
    if {"no SPEF $spef" ni $failures} {
      lappend failures "no SPEF $spef"
    }
  } else {
    require $spef
  }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set sdc $root/constraints/vtt_top_$mode.sdc
if {![file exists $sdc]} {
  set sdc [require $root/constraints/vtt_top.sdc]
}
# Without a clock tree in the trial, clocks stay ideal.
set ::clock_tree_built [expr {!$trial}]
read_sdc $sdc
if {!$trial} {
  set_propagated_clock [all_clocks]
}

# COMPLETENESS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  puts [join [lrange [split $unconstrained \n] 0 20] \n]
  lappend failures "check_setup: [lindex [split $unconstrained \n] 0]"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach {line count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $annotation] {
  incr unannotated $count
}
if {![regexp {Found \d+ unannotated} $annotation]} {
  lappend failures "the annotation report was not read"
}
# A driver whose output drives nothing (the tree builder's dummy loads, clkload*) has no wire to annotate. Every
# other listed driver counts.
set listed {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  }
}
if {[llength $listed] != $unannotated} {
  lappend failures "the annotation report lists [llength $listed] drivers against its count of $unannotated"
}
set floating 0
set missing {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {[llength $pin] && ([llength $net] == 0 ||
      [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
    incr floating
  } else {
    lappend missing $name
  }
}
puts "flat_timing: $unannotated unannotated drivers, $floating of them drive nothing"
if {[llength $missing] > 0} {
  puts [join [lrange $missing 0 20] \n]
  lappend failures "[llength $missing] drivers without parasitics"
}

# SLACK
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: %s at %s, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner $setup $hold]
if {$setup < 0} {
  lappend failures [format "setup slack %.3f ns" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold slack %.3f ns" $hold]
}

if {$trial} {
  lappend failures "trial on $::env(VTT_TOP_NETLIST) and $::env(VTT_PARTITION_NETLIST) with ideal clocks"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL, $mode at $corner: [join $failures {; }]"
  exit 1
}
puts "flat_timing: PASS, $mode at $corner"

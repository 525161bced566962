# HAND-OFF VIEWS
# One session writes one corner, because with several corners loaded every timing view gets the slow clock-to-output.
set corner $::env(VTT_CORNER)
set name $::env(VTT_DESIGN)
set out_dir $::env(VTT_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out_dir

# LIBRARIES
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach macro $::env(VTT_MACROS) {
  read_liberty $sram/${macro}_[lindex $suffix 1].lib
}
# Views of blocks inside this one, one Liberty file a corner. CORNER in each pattern stands for the corner's name.
if {[info exists ::env(VTT_BLOCK_LIBS)]} {
  foreach pattern $::env(VTT_BLOCK_LIBS) {
    read_liberty [string map [list CORNER $corner] $pattern]
  }
}
read_db $::env(VTT_ODB)

# PARASITICS
# The kit has one set of extraction rules. The slow view takes resistance and capacitance 11% above it and the fast
# view 11% below, which is the spread of the kit's corners around nominal.
set rc_factor [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor $rc_factor -cc_factor $rc_factor -gndc_factor $rc_factor
write_spef $out_dir/${name}_$corner.spef
read_spef $out_dir/${name}_$corner.spef

# CONSTRAINTS
# The functional SDC with scan_en and test_mode free, so that the scan ports keep their arcs for the top's shift mode.
# VTT_VIEWS leaves out the input driving cell, which write_timing_model would otherwise add to every arc.
set ::env(VTT_FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VTT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name ${name}_$corner -cell_name $name $out_dir/${name}_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
  write_verilog $out_dir/$name.v
}

# PULLED-BACK OBSTRUCTION
# With VTT_VIEWS_PULLBACK (um) set, each layer's obstruction ends that far inside the north and south edges, so that
# a parent's global router can use the rows along the pin edges. In those bands only the block's own shapes are
# obstructed, taken from an abstract written without bloating.
proc obstruction_rects {path} {
  set channel [open $path]
  set rects {}
  set inside 0
  while {[gets $channel line] >= 0} {
    set words [string map {";" ""} [string trim $line]]
    if {$words eq "OBS"} {
      set inside 1
    } elseif {$inside && $words eq "END"} {
      break
    } elseif {$inside && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$inside && [lindex $words 0] eq "RECT"} {
      dict lappend rects $layer [lrange $words 1 4]
    }
  }
  close $channel
  return $rects
}

if {$corner eq "typ" && [info exists ::env(VTT_VIEWS_PULLBACK)]} {
  write_abstract_lef $out_dir/$name.shapes.lef
  set die [[ord::get_db_block] getDieArea]
  set edge [expr {([$die yMax] - [$die yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set limit [expr {$edge - $::env(VTT_VIEWS_PULLBACK)}]
  set floor $::env(VTT_VIEWS_PULLBACK)
  set bloated [obstruction_rects $out_dir/$name.lef]
  set shapes [obstruction_rects $out_dir/$name.shapes.lef]
  if {[dict size $bloated] == 0} {
    error "views: no obstruction found in $out_dir/$name.lef"
  }

  set obstruction "  OBS\n"
  set kept 0
  dict for {layer rects} $bloated {
    append obstruction "    LAYER $layer ;\n"
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      append obstruction [format "     RECT  %s %s %s %s ;\n" $x0 [expr {max($y0, $floor)}] $x1 [expr {min($y1, $limit)}]]
    }
    set layer_shapes {}
    if {[dict exists $shapes $layer]} {
      set layer_shapes [dict get $shapes $layer]
    }
    foreach rect $layer_shapes {
      lassign $rect x0 y0 x1 y1
      if {$y1 > $limit} {
        append obstruction [format "     RECT  %s %s %s %s ;\n" $x0 [expr {max($y0, $limit)}] $x1 $y1]
        incr kept
      }
      if {$y0 < $floor} {
        append obstruction [format "     RECT  %s %s %s %s ;\n" $x0 $y0 $x1 [expr {min($y1, $floor)}]]
        incr kept
      }
    }
  }
  append obstruction "  END\n"

  set channel [open $out_dir/$name.lef]
  set text [read $channel]
  close $channel
  set start [string first "  OBS\n" $text]
  set end [expr {[string first "  END\n" $text $start] + 6}]
  set channel [open $out_dir/$name.lef w]
  puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $obstruction]
  close $channel
  file delete $out_dir/$name.shapes.lef
  puts [format "views: obstruction from y %.2f to %.2f um, %.2f um inside the south and north edges, with %d shapes of the block outside it" \
    $floor $limit $::env(VTT_VIEWS_PULLBACK) $kept]
}

# PIN ANTENNA FIGURES
# The abstract's signal pins get the gate and diffusion areas behind them (lef_antenna.tcl), from the cells' LEFs, the
# kit macros' LEFs and the LEFs of blocks inside this one (VTT_BLOCK_LEFS).
if {$corner eq "typ"} {
  source $::env(FLOW_LIB)/lef_antenna.tcl
  set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
  foreach macro $::env(VTT_MACROS) {
    lappend cell_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  }
  if {[info exists ::env(VTT_BLOCK_LEFS)]} {
    lappend cell_lefs {*}$::env(VTT_BLOCK_LEFS)
  }
  vtt_annotate_lef_antenna $out_dir/$name.lef $cell_lefs
}

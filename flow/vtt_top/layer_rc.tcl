# CORNER FACTORS
# Sign-off extracts the slow corner with resistance and capacitance 11% above the kit's extraction rules and the fast
# corner 11% below them ('signoff help timing', corners). The platform's layer values are one nominal set, so every
# estimate of the flow (placement, global route, the ECO rounds' changed nets) saw the slow corner's wires 11% lighter
# than sign-off does. Each corner therefore gets the platform's values scaled by its factor.
set ::vtt_rc_factors {slow 1.11 typ 1.0 fast 0.89}
set ::vtt_rc_calls {}

# PLATFORM VALUES
# The platform's file is read with set_layer_rc and set_wire_rc recorded instead of applied.
rename set_layer_rc vtt_set_layer_rc_applied
rename set_wire_rc vtt_set_wire_rc_applied
proc set_layer_rc {args} { lappend ::vtt_rc_calls [list set_layer_rc $args] }
proc set_wire_rc {args} { lappend ::vtt_rc_calls [list set_wire_rc $args] }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc {}
rename vtt_set_layer_rc_applied set_layer_rc
rename vtt_set_wire_rc_applied set_wire_rc
if {[llength $::vtt_rc_calls] == 0} {
  error "layer_rc.tcl: the platform's file set no wire values"
}

# LAYERS FROM THE LEF
# The platform gives TopMetal1 and TopMetal2 no values, so a top net that global routing lays on TopMetal1 was
# estimated without wire resistance or capacitance. A routing layer that the platform leaves out gets its values from
# the technology LEF: resistance per square over the layer's width, and area capacitance times the width plus the edge
# capacitance of both edges.
set ::vtt_rc_layers_given {}
foreach call $::vtt_rc_calls {
  set arguments [lindex $call 1]
  set position [lsearch -exact $arguments -layer]
  if {$position >= 0} {
    lappend ::vtt_rc_layers_given [lindex $arguments [expr {$position + 1}]]
  }
}
set ::vtt_rc_tech [ord::get_db_tech]
if {$::vtt_rc_tech eq "NULL"} {
  error "layer_rc.tcl: no technology is loaded, so the LEF's layer values cannot be read"
}
set ::vtt_rc_dbu [$::vtt_rc_tech getDbUnitsPerMicron]
foreach layer [$::vtt_rc_tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] in $::vtt_rc_layers_given} {
    continue
  }
  set width [expr {double([$layer getWidth]) / $::vtt_rc_dbu}]
  set resistance [expr {[$layer getResistance] / $width / 1000.0}]
  set capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
  if {$resistance <= 0 || $capacitance <= 0} {
    error "layer_rc.tcl: the LEF gives [$layer getName] no resistance or capacitance"
  }
  lappend ::vtt_rc_calls [list set_layer_rc [list -layer [$layer getName] -resistance $resistance \
    -capacitance $capacitance]]
  puts "layer_rc.tcl: [$layer getName] from the LEF, [format %.3e $resistance] kohm/um, [format %.3e $capacitance] pF/um"
}

# VALUES PER CORNER
proc vtt_scaled_rc_args {arguments factor} {
  set scaled {}
  set scale_next 0
  foreach word $arguments {
    if {$scale_next} {
      set word [expr {$word * $factor}]
      set scale_next 0
    } elseif {$word in {-resistance -capacitance -h_resistance -h_capacitance -v_resistance -v_capacitance}} {
      set scale_next 1
    }
    lappend scaled $word
  }
  return $scaled
}

set ::vtt_rc_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
if {[llength $::vtt_rc_corners] == 0} {
  error "layer_rc.tcl: CORNERS is not set, so no corner can be given its factor"
}
foreach corner $::vtt_rc_corners {
  if {![dict exists $::vtt_rc_factors $corner]} {
    error "layer_rc.tcl: no RC factor for corner $corner"
  }
  set factor [dict get $::vtt_rc_factors $corner]
  foreach call $::vtt_rc_calls {
    lassign $call command arguments
    $command {*}[vtt_scaled_rc_args $arguments $factor] -corner $corner
  }
}
puts "layer_rc.tcl: [llength $::vtt_rc_calls] layer and wire values set for corners $::vtt_rc_corners"

source $::env(FLOW_LIB)/checks.tcl
source $::env(TOP_DIR)/reload_sdc.tcl

# The flow's detailed placement step reads the platform's wire values again after loading the design, over those of
# LAYER_PARASITICS_FILE, so this step reads them once more.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
}

# TIMING REPAIR
# The placer is not timing-driven here, so setup is repaired once on the legal placement, which is legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
vtt_reload_sdc $::env(FLOW_SDC)

# BANK TIE CELLS
# The placer put the tie cells of the banks' strapped pins up to 600 um away, under the next partition (run
# top-grt-4), where their nets crowd the south strip. Each tie cell of a macro pin moves beside its pin, outside the
# macro's keep-out, and is legalized there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set load [lindex $loads 0]
  set box [[$load getInst] getBBox]
  set pin [$load getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set offset [expr {round(12.0 * $dbu)}]               ;# keep-out of 10.08 um and 2 um more
  set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
    west { set x [expr {[$box xMin] - $offset - [[$inst getMaster] getWidth]}] }
    east { set x [expr {[$box xMax] + $offset}] }
    south { set y [expr {[$box yMin] - $offset}] }
    north { set y [expr {[$box yMax] + $offset}] }
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "placement: $moved macro tie cells moved beside their pins"
# The repair above may put a buffer over a bank or a keep-out, from where the nearest legal row can lie farther than
# the placer's default reach (a rebuffer over bank 0's strip on run top-grt-14): allow the reach of the global route's
# repair rounds.
detailed_placement -max_displacement {1000 600}
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
if {[info exists ::env(BANK_INPUT_DRIVER)] && $::env(BANK_INPUT_DRIVER) ne ""} {
  source $::env(FLOW_LIB)/antenna_cells.tcl
  puts [format "antenna: the farthest correlation bank input driver stands %.1f um from its pin" \
    [vtt_bank_driver_reach RM_IHPSG13_1P_512x64_c2_bm_bist]]
}

# PLACED DESIGN
vtt_check_placement
vtt_check_supplies
vtt_check_constrained

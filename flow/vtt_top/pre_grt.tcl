source $::env(TOP_DIR)/reload_sdc.tcl

# CONSTRAINTS
# Each stage loads the SDC that the stage before wrote, in which OpenSTA's write_sdc has widened the crossing bounds
# to whole clocks, so the flow's own SDC is read again.
set ::clock_tree_built 1
vtt_reload_sdc $::env(FLOW_SDC)

# PARTITION AND BANK ANTENNA CELLS
# A diode goes beside each partition input pin, beside each gate that a partition output drives and beside each bank
# input (flow/lib/antenna_cells.tcl). The pass runs again after each repair that makes new nets, here and in the ECO
# rounds.
source $::env(FLOW_LIB)/antenna_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc vtt_net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($dx + $dy) / $dbu}]
}

set places [vtt_block_pin_places {} vtt_partition]
set places [vtt_macro_input_places $places RM_IHPSG13_1P_512x64_c2_bm_bist]
set pin_places [dict size $places]


# TOP INPUT PORTS
# A top input port has no diffusion behind it, and global placement puts its input buffer or hold gate near the
# logic it feeds, so the port's own net can run hundreds of microns to a single gate. In run top-route-3, 33 of the
# 175 antenna nets were port nets (err_data, scan_in, rst_n). Each gate on an input port's net that spans more than
# 50 um gets an sg13g2_antennanp beside it. The clock ports are left to the clock tree, and a port with more than
# eight gates on its net is reported and left alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk tck} || $net eq "NULL" ||
      [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [vtt_net_span $net] < 50.0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 8} {
    puts "antenna: port [$bterm getName] drives [llength $loads] gates, none given a diode"
    continue
  }
  foreach load $loads {
    dict lappend places [$net getName] [[$load getInst] getLocation]
  }
}
set diodes [vtt_add_diodes $places partition_antenna]
global_connect
detailed_placement
check_placement
puts "antenna: $diodes sg13g2_antennanp cells on $pin_places nets of partition and bank pins and\
  [expr {[dict size $places] - $pin_places}] nets of top input ports"

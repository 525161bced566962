source $::env(TOP_DIR)/reload_sdc.tcl

# CONSTRAINTS
# Each stage loads the SDC that the stage before wrote, in which OpenSTA's write_sdc has widened the crossing bounds
# to whole clocks, so the flow's own SDC is read again.
set ::clock_tree_built 1
vtt_reload_sdc $::env(FLOW_SDC)

# PARTITION ANTENNA CELLS
# The partition's abstract has no antenna values, so check_antennas can't see the nets that cross its edge. An
# sg13g2_antennanp goes beside each partition input pin and beside each gate that a partition output drives, on
# every such net that spans more than 50 um at the top. The shorter ones are the canceller nets between the south
# strip and the pins above it, whose few microns of top metal add little to the partition's own repaired wiring. With
# a diode on every net, the strip's global cells overflowed (286 in run top-grt-6, against 44 in a session without
# diodes).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc vtt_add_diode {net x y} {
  upvar #0 vtt_diode_count count
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create $block $master partition_antenna_$count]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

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

set ::vtt_diode_count 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "vtt_partition"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [vtt_net_span $net] < 50.0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? [$box yMin] - round(4.0 * $dbu) : [$box yMax] + round(1.0 * $dbu)}]
      vtt_add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set location [[$load getInst] getLocation]
          vtt_add_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
set partition_diodes $::vtt_diode_count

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
    set location [[$load getInst] getLocation]
    vtt_add_diode $net [lindex $location 0] [lindex $location 1]
  }
}
global_connect
detailed_placement
check_placement
puts "antenna: $partition_diodes sg13g2_antennanp cells at the partitions' pins and at the gates they drive"
puts "antenna: [expr {$::vtt_diode_count - $partition_diodes}] sg13g2_antennanp cells at gates on top input ports"

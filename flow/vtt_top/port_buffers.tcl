# OUTPUT PORT BUFFERS
# Every output port is driven through a buffer of its own, so that the port's load never meets logic. The scan
# stitch connects scan_out[16] to scan_out[20] to the last register of each chain, and sign-off found three of them
# with no buffer (run top-signoff-5). A port whose driver is neither a buffer nor a tie cell gets a buffer, placed
# inside the core next to the port, for the detailed placement that follows to legalize.
proc vtt_buffer_output_ports {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match sg13g2_buf_* [[$driver getMaster] getName]] ||
        [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set name [string trimright "port_buffer_$name" _]
    set buffer [odb::dbInst_create $block $master $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer: $name drives [$bterm getName] from [$driver getName]"
    incr count
  }
  global_connect
  return $count
}

# INPUT PORT BUFFERS
# An input port whose net reaches logic other than a buffer gets a buffer of its own next to the port, which takes
# every load of the port but its antenna diodes. After two rounds, scan_in[17] still reached the first register of its
# chain with no buffer (run top-route-5, sign-off's port_buffers check).
proc vtt_buffer_input_ports {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[string match sg13g2_antenna* [$cell getName]]} {
        continue
      }
      lappend loads $iterm
      if {![string match sg13g2_buf_* [$cell getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set name [string trimright "port_buffer_$name" _]
    set buffer [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer: $name takes [llength $loads] loads of [$bterm getName]"
    incr count
  }
  global_connect
  return $count
}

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

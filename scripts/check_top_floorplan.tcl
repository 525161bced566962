read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fail {text} {
  lappend ::failures $text
}

proc figure {name value target} {
  puts [format "check: %-34s %-12s %s" $name $value $target]
}

# FLOORPLAN
# The floorplan is the one the flow was set to build (VTT_TOP_FLOORPLAN, doc/plan.rst, top floorplan): the north band
# with both banks at its top (band), or both banks turned in a column between P1 and P2 under one band over the whole
# length (column).
set floorplan [expr {[info exists ::env(VTT_TOP_FLOORPLAN)] ? $::env(VTT_TOP_FLOORPLAN) : "band"}]
if {$floorplan ni {band column}} {
  error "check_top_floorplan: unknown floorplan $floorplan"
}
puts "check: floorplan $floorplan"

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
figure "outline (width / height)" [format %.3f $aspect] "4.000 +- 0.5%"
if {abs($aspect - 4.0) > 0.02} {
  fail "outline is [format %.3f $aspect]:1, not 4:1"
}

# MACROS
set partitions {}
set banks {}
set partition_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master getName] eq "vtt_partition"} {
    if {![regexp {([0-3])$} [$inst getName] -> index]} {
      fail "partition [$inst getName] has no number"
      continue
    }
    set partition($index) $inst
    lappend partitions $index
    set partition_area [expr {$partition_area + $area}]
  } else {
    lappend banks $inst
    set bank_area [expr {$bank_area + $area}]
  }
}
if {[lsort $partitions] ne {0 1 2 3}} {
  fail "partitions found: [lsort $partitions], expected 0 to 3"
  set partitions {}
}

# Partitions in a row on the south strip, as drawn, west to east, with plain channels of at most 30 um between them.
if {[llength $partitions] == 4} {
  set row_y [[$partition(0) getBBox] yMin]
  foreach index {0 1 2 3} {
    set box [$partition($index) getBBox]
    if {[$box yMin] != $row_y} {
      fail "partition $index stands at y [um [$box yMin]] um, out of the row at [um $row_y] um"
    }
    if {[$partition($index) getOrient] ne "R0"} {
      fail "partition $index is [$partition($index) getOrient], not R0"
    }
    if {$index > 0 && [$box xMin] < [[$partition([expr {$index - 1}]) getBBox] xMax]} {
      fail "partition $index is not east of partition [expr {$index - 1}]"
    }
  }
  foreach {west east} [expr {$floorplan eq "column" ? {0 1 2 3} : {0 1 1 2 2 3}}] {
    set gap [um [expr {[[$partition($east) getBBox] xMin] - [[$partition($west) getBBox] xMax]}]]
    figure "channel P$west-P$east (um)" [format %.2f $gap] "0 to 30"
    if {$gap < 0 || $gap > 30.0} {
      fail "channel between partitions $west and $east is $gap um"
    }
  }
  # The column between P1 and P2 holds both banks side by side, turned, with the strip for their registers between
  # them: at least two bank heights wide.
  if {$floorplan eq "column"} {
    set column_left [[$partition(1) getBBox] xMax]
    set column_right [[$partition(2) getBBox] xMin]
    set column [um [expr {$column_right - $column_left}]]
    set bank_heights 0.0
    foreach inst $banks {
      set bank_heights [expr {$bank_heights + [um [[$inst getMaster] getHeight]]}]
    }
    figure "column P1-P2 (um)" [format %.2f $column] "both banks side by side, at least [format %.2f $bank_heights]"
    if {$column < $bank_heights} {
      fail "the column between partitions 1 and 2 is $column um, less than the banks' $bank_heights um"
    }
  }
  set strip [um [expr {$row_y - [$core yMin]}]]
  set band [um [expr {[$core yMax] - [[$partition(0) getBBox] yMax]}]]
  set band_bottom [[$partition(0) getBBox] yMax]
  figure "south strip (um)" [format %.2f $strip] "about 10"
  # In the band floorplan the band holds a bank and its pin strip. In the column floorplan it holds the logic alone,
  # sized at 147.42 um (doc/plan.rst, column floorplan), and is held to 140 um.
  set band_least [expr {$floorplan eq "column" ? 140.0 : 220.0}]
  figure "north band (um)" [format %.2f $band] \
    [expr {$floorplan eq "column" ? "the logic above the column, at least 140" : "a bank and its pin strip, at least 220"}]
  if {$strip < 7.5 || $strip > 15.0} {
    fail "south strip is $strip um"
  }
  if {$band < $band_least} {
    fail "north band is $band um"
  }
}

# Band floorplan: correlation banks as drawn (pins south) at the top of the band, the west one R0 and the east one
# mirrored (MY), each over the channel between a pair of partitions and clear of every partition's north pin window.
# Column floorplan: the west bank turned R90 (pins east) and the east one MXR90 (pins west), so that their pin edges
# face each other, both inside the column and below the band, at one height.
if {[llength $banks] != 2} {
  fail "[llength $banks] correlation banks, expected 2"
} elseif {$floorplan eq "column"} {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  foreach inst $banks expected {R90 MXR90} {
    figure "bank [$inst getName]" [$inst getOrient] $expected
    if {[$inst getOrient] ne $expected} {
      fail "bank [$inst getName] is [$inst getOrient], not $expected"
    }
    set box [$inst getBBox]
    if {[info exists column_left] && ([$box xMin] < $column_left || [$box xMax] > $column_right)} {
      fail "bank [$inst getName] is not inside the column between partitions 1 and 2"
    }
    if {[info exists band_bottom] && [$box yMax] > $band_bottom} {
      fail "bank [$inst getName] reaches into the north band"
    }
    if {[info exists row_y] && [$box yMin] < $row_y} {
      fail "bank [$inst getName] reaches into the south strip"
    }
  }
  if {[[[lindex $banks 0] getBBox] yMin] != [[[lindex $banks 1] getBBox] yMin]} {
    fail "the banks do not stand at one height"
  }
} else {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
  foreach inst $banks expected {R0 MY} pair {{0 1} {2 3}} {
    figure "bank [$inst getName]" [$inst getOrient] $expected
    if {[$inst getOrient] ne $expected} {
      fail "bank [$inst getName] is [$inst getOrient], not $expected"
    }
    set box [$inst getBBox]
    if {[info exists band_bottom] && [$box yMin] < $band_bottom} {
      fail "bank [$inst getName] reaches below the north band"
    }
    if {[llength $partitions] == 4} {
      lassign $pair west east
      set slot [expr {([[$partition($west) getBBox] xMax] + [[$partition($east) getBBox] xMin]) / 2.0}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      figure "bank [$inst getName] off its slot (um)" [format %.2f [um [expr {$centre - $slot}]]] "within 50"
      if {abs($centre - $slot) > 50.0 * $dbu} {
        fail "bank [$inst getName] is not over the channel between partitions $west and $east"
      }
      foreach index {0 1 2 3} {
        set xs {}
        foreach iterm [$partition($index) getITerms] {
          set pin_box [$iterm getBBox]
          if {[$iterm getNet] ne "NULL" && [$pin_box yMax] >= [[$partition($index) getBBox] yMax] - 1000} {
            lappend xs [$pin_box xMin] [$pin_box xMax]
          }
        }
        if {[llength $xs] && [$box xMax] > [tcl::mathfunc::min {*}$xs] && [$box xMin] < [tcl::mathfunc::max {*}$xs]} {
          fail "bank [$inst getName] lies over the north pin window of partition $index"
        }
      }
    }
  }
  if {[[[lindex $banks 0] getBBox] yMin] != [[[lindex $banks 1] getBBox] yMin]} {
    fail "the banks do not stand at one height"
  }
}

# UTILIZATION
# (top cells + top banks) / (core - partition outlines), without fill and tap cells.
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $bank_area) / ($core_area - $partition_area)}]
figure "utilization outside partitions (%)" [format %.1f $utilization] "at least 53.5 (54 less rounding to rows)"
if {$utilization < 53.5} {
  fail "utilization is [format %.1f $utilization]%"
}
set die_area [expr {$die_width * $die_height}]
figure "die area (um2)" [format %.0f $die_area] "at most 5,824,000"
if {$die_area > 5824000.0} {
  fail "die area is [format %.0f $die_area] um2"
}
if {$unplaced} {
  fail "$unplaced cells are not placed"
}

# PIN SIDES
# The partition whose scan pin a scan port reaches through buffers, following the signal: forward from a scan input,
# back from a scan output
proc scan_partition {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set along [expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$along && $master eq "vtt_partition" && [regexp {([0-3])$} [$inst getName] -> index]} {
        return $index
      }
      if {![string match sg13g2_buf* $master]} {
        continue
      }
      if {$forward && [$iterm isInputSignal]} {
        set next [[$inst findITerm X] getNet]
      } elseif {!$forward && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# North: clk, rst_n, err_*, evt_*, with clk in the middle, and the scan ports of partition N above it. South: coefN_*
# under partition N. West, over the band: the rest.
set pins_off 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    incr pins_off
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[regexp {^(clk|rst_n|err_|evt_)} $name]} {
    set side north
    set on [expr {[$box yMax] == [$die yMax]}]
  } elseif {[regexp {^coef([0-3])_} $name -> index]} {
    set side south
    set on [expr {[$box yMin] == [$die yMin]}]
    if {[info exists partition($index)]} {
      set partition_box [$partition($index) getBBox]
      if {[$box xMin] < [$partition_box xMin] || [$box xMax] > [$partition_box xMax]} {
        set on 0
      }
    }
  } elseif {[regexp {^scan_(in|out)} $name] && [set index [scan_partition $block $name]] ne ""} {
    set side "north above P$index"
    set on [expr {[$box yMax] == [$die yMax]}]
    if {[info exists partition($index)]} {
      set partition_box [$partition($index) getBBox]
      if {[$box xMin] < [$partition_box xMin] || [$box xMax] > [$partition_box xMax]} {
        set on 0
      }
    }
  } else {
    set side west
    set on [expr {[$box xMin] == [$die xMin]}]
    if {[info exists band_bottom] && [$box yMin] < $band_bottom} {
      set on 0
    }
  }
  if {!$on} {
    fail "port $name is not on its $side edge"
    incr pins_off
  }
  if {$name eq "clk"} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
    figure "clk from the middle of north (um)" [format %.2f [um $middle]] "within 1% of the length"
    if {abs($middle) > 0.01 * [$die dx]} {
      fail "clk is [um $middle] um from the middle of the north edge"
    }
  }
}
figure "ports off their edge" $pins_off 0

# LAYERS
# TopMetal2 carries supply only, and no signal pin or wire lies above TopMetal1.
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set signal_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$sbox getBlockVia] getTopLayer]}]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > [$top_metal1 getRoutingLevel]} {
        incr signal_above
        fail "net [$net getName] has special wiring on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode <= 2 || $opcode == 6 || $opcode == 7} {
        if {[[$decoder getLayer] getRoutingLevel] > [$top_metal1 getRoutingLevel]} {
          incr signal_above
          fail "net [$net getName] is routed on [[$decoder getLayer] getName]"
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_metal1 getRoutingLevel]} {
        incr signal_above
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
figure "signal shapes above TopMetal1" $signal_above 0
if {$signal_above} {
  fail "$signal_above signal shapes or pins above TopMetal1"
}

# SUPPLY TAPS
# Six taps a rail on TopMetal2, evenly along the length, each on a strap of its own net.
# The floorplan's taps are in its own part of the top's sign-off configuration.
set sources_file signoff/vtt_top_$floorplan.toml
set channel [open $sources_file]
set config [read $channel]
close $channel
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = \\\[(\[^\\n\]*)\\\]\\n" $config -> points]} {
    fail "$sources_file has no sources for $net_name"
    continue
  }
  set taps [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points]
  set xs {}
  set on_strap 0
  foreach {match layer x y} $taps {
    lappend xs $x
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal2 && $layer eq "TopMetal2" &&
            $px >= [$sbox xMin] && $px <= [$sbox xMax] && $py >= [$sbox yMin] && $py <= [$sbox yMax]} {
          incr on_strap
          break
        }
      }
    }
  }
  set count [llength $xs]
  figure "$net_name taps on TopMetal2 straps" "$on_strap of $count" "6 of 6"
  if {$count != 6 || $on_strap != 6} {
    fail "$net_name has $count taps, $on_strap on its TopMetal2 straps"
    continue
  }
  set xs [lsort -real $xs]
  set pitch [expr {$die_width / 6.0}]
  set worst 0.0
  for {set i 0} {$i < 6} {incr i} {
    set worst [expr {max($worst, abs([lindex $xs $i] - [um [$die xMin]] - ($i + 0.5) * $pitch))}]
  }
  figure "$net_name taps from even spacing (um)" [format %.2f $worst] "within 2% of the length"
  if {$worst > 0.02 * $die_width} {
    fail "$net_name taps are up to $worst um from even spacing"
  }
}

# SCAN CHAINS
# Chains 16 to 18 on clk, 19 on pclk and 20 on tck, each of one domain and at most 1,000 flops, the tdo flop last in
# chain 20 and no TAP state or instruction flop in any chain. Chains 0 to 15 reach their partition's scan pins.
proc net_of {block name} {
  set bterm [$block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {A CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

foreach chain {16 17 18 19 20} domain {clk clk clk pclk tck} {
  set net [net_of $block "scan_in\[$chain\]"]
  set length 0
  set last ""
  set ended 0
  set wrong 0
  while {$net ne "NULL" && $length <= 1100} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    if {[clock_port [$next findITerm CLK]] ne $domain} {
      incr wrong
    }
    if {[regexp {^u_tap\.(state_code|instruction_shift|instruction_code)} [$next getName]]} {
      fail "chain $chain holds the TAP register [$next getName]"
    }
    set net [[$next findITerm Q] getNet]
  }
  figure "chain $chain on $domain (flops)" $length "1 to 1000, one domain"
  if {!$ended || $length == 0 || $length > 1000} {
    fail "chain $chain: $length flops, [expr {$ended ? "ends" : "does not end"}] on scan_out\[$chain\]"
  }
  if {$wrong} {
    fail "chain $chain has $wrong flops outside $domain"
  }
  if {$chain == 20 && ($last eq "" || ![string match u_tap.tdo* [$last getName]])} {
    fail "chain 20 does not end on the tdo flop"
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set reached 0
  set net [net_of $block "scan_in\[$chain\]"]
  if {$net ne "NULL"} {
    foreach load [loads_through_buffers $net] {
      if {[string match *dbITerm $load] && [[$load getInst] getName] eq "u_partition[expr {$chain / 4}]" &&
          [[$load getMTerm] getName] eq "scan_in\[[expr {$chain % 4}]\]"} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    fail "scan_in\[$chain\] does not reach u_partition[expr {$chain / 4}]/scan_in\[[expr {$chain % 4}]\]"
  }
}

# RESULT
foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  error "check_top_floorplan: [llength $failures] targets missed"
}
puts "check: the placed top meets its floorplan and scan targets"

read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(VTT_PROOF_DIR)
file mkdir $report_dir
set failures {}

proc box_um {box} {
  lassign $box x0 y0 x1 y1
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
}

# BANKS: GRID
# Every Metal4 supply pin of a bank must be crossed by a Metal5 strap of its net with a Via4 array at the crossing,
# and one such strap must reach a TopMetal1 strap through a TopVia1 array.
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "vtt_partition"} {
    continue
  }
  set strapped 0
  set joined 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lappend vias [[$via getBottomLayer] getName] $box
        } elseif {[$sbox getTechLayer] eq $metal5} {
          lappend straps $box
        }
      }
    }
    foreach {layer box} [join [$iterm getGeometries]] {
      if {$layer ne $metal4} {
        continue
      }
      incr pins
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set crossing [lmap strap $straps {expr {[overlaps $pin $strap] ? [list $strap] : [continue]}}]
      if {![llength $crossing]} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] pin [box_um $pin] has no Metal5 strap"
        continue
      }
      set lower 0
      set upper 0
      foreach strap $crossing {
        set strap [lindex $strap 0]
        foreach {bottom via_box} $vias {
          if {$bottom eq "Metal4" && [overlaps $via_box $pin] && [overlaps $via_box $strap]} {
            incr lower
          } elseif {$bottom eq "Metal5" && [overlaps $via_box $strap]} {
            incr upper
          }
        }
      }
      if {$lower} {
        incr strapped
      } else {
        lappend failures "[$inst getName] pin [box_um $pin] has no Via4 array"
      }
      if {$upper} {
        incr joined
      } else {
        lappend failures "[$inst getName] pin [box_um $pin] reaches no TopMetal1 strap"
      }
    }
  }
  puts [format "proof: bank %s %s, %d supply pins, %d strapped on Metal5, %d joined to TopMetal1" \
    [$inst getName] [$inst getOrient] $pins $strapped $joined]
}

# TURNED BANKS: PIN ACCESS
# The router's pin access must find an access point on every signal pin of both banks, which now face east and west
# on Metal2. The cells are not placed yet, so this session drops them and keeps the macros alone.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    odb::dbInst_destroy $inst
  }
}
set_routing_layers -signal Metal2-TopMetal1
utl::teeStringBegin
pin_access
set log [utl::teeStringEnd]
foreach key {macroGenAp macroValidPlanarAp macroValidViaAp macroNoAp} {
  if {![regexp "#$key += (\\d+)" $log -> count($key)]} {
    lappend failures "pin access printed no $key count"
    set count($key) -1
  }
}
if {$count(macroNoAp) != 0} {
  lappend failures "$count(macroNoAp) macro pins without an access point"
}
puts [format "proof: macro pins, %d access points generated, %d planar and %d via access valid, %d pins without access" \
  $count(macroGenAp) $count(macroValidPlanarAp) $count(macroValidViaAp) $count(macroNoAp)]

# CLOCK SPINE
# The spine's wiring is extracted: one RC tree must join the root's output to every load, and no supply shape may
# touch it. The floorplan holds it as special wiring, which extraction skips, so it is laid as regular wiring first,
# as after detailed routing.
source $::env(TOP_DIR)/spine_wire.tcl
vtt_spine_release
set spine [$block findNet clk_spine]
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $report_dir clk_spine.spef]
write_spef -nets clk_spine $spef
set channel [open $spef]
set text [read $channel]
close $channel

proc spef_root {name} {
  upvar #0 spef_parent parent
  while {$parent($name) ne $name} {
    set name $parent($name)
  }
  return $name
}
array set ::spef_parent {}
set section none
set pins {}
foreach line [split $text "\n"] {
  if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    continue
  }
  if {$section eq "CONN" && [regexp {^\*[IP] (\S+)} $line -> pin]} {
    lappend pins $pin
    set ::spef_parent($pin) $pin
  } elseif {$section eq "RES" && [regexp {^\d+ (\S+) (\S+) } $line -> from to]} {
    foreach node [list $from $to] {
      if {![info exists ::spef_parent($node)]} {
        set ::spef_parent($node) $node
      }
    }
    set ::spef_parent([spef_root $from]) [spef_root $to]
  }
}
set trees [lsort -unique [lmap pin $pins {spef_root $pin}]]
set total [llength $pins]
set connected [expr {[llength $trees] == 1 ? $total : 0}]
if {$total != [llength [$spine getITerms]] || [llength $trees] != 1} {
  lappend failures "clk_spine: $total pins in [llength $trees] extracted trees"
}
puts [format "proof: clk_spine %s, %d of %d pins on one extracted tree, special %d, rule %s" \
  [expr {[$spine getWire] ne "NULL" ? "routed" : "unrouted"}] $connected $total [$spine isSpecial] \
  [[$spine getNonDefaultRule] getName]]

set xs {}
set ys {}
foreach iterm [$spine getITerms] {
  set box [$iterm getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
# The router's checker leaves pre-routed shapes of two nets alone, so the spine's TopMetal1 segments are read back
# from its wire and held apart from every supply shape on TopMetal1 by the layer's spacing (1.64 um).
set top_metal1 [$tech findLayer TopMetal1]
set spine_width [[[$spine getNonDefaultRule] getLayerRule $top_metal1] getWidth]
set spacing [expr {round(1.64 * $dbu)}]
set decoder [odb::new_dbWireDecoder]
$decoder begin [$spine getWire]
set segments {}
set layer ""
set previous ""
while {1} {
  set opcode [$decoder next]
  if {$opcode == 12} {
    break
  }
  if {$opcode <= 2} {
    set layer [[$decoder getLayer] getName]
    set previous ""
  }
  if {$opcode == 6 || $opcode == 7} {
    set layer [[$decoder getLayer] getName]
    set previous ""
  }
  if {$opcode == 4} {
    set point [$decoder getPoint]
    if {$layer eq "TopMetal1" && $previous ne ""} {
      lassign $previous x0 y0
      lassign $point x1 y1
      set half [expr {$spine_width / 2}]
      lappend segments [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
    }
    set previous $point
  }
}
odb::delete_dbWireDecoder $decoder

set clashes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal1} {
        continue
      }
      foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        if {[$sbox xMin] < $x1 + $spacing && [$sbox xMax] > $x0 - $spacing &&
            [$sbox yMin] < $y1 + $spacing && [$sbox yMax] > $y0 - $spacing} {
          incr clashes
          lappend failures "clk_spine: $net_name TopMetal1 [box_um [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]] within spacing of the spine"
        }
      }
    }
  }
}
puts [format "proof: clk_spine, %d TopMetal1 segments of %.2f um, %d supply shapes within spacing" \
  [llength $segments] [expr {$spine_width / double($dbu)}] $clashes]

# RESULT
foreach failure $failures {
  puts "proof: FAIL $failure"
}
if {[llength $failures]} {
  error "floorplan proof failed ([llength $failures] items)"
}
puts "proof: floorplan proofs hold"

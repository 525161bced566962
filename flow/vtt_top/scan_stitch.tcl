source $::env(FLOW_LIB)/scan.tcl

# SCAN CHAINS
# Chains 0 to 15 pass through the partitions. The top's own flops form chains 16 to 18 on clk, 19 on pclk and 20 on
# tck, each of one clock domain and at most SCAN_MAX_LENGTH flops, stitched from the globally placed flops. The
# falling-edge tdo flop ends chain 20, and no chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_LENGTH)

# Each flop's domain is the clock port that its clock pin traces back to, through buffers, inverters and clock gates.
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
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} pclk {} tck {}]
set last_flop ""
foreach inst [vtt_scan_flops $block] {
  set enable [[$inst findITerm SCE] getNet]
  if {$enable ne "NULL" && [$enable getName] eq "tap_scan_off"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', not from clk, pclk or tck"
  }
  if {[string match u_tap.tdo* [$inst getName]]} {
    set last_flop $inst
    continue
  }
  dict lappend domains $port $inst
}
if {$last_flop eq ""} {
  error "scan: no tdo flop found for the end of chain 20"
}

# The top's rows form a U around the partitions: the west column, the north channel and the central region. Flops are
# ordered along it, so that no chain link crosses a partition: up the west column, east along the channel to the
# central region, down and up its 40 um columns, then on east along the channel. Links crossing the partitions at
# mid-height overflowed global routing on the first try.
proc tour_key {inst regions} {
  lassign $regions west_edge central_left central_right channel_bottom band
  lassign [$inst getLocation] x y
  if {$x >= $central_left && $x < $central_right} {
    set column [expr {($x - $central_left) / $band}]
    return [list 2 $column [expr {$column % 2 ? $y : -$y}]]
  }
  if {$y >= $channel_bottom} {
    return [list [expr {$x < $central_left ? 1 : 3}] $x $y]
  }
  if {$x < $west_edge} {
    return [list 0 $y $x]
  }
  return [list 4 $x $y]
}

proc order_flops {flops regions} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [concat $inst [tour_key $inst $regions]]
  }
  set sorted [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]
  return [lmap entry $sorted {lindex $entry 0}]
}

proc stitch {block chain flops enable_net} {
  set previous [vtt_port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    vtt_connect [$inst findITerm SCE] $enable_net
    vtt_connect [$inst findITerm SCD] $previous
    set previous [vtt_output_net $block $inst Q]
  }
  set out_name "scan_out\[$chain\]"
  vtt_free_output_port $block $out_name
  [$block findBTerm $out_name] connect $previous
}

set enable_net [vtt_port_net $block scan_en]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vtt_partition"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set partition_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partition_boxes]
set regions [list [[lindex $partition_boxes 0] xMin] [[lindex $partition_boxes 1] xMax] \
  [[lindex $partition_boxes 2] xMin] [[lindex $partition_boxes 0] yMax] [expr {40 * $dbu}]]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set plan [list clk {16 17 18} pclk {19} tck {20}]
foreach {domain chains} $plan {
  set flops [order_flops [dict get $domains $domain] $regions]
  if {$domain eq "tck"} {
    lappend flops $last_flop
  }
  set count [llength $flops]
  set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
  if {$per_chain > $max_length} {
    error "scan: $count $domain flops need chains of $per_chain, over the limit of $max_length"
  }
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set part [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set ordered $part
    if {[string match *sync.first_stage* [[lindex $ordered end] getName]]} {
      set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
    }
    stitch $block $chain $ordered $enable_net
    foreach inst $ordered {
      puts $report "$chain $domain [$inst getName]"
    }
    puts "scan: chain $chain on $domain has [llength $ordered] flops, last [[lindex $ordered end] getName]"
  }
}
close $report

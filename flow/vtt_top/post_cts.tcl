# PARTITION CLOCK PINS
set block [ord::get_db_block]
set spine [$block findNet clk_spine]
$spine setDoNotTouch 0
foreach name $::vtt_spine_loads {
  [[$block findInst $name] findITerm clk] connect $spine
}
foreach inst [$block getInsts] {
  if {[regexp {^clk_top_tap[0-9]+$} [$inst getName]]} {
    [$inst findITerm A] connect $spine
    $inst setDoNotTouch 1
    delete_clock [get_clocks [$inst getName]]
  }
}
$spine setDoNotTouch 1
puts "clock tree: partition clk pins and taps back on the spine"

# CLOCK FANOUT
# Liberty's fanout limit of 8 binds clock nets too, and the tree builder left the tck root buffer driving 16 loads
# (run top-signoff-1). A tree buffer's loads beyond the limit are split by position into groups of at most 8, each
# behind a new buffer of the driver's own master at the group's centre; the new buffers are legalized with the
# timing repair below. Every load of such a net then sits one buffer deeper, so the net's branches stay balanced.
proc vtt_split_clock_fanout {limit} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || [llength $loads] <= $limit} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set keyed [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    set groups [expr {int(ceil(double([llength $keyed]) / $limit))}]
    set size [expr {int(ceil(double([llength $keyed]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set pins [lmap entry $members {
        set iterm [lindex $entry 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set x [expr {$sum_x / double([llength $members]) / $dbu}]
      set y [expr {$sum_y / double([llength $members]) / $dbu}]
      set name "[$net getName]_split$group"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_buf -net_name $name
    }
    puts "clock tree: [$net getName] had [llength $loads] loads, now $groups buffers of $master"
    incr split
  }
  return $split
}
vtt_split_clock_fanout 8

source $::env(FLOW_LIB)/post_cts.tcl

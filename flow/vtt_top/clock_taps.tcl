# CLOCK TAPS

proc vtt_liberty_value {file timing_type} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "timing_type : $timing_type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "clock tree: no $timing_type in $file"
  }
  return $value
}

proc vtt_arrival {pin} {
  return [tcl::mathfunc::max {*}[get_property $pin arrival_max_rise]]
}

# Mean arrival at the flops whose clock comes from each tap, found by walking up the tree from each flop's clock net
proc vtt_tap_of_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^clk_top_tap[0-9]+$} [$driver getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    # A clock gate's clock input leads up the tree, but its enable and test enable do not.
    set input ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set input [$iterm getNet]
        break
      }
      set input [$iterm getNet]
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

proc vtt_tap_register_means {} {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    # The timer's names drop the escapes that the database keeps on bracketed names, so the instance is mapped.
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set tap [vtt_tap_of_net [$iterm getNet]]
    if {$tap eq ""} {
      continue
    }
    dict lappend sums $tap [vtt_arrival $pin]
  }
  set means [dict create]
  dict for {tap values} $sums {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    dict set means $tap [expr {$total / [llength $values]}]
  }
  return $means
}

# The delay cells between a tap and its tree, by name (clock.tcl inserts them as clock_delay_TAP).
proc vtt_tap_delay_cells {block tap} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match clock_delay_${tap}* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# A delay cell is removed by joining its loads to the net before it.
proc vtt_remove_delay_cell {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

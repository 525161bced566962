# PIN ANTENNA FIGURES
# write_abstract_lef gives a block's pins no antenna figures, so a parent's antenna check cannot see the gates that
# a pin charges. Each signal pin of the abstract gets the gate area and the diffusion area of every cell pin on its
# net inside the block, summed from the cells' own LEFs (ANTENNAGATEAREA, ANTENNADIFFAREA). A pin whose net reaches
# no gate and no diffusion is an error, since the parent's check would then pass on nothing.

# Gate and diffusion area (um2) of each macro pin in LEF files, keyed by macro and pin.
proc vtt_lef_pin_antenna {files} {
  set areas [dict create]
  foreach path $files {
    set channel [open $path]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      set words [regexp -all -inline {[^\s;]+} $line]
      set keyword [lindex $words 0]
      if {$keyword eq "MACRO"} {
        set macro [lindex $words 1]
        set pin ""
      } elseif {$keyword eq "PIN" && $macro ne ""} {
        set pin [lindex $words 1]
      } elseif {$keyword eq "END" && $pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      } elseif {$pin ne "" && $keyword in {ANTENNAGATEAREA ANTENNADIFFAREA}} {
        set kind [expr {$keyword eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
        set key [list $macro $pin $kind]
        set previous [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
        # A pin may carry one figure a layer, and the largest stands for the pin.
        dict set areas $key [expr {max($previous, [lindex $words 1])}]
      }
    }
    close $channel
  }
  return $areas
}

proc vtt_annotate_lef_antenna {lef_path cell_lefs} {
  set areas [vtt_lef_pin_antenna $cell_lefs]
  set block [ord::get_db_block]
  set figures [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      if {[dict exists $areas [list {*}$key gate]]} {
        set gate [expr {$gate + [dict get $areas [list {*}$key gate]]}]
      }
      if {[dict exists $areas [list {*}$key diff]]} {
        set diff [expr {$diff + [dict get $areas [list {*}$key diff]]}]
      }
    }
    if {$gate == 0.0 && $diff == 0.0} {
      error "views: pin [$bterm getName] reaches no gate and no diffusion inside the block"
    }
    dict set figures [$bterm getName] [list $gate $diff]
  }

  set channel [open $lef_path]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set pin ""
  set annotated 0
  foreach line $lines {
    lappend out $line
    set words [regexp -all -inline {[^\s;]+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {[lindex $words 0] eq "USE" && $pin ne "" && [dict exists $figures $pin]} {
      lassign [dict get $figures $pin] gate diff
      if {$diff > 0.0} {
        lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
      if {$gate > 0.0} {
        lappend out "    ANTENNAMODEL OXIDE1 ;"
        lappend out [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      incr annotated
      set pin ""
    }
  }
  if {$annotated != [dict size $figures]} {
    error "views: $annotated of [dict size $figures] signal pins annotated in $lef_path"
  }
  set channel [open $lef_path w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "views: antenna figures on $annotated pins of $lef_path"
}

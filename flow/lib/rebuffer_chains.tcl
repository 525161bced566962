# REBUFFER CHAINS
# repair_timing can string single-fanout rebuffer cells in series on the side branch of a critical net and then miss
# setup on that branch (run 7 had 23 in series, 2.7 ns, ahead of one lane register). Chains of REBUFFER_CHAIN_LENGTH
# or more cells are removed and timing is repaired again.

# Each rebuffer cell with one input, one output and exactly one load, mapped to the instance of that load.
proc vtt_single_fanout_rebuffers {block} {
  set links {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      continue
    }
    set net [[lindex $outputs 0] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [$net getBTermCount] == 0} {
      dict set links [$inst getName] [[[lindex $loads 0] getInst] getName]
    }
  }
  return $links
}

# Chains of single-fanout rebuffer cells in series, first cell first.
proc vtt_rebuffer_chains {min_length} {
  set links [vtt_single_fanout_rebuffers [ord::get_db_block]]
  set fed {}
  dict for {name load} $links {
    if {[dict exists $links $load]} {
      dict set fed $load 1
    }
  }
  set chains {}
  dict for {name load} $links {
    if {[dict exists $fed $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $links $load]} {
      lappend chain $load
      set load [dict get $links $load]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

# remove_buffers with no instance strips every buffer in the design, clock tree included, so it is only called with
# a non-empty list of names that all exist.
proc vtt_remove_rebuffer_chains {min_length stage} {
  set chains [vtt_rebuffer_chains $min_length]
  set names [concat {*}$chains]
  set longest [tcl::mathfunc::max 0 {*}[lmap chain $chains {llength $chain}]]
  puts [format "rebuffer chains: %s, %d chains of %d or more cells, %d cells, longest %d" $stage [llength $chains] \
    $min_length [llength $names] $longest]
  if {[llength $names] == 0} {
    return 0
  }
  if {[llength [get_cells $names]] != [llength $names]} {
    error "rebuffer chains: [llength $names] names matched [llength [get_cells $names]] cells"
  }
  remove_buffers {*}$names
  return [llength $names]
}

# Chains are removed and timing repaired again, until a repair leaves no chain or for three rounds. Returns the
# number of cells removed.
proc vtt_repair_without_chains {min_length stage} {
  set removed 0
  for {set round 1} {$round <= 3} {incr round} {
    set count [vtt_remove_rebuffer_chains $min_length "$stage round $round"]
    if {$count == 0} {
      break
    }
    incr removed $count
    repair_timing_helper
  }
  if {$round > 3} {
    set left [vtt_rebuffer_chains $min_length]
    puts [format "rebuffer chains: %s, %d chains and %d cells left after three rounds" $stage [llength $left] \
      [llength [concat {*}$left]]]
  }
  return $removed
}

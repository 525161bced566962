set failures {}

proc fail_now {message} {
  puts "clock_balance: FAIL, $message"
  exit 1
}

proc finish {design corner failures} {
  if {[llength $failures]} {
    puts "clock_balance: FAIL, [join $failures {; }]"
    exit 1
  }
  puts "clock_balance: PASS, $design at $corner"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
  return $::env($name)
}

proc limit {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    fail_now "$name is not a number of ns"
  }
  return $value
}

proc require {path} {
  if {![file exists $path]} {
    fail_now "no file $path"
  }
  return $path
}

# An instance name taken as it is, brackets and all
proc literal {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# DATABASE AND LIBRARIES
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corner [setting VTT_CORNER]
if {$corner ni {slow typ fast}} {
  fail_now "corner '$corner' is none of slow, typ and fast"
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db [require [setting VTT_ODB]]
set block [ord::get_db_block]
set design [$block getName]
puts "clock_balance: $design at the $corner corner from $::env(VTT_ODB)"

read_liberty [require $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
set masters {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "vtt_partition"} {
    lappend partitions [$inst getName]
  }
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
  }
}
set partition_lib ""
foreach master $masters {
  if {$master eq "vtt_partition"} {
    set partition_lib [require [setting VTT_PARTITION_VIEWS]/vtt_partition_$corner.lib]
    read_liberty $partition_lib
  } else {
    read_liberty [require $kit/sg13g2_sram/lib/${master}_$sram_corner.lib]
  }
}

# PARASITICS
if {[info exists ::env(VTT_SPEF)] && $::env(VTT_SPEF) ne ""} {
  read_spef [require $::env(VTT_SPEF)]
  puts "clock_balance: parasitics from $::env(VTT_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock_balance: parasitics estimated from placement (no SPEF given), so every figure is an estimate"
}

# CONSTRAINTS
# The SDC is read as for the hand-off views, without an input driving cell, so that a partition's arrivals count from
# a sharp edge at its clk pin, as its view's insertion delay does.
set ::env(VTT_VIEWS) 1
set ::clock_tree_built 1
read_sdc [require [setting VTT_SDC]]
set_propagated_clock [all_clocks]

# A driver that drives nothing (the tree builder's dummy loads) has no wire to annotate. Any other unannotated
# driver means that the SPEF is not of this database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated} $annotation]} {
  fail_now "the annotation report was not read"
}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail_now "[llength $missing] drivers without parasitics, such as [lindex $missing 0]"
}

# ARRIVALS
# Each clock pin's arrival of the rising edge of clk, midway between early and late, as the views and sign-off count
# it.
proc arrival {pin} {
  set early [tcl::mathfunc::min {*}[get_property $pin arrival_min_rise]]
  set late [tcl::mathfunc::max {*}[get_property $pin arrival_max_rise]]
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc show {label values} {
  lassign [summary $values] min mean max
  puts [format "clock_balance: %-15s %5d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f ns" $label [llength $values] \
    $min $mean $max [expr {$max - $min}]]
}

set registers {}
set banks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master getName] eq "vtt_partition"} {
    continue
  } elseif {[$master isBlock]} {
    dict set banks $name [arrival $pin]
  } else {
    dict set registers $name [arrival $pin]
  }
}
if {[dict size $registers] == 0} {
  fail_now "no register on the rising edge of clk"
}

# PORT REGISTERS
# The registers on the paths between the levels: behind the partition's north inputs and in front of its north
# outputs. At the top these are the registers that drive and receive the partitions' north pins.
set north {corr_* host_* bist_*}
if {[llength $partitions]} {
  set patterns {}
  foreach pattern $north {
    lappend patterns u_partition*/$pattern
  }
  set north_pins [get_pins -quiet $patterns]
} else {
  set north_pins [get_ports -quiet $north]
}
set north_inputs {}
set north_outputs {}
foreach pin $north_pins {
  if {[get_property $pin direction] eq "input"} {
    lappend north_inputs $pin
  } else {
    lappend north_outputs $pin
  }
}
if {[llength $north_inputs] == 0 || [llength $north_outputs] == 0} {
  fail_now "no north inputs or outputs ($north)"
}

# The partition's registers are reached from its inputs, the top's from the partitions' outputs.
if {[llength $partitions]} {
  set from $north_outputs
  set to $north_inputs
} else {
  set from $north_inputs
  set to $north_outputs
}
set ends {}
foreach path [find_timing_paths -from $from -group_path_count 1000000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $to -group_path_count 1000000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path startpoint]]
}
set port_registers {}
foreach end $ends {
  set name [file dirname $end]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
if {[dict size $port_registers] == 0} {
  fail_now "no register on the paths of the north pins"
}

# LEVEL
show "registers" [dict values $registers]
show "port registers" [dict values $port_registers]
if {[dict size $banks]} {
  show "banks" [dict values $banks]
}

# BANKS
# A bank's clock must arrive no later than the clock of every register that its read data loads. Repair puts buffers
# on the read data, and the search goes through them.
proc readers {pin} {
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return $found
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$load instance]
    set name [get_full_name $inst]
    if {[dict exists $::registers $name]} {
      lappend found $name
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $inst ref_name]]} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend found {*}[readers $output]
      }
    }
  }
  return $found
}

set bank_limit [limit VTT_BANK_SKEW_LIMIT]
dict for {bank clock} $banks {
  set read_clocks {}
  foreach data [get_pins [literal $bank]/A_DOUT*] {
    foreach name [readers $data] {
      lappend read_clocks [dict get $registers $name]
    }
  }
  if {[llength $read_clocks] == 0} {
    lappend failures "bank $bank has no read register on its data pins"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$read_clocks]
  set lead [expr {$clock - $earliest}]
  puts [format "clock_balance: bank %s clock %.3f ns, its %d read registers from %.3f ns, %.3f ns %s them (limit %.3f after)" \
    $bank $clock [llength $read_clocks] $earliest [expr {abs($lead)}] [expr {$lead > 0 ? "after" : "before"}] $bank_limit]
  if {$lead > $bank_limit} {
    lappend failures [format "bank %s clocked %.3f ns after its earliest read register, over %.3f ns" $bank $lead $bank_limit]
  }
}

# PARTITION
# A partition's run hands its arrivals from the clk pin to the top's run at the same corner.
if {[llength $partitions] == 0} {
  set arrivals [setting VTT_ARRIVALS]
  set channel [open $arrivals w]
  puts $channel "corner $corner"
  puts $channel "registers [summary [dict values $registers]]"
  puts $channel "ports [summary [dict values $port_registers]]"
  close $channel
  puts "clock_balance: arrivals from the clk pin written to $arrivals"
  finish $design $corner $failures
}

# PARTITIONS AT THE TOP
# A partition's latest register is taken at its clk pin's arrival plus the view's insertion delay
# (max_clock_tree_path). Its other registers sit below that by the spread that the partition's own run measured.
proc liberty_value {file timing_type} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    fail_now "$file does not give time in ns"
  }
  if {![regexp "timing_type : $timing_type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    fail_now "no $timing_type in $file"
  }
  return $value
}

set insertion [liberty_value $partition_lib max_clock_tree_path]
set arrivals [require [setting VTT_PARTITION_ARRIVALS]]
set measured {}
set channel [open $arrivals]
foreach line [split [read $channel] \n] {
  if {[llength $line]} {
    dict set measured [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel
foreach {key count} {corner 1 registers 3 ports 3} {
  if {![dict exists $measured $key] || [llength [dict get $measured $key]] != $count} {
    fail_now "no $key in $arrivals"
  }
}
if {[dict get $measured corner] ne $corner} {
  fail_now "$arrivals holds the [dict get $measured corner] corner, not $corner"
}
lassign [dict get $measured registers] register_min register_mean register_max
lassign [dict get $measured ports] port_min - port_max
puts [format "clock_balance: view insertion delay %.3f ns, the partition's run %.3f ns (view less run %+.3f ns)" \
  $insertion $register_max [expr {$insertion - $register_max}]]

set partition_means {}
set partition_ports {}
foreach partition [lsort $partitions] {
  set pin [get_pins $partition/clk]
  set at_pin [arrival $pin]
  set latest [expr {$at_pin + $insertion}]
  set earliest [expr {$latest - ($register_max - $register_min)}]
  set mean [expr {$latest - ($register_max - $register_mean)}]
  set first_port [expr {$latest - ($register_max - $port_min)}]
  set last_port [expr {$latest - ($register_max - $port_max)}]
  lappend partition_means $mean
  dict set partition_ports $partition [list $first_port $last_port]
  set slew [tcl::mathfunc::max {*}[get_property $pin slew_max_rise]]
  puts [format "clock_balance: %s clk pin %.3f ns (slew %.3f ns), registers about %.3f / %.3f / %.3f ns, port registers %.3f to %.3f ns" \
    $partition $at_pin $slew $earliest $mean $latest $first_port $last_port]
}
puts "clock_balance: partition registers are estimated as the clk pin's arrival plus the view's insertion delay, which\
  counts from a sharp edge at the pin, less the spread in $arrivals"

# BETWEEN THE LEVELS
# Skews are signed. A pair is a top port register and a partition port register, taken whether or not a path joins
# them.
set mean_limit [limit VTT_MEAN_SKEW_LIMIT]
set top_later_limit [limit VTT_TOP_LATER_LIMIT]
set partition_later_limit [limit VTT_PARTITION_LATER_LIMIT]

lassign [summary [dict values $registers]] - top_mean -
lassign [summary $partition_means] - partitions_mean -
set mean_skew [expr {$top_mean - $partitions_mean}]
puts [format "clock_balance: mean skew, top registers less partition registers %+.3f ns (limit %.3f either way)" \
  $mean_skew $mean_limit]
if {abs($mean_skew) > $mean_limit} {
  lappend failures [format "mean skew %+.3f ns (top less partitions) beyond %.3f ns" $mean_skew $mean_limit]
}

set ranked [lsort -real -stride 2 -index 1 $port_registers]
lassign [lrange $ranked 0 1] first_top first_top_at
lassign [lrange $ranked end-1 end] last_top last_top_at
set top_later -1e9
set partition_later -1e9
dict for {partition window} $partition_ports {
  lassign $window first_port last_port
  if {$last_top_at - $first_port > $top_later} {
    set top_later [expr {$last_top_at - $first_port}]
    set top_later_pair "$last_top against $partition"
  }
  if {$last_port - $first_top_at > $partition_later} {
    set partition_later [expr {$last_port - $first_top_at}]
    set partition_later_pair "$partition against $first_top"
  }
}
puts [format "clock_balance: worst pair, top register less partition register %+.3f ns (%s, limit %.3f)" \
  $top_later $top_later_pair $top_later_limit]
puts [format "clock_balance: worst pair, partition register less top register %+.3f ns (%s, limit %.3f)" \
  $partition_later $partition_later_pair $partition_later_limit]
if {$top_later > $top_later_limit} {
  lappend failures [format "top register %.3f ns after a partition register, over %.3f ns (%s)" $top_later \
    $top_later_limit $top_later_pair]
}
if {$partition_later > $partition_later_limit} {
  lappend failures [format "partition register %.3f ns after a top register, over %.3f ns (%s)" $partition_later \
    $partition_later_limit $partition_later_pair]
}

finish $design $corner $failures

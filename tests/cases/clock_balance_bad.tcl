read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Three delay cells in front of u_partition2's clk pin, about 2.5 ns at the slow corner. The cells are placed on the
# pin, since only timing reads this database.
set pin [$block findITerm u_partition2/clk]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
  error "clock_balance_bad: u_partition2 has no clk net"
}
lassign [$pin getAvgXY] - x y
set net [$pin getNet]
# The spine is marked do-not-touch in the flow.
$net setDoNotTouch false
$pin disconnect
for {set stage 0} {$stage < 3} {incr stage} {
  set cell [odb::dbInst_create $block $master clock_balance_bad_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_balance_bad_$stage]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
}
$pin connect $net
write_db $::env(VTT_BAD_ODB)
puts "clock_balance_bad: u_partition2/clk behind three sg13g2_dlygate4sd3_1 in $::env(VTT_BAD_ODB)"

# PARASITICS
# A copy of sign-off's SPEF in which the spine ends at the first delay cell instead of u_partition2's clk pin, and each
# new net is a short wire.
set channel [open $::env(VTT_SPEF)]
set text [read $channel]
close $channel
if {![regexp -line {^\*(\d+) u_partition2$} $text -> index]} {
  error "clock_balance_bad: u_partition2 is not in the SPEF's name map"
}
set moved [regsub -all "\\*$index:clk(?=\\s)" $text clock_balance_bad_0:A text]
if {$moved == 0} {
  error "clock_balance_bad: the SPEF has no u_partition2:clk"
}

set pins {clock_balance_bad_0:X clock_balance_bad_1:A clock_balance_bad_1:X clock_balance_bad_2:A clock_balance_bad_2:X
  u_partition2:clk}
set stage 0
foreach {driver load} $pins {
  append text "\n*D_NET clock_balance_bad_$stage 0.002\n"
  append text "*CONN\n*I $driver O\n*I $load I\n"
  append text "*CAP\n1 $driver 0.001\n2 $load 0.001\n"
  append text "*RES\n1 $driver $load 1.0\n*END\n"
  incr stage
}
set channel [open $::env(VTT_BAD_SPEF) w]
puts -nonewline $channel $text
close $channel
puts "clock_balance_bad: $moved references to u_partition2:clk moved to the first delay cell in $::env(VTT_BAD_SPEF)"

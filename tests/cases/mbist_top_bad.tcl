read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set first [$block findInst u_partition1]
set second [$block findInst u_partition2]
if {$first eq "NULL" || $second eq "NULL"} {
  error "mbist_top_bad: no u_partition1 or u_partition2"
}

# The fail lines of partitions 1 and 2 swapped at their pins, so a fail in one is reported for the other
set first_pin [$first findITerm bist_fail]
set second_pin [$second findITerm bist_fail]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "mbist_top_bad: bist_fail of u_partition1 on [$second_net getName], of u_partition2 on [$first_net getName]"
write_verilog $::env(VTT_NETLIST)

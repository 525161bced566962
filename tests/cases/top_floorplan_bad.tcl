# Partition 1 moved 20 um east and 30 um north, and the west bank flipped with its pins to the north: the floorplan
# check must fail.
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set partition [$block findInst u_partition1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 20000}] [expr {$y + 30000}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "vtt_partition" && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}
write_db $::env(VTT_BAD_ODB)
puts "bad case: u_partition1 moved by (20, 30) um, the west bank flipped"

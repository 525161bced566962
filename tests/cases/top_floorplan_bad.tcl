# Partition 1 moved 20 um east and 30 um north, and the west bank turned with its pins away from where they belong:
# the floorplan check must fail.
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set partition [$block findInst u_partition1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 20000}] [expr {$y + 30000}]
# In the band floorplan the west bank is R0 and becomes MX; in the column floorplan it is R90 (pins east) and becomes
# R270 (pins west, away from its registers).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "vtt_partition" && [$inst getOrient] in {R0 R90}} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R270"}]
    break
  }
}
write_db $::env(VTT_BAD_ODB)
puts "bad case: u_partition1 moved by (20, 30) um, the west bank flipped"

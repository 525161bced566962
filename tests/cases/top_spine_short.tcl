# A VDD strap on TopMetal1 laid across the clock spine and a bank pin strap removed: the floorplan proof must fail.
read_db $::env(VTT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spine [$block findNet clk_spine]
set root [[$block findInst clk_spine_root] getBBox]
set x [expr {[$root xMin] - 40000}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x [expr {[$root yMin] - 20000}] [expr {$x + 4000}] \
  [expr {[$root yMax] + 20000}] STRIPE

set metal5 [$tech findLayer Metal5]
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $metal5 && [$sbox getDY] >= 2000 && [$sbox getDY] < 3000} {
      odb::dbSBox_destroy $sbox
      write_db $::env(VTT_BAD_ODB)
      puts "bad case: VDD strap across the spine at x [expr {$x / 1000.0}] um, one VSS bank strap removed"
      exit
    }
  }
}
error "bad case: no bank strap found"

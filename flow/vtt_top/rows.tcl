# ROWS
# Rows are cut around every macro with the common halo (flow/lib/rows.tcl), which is 10.08 um beside a macro and none
# above or below it, so that the partitions' pin rows stay usable.
source $::env(FLOW_LIB)/rows.tcl

# ROWS ALONG THE BANKS
# A row that ends less than VTT_BANK_ROW_GAP um below or above a correlation bank puts its N-well 0.825 um from the
# bank's own, against the 1.8 um that the kit's NW.b1 asks between wells of different nets. Sign-off's DRC marked the
# whole south edge of both banks (run top-signoff-4). Such a row is cut under the bank and its x halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(VTT_BANK_ROW_GAP) * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set cut_count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set bank [$inst getBBox]
  set keep_x0 [expr {[$bank xMin] - $halo_x}]
  set keep_x1 [expr {[$bank xMax] + $halo_x}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set below [expr {[$bank yMin] - [$box yMax]}]
    set above [expr {[$box yMin] - [$bank yMax]}]
    if {!(($below >= 0 && $below < $gap) || ($above >= 0 && $above < $gap))} {
      continue
    }
    if {[$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    # The west piece ends on a whole site before the keep-out, the east piece starts on one after it.
    set west_sites [expr {($keep_x0 - $x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient $direction $west_sites $site_width
    }
    set east_x [expr {$x0 + (($keep_x1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($x1 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient $direction $east_sites $site_width
    }
    incr cut_count
    puts "rows: $name cut from [expr {double($keep_x0) / $dbu}] to [expr {double($keep_x1) / $dbu}] um beside [$inst getName]"
  }
}
puts "rows: $cut_count rows cut along the correlation banks"

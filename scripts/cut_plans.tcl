# Floorplan models for cut_count.tcl, in die coordinates at 54% (die 4,823.28 x 1,205.82 um). Each
# place is a unit, a partition's north pin window (P0 to P3), its canceller pins (south0 to south3), a bank (B0, B1)
# or a port group (west, north, scan0 to scan3). A cut is given with its Metal3 and Metal5 tracks, nominal and as
# the global router keeps them (Metal3 at 0.9, the kit's SRAM leaving 7 of 17 Metal5 tracks a cell). The strip's
# tracks are Metal2 and Metal4 between the bank pin edges and TopMetal1 over the whole column, nominal and after the
# router's adjustments (Metal2 0.7, Metal4 0.85) with 30% of TopMetal1 taken by the bank grid.
set plans {}

# COLUMN
# Partitions of 1,085.76 x 1,039.5 um, channels of 4.8 um, a column of 462.24 um between P1 and P2 (x 2,180.64 to
# 2,642.88 um) and a band of 147.42 um. Both banks stand turned in the column, 4.8 um from the partitions, with
# 69.78 um between their pin edges. The correlator fills the column above the banks and 225 um of band on each side of it. West to east in
# the band: APB bridge, TAP and synchronizers, registers, MBIST controller, tracker, correlator, scheduler.
proc band_tracks {height} {
  set tracks [expr {int($height / 0.42)}]
  return [list [expr {2 * $tracks}] [expr {int(0.9 * $tracks) + $tracks}]]
}
lassign [band_tracks 147.42] band band_router
set column_west_places {
  west 0 north 2411.8 sync 54 apb 104 tap 154 registers 404 mbist 604
  P0 547.2 south0 547.2 scan0 547.2 P1 1637.8 south1 1637.8 scan1 1637.8
  P2 3185.8 south2 3185.8 scan2 3185.8 P3 4276.3 south3 4276.3 scan3 4276.3
  B0 2411.8 B1 2411.8 march 2411.8 correlator 2411.8 top 2411.8
}
dict set plans column [dict create \
  places [concat $column_west_places tracker 1317 scheduler 3038] \
  spans {tracker 679 1955 correlator 1955 2868 scheduler 2868 3208} \
  cuts [list \
    "west group, east edge" 679 $band $band_router \
    "P0-P1 channel" 1092.5 $band $band_router \
    "tracker to correlator" 1955 $band $band_router \
    "column, west edge" 2180.6 $band $band_router \
    "column, east edge" 2642.9 $band $band_router \
    "correlator to scheduler" 2868 $band $band_router \
    "scheduler, east edge" 3208 $band $band_router \
    "P2-P3 channel" 3731.0 $band $band_router] \
  strip {B0 B1 march} \
  strip_tracks [list [expr {2 * 145 + 202}] [expr {101 + 123 + 141}]]]

# The same column with the tracker east of the correlator and the scheduler west of it.
dict set plans column-east [dict create \
  places [concat $column_west_places tracker 3617 scheduler 874] \
  spans {scheduler 704 1044 correlator 1955 2868 tracker 2868 4366} \
  cuts [list \
    "west group, east edge" 679 $band $band_router \
    "scheduler, east edge" 1044 $band $band_router \
    "P0-P1 channel" 1092.5 $band $band_router \
    "column, west edge" 2180.6 $band $band_router \
    "column, east edge" 2642.9 $band $band_router \
    "correlator to tracker" 2868 $band $band_router \
    "P2-P3 channel" 3731.0 $band $band_router] \
  strip {B0 B1 march} \
  strip_tracks [list [expr {2 * 145 + 202}] [expr {101 + 123 + 141}]]]

# BAND AT 54%
# The released partition (1,183.68 x 952.56 um) with its channels of 26.4 um and a band of 234.36 um. Each bank
# stands at the top of the band over a channel, with 43 um under it. The router's tracks over a bank are given twice:
# as it kept them (7 of 17 on Metal5) and with Metal5 whole (fastroute.tcl, VTT_GRT_FULL_METAL5). The correlator, tracker,
# scheduler and March engine are all in the middle, which is the best case for the bank columns: in the placements
# at 54% part of the tracker went west of bank 0.
set strip_height [expr {234.36 - 191.34}]
lassign [band_tracks $strip_height] strip strip_router
set over_bank [expr {int(191.34 / 0.42)}]
set bank [expr {$strip + $over_bank}]
set bank_router [expr {$strip_router + int($over_bank * 7 / 17)}]
set bank_full [expr {$strip_router + $over_bank}]
lassign [band_tracks 234.36] band54 band54_router
dict set plans band54 [dict create \
  places {
    west 0 north 2411.6 sync 54 apb 104 tap 154 registers 404 mbist 604
    P0 596.2 south0 596.2 scan0 596.2 P1 1806.2 south1 1806.2 scan1 1806.2
    P2 3016.3 south2 3016.3 scan2 3016.3 P3 4226.4 south3 4226.4 scan3 4226.4
    B0 1201.2 B1 3621.4 march 2411.6 correlator 2411.6 tracker 2000 scheduler 2800 top 2411.6
  } \
  spans {} \
  cuts [list \
    "west end, east edge" 799 $band54 $band54_router \
    "through bank 0" 1201.2 $bank $bank_router \
    "through bank 0, Metal5 whole" 1201.2 $bank $bank_full \
    "middle" 2411.6 $band54 $band54_router \
    "through bank 1" 3621.4 $bank $bank_router \
    "through bank 1, Metal5 whole" 3621.4 $bank $bank_full]]

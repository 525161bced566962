# POWER, BAND FLOORPLAN
# VDD and VSS enter from the chip grid at six TopMetal2 taps each, spaced evenly along the length on the middle
# TopMetal2 pair over the partitions. scripts/check_top_floorplan.tcl holds these points to the placed straps.

[power]
from_ns = "storm_start_ns"             # the storm phase of the workload run, every line pending
to_ns = "storm_end_ns"
sources.VDD = [["TopMetal2", 413.28, 636.82], ["TopMetal2", 1239.84, 636.82], ["TopMetal2", 2066.40, 636.82], ["TopMetal2", 2892.96, 636.82], ["TopMetal2", 3719.52, 636.82], ["TopMetal2", 4546.08, 636.82]]
sources.VSS = [["TopMetal2", 413.28, 650.82], ["TopMetal2", 1239.84, 650.82], ["TopMetal2", 2066.40, 650.82], ["TopMetal2", 2892.96, 650.82], ["TopMetal2", 3719.52, 650.82], ["TopMetal2", 4546.08, 650.82]]

# POWER, COLUMN FLOORPLAN
# VDD and VSS enter from the chip grid at six TopMetal2 taps each, spaced evenly along the length on the middle
# TopMetal2 pair over the partitions (die 4,823.28 x 1,205.82 um, straps at 625.82 and 640.82 um).
# scripts/check_top_floorplan.tcl holds these points to the placed straps.

[power]
from_ns = "storm_start_ns"             # the storm phase of the workload run, every line pending
to_ns = "storm_end_ns"
sources.VDD = [["TopMetal2", 401.94, 630.82], ["TopMetal2", 1205.82, 630.82], ["TopMetal2", 2009.70, 630.82], ["TopMetal2", 2813.58, 630.82], ["TopMetal2", 3617.46, 630.82], ["TopMetal2", 4421.34, 630.82]]
sources.VSS = [["TopMetal2", 401.94, 645.82], ["TopMetal2", 1205.82, 645.82], ["TopMetal2", 2009.70, 645.82], ["TopMetal2", 2813.58, 645.82], ["TopMetal2", 3617.46, 645.82], ["TopMetal2", 4421.34, 645.82]]

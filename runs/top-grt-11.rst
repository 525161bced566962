Top global route 11 (north band at 54%, west pocket)
====================================================

The second floorplan at 54% kept the band of top-grt-9 and top-grt-10 and left free of cells the west end beyond a
350 um pocket by the APB and TAP pins (four rows along P0 excepted, for its pin repeaters), so that the logic stands
between the banks and east of them (variant base, eight threads).

What the tools said
-------------------

The cut counts did not fall: 446 nets through bank 0 at x 1,400 um and 446 through bank 1 at x 3,400 um
(``scripts/cut_demand.tcl`` on the global placement), against about 350 tracks a bank column. The tracker still lay
in four pieces from the west end to the east end. After the tree, setup missed by 4.21 ns. Global routing after 20
congestion iterations held 10,627 overflow (doc/top-grt-11-congestion.png)::

    x 800-1,600 um (bank 0 column)     5,251
    x 3,200-4,000 um (bank 1 column)   5,190

The run was stopped there.

What it shows
-------------

The demand through a bank column follows the netlist's spread over the band, and the placer does not keep a unit on
one side of a column. At 54% the band leaves 43 um under each bank, and a column carries about 350 nets against 435
to 446 that cross it in every placement tried. Three placements at 54% (top-grt-9, top-grt-10, top-grt-11) missed
at the same place, so the top is built at the lowest utilization of the same floorplan that routes (run top-grt-12).

Top power 1 (supply links between the partitions and the band)
===============================================================

Sign-off of run top-route-4 (top-signoff-5) read a static drop of 38 mV on VDD and 80.6 mV on VSS against the top's
7.68 mV (0.64%), and the project's electromigration check failed with VSS Metal1 at 10.6 and Metal4 at 7.2 times
60% of the DC limit. The drop was nearly the same in every 500 um column of the band and under 4 mV over the
partitions.

Cause
-----

Sign-off's current file of VSS (``ir/VSS.current.csv``) put its largest currents, 15 mA each, in the Metal4 straps
at x = 29.04 um and x = 4,917.84 um, the strips at the two ends of the die, and in the TopMetal2 strap at y = 941.67 um
from there inwards. All of the top's TopMetal2 straps run east-west, the top has no TopMetal1 supply over the band,
and the partitions' TopMetal1 supply pins end 3.56 um inside the partition. So the band's straps met the straps over
the partitions only where a Metal4 strap ran through: at the two ends of the die and, for VDD, in the channels. In
the channel between P0 and P1 the VSS Metal4 strap ended at the partition's top edge and the current crossed to the
next strap along a Metal1 rail (the 10.6 times Metal1 segment, at x = 1,268.7 um).

Fix (``flow/vtt_top/band_supply.tcl``)
--------------------------------------

A TopMetal2 link runs north-south over each of the partitions' 96 VDD and 96 VSS pins, from just above the top's
highest strap over the partitions to the band, joined to the pin by a column of TopVia2 cuts. The partition's pins
stand in VDD-VSS pairs 2.2 um apart, so each link widens to 5.9 um away from the other pin of its pair. A VDD link
runs into the band's lowest strap, which is VDD; a VSS link stops a spacing below it. Above the clock spine a
TopMetal1 strap of the link's width runs north and joins every band strap of its net that it reaches clear of other
metal, with three columns of cuts; it carries VSS under the lowest strap and ties the three band pairs together.
Where a strap is blocked (the spine, the via stacks of the Metal4 straps, the banks' straps, signal wiring), it moves
away from the pair in steps of one cut pitch, up to 19.6 um, with a TopMetal2 jog above the spine.

The links are laid in the floorplan stage after the spine (``post_pdn.tcl``), and the ECO round lays them on a
database routed without them (``eco.tcl``).

Trials on the routed top of run top-route-4 (variant clk-eco)
-------------------------------------------------------------

Each trial lays the links on a copy of ``clk-eco/6_final.odb`` and runs sign-off's power and IR checks alone on it
(``signoff run signoff/vtt_top.toml --only ir``), at the storm workload's power.

.. list-table::
   :header-rows: 1

   * - run
     - links
     - VDD drop
     - VSS drop
   * - top-signoff-5
     - none
     - 38 mV (3.17%)
     - 80.6 mV (6.72%)
   * - top-pwr-1
     - 2.2 um TopMetal2 links alone, VSS under the lowest strap on a 2.2 um TopMetal1 strap: 96 VDD, 69 VSS
     - 8.21 mV (0.684%)
     - 10.5 mV (0.876%)
   * - top-pwr-2
     - 5.9 um links, TopMetal1 straps up to the highest band strap they reach: 96 VDD, 69 VSS
     - 5.43 mV (0.453%)
     - 8.44 mV (0.704%)
   * - top-pwr-3
     - as top-pwr-2, with the jog: 96 VDD, 95 VSS, 76 and 72 straps to the highest band strap
     - 5.43 mV (0.453%)
     - 5.67 mV (0.473%)

In top-pwr-1 the drop rose from 4.7 to 7.1 mV (VDD) between the band's lowest and highest straps, which then met only
through the band's 2.2 um Metal4 straps; the TopMetal1 straps of top-pwr-2 took that out. In top-pwr-2 the VSS drop
was highest at the west end (8.4 mV over x 0 to 750 um, 3.5 mV at the east end), where 27 VSS straps were blocked by
the via stacks of the VDD Metal4 straps; the jog of top-pwr-3 placed all but one. About 3.4 mV of each rail's drop is
spent over the partitions, between the supply taps and the partitions' top edge.

``make check-em-top`` on top-pwr-3 passes. At 1.25 times the storm current, the worst segment is a VDD Metal1 rail at
0.573 times the allowed 60% of its DC limit (0.151 mA against 0.264 mA, at x 3,530.84 um, y 1,035.72 um); Metal4
stands at 0.190 (VDD) and TopVia2 at 0.124 (VSS).

On the floorplan of the rebuild (variant ``band``, band's lowest pair 26 um above the partitions instead of 22), every
link reaches the highest band strap: 96 VDD and 96 VSS links, 64 VSS straps with a jog, 12,096 TopVia2 cuts.

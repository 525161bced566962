Top global route 16 (north band at 48%, two probes)
===================================================

The band floorplan of runs top-grt-9 to top-grt-15 at 48% (``TOP_UTILIZATION=48``), to find where it stops routing
between the 54% that overflowed and the 42% that the top is built at. Both probes ran ``make grt-top`` at six
threads on the partition's hand-off views of run top-route-7, with a 400 um west pocket (``VTT_WEST_POCKET=400``:
the pocket holds a fixed set of units, so its width grows as the band gets lower) and the legalizer reach of the later
stages at the first detailed placement (``DETAIL_PLACEMENT_ARGS=-max_displacement {1000 600}``). Neither was taken
past global routing.

Die 4,883.76 x 1,220.94 um (4.000:1), partitions at y 15.12 um with 29.76 um channels, band bottom at 967.68 um,
banks at y 1,025.82 um, which leaves 58 um of band under each bank (43 um at 54%, 77 um at 42%).

Variant u48: the committed floorplan
------------------------------------

With the 350 um pocket the first detailed placement failed (DPL-0036 on 14 APB flops and two cells), and with 400 um
and the default reach on 16 TAP and register flops. With the wider reach it legalized. After the clock tree setup was
-0.03 ns and hold +0.10 ns (placement parasitics).

Global routing did not converge: 1,321 overflow on 912 cells after 20 congestion iterations
(doc/top-grt-16-congestion.png), and 1,436 after 20 more, once it had dropped the clock nets' wide rules. The bank
columns held about 300 of it. Most lay along the die's west edge, beside partition 0 and in the south-west corner,
vertical overflow on TAP and register nets (``u_tap.idcode_shift``, ``scan_in[20]``,
``u_core.u_registers.sample_count``). At 48% the length that the row of partitions leaves is 26 um at each end
(71 um at 42%), and the placer had put 275 cells into the west gap beside partition 0, where it leaves none at 42%.
The run was stopped.

Variant u48k: the end gaps kept free
------------------------------------

``VTT_END_KEEPOUTS=1`` keeps the two gaps between the row and the core's west and east edges free of cells, as the
channels between the partitions are (``flow/vtt_top/floorplan.tcl``; the 42% build is made without it). After the
clock tree setup was -0.05 ns and hold +0.10 ns. The west end was then clear. Global routing held 732 overflow on
547 cells after 20 iterations (doc/top-grt-16k-congestion.png), all of it horizontal in the band at the inner ends
of the banks, where their data pins face the middle::

    x 1,400-1,650 um (inner end of bank 0)   380
    x 3,250-3,650 um (inner end of bank 1)   349
    elsewhere                                  3

The nets there are the banks' data and write words (``bank0_data``, ``bank1_data``, ``bank_write_word``), the host
address and the tracker's integrator buses, in cells of capacity 8 (over the bank) and 31 (under it).

The router then dropped the clock nets' wide rules in turn and began again each time; over the following rounds the
overflow after 20 iterations swung between 624 and 826, in the same places. The run was stopped at that point.

What it shows
-------------

At 48% the bank columns no longer bind as a whole, as they did at 54% (6,778 to 10,830). What is left is the
correlator's side of each bank: the read and write data of a bank and the buses that pass over its inner end meet in
the 58 um under the bank and the Metal5 over it. The top stays at 42%. A build at 48% would need the end keep-outs
and the bank data moved off the inner ends (for example the bank's own read registers placed against its pins before
the data turns toward the correlator), and was not tried here.

Top global route 5 (after the clock tree)
=========================================

The first global routes after the top's clock tree, on the 41% outline (variant tall), were scratch sessions on
4_cts.odb with the partition abstract of run 7, its obstruction pulled back 6.84 um from the north edge. The flow's
own global route on the same database had run 60 congestion iterations without reaching zero and was stopped.

What the tools said
-------------------

With 0.3 on Metal2 and Metal3, 0.15 on Metal4 and 0.1 above, ten iterations::

    Metal3          300952        114378           38.01%             9 /  0 / 1098
    Metal5          421993         71691           16.99%             7 /  0 / 488
    Total          1302614        285292           21.90%            16 /  4 / 1749

With 0.15 on Metal3 and 0.05 on Metal5 and TopMetal1, thirty iterations::

    Metal3          375704        124524           33.14%             4 /  0 / 82
    Metal5          447762         62409           13.94%             4 /  0 / 65
    Total          1403135        288819           20.58%             8 /  3 / 165

Where the overflow lies
-----------------------

Sorted by place, the 1,749 were 746 in the north channel between x 1,750 and 2,250 um, where the channel meets the
central region, 650 in global cells inside partition 1 next to that corner (capacity 0, nets pushed out of the full
channel), and about 300 in the south strip and inside the partitions' south edge, at the canceller pins.

At x 2,100 um 416 nets cross the channel. Of those, 366 are nets inside the top's logic, whose cells the placer has
spread from the central region westward into the channel (for example register-file outputs at x 1,700 um read by
logic at x 2,300 um). Only 50 are named interface nets (correction broadcast, host bus, BIST). The south strip's
overflow sits in the global cells at the partitions' south pins, which the abstract's obstruction still covered.

With the lower adjustments 165 remained: 85 in the same channel corner, 66 at partition 1's south pins.

Changes for the next run
------------------------

- The partition's obstruction is pulled back 6.84 um from the south edge as well (flow/lib/views.tcl), with the
  block's own shapes in both bands obstructed.
- The layer adjustments of the second session (flow/vtt_top/fastroute.tcl).
- The outline is sized for 39% instead of 41%, which raises the north channel from 117.18 to 128.52 um, about
  50 more horizontal tracks on Metal3 and Metal5 at these adjustments. The specification's 54% is missed by 15
  points.

Not run: detailed routing, since neither session reached zero overflow.

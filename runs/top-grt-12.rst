Top global route 12 (north band at 42%)
=======================================

The third floorplan is the band of top-grt-9 to top-grt-11 at the lowest utilization tried that routes: 42%
(variant band42, ``TOP_UTILIZATION=42``). The die is 4,959.36 x 1,239.84 um (6,148,8xx um2 against the goal of
5,824,000 um2), the band 268.38 um, the channels 30.00 um, and the 63.36 um that the length gives beyond them goes to
both ends of the row. A bank now leaves 77 um of its column under it, against 43 um at 54%. The west end keeps its
350 um pocket.

What the tools said
-------------------

Global routing converged with no overflow::

    Metal2          240594         79905           33.21%             0 /  0 /  0
    Metal3          370664        133384           35.99%             0 /  0 /  0
    Metal5          462688        128267           27.72%             0 /  0 /  0
    Total          1420962        382946           26.95%             0 /  0 /  0

Timing did not come with it. Setup repair after placement had strung rebuffer cells in series (a chain of 48
``sg13g2_buf_1``, 5.6 ns, ahead of a tracker integrator), so the top now removes chains of three or more after each
repair, as the partition does. After the tree that left -1.11 ns (placement parasitics). On global-route
parasitics the repair with buffering swung between -1.6 and -3.3 ns for over 1,000 iterations and strung chains of
up to 37 cells again; it now only sizes and swaps, for at most 300 iterations, and ends at -2.00 ns (239 endpoints,
tracker integrators). The repair's wire buffers for nets between the band and the south strip sat over a partition,
up to 476 um from a row, beyond the legalizer's default reach, which is now 1,000 x 600 um.

The worst path runs from a tracker line select (``shift_line``) through about 40 gates to an integrator bit. The
tracker's flops lie in four groups between x 0 and 3,200 um, and the line select reaches all of them.

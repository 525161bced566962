Top route 10 (column floorplan at 54%)
======================================

The column floorplan's global route of run top-grt-18, revision 3 (variant col54r3: the partition's own views at the
column outline, Metal5 whole and TopMetal1 shut to signals over both turned banks), taken through detailed routing
with ``make route-top TOP_FLOORPLAN=column TOP_UTILIZATION=54 TOP_FULL_METAL5=1`` at twelve threads.

The detailed router converged in its sixth pass, in 15 min 44 s (cpu 1 h 55 min)::

    violations after each pass: 20082, 8644, 8151, 768, 144, 7, 0
    Total wire length = 2247479 um.

``check_antennas`` then found 119 nets over the antenna rule (133 pins), which the ECO rounds are meant to repair as
they do on the band. The routed picture is ``doc/top-route-10.png``. The band at 54% with the same router model did
not reach detailed routing (run top-route-9), and with TopMetal1 open over its banks its detailed route stalled at
2,257 violations (run top-route-8).

``make finish-top`` then wrote the final report and GDS: setup -0.06 ns (tns -0.75 ns) in the flow's own report.

First ECO round (variant col54r3-eco)
-------------------------------------

``make eco-top`` at twelve threads. On sign-off's parasitics the round read setup -0.42 ns and hold -0.01 ns before
repair. It laid the band's supply links (88 a net, none left out) and 234 antenna diodes. Its detailed route went
from 5,532 violations to 65 in four passes, then spent 16 min 35 s (cpu 18 min 11 s) on one thread in the first
"guides tiles" pass, the pass that took 36 min 39 s in release-2, and left 11. In that mode each remaining violation
gets a worker over the guides of its nets, and the pass's memory rose from 2.6 to 4.6 GB, which points to one worker
over the long guides of a net that spans much of the die. Which net it was was not read. The route stood at three
violations when this record was written, and the round's slack after repair, its final report and the later rounds
are not yet known.

Not done yet: the ECO rounds, sign-off of the top and of the partition at its new outline (run partition-route-10
misses by 0.043 ns), and the project's checks.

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

Not done yet: the final report and GDS (``make finish-top``, started), the ECO rounds, sign-off of the top and of the
partition at its new outline (run partition-route-10 misses by 0.043 ns), and the project's checks.

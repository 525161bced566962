Top route 9 (band at 54%, pin-edge rows and TopMetal1 over the banks)
======================================================================

The band floorplan at 54% with Metal5 whole, as in run top-route-8, on the partition's own views, built again from the
floorplan (``make grt-top`` at ten threads, ``make finish-top`` at twelve).

Pin-edge rows counted as they are (variant band54r2)
----------------------------------------------------

The global router's Metal5 in the cell row at each bank's pin edge was reduced by the share of it over the bank::

    fastroute: Metal5 in the pin-edge row of u_core.u_correlator.u_bank0.u_macro (y 1008.0 to 1015.2 um) reduced by 0.62

Global routing ended without overflow in 47 s, and setup with one corner loaded on the global routes was -0.021 ns
at the slow corner (a fourth-stage product bit).

The detailed router again left Metal5 shorts over the banks, 1,627 after its fourth pass::

    [INFO DRT-0199]   Number of violations = 2444.
    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..l1
    Cut Spacing          0      0      0     15      0      0
    Metal Spacing      211     16     49      0    157      5
    Short              134     41    187      0   1627      2

They had moved up a few rows (y 1,020 to 1,050 um, most over the inner ends of both banks, x 1,300 to 1,600 and 3,200
to 3,500 um). The global guides of the shorted nets show the cause. To change Metal5 rows over a bank, the router
climbed to TopMetal1 and came down again, for example::

    net11904: Metal5 1375.2 993.6 - 1382.4 1000.8, TopMetal1 1375.2 993.6 - 1382.4 1029.6,
              Metal5 1375.2 1022.4 - 1411.2 1029.6, TopMetal1 1404.0 1022.4 - 1411.2 1044.0, ...

Each such step puts two TopVia1 pads (0.62 um on the 0.42 um Metal5 pitch) among the Metal5 wires of the row, which
is what the router's halving of Metal5 over a macro had allowed for (run top-grt-17). The run was stopped in its
fifth pass.

TopMetal1 shut over the banks (variant band54r3)
------------------------------------------------

TopMetal1 is now shut to signals over both banks by a region adjustment of 1.0, so that Metal5 over a bank carries
only nets that cross it in one row, and the pin-edge rows keep their reduction. The run continues from the clock-tree
database of band54r2.

Global routing did not converge. After the first 20 iterations 240 overflow stood on 215 cells
(``doc/top-route-9-congestion.png``), vertical at the banks' pin edges (y 1,000 to 1,050 um) and horizontal in the
strip under them, most under bank 1 (x 3,200 to 3,800 um). The router then dropped the clock nets' wide rules and
began again twice, and the run was stopped in its third round.

What it shows
-------------

With the router's model made to match what detailed routing can do over a bank (Metal5 whole for nets that cross in
one row, no TopMetal1 steps over the bank, the pin-edge row as the strip reaches it), the band at 54% overflows at the
banks' pin edges and in the 43 um strip under them. The global routes without overflow of runs top-grt-17 and
top-route-8 rested on TopMetal1 steps over the banks that the detailed router could not build.

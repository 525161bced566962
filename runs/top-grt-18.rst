Top global route 18 (column floorplan at 54%)
=============================================

The third floorplan (``doc/plan.rst``, Column floorplan): both banks turned in a 462.24 um column between P1 and P2,
one band of 147.42 um over the whole length, channels of 4.8 um, partitions of 1,085.76 x 1,039.50 um. The
partition was the provisional abstract at that outline with its obstruction pulled back 6.84 um from the pin edges,
and ``make grt-top TOP_FLOORPLAN=column TOP_UTILIZATION=54 TOP_FULL_METAL5=1`` ran at five threads with the
legalizer reach of the later stages at the first detailed placement. The cut counts had put the column's west edge
between 54% (lower bound) and 108% (upper bound) of its tracks, and at 80 to 114% on the factors measured on the band,
around the line at which a sizing is not built. Global routing was the cheaper judge, so the column was taken there.

Outline (``make outline-top``)::

    outline: core 4815.36 x 1198.26 um, die 4823.28 x 1205.82 um (4.000:1)
    outline: south strip 11.34 um, north band 147.42 um, partition channels 4.80 um, row offset 0.00 um
    outline: bank column 462.24 um between P1 and P2
    outline: utilization at placement, outside the partitions, 53.9%

First attempt (variant col54)
-----------------------------

The clock step stopped at once: the provisional abstract had no insertion delay (``max_clock_tree_path``), which the
top's clock step reads (design review R22). The abstract now carries the released partition's figures as estimates,
and the run was started again from the clock tree.

Global routing kept Metal5 whole over both turned banks (17 or 18 tracks in all 2,808 cells of each) and ended with
1,399 overflow on 1,326 cells after 30 iterations (``doc/top-grt-18-congestion.png``)::

    Metal2          178980         67500           37.71%             0 /  2 / 416
    Metal3          300295        134316           44.73%             3 /  0 / 476
    Metal4          214397         28013           13.07%             0 /  2 / 264
    Metal5          377728         89564           23.71%             4 /  1 / 96
    TopMetal1          68726         10170           14.80%             0 /  2 / 147
    Total          1140126        329563           28.91%             7 /  7 / 1399

None of it lies in the band. Two places hold it:

- 798 cells of capacity 0 over the south-west corner of P2 (x 2,600 to 2,950 um, y 0 to 350 um). The placer had run
  the correlator's cells from the strip between the banks into the south strip under P2 (multiplexers at y 12 um
  whose other pins stand at y 1,060 um in the band), and those nets had no way north but over the partition.
- about 500 cells of capacity 1 to 3 across the column at y 400 to 500 um, vertical, in the strip between the banks.
  Every bank output repeater stood in the south strip, 6 um under the bank's south end, because the repeater script
  placed them for an upright bank (design review R21), so each read net ran down the strip to its repeater and back
  up to its register.

With one corner loaded on the global routes, setup after the repair rounds was +0.10 ns at the slow corner. Hold
missed at bank 0's write data pins, by 0.74 ns at the slow corner and 0.33 ns at the fast one, as it does on the
band before the ECO rounds (the flow's own report, with both corners loaded, read -0.04 and +0.08 ns). Both causes are in the floorplan's scripts, so the column was revised
within itself.

Revision 1 (variant col54r1)
----------------------------

Each bank output repeater now stands 6 um out from the edge that carries its pin, at the pin's y
(``flow/vtt_top/pin_repeaters.tcl``), and the south strip under the column is kept free of cells. Global routing
ended with 405 overflow on 387 cells (``doc/top-grt-18r1-congestion.png``), all of it in cells of capacity 0 over
P2's south-west corner (x 2,600 to 2,900 um, y 0 to 250 um)::

    Metal2          178980         66894           37.38%             0 /  2 / 139
    Metal3          300295        133945           44.60%             2 /  0 / 183
    Metal4          214397         28253           13.18%             0 /  2 / 33
    Metal5          377728         80765           21.38%             3 /  0 / 50
    Total          1140126        314481           27.58%             5 /  4 / 405

The strip between the banks no longer overflows. The nets over P2 are bank 1's read data and its read registers:
the placer stood registers such as ``bank1_data[47]`` at (2,734, 12) um, in the south strip under P2, next to the
bank's south end, so the strip's blockage under the column alone did not keep them out. Setup was +0.07 ns at the
slow corner with one corner loaded, and hold -0.46 ns at the slow corner at the banks' write pins.

Revision 2 (variant col54r2)
----------------------------

The south strip is kept free of cells under the column and for 300 um on each side of it, short of P1's and P2's
canceller pins. A first try kept the strip open only 20 um either side of each partition's ``coef_*`` pins, and the
legalization after the clock tree failed (``DPL-0036``) on port and hold buffers that found no row there, so the
blockage was narrowed to the column's neighbourhood and the run started again from the floorplan.

Global routing ended without overflow, in 30 s and 2,715,379 um of wire (2,977,509 um on the first attempt)::

    Metal2          178980         68013           38.00%             0 /  0 /  0
    Metal3          300295        127429           42.43%             0 /  0 /  0
    Metal4          214397         24957           11.64%             0 /  0 /  0
    Metal5          377728         75834           20.08%             0 /  0 /  0
    TopMetal1          68726          3402            4.95%             0 /  0 /  0
    Total          1140126        299635           26.28%             0 /  0 /  0

With one corner loaded on the global routes, setup was +0.15 ns at the slow corner (the flow read -0.22 ns with both
corners loaded) and hold -0.73 ns at the slow corner at bank 0's write data pins, which the ECO rounds repair on the
band as well (``doc/top-grt-18r2-congestion.png`` shows the five cells the first route left before its last
iterations).

At this point the column was left, because the band at 54% also routed globally on the released partition's own
views (runs top-grt-17 and top-route-8) and the column needs the partition reshaped and signed off again. Its
binding cut was none of the band's: the only overflow of the first two attempts came from cells that the placer
stood in the south strip beside the banks.

Revision 3: the partition's own views and TopMetal1 shut over the banks (variant col54r3)
-----------------------------------------------------------------------------------------

After runs top-route-8 and top-route-9 showed that the detailed router cannot build TopMetal1 steps over a bank,
the column was routed again with TopMetal1 shut to signals over both banks, on the views of the partition at the
column outline (run partition-route-10, ``build/vtt_partition/views-column``), from synthesis at twelve threads.

Global routing ended without overflow in 23 s (``doc/top-grt-18r3-congestion.png`` shows the four overflows of the
first route before its last iterations)::

    Metal2          174386         69205           39.68%             0 /  0 /  0
    Metal3          299762        123796           41.30%             0 /  0 /  0
    Metal4          208626         26056           12.49%             0 /  0 /  0
    Metal5          377750         77512           20.52%             0 /  0 /  0
    TopMetal1          57694          2729            4.73%             0 /  0 /  0

With one corner loaded on the global routes, setup was -0.392 ns at the slow corner, on the correlator's line totals
(``stage8_line[1]`` to ``total_i[0][26]`` and the other lines' totals; the flow read -0.10 ns with both corners
loaded). Of the guides, 21 nets still touch the banks on TopMetal1, in cells at the banks' edges. The detailed route
of this database was started at twelve threads.

Verdict
-------

The column floorplan routes globally at 54% on its partition's own views and with the router's model that the
detailed router can build, with setup 0.39 ns short at global route. It is the candidate that stays. It has not been
detailed routed to the end, and its partition misses sign-off by 0.043 ns (run partition-route-10).

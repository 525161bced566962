Top route 8 (band at 54% with Metal5 whole)
===========================================

The band floorplan at 54% with ``TOP_FULL_METAL5=1``, as in run top-grt-17, on the partition's own hand-off views
(``build/vtt_partition/views``, partition built on this machine from the same commit, ``signoff run`` of the
partition: SIGNOFF PASS, 30 passed). ``make grt-top`` at seven threads, ``make finish-top`` at twelve.

Global route (variant band54)
-----------------------------

Global routing ended without overflow::

    Total          1182891        389113           32.90%             0 /  0 /  0

With one corner loaded on the global routes, setup was +0.011 ns at the slow corner (a product bit of the
correlator's fourth stage) and hold -0.27 ns at the slow corner at bank 0's write data pins. Over the banks the
router's Metal5 usage, straps included, was 11.5 and 12.6 tracks a cell on average (``scripts/grt_capacity.tcl``).

Detailed route, stopped
-----------------------

The detailed router did not converge. After 24,798 violations in its first pass it stood at 2,339 after the fifth
iteration and lost about 30 an iteration after that, at five to ten minutes an iteration, most of it on one thread::

    [INFO DRT-0199]   Number of violations = 2257.
    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..l1
    Cut Spacing          0      0      0      5      0      0
    Metal Spacing      102      5     35      0    134     17
    Short               32     14    152      0   1753      8

It was stopped in the ninth iteration. The report of the fifth iteration (``5_route_drc.rpt-5.rpt``) puts 1,781
Metal5 shorts in y 1,000 to 1,070 um, the lowest 60 um of both banks (bottom edge at y 1,010.70 um), 678 of them in
the first 10 um, and 158 Metal4 shorts there, several against the banks' own Metal4 supply pins. The shorted nets
are the long east-west nets of the strip under the banks and the nets of the banks' own pins.

The cause is the global-route cell row at the pin edge. Cells are 7.2 um, and the row from y 1,008.0 to 1,015.2 um
lies 2.7 um under the bank and 4.5 um over it. The Metal4 edge into that row (y 1,008.0) is clear of the bank, so
the router entered the row on Metal4 from the strip and used all of its Metal5 tracks, although 11 of its 17 lie
over the bank, where Metal4 cannot reach them. Before, the halving of Metal5 over the bank kept that row lightly
used.

Revision 1: banks under a cell edge (variant band54r1)
------------------------------------------------------

Each bank stood with its pin edge 0.5 um under a cell edge (y 1,007.50 um), which shuts Metal4 across that edge,
and the top was built again from the floorplan. The strip under the banks lost 3.2 um (39.8 um), and global routing
no longer converged: 52 overflow on 55 cells, all of it in the strip under the banks and at their pin edges, after
two rounds of 30 iterations in which the router dropped the clock nets' wide rules (13 min 51 s). Setup read
-7.79 ns before repair and -1.33 ns after the three repair rounds (the flow's figures, both corners loaded). The move
was taken back.

Revision 2: the pin-edge row counted as it is (variant band54r2)
----------------------------------------------------------------

The banks stand as in the first route (y 1,010.70 um), and the global router's Metal5 capacity in the cell row at
each upright bank's pin edge is reduced by the share of the row that lies over the bank (0.63 here), so that the row
keeps the tracks that the strip can reach (``flow/vtt_top/fastroute.tcl``). This is run top-route-9.

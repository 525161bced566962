Top global route 9 (north band, first try)
==========================================

The first top at 54% on the north band floorplan (doc/plan.rst, top floorplan): die 4,823.28 x 1,205.82 um, the
reshaped partition (1,183.68 x 952.56 um) in a row with channels of 26.4 um, the band 234.36 um, both correlation
banks upright at the band's top over the P0-P1 and P2-P3 channels. The partition abstract came from the partition's
clock-tree stage of run partition-route-9 (pins as final, Liberty of run 8r). Placement, clock tree and this global
route ran in variant base at eight threads.

What the tools said
-------------------

Placement met timing on its estimate (worst slack +0.01 ns, no TNS), and the placed cut counts
(``scripts/cut_demand.tcl``) looked workable: 435 nets against 569 tracks through bank 0, 675 against 1,116 in the
middle. After the tree (eight taps, clock gates copied per stretch) setup was met at 0.00 ns and hold at +0.10 ns.

Global routing did not converge. After 20 of its 30 congestion iterations the report held 5,907 overflowed cells
with a total overflow of 10,830, almost all horizontal::

    x 800-1,600 um (bank 0 column)     7,452
    x 3,200-4,000 um (bank 1 column)   3,236
    elsewhere                            142

The run was stopped there. The picture (doc/top-grt-9-congestion.png, from ``scripts/congestion_map.py``) shows the
overflow over the whole area of both banks and in the strip under them, and some in partition cells just below,
where the router was pushed out of the full band.

Cause
-----

Over a bank Metal5 is the only east-west layer, and a global cell there kept 7 of its 17 tracks (capacity 7 against
a usage of 9 to 11). The bank grid laid a Metal5 pair every 20 um, and the vias from those straps to the bank's
TopMetal1 straps took most of the rest. The placed count had taken 80% of Metal5 as free over the banks.

Changes for the next run
------------------------

- The bank grid's Metal5 straps go to a 60 um pitch (four pairs over a bank), which carries the bank's 1 mA many
  times over and gives back about two thirds of the tracks that the straps and their vias took.
- A bank's clock is now held to the earliest of its read registers, as the plan states, not the latest.

Top global route 10 and placement 10 (north band, bank capacity)
================================================================

Run top-grt-10 repeated top-grt-9 with the bank grid's Metal5 straps at a 60 um pitch. Run top-place-10 tried unit
fences in global placement. Both are on the 54% band floorplan (variant base, eight threads).

What the tools said
-------------------

With the sparser bank grid the overflow after 20 congestion iterations fell from 10,830 to 6,778, still over both
banks (doc/top-grt-10-congestion.png)::

    x 800-1,600 um (bank 0 column)     4,642
    x 3,200-4,000 um (bank 1 column)   2,085

A global-route cell over a bank still offered 7 horizontal tracks. Scratch global routes on the same clock-tree
database, with no congestion iterations, showed where that comes from:

.. list-table::
   :header-rows: 1

   * - change over bank 0
     - capacity of a cell over bank 0
     - total overflow
   * - none
     - 7
     - 11,001
   * - bank grid's Metal5, TopMetal1 and vias removed
     - 7
     - 10,814
   * - bank 0 removed
     - no overflow left there
     - 2,908

So the global router derates Metal5 over the kit's SRAM itself (the macro's obstructions end at Metal4), and the
grid plays no part. A bank column then carries about 350 nets against the 435 to 446 that cross it in the placed
design (``scripts/cut_demand.tcl``).

Unit fences (top-place-10)
--------------------------

The placed design had split the tracker between the west end and the middle and spread the correlator over both
bank columns. Global placement was given power-domain fences per unit (the correlator, scheduler and MBIST between
the banks, the tracker east of bank 1). The placer then counted 75,443 um2 of fixed area in every fence whatever it
held, stopped on the tracker's fence at 151% (GPL-0301), and, with a wider fence, put 6,425 cells over bank 0, 2,761
over bank 1 and 3,325 over the partitions, which legalization could not undo in 15 minutes. Seeding each unit's cells
in its region and placing incrementally scattered them instead (2,300 nets across each bank column). Both were
dropped.

Next
----

- Attempt 2 at 54%: the west end beyond a 350 um pocket for the APB bridge, TAP and registers is kept free of cells,
  so that the logic stays between the banks and east of them (run top-grt-11).
- Attempt 3: the same band at 42%, whose taller band leaves 77 um under each bank instead of 43 (run top-grt-12).

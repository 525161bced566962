Top route 1
===========

The first routed top, on the 39% outline (variant tall), with the partition views of run 8 written before the
partition's ECO round::

    make route-top TOP_VARIANT=tall NUM_CORES=8
    make finish-top TOP_VARIANT=tall NUM_CORES=8

Global route
------------

The flow's global-route step reroutes incrementally after each of its repairs, and those reroutes stop on any overflow
(GRT-0116 after recover_power, GRT-0232 after repair_design), so two attempts ended there. The top now has a step of
its own (flow/vtt_top/global_route.tcl): the antenna cells, one global route that may end with some overflow, and the
guides. It left 62 global cells over capacity by at most three tracks, in the south strip at the canceller pins and
where the north channel meets the central region::

    Metal2          263379         76469           29.03%             0 /  3 / 11
    Metal3          410329        124181           30.26%             3 /  0 / 32
    Metal5          480562         62630           13.03%             3 /  0 / 17
    Total          1527796        289557           18.95%             6 /  4 / 62
    worst slack max -0.83
    worst slack min -0.04
    tns max -94.02

No timing repair runs at global route. The worst paths are the correlator's accumulators (``total_q``, ``total_i``)
and the tracker's integrator, 272 endpoints.

Detailed route
--------------

The detailed router took 73 minutes on 8 threads. It started at 5,942 violations (Metal2 shorts and spacing) and
reached 0 in its later iterations. The spine, held as special wiring until then, was laid again as a regular wire::

    [INFO DRT-0199]   Number of violations = 0.
    clock spine: TopMetal1 at y 1131.905 um from x 612.480 to 4506.720 um, 4 partition drops
    clock spine: laid again as regular wiring, net no longer special
    [INFO ANT-0002] Found 0 net violations.

The flow's final report reads a setup slack of -0.77 ns at the slow corner. The GDS was merged again with the
partition GDS of its ECO round (views-run8).

Open
----

- Setup at the top misses on the correlator and tracker paths. ``make eco-top`` (a repair round on extracted
  parasitics) is the next step.
- The top was laid out with the partition abstract from before the partition's ECO round. That abstract's
  obstruction has the same union as the final one, but one Metal3 rectangle in the south band is split differently,
  which sign-off's macro check reports.

Release 4 (make signoff on a clean checkout of commit 13964f0)
==============================================================

``make signoff`` ran as one command on a fresh clone of commit 13964f0 with no build folder, on a machine with 15
cores, from 18:31 to 20:48 (2 h 16 min 47 s), and ended with status 0. Beside it ran only the last own checks of
run release-3 and a CI run (2 min 57 s on commit 1086c54), both before it reached the top.

.. list-table:: Stages (file times in the clone's build folder)
   :header-rows: 1

   * - step
     - threads
     - ended
   * - partition to its hand-off views
     - 4, then 6
     - 19:02
   * - top to global route
     - 7
     - 19:10
   * - top detailed route and final report
     - 12
     - 19:22
   * - ECO rounds 1 to 4
     - 12
     - 19:53, 19:58, 20:03, 20:08
   * - top hand-off views
     - 12
     - 20:09
   * - sign-off of the partition, then the top
     - 12
     - 20:15, 20:38
   * - own checks, power and path reports
     -
     - 20:48

The first ECO round's detailed route took 26 min 37 s, of which the three passes over the guides' tiles took
20 min 15 s on one thread (12 min 11 s, 4 min 2 s, 4 min 2 s).

Verdicts
--------

- ``SIGNOFF PASS vtt_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS vtt_top: 30 passed; not applicable: lock, frozen, rebuilt, faults``

Record passed at both levels against the figures of commit 13964f0 (the partition's from its column-eco record run,
the top's from chain B of run top-route-12). The lock check is not applicable outside the project's folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, every mode and corner, worst (ns)
     - +0.098 (func and bist, slow)
     - +0.073
   * - hold, worst (ns)
     - +0.041
     - +0.080 (fast)
   * - power over the storm window (mW)
     - 24.63
     - 145.39
   * - static IR drop at storm power, worst rail
     - 0.06% (0.71 mV)
     - 0.44% (5.34 mV)
   * - die area (um2)
     - 1,128,648
     - 5,816,010 (goal 5,824,000)

The databases equal the project folder's: ``6_final.def`` of the partition's ``column-eco`` and of the top's
``column`` and its four ECO rounds have the same checksums as chain B of run top-route-12, and the partition's
hand-off LEF is byte for byte equal.

Own checks
----------

``make -k checks`` in the run passed every check: scan shift (partition 4 chains, top 21), MBIST (partition, and top
from the TAP on all 18 banks with its fails named), four-state at both levels, flat timing in every mode and corner,
electromigration of both levels, clock trunks of both levels, clock balance of both levels at both corners, and both
floorplan checks. The power and path pages were written.

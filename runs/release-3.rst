Release 3 (make signoff on a clean checkout of commit bde9894)
==============================================================

``make signoff`` ran as one command on a fresh clone of commit bde9894, the first commit with the column floorplan
as the default, with no build folder, on a machine with 15 cores, from 15:51 to 18:35. Chain B of run top-route-12 ran beside
it in the project folder at twelve threads until 17:22.

.. list-table:: Stages (file times in the clone's build folder)
   :header-rows: 1

   * - step
     - threads
     - ended
   * - partition to its hand-off views
     - 4, then 6
     - 16:30
   * - top to global route
     - 7
     - 16:40
   * - top detailed route and final report
     - 12
     - 16:58
   * - ECO rounds 1 to 4
     - 12
     - 17:38, 17:44, 17:49, 17:54
   * - top hand-off views
     - 12
     - 17:55
   * - sign-off of the partition, then the top
     - 12
     - 18:01, 18:30

Verdicts
--------

- ``SIGNOFF PASS vtt_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with record
  passing on the figures recorded from the partition's ``column-eco`` (run partition-route-11).
- ``SIGNOFF FAIL vtt_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt,
  faults``. Every check but record passed. Record failed on one figure: ``excepted_endpoints: 6976, recorded as
  6978``. The commit's ``runs/signoff.csv`` held chain A's figures of run top-route-12, since chain B had not ended
  when the clone was made, and sign-off holds the count of excepted endpoints to its recorded value, not to the 2%
  of the other figures. Every other figure lay within its tolerance (setup +0.073 ns against +0.054 ns recorded).

The top's database of every stage came out equal to the project folder's: ``6_final.def`` of variant ``column`` and
of each of its four ECO rounds has the same checksum as chain B's, and so do the partition's ``column-eco``
``6_final.def`` and its hand-off LEF. Chain B's figures, recorded at commit 787fb5f, are those this run measured
(excepted endpoints 6976, timed endpoints 30,672, setup +0.073143 ns, hold +0.080013 ns).

So this run does not make a release. ``make signoff`` on a fresh clone of commit 13964f0, which holds chain B's
record, is run release-4.

Own checks
----------

``make -k checks`` in the run passed every check: scan shift at both levels (partition 4 chains, top 21), MBIST at
both levels, four-state at both levels, flat timing in every mode and corner, electromigration of both levels, clock
trunks of both levels, clock balance of both levels at both corners, and both floorplan checks. The power and path
pages were written. The run ended at 18:35 with status 2, from the top's record alone: 2 h 44 min 50 s in all.

Release 2 (make signoff on a clean checkout of commit a678363)
==============================================================

``make signoff`` ran as one command on a fresh clone of commit a678363 with no build folder, on a machine with 15
cores, from 16:23 to 20:22 (3 h 59 min), and ended with status 2. The one failing step is the top's floorplan check,
on utilization and die area, which is open (``signoff/pending``). Two global-route probes of run top-grt-16 ran beside
it at six threads (niced) until 18:50.

.. list-table:: Stages (file times in the clone's build folder)
   :header-rows: 1

   * - step
     - threads
     - ended
   * - partition to its hand-off views
     - 4, then 6
     - 16:51
   * - top to global route
     - 7
     - 17:03
   * - top detailed route and final report
     - 12
     - 17:48
   * - ECO rounds 1 to 4
     - 12
     - 18:07, 19:12, 19:19, 19:30
   * - top hand-off views
     - 12
     - 19:33
   * - sign-off of the partition, then the top
     - 12
     - 19:43, 20:07
   * - own checks, power and path reports
     -
     - 20:22

Verdicts
--------

- ``SIGNOFF PASS vtt_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF OPEN vtt_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults``

Record passed at both levels: every recorded figure of ``runs/signoff.csv`` was measured again within its tolerance.
The lock check is not applicable outside the project's folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, func and bist, slow / typical / fast (ns)
     - +0.096 / +1.981 / +2.516
     - +0.138 / +3.247 / +3.870
   * - setup, shift, slow (ns)
     - +25.161
     - +4.341
   * - hold, worst (ns)
     - +0.030 (fast)
     - +0.080 (fast)
   * - power over the storm window (mW)
     - 25.00
     - 150.37
   * - static IR drop, worst rail
     - 0.071% (0.852 mV)
     - 0.4525% (5.43 mV)
   * - die area (um2)
     - 1,127,526
     - 6,186,363 (goal 5,824,000)

These are the figures of the project folder's build (partition sign-off with ``--record``, run top-signoff-9): the
partition's hand-off LEF and Liberty, the top's routed netlist and DEF of ``base-eco4`` and the top's LEF came out
byte for byte equal. The top's Liberty views hold the same timing groups in another order on some pins
(``write_timing_model`` output order), and the database checksums in the power pages differ; the path pages came out
equal.

Own checks
----------

Scan shift (1,336 scan flops on 4 chains at the partition, 21 chains at the top), MBIST, four-state (RTL and final netlists),
electromigration at both levels, both clock trunks and clock balance at both corners pass. Flat timing passes in every
mode and corner with the flow's standard-cell Liberty: setup +0.096 ns (func and bist, slow), +3.809 ns (fast), +4.341
ns (shift, slow); hold +0.015 ns (fast) and +0.131 ns (slow). The partition's floorplan check passes; the top's fails
on utilization (45.1%) and die area (6,186,363 um2) alone.

ECO rounds
----------

The first round took 20 minutes in all; the second took 65, of which its detailed routing 59 min 45 s. Its third
optimization pass took 13 min 41 s (cpu 16 min 51 s) to bring 371 violations to 84, and its fourth pass, the first
over the guides' tiles, 36 min 39 s with 37 min 04 s of cpu time, so one thread worked alone while the others waited,
and left 9. The second round of run top-route-7 stood at the same 84 violations, and the first round of run release-1
at 94. The tiles that pass works on were not read.

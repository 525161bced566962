Release 1 (make signoff on a clean checkout)
============================================

We ran ``make signoff`` as one command on a fresh clone with no build folder, on a machine with 15 cores. The figures
of release 1.0 come from this run.

First try, commit 744a8f0
-------------------------

The partition reached its hand-off views in 29 minutes, and the top's synthesis then read the provisional partition
abstract instead of them::

    abc ... -liberty .../build/vtt_top/abstract/vtt_partition_slow.lib ...

``flow/vtt_top/top.mk`` chooses ``PARTITION_VIEWS`` when make reads it, and exports it. The ``signoff`` recipe is one
shell command, so make passed the value chosen before the partition's views existed to every top stage that the
recipe called. Built stage by stage, as for run top-route-5, each stage was a new make that found the views. The run
was stopped, and commit a8d0cb8 passes the views by name to every top stage of the recipe and stops the recipe if the
partition's LEF is missing after its stages.

Second try, commit a8d0cb8
--------------------------

The run started at 04:08 and ended at 08:05 (3 h 57 min) with exit status 2. The failing steps are the two own checks
that are open (flat timing and the top's floorplan check on utilization and die area).

.. list-table:: Stages
   :header-rows: 1

   * - step
     - threads
     - ended
   * - partition to its hand-off views
     - 4, then 6
     - 04:37
   * - top to global route
     - 7
     - 04:49
   * - top detailed route and final report
     - 12
     - 05:52
   * - first ECO round
     - 12
     - 06:57
   * - second and third ECO rounds
     - 12
     - 07:12, 07:23
   * - top hand-off views
     - 12
     - 07:26
   * - sign-off of both levels
     - 12
     - 07:34, 07:57
   * - own checks, power and path reports
     -
     - 08:05

The first ECO round's routing took 60 minutes. The router stood at 94 violations (64 Metal5 shorts) from its fifth
iteration and spent about 45 minutes in one pass over the remaining tiles at two to three busy threads before it
reached 0. Nothing in the round differed from run top-route-5. The repair made the same changes (27 cells sized, 55
buffers in 67 nets, 47 cells sized and 22 pins swapped for setup, one hold buffer, 0 port buffers), and 460 nets were
routed again.

Every figure came out as in the stage-by-stage runs:

- global route at -0.80, +0.05, +0.03 and +0.14 ns after its repair rounds, with legalization moves of 26.5, 105.8
  and 9.5 um
- the final report at -1.15 ns (TNS -7.42 ns), and the ECO rounds' final reports at -0.02, -0.76 and -0.04 ns
- ``SIGNOFF PASS vtt_partition: 29 passed``, record 29 of 29
- ``SIGNOFF OPEN vtt_top (not signed off): 27 passed; open: slack, electrical, goals``, record 30 of 30, with setup
  -0.57977 ns on 92 of 6,820 endpoints (TNS -8.153 ns, ``u_apb.reg_addr[2]`` to ``u_core.u_registers.reg_rdata[7]``),
  6 capacitance pins on bank outputs (73.9 fF against 64 fF) and die area 6,148,813 um2 against 5,824,000 um2
- the own checks of scan shift, MBIST, four-state (RTL and final netlists), electromigration, clock trunks and clock
  balance passing at both levels, and the partition's floorplan check passing at 53.2%
- flat timing failing at -0.707 ns (func and bist, slow corner), and the top's floorplan check failing on utilization
  (45.8%) and die area alone
- power 149.61 mW at storm for the top and 24.93 mW for the partition
- regenerated power and path pages equal to the committed ones except for the run name and the database's hash

The lock check counts as not applicable in a clone outside the project's folder, so the counts are 29 and 27 where
runs inside it give 30 and 28.

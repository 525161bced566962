Release 1.2
===========

Release 1.2 of Manning-VTT is commit 13964f0. It holds the RTL of release 1.1 and makes the column floorplan the
default of ``make signoff``: four partitions of 1,085.76 x 1,039.50 um in a row with 4.80 um channels, both
correlation banks turned side by side in a 462.24 um column between P1 and P2, and one band of 147.42 um along the
north edge for the top's logic, with the top at the specification's 54% (``doc/plan.rst``, Floorplan, Top).
``make signoff`` on a fresh clone of that commit with no build folder (run release-4, ``runs/release-4.rst``) took
2 h 16 min 47 s on 15 cores, ended with status 0, and gave:

- ``SIGNOFF PASS vtt_partition: 29 passed``
- ``SIGNOFF PASS vtt_top: 30 passed``

with sign-off's record check passing at both levels. Top setup is +0.073 ns and hold +0.080 ns over every mode and
corner, IR drop 0.44% on both rails against 0.64%, 145.39 mW over the storm window, die 5,816,010 um2 against the
goal's 5,824,000 um2; the partition's setup is +0.098 ns, hold +0.041 ns, 24.63 mW, 53.3% utilization. Every own check
passes: flat timing in every mode and corner (setup +0.074 ns, hold +0.080 ns), clock balance, clock trunks, scan
shift, MBIST and four-state at both levels, electromigration at both levels, and both floorplan checks (the top at
57.7% finished outside the partitions, channels 4.80 um, outline 4:1). Its databases equal the project folder's
build of run top-route-12 (chain B) and partition-route-11 stage for stage.

The same command on commit bde9894 (run release-3) failed on the top's record alone: that commit's
``runs/signoff.csv`` held an earlier build's count of excepted endpoints (6,978 against the 6,976 measured).

The kit's later standard-cell Liberty revision, which neither the flow nor sign-off reads, gives -0.207 ns flat on a
reset recovery path from the top into P2 (``make check-flat-timing-kit``, run top-route-12).

Release 1.1
===========

Release 1.1 of Manning-VTT is commit a678363. It holds the RTL with the two changes after freeze (commit 9cd10e0,
``doc/plan.rst``), the flow of both levels with four ECO rounds at the top, and the flat timing check on the flow's
standard-cell Liberty. ``make signoff`` on a fresh clone of that commit with no build folder (run release-2,
``runs/release-2.rst``) took 3 h 59 min on 15 cores and gave:

- ``SIGNOFF PASS vtt_partition: 29 passed``
- ``SIGNOFF OPEN vtt_top (not signed off): 29 passed; open: goals``: every check passes, and the die area goal
  (5,824,000 um2 at 54% utilization) is open at 6,186,363 um2 (45.1% finished), as ``signoff/pending`` says.

Top setup is +0.138 ns (func and bist, slow corner) and hold +0.080 ns (fast corner); the partition's are +0.096 ns
and +0.030 ns. Every own check passes except the top's floorplan check, which fails on utilization and die area alone.
Flat timing passes in every mode and corner (setup +0.096 ns, hold +0.015 ns). The kit's later standard-cell Liberty
revision, which neither the flow nor sign-off reads, gives -0.148 ns flat on the partition's lane paths
(``doc/checks.rst``, Flat timing).

Release 1.0
===========

Release 1.0 of Manning-VTT is commit a8d0cb8. It holds the frozen RTL (commit 033b6a8), the flow of both levels with
three ECO rounds at the top, the sign-off configurations and the project's own checks. The partition is signed off.
The top is not, and its misses are listed below and in ``signoff/pending``.

This page describes release 1.0 only. Later commits changed two top units after freeze and the flow (run
top-route-7, whose figures the README gives): the top's setup, hold and electrical misses listed here are closed
there.

How the figures were made
-------------------------

``make signoff`` was run once as one command on a fresh clone of commit a8d0cb8 with no build folder (run release-1,
``runs/release-1.rst``). It took 3 h 57 min on 15 cores and ended with status 2, because flat timing and the top's
floorplan check fail. Every figure below comes from that run. They equal those of the earlier stage-by-stage build
(runs partition-route-9, top-route-5 and top-signoff-8), and sign-off's record check found all 29 recorded figures of
the partition and all 30 of the top again.

The same command on the commit before it, 744a8f0, built the top against the provisional partition abstract, because
the recipe exported the choice of partition views that make had made before the partition's views existed. That run
was stopped after the top's synthesis, and commit a8d0cb8 fixes the recipe.

.. list-table::
   :header-rows: 1

   * - step in ``make signoff``
     - threads
   * - partition to its hand-off views (``place-partition``, ``views-partition``)
     - 4, then 6
   * - top to global route (``grt-top``)
     - 7
   * - top route, three ECO rounds and hand-off views (``finish-top``, ``eco-top`` three times, ``views-top``)
     - 12
   * - sign-off of both levels (``signoff run``)
     - 12
   * - own checks and reports (``checks``, ``power-reports``, ``paths-reports``)
     -

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open
   * - ``vtt_partition``
     - ``SIGNOFF PASS vtt_partition: 29 passed``, and the record check found all 29 recorded figures of run
       partition-route-9 again
     - nothing
   * - ``vtt_top``
     - ``SIGNOFF OPEN vtt_top (not signed off): 27 passed``, and the record check found all 30 recorded figures of run
       top-signoff-8 again
     - slack, electrical, goals

The lock check is not applicable in a clone outside the project's folder, so a run inside it counts one check more
at each level (30 and 28).

The top's figures at sign-off are:

- setup -0.580 ns at the slow corner in func and bist (92 of 6,820 endpoints, TNS -8.15 ns)
- hold +0.060 ns, recovery met and shift setup +4.888 ns
- static drop 0.452% (VDD) and 0.454% (VSS) at storm power against 0.64%
- power 149.61 mW at storm
- DRC, LVS and routing clean, with no antenna net and no slew pin
- six capacitance pins on correlation bank outputs (up to 73.9 fF against 64 fF)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, partition and top
     - PASS: 4 chains in the partition, 21 at the top (2,356 shift cycles), every output checked
   * - MBIST from the TAP
     - PASS: a clean run on all 18 banks, and injected faults reported on partition 2 and on both correlation banks.
       The partition alone names its bank 3 fault
   * - four-state
     - PASS: no control output unknown after reset (74,737 samples at the top, 6,127 in the partition)
   * - electromigration at 1.25 times storm current
     - PASS: worst 0.573 of 60% of the DC limit at the top (a VDD Metal1 rail), 0.240 in the partition
   * - clock balance
     - PASS at the slow and fast corners, with both correlation banks clocked before their read registers
   * - clock trunks
     - PASS: TopMetal1 3.28 um over 4,368.7 um at the top, Metal5 0.4 um in the partition
   * - flat timing
     - FAIL: setup -0.707 ns in func and bist at the slow corner; hold (+0.030 ns) and shift met
   * - floorplan, partition
     - PASS, 53.2% finished
   * - floorplan, top
     - FAIL on utilization (45.8% against 54%) and die area alone. Channels, strip, band, banks, taps and chains pass

Hand-off views
--------------

``make views-partition`` and ``make views-top`` write GDS, LEF with the pins' antenna figures, Liberty and SPEF per
corner, the netlist and the SDC of each mode into ``build/vtt_partition/views`` and ``build/vtt_top/views``. Chip
integration is described in ``doc/integration.rst``.

What stays open
---------------

- Top setup -0.580 ns and flat timing -0.707 ns on the register read select. Each ECO round reroutes the nets it
  changes, and in the strip between the partitions and the banks they come back longer than the repair assumed.
  The flow's estimates also use nominal wire values without TopMetal1. Values per corner (run top-route-6, not part
  of this release) bring the route 0.5 ns nearer to sign-off but leave the tracker's loop at -0.57 ns after one ECO
  round and at -0.59 ns after two.
- Six capacitance pins on correlation bank outputs.
- The top's utilization is 42% at the floorplan against the specification's 54%.
- The first ECO round's routing spends about 45 of its 60 minutes on the last 94 violations.

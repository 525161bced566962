Release 1.0
===========

Release 1.0 of Manning-VTT is the commit tagged ``v1.0``. It holds the frozen RTL (commit
033b6a8), the flow of both levels with three ECO rounds at the top, the sign-off configurations and the project's own
checks. The partition is signed off. The top is not, and its misses are listed below and in ``signoff/pending``.

How the figures were made
-------------------------

We built both levels from an empty build folder with the commands of ``make signoff``, one at a time and at the
thread counts that the target sets. The flow files were those of this commit for every stage, with one exception:
the first two ECO rounds ran before the port buffer step of ``flow/vtt_top/eco.tcl`` moved after the incremental
global route start, and that step buffered no port in those rounds. ``make signoff`` itself has not been run as one
command on a clean checkout, so the claim that it reproduces these figures rests on the stage runs and has not been
checked.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - run record
   * - partition to its hand-off views
     - ``make place-partition NUM_CORES=4``, ``make views-partition NUM_CORES=6``
     - ``runs/partition-route-9.rst``, ``runs/top-route-5.rst``
   * - top to global route
     - ``make grt-top NUM_CORES=7``
     - ``runs/top-route-5.rst``
   * - top route and three ECO rounds
     - ``make finish-top NUM_CORES=12``, then ``make eco-top`` three times as in ``make signoff``
     - ``runs/top-route-5.rst``
   * - hand-off views of the top
     - ``make views-top``
     -
   * - sign-off
     - ``signoff run signoff/vtt_partition.toml``, ``signoff run signoff/vtt_top.toml --record``
     - ``runs/signoff.csv`` (partition-route-9, top-signoff-8)
   * - own checks and reports
     - ``make -k checks``, ``make power-reports paths-reports``
     - ``doc/checks.rst``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open
   * - ``vtt_partition``
     - SIGNOFF PASS, 30 checks; the record check found all 29 recorded figures of run partition-route-9 again
     - nothing
   * - ``vtt_top``
     - SIGNOFF OPEN, 28 passed, not signed off. The recorded run (top-signoff-8) failed its antenna check only on a
       pending row that nothing failed under; with the row removed, a second whole run gave OPEN, and its record
       check found all 30 recorded figures again
     - slack, electrical, goals

The top's figures at sign-off: setup -0.580 ns at the slow corner in func and bist (92 of 6,820 endpoints, TNS
-8.15 ns), hold +0.060 ns, recovery met, shift setup +4.888 ns, static drop 0.452% (VDD) and 0.454% (VSS) at storm
power against 0.64%, power 149.61 mW at storm, DRC, LVS and routing clean, no antenna net, no slew pin and six
capacitance pins on correlation bank outputs (up to 73.9 fF against 64 fF).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, partition and top
     - PASS: 4 chains in the partition, 21 at the top (2,356 shift cycles), every output checked
   * - MBIST from the TAP
     - PASS: a clean run on all 18 banks, and injected faults reported on partition 2 and on both correlation banks;
       the partition alone names its bank 3 fault
   * - four-state
     - PASS: no control output unknown after reset (74,737 samples at the top, 6,127 in the partition)
   * - electromigration at 1.25 times storm current
     - PASS: worst 0.573 of 60% of the DC limit at the top (a VDD Metal1 rail), 0.240 in the partition
   * - clock balance
     - PASS at the slow and fast corners; both correlation banks are clocked before their read registers
   * - clock trunks
     - PASS: TopMetal1 3.28 um over 4,368.7 um at the top, Metal5 0.4 um in the partition
   * - flat timing
     - FAIL: setup -0.707 ns in func and bist at the slow corner; hold (+0.030 ns) and shift met
   * - floorplan, partition
     - PASS, 53.2% finished
   * - floorplan, top
     - FAIL on utilization (45.8% against 54%) and die area alone; channels, strip, band, banks, taps and chains pass

Hand-off views
--------------

``make views-partition`` and ``make views-top`` write GDS, LEF with the pins' antenna figures, Liberty and SPEF per
corner, the netlist and the SDC of each mode into ``build/vtt_partition/views`` and ``build/vtt_top/views``. Chip
integration is described in ``doc/integration.rst``.

What stays open
---------------

- Top setup -0.580 ns and flat timing -0.707 ns on the register read select. Each ECO round reroutes the nets it
  changes, and in the strip between the partitions and the banks they come back longer than the repair assumed.
- Six capacitance pins on correlation bank outputs.
- The top's utilization is 42% at the floorplan against the specification's 54%.
- ``make signoff`` as one command on a clean checkout.

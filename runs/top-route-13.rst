Top route 13 (arithmetic repair)
================================

The top built again from synthesis on the column floorplan after the arithmetic repair (``doc/plan.rst``, Changes
after freeze), on the hand-off views of run partition-route-12, by ``make signoff`` in the project's folder: seven
threads through global route, twelve after it, and the four ECO rounds as committed.

Scan limit
----------

The top's ``clk`` flops fill three chains of at most 1,000, and the scan stitching at global placement stops on a
count above 3,000. Three versions of the tracker's normalization met it:

.. list-table::
   :header-rows: 1

   * - tracker
     - ``clk`` flops
     - stitching
   * - a normalize stage of its own (totals, shift and line, 64 flops) and a real-axis flag through the seven CORDIC
       stages (14)
     - 3,078
     - ``scan: 3078 clk flops need chains of 1026, over the limit of 1000``
   * - fold and shift in the trigger cycle, real-axis totals starting with z one LSB short
     - 3,001
     - ``scan: 3001 clk flops need chains of 1001, over the limit of 1000``
   * - the same, with a one-LSB larger step in iteration 1 instead
     - 3,002
     - ``scan: 3002 clk flops need chains of 1001, over the limit of 1000``
   * - the same, with the larger step in iteration 2
     - 3,000
     - ``scan: chain 16 on clk has 1000 flops`` (and 17 and 18)

Stage 1's z register runs iterations 0 and 1, whose steps (8,192 and 4,836) leave its two LSBs at 0, so synthesis
removes them. An odd start or an odd step in iteration 1 kept them. Stage 2 holds all 16 bits anyway, so the
correction moved there, into the state (1.5 x 2^20, -0.5 x 2^20) that only the starts (2^20, 0) and (0, -2^20) reach
at iteration 2. The count was last recorded as 2,988 (run top-grt-15), and the repair's final RTL sits exactly at the
limit. A generic synthesis of the tracker alone (Yosys ``synth``, not committed) gave the same flop count for the old
and the final tracker.

Route and ECO rounds
--------------------

The detailed route of the variant ``column`` took 1,339 s and ended with no violation. The four ECO rounds ran as
committed, each on sign-off's parasitics of the one before:

.. list-table::
   :header-rows: 1

   * - round
     - setup at its start (ns)
     - hold at its start (ns)
     - what it did
     - nets routed again
   * - ``column-eco``
     - -1.53
     - +0.05
     - 208 antenna diodes, 2 bank clock pins moved, 7 bank inputs buffered, 42 reset tree buffers on recovery paths
       made ``buf_4``, 29 buffers for slew and capacitance, 13 cells sized and 1 buffer removed; +0.052 ns on its
       estimates
     - 263
   * - ``column-eco2``
     - -0.51
     - +0.05
     - 29 diodes, 1 bank input buffered, 5 buffers, 2 cells sized; +0.070 ns on its estimates
     - 32
   * - ``column-eco3``
     - +0.03
     - +0.07
     - 38 input ports buffered, 1 cell sized
     - 85
   * - ``column-eco4``
     - +0.09
     - +0.07
     - nothing to repair
     - 0

The second round's start was one correlator path (``stage2_group[0]`` to ``stage3_previous[8]``, -0.511 ns), with every
other endpoint at +0.036 ns or more. The first round's detailed route took 5 min 11 s, so the single-threaded passes
over the guides' tiles that set the time of release 1.2's first round did not recur here.

Sign-off
--------

``signoff run signoff/vtt_top.toml --record`` on ``column-eco4`` (twelve threads, the command of ``make signoff`` with
``--record``)::

    SIGNOFF PASS vtt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.088 ns (func and bist, slow corner) and hold +0.073 ns (fast corner) over every mode and corner, 30,768 timed
endpoints, 6,976 of them excepted, 153.58 mW over the storm window, static IR drop 0.49% (VDD 5.83 mV, VSS 5.75 mV),
die 5,816,007 um2 and 2,223,204 um of wire. The partition's sign-off in the same ``make signoff`` (on the views of run
partition-route-12) passed with its record: ``SIGNOFF PASS vtt_partition: 30 passed``.

Own checks
----------

``make -k checks`` on this build (the partition's views and sign-off run of partition-route-12) passed every check:

- scan shift through all 21 chains (the partition's 4 in 1,074 shift cycles), MBIST from the TAP, four-state at both
  levels;
- flat timing in every mode and corner: func and bist setup +0.033 ns and hold +0.324 ns at the slow corner, hold
  +0.073 ns at the fast corner;
- clock balance: mean skew of the top's registers against the partitions' +0.001 ns (slow) and -0.015 ns (fast), each
  correlation bank clocked 0.042 to 0.122 ns before its read registers;
- electromigration within 0.6 of the DC limit at 1.25 times storm current at both levels, both clock trunks;
- floorplans: partition 54.3% finished, top 59.1% outside the partitions, channels 4.80 um, outline 4.000:1, chains
  16 to 18 at 1,000 flops, 19 at 91 and 20 at 50.

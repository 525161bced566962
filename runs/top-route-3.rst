Top route 3 (north band at 42%, rebuilt)
========================================

The build folder was lost, and both levels were rebuilt from the committed files. The partition came back equal to
run partition-route-9 to the last digit (below). The top was built on the partition's hand-off views at 42%, the
outline of run top-grt-12 with one change: a channel between partitions is a whole number of sites, so the widest is
29.76 um (62 sites) and not 30.24 um, which the outline step had rounded 30 um up to. The die is 4,959.36 x 1,239.84
um, the band 268.38 um, and the row starts 63.36 um from the west end of the core. The top ran at eight threads from
synthesis on (variant ``base``).

Partition rebuild
-----------------

``make place-partition NUM_CORES=4`` and ``make views-partition NUM_CORES=6``, then ``signoff run
signoff/vtt_partition.toml -j 6``: SIGNOFF PASS, 30 checks passed (the command now also runs its antenna check).
Its record check compares every recorded figure of run partition-route-9 in ``runs/signoff.csv`` and finds them
equal: setup +0.095924 ns, hold +0.030152 ns, power 24.93 mW, die 1,127,526 um2. The own checks on the rebuilt
partition pass: scan shift (4 chains, 1,068 shift cycles), MBIST (clean run and the bank 3 fault), four-state (6,127
control output samples, none unknown), clock trunk (Metal5, 0.4 um), floorplan (53.2% finished) and
electromigration.

Probe on the planned partition views
------------------------------------

While the partition was routed, the top was taken through global route once against an abstract written from the
partition's placed database and the planned timing arcs (scratch variant, not kept). Its clock tree balanced every
tap within 0.14 ns of the partitions' 1.91 ns, with setup -0.01 ns on placement parasitics, and global route with
repair ended at -0.47 ns (correlator multiplier stages). The flow's hold figure there, -0.79 ns at scan inputs of the
March engine, read +0.10 ns when the same database was timed at the fast corner alone: with both corners loaded the
flow mixes their clock latencies, as the closing notes of the sign-off command describe. The flow's hold figures
below are therefore read as upper bounds of the miss, and sign-off's single-corner figures decide.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - step
     - setup (ns)
     - hold (ns)
     - note
   * - placement
     - -0.13
     -
     - placement parasitics, ideal clocks
   * - clock tree
     - -0.40
     - +0.10
     - taps 0, 2, 3, 4 and 6 delayed to between 1.96 and 2.34 ns, against the partitions' 2.07 ns

Global route
------------

Global routing ended without overflow (Metal2 32.9%, Metal3 36.4%, Metal5 27.4%). The repair on global-route
parasitics then met its sizing limit at -0.346 ns (tracker integrators), and the legalization after it undid much
of that: with a reach of 1,000 x 600 um, the legalizer moved cells up to 477 um along full rows, and the final
figure was -1.63 ns with 47 slew and 36 capacitance misses. The worst path was a register read whose ``a22oi_1``
then drove 0.22 pF to a wire buffer legalized 800 um west of it. A second slew and capacitance repair and a short
setup sizing after legalization (``flow/vtt_top/global_route.tcl``) took the step to -0.86 ns (TNS -25.85 ns), with
the tracker integrators worst (105 endpoints) and eight slew pins left, on nets whose buffers the second
legalization moved again (up to 302 um).

Row use in the band after global route, by 200 um column (cell width over row width): the rows under bank 0 (x 1,000
to 1,600 um) hold 74 to 78%, the middle 59 to 68%, while the west end beyond the pocket and the east end beyond x
4,400 um hold almost nothing. Legalization has no room near the cells that repair grows or adds.

A lower placement density was tried beside it to give legalization room (scratch variant ``d62``, ``PLACE_DENSITY
= 0.62`` in place of 0.72, from the same floorplan, six threads). Row use fell to 50 to 55% along the band, but the
placer then pulled the tracker's loop state further west towards the register block (105 of its 464 flops within 250
um of the west end) and spread the CORDIC from x 1,750 to 4,200 um: setup read -0.73 ns after placement (-0.13 at
0.72) and -0.42 ns after the tree, and global routing, which had ended at once at 0.72, needed its congestion
iterations. It was stopped there, and the route went on from the 0.72 placement.

Detailed route
--------------

The detailed router reached 0 violations at its 9th stubborn-tile pass, about 75 minutes after it started. The
flow's first antenna round then found 175 antenna violations, put in diodes and routed again from the start; that
route converged slowly at the east end of bank 0 (x 1,620 to 1,800 um, Metal5 and Metal2 shorts among the nets
that cross the bank on Metal5): 15,742 violations, then 1,807, 282, 248, 224, 216, 139, 101 and 36, about 8 to 15
minutes an iteration. Its 11th iteration then stood at one tile on a single thread for over 30 minutes, and the
step was stopped 2 hours 50 minutes after the route began. The flow now skips the antenna rounds after detailed
routing (``SKIP_ANTENNA_REPAIR_POST_DRT``), and the route was started again from the same global route.

Beside it, a copy of the clock-tree database was taken through global route with antenna repair before detailed
routing (scratch variant ``ant``). The repair put in 5 diodes and 3 jumpers and ended at 0 antenna violations, and
the step then stopped on the parasitics estimate that follows it (EST-0005, no global routes), so that route was
not started and the change was dropped.

Logic checks on the clock-tree netlist
--------------------------------------

``make check-scan-top check-mbist-top check-four-state-top`` took the top's latest database, the clock tree's
``4_cts.odb``, with the partition's final netlist:

- scan shift: PASS, 21 chains, 2,356 shift cycles at 40 ns, every bit at every scan output as sent;
- MBIST: PASS, four runs from the TAP on all 18 banks, clean, then the fails named on partition 2, correlation bank
  1 and (``MBIST_CTRL.INJECT``) correlation bank 0;
- four-state: PASS, 74,737 control output samples, none X or Z.

These are not yet the checks on the final netlist, which wait for the routed top.

Route without the antenna rounds
--------------------------------

Started again from the same global route at eight threads, the router repeated its first route to the violation
(20,205, 9,573, 8,781, 702, ... 29, 0) and ended at 0 violations after 77 minutes. ``check_antennas`` then reported
175 nets (199 pins) over the antenna rule, which the flow now leaves standing. ``make finish-top`` wrote the final
database and the merged GDS (``doc/vtt_top_routed.png``).

Sign-off timing and layout checks
---------------------------------

``signoff run signoff/vtt_top.toml -j 12 --only parasitics,slack,electrical,clocks,routing,antenna -D
results=build/vtt_top/results/ihp-sg13g2/vtt_top/base`` (its own output folder; a partial run, no verdict):

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, slow corner, func and bist
     - -2.835 ns, 242 of 6,819 endpoints, TNS -122.4 ns; worst ``u_apb.reg_addr[4]`` to
       ``u_core.u_registers.reg_rdata[7]`` (the register read select)
   * - recovery, slow corner
     - -0.236 ns, 14 endpoints, from the core reset synchronizer to the tracker's integrators
   * - hold, every mode and corner
     - +0.065 ns
   * - shift setup
     - +3.721 ns
   * - slew and capacitance, slow corner
     - 40 slew pins (worst ``_34335_/C`` 4.43 ns against 2.507 ns) and 31 capacitance pins (worst
       ``place12225/X`` 918.6 fF against 600 fF): the nets whose buffers legalization moved at global route
   * - port skew
     - 0.869 ns against 0.5 ns at one port register (``u_core.u_correlator.stage5_product_c[0]``)
   * - routing
     - 2 shorts on Metal4, VDD and VSS against the clock spine's via stacks at (2,474.34, 977.34) and (2,800.14,
       977.34) um: the band's supply via stacks land on the root buffer's and a tap's stacks at this die length
   * - antenna
     - 175 nets over the rule (worst ratio 639.7 against 200)
   * - parasitics
     - pass

The worst setup and hold paths of each mode and corner are in ``doc/paths_vtt_top.rst``.

Whole sign-off run (top-signoff-4)
----------------------------------

``signoff run signoff/vtt_top.toml -j 12 --record -D results=build/vtt_top/results/ihp-sg13g2/vtt_top/base``. Beside
the figures above: LVS finds one short, VDD with VSS with ``clk_spine``, which is the two Metal4 shorts joined
through the spine, and the static IR check, on that shorted grid, reads 3.21% (VDD) and 6.85% (VSS) against 0.64%;
neither IR figure describes the grid. Bench, gate-level simulation, equivalence, RTL proof, crossings, macros, grid,
placement, power, coverage and mutants pass. DRC finds two markers of NW.b1 (p-well width between n-wells of different nets) at (1,265.84, 1,044.08) and (3,692.72, 1,044.08) um, beside the banks; their cause was not read. The verdict is SIGNOFF FAIL, 21 passed; failed routing, antenna, ir, drc, lvs and clocks; open slack, electrical and goals.

Cause of the shorts and the fix
-------------------------------

The spine's via stacks drop from TopMetal1 through Metal4 onto the root's and the taps' pins. At the 42% die the root
(x 2,473.44 um) stood over the VDD Metal4 stripe of the P1-P2 channel (x 2,472.34 to 2,474.54 um), and of the eight
taps, four stood under band stripes (taps 1, 3, 4 and 6); two of those five buffers had a pin stack on the stripe.
``flow/vtt_top/clock_spine.tcl`` now moves each spine buffer by whole sites until it keeps 0.5 um from every Metal4
supply stripe across its row. On a floorplan of the same synthesis (scratch variant ``spinefix``) the root moved to
x 2,475.36 um and no spine buffer stands under a Metal4 supply stripe (five on this run's final database, by the same
count). The top has not been rebuilt with it.

Own checks on the routed top
----------------------------

On ``6_final.odb``: scan shift PASS (21 chains, 2,356 cycles), MBIST PASS (clean run, then fails named on partition 2,
correlation bank 1 and correlation bank 0), four-state PASS (74,737 samples), clock trunk PASS (TopMetal1 3.28 um over
4,368.7 um, 6.4 um of Metal5 jogs), floorplan: utilization 45.9% finished and die area fail, every other item passes.
Clock balance, flat timing and electromigration were not run.

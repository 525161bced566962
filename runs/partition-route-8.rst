Partition run 8
===============

Run 8 mends the three faults of run 7's sign-off: the shorts at the Metal5 clock trunk, the setup miss of 0.107 ns on a
lane path and one slew pin at a bank. It starts from the placement that the frozen RTL gave (synthesis, floorplan and
placement of the base variant were rebuilt at 04:14 and not run again here), so the clock tree and everything after it
are new::

    make route-partition NUM_CORES=4
    make finish-partition NUM_CORES=4

Clock trunk
-----------

In run 7 the trunk was a regular wire on nets flagged special and dont_touch. The detailed router dropped that wire and
routed signals through its column, and laying it again after routing shorted them (19 routing shorts, 6 DRC markers,
1 LVS short). The routers keep only special wiring of special nets as fixed metal. The trunk script now lays the same
shapes as special wiring (Metal5 runs and the via stacks with their pads) for global and detailed routing. After
detailed routing, ``clock_trunk_routed.tcl`` checks that the special wiring is still there and unchanged, removes it,
lays the identical regular wire and makes both nets ordinary again (dont_touch stays), because extraction reads only
regular wiring of ordinary nets. The check that no trunk shape comes within 0.5 um of supply metal stays in both forms.

Before the run the conversion was tried both ways on run 7's finished database, and ``check_clock_trunk.tcl`` passed on
each form::

    clock: trunk net clknet_0_clk laid on Metal5 at 0.4 um as special wiring with 3 pins
    check_clock_trunk: PASS, 2 trunk nets of vtt_partition on Metal5 at 0.4 um or wider

Rebuffer chains
---------------

Sign-off's worst path of run 7 ran through 24 single-fanout rebuffer cells in series (rebuffer2061 to rebuffer2023,
2.7 ns) between an o21ai and the last xnor2 ahead of ``i_sin_low[9]``. On run 7's global-route database there were 16
such chains of three or more cells (155 cells, the longest 24). Removing them all on the placement estimate left the
worst slack at 0.13 ns and moved that endpoint from 0.32 to 2.76 ns, with hold unchanged.

``flow/lib/rebuffer_chains.tcl`` finds the chains and removes them with ``remove_buffers`` on an explicit list, never an
empty one, and timing is repaired again, for at most three rounds. It runs after the repair that follows the tree and,
through POST_GLOBAL_ROUTE_TCL, after the flow's repair at global route, which is then followed by a last
``repair_design`` because the repair at global route comes after the flow's own slew repair there.

After the tree::

    rebuffer chains: cts round 1, 10 chains of 3 or more cells, 79 cells, longest 24
    [INFO RSZ-0026] Removed 79 buffers.
    rebuffer chains: cts round 2, 0 chains of 3 or more cells, 0 cells, longest 0
    worst slack max 0.10
    worst slack min 0.10

At global route the flow's repair (255 buffers inserted) ended at 0.026 ns and had strung a chain of 24 cells again::

    rebuffer chains: grt round 1, 6 chains of 3 or more cells, 59 cells, longest 24
    rebuffer chains: grt round 2, 3 chains of 3 or more cells, 13 cells, longest 7
    rebuffer chains: grt round 3, 2 chains of 3 or more cells, 8 cells, longest 4
    rebuffer chains: grt, 1 chains and 8 cells left after three rounds
    [INFO RSZ-0034] Found 19 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 26 nets.
    worst slack max -0.21
    worst slack min 0.10

The later rounds did not pay: each repair after a removal ended lower (0.080, -0.110, -0.148 ns on the incremental
parasitics), and one chain of eight cells is left. The flow's own report, written before the hook, read -0.01 ns
(run 7: -0.24 ns). The figure of -0.21 ns is read on incrementally updated routes. A fresh global route of the written
database in a slow-corner session gave -0.02 ns, on a 40-gate lane path (``sine[1]`` to ``i_sin_low[21]``) with no
chain in it.
The 19 slew misses found by the last repair confirm that the flow's timing repair at global route undoes its own slew
repair, which is how run 7's bank pin escaped.

Routing
-------

Both routers kept the trunk. The detailed router ran three rounds (two antenna repairs, 27 diodes) in 45 minutes and
ended clean, and the conversion after it found the special wiring unchanged::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    clock: trunk net clk laid on Metal5 at 0.4 um as regular wiring with 1 pins
    clock: trunk net clknet_0_clk laid on Metal5 at 0.4 um as regular wiring with 3 pins

The router's DRC report (``5_route_drc.rpt``) is empty, and ``make check-clock-trunk-partition`` passed on the routed
and on the finished database (``clk`` 470.2 um and ``clknet_0_clk`` 66.1 um of Metal5 at 0.4 um). The results were
copied to ``run8`` beside ``run7``.

Sign-off of run 8
-----------------

The whole configuration ran on ``run8`` (four cores, 25 minutes). Routing, DRC and LVS passed, setup passed at
+0.078 ns, and the four run-7 rows of the pending list that they covered were removed. The electrical check stayed
open, with more misses than run 7::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst g_bank[0].u_bank.u_sram.u_macro/A_DIN[18] 0.8215 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout2823/X 364.6 fF (at most 300)

All eight slew pins are bank data inputs. Their drivers are sg13g2_o21ai_1 cells, which have no larger size, on short
nets, so ``repair_design`` could not mend them by sizing and did not buffer them. The flow's own final report, with
nominal extraction, listed five of them.

ECO rounds
----------

``make eco-partition`` runs a repair round on a finished partition with sign-off's parasitics, in a flow variant of
its own. It takes out the fill cells (decap stays), lays the trunk as special wiring again, repairs, locks every cell
whose master did not change around ``detailed_placement``, removes the wires of nets whose pins changed, routes them,
turns the trunk back into a regular wire, fills and writes ``6_1_fill.odb``. The flow then makes the final report and
the GDS.

The first round (``run8-eco``) ran ``repair_design`` and ``repair_timing -setup`` only: 7 buffers and 3 resizes, 20
nets routed again, 0 router violations. Sign-off then found 4 slew pins (worst ``g_bank[2]`` ``A_DIN[4]`` at
0.653 ns, the same as before) and no capacitance miss. The second round (``run8-eco2``), again from ``run8``, first
puts a sg13g2_buf_4 at every bank input that sign-off's parasitics put over 80% of the 0.595 ns limit::

    eco: 19 bank inputs over 0.476 ns buffered
    [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
    eco: 58 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report of that round lists no slew, capacitance or fanout miss.

Sign-off after the ECO round
----------------------------

Sign-off of ``run8-eco2`` failed only on the pending row of the electrical check, which nothing under it failed any
more. With that row removed, the whole configuration was run once more on the same database (four cores, 24 minutes,
``--record``)::

    SIGNOFF PASS vtt_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 7
     - run 8
     - run 8 after the ECO round
   * - setup, slow, func and bist
     - -0.107 ns
     - +0.078 ns
     - +0.078 ns
   * - setup, slow, shift
     - +25.19 ns
     - +25.24 ns
     - +25.24 ns
   * - hold, fast, every mode
     - +0.074 ns
     - +0.087 ns
     - +0.084 ns
   * - hold, slow, every mode
     - +0.305 ns
     - +0.310 ns
     - +0.307 ns
   * - slew misses, slow
     - 1 pin, 0.623 ns
     - 8 pins, 0.822 ns
     - none
   * - capacitance misses, slow
     - 0
     - 3, 365 fF
     - none
   * - routing shorts, DRC, LVS
     - 19, 6, 1 short
     - clean
     - clean
   * - port skew, slow
     - 0.296 ns
     - 0.318 ns
     - 0.318 ns
   * - static drop
     - 0.074%
     - 0.076%
     - 0.076%
   * - utilization
     - 53.2%
     - 53.06%
     - 53.09%
   * - cell area
     - 272,634 um2
     - 270,846 um2
     - 271,178 um2

The worst setup path is now a lane multiplier path (``operand_q[11]`` to ``q_cos_low[23]``) with one rebuffer cell in
it, and the worst hold path in every mode is the ``host_rdata`` output at the fast corner (``runs/partition-paths-8.rst``).

The ECO round is part of the flow (``make eco-partition``, variant ``eco``). It takes sign-off's parasitics from a run
of sign-off's parasitics step alone on the finished database, whose SPEF equals that of a whole run apart from its date
line. ``signoff/vtt_partition.toml`` and the views target now take the ``eco`` variant. The runs recorded here were made
by hand with the same script in the variants ``run8-eco`` and ``run8-eco2``, before the target took its final form.

Views
-----

The hand-off views of ``run8-eco2`` are in ``build/vtt_partition/views-run8``, written with
``make views-partition PARTITION_VIEWS_DIR=$PWD/build/vtt_partition/views-run8 PARTITION_VIEWS_ODB=...``. Each corner
was written in its own session. The abstract's obstruction stops 6.84 um inside the north and south edges (y 6.84 to
1,100.7 um), and 285 of the partition's own shapes in those bands are kept as obstructions, among them the trunk's
Metal5 run under the clk pin and the grid's Metal5 and TopMetal1 shapes.

``make eco-partition`` was then run as a target on the base variant (run 8's routed database). It wrote variant
``eco`` with the same 19 pin buffers and 58 rerouted nets, and its netlist and DEF equal those of ``run8-eco2`` apart
from the date line.

The electromigration check (``make check-em-partition`` on sign-off's currents of ``run8-eco2``) passed, at 0.205 of
the LEF's DC limit on VDD and 0.259 on VSS (Via1 at 1.25 times the workload's current), against the 0.6 allowed.

On the ``eco`` variant the scan shift passed through all four chains (1,068 shift cycles at 40 ns), MBIST passed
(5,130 cycles), and the final floorplan check passed at 53.1% utilization. The routed picture was drawn from it.

Kit decks
---------

The kit's own KLayout decks were run on the ``eco`` variant as a cross-check of sign-off (about 45 minutes each), and
both targets failed.

* ``make drc-partition`` found no width or spacing marker. Its markers are the density and fill rules (M1.j to M5.j,
  M2Fil.h to M5Fil.h, AFil.g, TM1.c and TM2.c, one each), since the partition carries no metal fill, and 2,048
  ``metal1_pin_Offgrid`` markers inside the banks' own cells. Sign-off's drc does not check density.
* ``make lvs-partition`` ended with ``ERROR : Netlists don't match`` and gave no further detail in its logs. The cause
  was not found. Sign-off's lvs passed on the same GDS.

Both stand in ``signoff/pending`` under keys of their own.

Not run
-------

Sign-off was not run on the ``eco`` variant itself, only on its equal ``run8-eco2``.

Rebuild from a clean build folder
---------------------------------

The partition was built again from an empty build folder at commit be4a6e8 on four threads
(``make eco-partition NUM_CORES=4``, then ``make views-partition``), and sign-off was run whole on the ``eco``
variant itself::

    signoff run signoff/vtt_partition.toml -j 4 --out build/signoff/vtt_partition
    SIGNOFF PASS vtt_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    setup_slack_ns=0.078289 hold_slack_ns=0.084119 power_mw=12.316 synth_cells=15819

The ECO round again buffered 19 bank inputs and routed 58 nets again. The figures equal those of ``run8-eco2`` to the
last digit, so the flow repeats at a fixed thread count. The whole run took under 20 minutes on four cores.

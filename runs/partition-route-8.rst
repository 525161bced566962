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

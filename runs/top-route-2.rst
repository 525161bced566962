Top route 2
===========

The top rebuilt from an empty build folder against the partition's final views (run 8 with its ECO round), on the
39% outline, at eight threads::

    make views-partition NUM_CORES=4
    make finish-top NUM_CORES=8
    make eco-top NUM_CORES=8
    make eco-top NUM_CORES=4 TOP_ECO_SOURCE=build/vtt_top/results/ihp-sg13g2/vtt_top/base-eco TOP_ECO_VARIANT=base-eco2

Flow scripts as of commit cbf116e for the route, 6a7a7b0 for the first ECO round and 047c69d for the second.

What changed against top-route-1
--------------------------------

- Scan: the TAP's state and instruction flops stay out of chain 20 (the stitch looked for their tie net by an old
  name). Chain 20 has 50 flops, chains 16 to 18 have 978 each and chain 19 has 91.
- Crossings: presetn and trst_n reach the clk domain only through their clk-side reset synchronizers, which the
  reset scheme checks; their clears of their own domain are listed as scheme other with the APB and IEEE 1149.1
  reasons. The crossing check passed first on a scratch placement.
- Clock tree: the tck root's 16 loads were split behind two buffers after the tree.
- Grid: TopMetal1 feed straps in the west column and the central region (34 straps, 7,195 TopVia2 cuts), and the
  channel's TopMetal2 pair twice as wide.
- Global route: a repair on global-route parasitics (slew, capacitance, setup to 0.2 ns, hold to 0.1 ns) with the
  changed nets routed again under the congestion allowance. Without ``-allow_congestion`` on the incremental start the
  reroutes inside repair_design stopped on GRT-0232 (the first attempt).

Global route and detailed route
-------------------------------

Global route left 67 cells over by at most three tracks. Before the repair the worst setup slack read -1.06 ns; after
it +0.15 ns, hold +0.10 ns and two slew misses at antenna cells. The repair inserted 12 buffers for slew and
capacitance, 52 for setup and 83 hold buffers.

The detailed router reached 0 violations at its 19th iteration after 90 minutes, and three antenna rounds (186, then
4 and 2 diodes' worth of violations) followed; the last ended at 0 violations and 0 antenna violations. The flow's
final report read -0.82 ns (TNS -8.25 ns).

A second ``make finish-top`` had rewritten outline.mk with equal content, and the flow, which compares dates, began
the floorplan again after the route; it was stopped and the finish steps were run alone. outline.mk is now replaced
only when its content changes.

ECO rounds
----------

Both rounds repair on sign-off's own parasitics of their source (its parasitics step alone) and route only the
changed nets, in a session of their own since the router refused the reroute's guides in the repair session
(DRT-0352).

============================  =========================  ==================================
sign-off, slow corner          ``base`` (no round)         ``base-eco`` / ``base-eco2``
============================  =========================  ==================================
setup, func and bist           -1.490 ns, 96 endpoints    -1.908 ns, 3 endpoints / -0.689 ns, 49 endpoints
hold, fast corner              -0.083 ns, 11 endpoints    -0.017 ns, 13 endpoints / +0.051 ns
slew pins (slow)               20                         31 / 18
capacitance pins (slow)        24                         16 / 12
fanout                         met                        4 leaf nets at 9 / met
clock-pin slew (typical)       one pin at 254 ps          met / met
============================  =========================  ==================================

Each round's repair met setup on the parasitics it read (+0.027 and +0.011 ns), and the reroute of the changed nets
through the congested north channel lost it again on the register read path (u_apb.reg_addr to
u_core.u_registers.reg_rdata, a 641 fF net behind a buffer_2 in the first round) and on the scheduler's pending
slopes. The first round moved four register clock pins off branch nets onto leaf nets, one of them the pin with 254
ps of clock slew, and so put a ninth load on four leaves; the second moved those back to leaves with room.

Sign-off of the first ECO round
-------------------------------

The whole run on ``base-eco`` (``signoff run signoff/vtt_top.toml -j 11``, about 23 minutes)::

    SIGNOFF FAIL vtt_top (not signed off): 25 passed; failed: drc, lvs, record; open: slack, electrical, goals

- drc: one rule, via4_drw_Offgrid, 1,182,720 markers, all in the Via4 arrays that join the turned banks' Metal4
  pins to their Metal5 straps: 256 of 28,444 generated arrays had their centre on an odd nanometre, so their cut
  edges missed the 5 nm grid. bank_straps.tcl now puts each array's centre on the grid (0 of 28,459 off it on a
  scratch floorplan), and ``make grid-top`` moves the arrays of a finished top.
- lvs: only its pending row, which had no miss left to cover (the partition's GDS is now placed unchanged under its
  cell); the row was removed.
- record: runs/signoff.csv had no row for the top; the run was not made with --record.
- ir passed: static drop 0.43% on VDD and 0.46% on VSS against 0.64% (0.81% and 0.68% in top-route-1).
- macros, clocks, crossings, routing, antenna, grid, equiv, rtl, gatesim, power and the function checks passed.

Own checks on it: ``make check-em-top`` passed (worst VDD Metal1 at 0.728 of 0.6 times the DC limit) once a via's
landing pads counted as wires; every current row then matched a shape.

Sign-off of the second ECO round with the via grid repair
---------------------------------------------------------

``make grid-top GRID_SOURCE=build/vtt_top/results/ihp-sg13g2/vtt_top/base-eco2`` moved the 256 off-grid via
arrays (variant ``base-eco2-grid``), and the whole run on it (``-j 12``, about 25 minutes) read::

    SIGNOFF FAIL vtt_top (not signed off): 27 passed; failed: record; open: slack, electrical, goals
    setup_slack_ns=-0.68864 hold_slack_ns=0.050551 synth_cells=20713 power_mw=71.974

drc, lvs, macros, ir, clocks, crossings, routing and the function checks pass. Open: setup -0.689 ns at the slow
corner in func and bist (49 endpoints, TNS -17.5 ns), 18 slew and 12 capacitance pins at the slow corner, and the
locked correction-cycle goal. record failed only because the run was not made with ``--record``.

Own checks on the first round's sign-off (top-signoff-2) with partition run 8r: ``make check-flat-timing`` fails with
setup -2.012 ns (func and bist, slow) and hold -0.045 ns (fast); shift setup passes. ``make check-scan-top`` passes
(21 chains, 2,356 shift cycles at 40 ns), ``make check-mbist-top`` passes (clean run and the injected fail on bank 0
caught), and ``make check-top-floorplan`` fails on utilization alone (38.6%).

The same run made again with ``--record`` (``-j 14``, out build/signoff/vtt_top) read
``SIGNOFF OPEN vtt_top (not signed off): 27 passed; open: slack, electrical, goals``, with the same figures, and wrote
the top's rows of runs/signoff.csv.

Own checks on that final run with partition run 8r: ``make check-em-top`` passes (worst VDD Metal1 at 0.739 of 0.6
times the DC limit), and ``make check-flat-timing`` fails on setup at the slow corner in func and bist (-0.911 ns);
hold and shift pass at both corners. The static drop read 0.43% on VDD and 0.46% on VSS.

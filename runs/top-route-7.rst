Top route 7 (the new RTL to GDS, four ECO rounds)
=================================================

``make signoff`` was run as one command in the project's folder on commit 9cd10e0, at the thread counts of the
recipe. The build folder held the partition of the earlier build, so the partition's stages up to its routed
database had nothing to do. Its ECO round and hand-off views were made again; the LEF and the three Liberty views
came out byte for byte equal to those of release-1 (the GDS differs in its time stamps). The top was built from
synthesis (variant ``base``). The run started at 11:04 and ended at 13:50 (2 h 46 min) with status 2.

.. list-table:: Stages
   :header-rows: 1

   * - step
     - ended
     - note
   * - partition ECO round and hand-off views
     - 11:10
     -
   * - top to global route (seven threads)
     - 11:21
     - equal to run top-grt-15: +0.05 ns, TNS 0, no overflow
   * - detailed route and final report (twelve threads)
     - 12:00
     - the flow's report -0.13 ns (release-1: -1.15 ns)
   * - first ECO round
     - 12:17
     - from -0.70 ns on sign-off's parasitics of the route (release-1: -1.84 ns)
   * - second ECO round
     - 13:12
     - from -0.47 ns; its router stood at 84 violations in one tile pass for about 40 minutes
   * - third ECO round
     - 13:17
     - from -0.33 ns
   * - hand-off views and sign-off of both levels
     - 13:45
     -
   * - own checks, power and path reports
     - 13:50
     -

Sign-off of the third round
---------------------------

``SIGNOFF FAIL vtt_top (not signed off): 25 passed; failed: antenna, slack, electrical, levels, record; open: goals``.

- Setup +0.138 ns at the slow corner, hold +0.080 ns. The slack and electrical checks failed only because their
  pending rows no longer match anything (``nothing fails under the pending row vtt_top:slack:*: remove the row``).
- Antenna: two nets over the rule on Metal3, ``net650`` at ``output651/A`` (ratio 241.34 against 200) and
  ``port_buffer_err_data_19_net`` at ``hold14188/A`` (456.58).
- Record: the figures moved with the RTL (setup -0.580 to +0.138 ns, 6,846 to 6,952 excepted endpoints, and the
  bench's ``presetn`` count 13 to 14, since a register access now takes one ``clk`` cycle more).
- Levels: the partition's run in the same recipe failed its record check on the same bench figure. Its physical
  figures are unchanged.

The first round's result, checked alone (``--only parasitics,slack,electrical,antenna`` on ``base-eco``), read
-0.474 ns on 16 endpoints (``u_apb.reg_addr[2]`` to ``u_core.u_registers.read_word[10]``) and 3 capacitance pins
(``u_apb.reg_addr[2]`` at 354.6 fF against 300 fF, ``u_core.u_correlator.bank0_data[58]`` at 341.2 fF). No
correlation bank output was over its limit after any round.

Fourth ECO round
----------------

A fourth round with the third round's settings (``make eco-top ... TOP_ECO_SOURCE=.../base-eco3
TOP_ECO_VARIANT=base-eco4``, twelve threads, 13:52 to 13:58) put in 2 antenna diodes, found nothing to repair in
timing (+0.14 ns on sign-off's parasitics of the third round) and routed to 0 violations. From this run on
``make signoff`` makes four rounds, and the hand-off views, sign-off and own checks read ``base-eco4``.

The figures of ``base-eco4`` are in the README, from ``signoff run signoff/vtt_top.toml -j 14 --record`` (run
top-signoff-9) after ``signoff run signoff/vtt_partition.toml -j 4 --record``, both into ``build/signoff``, and from
``make checks power-reports paths-reports`` on them.

Flat timing
-----------

``make check-flat-timing`` on the third round failed at -0.148 ns in func and bist at the slow corner, on a path inside
partition 1 (``u_rotator.g_lane[0].u_lane.sine[15]`` to ``q_sin_high[23]``), which the partition's own sign-off
times at +0.112 ns. The data path reads 7.381 ns in the flat session against 7.137 ns in the partition's own, with
the same cells; the launch clock arrives through the top's spine. The difference was not traced in this run. Every
top path and every path between the levels met.

Sign-off of the fourth round
----------------------------

The first ``signoff run signoff/vtt_top.toml -j 12 --record`` on ``base-eco4`` started while the partition's own
recording run was writing ``build/signoff/vtt_partition``, which a run empties when it starts. It read no partition
verdict and no partition power: LVS stopped on the partition (``nothing shows that this macro is clean``), levels
failed (``no run of its own has judged this GDS``), power read 50.37 mW without the partitions, and DRC reported 8,192
``metal1_pin_Offgrid`` markers inside partition 3, which the third round's run on the same partition GDS did not.
Its setup (+0.138 ns) and hold (+0.080 ns) equal the third round's. The run was discarded, its record left
uncommitted, and the same command was started again once the partition's run had ended.

The second run (``-j 14``, 15:26 to 15:48) gave ``SIGNOFF OPEN vtt_top (not signed off): 29 passed; open: goals``:
setup +0.138 ns, hold +0.080 ns, antennas, DRC, LVS, levels and every electrical item clean, power 150.37 mW, IR
0.4525% at storm power. Only the die area goal stays open.

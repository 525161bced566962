Top route 12 (column floorplan at 54%, ECO rounds 2 to 4 and sign-off)
=========================================================================

The later ECO rounds of variant ``column`` (run top-route-11) and the top's whole sign-off run on the fourth, first
as a chain on the first round of run top-route-11 (commit 2eb055a, called chain A below), then the whole chain of
four rounds again from the routed top after the fixes that chain A's sign-off and the project's checks called for
(commit bde9894, chain B). Each round is ``make eco-top TOP_FLOORPLAN=column`` at twelve threads on the partition's
final column views, as ``make signoff`` chains them; sign-off is ``signoff run signoff/vtt_top.toml -j 12 --record
-D floorplan=column`` on the fourth round.

Recovery on the reset tree
--------------------------

The first round left recovery -0.106 ns on 14 reset pins of the drift tracker's integrators. The path runs from
``u_reset_sync.second_stage`` in the west group (718.6, 1,130.2 um) through an ``a21o_2`` and eleven ``buf_1`` that
global placement's repair strung over 1.2 mm of the band (x 810 to 1,966 um), 7.2 ns from the synchronizer's output
to the pin, with stages up to 1.03 ns at 175 fF. Before the round the same tree met by 0.197 ns; the round holds the
reset tree's 586 nets unchanged through its repair (a release of them once cost -1.242 ns, run top-eco-1), and its
clock step moved the capture clock. In the column's rounds every ``buf_1`` and ``buf_2`` on a recovery path under the
setup margin is now made a ``buf_4`` before repair (commit 2eb055a). On the first round's database and sign-off's
parasitics, sizing the twelve buffers took the worst recovery path to +0.58 ns.

Chain A
-------

Second round (column-eco2), on sign-off's parasitics of the first: setup -0.11 ns (tns -1.09 ns), hold +0.08 ns.
10 antenna diodes, 2 bank inputs over the slew margin buffered, 12 reset tree buffers made ``buf_4``; repair: 2
resized, 7 buffers in 11 nets (13 slew, 1 capacitance), setup +0.052 ns with one resize, no hold violation. 43 nets
routed again::

    violations after each pass: 1053, 252, 199, 6, 2, 2, 0
    detailed route 9 min 26 s (cpu 46 min 15 s); 3 nets over the antenna rule left

Third round (column-eco3, ``ECO_DONT_USE=sg13g2_buf_1 ECO_BUFFER_INPUT_PORTS=1``), on sign-off's parasitics of the
second: setup +0.07 ns, hold +0.08 ns, tns 0. 3 diodes, 37 input ports buffered, one buffer for 4 slew pins; 79 nets
routed again (306, 130, 115, 3, 1, 1, 0 violations; 5 min 36 s); 1 antenna net left.

Fourth round (column-eco4): setup +0.06 ns, hold +0.08 ns; 1 diode; one net routed again (129, 89, 90, 5, 5, 0
violations; 2 min 17 s); no antenna net left. The whole chain of rounds 2 to 4 took 14:21 to 14:52, and none of its
passes over the guides' tiles took more than seconds.

Sign-off of chain A's fourth round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF FAIL vtt_top (not signed off): 28 passed; failed: drc, goals``. Setup +0.054 ns, hold +0.079 ns, 145.39 mW,
die 5,816,010 um2, 2,156,470 um of wire; slack 63 of 63, electrical, antenna, IR, LVS, routing, equivalence and
gate-level simulation passed. The two fails:

- drc: 46 TM2.a and 135 TM2.b markers at the east end of the die (x 4,819.97 to 4,825.61 um, y 1,078 to 1,128 um).
  The band's supply link over P3's east-most VDD pin had moved its TopMetal1 strap six cut pitches (11.76 um) east to
  reach the band's straps clear of other metal, to x 4,820.74 to 4,826.64 um, past the TopMetal2 straps' end at
  4,819.20 um and the die's edge at 4,823.28 um; its TopVia2 cuts' TopMetal2 stood 1.54 um from the straps' ends.
  ``band_supply.tcl`` now keeps every link and TopMetal1 strap within the length of its net's band straps (commit
  b4aced2). Laid again on the routed top, the links stand inside: VDD 88 links, 66 with a jog (67 before), 5,610
  cuts (5,648), none left out; VSS unchanged.
- goals: nothing failed under the pending row on the die area, which sign-off asks to remove; the die-area goal
  passes at 5,816,010 um2 against 5,824,000 um2.

The project's checks on chain A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first round (column-eco, with the partition's column-eco): scan shift (partition 4 chains, top 21 chains),
MBIST (partition, and top from the TAP on all 18 banks), four-state, clock trunks, and both floorplan checks passed
(top: 57.6%, die 5,816,007 um2, channels 4.80 um, column 462.24 um, band 147.42 um).

On the fourth round with chain A's sign-off outputs:

- flat timing passed in every mode and corner: func and bist setup +0.055 ns and hold +0.283 ns at the slow corner,
  hold +0.080 ns at the fast corner;
- electromigration of the partition passed; of the top it failed on two VSS rows of the IR solver's currents that
  matched no shape: TopVia2 from (2,454.56, 653.435) to (2,449.32, 644.82) um and its twin at x 2,502.56 um, two via
  arrays of the turned banks' grid where their TopMetal1 straps cross the VSS TopMetal2 strap. ``em_check.tcl``
  looked for a via array only in the 50 um bins of the two nodes, and these arrays lay in the bin at the corner
  between them. It now searches every bin under the box between the nodes (commit bde9894); on the same run the
  top then passed, and ``make check-em-bad`` still failed on its bad input, as it must;
- clock balance failed at the fast corner on bank 1 alone: its clock at 0.821 ns against its earliest read register
  at 0.820 ns, over the limit of 0.000 ns (slow corner 0.029 ns before them; bank 0 0.099 and 0.029 ns before). The
  ECO round's bank step judged a bank's lead on the slow corner's arrivals only. In the column's rounds it now also
  takes the early arrivals, which are the fast corner's (commit bde9894); on chain A's fourth round it would move
  bank 1 one buffer up, leads 0.134 ns late and 0.041 ns early. Everything else in that check passed: mean skew
  -0.044 ns against 0.3 ns, worst pairs +0.176 ns (limit 0.27) and +0.066 ns (limit 0.22) at the fast corner.

Chain B
-------

The four rounds again from the routed top of variant ``column`` (run top-route-11), with the fixes of commits
b4aced2 and bde9894, from 15:51 to 16:54 beside run release-3 (the clean-clone build of release 1.2); then sign-off with ``--record``,
which ended at 17:22.

- First round (column-eco): on sign-off's parasitics setup -0.11 ns (the reset tree's recovery), hold +0.03 ns.
  Links VDD 88 (66 with a jog, 5,610 cuts) and VSS 88 (23, 5,456 cuts), all inside their straps; 223 antenna
  diodes; bank 1's clock moved one buffer up (leads 0.131 ns late and 0.040 ns early; bank 0 kept at 0.106 and
  0.031 ns); 2 bank inputs buffered; repair resized 11 and put 18 buffers in 21 nets (24 slew, 1 capacitance), setup
  +0.083 ns after 6 up-sizes and 2 pin swaps, one hold buffer. 227 nets routed again::

      violations after each pass: 6025, 600, 491, 83, 60 (guides tiles, 17 min 49 s), 39 (guides tiles, 6 min 23 s),
      39 (guides tiles, 6 min 18 s), 0 (stubborn tiles, 3 min 7 s)
      detailed route 38 min 7 s (cpu 1 h 30 min 58 s)

  The three passes over the guides' tiles took 30 min 30 s of the 38 min, on about one thread (cpu 43 min 26 s),
  and the stubborn-tiles pass after them, on twelve threads, cleared the last 39 violations in 3 min 7 s.
- Second round: setup -0.11 ns (recovery), hold +0.08 ns; 11 diodes, 2 bank inputs buffered, the same 12 reset tree
  buffers made ``buf_4``; repair 2 resized, 7 buffers in 11 nets, setup +0.070 ns after 3 up-sizes; 48 nets routed
  again (1293, 201, 195, 2, 0; 2 min 6 s); one antenna net left.
- Third round: setup +0.07 ns, hold +0.08 ns, tns 0; 1 diode, 37 input ports buffered, one buffer for 4 slew pins;
  77 nets routed again (253, 119, 114, 0; 2 min 8 s); no antenna net left.
- Fourth round: setup +0.07 ns, hold +0.08 ns; nothing to repair, no net changed; the route of the refilled
  database went 96, 96, 96, 5, 5, 0 in 2 min 30 s.

Sign-off of chain B's fourth round::

    SIGNOFF PASS vtt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.073 ns and hold +0.080 ns over every mode and corner, 30,672 timed endpoints, IR drop 0.44% on both rails
(VDD 5.23 mV, VSS 5.34 mV) against 0.64%, 145.39 mW over the storm window with each partition at the 24.63 mW of its
own run, die 5,816,010 um2 (goal 5,824,000 um2), 2,156,760 um of wire, DRC clean in 1,634 s (the partition and the
kit's SRAM as black boxes, each signed off on its own), LVS, antenna, routing, equivalence, gate-level simulation,
mutants and coverage passed. The figures were recorded in ``runs/signoff.csv``; against chain A's recorded figures
they moved by +0.019 ns of setup, +0.001 ns of hold, one timed endpoint and 290 um of wire.

The project's checks on chain B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k checks`` with chain B's sign-off outputs and the partition's sign-off run at its column outline: every
check passed.

- scan shift: partition 4 chains (1,068 shift cycles), top 21 chains (2,392 shift cycles); MBIST: partition, and
  the top from the TAP on all 18 banks with its fails named; four-state: no control output unknown at either level;
- flat timing in every mode and corner: func and bist setup +0.074 ns and hold +0.283 ns at the slow corner, hold
  +0.080 ns at the fast corner, shift setup +4.293 ns;
- electromigration of both levels within 0.6 of the LEF's DC limit at 1.25 times the workload's current;
- clock trunks: the partition's two Metal5 trunks at 0.4 um or wider, the top's spine on TopMetal1 at 3.28 um;
- clock balance at both corners: top against partition mean skew -0.058 ns (slow) and -0.044 ns (fast) against 0.3 ns;
  bank 0 0.100 and 0.030 ns and bank 1 0.124 and 0.042 ns before their read registers (slow, fast);
- floorplans: the partition's every check; the top's channels 4.80 um, column 462.24 um, band 147.42 um, 57.7%
  utilization outside the partitions, die 5,816,007 um2 against at most 5,824,000 um2, taps on their straps, five
  scan chains of the top's own at most 996 flops.

``make check-flat-timing-kit`` on the same outputs, which times the standard cells with the kit's later Liberty
revision (0.1.4) that neither the flow nor sign-off reads, fails in func and bist at the slow corner at -0.207 ns
(hold +0.234 ns there, +0.049 ns at the fast corner): the recovery path from ``u_reset_sync.second_stage`` to
``u_partition2/u_rotator.command_slope_in[6]``. Shift and the fast corner pass. It stays a listed weakness, as the
band's -0.148 ns did.

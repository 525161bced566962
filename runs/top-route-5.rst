Top route 5 (clean rebuild, supply links left to the ECO round)
===============================================================

Both levels were built again from an empty build folder on the committed flow. The partition took placement at four
threads and every later stage at six (``make place-partition NUM_CORES=4``, ``make views-partition NUM_CORES=6``).
The top was taken to global route twice side by side at seven threads, once with the band's supply links laid in the
floorplan stage (as committed, variant ``links``) and once with them left to the first ECO round (variant ``late``,
``VTT_FLOORPLAN_LINKS=0``).

Floorplan links against ECO links
---------------------------------

The two variants differ only in the links. Their global routes both ended without overflow. After the first repair
round, the legalization of new and resized cells moved cells up to 173.9 um with the links in place and 26.5 um
without them, and the links variant then lost slack in each round:

.. list-table:: Setup at the slow corner on global-route parasitics (``5_1_grt.log``)
   :header-rows: 1

   * - step
     - ``links``
     - ``late``
   * - first global route
     - -0.80 ns
     - -0.80 ns
   * - after repair round 1
     - -1.67 ns, TNS -221.1 ns
     - +0.05 ns
   * - after round 2
     - -2.95 ns, TNS -437.9 ns
     - +0.03 ns
   * - after round 3
     - -1.07 ns, TNS -102.1 ns
     - +0.14 ns, TNS 0
   * - largest legalization move, rounds 1 to 3
     - 173.9, 438.5, 24.5 um
     - 26.5, 105.8, 9.5 um
   * - hold
     - +0.07 ns
     - +0.01 ns

The ``links`` figures equal those of the previous rebuild with links in the floorplan (variant ``band``, six
threads) step for step, so the loss comes from the links and not from chance. The first ECO round lays the links on
the routed top clear of the signal wiring, as the second round of run top-route-4 did (run top-eco-2), so
``VTT_FLOORPLAN_LINKS`` is now 0 and ``late`` became ``base``, which ``make signoff`` builds.

Detailed route
--------------

``make finish-top NUM_CORES=12`` on ``base``.
The router ended at 0 violations in 59 minutes (``5_2_route``, 3,559 s), with 178 antenna nets left by
``check_antennas`` for the ECO round. The flow's final report read setup -1.15 ns, TNS -7.42 ns, on its own
parasitic estimates.

The flow's final report also stopped short of sign-off on its first try: sign-off's parasitics check found a net
without parasitics (``clock_delay_clk_top_tap713340``), whose name is also that of the delay cell it drives, so that
a SPEF node of the net read as a pin of the cell. ``insert_buffer`` gives a delay cell and its net one counter. The
top's final report now renames such a net (``pre_report.tcl``: two nets on this route), and the report and GDS steps
were run again on the same routed database.

First ECO round
---------------

``make eco-top NUM_CORES=12`` (variant ``base-eco``). Sign-off's parasitics of the route read setup -1.84 ns, TNS
-115.9 ns, hold +0.03 ns. The round put in 363 antenna diodes, laid the band's supply links, moved one register
clock pin off a branch net, sized the last delay cell of taps 1, 2, 5 and 6 again (their registers read 2.37 to
2.49 ns against 2.23 ns), buffered 67 nets and sized 27 cells for slew, capacitance and fanout, sized 47 cells and
swapped 22 pins for setup (-0.99 to -0.22 ns on its estimate, 3 endpoints left) and put in one hold buffer. It
routed 460 nets again to 0 violations; the router's antenna check found 18 nets. The flow's final report read
-0.02 ns.

Sign-off of the first round (``signoff run signoff/vtt_top.toml -j 3 -D results=.../base-eco --out
build/signoff-base-eco``, not recorded)::

    SIGNOFF FAIL vtt_top (not signed off): 26 passed; failed: record; open: antenna, slack, electrical, goals

- DRC (862 rules), LVS, routing, grid, clocks, power and IR pass: static drop 0.452% on VDD (5.43 mV) and 0.454% on
  VSS (5.45 mV) against 0.64%, with the links laid in the round.
- setup -0.502 ns at the slow corner in func and bist (``u_core.u_tracker.shift_line[1]`` to ``integrate_value[7]``),
  147 of 6,820 endpoints, TNS -26.24 ns; recovery -0.164 ns on 14 endpoints (``u_reset_sync.second_stage`` to the
  correlator's stage-3 registers); hold +0.014 ns.
- electrical: bank 0's A_WEN at a slew of 0.601 ns against 0.595 ns, 8 capacitance pins at the slow corner (worst
  fanout13534/X 342.7 fF against 300 fF), bank 0's A_DOUT[5] at 66.6 fF against 64 fF at the typical corner, and
  one input port without a buffer (scan_in[17], which reaches the first register of its chain directly; the flow
  buffers its inputs before scan stitching).
- 18 antenna nets (worst net13520 on Metal3 at a ratio of 494 against 200).
- record fails only on the figures that changed from top-signoff-7.

Second ECO round
----------------

``make eco-top NUM_CORES=12 TOP_ECO_SOURCE=.../base-eco TOP_ECO_VARIANT=base-eco2``. On sign-off's parasitics of the
first round the repair found 181 setup endpoints from -0.502 ns. It put in 45 antenna diodes, buffered 33 nets for
slew and capacitance (10 buffers), sized 19 cells and swapped 20 pins for setup (-0.055 ns on its estimate), put in
11 hold buffers and routed 144 nets again, to 0 violations and 4 antenna nets.

Sign-off (``--out build/signoff-base-eco2``, not recorded): SIGNOFF FAIL, 26 passed; record failed, and antenna,
slack, electrical and goals are open. DRC, LVS, routing, clocks and IR (0.452% / 0.454%) pass, and recovery is met.
Setup fell to -1.533 ns on 146 endpoints (TNS -35.8 ns), on the register read select::

    5  461.3690  2.3826  1.6251  4.6863 v fanout13553/X (sg13g2_buf_1)
    8   16.5762  0.1509  1.0319  5.7183 v fanout13552/X (sg13g2_buf_1)

The round's capacitance repair had split ``u_apb.reg_addr[2]``'s inverted fanout with two buf_1 cells on placement
estimates, and the rerouted net loads the first with 461 fF (slew 2.38 ns). The same buffers give 6 of the slew and
7 of the capacitance pins. Input port ``scan_in[17]`` still meets its first scan register with no buffer. A third
round therefore repairs without sg13g2_buf_1 (``ECO_DONT_USE``).

Third ECO round
---------------

``make eco-top NUM_CORES=12 TOP_ECO_SOURCE=.../base-eco2 TOP_ECO_VARIANT=base-eco3 ECO_DONT_USE=sg13g2_buf_1``. The
repair read -1.53 ns, -0.507 ns after slew and capacitance repair (31 nets, 5 buffers, 2 cells sized), and -0.002 ns
on 1 endpoint after sizing 16 cells and swapping 16 pins; 15 antenna diodes and 1 hold buffer went in. The router
took 82 nets again to 0 violations and found no antenna net. The flow's final report read -0.07 ns.

Sign-off of this round, stopped before DRC and LVS once the port fix below was ready (``build/signoff-base-eco3-partial``):
setup -0.576 ns on 112 endpoints (TNS -12.9 ns, the register read select), recovery and hold met, no slew pin,
6 capacitance pins at the slow corner, all on correlation bank outputs (worst bank 0's A_DOUT[5] at 73.9 fF against
64 fF), no antenna net, and ``scan_in[17]`` still without a buffer. The round was therefore run again with
``ECO_BUFFER_INPUT_PORTS=1``, which gives every input port that meets anything but a buffer a sg13g2_buf_4 of its own
(21 ports, ``err_data`` inputs ahead of their hold delay cells among them). Its repair was the same, it routed 123
nets to 0 violations and no antenna net, and the flow read -0.03 ns. That run is ``base-eco3``, the top's final
database; the run without the port buffers is kept as ``base-eco3-nop``.

Its sign-off stopped at the parasitics check: ``port_buffer_err_data_4_net`` and ``port_buffer_err_data_30_net``
had no wiring. The round had made the port buffers before the incremental global route started, and the two that
legalization left where they stood were never taken by it, while the detailed router counts no violation for a net
without guides. The port buffers are now made after the incremental start, and the ECO's routing session stops on
any signal net without wiring (``vtt_check_routed`` in ``flow/lib/checks.tcl``). On the database with the two open
nets (kept as ``base-eco3-open``) the check fails and names both; on ``base-eco3-nop`` it passes. The third round was
run a third time with that order.

That run (``base-eco3``) added the same 21 port buffers, repaired the same way, routed 123 nets to 0 violations
(``routing: every signal net has wiring``) and found no antenna net; the flow read -0.04 ns.

Sign-off (top-signoff-8)
------------------------

``signoff run signoff/vtt_top.toml -j 12 --out build/signoff/vtt_top --record``::

    SIGNOFF FAIL vtt_top (not signed off): 26 passed; failed: antenna; open: slack, electrical, goals

.. list-table::
   :header-rows: 1

   * - item
     - first round (``base-eco``)
     - second round (``base-eco2``)
     - third round (``base-eco3``)
   * - setup, slow, func and bist
     - -0.502 ns, 147 endpoints, TNS -26.24
     - -1.533 ns, 146 endpoints, TNS -35.77
     - -0.580 ns, 92 endpoints, TNS -8.15
   * - recovery
     - -0.164 ns, 14 endpoints
     - met
     - met
   * - hold, worst
     - +0.014 ns
     - +0.060 ns
     - +0.060 ns
   * - slew / capacitance pins, slow corner
     - 1 / 8
     - 6 / 7
     - 0 / 6
   * - antenna nets
     - 18
     - 4
     - 0
   * - port buffers
     - scan_in[17]
     - scan_in[17]
     - clean
   * - static drop, VDD / VSS
     - 0.452% / 0.454%
     - 0.452% / 0.454%
     - 0.452% / 0.454%
   * - DRC, LVS, routing, clocks
     - clean
     - clean
     - clean

The antenna check failed only on the pending row ``vtt_top:antenna:*``, under which nothing failed; the row is
removed. The capacitance pins left are correlation bank outputs (bank 0's A_DOUT[5] at 73.9 fF, bank 1's A_DOUT[1]
at 73.88 fF, against 64 fF). The worst setup path is still the register read select::

    5  475.9917  1.2173  0.7726  3.8313 v fanout13553/X (sg13g2_buf_2)
    1   52.2874  0.9883  1.1266  8.1240 v _29980_/Y (sg13g2_nand4_1)
    1   76.7901  1.0940  1.2632  9.3872 ^ _29981_/Y (sg13g2_a22oi_1)

Own checks on ``base-eco3`` and top-signoff-8: scan shift through 21 chains, MBIST from the TAP (clean, and faults
named on partition 2 and both correlation banks), four-state, clock balance at both corners (top registers 1.905 to
2.267 ns at the slow corner, banks 0.177 and 0.033 ns before their read registers), electromigration (worst 0.573,
a VDD Metal1 rail) and the clock trunk pass. Flat timing fails on setup, -0.707 ns in func and bist at the slow
corner; hold (+0.030 ns) and shift are met. The floorplan check fails on utilization (45.8%) and die area alone.
The partition's own checks on its rebuilt database pass as before.

With the antenna row removed, a second whole run on ``base-eco3`` (``--out build/signoff-top-check``, not
recorded)::

    SIGNOFF OPEN vtt_top (not signed off): 28 passed; open: slack, electrical, goals

and its record check found all 30 figures of top-signoff-8 again.

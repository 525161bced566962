Top ECO 2 (second ECO round of run top-route-4, with the band's supply links)
===========================================================================

The second ECO round ran on variant ``clk-eco`` (run top-route-4 after its first round, signed off as
top-signoff-5), at eight threads, with sign-off's parasitics of ``clk-eco`` (``make eco-top
TOP_ECO_SOURCE=.../clk-eco TOP_ECO_VARIANT=clk-eco2``). Its sign-off is top-signoff-6. A supply ECO then grew the
links' jogs to TopMetal2's minimum width (``make supply-eco-top``, variant ``clk-eco2s``), signed off as
top-signoff-7.

Changes in the round (``flow/vtt_top/eco.tcl``)
-----------------------------------------------

- Band supply links (``band_supply.tcl``, run top-pwr-1) laid on the routed database: 96 VDD links and 95 of 96 VSS
  links, 10 and 53 of them with a jog, 9,266 TopVia2 cuts. Every TopMetal1 strap keeps the spacing to the routed
  signal wiring, so no signal was routed again for them.
- Output ports driven by logic get a buffer (``port_buffers.tcl``): scan_out[18], [19] and [20], which sign-off's
  port_buffers check had found on the last register of their chains.
- Parasitics for repair: in the first round every net that repair made or changed had none (EST-0027, wire load
  models), which left buf_1 cells driving 1.8 mm nets. The nets are now estimated from placement first and sign-off's
  parasitics read again over them; estimates from the incremental global routes failed with RSZ-0074.
- Bank clocks: a correlation bank clocked after its earliest read register moves up its delay chain. On ``clk-eco``
  bank 0 stood at 1.967 ns against its read registers' 2.152 ns and bank 1 at 2.088 against 2.125 ns, so neither
  moved.

The round put in 52 antenna diodes, sized two tap delay cells again, buffered 16 nets for slew and capacitance,
sized 8 cells and swapped 15 pins for setup (+0.052 ns on its estimate), put in 12 hold buffers and routed 149 nets
again. The detailed route reached 20 violations in 4 passes, spent 40 minutes on one worker in the fifth, and ended
with 0 violations after 52 minutes; the router's antenna check found 2 nets.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-5 (``clk-eco``)
     - top-signoff-6 (``clk-eco2``)
   * - verdict
     - FAIL, 21 passed
     - FAIL, 24 passed
   * - setup, slow corner, func and bist
     - -0.657 ns, 41 endpoints, TNS -4.65 ns
     - -0.788 ns, 35 endpoints, TNS -3.70 ns
   * - hold, worst of all modes and corners
     - met
     - +0.056 ns (fast corner)
   * - slew / capacitance pins, slow corner
     - 25 / 19
     - 2 / 12
   * - antenna nets
     - 22
     - 2
   * - static IR drop at storm power, VDD / VSS
     - 3.17% / 6.72%
     - 0.453% / 0.472% (5.43 / 5.67 mV)
   * - DRC
     - clean
     - 53 TM2.a (the links' jogs, 1.9 um tall)
   * - routing, LVS, clocks, port buffers
     - clean but for port buffers (3)
     - clean
   * - power over the storm window
     -
     - 149.6 mW (109.1 mW in the correlation banks and partitions as macros)

The worst setup path now runs in the tracker, from ``shift_line[0]`` to ``integrate_value[7]``. The round sized its
last buffer, ``place9172``, from buf_2 to buf_4 (it moved 1.4 um), so its net was routed again; the new route loads
it with 381 fF against 97 fF before, and the path's last wire takes 0.43 ns. The cell sits just below bank 0, where
the strip between the partitions and the bank carries the band's busiest east-west demand (design review R17). The
slew and capacitance pins that remain are on nets of the same kind: ``wire13501`` (buf_1, 558.7 fF) and
``wire13526``, buffers that repair put on long nets whose routes came out longer than their estimates.

Own checks on ``clk-eco2``
--------------------------

- ``make check-clock-balance``: PASS at both corners; both banks are clocked before their read registers.
- ``make check-flat-timing``: setup -1.019 ns in func and bist at the slow corner; hold met in every mode and corner;
  shift met.
- ``make check-top-floorplan-final``: fails on utilization (45.7% finished) and die area alone.
- ``make check-clock-trunk-top``: PASS.

Supply ECO and top-signoff-7 (``clk-eco2s``)
--------------------------------------------

``make supply-eco-top`` on ``clk-eco2`` grew the 53 jogs to 2.1 um (``band supply: links already laid, 53 jogs grown
to the minimum width``), wrote ``clk-eco2s`` and its GDS; signal wiring is unchanged. Sign-off of ``clk-eco2s``
(top-signoff-7, recorded): SIGNOFF FAIL, 25 passed. DRC, LVS, routing, grid, clocks and power pass; ir failed only on
its pending row, which nothing failed under and which is removed since (0.453% VDD, 0.472% VSS, as on ``clk-eco2``);
open: antenna (2 nets), slack (-0.788 ns, as above), electrical (2 slew, 12 capacitance pins), goals (die area at
42%). ``make check-em-top`` on this run passes: the worst segment is a VDD Metal1 rail at 0.570 times the allowed 60%
of its DC limit; Metal4 0.190 (VDD), TopVia2 0.124 (VSS).

Own checks on ``clk-eco2`` (same netlist and signal wiring): scan shift through 21 chains passes, MBIST from the TAP
on all 18 banks passes with faults named on partition 2 and both correlation banks, and the four-state run passes.

``doc/power_vtt_top.rst`` and ``doc/paths_vtt_top.rst`` are generated from top-signoff-7.

Top global route 13 (register read stage)
=========================================

Release 1.0 (run release-1) left the top at -0.580 ns, on the register read select from ``u_apb.reg_addr[2]`` to
``u_core.u_registers.reg_rdata[7]``. The placed database of that run shows why: the APB bridge and ``reg_rdata`` stand
in the west pocket (x 143 to 292 um), while the line totals stand in the middle of the band (x 2,138 to 2,511 um). The
address went out to the totals' eight-to-one selects and the selected word came back, 4.5 mm of wire in one cycle.

Change
------

``vtt_registers`` registers the selected line word (a total, or a slope accumulator sign-extended to 27 bits) at the
edge after the decode, and a plain access completes one edge later. The first version registered both totals and
the slope accumulator (75 flops), and the scan stitching stopped on it::

    Error: global_place.tcl, 78 scan: 3009 clk flops need chains of 1003, over the limit of 1000

The top's clk flops fill three chains of 1,000 to within 66, so the stage holds one 27-bit word.

Figures
-------

Variant ``rb``: ``make grt-top NUM_CORES=5 VTT_CORNER_RC=1 TOP_VARIANT=rb`` (per-corner wire values, as in run
top-route-6). Function sign-off (``--only lock,design,bench,coverage,mutants``) passed on this RTL with the same two
surviving mutants as at freeze.

.. list-table::
   :header-rows: 1

   * - path class (global-route parasitics, slow corner)
     - slack
   * - address to the line word register
     - +1.158 ns
   * - line word register to ``reg_rdata``
     - +2.976 ns
   * - address to ``reg_rdata`` through the other registers' select
     - +0.092 ns
   * - tracker ``shift_line`` to ``integrator``
     - -3.171 ns
   * - whole design, after three repair rounds
     - -3.17 ns, TNS -221.26 ns, hold +0.10 ns, no overflow

The line readback closed, but the other registers' select still crossed the band twice (+0.09 ns at global route,
which the route loses), so the stage was widened to the whole answer (run top-grt-15).

The tracker loop
----------------

The worst path ran from ``shift_line[2]`` (x 2,105 um) through the line decode and the select beside the
integrators (x 1,175 to 1,632 um, in the strip under bank 0) to the saturating add (x 1,703 um) and back. Global
routing had sent two of its nets out of the band, down the channel between partitions 0 and 1, along the south strip
and up the channel between partitions 1 and 2, and the repair had buffered them there::

    wire15666/X     5.994 (1277,11)
    wire15664/X     6.249 (1452,11)
    ...
    wire15659/X     6.956 (2473,11)
    wire15658/X     7.446 (2473,968)

(arrival in ns, location in um). The placed design had 23 repair buffers in the south strip. The strip under bank 0
held 2,100 cells in 60,000 um2, the 160 integrators among them. Run top-grt-14 tried placement and routing levers on
this; run top-grt-15 took the loop apart in the RTL instead.

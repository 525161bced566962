Top route 11 (column floorplan at 54%, ECO rounds)
===================================================

The ECO rounds of the column floorplan's routed top of run top-route-10, which is now the flow's default
(``TOP_FLOORPLAN=column``, variant ``column``; run top-route-10 built it as ``col54r3``, and its folders were renamed).
Each round is ``make eco-top`` at twelve threads, as ``make signoff`` chains them: ``column-eco`` from ``column``,
``column-eco2`` from it, and the third and fourth rounds with ``ECO_DONT_USE=sg13g2_buf_1 ECO_BUFFER_INPUT_PORTS=1``.

First round (column-eco)
------------------------

The first attempt of run top-route-10 stood at three violations through 35 passes of its ECO route. A detailed
route of its database stopped after the first pass (``-droute_end_iter 1``) showed all of them on one net:
``clknet_leaf_72_u_core.u_correlator.datapath_clk_clk_top_tap4``, routed on TopMetal1 down over P2 from the band to
the south strip (y 18.7 to 1,046.8 um at x 2,958 um), where it shorted with the partition's VSS pins. The round had
moved the clock pin of ``u_core.u_correlator.bank1_data[21]``, a bank 1 read register that placement had put in the
south strip under P2 at (2,951, 11.3) um, off its branch net onto the nearest leaf buffer, 1,055 um north in the
band. ``flow/vtt_top/eco.tcl`` now keeps a register on its branch net when no leaf buffer is within 150 um; the
round kept two (1,059 um and 164 um) and moved one.

Round again, on the partition's views of run partition-route-11's second round: setup -0.42 ns and hold -0.01 ns on
sign-off's parasitics before repair; supply links laid (88 a net), 234 antenna diodes, three register clock pins and
one bank clock pin handled, 15 output ports buffered. After the clock and port changes setup read -0.71 ns, and setup
repair (sizing, pin swaps, 300 iterations) ended at -0.158 ns with 20 endpoints; 14 hold buffers. 306 nets were routed
again::

    violations after each pass: 4886, 646, 605, 55, 5, 2, 2, 0
    detailed route 34 min 29 s (cpu 1 h 1 min); 12 nets over the antenna rule left

The flow's final report read -0.01 ns.

The one-thread pass
~~~~~~~~~~~~~~~~~~~

The first "guides tiles" pass (the fifth pass above, 55 violations in, 5 out) took 27 min 29 s of the route's
34 min 29 s, with cpu 29 min 52 s: one thread, and the route's peak memory rose to 5.2 GB in it. A stack of the
running router showed the main thread waiting in ``FlexDR::guideTilesFlow`` and one worker thread in
``FlexDRWorker::init`` (``initMazeCost_connFig``), so the pass is one worker over a very large region. In that flow
each violation's nets give a worker box for every global-route guide of theirs that touches the violation, and boxes
of one direction that touch are merged into one, with no bound on the size. The round's global routes hold 263
guides over 800 um long, up to 1,346 um (``net12835`` on Metal5), so a violation on a long band net gives a worker
over a millimetre-long strip of the densest part of the top. The clock move above was not its cause: the pass ran
as long without it. Nothing in the project's flow bounds that box; it is the router's own, and it is not fixed here.
The second round's pass (below) took seconds.

Second round (column-eco2), first attempt
-----------------------------------------

On sign-off's parasitics of the first round: setup -0.28 ns, hold -0.15 ns. The hold misses were the canceller
outputs and five scan outputs (``coef*_rsp_data``, ``scan_out``), 0.12 to 0.15 ns at the fast corner: the top times
its output budgets from the clock arrival at the register nearest its mean, and that stood about 0.15 ns later than
the partitions' launch. Hold repair put in 138 hold buffers, 119 of them in the south strip under the partitions
(270 hold cells there in all, against 151), and the incremental global route ended with congestion (GRT-0115). The
route itself converged in 4 min 39 s (2,621 violations to 0), but 26 canceller nets came back routed around the die,
up to 0.997 pF each (``net578``, from P2's ``coef_rsp_data[11]`` to its hold buffer 30 um away, ran up the P2-P3
channel, along the band and down the column), and sign-off's parasitics of the result read -10.15 ns of setup on
those outputs. The third round then stopped in its antenna repair on routing congestion (GRT-0232).

The strip is three rows high and cannot take hold cells for every canceller output. A minimum output delay of
-0.3 ns on the partition's canceller outputs was tried, to hold them inside the partition, and taken back: the
partition's outputs already change more than 0.33 ns after its own mean clock arrival (run partition-route-11).
The hold path of ``coef1_rsp_data[13]`` at the fast corner on the first round's result shows the cause: the data
leaves P1's pin at 0.99 ns and reaches the port at 1.31 ns, and the budget counts from the clock at
``u_core.u_correlator.bank0_data[0]``, 1.40 ns, the register that sign-off's budget helper takes as nearest the
top's mean arrival. That register hangs on tap 4, whose tree reaches the banks' registers in the column, up to
1,050 um below the spine: the first round's log had taps 3 and 4 clocking their registers at 3.17 and 3.20 ns at the
slow corner, against the partitions' 2.0 ns. Of the first round's flops, 839 stand below the band, 372 of them on
tap 4.

Column tap (variant coltest)
----------------------------

The column's clock, as the plan's "ECO rounds and the column's clock" describes it: a ninth tap in the strip between
the banks at (2,405.76, 408.24) um, fed by a drop of the spine on double-width TopMetal1, clocks every top sink below
the banks' top edge (799.6 um). The top was built again from its floorplan in variant ``coltest`` with
``make cts-top`` and ``make grt-top TOP_FLOORPLAN=column TOP_VARIANT=coltest`` at seven threads, on the partition's
views of the second round of run partition-route-11 (the later views differ only in their obstruction slices).
``check_clock_trunk.tcl`` on the floorplan passed: 4,956.8 um of the spine on TopMetal1 at 3.28 um.

The first clock tree step failed to legalize two of the column tap's tree buffers, which the tree builder had put into
the blocked south strip beside the column at (2,135, 3.8) and (2,694, 3.8) um (DPL-0036). The south strip under the
column itself was then left open (``floorplan.tcl``), and the step passed. The tree step's report, slow corner,
placement parasitics, against the partitions' registers at 1.83 ns:

.. list-table::
   :header-rows: 1

   * - tap
     - without the column tap (variant column)
     - with it (variant coltest)
   * - column tap (clk_top_tap8)
     - none
     - 1.746 ns
   * - clk_top_tap3
     - 3.029 ns
     - 2.012 ns
   * - clk_top_tap4
     - 3.181 ns
     - 1.795 ns
   * - clk_top_tap5
     - 2.148 ns
     - 1.893 ns
   * - clk_top_tap0, 1, 2, 6
     - 1.809 to 1.924 ns
     - 1.832 to 1.885 ns

Global route: 0 overflow (25.8% of the resources used), and the flow's repair ended at setup +0.20 ns and hold
+0.07 ns in the flow's own estimate, where variant ``column`` stood at -0.10 ns and +0.10 ns at the same step. The
repair's slew report left one bank address pin, ``u_bank0.u_macro/A_ADDR[2]``, at 0.85 ns against 0.60 ns.

The routed top (variant ``coltest``, built again by ``make finish-top`` at ten threads from the floorplan on the same
views) detailed-routes to no violations in ten passes, 24 min 22 s (violations after the third to the tenth pass:
7,143, 707, 173, 43, 26, 24, 24, 2, 0), 2,131,687 um of wire, 125 nets over the antenna rule; the flow's final report
(made with ``do-finish`` after the partition's final views had replaced those it was built on) read setup +0.28 ns.
``make check-top-floorplan-final`` holds it to every target of the column floorplan: 57.6% utilization outside the
partitions, die 5,816,007 um2, channels 4.80 um, column 462.24 um, band 147.42 um, taps on their straps.

Sign-off before any ECO round
-----------------------------

``signoff run signoff/vtt_top.toml -D floorplan=column`` on ``coltest`` at ten threads, to see what the ECO rounds
face:

- slack: setup -0.298 ns, four endpoints (``u_apb.reg_addr[2]`` to ``u_core.u_registers.read_word[10]``); hold met;
- antenna: 125 nets, which the first ECO round's diodes are for;
- electrical: two bank data inputs at 0.662 ns slew against 0.595 ns, one pin at 307 fF, and ``clk_spine_root/X``
  at fanout 9 against 8: the column tap is the root's ninth buffer. The column floorplan now has seven taps along
  the spine besides the column tap (``clock_spine.tcl``);
- macros: the partition's LEF differs from the one the layout was built with, in one obstruction's slices, since the
  views were replaced during the build;
- ir: 1.69% on VDD and 1.84% on VSS against 0.64%, worst at the west end of the band (342, 1,133) um, before the
  first ECO round lays the band's supply links.

The rest passed: placement, grid, routing, LVS, equivalence, crossings, clocks, gate-level simulation, power.

Variant column
--------------

The top was then built again as ``make signoff TOP_FLOORPLAN=column`` builds it (``make grt-top`` at seven threads,
``make finish-top`` at twelve, on the final views), with the seven spine taps. Its clock tree step first moved each
bank's clock up four levels: in the column every bank data output has a repeater at the pin (``pin_repeaters.tcl``),
so ``clock.tcl`` found no read register among the pins' loads and took the earliest read arrival as 0.0 ns. It now
looks through the repeaters when no direct load is a register, and leaves the clock where no register is found.
Again from the clock tree step, every tap's registers stood between 1.80 and 2.04 ns against the partitions' 1.83 ns,
and each bank's clock was moved up two levels, to 1.74 ns for bank 0, against its read registers' earliest 1.85 ns.

First ECO round of the column-tap top (coltest-eco)
---------------------------------------------------

``make eco-top TOP_FLOORPLAN=column TOP_VARIANT=coltest`` at twelve threads on the partition's final views. On
sign-off's parasitics before repair: setup -0.30 ns (tns -0.84 ns), hold +0.07 ns. The round laid the band's supply
links, 225 antenna diodes, moved two register clock pins off branch nets and no bank clock; sizing repair reached
+0.051 ns with one cell sized and one pin swap, and no hold buffer was needed. 191 nets were routed again::

    violations after each pass: 552, 507, 52, 50, 5, 5, 0 (after the second pass listed)
    detailed route 1 h 9 min 20 s (cpu 2 h 53 min); 6 nets over the antenna rule left

Two "guides tiles" passes took most of the time: 23 min 47 s on one thread for 52 to 50 violations, then the
stubborn-tiles pass took them to 5. The flow's final report read +0.33 ns.

``signoff run --only slack,electrical,antenna,ir -D floorplan=column`` at four threads::

    FAIL  antenna      0 of 1 items passed
            fail nets: 6 nets break an antenna rule: net9705 on Metal4 at place9705/A (ratio 269.51, at most 200.00), ...
    FAIL  electrical   15 of 28 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_correlator.u_bank0.u_macro/A_DIN[27] 0.6376 ns
            (at most 0.5952), u_core.u_correlator.u_bank1.u_macro/A_DIN[27] 0.6376 ns (at most 0.5952)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_spine_root/X 9 (at most 8)
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed

Setup +0.012 ns and hold +0.067 ns over every mode and corner, and the static drop within both limits once the
band's supply links were in. ``A_DIN[27]`` of both banks is driven by one ``inv_1`` whose input, a ``nand2_1``
driving 168 fF, slews at 1.56 ns: no cell is over its own limit, so repair does not act, and the macro's pin is. The
top's ECO round now buffers such bank inputs in the column floorplan, as the partition's round does (not yet run).
The antenna nets are what the next rounds' diodes are for; the fanout is fixed by the seven spine taps above.

Variant column, built again
---------------------------

The Via4 arrays of the turned banks' pin straps (``bank_straps.tcl``) were centred on their pins, and 256 of the
2,249 arrays stood off the 5 nm grid, which sign-off's DRC of variant ``coltest`` counted as 1,182,720 off-grid Via4
cut edges. Each array's centre is now snapped to the manufacturing grid, and none of them is off it (a floorplan of
variant ``coltest2``). Variant ``column`` was built again from its floorplan with that fix (the build without it is
kept as ``column-v1``: its detailed route converged to no violations in 14 min 59 s, 2,143,502 um, 122 antenna
nets, +0.40 ns in the flow's final report). At global route: 0 overflow, setup +0.17 ns and hold +0.09 ns in the
flow's estimate, as in ``column-v1``.
Its detailed route converged to no violations in seven passes, 15 min 21 s at twelve threads, with 122 nets over the
antenna rule; the flow's final report read +0.40 ns. On the finished top, every bank strap via stands on the grid,
``make check-top-floorplan-final`` meets every target (57.5% outside the partitions, 5,816,007 um2), and
``check_clock_trunk.tcl`` passes. The routed picture is ``doc/top-route-11.png``.

First ECO round of variant column (column-eco)
----------------------------------------------

``make eco-top TOP_FLOORPLAN=column`` at twelve threads. On sign-off's parasitics before repair: setup -0.11 ns,
hold +0.03 ns; after the round's clock and port steps -0.34 ns and -0.05 ns. It put in 223 antenna diodes, buffered
the two bank inputs over 0.417 ns (both banks' ``A_DIN[27]``), held 586 reset tree nets, repaired setup to +0.083 ns
(six cells sized, two pin swaps) and put in one hold buffer. 225 nets were routed again::

    violations after each pass: 5966, 599, 512, 77, 50, 50, 0
    detailed route 32 min 23 s (cpu 1 h 59 min), 2,147,741 um; 7 nets over the antenna rule left

The first "guides tiles" pass took 11 min 16 s. The flow's final report read +0.30 ns.

``signoff run --only slack,electrical,antenna,ir -D floorplan=column`` at twelve threads::

    FAIL  antenna      0 of 1 items passed
            fail nets: 7 nets break an antenna rule: _02504_ on Metal5 at _22151_/A (ratio 365.44, at most 200.00), ...
    FAIL  electrical   21 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout12047/X 344.1 fF (at most 300)
    FAIL  slack        59 of 63 items passed
            fail recovery/func/slow_1p08V_125C: -0.10607 ns (at least 0), u_reset_sync.second_stage$_DFF_PN0_/Q to
            u_core.u_tracker.integrator[6][12]$_DFFE_PN0P_/RESET_B; 14 of 3075 endpoints miss, by 1.043 ns in all
            fail setup/func/slow_1p08V_125C: -0.038787 ns (at least 0), u_core.u_tracker.request_line[0]$_DFF_PN0_/Q
            to u_core.u_scheduler.pending_slope[1][15]$_DFF_PN0_/D; 2 of 6927 endpoints miss, by 0.0479 ns in all
    PASS  ir           2 of 2 items passed

Hold +0.080 ns. The bank input slews and the spine root's fanout, which failed on ``coltest-eco``, pass. Left after
one round: setup -0.039 ns on two scheduler endpoints, recovery -0.106 ns on 14 tracker reset pins, which the round
cannot repair since it holds the reset tree's nets, one fanout buffer at 344 fF and seven antenna nets. The later
rounds of ``make signoff``'s chain (three more) were not run in this record.

Own checks
==========

The installed ``signoff`` command signs off both levels. A few targets of the specification are outside what it
measures, and we hold them with short scripts of our own. Each check prints a line starting with its name and
``PASS`` or ``FAIL``, exits nonzero on failure, and has a bad case that feeds it a broken input and passes only when
the check fails. A missing input, an unread report and a crash are failures. The targets are in ``scripts/checks.mk``,
``scripts/clock.mk`` and ``scripts/power.mk``, with the floorplan checks in the ``Makefile`` and
``flow/vtt_top/top.mk``. ``make -k checks`` runs every target of the table below except
``power-reports`` and ``paths-reports``, and ``make signoff`` runs it after the sign-off runs of both levels.

Unless a target is given another input, each check takes the final database of its level: the ECO round's
``6_final.odb`` where it exists (the top's fourth round, ``column-eco4`` on the default floorplan, first), else the
latest stage of the base flow. The checks that read sign-off's views take them from ``build/signoff/vtt_partition`` and
``build/signoff/vtt_top``.

.. list-table::
   :header-rows: 1

   * - target
     - holds
     - runs on
     - bad case
   * - ``check-scan-partition``, ``check-scan-top``
     - every chain shifts a pattern from ``scan_in`` to ``scan_out`` in exactly its length
     - the final database of each level, written out as a netlist
     - ``check-scan-bad``: one flop in the middle of chain 2 (partition) or 17 (top) has its scan enable tied low
   * - ``check-mbist-partition``, ``check-mbist-top``
     - a clean run passes, and each injected fault is reported on the right bank
     - the final netlists, else the synthesized ones
     - ``check-mbist-bad``: a BIST write data bit of a partition bank tied low, and at the top the fail lines of
       partitions 1 and 2 swapped
   * - ``check-four-state``
     - no control output is X or Z once its domain's reset has acted
     - the RTL and the final netlists, each level alone and the top with its partitions
     - ``check-four-state-bad``: the reset taken off the flop behind ``host_ready`` (partition) or ``pready`` (top)
   * - ``check-flat-timing``
     - setup and hold across both levels in every mode at the slow and fast corners
     - sign-off's ``layout/final.v`` and ``parasitics/CORNER.spef`` of each level
     - ``check-flat-timing-bad``: a partition SPEF that does not exist
   * - ``check-em``
     - every supply segment and via within 60% of the LEF's DC limit at 1.25 times storm current
     - sign-off's ``layout/final.odb`` and ``ir/NET.current.csv`` of each level
     - ``check-em-bad``: a Metal5 segment at twice its derated limit and one short line
   * - ``check-clock-trunk``
     - the trunk from the clock root to the first buffer level is double width on its layer
     - the final database of each level
     - ``check-clock-trunk-bad``: the trunk's rule narrowed to single width on a top floorplan with its spine
   * - ``check-clock-balance``
     - insertion delay and skew of ``clk`` within the plan's bounds, within each level and between them
     - the final database of each level, at the slow and fast corners
     - ``check-clock-balance-bad``: three delay cells in front of ``u_partition2``'s ``clk`` pin
   * - ``check-floorplan-final``, ``check-top-floorplan-final``
     - the floorplan, utilization and scan targets of each level on its finished database
     - the partition's ECO round's ``6_final.odb``, the top's final database
     - ``check-floorplan-bad``, ``check-top-floorplan-bad``, on the placed databases
   * - ``check-antenna-strict``
     - no gate over a cumulative metal-to-gate ratio of 220 (limit 200), with a diode or driver counted only from the
       layers that join it, and no other antenna marker
     - the GDS of the partition's ECO round and of the top's final database, with the partitions and banks in it
     - ``check-antenna-strict-bad``: an inverter whose input runs 1 mm on Metal1
   * - ``signoff/decks/topmetal2_spacing.drc``
     - 5 um of space beside a TopMetal2 line wider than 5 um over a parallel run of more than 50 um (TM2.bR); it runs
       inside sign-off's DRC of the top, not in ``make checks``
     - the top's GDS, as sign-off's DRC reads it
     - ``check-topmetal2-bad``: two 10 um lines 4 um apart over 100 um
   * - ``power-reports``
     - writes the power integrity report of each level, and refuses a run that lacks any of its inputs
     - sign-off's run folder of each level and the electromigration check's log on it
     - ``power-report-bad``: the partition's run with its IR check taken out of ``report.json``
   * - ``paths-reports``
     - writes the three worst setup and hold paths of each mode and corner of each level (``doc/paths_LEVEL.rst``),
       and refuses a missing report, a path without a slack and a report without a path
     - sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of each level
     - ``paths-report-bad``: a run folder without path reports

Three scripts measure the top's floorplan without a verdict of their own: ``scripts/unit_cells.tcl``,
``scripts/cut_demand.tcl`` and ``scripts/congestion_map.py``. ``scripts/port_table.tcl`` writes the port table of
the integration notes. They are described at the end.

Netlist simulation
------------------

Every simulation runs in Icarus on the kit's cell models and SRAM models, with ``FUNCTIONAL`` defined, through
``scripts/netlist_sim.sh``, and leaves ``record.txt`` in its folder under ``build/checks``: the netlists and databases
it ran on, the commit, and the testbench's result lines. A step that fails before the simulation writes a ``FAIL``
record that names it.

The kit's flops have no clock-to-output delay in Icarus, so a flop at the end of a long clock branch can sample the
new value of a flop on a shorter branch in the same time step. The script therefore puts 100 ps on the ``Q`` and
``Q_N`` outputs of every flop in a run-time copy of the model. A run-time copy of the SRAM model counts each bank's
BIST writes and reads and can hold one cell stuck. Nothing changes while no cell is set stuck.

Scan shift
----------

The chains are traced in OpenROAD from each ``scan_out`` back to ``scan_in`` through buffers and inverters, and each
chain's length, polarity and falling-edge flops are written for the testbench. With ``test_mode`` and ``scan_en`` at 1,
every clock runs at 40 ns, and every reset is pulsed once before shifting. Each chain gets its own stream of 64
alternating bits, 256 bits with a one walking through 16-bit words, and then pseudo-random bits, for twice the longest
chain plus 400 cycles. ``scan_out`` is strobed 1 ns before each rising edge and must equal the bit driven a chain's
length earlier. A falling-edge flop at the end of a chain (the ``tdo`` flop) takes its bit in the same cycle as the flop
before it, so it is not counted in the delay. The top's run holds all 21 chains and the partition's its four.

In the bad case the trace still finds the chain whole, and the flop that loses its scan enable is the first from the
middle of the chain whose functional input differs from its scan input. The shift must fail on that chain.

Memory BIST
-----------

The partition alone gets one ``bist_start`` pulse and must show a rising ``bist_done`` with ``bist_fail`` low within
20,000 cycles. A second run with bit 0 of word 0x1FF of bank 3 stuck at 0 must end with ``bist_fail`` high.

At the top every run is started from the TAP. The testbench checks ``IDCODE`` (0x1565_4001), loads the ``MBIST``
instruction, starts each run with Update-DR and polls the TAP's MBIST register until it shows done after busy. Fail is
read from the capture after that, and the bank from ``MBIST_STATUS`` over APB.

.. list-table::
   :header-rows: 1

   * - run
     - TAP fail
     - ``MBIST_STATUS``
   * - clean
     - 0
     - 0x002
   * - bit 21 of word 0x137 of partition 2's bank 1 stuck at 1
     - 1
     - 0x046, partition 2 alone
   * - bit 40 of word 0x0A2 of correlation bank 1 stuck at 0
     - 1
     - 0x206, correlation bank 1 alone
   * - ``MBIST_CTRL.INJECT`` set over APB
     - 1
     - 0x106, correlation bank 0 alone

In every run, at both levels, every bank must see the whole March C-: 2,560 BIST writes and 2,560 reads on its 512
words. A bank that a run skips fails the check even where the status looks right.

The partition's bad case ties bit 5 of the BIST write data of a coefficient bank low, and the clean run must fail
with ``bist_fail`` high. The top's bad case swaps the ``bist_fail`` lines of partitions 1 and 2 at their pins, and
the run must fail because the fault in partition 2 is reported for partition 1.

Four-state run
--------------

The testbench drives every input to a known value and carries a short load: APB accesses, samples, canceller reads on
all four channels, a queued correction, an IDCODE scan through the TAP, and then each reset alone in mid-traffic. The
window of each domain opens eight cycles of its own clock after its reset is first released and stays open to the end,
so the outputs are also checked while a later reset is asserted. Outputs are sampled at every rising edge of their
clock, and a data word counts as unknown when any bit is.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - outputs
   * - top
     - ``clk``
     - ``err_ready``, ``evt_valid``, ``coefN_req_ready``, ``coefN_rsp_valid``
   * - top
     - ``pclk``
     - ``pready``, ``pslverr``, ``prdata``
   * - top
     - ``tck``
     - ``tdo``
   * - partition
     - ``clk``
     - ``corr_done``, ``host_ready``, ``host_rvalid``, ``host_rdata``, ``coef_req_ready``, ``coef_rsp_valid``,
       ``bist_done``, ``bist_fail``

Flat timing
-----------

Each mode and corner gets its own ``sta`` session. The top's netlist is linked with the partition's, the top's SPEF is
read, and the partition's SPEF is read once under each partition instance. The top's SDC is read with
``SIGNOFF_MODE`` set, and the clocks are propagated. A session fails on negative setup or hold slack, on any line from
``check_setup`` (unconstrained endpoints, unclocked registers, loops), and on any driver without parasitics other than
one that drives nothing (the tree builder's dummy loads). The trial target ``check-flat-timing-trial`` times the
synthesized top with the final partition and ideal clocks, and always ends in ``FAIL`` because it has no parasitics.

The sessions read the Liberty views that the flow closed both levels on and that ``signoff`` times them with: the
flow platform's standard cells (revision 0.1.3) and SRAMs, and the kit's SRAM folder for the 512x32 bank, which the
platform lacks. Earlier versions of the check read the kit's own standard-cell Liberty instead. That file is a later
revision (0.1.4) whose input pins carry capacitance ranges reaching 6 to 21% above the platform's single value on the
cells of the lane products that were compared (``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_xor2_1``,
``sg13g2_xnor2_1``; for example ``sg13g2_xor2_1`` pin A rise, 5.41 fF against a range up to 6.25 fF). On the fourth
ECO round of run top-route-7 every stage of the partition's worst path read slower with it, as the larger load gives,
and the path read -0.148 ns flat against +0.112 ns in the partition's own sign-off, with the same cells and
parasitics.

``make check-flat-timing-kit`` repeats the sessions on the kit's standard-cell revision. It is a listed weakness, not part
of ``make checks``: on ``base-eco4`` it fails at -0.148 ns setup in func and bist at the slow corner (hold +0.021 ns,
shift met), against +0.096 ns setup and +0.015 ns hold with the flow's views. The partition would need about 0.25 ns
more margin on its lane product paths to close on that revision.

Electromigration
----------------

The limits are read from the technology LEF's ``DCCURRENTDENSITY AVERAGE`` lines, and any other form fails. Each current
from sign-off's file is scaled by 1.25 and compared with 0.6 times the limit of its wire (times the width, taken from
the widest supply shape that holds both nodes) or its via array (times the cuts).

.. list-table::
   :header-rows: 1

   * - layers
     - LEF limit
     - held to
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
   * - TopMetal1, TopMetal2
     - 15, 16 mA/um
     - 9, 9.6 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.24 mA per cut
   * - TopVia1, TopVia2
     - 1.4, 10 mA per cut
     - 0.84, 6 mA per cut

The solver joins each cell to its rail through nodes on the cell's own pin, and those rows run at a slant between the
rail and the pin. They are counted as cell rows and not held to a wire width. The two nodes of a via row can stand up to
a few microns apart, so the via array is looked up in the box between them, in every 50 um bin under that box (with
the two nodes' bins alone, two TopVia2 arrays of the column floorplan's bank grid were missed, run top-route-12). A stacked via's landing pads carry current
along the via's extent, so each pad counts as a wire of the via's size on its metal layer. A row that lands on no
supply shape fails.

Clock trunks
------------

The trunk is the spine net from the root buffer to the partitions' ``clk`` pins at the top, and in the partition the
``clk`` port net with the outputs of the buffers on it. Every wire segment longer than 2 um must be on TopMetal1 at
3.28 um or more at the top, and on Metal5 at 0.4 um or more in the partition. Shorter pieces are via landings and jogs
into pins.

The bad case reads ``TRUNK_BAD_SOURCE``, a top database with the spine laid. The spine is now laid at the floorplan,
so the top's ``2_floorplan.odb`` serves. The default, ``build/flowt/spine.odb``, was written by a target that the
flow no longer has, so it is given on the command line.

Clock balance
-------------

``scripts/clock_balance.tcl`` runs once for each level and corner (slow and fast), the partition first, and reports
the insertion delay and skew of the rising edge of ``clk`` at every register. An arrival is taken midway between
early and late, as sign-off's mean arrival and the views count it. The limits are those of Manning-VTT plan, section
Clock skew between the levels:

.. list-table::
   :header-rows: 1

   * - limit
     - slow (ns)
     - fast (ns)
   * - top register after a partition register, worst pair of port registers
     - 0.78
     - 0.27
   * - partition register after a top register, worst pair of port registers
     - 0.58
     - 0.22
   * - mean skew between the top's registers and the partitions', either way
     - 0.30
     - 0.30
   * - bank clock after its earliest read register
     - 0
     - 0

The port registers are the registers behind the partitions' north inputs and in front of their north outputs
(``corr_*``, ``host_*``, ``bist_*``), and at the top those that drive and receive those pins. The partition's run
measures its own registers from its ``clk`` pin and writes their earliest, mean and latest arrival for the top's run
at the same corner. The top's run takes each partition's latest register as the arrival at its ``clk`` pin plus the
view's insertion delay (``max_clock_tree_path`` in the partition's Liberty), and the others below it by the spread
that the partition's run measured. A bank's read registers are found through buffers and inverters on its data pins.

Sign-off's SPEF of a level is read only when sign-off's ``layout/final.odb`` is the database checked. Otherwise
the script estimates parasitics from placement and says that every figure is an estimate. A check fails on a missing
setting, file or Liberty value, on an arrivals file of another corner, on a database without registers or port
registers, on a bank without read registers and on any driver without parasitics other than one that drives nothing.

The bad case copies the top's final database and sign-off's slow SPEF of it, puts three ``sg13g2_dlygate4sd3_1`` in
front of ``u_partition2``'s ``clk`` pin with a short wire on each new net, and must fail on a partition register
after a top register in ``u_partition2``. It needs sign-off's layout to be the top database checked.

Floorplans of the finished levels
---------------------------------

``check-floorplan-final`` runs ``scripts/check_floorplan.tcl`` on the partition's finished database. It holds
utilization to 53% within 2 points (a placed database is held to 51%), the four banks flush with their corners with
their pins facing the middle, the keep-outs, ``coef_*`` on the south edge and every other pin on the north edge inside
the gap between the banks, and four scan chains of at most 1,000 flops traced from ``scan_out`` to ``scan_in``.

``check-top-floorplan-final`` runs ``scripts/check_top_floorplan.tcl`` on the top's final database, where utilization
counts every finished cell. It holds:

- a 4:1 outline within 0.5% and a die of at most 5,824,000 um2;
- the four partitions in a row on the south strip (7.5 to 15 um) as drawn, with channels of at most 30 um and a
  band of at least 220 um above them;
- the two correlation banks at one height in the band, the west one as drawn and the east one mirrored, each within
  50 um of the middle of its channel and over none of the partitions' north pin windows;
- utilization outside the partitions of at least 53.5% (54% less rounding to rows) and every cell placed;
- every port on its edge (``coefN_*`` under partition N, the scan ports of chains 0 to 15 above their partition, the
  west ports over the band) and ``clk`` within 1% of the middle of the north edge;
- no signal pin, wire or special wire above TopMetal1;
- six taps a rail from ``signoff/vtt_top.toml``, each on a TopMetal2 strap of its own rail, within 2% of the length of
  even spacing;
- chains 16 to 18 on ``clk``, 19 on ``pclk`` and 20 on ``tck``, each of one domain and at most 1,000 flops, chain 20
  ending on the ``tdo`` flop, no TAP state or instruction flop in any chain, and chains 0 to 15 reaching their
  partition's scan pins.

The bad cases run the same scripts on the placed databases. In the partition bank 0 is turned to face north and moved
40 um east into the middle band. At the top partition 1 is moved by (20, 30) um and the west bank flipped with its pins
to the north.

Power integrity reports
-----------------------

``make power-reports`` writes ``doc/power_vtt_partition.rst`` and ``doc/power_vtt_top.rst`` with
``scripts/power_report.py``, from each level's sign-off run and the electromigration check's log on that run. The top's
report also reads the partition's run, since the drops of the two levels add. Each report gives the power at the storm
workload and where it comes from, the static drop of each rail with its share of the 2% and where it occurs, the
electromigration figures by layer and via type, and the current of each supply tap.

The generator writes nothing and fails on a run that lacks its power or IR check or their items, a figure it needs, a
file of the IR solver or an unparsed line in one. It also fails when the activity window is not the storm's, when the
tap currents do not add up to the run's power over the supply within 1%, when a hardened block has no Liberty among
the power files or counts with another power than its own run's, and when the electromigration log has no verdict, is
of another run or is older than the run. The bad case removes the IR check from a copy of the partition's
``report.json``, and the generator must fail.

Floorplan studies
-----------------

These scripts feed the plan's floorplan figures. They measure and do not judge, so they have no bad case.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - runs on
     - fails on
   * - ``scripts/unit_cells.tcl``
     - the top's own cells, flops and area by unit, with flops at the area of their scan twin, and the cells that
       drive no pin
     - a top database, such as the synthesized ``1_synth.odb`` for the plan's table
     - no database, and a table that does not hold every cell
   * - ``scripts/cut_demand.tcl``
     - at vertical cuts through the band, the nets with placed pins on both sides against the Metal3 and Metal5
       tracks that cross it above the partitions (Metal5 alone over a bank, less the bank grid's straps)
     - a placed top database, cuts every 200 um or those in ``VTT_CUTS``
     - a database without partitions
   * - ``scripts/congestion_map.py``
     - a picture of the overflow in a global-route congestion report, black free and red overflowed
     - the report of a global route
     - a report with violations of which no line could be read

Strict antenna ratios
---------------------

The kit's antenna deck takes a net as protected at every layer once a diode or a driver is on it, even where only a
higher metal joins them, and OpenROAD's abstract of the partition and the banks' LEF carry none of the metal inside
them. ``check-antenna-strict`` therefore writes a copy of the kit's deck at run time (``sed`` on its diode terms) that
counts a diode or driver only from the layers that join it, runs it with KLayout on each level's GDS and reads the
report with ``scripts/lyrdb_markers.py``. That script computes each marker's cumulative ratio from the per-layer
ratios that the deck stores, lets an ``Ant.b`` marker up to 220 stand, and fails on any other marker, on an unread
value and on a report without its items section. One run on the top took 25 minutes (run top-route-15) to 50 minutes
beside other runs.

Port table
----------

``scripts/port_table.tcl`` prints the list-tables of the signal ports and the supply taps that stand in the
integration notes. It fails on a port without a placed pin, on a pin that is on no edge of the die, on a missing or
unparsed ``[power]`` source in ``signoff/vtt_top.toml`` (or ``VTT_SIGNOFF_CONFIG``), and on a tap that lands on no
strap of its rail on the layer named.

Results
-------

The results of the final build are not recorded here yet. The runs below were made on databases of run
top-place-10, the north band floorplan at 54%, in ``build/vtt_top/results/ihp-sg13g2/vtt_top/base``.

.. list-table::
   :header-rows: 1

   * - check
     - ran on
     - result
   * - port table
     - ``3_place.odb`` of top-place-10
     - PASS: 379 signal ports in 220 rows, 95 on the north edge, 100 on the west and 184 on the south, and six taps
       a rail, each on a 10 um TopMetal2 strap of its rail
   * - port table, bad case
     - a copy of that database with the pin of ``err_valid`` removed
     - FAIL, ``port err_valid has no pin``, exit 1. A configuration with one VDD tap moved off its strap also fails
   * - top floorplan
     - ``3_place.odb`` of top-place-10, with ``scripts/check_top_floorplan.tcl`` as ``make check-top-floorplan``
       runs it
     - PASS: outline 4.000:1, die 5,816,007 um2, channels 26.40 um, south strip 11.34 um, band 234.36 um,
       utilization 54.9%, chains 16 to 20 of 978, 978, 978, 91 and 50 flops
   * - clock trunk, top
     - ``2_floorplan.odb`` of top-place-10, whose spine is laid at the floorplan
     - FAIL: 4,296.1 um of TopMetal1 at 3.28 um, and 4 segments of 3.2 um on Metal5 at 0.20 um (12.8 um), longer
       than the 2 um allowed for a via landing
   * - clock trunk, bad case
     - the same database with the spine's rule narrowed, ``TRUNK_BAD_SOURCE`` given
     - FAIL, but on the same Metal5 segments as the unmodified floorplan, so the case shows nothing until the
       floorplan passes

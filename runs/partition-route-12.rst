Partition route 12 (arithmetic repair)
======================================

The partition built again from synthesis at the column outline after the arithmetic repair (``doc/plan.rst``,
Changes after freeze): the phasor with three guard bits and the lanes taking its components whole in 17 bits. Placement
ran at four threads, the later stages and the ECO round at six, the sign-off runs at three.

Outline
-------

The first synthesis of the guarded phasor grew the scan-netlist area from about 213,800 to 217,380 um2, and the outline
step asked for a core two rows taller (die 1,085.76 x 1,047.06 um). The top's die is sized around its partitions, so
the column floorplan now fixes the partition's die at 1,085.76 x 1,039.50 um (``VTT_PARTITION_DIE_HEIGHT``). The
final netlist reads::

    outline: cells 16918 (15761 without synthesis buffers), flops 1348, banks 4
    outline: core 1078.08 x 1031.94 um, die 1085.76 x 1039.50 um, utilization at the scan netlist 48.7%

Phasor stages
-------------

The first build read -0.41 ns at global route on the phasor's last stage (``stage5`` to ``current``, 65 logic levels):
two CORDIC steps and then the rounding, which synthesis made a ripple increment over 17 bits. Stage 2 read +0.28 ns
under placement estimates against the lanes' +0.47 ns. Two changes left the arithmetic bit for bit as it was (all
65,536 angles compared in simulation against a script of the plan):

- stage 1 finds a seventh direction with its compare tree, so stage 2 holds the table and one add per component;
- step 14 and the rounding share one add, since step 14's shifted operands are at most 16 in magnitude.

Clock trunk
-----------

The second build stopped in its tree stage::

    Error: cts.tcl, 90 clock trunk: no clear path from the clk pin to the root's input

Neither branch shape from the pin to the root buffer kept 0.42 um from the root's output runs. The branch now also
tries a north-south run 2 to 16 um to either side of the root's input, and logs the choice::

    clock trunk: pin branch beside, north-south run at x = 552.13 um

ECO round
---------

The round (``column-eco``) stopped in its setup repair after removing a buffer::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Without removal (``-sequence sizeup,swap``) it reached -0.118 ns on its estimates, and sign-off read two lane
endpoints short::

    FAIL  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.098993 ns (at least 0), u_rotator.g_lane[0].u_lane.operand_i[2]$_DFF_PN0_/Q
            to u_rotator.g_lane[0].u_lane.i_cos_high[23]$_DFF_PN0_/D; 2 of 3059 endpoints miss, by 0.1276 ns in all

The path ended in an ``xnor2_1`` and a ``nand3b_1`` that drove 58 and 40 fF of wire at output slews of 0.77 and
0.57 ns, and neither cell comes in a larger size. The round now puts one ``buf_4`` beside each gate over 0.45 ns of
output slew on a path still short of its 0.1 ns margin (``ECO_DRIVER_SLEW``), and sizes again. It buffered five
drivers, and the repair found no endpoint left under the margin.

.. list-table::
   :header-rows: 1

   * - round
     - setup (ns)
     - hold (ns)
   * - routed, before the round (sign-off's parasitics)
     - -0.168
     - +0.04
   * - sizing and pin swaps only
     - -0.099
     - +0.076
   * - with the driver buffers
     - +0.104
     - +0.076

Sign-off
--------

``signoff run signoff/vtt_partition.toml --record`` on ``column-eco`` (three threads)::

    SIGNOFF PASS vtt_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.104 ns and hold +0.076 ns in every mode and corner, 25.63 mW over the storm window, 285,490 um2 of cells and
1,107,900 um of wire. Its figures are the record in ``runs/signoff.csv``. The mutant draw left six survivors, three of
30 over all modules and three of 20 in control logic, within the check's bars: a BIST read enable of a bank held on
(``vtt_sram_512x32.v``), a bank's read enable held on during writes (``vtt_bank.v``), bit 3 of a lane's read mask
(``vtt_lane.v``), the BIST fail flag held low (``vtt_pbist.v``), the held host data's load condition inverted
(``vtt_coef_port.v``) and the rotator's line load inverted (``vtt_rotator.v``). None of them lies in the repaired
arithmetic. The testbench was opened for this repair only, so no test was added for them.

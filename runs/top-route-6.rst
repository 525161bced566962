Top route 6 (wire values per corner)
====================================

Sign-off extracts the slow corner with resistance and capacitance 11% above the kit's extraction rules and the fast
corner 11% below. The flow's estimates used the platform's one nominal set of layer values, which also gives
TopMetal1 no resistance and no capacitance, although the top routes signal nets on it. A net that global routing laid
on TopMetal1 was therefore free in every estimate. On run top-route-5 setup read +0.14 ns at global route, -1.15 ns in
the flow's final report and -1.84 ns on sign-off's parasitics, and each ECO round lost slack on the nets that it
rerouted.

``flow/vtt_top/layer_rc.tcl`` reads the platform's values, adds TopMetal1 and TopMetal2 from the technology LEF
(1.28e-5 kohm/um and 1.11e-4 pF/um for TopMetal1), and sets each corner's values scaled by its sign-off factor. With
``VTT_CORNER_RC=1`` the flow reads it in place of the platform's file (``LAYER_PARASITICS_FILE``). The detailed
placement step reads it again after the flow's step has read the platform's file, and the ECO round sources it. The
default stays 0, so ``make signoff`` is unchanged.

Variant ``rc`` was built from synthesis on the partition views of the clean rebuild (``make grt-top NUM_CORES=7
VTT_CORNER_RC=1 TOP_VARIANT=rc``, then ``make finish-top NUM_CORES=4``). The comparison is the clean rebuild's
``base`` (release run, twelve threads from detailed route on).

Global route
------------

.. list-table:: Setup at the slow corner on global-route parasitics (``5_1_grt.log``)
   :header-rows: 1

   * - step
     - ``base`` (nominal values)
     - ``rc`` (values per corner)
   * - first global route
     - -0.80 ns
     - -0.68 ns
   * - after repair round 1
     - +0.05 ns
     - -16.62 ns
   * - after round 2
     - +0.03 ns
     - -1.60 ns
   * - after round 3
     - +0.14 ns, TNS 0
     - -1.56 ns, TNS -183.4 ns
   * - largest legalization move, rounds 1 to 3
     - 26.5, 105.8, 9.5 um
     - 200.3, 472.5, 9.1 um
   * - hold
     - +0.01 ns
     - +0.09 ns

The first global route is better on the heavier values, because timing-driven placement saw them too. The repair
rounds then lost it to legalization: new buffers that the repair put over the partitions were moved up to 472 um,
and the tracker's loop from ``shift_line`` to ``integrator`` stayed at -1.55 ns, with 1 ns of wire on the fanout of
``shift_line`` (a buf_16 on 0.43 pF). The tracker's registers were found from x = 0 to 3,200 um along the band.

Detailed route and sign-off parasitics
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``base``
     - ``rc``
   * - flow's final report, setup
     - -1.15 ns, TNS -7.42 ns
     - -0.64 ns, TNS -3.45 ns
   * - sign-off parasitics, setup at the slow corner (func, bist)
     - -1.84 ns, TNS -115.9 ns
     - -1.317 ns on 130 of 6,819 endpoints, TNS -26.31 ns
   * - hold
     - +0.03 ns
     - +0.097 ns
   * - slew and capacitance pins at the slow corner
     - (read in the first ECO round: 63 slew, 20 capacitance)
     - 1 slew pin (2.55 ns against 2.507 ns), 9 capacitance pins (worst 338.3 fF against 300 fF)

The ``rc`` figures come from ``signoff run signoff/vtt_top.toml -j 4 --only parasitics,slack,electrical -D
results=.../rc --out build/signoff-rc`` (not recorded). Its worst path is the register read select, as on ``base``::

     8  217.3109  0.6935  0.7069  3.7502 ^ place12948/X (sg13g2_buf_2)
     3  173.2099  0.8815  0.8031  4.7650 v place12730/X (sg13g2_buf_1)
     1   58.5933  1.0890  1.2370  8.8205 v _29888_/Y (sg13g2_nand4_1)
     1   89.5541  1.2717  1.4541 10.2745 ^ _29889_/Y (sg13g2_a22oi_1)
                                        -1.3170   slack (VIOLATED)

The nand4_1 and the a22oi_1 of the read multiplexer drive long wires back across the band, as on every earlier run.
Note that the detailed route of ``rc`` ran at four threads and that of ``base`` at twelve, so the two routes differ
by more than the wire values.

First ECO round
---------------

``make eco-top NUM_CORES=4 VTT_CORNER_RC=1 ECO_SETUP_SEQUENCE=unbuffer,sizeup,swap,buffer,split
ECO_DONT_USE=sg13g2_buf_1 ECO_BUFFER_INPUT_PORTS=1 TOP_VARIANT=rc TOP_ECO_VARIANT=rc-eco``, on sign-off's parasitics
of ``rc``. Besides the wire values, the round takes the two settings that ``make signoff`` gives only the third round
(no sg13g2_buf_1, a buffer at every input port that meets logic), and its setup repair may also buffer and split
loads, bounded at 300 iterations as before. It put in 267 antenna diodes and 26 input port buffers, buffered 39 nets
for slew and capacitance (30 buffers), and for setup removed 4 buffers, sized 24 cells, inserted 49 buffers and
swapped 60 pins, from -0.98 ns to +0.020 ns on its estimate. It rerouted 544 nets to 0 violations, and the flow's
final report read -0.13 ns, TNS -0.48 ns.

Sign-off (``--only parasitics,slack,electrical,antenna``, ``build/signoff-rc-eco``, not recorded):

.. list-table::
   :header-rows: 1

   * - figure
     - ``base``, first round (run top-route-5)
     - ``rc``, first round
   * - setup at the slow corner, func and bist
     - -0.502 ns, 147 endpoints, TNS -26.24 ns
     - -0.568 ns, 103 endpoints, TNS -24.86 ns
   * - worst path
     - tracker ``shift_line[1]`` to ``integrate_value[7]``
     - tracker ``shift_line[2]`` to ``integrator[3][13]``
   * - hold
     - +0.014 ns
     - +0.080 ns
   * - slew and capacitance pins, slow corner
     - 1 slew, 8 capacitance
     - no slew, 4 capacitance (bank 0's A_DOUT, up to 71.46 fF against 64 fF)
   * - antenna nets
     - 18
     - 25 (worst ratio 360.8 against 200, Metal3)

The register read select no longer leads after one round, but the tracker's loop does, at the same slack as on
``base``. The values per corner bring the route 0.5 ns nearer to sign-off and leave fewer slew and capacitance pins. They
do not close the loop paths, whose registers the placer spreads over 3 mm of the band.

Second ECO round and the nominal route with the new round
---------------------------------------------------------

A second round with the same settings (variant ``rc-eco2``, eight threads) repaired from -0.57 ns to +0.035 ns on its
estimate, rerouted 133 nets to 0 violations, and the flow's final report read -0.15 ns. Sign-off (``--only
parasitics,slack,electrical,antenna``, not recorded) read -0.591 ns on 111 endpoints (TNS -23.65 ns), again on the
tracker's loop (``shift_line[2]`` to ``integrator[7][15]``), with 5 capacitance pins on bank 0's outputs and 2
antenna nets at partition repeaters. A second round therefore gains nothing on these paths.

The same first round on the nominal route (``base``, variant ``base-ecorc``, four threads) repaired to -0.253 ns on
its estimate, like the nominal round. Its routing stood at one violation from its 14th iteration and was stopped
after 48 iterations and 2 h 45 min, so it has no sign-off figures.

What follows
------------

The loop paths need their registers together. The next floorplan work keeps the tracker and the register read
multiplexer each in one region of the band and judges it at global route with the values per corner, where the
estimate now comes within 0.5 ns of sign-off.

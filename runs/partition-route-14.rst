Partition route 14 (a driver of its own at each bank input)
============================================================

The partition built again from placement at the column outline, with one ``sg13g2_buf_4`` put in after placement
beside each driven input of its four banks (``flow/lib/antenna_cells.tcl``, BANK INPUT DRIVERS). Placement ran at
four threads, the later stages and the ECO round at six, and the sign-off runs at six.

Cause
-----

On the GDS of run partition-route-13, ``make check-antenna-strict-partition`` read 233.3 from Metal3 up at the gate
of ``A_BIST_ADDR[4]`` inside bank 0, in each partition. The routed net (``net1269``) ran from the pin down one Metal2
step and then 170 um east on Metal3 along the bank's pin edge, inside the keep-out, to a repair buffer east of the
bank (``wire1273``), with one Metal4 hop near its end. The pin's diode (17 um south of the pin) and the net's driver
joined it only through a Metal4 drop at x 221.28 um. Up to Metal3 the gate therefore saw 34 um2 of Metal3 alone:
169 of the 233.3. OpenROAD's antenna check counts the diode on the net at every layer and passed it.

Change
------

Each driven bank input gets a driver of its own, placed beside its pin just outside the 12 um keep-out and
legalized there, so that the pin's net holds the pin, that driver and the pin's diode. All of that net's metal lies
near the pin whatever layers the router takes; the long net ends on the driver's input, a standard gate of 1.57
times the bank gate's area. Drivers and pins' nets are dont_touch. The clock pins are left to the tree. The log
reads::

    antenna: 356 bank inputs with a sg13g2_buf_4 of their own, the farthest 35.7 um from its pin

Inserting the diodes after the repair at global route first stopped with ODB-0373, since the database refuses a new
connection to a dont_touch net: the pass now lifts the hold while a diode joins the net. The global route then
reads 44 antenna violations on OpenROAD's count before its repair, and 0 after it, and 360 bank input diodes.

Timing
------

The ECO round repairs setup on sign-off's parasitics. At its margin of 0.1 ns it reached +0.087 ns on its estimates,
and sign-off then read -0.014 ns on a lane path (``u_lane.cosine[3]`` to ``u_lane.i_cos_low[22]``), 0.101 ns below
the estimate. The round now repairs to 0.2 ns (``ECO_SETUP_MARGIN``, column outline) and ran again from the same
routed database: it still reached +0.087 ns on one lane endpoint, with 89 sizings, and sign-off reads +0.056 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run partition-route-13
     - run partition-route-14
   * - sign-off
     - PASS, 30 checks, record included
     - PASS, 30 checks, record included (renewed by a ``--record`` run first)
   * - setup, slow corner
     - +0.032 ns
     - +0.056 ns
   * - hold, fast corner
     - +0.077 ns
     - +0.071 ns
   * - power over the storm window
     - 25.64 mW
     - 25.78 mW
   * - static IR drop
     - 0.07%
     - 0.07% (0.82 mV)
   * - cell area
     - 285,490 um2 (recorded figure of run partition-route-12)
     - 293,570 um2
   * - placed cells
     - 20,726
     - 21,122

``make check-antenna-strict-partition`` passes: no gate reads over 220, and no gate inside a bank has a marker. The
highest are two standard gates at 200.4 (435.52, 217.52 um) and 200.1 (853.635, 216.16 um), on their own nets'
Metal2 and Metal3 without a diode, which stand::

    antenna markers up to a ratio of 220: 20
    PASS: no marker in build/checks/antenna-strict/vtt_partition.lyrdb

Top route 15 (a driver of its own at each correlation bank input)
==================================================================

The top built again from synthesis on the column floorplan at 54%, on the views of run partition-route-14, with one
change of its own: each driven input of the two correlation banks gets a driver of its own beside its pin, put in
after global placement (``flow/vtt_top/post_global_place.tcl``, ``flow/lib/antenna_cells.tcl``). Global placement and
the tree ran at seven threads, the later stages and the four ECO rounds at twelve.

Cause
-----

The partition's bank 0 gate of ``A_BIST_ADDR[4]`` read 233.3 on the strict antenna deck because its diode and driver
joined the pin's net only through Metal4 while the net ran 170 um on Metal3 along the pin edge
(``runs/partition-route-14.rst``). The top's banks have the same exposure: on the GDS of run top-route-14, 283 of the
306 driven inputs of its banks sat on nets with other loads or with a driver more than 40 um away, although none read
over 200.5 there.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - run
     - drivers
     - global route, setup after the third repair round
   * - top-grt-20
     - ``sg13g2_buf_4``, driver and net held
     - stopped in the first repair: ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net10044``
       (``bank_driver12050/A is dont_touch``), a net from one placement buffer to the drivers of the same pin of both
       banks
   * - top-grt-20
     - ``sg13g2_buf_4``, net held
     - -15.14 ns (rounds: -28.45, -6.66, -15.14 ns), slews up to 21.85 ns
   * - top-grt-21
     - ``sg13g2_buf_1``, net held
     - +0.09 ns, hold +0.10 ns, no overflow on any layer
   * - top-grt-21 (variant ``columnb``)
     - none
     - -1.73 ns

The banks' pins face the 70 um strip between them, which also holds their read and write registers and the 128
output repeaters. With ``sg13g2_buf_4`` drivers the strip's rows held 31,307 um2 of cells in 38,926 um2 (80%) after
placement, and the repair rounds' legalization moved cells up to 530 um: the MBIST march logic and the write-word
inverters ended on nets of 437 to 685 um. ``sg13g2_buf_1`` halves the drivers' area, and repair may size them. The
log of run top-grt-21 reads::

    antenna: 306 correlation bank inputs with a sg13g2_buf_1 of their own
    antenna: the farthest correlation bank input driver stands 33.3 um from its pin
    antenna: 1005 sg13g2_antennanp cells on 958 nets of partition and bank pins and 46 nets of top input ports
    grt: after repair round 3
    worst slack max 0.09

ECO rounds
----------

The first ECO round stopped at its repair with ``[ERROR EST-0104] inconsistent parasitics state``: the round's cell
swaps (nine reset tree buffers made ``sg13g2_buf_4``), diodes and supply connections are database edits, which left
the estimator holding some nets' parasitics invalid. The round now estimates the nets from placement again and reads
sign-off's parasitics again over the rest just before its repair (``flow/vtt_top/eco.tcl``), and all four rounds ran
from there.

.. list-table::
   :header-rows: 1

   * - round
     - setup before repair (sign-off parasitics)
     - setup reached by repair
     - diodes from repair_antennas
     - OpenROAD's antenna check after the route
   * - 1
     - -1.07 ns
     - +0.058 ns (margin 0.05 ns)
     - 197
     - 4 nets
   * - 2
     - -0.20 ns
     - +0.065 ns
     - 7
     - 1 net
   * - 3
     - +0.07 ns
     - +0.051 ns (hold)
     - 1
     - 0
   * - 4
     - +0.07 ns
     - +0.242 ns (margin 0.2 ns)
     - 0
     - 0

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run top-route-14
     - run top-route-15
   * - sign-off
     - PASS, 30 checks (``--record`` run)
     - PASS, 30 checks (``--record`` run); the first run passed every other check and failed ``record`` on the wire
       length, 2,233,212 um against 2,308,660 um recorded
   * - setup, every mode and corner
     - +0.063 ns
     - +0.212 ns
   * - hold, fast corner
     - +0.050 ns
     - +0.081 ns
   * - power over the storm window
     - 153.34 mW
     - 153.01 mW
   * - static IR drop
     - 0.51% (6.09 mV)
     - 0.48% (5.79 mV)
   * - flat timing (``make check-flat-timing``)
     - setup +0.032 ns, hold +0.051 ns
     - setup +0.056 ns, hold +0.083 ns
   * - clock balance, mean skew top less partitions
     - -0.076 ns slow, -0.050 ns fast
     - -0.042 ns slow, -0.035 ns fast
   * - utilization outside the partitions, finished
     - 59.5%
     - 59.2%

``make check-antenna-strict-top`` (25 minutes) passes: no marker over 220, and the only markers are the partition's
two standard gates at 200.4 and 200.1, once in each partition; no top net reads over 200, and no bank gate has a
marker. Scan shift (21 chains), MBIST from the TAP on 18 banks, four-state, EM, the clock trunk and the top's
floorplan check pass on this database, and the port table (``scripts/port_table.tcl``) is equal to the one in the
integration notes.

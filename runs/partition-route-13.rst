Partition route 13 (bank input diodes)
======================================

The partition built again from synthesis at the column outline with one ``sg13g2_antennanp`` at each driven input of
its four banks, put in after the repair at global route (``flow/lib/post_grt.tcl``). Placement ran at four threads, the
later stages and the ECO round at six, and the sign-off run at six.

Cause
-----

The banks' LEF gives each input pin a partial metal area and a gate area, and OpenROAD's antenna repair at global route
ended with no violation. A bank's own input wiring still takes part of the antenna limit in the GDS, and the wiring
that the router lays to the pin adds to it, so the pins get diodes whatever the router's count. The global-route log
reads::

    [INFO GRT-0012] Found 0 antenna violations.
    antenna: 302 sg13g2_antennanp cells at macro inputs

The pins of a bank's address and control field stand 0.51 um apart behind the bank's 12 um halo, so legalization put
those diodes 17 to 31 um from their pins. Inputs tied by ``sg13g2_tiehi`` (the bit masks and ``A_DLY``) get none.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run partition-route-12
     - run partition-route-13
   * - sign-off
     - PASS, 30 checks
     - PASS, 30 checks, record included
   * - setup, slow corner
     - +0.104 ns
     - +0.032 ns
   * - hold, fast corner
     - +0.076 ns
     - +0.077 ns
   * - power over the storm window
     - 25.63 mW
     - 25.64 mW
   * - static IR drop
     - 0.07%
     - 0.07% (0.82 mV)

The partition now holds 20,726 placed cells at 54.5% utilization.

``make check-antenna-strict-partition`` (the kit's antenna deck with a diode or driver counted only from the layers that
join it) reads two gates over the limit of 200, both inside a bank's GDS::

    marker Ant.b_Metal3 ratio 233.3 in vtt_partition at polygon: (215.665,884.87;215.665,885.855;215.795,885.855;215.795,884.87)
    antenna markers up to a ratio of 220: 10

The second gate, at (715.26, 826.51), reads 200.3 and stands. The first, 40 um inside bank 0 above its address field,
reads 233.3 against the 220 allowed, and 171 of it is Metal3. A KLayout netlist probe at the gate traces it to
``A_BIST_ADDR[4]`` of bank 0. The router runs that net about 190 um east on Metal3 along the bank's pin edge, inside
the halo, before it climbs to Metal4, and the pin's diode, 22 um south of the pin, joins the net only through a Metal4
drop. At Metal3 the gate therefore sees neither the diode nor its driver. The gate stands in each of the four
partitions and is a listed miss with its figure.

Top route 14 (antenna diodes and TopMetal2 spacing)
===================================================

The top built again from synthesis on the column floorplan at 54%, on the views of run partition-route-13, with three
layout repairs and nothing else changed:

- a diode at every partition input pin, every gate that a partition output drives and every bank input, put in before
  global routing and kept through every repair (``flow/lib/antenna_cells.tcl``)
- the 10 um TopMetal2 pairs 5 um apart instead of 4 um (TM2.bR), with the VSS supply taps 1 um further north
- the fourth ECO round repairing setup to 0.2 ns instead of 0.05 ns (``TOP_LAST_ECO_SETUP_MARGIN``)

Global placement and the tree ran at seven threads, the later stages and the ECO rounds at twelve.

Cause
-----

The GDS of run top-route-13 had four nets over the antenna limit when a diode or driver counts only from the layers
that join it: output port buffers that an ECO round put behind partition outputs, at 422 to 424 on Metal4 against 200.
The diodes of that build went in once, before global routing, and only on partition nets that spanned more than 50 um
at the top. The partition's own metal counts on such a net, so the span says little, and a repair or port buffer
later puts a new gate behind the partition pin with no diode beside it.

The TopMetal2 pairs over the partitions and the band stood 4 um apart over the whole length, 14 pairs against the
5 um that the kit asks beside a line wider than 5 um over more than 50 um. Sign-off's DRC does not run that rule, and
the kit's own TM2.bR finds nothing on two parallel lines (``make check-topmetal2-bad``), so a deck of our own now runs
in sign-off's DRC.

Diodes
------

The first global route (run top-grt-19) put a diode back at every pin after each repair when its diode had been
legalized more than 20 um away, so a bank's pin field collected diodes round after round: its third round ended at
-7.86 ns, with bank pins at up to 9.6 ns of slew and fanout buffers at 11 loads against 8. Counting the diodes that a
net has stopped that, but one net can carry up to five neighbouring bank pins, each with its own diode, and the third
round still ended at -0.68 ns with fanout buffers at 9 and 10 loads. Places of one net within 20 um of each other now
share a diode. The third global route reads::

    antenna: 948 sg13g2_antennanp cells on 785 nets of partition and bank pins and 46 nets of top input ports
    grt: after repair round 3
    worst slack max 0.06
    worst slack min 0.09

with no overflow on any layer. The ECO rounds then added:

.. list-table::
   :header-rows: 1

   * - round
     - repair_antennas
     - ahead of repair
     - after repair
     - setup before repair (sign-off parasitics)
   * - 1
     - 203
     - 24
     - 10
     - -0.60 ns
   * - 2
     - 7
     - 6
     - 9
     - -0.25 ns
   * - 3
     - 0
     - 18
     - 6
     - -0.01 ns
   * - 4
     - 0
     - 0
     - 6
     - +0.07 ns

Flat timing
-----------

The first sign-off of this build passed, and ``make check-flat-timing`` read -0.061 ns in func and bist at the slow
corner, from ``u_partition3/u_rotator.corr_done`` through the top's scheduler to ``event_count[15]``. The top's own
view read +0.080 ns on that path: the partition's output buffer drives its real load 0.058 ns later in the flat
netlist than its Liberty view says, and the spine's root reaches the capturing top registers 0.057 ns earlier. The
fourth round ran again from the third round's database with a setup margin of 0.2 ns, and reached it with 9 sizings
and 8 pin swaps::

    final |       0 |       9 |        0 |      0 |     8 |    +0.0% |    0.207 |        0.0 |        0.0 |      0 |

Flat timing then read +0.032 ns in func and bist at the slow corner, the partition's own worst path.

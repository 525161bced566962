Partition route 9 (band outline)
================================

The partition was reshaped for the top's north band floorplan: the same area at 53%, wider than tall. The outline
step gave a core of 1,176.00 x 945.00 um and a die of 1,183.68 x 952.56 um (1,127,526 um2 against the goal of
1,129,500 um2), with the four banks at the corners, a north gap of 342.72 um between the north banks for the pins and
a middle band of 562.32 um. Everything else in the flow stayed as in run 8. The first build ran at four threads, the
rebuild from the clock tree at six.

First build
-----------

Sign-off (storm window) passed timing and power but failed routing and LVS on one short::

    FAIL  routing  rules/Short/Metal5: clk and clknet_0_clk at 591.720 569.095 um
    FAIL  lvs      shorts: clknet_0_clk [clkbuf_0_clk/X (591.60, 568.89)] with clk [clkbuf_0_clk/A]

The tree builder had put the root buffer right under the clk pin. The trunk's drop from the pin came down onto the
root's output stack and then ran east to the input, over that stack. The trunk script (clock_trunk.tcl) now lays
the root's output branches first and gives the pin's branch the first of two shapes that keeps 0.42 um from all of
them: a drop under the pin, or a run along the pin edge and a drop onto the input. Here the second was taken.

Rebuild
-------

Rebuilt from the clock tree with the fixed trunk, then the ECO round and the views. Sign-off of the eco variant, with
power and IR over the storm window of the workload run, recorded with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - run 8r
     - run 9
   * - die (um)
     - 1,018.08 x 1,107.54
     - 1,183.68 x 952.56
   * - setup, slow, func and bist (ns)
     - +0.078
     - +0.096
   * - hold, fast (ns)
     - +0.084
     - +0.030
   * - static IR drop
     - 0.076% (run average)
     - 0.071% (storm window)
   * - power (mW)
     - 12.32 (run average)
     - 24.93 (storm window)
   * - utilization, finished
     - 53.1%
     - 53.2%
   * - electromigration, worst ratio (make check-em-partition)
     - 0.259 (VSS Metal1)
     - 0.240 (VSS Metal1)

The verdict is SIGNOFF PASS with 29 checks passed. The power doubled because sign-off now averages over the storm
window only, where the banks draw 4.7 mW against 1.2 mW over the whole run.

Rebuild from an empty build folder
----------------------------------

The partition was rebuilt from the committed files (placement at four threads, the rest at six; ``make
place-partition NUM_CORES=4``, ``make views-partition NUM_CORES=6``). Sign-off of the rebuilt eco variant gave SIGNOFF
PASS with 30 checks, the command's antenna check now among them, and its record check found every figure recorded
from this run equal (setup +0.095924 ns, hold +0.030152 ns, 24.93 mW). The power report regenerated from it is
unchanged. Run top-route-3 describes the rebuild of the top on these views.

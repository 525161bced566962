Top route 13 (arithmetic repair)
================================

The top built again from synthesis on the column floorplan after the arithmetic repair (``doc/plan.rst``, Changes
after freeze), on the hand-off views of run partition-route-12, by ``make signoff`` in the project's folder: seven
threads through global route, twelve after it, and the four ECO rounds as committed.

Scan limit
----------

The top's ``clk`` flops fill three chains of at most 1,000, and the scan stitching at global placement stops on a
count above 3,000. Three versions of the tracker's normalization met it:

.. list-table::
   :header-rows: 1

   * - tracker
     - ``clk`` flops
     - stitching
   * - a normalize stage of its own (totals, shift and line, 64 flops) and a real-axis flag through the seven CORDIC
       stages (14)
     - 3,078
     - ``scan: 3078 clk flops need chains of 1026, over the limit of 1000``
   * - fold and shift in the trigger cycle, real-axis totals starting with z one LSB short
     - 3,001
     - ``scan: 3001 clk flops need chains of 1001, over the limit of 1000``
   * - the same, with a one-LSB larger step in iteration 1 instead
     - 3,002
     - ``scan: 3002 clk flops need chains of 1001, over the limit of 1000``
   * - the same, with the larger step in iteration 2
     - 3,000
     - ``scan: chain 16 on clk has 1000 flops`` (and 17 and 18)

Stage 1's z register runs iterations 0 and 1, whose steps (8,192 and 4,836) leave its two LSBs at 0, so synthesis
removes them. An odd start or an odd step in iteration 1 kept them. Stage 2 holds all 16 bits anyway, so the
correction moved there, into the state (1.5 x 2^20, -0.5 x 2^20) that only the starts (2^20, 0) and (0, -2^20) reach
at iteration 2. The count was last recorded as 2,988 (run top-grt-15), and the repair's final RTL sits exactly at the
limit. A generic synthesis of the tracker alone (Yosys ``synth``, not committed) gave the same flop count for the old
and the final tracker.

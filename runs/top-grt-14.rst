Top global route 14 (placement and routing levers on the tracker loop, dropped)
==============================================================================

Four levers were tried on the placement of run top-grt-13 to keep the tracker's loop inside the band and together.
Each ran from synthesis or from the tree at five or six threads with per-corner wire values. None reached a usable
global route, and none is in the flow.

Tracker loop fence
------------------

The loop's 464 registers and the 2,355 gates in their fan-in (51,944 um2) were fenced into x 1,880 to 2,210 um over
the band's height (89,813 um2, 58%), as a power-domain group, which is how the global placer reads a fence. The placer
counted 218,138 um2 of fixed cells inside the 89,813 um2 fence, set its density to -0.48 and stopped::

    [INFO GPL-0017] Fixed instances area:       218138.054 um^2
    [INFO GPL-0019] Utilization:                   -48.954 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

This is the fault that run top-place-10 met with unit fences at 54%.

Higher placement density
------------------------

``PLACE_DENSITY=0.85`` with the bank output repeaters (variant ``rd``): -16.82 ns at the first global route, -3.57 ns
after three repair rounds, and hold -2.63 ns.

No global routing below the band
--------------------------------

``set_global_routing_region_adjustment`` at 1.0 on Metal2 to TopMetal1 over the channels between the partitions and
the columns beside the end partitions, on the tree of run top-grt-13 (variant ``rg``). The first global route read
-0.95 ns against -15.56 ns with those columns open, so the detours had been the cause of most of the estimate.
Repair then moved buffers up to 204 and 461 um in legalization, the rerouted nets read -9.11 ns and -2.12 ns after
the first two rounds, and the third round's incremental route stopped::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (179, 1) usage=65535 limit=3400

Cell-free strips under the banks
--------------------------------

A hard keep-out over the strip under each bank, first leaving three rows under the bank's pin edge and none along the
partitions, then three along the partitions (the clock spine's taps stand two rows above them) and six under the
bank. The first stopped in detailed placement on 142 repair buffers over partition 1 and in the strip, beyond the
placer's default reach, and on four clock taps left inside the keep-out. With a reach of 1,000 x 600 um after the
placement repair (kept in ``post_place.tcl``), the tree's own legalization stopped on bank 0's read registers in
three rows, and then, with six, on registers of the read stage and clock buffers in the four rows along partition 0
under the west keep-out::

    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

What followed
-------------

The loop's select and add were given a cycle each in the RTL (run top-grt-15), which no longer depends on where the
placer puts the line registers.

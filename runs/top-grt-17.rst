Top global route 17 (Metal5 over a bank, and the band at 54% with Metal5 whole)
=================================================================================

Runs top-grt-9 to top-grt-11 and top-grt-16 overflowed where the band's nets cross a correlation bank, in cells
that the global router gave 7 or 8 of Metal5's 17 tracks. The bank's obstructions end at Metal4 and the bank grid
took no part, so we looked for the cause in the router first.

Cause
-----

A small die (1,300 x 1,350 um) with one 512x64 bank upright and one turned, the project's tracks and global-route
adjustments, and 24 to 64 two-pin nets over the banks was routed globally, and the router's kept capacity was read
from the global-route grid of the database. It was not committed: it is a stand-in, and the figures below come from
the project's settings alone.

============================  ================  =============================  =============================
Metal5 tracks a cell          beside the banks  over the upright bank          over the turned bank
============================  ================  =============================  =============================
router as installed           17 or 18          8 in 1,537, 9 in 276,          8 in 1,065, 9 in 109,
                                                whole in 1,130                 whole in 1,769
LEF copy without Metal4 OBS   17 or 18          16 (mean 16.2)                 16 (mean 16.9)
TopVia1 out of default vias   17 or 18          whole                          whole
============================  ================  =============================  =============================

Taking out the Metal3 obstructions, the Metal4 supply pins or the obstruction's spacing changed nothing. The
router's ``findTransitionLayers`` takes the default via above each layer, and TopVia1's 0.62 um pad on Metal5 is
1.48 of Metal5's 0.42 um pitch, over the 0.8 at which a layer counts as a transition layer. ``adjustTransitionLayers``
then halves Metal5 (rounding down) in every cell that a widened Metal4 obstruction rectangle crosses into, and the
bank draws its Metal4 obstruction as 201 stripes. The router's verbose resource table shows Metal5 with no reduction,
because the halving is applied before the figures it calls original are saved. Where the bank grid's straps and
vias first take two tracks, 15 halved gives the 7 seen at the top.

With the present default via of Via1 to Via4 and of TopVia2 tagged ``OR_DEFAULT``, TopVia1 is no default via, and
the halving goes (``flow/vtt_top/fastroute.tcl``, ``VTT_GRT_FULL_METAL5``). 64 nets packed into four cell rows over
the upright bank then took all 17 tracks of a row (up to 18 wires in one row), against at most 8 a row with 13 nets
sent onto Metal3 south of the bank before. Detailed routing finished both with no violations (57,435 um of wire
before, 54,650 after). Nets that climb to TopMetal1 over a bank, which the halving is meant to protect, were not
tried.

Band at 54% (variant band54f)
-----------------------------

The committed band floorplan at the specification's 54% (``TOP_UTILIZATION=54``, die 4,823.28 x 1,205.82 um,
26.4 um channels, 43 um under each bank) with ``TOP_FULL_METAL5=1``, ``VTT_END_KEEPOUTS=1`` and the legalizer reach
of the later stages at the first detailed placement. The partition was the provisional abstract at the released
outline, with its obstruction pulled back 6.84 um from the pin edges as in the partition's own views
(``VTT_ABSTRACT_SIZE="1183.68 952.56 6.84"``). ``make grt-top`` at five threads.

``scripts/grt_capacity.tcl`` on the routed database (usage holds the bank grid's straps and the wires)::

    grt_capacity: u_core.u_correlator.u_bank0.u_macro (R0), 2700 cells, nominal 17 tracks in 2376, 18 tracks in 324
    grt_capacity: u_core.u_correlator.u_bank0.u_macro usage 9.7 tracks a cell on average, 5 cells at or over capacity
    grt_capacity: u_core.u_correlator.u_bank1.u_macro (MY), 2700 cells, nominal 17 tracks in 2376, 18 tracks in 324
    grt_capacity: u_core.u_correlator.u_bank1.u_macro usage 12.3 tracks a cell on average, 6 cells at or over capacity

Global routing ended without overflow after its first route (the three routes after repair wrote no congestion
report)::

    Metal5          419246        155182           37.01%             0 /  0 /  0
    Total          1184835        423582           35.75%             0 /  0 /  0

Timing with one corner loaded, on the global routes (``read_guides``, platform wire values):

=================================  ================  ===================================================
check                              worst slack (ns)  where
=================================  ================  ===================================================
setup, slow                        -0.730            March engine ``issuing`` to ``done``; bank 0 data
                                                     into ``u_march.fail``; three product bits at -0.17
                                                     and better (7 endpoints under +0.05)
hold, fast                         -0.129            bank 0's write word at its pin
hold, slow                         -0.400            the same pins
=================================  ================  ===================================================

The flow's own report after repair read setup -0.56 ns and hold -1.60 ns. Its hold figure comes from both corners
loaded in one session, which mixes the corners' latencies. One corner at a time the misses are at bank 0's write
data pins, which the ECO rounds repair on the released band too.

The band at 54% thus routes globally once the router keeps Metal5 whole, with about 0.7 ns of setup to recover on the
March engine's paths. It is taken on with the partition's own views (variant band54).

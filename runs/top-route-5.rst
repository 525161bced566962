Top route 5 (clean rebuild, supply links left to the ECO round)
===============================================================

Both levels were built again from an empty build folder on the committed flow. The partition took placement at four
threads and every later stage at six (``make place-partition NUM_CORES=4``, ``make views-partition NUM_CORES=6``).
The top was taken to global route twice side by side at seven threads, once with the band's supply links laid in the
floorplan stage (as committed, variant ``links``) and once with them left to the first ECO round (variant ``late``,
``VTT_FLOORPLAN_LINKS=0``).

Floorplan links against ECO links
---------------------------------

The two variants differ only in the links. Their global routes both ended without overflow. After the first repair
round, the legalization of new and resized cells moved cells up to 173.9 um with the links in place and 26.5 um
without them, and the links variant then lost slack in each round:

.. list-table:: Setup at the slow corner on global-route parasitics (``5_1_grt.log``)
   :header-rows: 1

   * - step
     - ``links``
     - ``late``
   * - first global route
     - -0.80 ns
     - -0.80 ns
   * - after repair round 1
     - -1.67 ns, TNS -221.1 ns
     - +0.05 ns
   * - after round 2
     - -2.95 ns, TNS -437.9 ns
     - +0.03 ns
   * - after round 3
     - -1.07 ns, TNS -102.1 ns
     - +0.14 ns, TNS 0
   * - largest legalization move, rounds 1 to 3
     - 173.9, 438.5, 24.5 um
     - 26.5, 105.8, 9.5 um
   * - hold
     - +0.07 ns
     - +0.01 ns

The ``links`` figures equal those of the previous rebuild with links in the floorplan (variant ``band``, six
threads) step for step, so the loss comes from the links and not from chance. The first ECO round lays the links on
the routed top clear of the signal wiring, as the second round of run top-route-4 did (run top-eco-2), so
``VTT_FLOORPLAN_LINKS`` is now 0 and ``late`` became ``base``, which ``make signoff`` builds.

Detailed route
--------------

``make finish-top NUM_CORES=12`` on ``base``.
The router ended at 0 violations in 59 minutes (``5_2_route``, 3,559 s), with 178 antenna nets left by
``check_antennas`` for the ECO round. The flow's final report read setup -1.15 ns, TNS -7.42 ns, on its own
parasitic estimates.

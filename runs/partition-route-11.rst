Partition route 11 (column outline, ECO round corrected)
========================================================

The routed partition at the column floorplan's outline of run partition-route-10 (variant ``column``), with its ECO
round (``make eco-partition PARTITION_SHAPE=column``, variant ``column-eco``) made again three times from the same
routed database, each time on a corrected round. The rounds ran at three and six threads beside the top's ECO
rounds; the sign-off runs at three.

Round as in run partition-route-10, estimates corrected
-------------------------------------------------------

Run partition-route-10 left six new fanout buffers at up to 388 fF against 300 fF and one lane endpoint at
-0.043 ns. Its log shows why: with sign-off's parasitics read and nothing estimated, the nets that repair made or
changed had no parasitics at all (EST-0027, "Using wire load models"), so repair sized the new buffers for no wire
and closed the lane path (+0.041 ns) on wire loads. The top's round had met this before (run top-signoff-5), and
estimates every net from placement before reading sign-off's parasitics again. ``flow/vtt_partition/eco.tcl`` now
does the same.

``signoff run`` (six threads)::

    FAIL  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.046903 ns (at least 0), u_rotator.g_lane[0].u_lane.cosine[5]$_DFF_PN0_/Q
            to u_rotator.g_lane[0].u_lane.q_cos_low[20]$_DFF_PN0_/D; 2 of 3035 endpoints miss, by 0.04861 ns in all
    FAIL  record       28 of 29 items passed
            fail wire_length_um: 1.077e+06, recorded as 1.0481e+06 (within 2.1e+04)
    SIGNOFF FAIL vtt_partition (not signed off): 28 passed; failed: slack, record

Every capacitance pin passed. The lane path was repaired to +0.019 ns on the changed nets' placement estimates and
read -0.047 ns on sign-off's extraction after the route.

Margin 0.1 ns
-------------

With ``ECO_SETUP_MARGIN`` raised from 0.03 to 0.1 ns the repair reached +0.086 ns, but it did so by buffering:
sign-off read -0.214 ns, 4 of 3,035 endpoints, on a lane path that now ran through 15 ``buf_1`` rebuffer cells in
series (rebuffer3654 to rebuffer3666 and two more, 1.6 ns), the chains that the flow removes after its own repairs
(``flow/lib/rebuffer_chains.tcl``) and that the top's round avoids by repairing without buffering.

Margin 0.1 ns, sizing only
--------------------------

Setup repair in the round now only removes buffers, sizes and swaps pins (``-sequence unbuffer,sizeup,swap``), as in
the top's round: it removed one buffer, sized two cells and swapped 16 pins, and reached +0.102 ns on its estimates.
``signoff run`` at three threads on ``column-eco``::

    FAIL  record       28 of 29 items passed
            fail wire_length_um: 1.0769e+06, recorded as 1.0481e+06 (within 2.1e+04)
    SIGNOFF FAIL vtt_partition (not signed off): 29 passed; failed: record

Setup +0.098 ns, hold +0.041 ns, 24.63 mW, 1,076,900 um of wire; ``make check-floorplan-final`` passed at 53.3%.

One more attempt followed and was stopped in its route: a minimum output delay of -0.3 ns on the canceller outputs
and a hold repair in the round, meant to hold the top's canceller outputs inside the partition (run top-route-11).
Against it the round read its worst hold slack at +0.03 ns before repair, so the partition's own outputs already
change more than 0.33 ns after its mean clock arrival; the top's misses came from its own clock tree (run
top-route-11), and both changes were taken back.

From synthesis, as committed
----------------------------

The settings of the round above are now those of the column partition alone (``flow/vtt_partition/config.mk``: the
band partition of release 1.1 keeps its round as it was signed off). Since a checkout had renewed the SDC's date and
sent the flow back to synthesis, the column partition was built again from synthesis at commit d525d25, as
``make signoff TOP_FLOORPLAN=column`` builds it: ``make place-partition`` at four threads and ``make views-partition``
at six. Its routed database came out byte for byte equal to the earlier one, and its ECO round repaired the same
(one buffer removed, two cells sized, 16 pins swapped, +0.102 ns on its estimates). ``signoff run`` at four threads
on ``column-eco``::

    FAIL  record       28 of 29 items passed
            fail wire_length_um: 1.0769e+06, recorded as 1.0481e+06 (within 2.1e+04)
    SIGNOFF FAIL vtt_partition (not signed off): 29 passed; failed: record

Setup +0.098 ns, hold +0.041 ns, 24.63 mW. The record holds the band partition's figures, which stays the released
one; the column's are to be recorded with ``signoff run --record`` when it becomes the default. Its views are in
``build/vtt_partition/views-column``; against those of the second round above the LEF differs only in the slices of
one obstruction.

Recorded
--------

When the column became the default floorplan (commit 21e2ab2), the partition's figures were recorded from its
``column-eco`` database: ``signoff run signoff/vtt_partition.toml -j 3 --record -D results=.../column-eco``
gave ``SIGNOFF PASS vtt_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (27 figures
written to ``runs/signoff.csv``): setup +0.098 ns, hold +0.041 ns, 24.63 mW, 1,076,930 um of wire, IR drop 0.06% on
both rails (0.71 mV VDD, 0.67 mV VSS). The mutant check kept the survivors it lists with their lines.

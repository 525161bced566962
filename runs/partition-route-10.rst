Partition route 10 (column outline)
===================================

The partition at the column floorplan's outline (``PARTITION_SHAPE=column``): die 1,085.76 x 1,039.50 um, the same
area and target as the released partition, with the four banks at the corners and 244.8 um between the north banks
for the pins. ``make place-partition`` at four threads and ``make views-partition`` (ECO variant ``column-eco``,
views in ``build/vtt_partition/views-column``) at four. A first route was stopped by mistake in its first pass and
started again from the global route.

The finished partition stands at 53.3% utilization. ``signoff run`` on the ECO variant::

    FAIL  slack        61 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.043419 ns (at least 0), u_rotator.g_lane[0].u_lane.cosine[3]$_DFF_PN0_/Q
            to u_rotator.g_lane[0].u_lane.q_cos_low[21]$_DFF_PN0_/D; 1 of 3035 endpoints miss
    FAIL  electrical   19 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst fanout3623/X 388.1 fF (at most 300)
    FAIL  record       28 of 29 items passed
            fail wire_length_um: 1.0769e+06, recorded as 1.0481e+06 (within 2.1e+04)
    SIGNOFF FAIL vtt_partition (not signed off): 27 passed; failed: slack, electrical, record

Hold was +0.041 ns and power 24.63 mW. One lane endpoint misses setup by 0.043 ns, two fanout buffers drive up to
388 fF against 300 fF, and the recorded wire length is the released outline's, which a new outline does not keep.
The partition was not taken further, since the column floorplan of the top was not.

Top global route 15 (read stage and integrator read ahead)
==========================================================

Two RTL changes after freeze, each at the cause that runs release-1 and top-grt-13 found, and one floorplan change:

- ``vtt_registers`` registers a plain access's whole answer (``read_word``, with its error flag) at the edge after the
  decode and completes one edge later. The address and the selected word then each cross the band in a cycle of
  their own, for every register and not only the line readback of run top-grt-13.
- ``vtt_tracker`` reads the integrator of the line in flight in the angle cycle (``shift_integrator``), a cycle ahead
  of its saturating add, and reads 0 while the totals clear, as the cleared register would read in the shift cycle.
  Angles come at least two cycles apart, so an integrator written at the end of one shift cycle is read for the next
  angle one edge later at the earliest. The loop's select and its add each have a cycle, wherever the placer puts
  the line registers.
- Each correlation bank data output on a net longer than 20 um drives a ``sg13g2_buf_4`` just under the bank
  (``VTT_BANK_OUTPUT_REPEATERS``, 122 repeaters), for the 64 fF limit that six of them broke in release-1.

The stage flops (34 and 20) bring the top's clk flops to 2,988, three chains of 996 against the limit of 1,000.
Function sign-off (``signoff run signoff/vtt_top.toml --only lock,design,bench,coverage,mutants``) passed on this RTL
with the same two surviving mutants as at freeze.

Variant ``rt``: ``make grt-top NUM_CORES=8 TOP_VARIANT=rt`` at commit 9cd10e0's settings (per-corner wire values, the
default from that commit on).

.. list-table:: Global route, slow corner
   :header-rows: 1

   * - step
     - top-grt-13 (read stage of the line word only)
     - top-grt-15
   * - first global route
     - -15.56 ns, TNS -2,409.6 ns
     - -0.88 ns, TNS -65.97 ns
   * - after repair round 1
     - -3.25 ns
     - -0.02 ns
   * - after round 2
     - -3.20 ns
     - +0.03 ns
   * - after round 3
     - -3.17 ns, TNS -221.26 ns
     - +0.05 ns, TNS 0
   * - hold
     - +0.10 ns
     - +0.10 ns
   * - overflow
     - 0
     - 0
   * - largest legalization move, placement repair and rounds 1 to 3
     - 
     - 75.7, 106.3, 11.8, 7.7 um
   * - repair buffers below the band
     - 23
     - 0

.. list-table:: Path classes after round 3 (``5_1_grt.odb``, global-route parasitics)
   :header-rows: 1

   * - class
     - slack
   * - address to ``read_word``
     - +0.383 ns
   * - ``read_word`` to ``reg_rdata``
     - +4.826 ns
   * - address to ``reg_rdata`` (the host access start in the completion select)
     - +0.290 ns
   * - angle line to ``shift_integrator``
     - +1.591 ns
   * - into the integrators
     - +0.413 ns

Endpoints within 0.3 ns: 24 ``total_q`` and 11 ``total_i`` bits of the correlator's line totals, 10 of the tracker's
``acc_value``, 10 of the correlator's stage 4 products, and a few more. The run went on to ``make signoff``.

Manning-VTT design review
=========================

The plan was reviewed before design work began. The reviewers had no part in the plan and were given only the statement
of work and the plan. They worked concrete cases through it (areas and pin counts against the floorplan, budgets across
boundaries and corners, the clock and power plans, and the design's own hazards) and kept only the faults that they could
show with a failing case.

Rows R1 to R10 are the findings of that review. Rows R11 to R14 come from a second review of the plan, held to the same
rule, on resets between clock domains and on host access to the coefficients. Row R15 records, in the same form, a
departure from the reviewed plan that was made when the RTL was written. It has not been through a separate review.
Rows R16 to R18 come from a review of the top floorplan by reading, against the statement of work and the figures
measured at RTL freeze. That review followed the first top at 54%, which overflowed at global route (run top-grt-2), and
it led to the north band floorplan. Rows R19 and R20 come from a review of the first sizing of the column floorplan (a
600 um column under a 100 um band), held to the same rule. Rows R21 onward come from a review of the corrected sizing
and its cut counts, read while the first global routes of it ran.

The plan carries every fix, and the last column names the bench run (``+test=NAME``), the make target or the sign-off
check that must show it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With D = 5, lane 0 reads word A of bank 0 at edge 10 and a canceller read of word B takes bank 0 at edge 11. A
       single read register at the bank's pins holds B by edge 12, so the lane resumes with B and writes it, rotated by
       the phasor of A, to the address of A.
     - Each coefficient bank has two read registers at its pins, one loaded after a lane read and one after a port read,
       so a frozen lane keeps its word.
     - ``+test=canceller`` (two reads in a row on every bank during a correction, so each meets the lane in both
       phases, against the model)
   * - R2
     - high
     - ``rst_n`` pulses while line 3 has settled sums in 127 tone groups. The line totals clear but the bank words keep
       their sums, so total + new sum - old sum no longer tracks the drift. Random bank contents at power-up and the
       patterns left by MBIST bias the totals in the same way.
     - After every core reset and every MBIST run the correlator writes zero to all 512 words of both banks and clears
       the totals, with ``err_ready`` low until it is done.
     - ``+test=reset_core`` (``rst_n`` alone in mid-traffic, then tracking from the cleared banks), ``+test=jtag``
       (MBIST, then the clear and tracking after it)
   * - R3
     - high
     - An indirect write completes with both toggles of a two-phase handshake at 1. ``rst_n`` alone clears the core
       side, which then sees a new request and replays the write. At the other parity the access is lost and APB
       completes with stale data and no error. ``presetn`` alone lets the core execute whatever its holding registers
       held at reset.
     - Both ends of every cross-domain handshake are cleared when either domain is reset. The foreign reset arrives
       through a reset synchronizer. An access in flight at ``rst_n`` completes with ``pslverr``. At ``presetn`` the
       APB side goes with the reset, and an access that the core has already taken is carried out once and its answer
       dropped (as built, Resets in Manning-VTT interface).
     - ``+test=reset_core`` and ``+test=reset_apb`` (each reset alone during APB accesses, then an access in the first
       cycle after release)
   * - R4
     - high
     - At ``LANES = 1`` with a canceller read in every cycle, every read hits the lane's banks, the lane never advances
       and no correction ends. At ``LANES = 2`` a sequential canceller sweep freezes lane 0 for 128 cycles, and one
       shared phase accumulator can't feed lanes that far apart.
     - A read waits for one cycle after the owning lane lost its slot, so neither side starves (as built, see R15).
       Each lane keeps its own phasors (as built, a current and a next phasor for each of its banks).
     - ``+test=storm`` (every queued correction completes), ``+test=canceller`` (sweep during a correction)
   * - R5
     - medium
     - Samples legally accepted at cycles 0 and 3 with a read-to-write distance of 3 put one write and two reads on a
       single-port bank in cycle 3. Forwarding matched on the line alone gives tone group 6 the in-flight sum of tone
       group 5.
     - A free-running two-cycle slot with ``err_ready`` high only in its read phase, and forwarding on the full address,
       (line, g - 1) for the sample and (line, g) for the sum.
     - ``+test=samples`` (gaps between samples, consecutive tone groups of one line, a repeated tone group)
   * - R6
     - high
     - Upright 512x64 banks need a central region about 830 um wide. At 4:1 with partitions at 53% the top then has
       about 1.49 mm2 for 0.65 mm2 of content (44%), and shrinking the outline leaves an 8 um north channel.
     - The two top banks are turned R90 and set side by side in a region about 580 um wide, which gives about 1.20 mm2
       and 54%. The first floorplan must show pin access and a grid that reaches the turned Metal4 supply pins, with
       upright stacked banks as the fallback.
     - ``make check-top-floorplan`` (utilization, bank orientation), ``make proof-top`` (pin access and straps of the
       turned banks), sign-off's macros and grid checks at the top
   * - R7
     - high
     - With the partitions flush on the south edge, none of the 184 ``coef*`` ports has a top row within 416 um, and the
       top can't route east-west over a partition, so no port can get its buffer.
     - A strip of top rows about 10 um tall along the south edge under the partitions holds the port buffers.
     - Sign-off's electrical check at the top (a buffer at every port)
   * - R8
     - medium
     - The north channel would carry about 252 wires over 2 mm, 136 of them for four separate host return buses.
       A 70 um channel has about 224 usable tracks after the kit's routing adjustment.
     - One shared host request bus and one returned data bus, which a partition drives only with its ``host_rvalid``,
       and a March engine beside the top banks, so that only start, done and fail cross the channel.
     - The top's global route with no overflow in the north channel. Not met at 54% (38,724 overflow, run top-grt-2).
       At 39% with a 128.52 um channel, 62 global cells stayed over by at most three tracks (run top-grt-7). The north
       band (R16 to R18) replaced the channel; at 42% its global route has no overflow (runs top-grt-12 and
       top-grt-15)
   * - R9
     - medium
     - ``tdo`` launches on the falling edge of ``tck`` at 25 ns. A 25 ns output delay against the next rising edge
       leaves nothing for clock-to-output and the port buffer (about -0.8 ns in func and bist).
     - The half-period budget is counted from the launching falling edge (``set_output_delay -clock_fall``), with the
       reason written in the SDC.
     - Sign-off's slack, sdc and exceptions checks at the top in func and bist
   * - R10
     - medium
     - BYPASS, IDCODE, the MBIST data register and the ``tdo`` flop are ``tck`` flops that the plan scans, but all
       chains were given to other domains.
     - Chain 20 takes the ``tck`` flops with the ``tdo`` flop last (``scan_in[20:0]``, ``scan_out[20:0]``). The TAP
       controller and the instruction register stay out of scan.
     - ``make check-scan-partition`` and ``make check-scan-top`` (a shift through every chain), ``make check-floorplan``
       (chain count and length)
   * - R11
     - high
     - ``presetn`` arrives while an indirect write is held on the ``clk`` side. Clearing those handshake flops
       asynchronously changes signals that running core logic samples, and a request line cleared by reset can look
       like a new request to the far side.
     - A foreign reset reaches a running domain only through a synchronizer and acts there as a synchronous clear. Every
       handshake between domains is four-phase, so a request line that reset drives low is never taken as a request.
     - ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_tap`` (each reset alone in mid-traffic), sign-off's
       crossings check
   * - R12
     - high
     - In a correction storm every line is always pending, so the scheduler issues back to back and a ``COEF_DATA``
       read never finds the partitions idle. Between corrections a canceller read in every cycle can still take every
       bank slot, so APB stalls without bound.
     - The scheduler serves a waiting host access between two corrections, before it issues the next. The partition
       drops ``coef_req_ready`` for one cycle to free a slot for the host, and a host access that lost that slot to a
       canceller read accepted at the same edge gets the bank in the next cycle.
     - ``+test=storm`` (an APB coefficient read in mid-storm), ``+test=host`` (coefficient writes that wait for
       corrections in flight)
   * - R13
     - high
     - ``rst_n`` pulses halfway through a correction of line 2. Half the tone groups of row 2 and column 2 are rotated
       and half are not, the pending entry is dropped, and nothing records that the coefficients no longer agree. At
       power-up and after MBIST the banks hold no valid coefficients at all.
     - ``STATUS.COEF_STALE`` is set by ``rst_n`` (reset value 1) and by every MBIST run. No correction is issued until
       the host has reloaded the coefficients and cleared the bit.
     - ``+test=reset_core`` (no ``evt_valid`` until ``COEF_STALE`` is cleared), ``+test=host`` (``STATUS`` reset
       value), ``+test=jtag`` (``COEF_STALE`` after MBIST)
   * - R14
     - medium
     - Software loads the 14 coefficients of row 5 with single ``COEF_DATA`` writes while line 5 is pending. A
       correction issued between two writes rotates the words already written together with the old ones still in the
       banks, and the later writes overwrite rotated words with unrotated values.
     - With ``CTRL.HOLD`` set, the scheduler finishes the correction in flight, reports ``STATUS.HELD`` and issues none
       until ``HOLD`` is cleared. Pending requests are kept. Software must hold around every coefficient load and
       every MBIST run.
     - ``+test=host`` (the ``HOLD`` sequence with corrections queued)
   * - R15
     - medium
     - A canceller read accepted at edge k takes a bank of the running lane, which loses the cycle after k. The R4 fix
       makes a read wait when its lane lost the previous cycle, so ``coef_req_ready`` at edge k + 1 would depend on the
       request accepted at edge k. That is a path from ``coef_req_valid`` and ``coef_req_addr`` through the bank
       decode to the ready flop, and every partition input must go to a flop first.
     - ``coef_req_ready`` is a flop, cleared at the edge after the loss. A read accepted at that same edge can cost
       the lane a second slot, so ready is low at two consecutive edges at most, never at three, and under reads at
       every edge the lane still moves in two of every four cycles. The interface states this.
     - ``+test=storm`` and ``+test=canceller`` (ready never low at three consecutive edges outside reset and MBIST,
       every correction completes)
   * - R16
     - high
     - With the partition at 1,107.54 um tall, no 4:1 outline at 54% leaves more than about 80 um above the partitions.
       Fencing the top's logic into the 691 um central region between P1 and P2 puts it at 73% at placement and 85%
       finished. Left in the channel, a third of it spreads over the whole length.
     - The partition's outline is part of the top's floorplan. The partition is reshaped at the same area to be wider
       and lower (1,183.68 x 952.56 um, banks at its corners), so that the four partitions span the length with plain
       channels and the top's logic stands in one band of about 234 um over the whole length.
     - ``make views-partition`` and sign-off of the partition at its new outline (run partition-route-9, SIGNOFF
       PASS). The top's global route at 54% (runs top-grt-9 to top-grt-11, overflowed over the banks, see R18) and at
       42% (run top-grt-12, no overflow)
   * - R17
     - critical
     - With both top banks side by side in the middle of the band (x 1,627 to 3,196 um), the north pin windows of P1 and
       P2 lie under them. The 45.7 um strip between the banks' pin edge and the partitions (about 139 east-west tracks)
       must then carry 256 to 320 nets at x 2,412 um, next to the bank read registers that must stand there too.
     - Each bank stands over the channel between a pair of partitions (slots centred at x 1,201 and 3,621 um), where it
       covers the pair's inner north banks and none of their pin windows. The east bank is mirrored, so that the inner
       data halves of both face the correlator between them.
     - ``make check-top-floorplan`` (banks over their slots, clear of every pin window), which passes on them in run
       top-grt-12. Cut counts at each bank column at the first global route (run top-grt-9)
   * - R18
     - critical
     - A bank column of 1,569 um in the middle of the band splits the top's logic into halves of 383,000 um2 against
       422,000 um2 of finished cells, and its cut (at most about 430 tracks, Metal5 alone over a bank) carries 450 to 690
       nets.
     - With the two slots the correlator, tracker and scheduler share the band between the banks, and the west and east
       bank columns carry about 260 and 170 nets.
     - Cut counts at each bank column at the first global route (run top-grt-9). Not met at 54%. About 440 nets
       crossed each column in every placement tried, against about 350 tracks, because the global router keeps 7 of
       Metal5's 17 tracks a cell over the kit's SRAM (runs top-grt-9 to top-grt-11). Met at 42% (run top-grt-12)

   * - R19
     - high
     - With a 600 um column and 30 um channels the partitions are 1,039 um wide and 1,087 um tall, which leaves a band
       of about 100 um.
       The correlator fills the column above the banks and the band over it, and the tracker and scheduler, about
       185,000 um2 finished, need about 2,600 um of a 100 um band at the placement density. Beside the correlator they
       run from the west group across the column's west edge and on past its east edge, so each column edge splits a
       unit and carries its internal nets as well as the interfaces.
     - The column is sized to the two turned banks and their pin strip alone (462.24 um), which leaves a band of
       147.42 um. The tracker and scheduler then take about 1,500 and 340 um of it, beside the correlator, and the
       cuts at the column edges cross unit interfaces.
     - ``make cut-counts`` (plans ``column`` and ``column-east``) and the global route of the column floorplan (run
       top-grt-18)
   * - R20
     - medium
     - With the specification's 30 um channels between P0 and P1 and between P2 and P3, the channels take 50 um more of
       the length than ten-site channels, though no top signal runs there, and the band loses about 12 um of height
       to the partitions, which grow taller to keep their area.
     - The plain channels beside the column carry nothing of the top, so they are 4.8 um (ten sites), and the
       partitions meet the core's west and east edges.
     - ``make outline-top TOP_FLOORPLAN=column`` (channels 4.80 um, band 147.42 um) and the global route of the column
       floorplan (run top-grt-18)

   * - R21
     - high
     - The bank output repeaters stand 6 um under the bank's south edge at the pin's x, which suits an upright bank
       only. In the column the turned banks' data outputs are spread over 784 um of east or west edge, so every
       repeater lands in the south strip, and the far output of bank 0 (pin at y 788.7 um) needs about 780 um of
       Metal2 (about 146 fF at the slow corner against the output's 64 fF). On the first column placement (run
       top-grt-18, before the fix) 127 repeaters were inserted, repair then added 102 capacitance and 151 long-wire
       buffers, and A_DOUT[63] reached its register through four buffers with +0.123 ns at placement, against about
       1.0 ns for a register at the pin.
     - A repeater stands 6 um out from the bank edge that carries its pin, at the pin's y on a turned bank
       (``flow/vtt_top/pin_repeaters.tcl``).
     - The bank read paths at placement and global route of the column floorplan's revision (run top-grt-18)
   * - R22
     - high
     - The top's clock step reads the partition's insertion delay (``max_clock_tree_path``) from the partition's slow
       Liberty view. The provisional abstract carried none, so the column floorplan, which has no partition views
       yet, stopped at the clock tree (run top-grt-18, first attempt).
     - The provisional abstract gives ``max_clock_tree_path`` and ``min_clock_tree_path`` as estimates (1.60 ns at
       the slow corner, scaled for the others) until the partition's own views exist.
     - ``make grt-top TOP_FLOORPLAN=column`` past the clock tree (run top-grt-18)
   * - R23
     - high
     - The band counts take 702 tracks (666 as the router keeps them) over the 147.42 um band and leave out the grid.
       Each Metal4 strap of the top grid (every 25.2 um) stacks up to the band's three TopMetal2 straps of its net,
       which blocks about 76 Metal5 tracks, and its Via1 to Via3 stacks at the rails block about 60 Metal3 tracks, so
       a cut at a strap keeps about 537. The factor of 1.5 from placed demand to the lower bound is the best seen:
       bank 1 ran 1.38 to 1.69 times its count. At 1.7 the column's west edge comes to about 610 nets against 537
       tracks (114%).
     - The counts in the plan give both figures, and the column floorplan is judged at global route, where the
       router's own capacities hold the grid.
     - The global route of the column floorplan (run top-grt-18), read at the column's west edge

The first review also worked these through and found them sound: the field widths, both address maps, the count of 448
coefficients for line 0, line 7 and across a partition boundary, the per-bank access order with odd D, the 240 and 464
cycle bounds with about six cycles to spare, slope merging modulo 2^16, the SRAM read path into registers at the pins
(about 1 ns left at the slow corner), the one-cycle broadcast over 2 mm, the 3.4 ns and 3.8 ns port budgets, the pin
pitches and the IR split.

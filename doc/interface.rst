Manning-VTT interface
=====================

Manning-VTT is seen from outside through five groups of ports: the error-sample input and the correction-event output on
the north edge, four canceller read channels on the south edge, and the APB3 slave, the IEEE 1149.1 TAP and the scan
ports on the west edge. A cycle is one period of ``clk``. "Edge k" is a rising edge of ``clk``, and a transfer on a
valid/ready port happens at an edge where both are sampled high.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.76 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, released through a synchronizer
   * - ``err_valid``, ``err_ready``
     - in, out
     - 1, 1
     - ``clk``
     - error-sample handshake
   * - ``err_data``
     - in
     - 34
     - ``clk``
     - line [33:31], tone group [30:24], I [23:12], Q [11:0], both signed
   * - ``evt_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse per completed correction
   * - ``evt_data``
     - out
     - 24
     - ``clk``
     - line [23:21], phase slope [20:5], sequence count [4:0]
   * - ``coefN_req_valid``, ``coefN_req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - canceller read request of partition N (N = 0 to 3)
   * - ``coefN_req_addr``
     - in
     - 11
     - ``clk``
     - local tone group [10:6], row [5:3], column [2:0]
   * - ``coefN_rsp_valid``
     - out
     - 1
     - ``clk``
     - response strobe
   * - ``coefN_rsp_data``
     - out
     - 32
     - ``clk``
     - coefficient, I [31:16], Q [15:0], both signed
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     -
     - APB clock (50 MHz) and its reset, active low
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 completion
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1, 1, 1, 1
     - ``tck``
     - TAP (20 MHz)
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge of ``tck``, driven low outside Shift-IR and Shift-DR
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - held at 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     -
     - scan chains 0 to 20

Error samples
-------------

``err_ready`` is high only in one phase of a free-running two-cycle slot, so it is high at most every other edge. A sample
is taken at an edge where ``err_valid`` and ``err_ready`` are both high. ``err_ready`` is low while ``rst_n`` is asserted,
while the correlator clears its banks after a reset or an MBIST run (512 cycles, shown by ``STATUS.CLEARING``), and
from an MBIST start until the run ends. After ``rst_n`` rises, ``err_ready`` is first high at the 516th ``clk`` edge.
Because the clear follows every ``rst_n``, ``STATUS`` reads its reset value with ``CLEARING`` also set until the clear
ends.

Tone group 0 of a line only stores its sample. Any other tone group g forms the product of the sample with the conjugate of
the last sample stored for the same line and tone group g - 1, whatever the order or the time between samples. A sample
for a tone group whose neighbour has not been written since the clear uses the cleared value zero. Samples of one line may
follow each other in consecutive slots, and a tone group may be repeated. Each sample sees the result of every earlier
sample. The arithmetic is given in the plan.

Correction events
-----------------

``evt_valid`` is high for one cycle when all four partitions have finished a correction. ``evt_data`` then holds the line,
the phase slope that was applied and the sequence count, which is 0 for the first event after ``rst_n`` and counts modulo
32. ``evt_data`` holds its value between events. With the canceller ports idle, consecutive events of back-to-back
corrections are at most 464 cycles apart with one rotator lane per partition, as built, and at most 240 with two.

Pending corrections are issued round-robin, starting from line 0 after ``rst_n`` and then from the line after the one
last issued. How requests for one line merge is given in Collisions and ordering below.

Canceller read channels
-----------------------

Channel N reads the coefficients of partition N, which owns global tone groups 32N to 32N + 31. A request is accepted at an
edge where ``coefN_req_valid`` and ``coefN_req_ready`` are high. Its response is sampled with ``coefN_rsp_valid`` high at
exactly the fourth edge after the accepting edge. A request can be accepted at every edge, and responses then follow at
every edge in order. ``coefN_rsp_data`` is zero while ``coefN_rsp_valid`` is low.

``coefN_req_ready`` is low during reset, during MBIST, for one cycle after a rotator lane lost its bank to a canceller
read (so that the lane is never starved), and for one cycle when a host access takes its bank slot. Otherwise it is high.
Because ``coefN_req_ready`` comes from a register, a read accepted at the edge where a lane loses can cost that lane a
second slot. Ready can therefore be low at two consecutive edges, but never at three outside reset and MBIST. Under
reads at every edge, a lane therefore moves in two of every four cycles.

What a read returns when it meets a correction, a host access or MBIST is given in Collisions and ordering below.

APB registers
-------------

The APB slave has no wait states of its own. Every access except one to ``ID`` needs the core. Such an access crosses
to ``clk``, is carried out there, and completes with ``pready`` high when the answer has crossed back. In the core a
register access takes effect at the first ``clk`` edge after it arrives, and its answer is registered at that edge and
returned at the next; a read returns the value at the first edge. A register access other than ``COEF_DATA``
completes within 16 ``pclk`` cycles of its setup phase. After ``presetn``, it can first wait for a ``COEF_DATA`` access
that the core had taken.

Register values live in the core and are reset by ``rst_n``. An access that needs the core completes with ``pslverr``
high and has no effect when the core is in reset, when ``rst_n`` arrives while it is in flight, or when its address is
not in the map. The whole of ``paddr`` is decoded, so an address with ``paddr[1:0]`` other than 0 is not in the map.
While the bridge recovers from a reset (up to eight ``pclk`` edges after ``rst_n`` is released), an access either ends
at once with ``pslverr`` or waits with ``pready`` low. ``ID`` never needs the core. A write to a read-only register is
ignored, and a read of ``CORR_REQ`` returns 0. Neither ends with an error. Reads return 0 in the fields that are not
listed.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5654_0001
     - block identity and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``TRACK_EN``: the drift tracker may request corrections. [1] ``HOLD``: no new correction is issued
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x08
     - [0] ``BUSY``: a correction is in flight. [1] ``PENDING``: some line has a pending correction. [2] ``HELD``:
       ``HOLD`` is set and no correction is in flight. [3] ``COEF_STALE``: set by ``rst_n`` and by every MBIST run,
       cleared by writing 1. [4] ``CLEARING``. [5] ``MBIST_BUSY``: busy from the start of a run, the drain included,
       until it ends. [6] ``MBIST_DONE``. [7] ``MBIST_FAIL``
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x1000
     - [15:0] correction threshold on the magnitude of a line's slope accumulator
   * - 0x010
     - ``GAIN``
     - RW
     - 0x62
     - [3:0] ``KP`` shift, [7:4] ``KI`` shift of the loop filter
   * - 0x014
     - ``CORR_REQ``
     - WO
     -
     - [18:16] line, [15:0] phase slope. A write queues a correction request, which is merged like a tracker request
   * - 0x018
     - ``EVENT_COUNT``
     - RO
     - 0
     - [15:0] correction events since ``rst_n``
   * - 0x01C
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [31:0] samples accepted since ``rst_n``
   * - 0x020
     - ``COEF_ADDR``
     - RW
     - 0
     - [12:0] global tone group [12:6], row [5:3], column [2:0]. [16] ``AUTO_INC``: the address steps by one after each
       ``COEF_DATA`` access, from 0x1FFF to 0
   * - 0x024
     - ``COEF_DATA``
     - RW
     -
     - I [31:16], Q [15:0]. A read fetches the coefficient at ``COEF_ADDR``, and a write stores it there
   * - 0x030
     - ``MBIST_CTRL``
     - RW
     - 0
     - [0] ``START``, self-clearing. [1] ``INJECT``: every run whose bank test begins while it is set (after the drain,
       see Collisions and ordering) compares the first read of correlation bank 0 against inverted data, so that the
       fail path is exercised
   * - 0x034
     - ``MBIST_STATUS``
     - RO
     - 0
     - [0] busy, as ``STATUS.MBIST_BUSY``. [1] done, [2] fail, [7:4] fail of partition 0 to 3, [9:8] fail of
       correlation bank 0 and 1
   * - 0x040 + 8L
     - ``TOTAL_I`` of line L
     - RO
     - 0
     - [26:0] in-phase correlation total, sign-extended to 32 bits
   * - 0x044 + 8L
     - ``TOTAL_Q`` of line L
     - RO
     - 0
     - [26:0] quadrature correlation total, sign-extended
   * - 0x080 + 4L
     - ``SLOPE_ACC`` of line L
     - RO
     - 0
     - [19:0] the tracker's slope accumulator, sign-extended

Coefficient access from APB waits, with ``pready`` low, while a correction is in flight. The scheduler serves a waiting
access before it issues the next correction, so an access completes within one correction time even in a correction storm.
A ``COEF_DATA`` access during MBIST ends with ``pslverr`` and has no effect.

The scheduler issues a correction only when ``HOLD`` and ``COEF_STALE`` are clear, MBIST is idle and no coefficient access
is waiting. Software sets ``HOLD``, waits for ``STATUS.HELD``, loads coefficients and clears ``HOLD``, so that no correction
lands between two writes of a load. Pending requests are kept while ``HOLD`` is set.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001. ``IDCODE`` is selected after
``trst_n`` and in Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x1565_4001
   * - ``MBIST``
     - 0b1000
     - 3 bits. Capture gives busy [0], done [1], fail [2], each synchronized on its own, so fail is read from a capture
       after the one that first shows done. Update with bit 0 set starts a run
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, captures 0

MBIST
-----

A run is started from ``MBIST_CTRL.START`` or the TAP, and a start during a run is ignored. From the start no
correction is issued and no sample is taken. The run waits for a correction in flight and a waiting coefficient access
to finish, and for the correlator and tracker to go idle. It then drops pending corrections and runs March C- on all 18
banks at once. Done and fail hold until the next start. A run overwrites every bank, so it sets ``COEF_STALE``. When the
run ends, the correlator clears its banks and totals, and the tracker clears its loop state.

Software sets ``HOLD`` and waits for ``STATUS.HELD`` before it starts a run, so that no request is dropped unseen. A run
started without ``HOLD`` is still safe, since it waits for the correction in flight.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - Clears the core and the four partitions and sets registers to their reset values. Sets ``COEF_STALE``, because
       a correction, a ``COEF_DATA`` write or an MBIST run may have been cut off. With none of them in flight the
       coefficients keep their values. Otherwise they are undefined. Drops pending corrections. The correlator then
       clears its banks. ``coefN_req_ready`` rises at the third ``clk`` edge after ``rst_n`` rises, and ``err_ready``
       rises when the clear ends. An APB access in flight ends with ``pslverr``.
   * - ``presetn``
     - Clears the APB slave and its side of the bridge. The core side of the handshake is cleared at its own clock edges.
       An access in flight that the core has not yet received is dropped. One that it has received is carried out exactly
       once and its answer is discarded, so a write is never replayed and never half done. Register values and core
       operation are otherwise unchanged.
   * - ``trst_n``
     - Clears the TAP to Test-Logic-Reset with ``IDCODE`` selected. An MBIST start in flight from the TAP is dropped.
       A running MBIST continues.

Collisions and ordering
-----------------------

Each row below is a place where two requests can meet on one coefficient, bank, pending entry, register or run, with
its outcome. Where the design keeps the two apart, the row says how. "Free" means that either outcome is correct and a
test must accept both.

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - coefficient bank
     - canceller read and a rotator lane
     - The accepted read is served in its slot and answered at the fourth edge. The lane freezes for that cycle, and
       ``coefN_req_ready`` is then low for one cycle, or two as given in Canceller read channels.
   * - coefficient
     - canceller read and the correction that rotates it
     - The read returns the old or the rotated value, and the order is free. A read accepted after the edge at which
       ``evt_valid`` of that correction was sampled returns the rotated value.
   * - coefficient bank
     - canceller read and a host access (``COEF_DATA``)
     - The host access takes the bank in a cycle that ``coefN_req_ready`` keeps free, so every accepted read is
       answered at the fourth edge. Ready is low for that one cycle.
   * - coefficient
     - canceller read and a host write of it
     - A read accepted after the APB write has completed returns the written value. A read accepted while the write
       is in progress returns the old or the written value, and the order is free.
   * - coefficient
     - host access and a correction
     - They never meet in a bank. An access that reaches the core while a correction is in flight, or at the edge at
       which one is issued, waits for it with ``pready`` low and is carried out before the next correction is issued.
       A read returns the rotated value, and a written value is rotated by every later correction of its row or
       column.
   * - coefficient
     - corrections of lines L1 and L2, which share coefficients (L1, L2) and (L2, L1)
     - Corrections never overlap. The next one is issued at the earliest at the edge at which ``evt_valid`` of the one
       before rises, so a shared coefficient takes both rotations in issue order.
   * - coefficient
     - the writes of a coefficient load and corrections, with ``HOLD`` clear
     - Each write is carried out between two corrections, so a correction can land inside a load and rotate the part
       already written. Software sets ``HOLD`` and waits for ``STATUS.HELD`` before a load.
   * - host bus
     - two host accesses
     - They never overlap. The bridge carries one register access at a time, and after ``presetn`` the core finishes
       an earlier access before it takes the next.
   * - coefficient bank
     - canceller read and MBIST
     - Reads go on while the run waits for the correction in flight and the host access to end. Reads accepted before
       ``coefN_req_ready`` falls at the start of the partition's bank test return the coefficient at the fourth edge,
       because the test starts only after they have used their banks. Ready stays low until that partition's test
       ends. Later reads return test data until the host has loaded the coefficients again.
   * - coefficient bank
     - host access and MBIST
     - A ``COEF_DATA`` access that arrives from the start of a run to its end completes with ``pslverr`` and has no
       effect. An access that is already waiting or in progress at the start is completed first, and the bank test
       starts after it.
   * - coefficient bank
     - correction and MBIST
     - A correction in flight at the start, or issued at the edge at which the start takes effect, completes before
       the bank test, and none is issued during the run. With ``HOLD`` clear, an entry queued during the run (by a
       ``CORR_REQ`` write, or kept at the drop) can still be issued at the edge after the run ends, which is the edge at
       which ``COEF_STALE`` is set. It then rotates test data. After that no correction is issued until software clears
       ``COEF_STALE``. With ``HOLD`` set, as software is told to do, none is issued.
   * - correlation bank
     - two samples of one line and tone group, or of neighbouring tone groups
     - Each sample sees the result of every earlier sample, at any spacing of the slots, as given in Error samples.
   * - correlation bank
     - samples and the bank clear
     - No sample is taken while the banks clear, since ``err_ready`` is low.
   * - correlation bank
     - samples and MBIST
     - No sample is taken from the start of a run. Samples taken before it complete, with their tracker update and
       any correction request, before the bank test. Such a request is then dropped with the other pending entries.
   * - correlation bank
     - bank clear and an MBIST start
     - The run does not wait for a clear in progress. The clear starts again from the first word when the run ends.
   * - tracker loop state
     - two triggers of one line
     - The later trigger sees the integrator and slope accumulator left by the earlier one, even from consecutive
       slots.
   * - pending entry
     - tracker request and ``CORR_REQ`` write for one line in one cycle
     - Both slopes are added to the entry.
   * - pending entry
     - a request for a line whose entry is pending
     - The slope is added modulo 2^16, and one correction carries the sum.
   * - pending entry
     - a request in the cycle in which its line is issued
     - The issued correction carries the earlier sum, and the request starts a new entry.
   * - pending entry
     - a request in the cycle in which MBIST drops the pending entries
     - The request starts a new entry and is kept.
   * - pending entry
     - a request while ``HOLD`` or ``COEF_STALE`` is set
     - The request is queued and merged as usual, and issued once both are clear and MBIST is idle.
   * - ``CTRL.HOLD``
     - a write that sets it and the issue of a correction
     - A correction issued before the write takes effect in the core runs to completion. ``STATUS.HELD`` rises when
       it has completed.
   * - ``CTRL.TRACK_EN``, ``THRESHOLD``, ``GAIN``
     - a write and a trigger in the loop filter
     - Each stage of the loop filter uses the value of its own cycle, so a trigger in flight at the write can use the
       old gains with the new threshold. Which triggers see the new values is free.
   * - ``STATUS.COEF_STALE``
     - a write of 1 and the end of a run
     - A clear written during a run takes effect, and the end of the run sets the bit again. A write in the cycle in
       which the run ends loses to it.
   * - ``COEF_ADDR``
     - a write and the ``AUTO_INC`` step
     - They never meet. The step is made before the ``COEF_DATA`` access completes, and the next access is taken only
       after that. A read of ``COEF_ADDR`` after such an access returns the stepped address.
   * - ``MBIST_CTRL.INJECT``
     - a write and a run
     - A run uses the value that ``INJECT`` has when its bank test begins, after the drain.
   * - ``STATUS``, ``EVENT_COUNT``, ``SAMPLE_COUNT``, ``TOTAL_I``, ``TOTAL_Q``, ``SLOPE_ACC``
     - a read and a change by the hardware
     - A read returns the value at one ``clk`` edge during the access. Whether a change at about that time is
       included is free. ``TOTAL_I`` and ``TOTAL_Q`` of one line are read in two accesses and can belong to different
       samples.
   * - ``MBIST_STATUS``
     - a read and the end of a run
     - Done and fail change at the same edge, so an APB read never shows done without its fail. A TAP capture can,
       as given in Test access port.
   * - MBIST run
     - a start from ``MBIST_CTRL.START`` and one from the TAP in the same cycle
     - One run.
   * - MBIST run
     - a start from either side during a run, its last cycle included
     - The start is ignored. The APB write completes without an error.
   * - MBIST run
     - a TAP start less than six ``tck`` edges after the previous one
     - The earlier start's handshake is still open, so the later one starts nothing.
   * - core
     - ``rst_n`` and a correction in flight
     - The correction is cut off, so the line's coefficients are partly rotated. Pending entries are dropped and
       ``COEF_STALE`` is set, so no correction is issued until software has loaded the coefficients again and
       cleared it.
   * - core
     - ``rst_n`` and a ``COEF_DATA`` write
     - The access completes with ``pslverr``. Whether the coefficient was written is free, and ``COEF_STALE`` is set.
   * - core
     - ``rst_n`` and an MBIST run
     - The run is abandoned, ``MBIST_STATUS`` reads 0, ``COEF_STALE`` is set and the correlator clears its banks.
   * - MBIST run
     - ``rst_n`` and a TAP start not yet handed to the core
     - The start is dropped and never replayed.
   * - core
     - ``presetn`` and a ``COEF_DATA`` access that the core has taken
     - The access is carried out once, with its ``AUTO_INC`` step, and its answer is dropped.
   * - MBIST run
     - ``presetn`` or ``trst_n`` during a run
     - The run continues, and its result is read as usual.

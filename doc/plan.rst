Manning-VTT plan
================

Manning-VTT tracks the timing drift of the eight vectored lines of a DMT access-node chip. The top correlates error samples
between neighbouring tone groups, turns each line's correlation angle into a phase slope, and broadcasts a correction. Four
identical rotation partitions (``vtt_partition``, instances ``u_partition0`` to ``u_partition3``) then rotate that line's
row and column of canceller coefficients, while each keeps serving its canceller read channel. The block is built in IHP
SG13G2 at 117.76 MHz as two levels, ``vtt_partition`` (hardened) and ``vtt_top``.

The behaviour of the ports and registers is specified in Manning-VTT interface. Figures marked as estimates come from
planned cell counts and are replaced by measured values at first synthesis.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - clock
     - job
   * - correlator
     - top
     - ``clk``
     - accepts ``err_*`` samples, multiplies each by the conjugate of the line's previous tone group, keeps the leaky
       sums in the two correlation banks and the per-line totals
   * - drift tracker
     - top
     - ``clk``
     - vectoring CORDIC on a line total, PI loop filter, slope accumulator, request past ``THRESHOLD``
   * - correction scheduler
     - top
     - ``clk``
     - one pending entry per line, issues one correction at a time to all partitions, emits ``evt_*``
   * - host access and registers
     - top
     - ``clk``
     - register file, indirect coefficient access over the host bus
   * - APB bridge
     - top
     - ``pclk``, ``clk``
     - APB3 slave, answers ``ID``, carries every other access to the register file
   * - TAP
     - top
     - ``tck``
     - IEEE 1149.1 with ``IDCODE``, ``BYPASS`` and the MBIST data register
   * - MBIST controller
     - top
     - ``clk``
     - starts and collects March C- on all 18 banks, with its own engine on the two correlation banks
   * - rotator
     - partition
     - ``clk``
     - command register, ``LANES`` complex multiply lanes, bank scheduler
   * - phasor generator
     - partition
     - ``clk``
     - one pipelined rotation-mode CORDIC shared by the lanes, with a current and a next phasor for each bank
   * - coefficient port
     - partition
     - ``clk``
     - canceller read channel and host access, arbitrated against the lanes
   * - partition BIST engine
     - partition
     - ``clk``
     - March C- on the four local banks

A sample enters the correlator, which reads the stored sample of (line, g - 1) and the sum of (line, g), writes the new
word back and updates the line total. A sample of tone group 127 hands that total to the tracker. A tracker request, or
a ``CORR_REQ`` write, adds to the line's pending entry. The scheduler broadcasts one correction (line, slope) to the four
partitions over the north band and waits for a ``corr_done`` from each. It then raises ``evt_valid`` and may issue the
next correction at the same edge.

The canceller reads each partition's coefficients over its own channel on the south edge, and the host reaches them
through ``COEF_ADDR`` and ``COEF_DATA``, which the core turns into host bus accesses to the partition given by
``COEF_ADDR[12:11]``.

Partition ports
~~~~~~~~~~~~~~~

Every partition input goes to a flop first and every output leaves a flop, so each path between the levels is one flop
to one flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, and the core reset already synchronized at the top
   * - ``partition_index``
     - in
     - 2
     - tied to p at the top, so the partition owns global tone groups 32p to 32p + 31
   * - ``corr_valid``, ``corr_line``, ``corr_slope``
     - in
     - 1, 3, 16
     - one-cycle correction command, shared by all four partitions
   * - ``corr_done``
     - out
     - 1
     - one-cycle pulse at the edge of the last rotated write, or later
   * - ``host_valid``, ``host_write``, ``host_addr``, ``host_wdata``
     - in
     - 1, 1, 11, 32
     - host request, held until ``host_ready``. ``host_valid`` is per partition, the rest is shared
   * - ``host_ready``
     - out
     - 1
     - a one-cycle pulse, never high at two edges running, and low during a correction, during the bank test, in
       reset and while an accepted access is still in progress. The top sends no host access from ``bist_start``
       until ``bist_done`` rises
   * - ``host_rvalid``, ``host_rdata``
     - out
     - 1, 32
     - completion for reads and writes, sampled high at the sixth edge after the accepting edge. ``host_rdata`` is
       zero unless ``host_rvalid`` is high, so the top ORs the four buses
   * - ``coef_req_valid``, ``coef_req_ready``, ``coef_req_addr``, ``coef_rsp_valid``, ``coef_rsp_data``
     - in, out, in, out, out
     - 1, 1, 11, 1, 32
     - the canceller channel, wired straight to the top's ``coefN_*`` ports
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts March C- on the four banks
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - levels, held until the next ``bist_start``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan chains 4p to 4p + 3 of the top

The scheduler never sends ``corr_valid`` while a correction is in flight, nor while a host access is in progress, so a
host access never meets a running lane. ``LANES`` (1 or 2) is the one sizing parameter. ``vtt_partition`` sets it to 1,
and the top instantiates the partition without overriding it (see Lane count below).

Memories
--------

Every SRAM sits behind a wrapper (``vtt_sram_512x32``, ``vtt_sram_512x64``) that ties ``A_DLY`` to 1, sets the bit
masks to all ones and brings out the BIST port. The read data of every bank goes straight into registers placed at its
pins. Each register is loaded through its own clock gate, so no logic at all lies between the macro output and the
register, because the macro's clock-to-output takes about 6.4 ns of the 8.49 ns period at the slow corner.

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - macro
     - bank select
     - bank address
     - word
   * - coefficient bank
     - 4 per partition
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - local tone group [1:0]
     - {local tone group [4:2], row [2:0], column [2:0]}
     - I [31:16], Q [15:0]
   * - correlation bank
     - 2 at the top
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - tone group [0]
     - {line [2:0], tone group [6:1]}
     - last sample I [63:52], Q [51:40], sum S_I [39:20], S_Q [19:0]

The canceller and host address of a partition is {local tone group [10:6], row [5:3], column [2:0]}, so the bank is
address bits [7:6] and the bank address is {[10:8], [5:0]}. ``COEF_ADDR[12:0]`` adds the partition in bits [12:11].
Local tone group t of partition p is global tone group 32p + t.

Each coefficient bank has two read registers. The lane register is loaded only after a lane read and the port register
only after a port, host or BIST read, so a lane that is frozen for a cycle still holds its word (design review R1).

Correlator
----------

The correlator runs a free-running two-cycle slot. ``err_ready`` is a flop output that can be high only at the edges of
the read phase, so samples are taken at most every other edge and every accepted sample falls in the same phase. The
pipeline is:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - step
   * - A
     - input register
     - sample accepted
   * - A + 1
     - 1
     - both banks read, (line, g - 1) from one and (line, g) from the other, since g - 1 and g differ in bit 0
   * - A + 2
     - 2
     - read data in the registers at the bank pins
   * - A + 3
     - 3
     - stored sample of (line, g - 1) and sum of (line, g) selected, from the banks or forwarded
   * - A + 4
     - 4
     - I * I_p and Q * Q_p
   * - A + 5
     - 5
     - P_I, and Q * I_p and I * Q_p on the same two multipliers
   * - A + 6
     - 6
     - P_Q
   * - A + 7
     - 7
     - new sum S', and the old sum S kept beside it
   * - A + 8
     - 8
     - (line, g) written, S' - S formed
   * - A + 9
     -
     - line total updated, tracker trigger for g = 127

Two 12 x 12 multipliers serve both pairs of products, the in-phase pair from stage 3 and the quadrature pair from stage
4. This is safe only because two samples are never one cycle apart.

The read-to-write distance is 7. Any odd distance keeps every write in the phase with no reads, whatever the gaps
between samples, and an even distance is never allowed. Three earlier samples can still be in flight when a sample is
read, those accepted 2, 4 and 6 cycles before it, which sit in stages 4, 6 and 8 while the sample is in stage 2.
Forwarding always compares the full address:

- The stored sample of (line, g - 1) is taken from the nearest of the three that wrote it.
- The sum of (line, g) is taken from stage 8 only, once in stage 2, again in stage 4 and again in stage 6, so each of
  the three earlier samples is seen in turn and the latest write wins.

A change of depth must keep the distance odd and forward every sample in flight in the same way.

The total of line L is kept as T_L + S' - S, which holds only from a known start. After every core reset and every MBIST
run the correlator therefore writes zero to all 512 words of both banks, one word per bank per cycle, and clears the
totals. ``err_ready`` stays low and ``STATUS.CLEARING`` is high until it is done.

Drift tracker and scheduler
---------------------------

A sample of tone group 127 triggers the tracker for its line with the total that includes that sample. The total's
fold into the right half plane and its normalizing shift are formed in the trigger cycle. The vectoring CORDIC has
seven stages, and each runs two iterations in two cycles on one adder per component. It therefore accepts a trigger
every other cycle, which is the fastest that samples can arrive, and gives the angle 15 edges after the trigger.
The loop filter follows in four stages:

- both shifts of the angle, with the line's integrator read in the same cycle (as 0 while the totals clear)
- the line's integrator, added to and written back
- the step, the proportional term plus the new integrator
- the line's slope accumulator, with the threshold compare and the request register after it

The integrator is read a cycle ahead of its add, so that the line select and the saturating add each have a cycle of
their own. Angles come at least two cycles apart, so an integrator written at the end of one shift cycle is read for
the next angle one edge later at the earliest. The accumulator of a line is read in the step cycle and written two
edges later, in time for the next trigger of that line. A request reaches the scheduler 20 edges after its trigger.

The scheduler keeps one pending entry per line and issues round-robin, starting after reset from line 0. Two adders
merge requests, because at most two entries change in a cycle. A request for the line that is issued in the same cycle
starts a new entry, and so does a request in the cycle in which MBIST drops the pending entries. It issues a correction
only when all of the following hold:

- no correction is in flight
- ``CTRL.HOLD`` and ``STATUS.COEF_STALE`` are clear
- MBIST is idle
- no coefficient access from the host is waiting

At issue the entry is cleared and ``corr_valid`` pulses for one cycle. The scheduler keeps a done flag per partition.
At the edge after the fourth ``corr_done`` it raises ``evt_valid`` with the line, the slope and the sequence count, and
it may issue the next correction at that same edge.

Corrections are serialized because row L1 and column L2 share coefficients. The cases below are settled in the design,
and the interface note gives their register behaviour.

Host access in a correction storm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a storm every line is pending and the partitions are never idle for long. A ``COEF_DATA`` access is therefore made
visible to the scheduler as soon as it reaches the core. The scheduler lets the correction in flight finish and serves
the waiting access before it issues the next correction. The access completes within the time of one correction.

In the partition, a host access needs a bank slot that canceller reads could fill in every cycle. The coefficient port
drops ``coef_req_ready`` for one edge after it accepts a host access. A canceller read accepted at the edge before the
drop took effect still gets its slot, so the host access always waits two cycles and takes the bank in the cycle after
the low edge, in which no canceller read can have been accepted (design review R12). The host access never meets a
lane, because the scheduler issues no correction while it is in progress.

Coefficients after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset can cut off a correction halfway, and the banks hold no valid coefficients at power-up or after MBIST.
``STATUS.COEF_STALE`` is therefore set by ``rst_n`` (it is in the reset value of ``STATUS``) and at the end of every MBIST
run. While it is set the scheduler issues no correction. Pending entries may still be queued. The host reloads all 8,192
coefficients with ``COEF_ADDR.AUTO_INC`` and then writes 1 to clear the bit.

Holding corrections
~~~~~~~~~~~~~~~~~~~

When ``CTRL.HOLD`` is set the scheduler finishes the correction in flight, issues no other and keeps its pending entries.
``STATUS.HELD`` is high while ``HOLD`` is set and no correction is in flight. Software must set ``HOLD`` and wait for
``HELD`` before a coefficient load and before an MBIST run, and clear it when the load is complete. Otherwise a correction
can land between two writes of a load and rotate half of it.

Rotator
-------

A correction of line L touches 14 coefficients per tone group, the 7 of row L and the 7 of column L other than the
diagonal, so 448 per partition. The command register takes the line and the slope at the first edge after the partition's
input register.

Bank schedule
~~~~~~~~~~~~~

Lane 0 owns the local tone groups with bit 1 clear (banks 0 and 1) and lane 1 the others (banks 2 and 3). A lane reads
one coefficient per cycle, alternating between its two banks, and writes the result back D cycles after the read. Both
banks hold tone group pairs at the same bank address, so a lane walks bank addresses {k, row, column} for k = 0 to 7 and
the 14 entries in turn, reading the even bank and then the odd bank for each entry. The order of entries within a tone
group is free.

D must be odd. A lane then reads its even bank only in even lane cycles and writes it only in odd ones, and the odd bank
the other way round, so every bank sees exactly one access per cycle and a read never meets a write. With D = 5 a lane
starts like this:

.. list-table::
   :header-rows: 1

   * - lane cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - even bank
     - read 0
     -
     - read 1
     -
     - read 2
     - write 0
     - read 3
     - write 1
   * - odd bank
     -
     - read 0
     -
     - read 1
     -
     - read 2
     - write 0
     - read 3

Each bank takes 112 reads and 112 writes, so the data phase is 224 cycles. Any change of pipeline depth must keep D odd.
At ``LANES = 1`` the single lane walks banks 0 and 1 and then banks 2 and 3, and its data phase is 448 cycles.

Lane pipeline
~~~~~~~~~~~~~

The lane has D = 5:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - r
     - bank read
   * - r + 1
     - word in the lane register at the bank pins
   * - r + 2
     - operands: the word of the entry's bank, and the phasor of that bank copied whole (17 bits) from its slot
       register, with the sine negated for a column entry
   * - r + 3
     - partial products, each 16 x 17 multiply split at bit 8 of the phasor into a 16 x 9 and a 16 x 8 product
   * - r + 4
     - products summed, rounded and saturated
   * - r + 5
     - bank write

Row entries use (cos, sin) and column entries (cos, -sin).

Stall rule
~~~~~~~~~~

An accepted canceller read always gets its bank in its slot. When that slot belonged to a lane, the whole lane freezes
for one cycle through its clock gate. Its sequencer, pipeline registers and its access to the other bank all hold, so
its read-to-write distance stays D in its own cycles and its banks keep the same read and write phases. The lanes are
independent, so a read on lane 0's banks does not stop lane 1.

After a cycle in which a lane lost its slot, the port drops ``coef_req_ready`` at the next edge (design review R4).
``coef_req_ready`` is a flop, and every partition input goes to a flop first, so ready can't react to a read that is
accepted at the same edge as the loss. That read can cost the lane a second slot. Ready is then low at two
consecutive edges, never at three, and under reads at every edge the lane still moves in two of every four cycles
(design review R15). The plan's stricter rule, a read waiting whenever its lane lost the previous cycle, would need a
path from the request pins to the ready flop.

The port's own pipeline is accept at edge k, bank at k + 1, port register at k + 2 and output register at k + 3, which
gives the response at the fourth edge. A read of a coefficient that is being rotated returns the old or the new value,
and the order is free. ``corr_done`` comes only after the last write, so a read accepted after the event returns the
rotated value.

Phasor generator
~~~~~~~~~~~~~~~~

The phasor of global tone group g is the cosine and sine of m * g modulo 2^16, where m is the slope. Stalls let the
lanes drift apart (design review R4), so each bank that a lane walks has its own slot in the generator, with a
register for the current phasor, one for the next, and its own count of tone groups issued. A slot moves its next
phasor to current when the last entry of a tone group has taken its copy. There is no phase accumulator. The angle
of a slot's next tone group is formed at issue as m times the global tone group, a 16 x 7 multiply modulo 2^16, where
the tone group is {partition, pair, bank} and at ``LANES = 1`` the bank pair changes after eight tone groups.

One rotation-mode CORDIC of 15 iterations serves every slot and takes one angle per cycle:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - angle register, m * g
   * - 1
     - fold by half a turn, and the first seven directions at once, by comparing z with all 127 partial sums of the
       first angles
   * - 2
     - the vector after six steps from a 128-entry table, then step 6, and z less the partial sum of all seven
       directions
   * - 3 to 5
     - steps 7 to 12, two a stage
   * - slot register
     - step 13, then step 14 and the rounding in one add, since step 14's shifted operands are small

Slots take turns at issue, and each may have two requests open. A slot waits at most four cycles for its turn, far less
than the 28 lane cycles that one of its tone groups takes. At the start the first slot's angle, m * 32p, is a single
add of shifted slopes and enters stage 1 straight from the command, and the second slot is issued beside it.

Correction bound
----------------

With the canceller ports idle, consecutive ``evt_valid`` pulses of back-to-back corrections must be at most 464 cycles
apart at ``LANES = 1``, the built configuration, and at most 240 at ``LANES = 2``. The data phase takes 448 or 224
cycles. Counted from the issue edge I in the RTL:

.. list-table::
   :header-rows: 1

   * - step
     - level
     - edges at one lane
     - edges at two lanes
   * - broadcast into the partition's input register
     - top
     - 1
     - 1
   * - command register and the first two angles
     - partition
     - 1
     - 1
   * - lane 0 start to its first read, one edge before its first phasor lands
     - partition
     - 4
     - 4
   * - lane 1 starts two edges after lane 0, because the generator gives one phasor a cycle
     - partition
     -
     - 2
   * - data phase of the last lane, from its first read to its last
     - partition
     - 447
     - 223
   * - D, last read to last write, with ``corr_done`` raised at the last write
     - partition
     - 5
     - 5
   * - scheduler sees the fourth ``corr_done``, raises ``evt_valid`` and issues again
     - top
     - 1
     - 1
   * - total
     -
     - 459
     - 237

The partition raises ``corr_done`` 457 edges (235 at two lanes) after its input register takes ``corr_valid``, and the
top adds 2. The bench's bound run measured 459 cycles at one lane, and 237 on the two-lane RTL. This leaves 5 cycles at
one lane and 3 at two. Each extra phasor stage or pair of lane stages costs one or two of them, so added depth must be
paid for elsewhere.

Lane count
~~~~~~~~~~

The statement of work plans two lanes and accepts one or two. At the first synthesis of the partition (ORFS, IHP
SG13G2, slow corner, run partition-place-1) the partition had 31,775 cells at two lanes and 16,851 at one. One lane is
nearest the planned 17,500, so the partitions carry ``LANES = 1`` and the bound becomes 464 cycles. The RTL still
builds at two lanes (``make synth-partition LANES=2`` gives its own variant), and the two-lane figures above stay as
its reference.

Arithmetic
----------

Every operation below is exact integer arithmetic. ``>>>`` is an arithmetic shift right (rounding towards minus infinity),
``satN`` clamps to the N-bit two's-complement range, and angles are 16-bit numbers in which 2^16 is one turn.

Correlator
~~~~~~~~~~

A correlation word holds the last sample of its line and tone group, I [63:52] and Q [51:40], and the leaky correlation
sum, S_I [39:20] and S_Q [19:0]. For a sample x = (I, Q) of line L and tone group g > 0, with the stored sample
p = (I_p, Q_p) of (L, g - 1) and the stored sum S of (L, g):

- P_I = (I * I_p + Q * Q_p + 2^7) >>> 8 and P_Q = (Q * I_p - I * Q_p + 2^7) >>> 8, 17 bits each, so products are
  rounded to the nearest integer (halves up) and samples of a few LSB add nothing;
- S'_I = sat20(S_I - r(S_I) + P_I), and S'_Q alike, where the leak r(S) is S >>> 3 plus 1 when S > 0 and S[2:0] is not
  0, that is S / 8 rounded away from zero. A sum that gets no new products therefore decays to exactly 0 from either
  sign;
- the word of (L, g) takes x and S';
- the line total T_L (27 bits per component) becomes T_L + S' - S, modulo 2^27.

For g = 0 the word takes x and keeps its sum, and the total is unchanged. A sample of g = 127 then triggers the tracker
for line L with the total that includes it.

Drift tracker
~~~~~~~~~~~~~

The angle of T = (T_I, T_Q) comes from a CORDIC in vectoring mode on 24-bit signed x and y, after both components are
normalized by one shift:

- n is the position of the highest bit set in (T_I ^ {27{T_I[26]}}) | (T_Q ^ {27{T_Q[26]}}), or 0 if no bit is set;
- if T_I < 0, X = -T_I and Y = -T_Q and z starts at 0x8000, else X = T_I and Y = T_Q and z starts at 0 (28-bit
  signed X and Y);
- x = (X << 20) >>> n and y = (Y << 20) >>> n, taken as 24-bit signed numbers. Each lies in -2^21 to 2^21, with the
  larger one at 2^20 or more in magnitude. If T_Q = 0, x = 2^20 and y = 0 instead;
- for i = 0 to 13: if y >= 0, then x += y >>> i, y -= x >>> i (with the old x) and z += A[i]; otherwise
  x -= y >>> i, y += x >>> i and z -= A[i];
- the angle e is z, read as a signed 16-bit number, less 1 when the start (x, y) is (2^20, 0) or (0, -2^20).

Every sum of the table is odd, so from these two starts the iterations end one LSB above the exact angle. Every total
with T_Q = 0 starts from (2^20, 0) and gets e = 0 if T_I >= 0 and -32768 if T_I < 0, so (0, 0) and any total on the
positive real axis give e = 0. A total whose T_Q shifts out entirely may start there too, and its angle is then also
within 1 LSB of 0. Only T = (0, -1) starts from (0, -2^20), and gets -16384.

The normalization keeps 20 bits of the larger component for every total, so a small total has the angle of a large
one in the same direction, within 4 LSB of the exact angle over the whole range.

A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1 is round(atan(2^-i) * 2^16 / 2 pi).

Each line has a loop integrator I_L and a slope accumulator C_L, 20 bits each, cleared by reset and after MBIST:

- I_L = sat20(I_L + (e >>> KI));
- C_L = sat20(C_L + (e >>> KP) + I_L), with the new I_L;
- if ``TRACK_EN`` is set and abs(C_L) > ``THRESHOLD``, the tracker requests a correction of line L by
  m = sat16(C_L), and C_L becomes C_L - m.

Correction scheduler
~~~~~~~~~~~~~~~~~~~~

Each line has one pending entry. A request for a line whose entry is pending adds its slope modulo 2^16. A tracker request
and a ``CORR_REQ`` write for the same line in one cycle both add. The scheduler issues entries round-robin, starting from
the line after the last one issued, and clears an entry when it is issued.

Phasor generator
~~~~~~~~~~~~~~~~

The phasor of global tone group g for slope m is (cos, sin) of the angle t = m * g modulo 2^16, from a CORDIC in rotation
mode on 20-bit signed x and y and 18-bit signed z:

- if t[15] differs from t[14], x starts at -X0 and z at t - 0x8000, otherwise x starts at X0 and z at t, with z read
  as signed 16-bit, and y starts at 0. X0 = 159188 = round(2^18 / K), where K = 1.6467603 is the gain of the 15
  iterations, so x and y carry three guard bits below the phasor's LSB;
- for i = 0 to 5, the direction d_i is +1 if z >= 0 and -1 otherwise, and z -= d_i * A[i]. The vector after these six
  steps is computed exactly and rounded: with X = x * 2^15 and Y = 0, for i = 0 to 5, X -= d_i * (Y >>> i) and
  Y += d_i * (X >>> i) (with the old X), which is exact; then x = (X + 2^14) >>> 15 and y = (Y + 2^14) >>> 15;
- for i = 6 to 14: if z >= 0, then x -= y >>> i, y += x >>> i (with the old x) and z -= A[i]; otherwise
  x += y >>> i, y -= x >>> i and z += A[i];
- cos = (x + 4) >>> 3 and sin = (y + 4) >>> 3, rounded to the nearest integer (halves up), as 17-bit signed numbers.

x and y fit 20-bit signed numbers, and cos and sin never exceed 32,769 in magnitude. Over all 65,536 angles the
phasor's magnitude lies between 32,766.7 and 32,769.4, with a mean of 32,768.06. Angle 0 gives (32768, 0), so a
rotation at angle 0 leaves every coefficient as it was.

Rotation
~~~~~~~~

A correction of line L multiplies every coefficient c = (c_I, c_Q) of row L, other than the diagonal, by (cos, sin) of
its tone group, and every coefficient of column L, other than the diagonal, by the conjugate (cos, -sin). With s the sine
so chosen:

- c'_I = sat16((c_I * cos - c_Q * s + 2^14) >>> 15);
- c'_Q = sat16((c_I * s + c_Q * cos + 2^14) >>> 15).

The diagonal (L, L) is left as it is.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in func and bist
     - period in shift
     - logic
   * - ``clk``
     - north, middle
     - 8.4918 ns (117.76 MHz, 10/3 of the 35.328 MHz sample clock)
     - 40 ns
     - everything but the APB slave and the TAP
   * - ``pclk``
     - west
     - 20 ns
     - 40 ns
     - APB slave and its side of the bridge
   * - ``tck``
     - west
     - 50 ns
     - 40 ns
     - TAP and its side of the MBIST start

The three clocks are asynchronous to each other. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on every
clock. Every crossing uses ``vtt_sync`` (two flops) for a level or a handshake line, and a word crosses only while it is
held stable behind a four-phase handshake.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - ``pclk``
     - ``clk``
     - register request (write, address, write data)
     - four-phase handshake, word held while the request is high
   * - ``clk``
     - ``pclk``
     - register answer (read data, error)
     - the acknowledge of the same handshake, word held while it is high
   * - ``clk``
     - ``pclk``
     - core side of the bridge clearing after a reset (flush)
     - a ``vtt_sync``, and ``pclk`` raises no request while it is high
   * - ``pclk``
     - ``clk``
     - flush seen (echo)
     - a ``vtt_sync``, and the core side ends its flush only when the echo is high and the request low
   * - ``tck``
     - ``clk``
     - MBIST start from the TAP
     - four-phase handshake with the request active low, a one-cycle start in ``clk``
   * - ``clk``
     - ``tck``
     - MBIST busy, done and fail
     - a ``vtt_sync`` on each level
   * - ``clk`` reset
     - ``pclk``, ``tck``
     - core in reset
     - reset synchronizer, then a synchronous clear
   * - ``pclk`` reset, ``tck`` reset
     - ``clk``
     - far side in reset
     - reset synchronizer, then a synchronous clear

A held word is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the receiving clock, with
``set_false_path -hold`` on the same paths, so that it settles before the request has passed two flops. Crossings are
never cut with clock groups.

The busy, done and fail levels are synchronized one by one, so a capture in the cycle in which a run ends may see done
before fail. Software reads fail in a capture after the one that first showed done.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously. ``rst_n`` is released through
``vtt_reset_sync`` (two flops), whose output resets ``vtt_core`` and the four partitions. ``presetn`` and ``trst_n`` reset
their own domain's flops.

A reset of one domain never clears asynchronously a flop that feeds running logic in another domain. Each foreign reset
reaches a running domain through a reset synchronizer and acts there as a synchronous clear of that domain's end of the
handshake. Every handshake between domains is four-phase, so a request line that a reset drives low is never taken as a
new request (design review R3 and R11).

While the logic behind a port is in reset, the port accepts no transfer. ``err_ready`` and every ``coefN_req_ready`` are
low while the core is in reset, and ``pready`` is low while ``presetn`` is asserted.

.. list-table::
   :header-rows: 1

   * - reset alone
     - in its own domain
     - in the other domains
     - after release
   * - ``rst_n``
     - Clears the core and the partitions. A correction in flight is cut off and pending entries are dropped.
       ``STATUS.COEF_STALE`` is set.
     - The ``pclk`` side ends an access in flight with ``pslverr`` and answers every access that needs the core at
       once with ``pslverr``. The ``tck`` side drops an MBIST start that has not reached the core.
     - The core leaves reset at the second ``clk`` edge after ``rst_n`` rises. Canceller reads are accepted as soon as
       ``coefN_req_ready`` is high. The correlator clears its banks with ``err_ready`` low.
   * - ``presetn``
     - Clears the APB slave and the ``pclk`` side of the bridge. APB sees no completion for an access in flight.
     - The ``clk`` side clears its end of the handshake at its own edges. A request that the core has already taken is
       carried out once and its answer is dropped. Register values and core operation are unchanged.
     - The next access is served normally. The ``pclk`` side raises no request until the core side has flushed, and
       the core side takes no new request until it has finished any earlier one and dropped that answer, so an old
       answer is never paired with a new access.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with ``IDCODE`` selected.
     - The ``clk`` side clears its end of the MBIST start handshake. A start already handed to the MBIST controller runs,
       and one that was not is dropped and never replayed. A running MBIST continues.
     - The TAP works from Test-Logic-Reset.

The state that says the core is busy with a register request is cleared only by the core's own completion or by
``rst_n``, and never by ``presetn``. This is what keeps a write from being replayed or paired with the wrong access.

In ``test_mode`` the reset synchronizer passes ``rst_n`` straight through. The tester then holds every asynchronous reset
inactive during shift, which it can't do while the synchronizer flops themselves are shifting.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - entered by
   * - ``func``
     - 0
     - 0
     - as in the clock table
     - reset
   * - ``shift``
     - 1
     - 1
     - every clock 40 ns (25 MHz)
     - the tester, with every reset held inactive
   * - ``bist``
     - 0
     - 0
     - as in func
     - ``MBIST_CTRL.START`` or the TAP's ``MBIST`` register

Setup and hold are closed in every mode at the slow corner (1.08 V, 125 C), and hold also at the fast corner. Port
budgets apply in func and bist. Every clock gate is a ``vtt_clock_gate`` (``sg13g2_slgcp_1``) whose test enable is tied
to ``test_mode``, so gated clocks run in shift. Gates sit on the lanes, the correlator datapath, the tracker's CORDIC and
the BIST engines.

Scan chains
-----------

Every flop is scanned except the TAP controller's state and the instruction register, which must keep their state while
the chains shift. A chain holds one clock domain and at most 1,000 flops.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops
     - flops
   * - 0 to 15
     - ``clk``
     - partition p holds chains 4p to 4p + 3
     - 1,348 per partition at one lane, 337 a chain (run partition-route-12)
   * - 16 to 18
     - ``clk``
     - the top's core flops
     - 3,000, 1,000 a chain (run top-route-13; 2,934 at freeze)
   * - 19
     - ``pclk``
     - APB slave and its side of the bridge
     - 91 (run top-grt-15)
   * - 20
     - ``tck``
     - ``BYPASS``, ``IDCODE``, the MBIST data register, the start handshake, and the falling-edge ``tdo`` flop last
     - 50 (run top-grt-15)

Placed last, the falling-edge ``tdo`` flop feeds only ``scan_out[20]``, so no rising-edge flop captures from it half a
period after it launches. Three chains cap the top's ``clk`` flops at 3,000, and the scan stitching stops on a count
above that. The top holds exactly 3,000, so its three chains are full.

MBIST
-----

A run starts from ``MBIST_CTRL.START`` or from the TAP, and a start during a run is ignored. The controller blocks new
corrections and new samples at once, waits until no correction is in flight, no coefficient access is waiting and the
correlator and tracker are idle, then drops the pending entries and pulses ``bist_start``. Each partition starts its own
engine on its four banks four cycles later, so that a canceller read or host access taken just before has used its
bank, and the top's engine, placed beside the correlation banks, starts at once on both of them. All 18 banks are
tested at once through their BIST ports at the core clock. The controller counts a partition as finished only at a
rising edge of its ``bist_done``, since the level still shows the last run for a few cycles after the start.

March C- takes ten operations a word, so on 512 words the bank test takes 5,120 cycles (about 43 us), one March C-
operation a cycle. During the bank test ``err_ready``, ``coefN_req_ready`` and ``host_ready`` are low and a
``COEF_DATA`` access ends with ``pslverr``. At the end the controller collects done and fail per partition and per correlation bank,
sets ``STATUS.COEF_STALE``, clears the tracker's loop state and starts the correlator's clear. ``MBIST_CTRL.INJECT``
inverts the expected data of the first read of correlation bank 0 in every run whose bank test begins while it is set,
so the fail path can be shown on good silicon.

Floorplan
---------

Top
~~~

The top is a 4:1 rectangle at 54% utilization outside the partitions. The four partitions stand in a row on a strip of
three rows along the south edge and span the length, with plain channels of 26.4 um between them. Everything that
belongs to the top stands in one band above them, 234 um high over the whole length. The band holds both correlation
banks, the logic, the port buffers of the north and west pins, and the clock spine. At the partition's first outline
(1,107.54 um tall) no 4:1 top at 54% left more than about 80 um above the partitions (design review R16), so the
partition was reshaped at the same area to be wider and lower.

Each correlation bank stands as drawn at the top of the band, pins facing south, over the channel between a pair of
partitions, with bank 0 over P0 and P1 and bank 1 over P2 and P3. There a bank covers the pair's inner north banks and
none of their north pin windows (design review R17). Bank 1 is mirrored about its vertical axis, so that the data halves
nearest the middle of both banks face the correlator between them. The read registers stand in the strip of 43 um
between a bank's pin edge and the partitions.

``err_*`` and ``evt_*`` are on the north edge between the banks, with ``clk`` and ``rst_n`` at its middle. The scan
ports of a partition's chains are on the north edge above that partition's pin window. APB, TAP, the test controls and
the top's own chains are on the west edge, over the band. Each canceller channel leaves the south edge straight under
its partition's ``coef*`` pins. The host bus and the correction broadcast drop from the band into each partition's
north pins, and every partition pin on a net longer than 50 um gets a repeater of its own just outside the partition,
so that no long top net ends on a pin whose antenna and slew figures the abstract does not carry.

The outline step (``make outline-top``) derives the outline from the synthesized area and the partition's LEF. At RTL
freeze it gives a die of 4,823.28 x 1,205.82 um (5,816,007 um2 against the goal of 5,824,000 um2) and 53.5% at
placement, which finishing raises (run top-place-8).

.. list-table:: Regions of the band (x in um, areas in um2, the partitions' pins and channels left out)
   :header-rows: 1

   * - region
     - x
     - area
     - holds
   * - west end
     - 4 to 799
     - 186,200
     - APB bridge, TAP, register block, west pin buffers, part of the tracker
   * - bank 0 column
     - 799 to 1,603
     - 26,500 under the bank
     - bank 0 and its read registers
   * - middle
     - 1,603 to 3,219
     - 378,600
     - correlator, drift tracker, scheduler, MBIST controller, ``clk`` root
   * - bank 1 column
     - 3,219 to 4,024
     - 26,500 under the bank
     - bank 1 and its read registers
   * - east end
     - 4,024 to 4,819
     - 186,500
     - repeaters and broadcast buffers for P2 and P3
   * - south strip
     - whole length
     - 54,600
     - ``coef*`` port buffers

The top's own cells take 355,768 um2 at synthesis and about 422,000 um2 finished. The correlator, tracker and
scheduler alone need about 364,000 um2 finished, 96% of the middle, so the placer spreads them into the west end,
next to the register block. Over the band as a whole, without the banks and their keep-outs, the finished cells stand
at about 52%.

East-west demand at a cut is the number of nets with placed pins on both sides of it, and the supply is the Metal3 and
Metal5 tracks that cross it above the partitions. A cut clear of the banks crosses 1,116 tracks. A cut through a bank
crosses the 43 um strip under it on both layers and the bank itself on Metal5 alone, less the bank grid's Metal5
straps, 569 tracks in all. ``scripts/cut_demand.tcl`` counts both on a placed database. On run top-place-8:

.. list-table:: Demand at the busiest cuts (run top-place-8)
   :header-rows: 1

   * - cut x (um)
     - where
     - nets
     - tracks
   * - 1,400
     - through bank 0
     - 435
     - 569
   * - 2,200
     - middle
     - 675
     - 1,116
   * - 3,400
     - through bank 1
     - 358
     - 569
   * - 600
     - west end
     - 416
     - 1,116

The bank columns are the tightest cuts, at 76% of their tracks before routing, so the global route of each floorplan
is judged there first.

As built
~~~~~~~~

The band did not route at 54%. Over a bank only Metal5 runs east-west, and the global router keeps 7 of its 17 tracks a
cell over the kit's SRAM, whatever grid lies above it, so a bank column carries about 350 nets with the 43 um under the
bank. Every placement tried put about 440 nets across each column, and global routing overflowed by 10,830, 6,778 and
10,627 (runs top-grt-9 to top-grt-11). Fences per unit in the placer were tried as well and failed (run top-place-10).
The top is therefore built on the same band at 42%, the highest utilization tried that routes. The die is 4,959.36 x
1,239.84 um, the band is 268.38 um high with 77 um under each bank, and the channels are 29.76 um (62 sites). Global
routing ends without overflow (runs top-grt-12 and top-route-3). That band is release 1.1's floorplan; the column
floorplan below replaced it at 54%.

We also counted a band with a bank at each end, so that no bank column lies between the logic and most of its
partitions, and did not build it. Each bank has 217 signal nets (129 of its 346 signal pins are tied), spread evenly
along its 784 um pin edge, and all of them would run toward the correlator in the middle. A bank at the west end
would also cover P0's north pin window, and the APB, TAP and test ports of the west edge (about 100 nets) would pass
under it. At the bank column's inner edge that is about 217 + 117 + 100 = 434 nets against the same 350 tracks, no
fewer than the slots over the channels carry today.

Global router over a bank
~~~~~~~~~~~~~~~~~~~~~~~~~

The 7 of 17 Metal5 tracks that global routing kept over a bank come from the router's model of large vias, not from
the bank's obstructions. The kit's default TopVia1 has a 0.62 um pad on Metal5 against a 0.42 um pitch, so the router counts Metal5
as a transition layer and halves its capacity in every global-route cell that a macro's Metal4 obstruction enters
(OpenROAD's ``GlobalRouter``, ``findTransitionLayers`` and ``adjustTransitionLayers``). The bank's obstructions are
201 Metal4 stripes, so 62% of the cells over an upright bank and 40% over a turned one drop to 8 tracks, and a
crossing path meets one in every row. The bank grid's straps take two more before the halving, which gives 7. The
halving is meant for nets that climb to TopMetal1 over the macro, which the bank nets do not. A run with one bank on
a small die (run top-grt-17) showed it:

.. list-table:: Metal5 tracks a global-route cell (run top-grt-17)
   :header-rows: 1

   * - router model
     - beside the bank
     - over the bank, upright
     - over the bank, turned
   * - as installed
     - 17 or 18
     - 8 in 1,537 cells, 9 in 276, whole in 1,130
     - 8 in 1,065, 9 in 109, whole in 1,769
   * - TopVia1 out of the default vias
     - 17 or 18
     - whole
     - whole

With ``VTT_GRT_FULL_METAL5=1`` (``make ... TOP_FULL_METAL5=1``) the top's global-route settings tag the present
default via of every other cut layer as ``OR_DEFAULT``, which leaves TopVia1 out of the router's default vias and the
halving with it. In that run 64 nets crossed the bank on all 17 tracks of a row, and detailed routing finished them
without violations (57,435 um of wire before, 54,650 after). The released build at 42% keeps the installed model.

On the whole top the halving turned out to be needed after all. With Metal5 whole the router changed Metal5 rows
over a bank by steps through TopMetal1, and each TopVia1 pad among the Metal5 wires shorted them: the detailed router
stood at 2,257 and 2,444 violations, 1,753 and 1,627 of them Metal5 shorts over the banks, and did not converge (runs
top-route-8 and top-route-9). Shutting TopMetal1 to signals over the banks, which leaves Metal5 to nets that cross in
one row, is the model that detailed routing can build.

With Metal5 whole, the cell row at an upright bank's pin edge needs a model of its own. Cells are 7.2 um from the
die origin, and at 54% the row from y 1,008.0 to 1,015.2 um lies 2.7 um under the bank and 4.5 um over it. The router
enters it on Metal4 across its lower edge, which is clear of the bank, and counts all its Metal5 tracks, but those
over the bank can be reached only through the bank's Metal4. On run top-route-8 the detailed router left 1,781 Metal5
shorts in the banks' lowest 60 um and did not converge. So that row's Metal5 is reduced by the share of it over the
bank (0.62 at 54%). Moving the bank down under a cell edge instead cost the strip 3.2 um and global routing its
convergence (run top-route-8, revision 1).

Column floorplan
~~~~~~~~~~~~~~~~

The third floorplan takes both banks out of the band, so that nothing walls it. A column between P1 and P2 holds both
banks turned, bank 0 R90 with its pins east and bank 1 MXR90 with its pins west, side by side on the south strip and
4.8 um from the partitions, with their pin edges facing a strip of 69.78 um that holds the read registers and the
March engine. The correlator stands in the column above the banks and in the band over it. One band of 147.42 um runs
over all four partitions and the column and holds the rest, with the APB bridge, TAP, registers, host access and MBIST
controller at the west end. The channels P0-P1 and P2-P3 carry no top signal and are 4.8 um wide.

The partition keeps its area and its 53% and is narrowed so that the band gains height
(``make ... PARTITION_SHAPE=column``). At 54% the die is 4,823.28 x 1,205.82 um, as for the band:

.. list-table:: Column sizing at 54% (``make outline-top TOP_FLOORPLAN=column``)
   :header-rows: 1

   * - item
     - size (um)
   * - partition
     - 1,085.76 x 1,039.50
   * - column, between P1 and P2
     - 462.24 (x 2,180.64 to 2,642.88)
   * - channels P0-P1 and P2-P3
     - 4.80
   * - band
     - 147.42
   * - strip between the bank pin edges
     - 69.78

``err_*`` and ``evt_*`` stand on the north edge above the column, with ``clk`` in its middle, and the clock root at
the foot of the band under it. Over a turned bank the Metal4 supply pins run east-west, so TopMetal1 straps cross the
bank and each pin gets a Metal5 strap of its own, joined to both (``flow/vtt_top/bank_straps.tcl``).

Counts before building
~~~~~~~~~~~~~~~~~~~~~~

``make cut-counts`` counts the nets across each binding cut on the synthesized netlist (``scripts/cut_count.tcl``
and ``scripts/cut_plans.tcl``), with each unit, bank, partition pin window and port group at one x. The upper bound
puts every gate with the unit whose registers it feeds, which counts a read multiplexer at the register block. The
lower bound leaves every unnamed gate free and takes the minimum cut (``scripts/cut_mincut.py``). On the placed band
at 54% about 440 nets crossed each bank column (runs top-grt-9 to top-grt-11), 1.5 times the lower bound.

A band cut of the column floorplan crosses 147.42 um of Metal3 and Metal5 (702 tracks, 666 as the router keeps them),
since the partitions are obstructed up to Metal5 and the channels carry nothing. The banks' strip is crossed
north-south by Metal2 and Metal4 between the pin edges and TopMetal1 over the column, less 30% of TopMetal1 for the
bank grid (492 tracks, 365 after the router's adjustments).

.. list-table:: Nets across the binding cuts (``make cut-counts``), against the tracks the router keeps
   :header-rows: 1

   * - floorplan and cut
     - lower bound
     - upper bound
     - router tracks
     - lower / upper
   * - column, west group's east edge (x 679)
     - 298
     - 888
     - 666
     - 45% / 133%
   * - column, P0-P1 channel (x 1,092.5, inside the tracker)
     - 298
     - 888
     - 666
     - 45% / 133%
   * - column, west edge (x 2,180.6)
     - 359
     - 722
     - 666
     - 54% / 108%
   * - column, east edge (x 2,642.9)
     - 232
     - 236
     - 666
     - 35% / 35%
   * - column, P2-P3 channel (x 3,731)
     - 106
     - 106
     - 666
     - 16% / 16%
   * - column, north end of the bank strip
     - 268
     - 268
     - 365
     - 73%
   * - band at 54%, through bank 0, router as installed
     - 298
     - 888
     - 381
     - 78% / 233%
   * - band at 54%, through bank 0, Metal5 whole
     - 298
     - 888
     - 649
     - 46% / 137%

The upper bound of the west cuts is mostly the read multiplexers of the correlator's totals and the tracker's state,
which a placer puts beside the state they read. At the 1.5 times the lower bound seen on the placed band, the column's
west edge comes to about 530 nets (80% of its tracks), its west group edge to about 440 (66%), and the band's bank
columns to about 440, which is 116% of the tracks as the router kept them and 68% with Metal5 whole. The tracker
stands across the P0-P1 channel, and its own nets across that cut are not counted. With the tracker east of the
column (plan ``column-east``) the column's edges come to 302 and 335 at the lower bound. The bank strip holds 128
read registers at the bank pins, and its 268 nets are all of the words that leave it.

The counts leave out the grid. At each Metal4 strap of the top grid (every 25.2 um) the via stacks to the band's
TopMetal2 straps and to the rails block about 136 tracks, which leaves about 537 (design review R23). At the worst
measured factor (1.7) the column's west edge then comes to about 610 nets, 114% of that.

We build the column at 462.24 um with the tracker left to the placer, and the band at 54% with Metal5 whole, and judge
both at global route. A narrower column would leave the strip under 60 um, and a wider one takes band height, which
every band cut needs.

At global route
~~~~~~~~~~~~~~~

Both floorplans route globally at 54% once the router keeps Metal5 whole over the banks:

.. list-table:: Global routes at 54% with Metal5 whole (setup and hold with one corner loaded, on the global routes)
   :header-rows: 1

   * - run
     - floorplan and partition view
     - overflow
     - setup, slow (ns)
   * - top-grt-17
     - band, provisional abstract
     - 0
     - -0.730 (March engine)
   * - top-grt-18
     - column, provisional abstract
     - 1,399
     - +0.10
   * - top-grt-18, revision 1
     - column, repeaters beside the turned banks' pins
     - 405
     - +0.07
   * - top-grt-18, revision 2
     - column, south strip kept free beside the column
     - 0
     - +0.15
   * - top-route-8
     - band, the partition's own views
     - 0
     - +0.011
   * - top-route-9
     - band, pin-edge rows reduced
     - 0
     - -0.021
   * - top-route-9
     - band, pin-edge rows reduced, TopMetal1 shut over the banks
     - 240 after 20 iterations, not converging
     - not reached
   * - top-grt-18, revision 3
     - column, the partition's own views, TopMetal1 shut over the banks
     - 0
     - -0.392 (correlator line totals)

The column's overflow never lay in the band. It came from the placer's use of the south strip beside the banks,
from where nets had no way north but over a partition, and from bank output repeaters placed for an upright bank.
The band was taken on first, because it keeps the released partition. Its global routes without overflow rested on
TopMetal1 steps over the banks that the detailed router could not build (runs top-route-8 and top-route-9). With
those shut, the band at 54% overflows at the banks' pin edges and in the 43 um strip under them, which is where the
48% probes bound as well. The column's banks carry no crossing nets, so that model costs it little: with TopMetal1
shut over its banks and on its partition's own views it routes globally without overflow, 0.39 ns short of setup at
global route (run top-grt-18, revision 3), and detailed routing converges on it to no violations in six passes
(15 min 44 s, run top-route-10). It is the candidate that stays. Its partition, built at 1,085.76 x 1,039.50 um,
passes every sign-off check at its outline but the record of the band partition's wire length after a corrected
ECO round: setup +0.098 ns, hold +0.041 ns (run partition-route-11).

ECO rounds and the column's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's first ECO round on the column converges (run top-route-11): -0.42 ns of setup on sign-off's parasitics
before it, -0.16 ns left by sizing, a detailed route to no violations. Its second round does not. Every canceller
output (``coef*_rsp_data``) and five scan outputs then missed hold by 0.12 to 0.15 ns at the fast corner, the round
put 119 hold cells into the three-row south strip under the partitions, the strip's global routes overflowed, and 26
canceller nets came back routed around the die at up to 1 pF.

The cause is the top's clock tree in the column, not the strip. The column holds the correlation banks' read and
write registers at the banks' pins, and with them 839 of the top's flops stand below the band, up to 1,050 um below
the spine (in the first round's result, 372 of them on tap 4's tree). Their trees run down the
column from the spine's taps, and the first round found taps 3 and 4 clocking their registers at 3.17 and 3.20 ns
at the slow corner, against the partitions' 2.0 ns and the other taps' 1.86 to 2.40 ns. The port
budgets count from the register nearest the mean clock arrival of the top, which is now one of those late column
registers (``u_core.u_correlator.bank0_data[0]``, 1.40 ns at the fast corner), while the partitions launch their
canceller outputs 0.99 ns after the clock's entry at that corner.

The column therefore has its own clock entry: a further tap, the column tap, stands in the strip between the banks
at the middle of their height, and the spine drops to it down the strip's middle on double-width TopMetal1, between
the strip's two Metal4 supply stripes and clear of the TopMetal1 pads where the TopMetal2 straps meet them (about
655 um of wire, ``clock_spine.tcl`` and ``spine_wire.tcl``). Every top sink below the banks' top edge hangs on it
(``pre_cts.tcl``). At the clock tree (run top-route-11, variant ``coltest``) every tap's registers then stood
within 0.18 ns of the partitions' 1.83 ns at the slow corner on placement parasitics: the column tap's at 1.75 ns,
taps 3 and 4 at 2.01 and 1.80 ns, where the same step of the build without it had them at 3.03 and 3.18 ns. The
strip under the column is left open; with it blocked, two of the column tap's tree buffers were put into the
blocked strip beside the column, where legalization failed.

With the column tap the top routes globally at 54% without overflow and detailed-routes to no violations, and after
one ECO round it passes sign-off's timing in every mode and corner (setup +0.012 ns, hold +0.067 ns), its IR drop
limits once the band's supply links are in, its die-area goal and the project's floorplan check (run top-route-11,
variant ``coltest``). That build still missed on six antenna nets, on both banks' ``A_DIN[27]`` slew (0.638 against
0.595 ns, behind an inverter whose input slews at 1.56 ns), on the spine root's fanout (nine buffers against eight)
and on off-grid Via4 cuts in the turned banks' strap vias. The flow now has seven spine taps besides the column tap,
snaps those vias to the grid and buffers slow bank inputs in the column's ECO rounds. The top built again with them
(variant ``column``) cleared those misses in its first ECO round and then read setup -0.039 ns on two endpoints,
recovery -0.106 ns on 14 tracker reset pins (the round holds the reset tree), one pin at 344 fF and seven antenna
nets.

The recovery miss came from the reset tree that global placement's repair built: the synchronizer stands in the west
group, and the reset reached the drift tracker through an ``a21o_2`` and eleven ``buf_1`` over 1.2 mm, 7.2 ns from
the synchronizer's output. The column's ECO rounds now make every ``buf_1`` and ``buf_2`` on a recovery path under
the setup margin a ``buf_4`` before the reset tree is held (twelve buffers, +0.58 ns on the same parasitics). Three
more faults showed only at the whole sign-off and the project's checks of the fourth round (run top-route-12): the
band's supply link over P3's east-most VDD pin had moved its TopMetal1 strap past the TopMetal2 straps' end and the
die's edge (sign-off's DRC, TM2.a and TM2.b), so links now stay within their straps' length; bank 1 was clocked
0.0005 ns after its read registers at the fast corner while 0.03 ns before them at the slow corner, so the column's
bank step now takes the early arrivals as well; and the project's electromigration check missed two via arrays of
the turned banks' grid that lay in a bin between their nodes' bins. With those fixes the column is the floorplan of
``make signoff`` (``TOP_FLOORPLAN=column``, the default since commit 21e2ab2), and the band of release 1.1 is built
with ``TOP_FLOORPLAN=band``.

Partition
~~~~~~~~~

The partition is 1,183.68 x 952.56 um, at 53% finished, wider than tall so that four of them span the top's length.
The four banks take the corners with their pin edges facing the middle band. The macro's pins are along its bottom edge,
so banks 0 (north-west) and 2 (north-east) stand upright and banks 1 (south-west) and 3 (south-east) are flipped about the
x axis. Lane 0 sits in the west half between banks 0 and 1, lane 1 in the east half between banks 2 and 3, and the phasor
generator and the coefficient port in the middle. The ``coef_*`` pins are on the south edge and all others on the north
edge, both in the gap between the banks, so no signal crosses a bank.

Clock structure
---------------

A root buffer at the foot of the band, under the ``clk`` pin, drives a double-width TopMetal1 spine east and west along
the band, two rows above the partitions, with a drop to each partition's ``clk`` pin. The band has no TopMetal1 supply
metal outside the banks. The spine runs against the layer's preferred direction, so it is laid as fixed wiring of its
net at the floorplan. Inside a partition a double-width Metal5 trunk runs from the pin to the first buffer level, and
the tree below keeps the kit's fanout limit of 8.

The top's own flops hang on eight taps along the spine, one in the middle of each eighth of the length, and each tap
roots a tree of its own over its stretch. One tree over the whole length clocked the top's registers 1.1 ns after the
partitions' (2.92 against about 1.81 ns at the slow corner, run top-route-2). Each tap's tree is then delayed to the
partitions' insertion delay by delay cells between the tap and its tree, so that the one-flop-to-one-flop paths
between the levels see little skew. The delay is judged on the mean clock arrival of every register below the tap,
gated branches included, and each delay cell is tried in every size, since at the slow corner their delays are not in
the order that their names suggest. The ECO round on the routed top sizes each tap's last delay cell again on
extracted parasitics. Each bank's clock arrives no later than the clock of its read registers, so skew
never shortens the read path. ``pclk`` and ``tck`` have small trees at the west end of the band.

Power grid
----------

A partition has Metal1 rails, Metal5 straps and TopMetal1 straps. The Metal5 straps also cross the banks' Metal4 supply
pins, and the TopMetal1 straps are the partition's supply pins. The top has TopMetal2 straps along the long axis that
carry supply only. VDD and VSS each enter from the chip grid at six TopMetal2 taps spaced evenly along the length, and
drop through TopVia2 to the partitions' TopMetal1 and to the top's own grid. Over the turned correlation banks the top
lays Metal5 straps along each Metal4 supply pin, joined to it by Via4, and crosses them with TopMetal1 straps. The
band's rows take their supply from the band's three TopMetal2 pairs through Metal4 straps and stacked vias, clear of
the clock spine. The two 10 um straps of a pair stand 5 um apart, the kit's space beside a TopMetal2 line wider than
5 um over a run of more than 50 um (TM2.bR). Sign-off's DRC runs that rule from a deck of our own
(``signoff/decks/topmetal2_spacing.drc``).

The band's straps take their current from the partitions' supply pins, since the straps over the partitions and over
the band all run east-west and would otherwise meet only where a Metal4 strap runs through a channel or an end strip
(80.6 mV of drop on VSS in run top-route-4). A TopMetal2 link runs north over each of the partitions' 96 VDD and 96
VSS pins, joined to it by TopVia2 cuts, and reaches the band above the spine. There a TopMetal1 strap of the link's
width runs north across the band and joins each band strap of its net. For VSS it also carries the link under the
band's lowest strap, which is VDD. The TopMetal1 straps keep the spacing to the spine, the banks' straps and the via
stacks of the Metal4 straps, moving sideways with a TopMetal2 jog where they must (``flow/vtt_top/band_supply.tcl``,
run top-pwr-1). We lay the links in the first ECO round on the routed top, clear of the signal wiring. Laid in the
floorplan stage they cost the global-route repair 1.2 ns of setup (run top-route-5).

The drops of the two levels add, so the 2% static IR limit at 1.25 times storm power is shared between them:

.. list-table::
   :header-rows: 1

   * - level
     - share at 1.25 times storm power
     - limit at storm power
   * - partition
     - 1.2%
     - 0.96%
   * - top
     - 0.8%
     - 0.64%

The drop scales with the current, so the limit at storm power is the share divided by 1.25. Sign-off runs at the storm
workload's power, so these are the figures it is held to.

Every supply segment and via is held to 60% of the technology LEF's DC limit at 1.25 times storm current. This is the
derating for a sealed outdoor cabinet (125 C junction over 20 years). We read the LEF's value for a cut layer as a limit
per cut, since the kit gives via resistance per cut.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF DC limit
     - allowed at 1.25 times storm current
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
   * - Via1 to Via4
     - 0.4 mA
     - 0.24 mA a cut
   * - TopVia1
     - 1.4 mA
     - 0.84 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 9 mA/um
   * - TopVia2
     - 10 mA
     - 6 mA a cut
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um

Sign-off's IR run writes the current of every segment, and the project's own check holds each one to this table.

Antenna diodes
--------------

The partition's abstract carries no metal and the banks' LEF carries only part of their input wiring, so OpenROAD's
antenna check and repair cannot count the wire on either side of those pins. Each such pin therefore gets an
``sg13g2_antennanp`` beside it (``flow/lib/antenna_cells.tcl``):

- in the partition, one at each driven input of its four banks, after the repair at global route
- at the top, one just outside each partition input pin, one beside each gate that a partition output drives, and one
  at each driven input of the two correlation banks

At the top the pass runs before global routing, again after each repair there, and in every ECO round, because a
repair or a port buffer puts new gates behind partition outputs. A pin that already has a diode on its net within
20 um keeps it. ``make check-antenna-strict`` runs the kit's antenna deck on both GDS files with a diode or driver
counted only from the layers that join it, and allows a cumulative metal ratio of up to 220 against the limit of 200.

A diode or a driver protects a gate only from the layers that join it to the gate, and the router may take a bank
input's net along the pin edge inside the keep-out on one layer and join the diode and the driver through the next.
Every driven bank input of both levels therefore has a driver of its own, placed beside its pin just outside the
keep-out (``flow/lib/antenna_cells.tcl``, BANK INPUT DRIVERS). The pin's net then holds the pin, that driver and the
pin's diode, and all of its metal lies within a few tens of microns of the pin, so no order of layers can gather a
long run on the bank's gate. The long net ends on the driver's input, a standard gate that OpenROAD's antenna repair
sees. The pin's net is dont_touch, so no repair removes the driver or buffers the net; the clock pins are left to the
clock tree.

- In the partition the driver is an ``sg13g2_buf_4`` (input gate 1.57 times the bank gate's area), put in after
  detailed placement and held as well, so that no repair sizes it.
- At the top the driver is an ``sg13g2_buf_1``, put in after global placement, and repair may size it. All 306 of
  them stand in the 70 um strip between the correlation banks, where ``sg13g2_buf_4`` filled the rows to 80% and
  legalization pushed the strip's logic hundreds of microns away; repair also needs to buffer a net that feeds the
  drivers of the same pin of both banks, which a held driver forbids.

Sizes and margins
-----------------

The estimates in Areas, North channel and Port budgets below were made for the first floorplan, with a 70 um north
channel over a central region between the partitions. The north band replaced it (Floorplan above), and the band as
built is given in As built above and in Top outline at freeze below. Those estimates are kept as the record of how the
first floorplan was sized; where they differ from the band, the band's figures hold.

Areas
~~~~~

The partition's cell area below is an estimate from its planned cell count. The top's own logic is planned at its
measured size, the 20,713 cells of its synthesis, which replace the 14,000 first estimated (by unit in Top cells by
unit below). The outlines are derived again from measured areas after every synthesis. Bank areas are the macros' own
(416.64 x 191.34 um and 784.48 x 191.34 um).

The ``cells`` limit that sign-off holds each level to is a ceiling, not a planned size. It is locked at twice the
level's first estimate (35,000 for the partition and 28,000 for the top) to leave room for what synthesis settings do to
the count.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - partition cells
     - 0.34 mm2 (estimate)
     - 17,500 cells
   * - partition banks
     - 0.32 mm2
     - 4 x 0.0797 mm2
   * - partition outline at 53%
     - 1.25 mm2, about 1,074 x 1,167 um (estimate)
     - (cells + banks) / 0.53
   * - top cells
     - 0.36 mm2 (355,768 um2 with scan flops)
     - 20,713 cells at synthesis
   * - top banks
     - 0.30 mm2
     - 2 x 0.150 mm2
   * - top outline
     - 6.22 mm2, about 4,990 x 1,247 um (estimate)
     - 4:1, height = partition height + north channel + south strip
   * - top area outside the partitions
     - 1.21 mm2 (estimate)
     - core - 4 x partition outline
   * - top utilization
     - 54% (estimate)
     - (top cells + top banks) / (core - partition outlines)

The height is 1,167 + 70 + 10 = 1,247 um, and 4:1 gives the length. Along the length the partitions take 4 x 1,074 =
4,296 um, the central region 580 um and the two plain channels up to 60 um, which leaves about 54 um for the west
column.

The one-lane partition has since been measured. Its outline is derived in the flow after every synthesis, from the
synthesized area grown by the measured placement factor of 1.14, at 53%:

.. list-table::
   :header-rows: 1

   * - item
     - measured
     - run
   * - partition cells after synthesis
     - 16,851
     - partition-place-1 (``LANES = 1``)
   * - placed cell area
     - 245,267 um2
     - partition-grt-5
   * - partition core
     - 1,062,894 um2 (993.60 x 1,069.74 um in the flow's outline)
     - partition-grt-4, partition-grt-5
   * - utilization
     - 53.1%
     - partition-grt-5

The top's outline step (``make outline-top``) derives the top's outline again from its synthesized area and the
partition outline after every synthesis. Its figures at freeze are in Top outline at freeze below.

Top cells by unit
~~~~~~~~~~~~~~~~~

The table below is generated by ``scripts/unit_cells.tcl`` from the top's synthesized database
(``build/vtt_top/results/ihp-sg13g2/vtt_top/base/1_synth.odb`` of ``make synth-top``, RTL at freeze 033b6a8). It holds
the same 20,713 cells as the synthesis of runs top-floorplan-1 and top-route-2. We ran it as::

    VTT_ODB=build/vtt_top/results/ihp-sg13g2/vtt_top/base/1_synth.odb \
      openroad -no_init -no_splash -threads 4 -exit scripts/unit_cells.tcl

Synthesis flattens the top, and only the flops, the clock gates and some nets keep their hierarchical names. The
script places every named cell by its name and every gate whose output net carries a unit's name by that net (3,586
cells together). Each other gate goes with the one unit whose registers it feeds (16,873 cells), or else with the one
unit that drives it (247 cells). Seven cells serve no single unit and stay at the top level. Areas count every flop at
the area of its scan twin, as the outline step does.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flops
     - area (um2)
   * - correlator
     - ``u_core.u_correlator`` without ``u_march``
     - 7,484
     - 1,402
     - 144,140
   * - drift tracker
     - ``u_core.u_tracker``
     - 8,262
     - 965
     - 127,153
   * - correction scheduler
     - ``u_core.u_scheduler``
     - 2,018
     - 205
     - 28,900
   * - host access and registers
     - ``u_core.u_registers``, ``u_core.u_host_access``
     - 1,661
     - 214
     - 26,908
   * - APB bridge
     - ``u_apb`` without its synchronizers
     - 596
     - 170
     - 14,822
   * - TAP
     - ``u_tap`` without its synchronizers
     - 269
     - 68
     - 5,978
   * - MBIST controller
     - ``u_core.u_mbist_ctrl``, ``u_core.u_correlator.u_march``
     - 383
     - 47
     - 6,000
   * - reset and crossing synchronizers
     - ``u_reset_sync``, ``u_apb.u_*``, ``u_tap.u_*``
     - 33
     - 28
     - 1,816
   * - top level
     - ties and the unstitched scan outputs
     - 7
     - 0
     - 51
   * - total
     -
     - 20,713
     - 3,099
     - 355,768

The count is 48% above the first estimate, but the area is within 2% of the 0.35 mm2 planned for it. The estimate
assumed about 25 um2 a cell, while most of the synthesized cells are small gates of one to three inputs, and the
average with the scan flops is 17.2 um2. The excess is therefore one of count and not of area. It sits where the
plan puts arithmetic and per-line state, and every cell serves the unit's job:

- The correlator holds the input register and eight pipeline stages, each carrying the line, the tone group and the
  24-bit sample and, from stage 3 on, the 40-bit sum, and the 128 read registers at the bank pins. Its gates are the two
  12 x 12 multipliers, the forwarding compares and selects, the leaky sums with their saturation, and the eight line
  totals (two 27-bit registers a line) with their adders and line selects. The multipliers and the totals are its
  largest parts.
- The drift tracker is the largest unit. Each of the seven CORDIC stages runs two iterations on its own 24-bit adders for
  x and y and 16-bit adder for z, with the shift selects and a 69-bit stage register, so that a trigger can be taken
  every other cycle. The loop filter adds the shifts by ``KP`` and ``KI``, the integrator and slope accumulator of every
  line (sixteen 20-bit registers) with their line selects and saturating adders, the threshold compares and the request
  register.
- The correction scheduler holds eight pending entries of 16 bits, and most of its gates are their load paths from the
  two merge adders and the round-robin choice. The broadcast and event registers, the done flags and the 16-bit event
  counter make up the rest.
- Host access and registers holds the settings, ``COEF_ADDR`` with its incrementer, the 32-bit sample counter, the
  address decode and the read-data select, and the host-bus sequencer with its held address and data. The eight-to-one
  readback selects of the line totals and slope accumulators (74 bits) are counted here, because the read-data
  register is their only reader, although the RTL places them in the correlator and the tracker.
- The APB bridge holds the APB slave, the request held on ``pclk``, the reply held on ``clk``, the register bus
  registers and the handshake and reset-clear logic.
- The TAP holds the controller, the instruction register, the ``IDCODE``, ``BYPASS`` and ``MBIST`` data registers, the
  falling-edge ``tdo`` flop and its side of the MBIST start handshake.
- The MBIST controller holds its drain and collect sequence with the result registers, and the correlation banks' March
  C- engine (address and data sequence and the compare of both banks' 64-bit words).
- The synchronizers are the two-flop reset and handshake synchronizers of the three clock domains and the test-mode
  bypass of each reset synchronizer.
- At the top level, two tie cells drive the partitions' ``partition_index`` and the constant inputs of the reset
  synchronizers, and five buffers hold ``scan_out[20:16]`` low until the flow stitches chains 16 to 20 and removes them.

The script also finds no cell without a load, and no logic was added to reach a size.

North channel
~~~~~~~~~~~~~

The busiest cut of the channel is just west of the central region, where everything for P0 and P1 and everything
between the west column and the centre crosses. Counted from the port lists:

.. list-table::
   :header-rows: 1

   * - group
     - wires
   * - correction broadcast (``corr_valid``, ``corr_line``, ``corr_slope``) and ``corr_done`` of P0 and P1
     - 22
   * - host request bus, and ``host_valid`` of P0 and P1
     - 46
   * - host return bus, and ``host_ready`` and ``host_rvalid`` of P0 and P1
     - 36
   * - register bus between the APB bridge and the core
     - 80
   * - TAP link to the MBIST controller, ``bist_start`` and the done and fail lines of P0 and P1
     - 9
   * - scan chains 8 to 18 (in and out), ``test_mode``, ``scan_en`` and the partitions' reset
     - 25
   * - total
     - 218

The channel has two horizontal signal layers (Metal3 and Metal5 at a 0.42 um pitch), so 70 um gives 333 tracks, and the
kit's routing adjustment of 0.3 leaves about 233. The cut is then at 94% (estimate). The count in design review R8 left
out the register bus, so this margin is thinner than the review found. It is proven by the top's global route. If that
shows overflow in the channel, the relief in order is:

- Place the scan pins of chains 0 to 18 on the north edge above their partitions and the central region, which removes
  the 22 scan wires at this cut and 38 over P0.
- Widen the channel by making the partitions wider and lower at the same area, which narrows the central region's logic
  column and moves top cells into the channel's rows.

Top outline at freeze
~~~~~~~~~~~~~~~~~~~~~

This section records the first floorplan, before the partition was reshaped and the north band replaced the north
channel. The top is now built at 42% on the north band (see "As built" under the top floorplan), and the partition
at 1,183.68 x 952.56 um.

At freeze the top's own logic is 20,713 cells (355,768 um2 with scan flops, by unit above) and the partition
measures 1,018.08 x 1,107.54 um. The outline step gives these outlines at 4:1:

.. list-table::
   :header-rows: 1

   * - target utilization
     - core (um)
     - die (um)
     - north channel
     - utilization at placement
   * - 54% and 53%
     - 4,815.36 x 1,198.26
     - 4,823.28 x 1,205.82
     - 79.38 um
     - 53.5%
   * - 41%
     - 4,966.56 x 1,236.06
     - 4,974.48 x 1,243.62
     - 117.18 um
     - 41.4%
   * - 39% (built)
     - 5,011.68 x 1,247.40
     - 5,019.84 x 1,254.96
     - 128.52 um
     - 38.7%

The channel also holds about a third of the top's cells, which the placer spreads west out of the central region, so
that 416 nets cross it at x 2,100 um, 366 of them inside the top's logic (run top-grt-5). At 54% the global route
overflowed by 38,724 (run top-grt-2) and at 41% it did not converge after the clock tree (runs top-cts-2, top-grt-5).
We build the 39% outline, which misses the specification's 54% by 15 points. The top's area is within 2% of its
plan, so meeting 54% depends on where its logic sits and not on its size. The logic must be kept out of the channel,
which should carry only the interface wires counted above.

SRAM read path
~~~~~~~~~~~~~~

Both macros give a clock-to-output of 6.38 to 6.45 ns at the slow corner for loads up to 10 fF, from the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 8.49
   * - setup uncertainty
     - -0.25
   * - clock-to-output with 5% late derate (512x64)
     - -6.77
   * - scan flop setup at the slow corner
     - -0.30
   * - wire at the pins (estimate)
     - -0.05
   * - margin
     - about 1.1

The margin holds only with nothing between macro and register and with the bank's clock no later than the register's.

Port budgets
~~~~~~~~~~~~

Each budget counts from the mean clock arrival at the port registers, and the inside keeps the period less the budget
and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside, in and out
     - left inside
   * - ``err_*``, ``evt_*``
     - 3.4 ns
     - 4.84 ns
   * - ``coef*``
     - 3.8 ns
     - 4.44 ns
   * - APB
     - 10 ns (half of 20 ns)
     - 9.75 ns
   * - ``tms``, ``tdi``, ``tdo``
     - 25 ns (half of 50 ns)
     - 24.75 ns

``tdo`` is launched by the falling edge of ``tck``, so its budget counts from that edge (design review R9). The ``coef*``
ports reach flops inside the partitions. The top keeps about 0.5 ns of their inside budget for the port buffer in the
south strip and its wire (estimate), so the partition's own ``coef_*`` budget is about 4.3 ns outside its pins. The
partition's north pins connect to top flops across the channel, up to about 2.3 mm from the centre. With repeaters we
plan about 5 ns outside the partition for them (estimate), leaving about 3.2 ns to the flop at the pin.

Clock skew between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between the levels runs from one flop to one flop, so the skew between a top register and a partition
register comes straight off one path's margin. A top register clocked late shortens the setup of its paths into a
partition and the hold of the paths back from it. A late partition register does the reverse. The limits below
follow from the budget of those paths, with the figures of the between-level paths measured on the top of run
top-signoff-3 (base-eco2-grid) and on the partition of run partition-route-8r, each with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - term (ns)
     - top to partition
     - partition to top
   * - period
     - 8.49
     - 8.49
   * - setup uncertainty
     - -0.25
     - -0.25
   * - clock-to-output of the launching register, and for a partition register its wire to the pin (slow)
     - -0.93
     - -1.13
   * - longest top route between a register and a partition pin, 4.06 mm from the host bus register to P3 (slow)
     - -4.51
     - -4.51
   * - partition pin to its register (slow)
     - -0.57
     -
   * - setup of the capturing register (slow)
     - -0.51
     - -0.57
   * - **setup margin for skew, slow**
     - **1.72**
     - **2.04**
   * - shortest clock-to-output, and for a partition register its wire to the pin (fast / slow)
     - 0.15 / 0.34
     - 0.23 / 0.60
   * - shortest top route, a register at the pin
     - 0.005
     - 0.005
   * - partition pin to its register, shortest (fast / slow)
     - 0.03 / 0.07
     -
   * - hold of the capturing scan flop, which is negative and so adds (fast / slow)
     - 0.09 / 0.22
     - 0.09 / 0.23
   * - hold uncertainty
     - -0.05
     - -0.05
   * - **hold margin for skew, fast / slow**
     - **0.22 / 0.58**
     - **0.27 / 0.78**

A top register clocked late uses the setup margin of the top-to-partition paths and the hold margin of the
partition-to-top paths, so the smaller of the two bounds it, and the same holds the other way round. The hold
margins are the smaller ones at both corners. We keep them as limits rather than letting hold repair absorb a larger
skew, because a delay cell costs about two and a half times at the slow corner what it gives at the fast corner
(``sg13g2_dlygate4sd3_1`` on ``corr_done``, 0.81 ns against 0.33 ns). In top-signoff-3, where the top's tree is about
0.8 ns late, P1's ``host_rdata`` paths into the host access registers carry up to 1.86 ns of such cells at the slow corner.

The partition's north budget gives the top 5.0 ns outside its pins, counted from the mean arrival of the partition's
registers, and 0.3 ns of it is skew between the two trees. The mean skew is held to that figure at both corners. A
bank's clock must arrive no later than any of its read registers' clocks, or the SRAM read path loses its margin.

.. list-table::
   :header-rows: 1

   * - limit
     - slow (ns)
     - fast (ns)
     - from
   * - top register after a partition register, worst pair
     - 0.78
     - 0.27
     - hold of the partition-to-top paths
   * - partition register after a top register, worst pair
     - 0.58
     - 0.22
     - hold of the top-to-partition paths
   * - mean skew between the top's registers and the partitions', either way
     - 0.30
     - 0.30
     - partition's north budget
   * - bank clock after its earliest read register
     - 0
     - 0
     - SRAM read path

An arrival is that of the rising edge of ``clk`` at a register's clock pin, midway between early and late, as
sign-off's mean arrival and the views' clock tree paths count it. The worst pairs are taken over the port registers,
which are those behind the partitions' north inputs and in front of their north outputs, and the top registers that
drive and receive those pins. ``make check-clock-balance`` runs ``scripts/clock_balance.tcl`` on each level at both
corners. The partition's run measures its own registers from its ``clk`` pin. The top's run estimates each
partition's latest register as the arrival at its ``clk`` pin plus the view's insertion delay
(``max_clock_tree_path``), and the rest below it by the spread that the partition's run measured. The view counts
from a sharp edge at the pin. With the spine's 0.33 ns slew at the pins (slow, top-signoff-3) the partition's
registers come about 0.15 ns later than that, so at the slow corner the estimate shows the top up to 0.15 ns later
than it is.

On top-signoff-3 and partition-route-8r the check fails at the top. The top's registers are 0.83 ns (slow) and
0.36 ns (fast) after the partitions' on the mean, the worst pair is 1.24 ns and 0.65 ns, and the two correlation
banks are clocked 0.10 and 0.02 ns (slow) after their earliest read registers. The partition passes at both corners,
with its banks 0.53 to 0.65 ns (slow) ahead of their read registers.

Verification
------------

The self-checking testbench drives ``vtt_top`` with ``clk`` from ``+period_ns`` and asynchronous ``pclk`` and ``tck``,
and checks every result against a bit-exact reference model of the arithmetic above.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``+test=storm``
     - All eight lines correcting back to back, samples in every slot, reads on all four channels every cycle and an
       APB coefficient read. Every queued correction completes. Prints corrections completed, samples and reads per cycle.
       This is the sustained workload and the activity for power.
   * - ``+test=bound``
     - Canceller ports idle, corrections queued back to back, issued round-robin. Prints ``FIGURE correction_cycles N``,
       the largest spacing of ``evt_valid``, which must be within the bound above.
   * - ``+test=reset_core``
     - ``rst_n`` alone in an APB access with a correction half done, an access in the first cycle after it,
       ``COEF_STALE`` holding corrections back, the bank clear, and tracking from the cleared banks.
   * - ``+test=reset_apb``
     - ``presetn`` alone while corrections run, writes carried out once, and an access in the first cycle after it.
   * - ``+test=reset_tap``
     - ``trst_n`` alone in a ``BYPASS`` shift and around the update that starts MBIST.
   * - ``+test=canceller``
     - Canceller reads on every bank in both lane phases during a correction, a sequential sweep, and back-to-back
       corrections of two lines that share entries.
   * - ``+test=samples``
     - Sample gaps, consecutive tone groups of one line, repeated tone groups and random order, the threshold edge, merged
       requests under ``HOLD`` and saturation of the loop state, against the totals, slope accumulators and events.
   * - ``+test=host``
     - Register reset values, read and write, W1C, writes to read-only and unmapped addresses, ``COEF_DATA`` with
       ``AUTO_INC`` across a partition boundary, a write then a canceller read, the ``HOLD`` sequence, writes that wait
       for corrections in flight, and access while the core is in reset.
   * - ``+test=jtag``
     - ``IDCODE`` and ``BYPASS``, the pause states, MBIST from the TAP with the clear and dropped corrections after it,
       ``COEF_DATA`` during MBIST, and a run with ``INJECT``.

Beside sign-off, the project's own scripts run a scan shift through every chain on the final netlist, a short four-state
simulation in which no control output is unknown after reset, flat timing across the two levels, the floorplan checks
of each level, and the current-density check above.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off draws mutants from the RTL and the testbench must catch them. Two draws (the default seed and seed 2) passed the
bar. Four mutants survive both draws, and we found no input that makes them change an output:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - ``vtt_march.v``, ``done`` of the correlation-bank March never reset
     - Its only reader is the MBIST controller in its run state, and the engine clears ``done`` at its own start, which
       comes before the partitions' engines can finish.
   * - ``vtt_bank.v``, read enable stuck on during writes
     - Both read registers load only in the cycle after a read, so the SRAM output after a write cycle is never used.
   * - ``vtt_pbist.v``, March clock gate always on
     - Outside a run the engine's registers hold their values, and the compare stages load only entries that are not yet
       valid, which flush before the first valid compare.
   * - ``vtt_reset_sync.v``, the ``pclk`` copy of ``rst_n`` released one edge early
     - Assertion is unchanged. The only effect is which of the two outcomes that the interface allows during the bridge's
       recovery an access gets.

RTL freeze
----------

The RTL is frozen at commit 033b6a8 (the last change to ``rtl/``). At freeze the testbench passes all nine runs,
sign-off's coverage check passes (90% of lines and branches), and the mutant check passes at two seeds. Gate-level
simulation passes on the partition's synthesized and routed netlists and on the top's synthesized netlist. From here
on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage on every landing.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Two changes to the top's RTL came from its timing reports, both at commit 9cd10e0. A third, to the arithmetic of both
levels, mends two faults that the specified arithmetic had (Arithmetic above).

- Register read stage (``vtt_registers``). Release 1.0 (run release-1) failed setup by 0.580 ns on the register read
  select: the APB bridge and the read-data register stand at the band's west end, the register values and line totals
  in its middle, and the address went out and the selected word came back in one cycle, about 4.5 mm of wire. A plain
  access now registers its whole answer and error flag at the edge after its decode and completes one edge later. The
  bridge holds the address until ``reg_done``, and writes still take effect at the first edge. The change adds one
  ``clk`` cycle to every register access except one to ``ID``; such an access still completes within the 16 ``pclk``
  cycles that the interface gives (APB registers in Manning-VTT interface). Runs top-grt-13 and top-grt-15.
- Integrator read ahead (``vtt_tracker``). The loop from ``shift_line`` through the line select, the saturating add
  and back to the integrators failed by 0.444 ns in release-1 and by 3.17 ns at global route with per-corner wire
  values, because the placer puts the line registers apart from the loop stages. The integrator of the line in flight
  is now read in the angle cycle, as in Drift tracker and scheduler above. The function is unchanged: angles come at
  least two cycles apart, and a clear in the angle cycle reads as the cleared register. Run top-grt-15.
- Arithmetic (``vtt_correlator``, ``vtt_tracker``, ``vtt_phasor``). A quiet line got drift corrections, because the
  tracker's fixed shift of the total by 6 turned small totals into the zero vector or coarse angles, a zero vector
  read 99.9 degrees, and floored products gave a quiet line's total a constant angle. Every correction also shrank
  the coefficients by 3 to 4 LSB at a magnitude of 30,000, because the phasor's start value missed the CORDIC gain
  and its shifts truncated. The correlator now rounds its products and leaks its sums to exactly 0, the tracker
  normalizes each total and gives real-axis totals their exact angle, and the phasor carries three guard bits from a
  start value of round(2^18 / K). The lanes take its components whole in 17 bits, so that angle 0 gives 32,768 and
  rotates nothing. The top's ``clk`` flops come to 3,000, three chains of exactly 1,000, and neither level's
  latency changes.

Function sign-off on the RTL of commit 9cd10e0, which holds the two timing changes and not the arithmetic change
(``signoff run signoff/vtt_top.toml --only lock,design,bench,coverage,mutants``), passed. Its draw (the default seed)
left two survivors, both listed above (the correlation-bank March's ``done`` never reset and a bank's read enable stuck
on during writes), and no new one. The stage flops (54) brought the top's ``clk`` flops to 2,988.

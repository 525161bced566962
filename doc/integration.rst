Manning-VTT integration notes
=============================

Manning-VTT is delivered as one hardened block, ``vtt_top``, which holds four hardened ``vtt_partition`` blocks and
18 SRAMs. It is a 4:1 rectangle of about 4,990 x 1,247 um. This is the plan's estimate, which the top's outline step
(``make outline-top``) derives again from measured areas, and it is final only with the top's first routed run. It
sits between the error-report processor on its north side and the canceller matrix engine on its south side.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - north
     - ``clk``, ``rst_n``, ``err_valid``, ``err_ready``, ``err_data[33:0]``, ``evt_valid``, ``evt_data[23:0]``
     - above the central region, ``clk`` at the middle of the edge
   * - south
     - ``coefN_req_valid``, ``coefN_req_ready``, ``coefN_req_addr[10:0]``, ``coefN_rsp_valid``,
       ``coefN_rsp_data[31:0]`` for N = 0 to 3
     - each channel under its own partition, channel 0 furthest west
   * - west
     - ``pclk``, ``presetn``, the APB3 signals, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``,
       ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - along the whole west end
   * - east
     - none
     -

The block routes signals on every layer up to TopMetal1 and uses TopMetal2 for its supply straps, so no chip wiring can
cross it. Every port that switches has a buffer inside the block near its pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``clk``
     - 117.76 MHz (8.4918 ns)
     - the chip's core clock, 10/3 of the 35.328 MHz sample clock, shared with the error-report processor and the
       canceller matrix engine
   * - ``pclk``
     - 50 MHz
     - the chip's APB clock, asynchronous to ``clk``
   * - ``tck``
     - 20 MHz
     - the chip's JTAG clock, asynchronous to both

The north and south ports are synchronous to ``clk``. The budgets count from the mean arrival of ``clk`` at the block's
port registers, which the block's Liberty gives as the insertion delay of its clock pin, so the chip balances its own
``clk`` tree to that delay. The setup uncertainty of 0.25 ns and hold uncertainty of 0.05 ns must cover the chip's
jitter. In shift every clock runs at 25 MHz from the tester.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - behaviour
   * - ``rst_n``
     - core and the four partitions
     - asserted asynchronously, released inside the block at the second ``clk`` edge after it rises
   * - ``presetn``
     - APB slave
     - asserted asynchronously, released at ``pclk``
   * - ``trst_n``
     - TAP
     - asserted asynchronously, released at ``tck``

Each reset must be held low for at least 200 ns (four ``tck`` periods) with all three clocks running, so that every
domain sees it through its synchronizer. At power-up we release ``presetn`` and ``trst_n`` first and ``rst_n`` last, so
that the APB side is ready when the core comes out of reset. Any order works, and each reset may later be pulsed alone.
What each one does alone is given in the plan (Manning-VTT plan, section Resets).

After ``rst_n`` the coefficients are stale and the correlator clears its banks. Software then starts the block:

#. wait for ``STATUS.CLEARING`` to fall;
#. load the 8,192 coefficients through ``COEF_ADDR`` (with ``AUTO_INC``) and ``COEF_DATA``;
#. write 1 to ``STATUS.COEF_STALE``;
#. set ``THRESHOLD`` and ``GAIN``, then ``CTRL.TRACK_EN``.

A later coefficient load is done with ``CTRL.HOLD`` set and ``STATUS.HELD`` seen first, and ``HOLD`` is cleared after it.

Supply
------

VDD and VSS each enter from the chip grid at six TopMetal2 taps spaced evenly along the long axis. The block's TopMetal2
straps carry supply only and run the full length, and the LEF gives the exact positions of the taps. The block's 2% IR
budget at 1.25 times storm power is counted from the taps inward, so the chip's own drop up to the taps is outside it.
The chip grid must feed every tap, because the straps are sized for current entering at all six.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - how to enter
     - what the chip provides
   * - ``func``
     - ``test_mode`` and ``scan_en`` at 0, resets released
     - the three clocks, ``test_mode`` and ``scan_en`` tied or driven low
   * - ``shift``
     - ``test_mode`` and ``scan_en`` at 1
     - every clock at 25 MHz, every reset held inactive, 21 chains from ``scan_in[20:0]`` to ``scan_out[20:0]``
       with at most 1,000 flops each. Capture is ``scan_en`` at 0 with ``test_mode`` still at 1
   * - ``bist``
     - ``MBIST_CTRL.START`` over APB, or the TAP's ``MBIST`` instruction (0b1000) updated with bit 0 set
     - functional clocks. Software sets ``HOLD`` first and reloads the coefficients after the run

In ``test_mode`` the ``rst_n`` pin drives the core reset directly, without its synchronizer. A run takes about 5,120 core
cycles, and its result is read from ``MBIST_STATUS`` or from a capture of the TAP's MBIST register.

Hand-off views
--------------

The views below are delivered from the final databases of one clean rebuild, and none of them is committed. The
Makefile does not build them yet. The partition's flow runs to its final database with ``make finish-partition``, the
top's flow ends at ``make place-top``, and no target writes the merged GDS or the top's LEF, Liberty, SPEF and SDC.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the top with the four partitions and all 18 SRAMs merged
   * - LEF
     - outline, pins on their edges, routing obstruction up to TopMetal1, supply pins on TopMetal2
   * - Liberty
     - one per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - Verilog of the final netlist, with the scan chains
   * - SPEF
     - one per corner, maximum RC at slow and minimum RC at fast
   * - SDC
     - the func, shift and bist modes, with the port budgets below (``constraints/vtt_top.sdc`` selects the mode from
       ``SIGNOFF_MODE``, default func)

What the chip provides
----------------------

The port budgets are the specification's. Each is the time the chip may use outside the block, on inputs and on outputs,
counted from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget in and out
     - modes
   * - ``err_*``, ``evt_*``
     - 3.4 ns
     - func, bist
   * - ``coef*``
     - 3.8 ns
     - func, bist
   * - APB
     - 10 ns
     - func, bist
   * - ``tms``, ``tdi``, ``tdo``
     - 25 ns, for ``tdo`` from the falling edge of ``tck``
     - func, bist

The block is timed with every input driven by a cell no stronger than ``sg13g2_buf_2`` and every output loaded with
10 fF, and the chip keeps within both.

The chip must also:

- offer samples only when ``err_ready`` is high, which is at most every other cycle;
- take every canceller response at the fourth edge after its request was accepted, because ``coefN_rsp_valid`` has no
  ready;
- keep ``test_mode`` and ``scan_en`` low in functional use;
- keep its own signals off the block's area on every layer.

Metal fill and density belong to the chip. Neither ``vtt_top`` nor ``vtt_partition`` carries fill shapes, and their
sign-off DRC leaves the kit's density rules out. The chip inserts fill over the whole die, the block's area included,
and runs its fill and density checks at chip level on the merged layout.

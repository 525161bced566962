Partition run 8: worst paths at sign-off
========================================

The worst setup path at the slow corner and the worst hold path at the fast corner in each mode, from sign-off's own
reports on run 8 after its ECO round (``run8-eco2``, extracted parasitics, 5% derates). Every slack is positive.

func, setup at slow_1p08V_125C
------------------------------

::

    Startpoint: u_rotator.g_lane[0].u_lane.operand_q[11]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_rotator.g_lane[0].u_lane.q_cos_low[23]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
                                            9.7610   data arrival time
                                            9.8392   data required time
                                           -9.7610   data arrival time
                                            0.0783   slack (MET)

func, hold at fast_1p32V_m40C
-----------------------------

::

    Startpoint: u_port.host_rdata[16]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: host_rdata[16] (output port clocked by clk)
    Path Group: clk
    Path Type: min
                                            0.8760   data arrival time
                                            0.7919   data required time
                                           -0.8760   data arrival time
                                            0.0841   slack (MET)

shift, setup at slow_1p08V_125C
-------------------------------

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_bank[0].u_bank.lane_read_done$_DFF_PN0_
              (recovery check against rising-edge clock clk)
    Path Group: asynchronous
    Path Type: max
                                           15.6367   data arrival time
                                           40.8792   data required time
                                          -15.6367   data arrival time
                                           25.2425   slack (MET)

shift, hold at fast_1p32V_m40C
------------------------------

::

    Startpoint: u_port.host_rdata[16]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: host_rdata[16] (output port clocked by clk)
    Path Group: clk
    Path Type: min
                                            0.8760   data arrival time
                                            0.7919   data required time
                                           -0.8760   data arrival time
                                            0.0841   slack (MET)

bist, setup at slow_1p08V_125C
------------------------------

::

    Startpoint: u_rotator.g_lane[0].u_lane.operand_q[11]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_rotator.g_lane[0].u_lane.q_cos_low[23]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
                                            9.7610   data arrival time
                                            9.8392   data required time
                                           -9.7610   data arrival time
                                            0.0783   slack (MET)

bist, hold at fast_1p32V_m40C
-----------------------------

::

    Startpoint: u_port.host_rdata[16]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: host_rdata[16] (output port clocked by clk)
    Path Group: clk
    Path Type: min
                                            0.8760   data arrival time
                                            0.7919   data required time
                                           -0.8760   data arrival time
                                            0.0841   slack (MET)


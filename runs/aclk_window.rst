aclk offset window
==================

The flat ``desna_ce`` was timed in the functional mode with ``aclk`` moved against ``clk`` at the pins, by a
source latency on ``aclk``, at SS and FF. The constraints are those of the sign-off, with 25 ps of setup and
8 ps of hold uncertainty, so the window is what is left beyond them. A late ``aclk`` gives clk to aclk setup
and aclk to clk hold more slack and takes it from the other two checks. Each limit was found on the aligned
clocks and checked by timing the block again with ``aclk`` at the limit and 1 ps beyond.

The block was read as by flat timing, from these netlists and parasitics ({corner} is SS or FF):

========  ====================================================  =======================================================
level     netlist                                               parasitics
========  ====================================================  =======================================================
desna_ce  /var/cache/desna-ce/rel4/repo/build/desna_ce/final.v  /var/cache/desna-ce/rel4/repo/build/desna_ce/final.spef
ce_chain  /var/cache/desna-ce/rel4/repo/build/ce_chain/final.v  /var/cache/desna-ce/rel4/repo/build/ce_chain/final.spef
========  ====================================================  =======================================================

The files as read (sha256, first 16 digits):

=======================================================  ================
file                                                     sha256
=======================================================  ================
/var/cache/desna-ce/rel4/repo/build/ce_chain/final.spef  209e498eb7fd0613
/var/cache/desna-ce/rel4/repo/build/ce_chain/final.v     dbf86b3c1c4406b8
/var/cache/desna-ce/rel4/repo/build/desna_ce/final.spef  013c331e44d50c90
/var/cache/desna-ce/rel4/repo/build/desna_ce/final.v     7899efd32652f987
=======================================================  ================

Worst slack of every check between the two clocks on the aligned clocks, in ps, with the number of endpoints:

=================  ========  ============  ========  ============
check              SS slack  SS endpoints  FF slack  FF endpoints
=================  ========  ============  ========  ============
clk to aclk setup  410.3     35            636.3     35
clk to aclk hold   91.4      35            10.0      35
aclk to clk setup  208.4     149           494.9     149
aclk to clk hold   27.9      149           20.3      149
=================  ========  ============  ========  ============

Window, the offsets of ``aclk`` against ``clk`` at which the first check between them reaches 0 ps:

======  =====  ==========  ================  ===============================================================================
corner  aclk   limit (ps)  binding check     binding path
======  =====  ==========  ================  ===============================================================================
SS      late   91.4        clk to aclk hold  u_regs/read_snapshot[25]$_SDFFCE_PN0P_/QN to u_regs/s_axi_rdata[25]$_DFFE_PP_/D
SS      early  27.9        aclk to clk hold  u_regs/write_data[18]$_DFFE_PP_/QN to u_regs/noise_last[2]$_SDFFE_PN1P_/D
FF      late   10.0        clk to aclk hold  u_regs/read_snapshot[6]$_SDFFCE_PN0P_/QN to u_regs/s_axi_rdata[6]$_DFFE_PP_/D
FF      early  20.3        aclk to clk hold  u_regs/write_data[8]$_DFFE_PP_/QN to u_regs/noise_factor[8]$_SDFFE_PN1P_/D
======  =====  ==========  ================  ===============================================================================

Clock-to-output of divide-by-two flops of the kit, from the platform's Liberty at each corner. QN feeds D back
and drives a BUFx4_ASAP7_75t_L as the root of the ``aclk`` tree, with 2.0 fF of wire on the net. The
flop's clock comes through a BUFx4_ASAP7_75t_L, as the block's constraints assume for its clock pins. The window is
judged against the latest rising edge of DFFHQNx1_ASAP7_75t_L.

=====================  ============  ============  ================  ============  ============  ================
flop                   SS rise (ps)  SS load (fF)  SS CLK slew (ps)  FF rise (ps)  FF load (fF)  FF CLK slew (ps)
=====================  ============  ============  ================  ============  ============  ================
DFFHQNx1_ASAP7_75t_L   68.7 to 70.0  3.075         10.8              36.0 to 36.5  3.261         5.9
DFFHQNx1_ASAP7_75t_R   90.7 to 92.4  3.050         10.8              43.2 to 43.9  3.223         5.9
DFFHQNx1_ASAP7_75t_SL  56.1 to 57.1  3.098         10.8              31.5 to 32.0  3.295         5.9
SDFHx1_ASAP7_75t_L     69.9 to 71.4  3.058         10.8              36.6 to 37.2  3.247         5.9
=====================  ============  ============  ================  ============  ============  ================

At SS the window holds the divider, 70.0 ps against 91.4 ps.

At FF the window does not hold the divider, 36.5 ps against 10.0 ps. With ``aclk``
36.5 ps late these endpoints fail (at most 50 of each check):

================  ==========  =========================================  ==================================
check             slack (ps)  startpoint                                 endpoint
================  ==========  =========================================  ==================================
clk to aclk hold  -26.5       u_regs/read_snapshot[6]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[6]$_DFFE_PP_/D
clk to aclk hold  -26.4       u_regs/read_snapshot[1]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[1]$_DFFE_PP_/D
clk to aclk hold  -26.2       u_regs/read_snapshot[25]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[25]$_DFFE_PP_/D
clk to aclk hold  -26.2       u_regs/read_snapshot[20]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[20]$_DFFE_PP_/D
clk to aclk hold  -25.9       u_regs/read_snapshot[13]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[13]$_DFFE_PP_/D
clk to aclk hold  -25.6       u_regs/read_snapshot[27]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[27]$_DFFE_PP_/D
clk to aclk hold  -25.5       u_regs/read_snapshot[24]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[24]$_DFFE_PP_/D
clk to aclk hold  -25.4       u_regs/read_snapshot[14]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[14]$_DFFE_PP_/D
clk to aclk hold  -25.1       u_regs/read_snapshot[17]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[17]$_DFFE_PP_/D
clk to aclk hold  -25.1       u_regs/read_snapshot[26]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[26]$_DFFE_PP_/D
clk to aclk hold  -25.0       u_regs/read_snapshot[28]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[28]$_DFFE_PP_/D
clk to aclk hold  -24.9       u_regs/read_snapshot[30]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[30]$_DFFE_PP_/D
clk to aclk hold  -24.8       u_regs/read_snapshot[18]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[18]$_DFFE_PP_/D
clk to aclk hold  -24.7       u_regs/read_snapshot[16]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[16]$_DFFE_PP_/D
clk to aclk hold  -24.5       u_regs/read_snapshot[22]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[22]$_DFFE_PP_/D
clk to aclk hold  -24.4       u_regs/read_snapshot[5]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[5]$_DFFE_PP_/D
clk to aclk hold  -24.2       u_regs/read_snapshot[31]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[31]$_DFFE_PP_/D
clk to aclk hold  -24.0       u_regs/read_snapshot[23]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[23]$_DFFE_PP_/D
clk to aclk hold  -18.1       u_regs/read_snapshot[15]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[15]$_DFFE_PP_/D
clk to aclk hold  -17.6       u_regs/read_snapshot[10]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[10]$_DFFE_PP_/D
clk to aclk hold  -17.2       u_regs/read_snapshot[11]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[11]$_DFFE_PP_/D
clk to aclk hold  -17.1       u_regs/read_snapshot[12]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[12]$_DFFE_PP_/D
clk to aclk hold  -16.8       u_regs/read_snapshot[0]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[0]$_DFFE_PP_/D
clk to aclk hold  -16.8       u_regs/read_snapshot[9]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[9]$_DFFE_PP_/D
clk to aclk hold  -16.4       u_regs/read_snapshot[7]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[7]$_DFFE_PP_/D
clk to aclk hold  -16.1       u_regs/read_snapshot[2]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[2]$_DFFE_PP_/D
clk to aclk hold  -15.5       u_regs/read_snapshot[8]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[8]$_DFFE_PP_/D
clk to aclk hold  -11.1       u_regs/read_snapshot[4]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[4]$_DFFE_PP_/D
clk to aclk hold  -10.7       rst_regs_n$_DFF_P_/QN                      u_regs/ar_able$_DFF_P_/D
clk to aclk hold  -10.4       u_regs/read_snapshot[3]$_SDFFCE_PN0P_/QN   u_regs/s_axi_rdata[3]$_DFFE_PP_/D
clk to aclk hold  -5.8        u_regs/read_snapshot[21]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[21]$_DFFE_PP_/D
clk to aclk hold  -4.9        u_regs/read_snapshot[29]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[29]$_DFFE_PP_/D
clk to aclk hold  -4.5        rst_regs_n$_DFF_P_/QN                      u_regs/aw_able$_DFF_P_/D
clk to aclk hold  -2.4        u_regs/read_snapshot[19]$_SDFFCE_PN0P_/QN  u_regs/s_axi_rdata[19]$_DFFE_PP_/D
================  ==========  =========================================  ==================================

Failing endpoints in all: 34 clk to aclk hold, 0 aclk to clk setup.
On the aligned clocks the least setup slack is clk to aclk 410.3 ps at SS and 636.3 ps at FF, and aclk to clk 208.4 ps at SS and 494.9 ps at FF.

The clk to aclk hold path that bounds the window at FF, on the aligned clocks:

::

    Startpoint: u_regs/read_snapshot[6]$_SDFFCE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs/s_axi_rdata[6]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by aclk)
    Path Group: aclk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk (rise edge)
     261.5  261.5   clock network delay (propagated)
       0.0  261.5 ^ u_regs/read_snapshot[6]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      34.1  295.5 ^ u_regs/read_snapshot[6]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      15.3  310.8 ^ u_regs/hold3408/Y (BUFx2_ASAP7_75t_R)
       4.6  315.5 v u_regs/_1140_/Y (NAND2x1_ASAP7_75t_R)
      11.7  327.1 v u_regs/hold3409/Y (BUFx2_ASAP7_75t_R)
      10.1  337.3 v u_regs/_1141_/Y (OA21x2_ASAP7_75t_R)
      11.4  348.6 v hold3410/Y (BUFx2_ASAP7_75t_R)
       0.0  348.7 v u_regs/s_axi_rdata[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            348.7   data arrival time

       0.0    0.0   clock aclk (rise edge)
     325.7  325.7   clock network delay (propagated)
       8.0  333.7   clock uncertainty
       0.0  333.7   clock reconvergence pessimism
            333.7 ^ u_regs/s_axi_rdata[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       4.9  338.7   library hold time
            338.7   data required time
    -------------------------------------------------------
            338.7   data required time
           -348.7   data arrival time
    -------------------------------------------------------
             10.0   slack (MET)

The check is seen to fail on a bad input with FLAT_TOP_SPEF pointed at a copy of the top's SPEF that is cut
at the end of a net, part way through. Both flat sessions then stop at the annotation check, and
make aclk-window exits with an error.

The run failed:

- FF divider: DFFHQNx1_ASAP7_75t_L rises 36.5 ps after clk, the window allows 10.0 ps late; failing: clk to aclk hold 34 endpoints, worst -26.5 ps at u_regs/s_axi_rdata[6]$_DFFE_PP_/D

This page is written by scripts/aclk_window.tcl (make aclk-window), which fails when it cannot read an input,
finds no paths between the clocks, finds the aligned clocks outside the window or the divider outside it. The
worst paths in full are in build/checks/aclk_window/flat_{corner}.paths.

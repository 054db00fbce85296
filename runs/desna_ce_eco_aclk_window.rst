aclk offset window
==================

The flat ``desna_ce`` was timed in the functional mode with ``aclk`` moved against ``clk`` at the pins, by a
source latency on ``aclk``, at SS and FF. The constraints are those of the sign-off, with 25 ps of setup and
8 ps of hold uncertainty, so the window is what is left beyond them. A late ``aclk`` gives clk to aclk setup
and aclk to clk hold more slack and takes it from the other two checks. Each limit was found on the aligned
clocks and checked by timing the block again with ``aclk`` at the limit and 1 ps beyond.

The block was read as by flat timing, from these netlists and parasitics ({corner} is SS or FF):

========  ==========================  =============================
level     netlist                     parasitics
========  ==========================  =============================
desna_ce  build/desna_ce_eco/final.v  build/desna_ce_eco/final.spef
ce_chain  build/ce_chain/final.v      build/ce_chain/final.spef
========  ==========================  =============================

The files as read (sha256, first 16 digits):

=============================  ================
file                           sha256
=============================  ================
build/ce_chain/final.spef      1a28a66237ca990f
build/ce_chain/final.v         186d2af182184d91
build/desna_ce_eco/final.spef  8d1b475d45b9a9f7
build/desna_ce_eco/final.v     951d3e364fc22f16
=============================  ================

Worst slack of every check between the two clocks on the aligned clocks, in ps, with the number of endpoints:

=================  ========  ============  ========  ============
check              SS slack  SS endpoints  FF slack  FF endpoints
=================  ========  ============  ========  ============
clk to aclk setup  137.5     35            495.1     35
clk to aclk hold   309.4     35            137.8     35
aclk to clk setup  240.7     152           524.5     152
aclk to clk hold   24.9      152           10.3      152
=================  ========  ============  ========  ============

Window, the offsets of ``aclk`` against ``clk`` at which the first check between them reaches 0 ps:

======  =====  ==========  =================  ==================================================================================
corner  aclk   limit (ps)  binding check      binding path
======  =====  ==========  =================  ==================================================================================
SS      late   240.7       aclk to clk setup  u_regs/write_request$_SDFF_PN0_/QN to u_regs/u_parity_errors/count[4]$_SDFF_PP0_/D
SS      early  24.9        aclk to clk hold   u_regs/write_word[1]$_DFFE_PP_/QN to u_regs/u_parity_errors/count[1]$_SDFF_PN0_/D
FF      late   137.8       clk to aclk hold   u_regs/read_snapshot[15]$_SDFFCE_PN0P_/QN to u_regs/s_axi_rdata[15]$_DFFE_PP_/D
FF      early  10.3        aclk to clk hold   u_regs/write_data[2]$_DFFE_PP_/QN to u_regs/noise_factor[2]$_SDFFE_PN0P_/D
======  =====  ==========  =================  ==================================================================================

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

At SS the window holds the divider, 70.0 ps against 240.7 ps.

At FF the window holds the divider, 36.5 ps against 137.8 ps.

The clk to aclk hold path that bounds the window at FF, on the aligned clocks:

::

    Startpoint: u_regs/read_snapshot[15]$_SDFFCE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs/s_axi_rdata[15]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by aclk)
    Path Group: aclk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk (rise edge)
     276.8  276.8   clock network delay (propagated)
       0.0  276.8 ^ u_regs/read_snapshot[15]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      34.6  311.4 ^ u_regs/read_snapshot[15]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      15.2  326.7 ^ u_regs/hold7707/Y (BUFx2_ASAP7_75t_R)
      11.2  337.9 ^ u_regs/hold3059/Y (BUFx2_ASAP7_75t_R)
      11.3  349.1 ^ u_regs/hold7708/Y (BUFx2_ASAP7_75t_R)
       5.2  354.3 v u_regs/_1120_/Y (NAND2x1_ASAP7_75t_R)
      12.0  366.3 v u_regs/hold7709/Y (BUFx2_ASAP7_75t_R)
      12.0  378.3 v u_regs/hold3060/Y (BUFx2_ASAP7_75t_R)
      12.6  390.9 v u_regs/hold7710/Y (BUFx2_ASAP7_75t_R)
      11.5  402.3 v u_regs/_1121_/Y (OA21x2_ASAP7_75t_R)
      11.9  414.2 v hold7711/Y (BUFx2_ASAP7_75t_R)
      12.5  426.7 v hold3061/Y (BUFx2_ASAP7_75t_R)
       0.2  426.9 v u_regs/s_axi_rdata[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            426.9   data arrival time

       0.0    0.0   clock aclk (rise edge)
     276.4  276.4   clock network delay (propagated)
       8.0  284.4   clock uncertainty
       0.0  284.4   clock reconvergence pessimism
            284.4 ^ u_regs/s_axi_rdata[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       4.7  289.1   library hold time
            289.1   data required time
    -------------------------------------------------------
            289.1   data required time
           -426.9   data arrival time
    -------------------------------------------------------
            137.8   slack (MET)

The check is seen to fail on a bad input with FLAT_TOP_SPEF pointed at a copy of the top's SPEF that is cut
at the end of a net, part way through. Both flat sessions then stop at the annotation check, and
make aclk-window exits with an error.

This page is written by scripts/aclk_window.tcl (make aclk-window), which fails when it cannot read an input,
finds no paths between the clocks, finds the aligned clocks outside the window or the divider outside it. The
worst paths in full are in build/checks_eco/aclk_window/flat_{corner}.paths.

aclk offset window
==================

The flat ``desna_ce`` was timed in the functional mode with ``aclk`` moved against ``clk`` at the pins, by a
source latency on ``aclk``, at SS and FF. The constraints are those of the sign-off, with 25 ps of setup and
8 ps of hold uncertainty, so the window is what is left beyond them. A late ``aclk`` gives clk to aclk setup
and aclk to clk hold more slack and takes it from the other two checks. Each limit was found on the aligned
clocks and checked by timing the block again with ``aclk`` at the limit and 1 ps beyond.

The block was read as by flat timing, from these netlists and parasitics ({corner} is SS or FF):

========  ======================  =========================
level     netlist                 parasitics
========  ======================  =========================
desna_ce  build/desna_ce/final.v  build/desna_ce/final.spef
ce_chain  build/ce_chain/final.v  build/ce_chain/final.spef
========  ======================  =========================

The files as read (sha256, first 16 digits):

=========================  ================
file                       sha256
=========================  ================
build/ce_chain/final.spef  33f5fa1b01d38b72
build/ce_chain/final.v     b9ef316561ae0364
build/desna_ce/final.spef  89706dfc3b32c6cd
build/desna_ce/final.v     96058961688bdc5e
=========================  ================

Worst slack of every check between the two clocks on the aligned clocks, in ps, with the number of endpoints:

=================  ========  ============  ========  ============
check              SS slack  SS endpoints  FF slack  FF endpoints
=================  ========  ============  ========  ============
clk to aclk setup  111.7     35            473.4     35
clk to aclk hold   279.6     35            128.3     35
aclk to clk setup  179.9     152           500.6     152
aclk to clk hold   30.4      152           11.0      152
=================  ========  ============  ========  ============

Window, the offsets of ``aclk`` against ``clk`` at which the first check between them reaches 0 ps:

======  =====  ==========  =================  ===================================================================================
corner  aclk   limit (ps)  binding check      binding path
======  =====  ==========  =================  ===================================================================================
SS      late   179.9       aclk to clk setup  u_regs/write_request$_SDFF_PN0_/QN to u_regs/u_parity_errors/count[15]$_SDFF_PP0_/D
SS      early  30.4        aclk to clk hold   u_regs/read_word_held[2]$_DFFE_PP_/QN to u_regs/read_snapshot[1]$_SDFFCE_PN0P_/D
FF      late   128.3       clk to aclk hold   u_core_reset_sync/second_stage$_DFF_P_/QN to u_regs/aw_able$_DFF_P_/D
FF      early  11.0        aclk to clk hold   u_regs/write_data[2]$_DFFE_PP_/QN to u_regs/noise_factor[2]$_SDFFE_PN0P_/D
======  =====  ==========  =================  ===================================================================================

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

At SS the window holds the divider, 70.0 ps against 179.9 ps.

At FF the window holds the divider, 36.5 ps against 128.3 ps.

The clk to aclk hold path that bounds the window at FF, on the aligned clocks:

::

    Startpoint: u_core_reset_sync/second_stage$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs/aw_able$_DFF_P_
              (rising edge-triggered flip-flop clocked by aclk)
    Path Group: aclk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk (rise edge)
     260.0  260.0   clock network delay (propagated)
       0.0  260.0 ^ u_core_reset_sync/second_stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      31.0  290.9 ^ u_core_reset_sync/second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      14.1  305.0 ^ u_core_reset_sync/hold8952/Y (BUFx2_ASAP7_75t_R)
       5.5  310.5 v u_core_reset_sync/_3_/Y (NOR2x1_ASAP7_75t_L)
      12.2  322.7 v u_core_reset_sync/hold8953/Y (BUFx2_ASAP7_75t_R)
      24.0  346.7 v u_core_reset_sync/_4_/Y (AO21x2_ASAP7_75t_L)
      39.8  386.5 v u_regs/_1720_/Y (AND4x1_ASAP7_75t_L)
      13.3  399.8 v hold2939/Y (BUFx2_ASAP7_75t_R)
       0.1  399.9 v u_regs/aw_able$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            399.9   data arrival time

       0.0    0.0   clock aclk (rise edge)
     258.4  258.4   clock network delay (propagated)
       8.0  266.4   clock uncertainty
       0.0  266.4   clock reconvergence pessimism
            266.4 ^ u_regs/aw_able$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       5.2  271.6   library hold time
            271.6   data required time
    -------------------------------------------------------
            271.6   data required time
           -399.9   data arrival time
    -------------------------------------------------------
            128.3   slack (MET)

The check is seen to fail on a bad input with FLAT_TOP_SPEF pointed at a copy of the top's SPEF that is cut
at the end of a net, part way through. Both flat sessions then stop at the annotation check, and
make aclk-window exits with an error.

This page is written by scripts/aclk_window.tcl (make aclk-window), which fails when it cannot read an input,
finds no paths between the clocks, finds the aligned clocks outside the window or the divider outside it. The
worst paths in full are in build/checks/aclk_window/flat_{corner}.paths.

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
build/ce_chain/final.spef  ec3afd4b4e5e1545
build/ce_chain/final.v     186d2af182184d91
build/desna_ce/final.spef  60573de0f39d14eb
build/desna_ce/final.v     bfe1ba63d4b7153f
=========================  ================

Worst slack of every check between the two clocks on the aligned clocks, in ps, with the number of endpoints:

=================  ========  ============  ========  ============
check              SS slack  SS endpoints  FF slack  FF endpoints
=================  ========  ============  ========  ============
clk to aclk setup  138.5     35            495.6     35
clk to aclk hold   306.7     35            137.0     35
aclk to clk setup  245.7     149           526.9     149
aclk to clk hold   26.3      149           10.3      149
=================  ========  ============  ========  ============

Window, the offsets of ``aclk`` against ``clk`` at which the first check between them reaches 0 ps:

======  =====  ==========  =================  ==================================================================================
corner  aclk   limit (ps)  binding check      binding path
======  =====  ==========  =================  ==================================================================================
SS      late   245.7       aclk to clk setup  u_regs/write_request$_SDFF_PN0_/QN to u_regs/u_parity_errors/count[4]$_SDFF_PP0_/D
SS      early  26.3        aclk to clk hold   u_regs/write_word[1]$_DFFE_PP_/QN to u_regs/u_parity_errors/count[1]$_SDFF_PN0_/D
FF      late   137.0       clk to aclk hold   rst_regs_n$_DFF_P_/QN to u_regs/aw_able$_DFF_P_/D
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

At SS the window holds the divider, 70.0 ps against 245.7 ps.

At FF the window holds the divider, 36.5 ps against 137.0 ps.

The clk to aclk hold path that bounds the window at FF, on the aligned clocks:

::

    Startpoint: rst_regs_n$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs/aw_able$_DFF_P_
              (rising edge-triggered flip-flop clocked by aclk)
    Path Group: aclk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk (rise edge)
     275.9  275.9   clock network delay (propagated)
       0.0  275.9 ^ rst_regs_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      32.3  308.2 ^ rst_regs_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      15.3  323.5 ^ hold7688/Y (BUFx2_ASAP7_75t_R)
       8.1  331.6 v _46_/Y (INVx3_ASAP7_75t_L)
      21.9  353.6 v u_regs/hold7689/Y (BUFx2_ASAP7_75t_R)
      24.0  377.6 v u_regs/_1396_/Y (BUFx2_ASAP7_75t_L)
      33.4  410.9 v u_regs/_1681_/Y (AND2x2_ASAP7_75t_R)
      14.3  425.3 v hold2939/Y (BUFx2_ASAP7_75t_R)
       0.4  425.7 v u_regs/aw_able$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            425.7   data arrival time

       0.0    0.0   clock aclk (rise edge)
     276.1  276.1   clock network delay (propagated)
       8.0  284.1   clock uncertainty
       0.0  284.1   clock reconvergence pessimism
            284.1 ^ u_regs/aw_able$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       4.6  288.7   library hold time
            288.7   data required time
    -------------------------------------------------------
            288.7   data required time
           -425.7   data arrival time
    -------------------------------------------------------
            137.0   slack (MET)

The check is seen to fail on a bad input with FLAT_TOP_SPEF pointed at a copy of the top's SPEF that is cut
at the end of a net, part way through. Both flat sessions then stop at the annotation check, and
make aclk-window exits with an error.

This page is written by scripts/aclk_window.tcl (make aclk-window), which fails when it cannot read an input,
finds no paths between the clocks, finds the aligned clocks outside the window or the divider outside it. The
worst paths in full are in build/checks/aclk_window/flat_{corner}.paths.

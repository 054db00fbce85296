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
build/ce_chain/final.spef  c3aa2d6239e53c14
build/ce_chain/final.v     b9ef316561ae0364
build/desna_ce/final.spef  eee23e21e6591132
build/desna_ce/final.v     a70c2bae385f36e7
=========================  ================

Worst slack of every check between the two clocks on the aligned clocks, in ps, with the number of endpoints:

=================  ========  ============  ========  ============
check              SS slack  SS endpoints  FF slack  FF endpoints
=================  ========  ============  ========  ============
clk to aclk setup  146.2     35            501.7     35
clk to aclk hold   303.2     35            118.5     35
aclk to clk setup  269.7     152           533.9     152
aclk to clk hold   20.9      152           10.4      152
=================  ========  ============  ========  ============

Window, the offsets of ``aclk`` against ``clk`` at which the first check between them reaches 0 ps:

======  =====  ==========  =================  ================================================================================
corner  aclk   limit (ps)  binding check      binding path
======  =====  ==========  =================  ================================================================================
SS      late   269.7       aclk to clk setup  u_regs/write_word[3]$_DFFE_PP_/QN to u_regs/u_saturations/count[15]$_SDFF_PP0_/D
SS      early  20.9        aclk to clk hold   u_regs/write_data[5]$_DFFE_PP_/QN to u_regs/noise_factor[5]$_SDFFE_PN0P_/D
FF      late   118.5       clk to aclk hold   u_regs/read_snapshot[24]$_SDFFCE_PN0P_/QN to u_regs/s_axi_rdata[24]$_DFFE_PP_/D
FF      early  10.4        aclk to clk hold   u_regs/write_data[14]$_DFFE_PP_/QN to u_regs/noise_factor[14]$_SDFFE_PN0P_/D
======  =====  ==========  =================  ================================================================================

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

At SS the window holds the divider, 70.0 ps against 269.7 ps.

At FF the window holds the divider, 36.5 ps against 118.5 ps.

The clk to aclk hold path that bounds the window at FF, on the aligned clocks:

::

    Startpoint: u_regs/read_snapshot[24]$_SDFFCE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_regs/s_axi_rdata[24]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by aclk)
    Path Group: aclk
    Path Type: min

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk (rise edge)
     257.6  257.6   clock network delay (propagated)
       0.0  257.6 ^ u_regs/read_snapshot[24]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      32.0  289.6 ^ u_regs/read_snapshot[24]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      15.1  304.7 ^ u_regs/hold7468/Y (BUFx2_ASAP7_75t_R)
      11.5  316.2 ^ u_regs/hold3049/Y (BUFx2_ASAP7_75t_R)
      11.7  327.9 ^ u_regs/hold7469/Y (BUFx2_ASAP7_75t_R)
       5.7  333.5 v u_regs/_1118_/Y (NAND2x1_ASAP7_75t_R)
      12.5  346.1 v u_regs/hold7470/Y (BUFx2_ASAP7_75t_R)
      11.6  357.7 v u_regs/hold3050/Y (BUFx2_ASAP7_75t_R)
      11.6  369.2 v u_regs/hold7471/Y (BUFx2_ASAP7_75t_R)
      10.4  379.6 v u_regs/_1119_/Y (OA21x2_ASAP7_75t_R)
      11.7  391.4 v hold7472/Y (BUFx2_ASAP7_75t_R)
      11.9  403.3 v hold3051/Y (BUFx2_ASAP7_75t_R)
      12.0  415.3 v hold7473/Y (BUFx2_ASAP7_75t_R)
       0.1  415.4 v u_regs/s_axi_rdata[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
            415.4   data arrival time

       0.0    0.0   clock aclk (rise edge)
     283.4  283.4   clock network delay (propagated)
       8.0  291.4   clock uncertainty
       0.0  291.4   clock reconvergence pessimism
            291.4 ^ u_regs/s_axi_rdata[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       5.5  296.8   library hold time
            296.8   data required time
    -------------------------------------------------------
            296.8   data required time
           -415.4   data arrival time
    -------------------------------------------------------
            118.5   slack (MET)

The check is seen to fail on a bad input with FLAT_TOP_SPEF pointed at a copy of the top's SPEF that is cut
at the end of a net, part way through. Both flat sessions then stop at the annotation check, and
make aclk-window exits with an error.

This page is written by scripts/aclk_window.tcl (make aclk-window), which fails when it cannot read an input,
finds no paths between the clocks, finds the aligned clocks outside the window or the divider outside it. The
worst paths in full are in build/checks/aclk_window/flat_{corner}.paths.

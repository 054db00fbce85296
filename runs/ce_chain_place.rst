ce_chain placement runs
=======================

These runs took ``ce_chain`` from ORFS synthesis through our own stages (``make place-ce_chain``) to a
legalized placement with scan chains, at SS with 5% derates on cells and nets, 10% on the memories and 25 ps
of setup uncertainty. Clocks are ideal at this stage, so hold figures are for reference only. Every run used
8 threads, and rerunning place_2 gave the same figures to the picosecond.

=============  ============================================  =======  ========  ========  ======  ============
run            change                                        WNS ps   TNS ps    hold ps   cells   utilization
=============  ============================================  =======  ========  ========  ======  ============
place_0        transform stubbed, ``scan_en`` on the SE      -1411.6  n/a       n/a       n/a     n/a
               pins before global placement
place_1        full RTL, LVT, RVT and SLVT in synthesis      -1.9     -4.4      -16.1     44,270  49.5%
place_2        full RTL, LVT and RVT in synthesis            -6.0     -42.1     -13.8     45,265  50.0%
=============  ============================================  =======  ========  ========  ======  ============

place_2 is the current flow. Global routing of place_1 and place_2 ended without overflow (17.9% of the
M2 to M6 resources in use). ``make check-floorplan`` passes on place_2.

place_0: scan_en buffered as a chain
------------------------------------

The first run used the RTL as it stood, with a stub in place of the transform, and connected every SE pin
to ``scan_en`` when the flops were swapped. Timing repair then started from::

    Iter | ... |    WNS    |   StTNS   |   EnTNS    | Viol Endpts | Worst St/EnPt
       0*| ... | -1411.608 |   -2239.5 | -3793449.2 |    5281     | .../g_history.history[1][239]$_DFF_P_/SE

The global placer's own ``repair_design`` had buffered the 5,558-pin net as a chain of 30 BUFx16f, each
driving about 25 flops and the next buffer::

    480.0  480.9 v scan_en (in)
     49.6  530.5 v input2148/Y (BUFx2_ASAP7_75t_L)
     62.6  593.1 v load_slew506/Y (BUFx16f_ASAP7_75t_R)
    ...
     53.2 2178.6 v load_slew396/Y (BUFx16f_ASAP7_75t_R)

Removing those buffers and running ``repair_design`` again built the same chain (-922 ps). We stopped the
run. The fix has two parts. SE pins stay open until the chains are stitched after global placement, so the
placer never sees the net, and the stitching script builds the ``scan_en`` tree itself by location: groups of
at most 20 SE pins under a BUFx4, and BUFx12f above. The same run also showed the lockup latches' paths to
``scan_out`` at -141 ps while each latch sat at its chain's last flop, since the latch launches on the falling
edge. The latches now start next to their ``scan_out`` pins.

=====================================  ===================  =========================  ===========
worst path                             place_0, as it was   place_0, first fix         place_2
=====================================  ===================  =========================  ===========
``scan_en`` to an SE pin               -1406.8 ps           -41.9 ps (BUFx4 tree)      -6.0 ps
lockup latch to ``scan_out``           not reported         -141.3 ps (at the flop)    +16.2 ps
=====================================  ===================  =========================  ===========

In place_2 the tree has BUFx12f above its first level, and the worst ``scan_en`` path ends at a clock gate.

place_1 and place_2: SLVT share
-------------------------------

place_1 met timing but 28.0% of its cells were SLVT (12,381 of 44,270), above the specification's 25%.
Synthesis had already mapped 14,334 of its 44,604 cells to SLVT, mostly XNOR2, MAJ and AO21 in the adders.
For place_2, synthesis maps to LVT and RVT only, and the placement stages still load all three flavours, so
timing repair swaps to SLVT where a path needs it. The repair started from -154 ps and ended at -8 ps, and
the SLVT share fell to 65 cells (0.1%). Worst setup slack moved from -1.9 to -6.0 ps, both within the target
of -43 ps, so we kept place_2. The price is functional margin: the worst register-to-register path has
0.5 ps of slack, against 59.8 ps in place_1.

==============================  ================  ================
figure                          place_1           place_2
==============================  ================  ================
SLVT cells                      12,381 (28.0%)    65 (0.1%)
LVT cells, taps excluded        11,443            21,696
RVT cells                       20,446            23,504
timing repair buffers           1,447             2,442
worst setup slack               -1.9 ps           -6.0 ps
worst functional setup slack    +59.8 ps          +0.5 ps
==============================  ================  ================

What is left in place_2
-----------------------

The only failing paths start at ``scan_en`` and end at clock-gate SE pins (20 endpoints, -6.0 ps, 46.5 ps
of gating setup). The flow's constraints leave ``scan_en`` free at the functional clock on purpose, and both
sign-off modes hold it constant, so these paths exist only in the flow. The worst functional path has 0.5 ps
of slack. It starts at a carry-save product register of the transform's multipliers and runs through the
real product adder (``u_transform/u_real_adder``, the 50-bit sum, rounding and shift by 14) and the write-data
select into the bank write register::

    61.2   61.2 v .../g_four_multipliers.product_carry[0][9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    35.0   96.2 ^ u_transform/_8106_/Y (INVx1_ASAP7_75t_R)
    ... 16 cells in u_real_adder and the select ...
    42.9  802.9 v u_transform/_6705_/Y (AO21x1_ASAP7_75t_R)
     0.0  803.0 v u_transform/g_bank[1].data[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                0.5   slack (MET)

That is 19 cells between the registers. The next worst paths are the same adder into other bank write
registers (+2.6 to +3.7 ps) and the threshold's noise sum (``u_threshold/stream_magnitude`` to
``u_threshold/total``, +2.7 ps). With ideal clocks and no routing, these have no room for the clock tree, so
the RTL should register the adder's result before the write-data select.

The partition as placed has 45,265 cells and 2,040 taps, against a plan of about 26,000. Synthesis gave
44,618 cells by unit as below, and 7,734 of the placed cells are inverters, since the kit's flops have only
an inverted output.

==================  ========  ============================
unit                cells     of which
==================  ========  ============================
u_transform         15,507    6,116 in the 4 multipliers
u_golay             13,219    5,396 in the delay lines
u_cover             5,019
u_row_output        4,081
u_threshold         3,527
u_accumulator       2,917
u_sequencer         346
==================  ========  ============================

The eight scan chains are 833 flops long (6,664 flops), and ``scan_en`` reaches its 6,699 SE pins through
546 buffers.

Not checked at this stage: hold with a clock tree, routing DRC, and the sign-off run, apart from
``signoff run --early``. The early run on place_2 passes exceptions, constrained and placement, and fails
sdc only because ``signoff/ce_chain.toml`` has no ``[[timing.port]]`` entries yet. With the budgets of the
physical plan entered in a scratch copy, all of its sdc items passed.

.. image:: ce_chain_placed.png

The picture colours the cells by unit. The correlator sits west at the sample pins, the accumulator along its
banks, the transform north-east around its upper banks and the row output at the row pins in the south-east.

place_3: the transform's extra stage
------------------------------------

place_2's worst functional path ran through the transform's product adder into the bank write data with
0.5 ps to spare, and the routed partition missed there by 64.5 ps. The adder's result is now registered, x[v]
comes straight from the memory outputs, and the transform uses three multipliers. place_3 is the placement
of that RTL from a clean checkout, as CI runs it (8 threads).

==============================  ==============  ==============
figure                          place_2         place_3
==============================  ==============  ==============
cells at synthesis              44,618          44,293
cells placed                    45,265          44,375
utilization                     50.0%           49.8%
worst setup slack               -6.0 ps         -2.9 ps
worst functional setup slack    +0.5 ps         +7.3 ps
==============================  ==============  ==============

The functional figure comes from a session on place.odb with the setup checks from ``scan_en`` cut, as the
clock tree stage does. Its worst endpoints are now in the correlator (``u_golay/u_stages_5_6/b_out[26]``,
+7.3 ps) and the sequencer (+8.1 ps), not in the transform. The clock tree, routing and sign-off of this RTL
have not been run yet.

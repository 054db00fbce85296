desna_ce clock tree runs
========================

These runs built the top's clock trees with ``flow/scripts/top_cts.tcl`` (``make cts-desna_ce``), at SS
with 5% derates and 25 ps of setup uncertainty, hold at FF with 8 ps and a 10 ps repair margin, 4 threads.
cts_8 to cts_11 read the views of the routed partition final_1 (old RTL, clock pin of 42 fF), and
cts_12 to cts_14 those of final_3 (current RTL, clock pin of 2.7 fF, flops' mean 228.2 ps at SS). The
placement is place_7 for the first group and place_8 for the second. Figures before routing come from
placement parasitics and are estimates.

=======  ===============================================================  ========  ===========  ========
run      change                                                           WNS ps    TNS ps       hold ps
=======  ===============================================================  ========  ===========  ========
cts_8    one root for every top sink, one for the partitions at the       stopped   -            -
         channel crossing
cts_9    roots under the pin for flops, gates and partitions              -188.1    -13,623.5    -258.9
cts_10   clock gates split to at most 32 flops                            -127.7    -20,010.4    -174.8
cts_11   spine blocked for the tree builder                               -286.8    -21,882.3    -13.9
cts_12   final_3's views, whole-die tree                                  stopped   -            -523.0
cts_13   roots for each band, flops and gates apart                       -169.3    -735.4       +9.8
cts_14   a buffer of its own for each partition's clock pin               -35.0     -200.7       +9.8
=======  ===============================================================  ========  ===========  ========

Why the means were not enough
-----------------------------

A partition's flops are clocked at its pin's arrival plus its own insertion delay, so the top's flops
have to wait for them, and the top's tree gets chains of BUFx4 ahead of its branches. The chains grow in
steps now, because a buffer adds about 40 ps first and 25 ps further down. From cts_9 on, every branch's
mean met the partitions' within 22 ps at SS, and yet hold at FF failed by up to 523 ps before repair.
The means at FF were close as well. The misses came from single leaves whose wire delay does not shrink
with the corner. In cts_9 a FIFO entry's flop sat behind a gate whose 88 fF net ran 160 um::

    clkbuf_4_3_0_clock_gates/Y (BUFx8)    88.4 fF   27.5 ps
    .../u_icg_4/GCLK (ICGx1)                        243.8 ps at FF

The gate's buffer had been placed in the spine, where there are no rows, and the legalizer took it into
the channel. cts_11 blocked the spine for the tree builder, and hold fell to -13.9 ps after repair, but
hold repair on the symbol inputs went on to cost 286.8 ps of setup. In cts_12, with the new partition,
one leaf of the whole-die tree was 588 ps from its parent at FF, and hold repair stopped at its buffer
limit (``RSZ-0060``, 15,421 buffers)::

    clkbuf_3_2_0_clock_core/Y (BUFx8)    96.9 fF   25.1 ps
    clkbuf_leaf_44_clock_core/Y (BUFx12f)          588.2 ps at FF

Roots by band
-------------

The tree builder has no rows over the partitions, so a tree spread over the whole die ends in long
wires. From cts_13 each band (north, channel and south) has a root for its flops and one for its gates,
placed amid its sinks, and a root buffer under the clock pin feeds them. Every tree stays inside its
band. The means after balancing, at SS and FF (cts_14)::

    partitions 540.3, south gates 519.9 / 366.8, channel gates 534.5 / 361.1,
    north flops 538.9 / 314.8, south flops 546.1 / 382.9, channel flops 543.6 / 365.4, AXI 538.3 / 313.0

Hold repair then needed no buffer beyond its margin, and hold ends at +9.8 ps. The north band's flops are
about 60 ps earlier at FF than the rest, because their branch is nearly all chain, whose delay shrinks
with the corner, while the others carry long trunks.

In cts_13 the partitions' four clock pins were left to the tree builder, which reached ``u_chain0`` at
418 ps and ``u_chain1`` at 241 ps. The scan path between them launches on the falling edge from
``u_chain0``'s lockup latch and failed by 169.3 ps. From cts_14 each pin has a BUFx12f of its own at the
spine's edge of the channel, fed from one root at the crossing, and the worst path is the same kind of
scan path from ``u_chain3`` at -35.0 ps, then ``mat_ready`` into the FIFOs' read side at -16.8 ps.

What is open
------------

- The half-cycle scan paths between partitions (-35.0 and -24.3 ps) and ``mat_ready`` (-16.8 ps) after
  the tree. They are left to repair at global route.
- The partition pins' latencies are not trimmed one by one, and the north band's FF skew against the
  others is not balanced.

Trunk down the spine, branches padded at both corners
-----------------------------------------------------

From cts_16 the tree is the one the floorplan document describes: a trunk of BUFx12f fixed in the spine's
rows from the ``clk`` pin to the crossing of the spine and the channel's centre line, two buffers to each
partition pin, a branch to each band, and pads of the trunk's cell in front of every branch root but the
latest, counted so that the larger of the SS and FF errors is smallest. cts_16 ran on the placed
partition's views, which give no insertion delay at FF; cts_17 to cts_19 on the routed partition's views
(eco_3, insertion 208.0 ps at SS and 130.4 ps at FF). Each run's latencies are the registers' means from
``cts_tree.rpt``.

=======  =============================================  ===============  ===============  =======  =======
run      change                                         spread of the    spread of the    setup    hold
                                                        branches, SS     branches, FF     ps       ps
=======  =============================================  ===============  ===============  =======  =======
cts_16   trunk, branches, pads (placed views)           492.0 to 501.7   not measured     -125.8   -171.1
cts_17   routed partition's views                       558.5 to 588.3   354.3 to 385.9   -204.5   -81.2
cts_18   southern edge registers in a strip under       503.7 to 510.9   311.4 to 325.6   -59.1    +10.0
         their row pins, bands counted from the
         partitions' outer edges
cts_19   clock gate copies as ICGx3                     494.8 to 507.6   309.7 to 315.6   -37.6    +9.5
=======  =============================================  ===============  ===============  =======  =======

In cts_17 the south band's flop root sat at y 67 um, inside the spine, because 46 of the southern chains'
edge registers had been placed in the side margins and counted with the south band. Its tree then reached
a FIFO counter 876 ps after the clock, against the band's mean of 558.5 ps, and the FIFO's enable into the
matrix register's gates failed by 204.5 ps. With those registers in a strip under their row pins
(cts_18), every branch meets the partitions' registers within 7.2 ps at SS and 11.3 ps at FF, with 57 pads, and
hold repair leaves +10.0 ps. The worst path is then ``mat_ready`` into the matrix register's gate copies:
an ICGx1 copy reached its 32 flops 110 ps after its own clock pin, so its enable had that much less time.
As ICGx3 (cts_19) the path is at -37.6 ps.

Open after cts_19: ``mat_ready`` through the pop logic to the 16 gate copies along 220 um of the south edge
(-37.6 ps); the routed result and the extracted clock arrivals are in *desna_ce routing runs*.

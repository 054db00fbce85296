desna_ce placement runs
=======================

These runs took ``desna_ce`` from its ORFS netlist through our own stages (``make place-desna_ce``, then
``make cts-desna_ce``) to a placed block with its power grid, scan segments and a first clock tree, at SS
with 5% derates and 25 ps of setup uncertainty, hold at FF. Every run used 4 threads. Until place_3 the
partitions were represented by an abstract and timing model that ``flow/scripts/top_partition_views.tcl``
writes from the placed ``ce_chain`` (``build/ce_chain/place.odb``). place_4 and later runs read the routed
partition's views (``TOP_PARTITION_VIEWS=final``). Timing figures with the placed model are estimates.

The top's netlist (``build/desna_ce/1_synth.v``) was synthesized before the partition's RTL changed in
``ce_threshold``, ``ce_transform`` and ``ce_twiddle``. Those modules are inside the black box, so the runs
kept the netlist (``make -o build/desna_ce/1_synth.v``) rather than synthesizing the top again.

=======  ===========================================================  =======  ==========  ========  ======
run      change                                                       WNS ps   TNS ps      hold ps   cells
=======  ===========================================================  =======  ==========  ========  ======
place_0  first complete run                                           -575.7   -247,236.5  -1.4      23,832
place_1  setup exceptions on ``scan_en`` and ``test_mode``, scan      +23.9    0           -1.3      23,789
         segments entered and left at their pins
place_2  matrix handshake pins at the spine, a clock buffer in the    +71.0    0           -1.7      23,788
         placed model
place_3  221.4 ps of insertion delay in the placed model              +53.9    0           -204.1    23,774
place_4  the routed partition's views                                 +48.9    0           -1.5      23,782
=======  ===========================================================  =======  ==========  ========  ======

Clocks are ideal at the top until the tree, so hold at placement only shows how far the partitions'
registers sit behind the top's. Global routing of place_0 to place_3 ended without overflow, with 5.1% of
the M2 to M7 resources in use (M7 1.4%), but that figure does not hold (see *Final partition views*).

The placed partition as a model
-------------------------------

The first model written by ``write_timing_model`` from the placed partition had two faults. Its clock pin
carried ``min_clock_tree_path`` and ``max_clock_tree_path`` groups of 655 and 4,140 ps, measured on the
partition's unbuffered clock net, and OpenSTA subtracted them from every setup check at the partition's
pins. At the floorplan the ``scan_en`` pins already showed::

    827.3 ^ u_chain0/clk (ce_chain)
   -655.4  171.8   macro clock tree delay
   -324.3 -152.5   library setup time
           -722.8   slack (VIOLATED)

The run was stopped and the groups are now dropped from the model. The same net gave the clock pin
590 fF, which the top's tree then had to drive (below). The view script now puts a BUFx12f at the
partition's clock port before writing the model, which gives the pin 2.26 fF. Finally, the placed
partition's arcs count from an ideal clock with no latency, while the top's tree is balanced on an
insertion delay. The model is now written with an ideal latency of 221.4 ps, the midpoint of the partition's
earliest (39.6 ps, a memory) and latest (403.2 ps) register in its own tree report of that time, so its
output arcs start 221.4 ps after the pin (``row_data[0]`` from 129.3 to 350.7 ps at the smallest load).

place_0: test ports and the ends of the scan segments
-----------------------------------------------------

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that shift paths get hold repair. At the
functional clock that makes a path from ``test_mode`` through the AXI reset bypass to ``s_axi_arready``,
which needs 400 ps in and 850 ps out within one core cycle and exists in no mode::

    400.0 1252.3 ^ input external delay
      4.7 1257.0 ^ test_mode (in)
     ...
     32.1 1338.5 v u_axi_reset_sync/_4_/Y (AO21x2_ASAP7_75t_SL)
     ...
    -850.0  829.5   output external delay
           -575.7   slack (VIOLATED)

Timing repair spent its effort on these, and 5,336 endpoints still failed, most of them ``scan_en`` to an SE
pin (-90 ps). Like the partition's flow, the top's stages now cut the setup checks from both ports
(``set_test_exceptions`` in ``top_setup.tcl``). Both sign-off modes then held the two ports by case
analysis, so this only changed what the flow repairs. The shift mode now holds the scan flops' SE pins
instead of ``scan_en``.

With the functional constraints (``constraints/desna_ce_func.sdc``) place_0 had two failing paths, both at the
ends of scan segments. The segments were then plain vertical slices, and the westernmost slice lay entirely
in the south band, so it started 150 um from ``u_chain2``'s scan pins and ended 300 um from its
``scan_out`` port. Both end paths have half a cycle, because the partition's lockup latch launches on the
falling edge and the top's own latch opens on it::

    426.1 v u_chain2/clk (ce_chain)
    516.7 v u_chain2/scan_out[0] (ce_chain)
     ... four BUFx12f and BUFx16f across the die ...
    821.6 v u_merge/mat_data[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
          -19.0   slack (VIOLATED)

    scan_lockup_0 to scan_out[0]: -1.1 ps, after 77.5 ps borrowed from the latch

Each segment now starts at the free flop nearest its entry pin and ends at the one nearest its port, and
the long runs between them are full-cycle paths from flop to flop. In place_1 the segments start in the
packet control next to ``u_chain2`` and end in the second symbol stage under the north pins.

place_1 and place_2: the matrix handshake
-----------------------------------------

place_1 met timing at +23.9 ps, and its worst path ran from ``mat_ready`` at the east end of the south pin
row to the count of a FIFO in the spine::

    300.0  300.0 v input external delay
      1.2  301.2 v mat_ready (in)
     47.5  348.7 v input3876/Y (BUFx2_ASAP7_75t_L)
     ...
     30.7  780.5 v u_merge/g_chain[0].u_fifo/_5256_/Y (AND2x2_ASAP7_75t_R)
            23.9   slack (MET)

The pin was 110 um east of the spine, and all four FIFOs that it reaches lie along the spine. place_2 puts
``mat_ready``, ``mat_valid`` and ``mat_bin`` at the middle of the south row, between the two halves of the
symbol bus, and the worst path moved elsewhere at +71.0 ps.

=============================  ==========================  =======================
figure                         place_1                     place_2
=============================  ==========================  =======================
``mat_ready`` pin              x 264.6 um                  x 152.5 um
worst setup slack              +23.9 ps (``mat_ready``)    +71.0 ps
=============================  ==========================  =======================

place_3 has the model with the insertion delay. Its worst setup path is the partition's lockup latch to
the first flop of a top segment (+53.9 ps), since the top's flops are still clocked ideally.

The floorplan as placed
-----------------------

The die of place_3 was 307.80 x 321.84 um (*Desna-CE physical plan*, "Top level"). The top's own cells in place_3
cover 21.2% of the rows outside the partitions. The spine is the fullest region, because the placer puts
the FIFOs there, next to the row pins.

======================================  ============
region                                  utilization
======================================  ============
south band (21.60 um)                   32.9%
north band (8.64 um)                    9.9%
channel (10.80 um)                      9.9%
spine (11.88 um), both halves           48.8%
west and east margins (10.80 um)        2.6% each
all rows outside the partitions         21.2%
======================================  ============

``make check-top-floorplan`` passes on place_3::

    PASS partitions: 4 placed instances of ce_chain
    PASS orientations: u_chain0 R0, u_chain1 R0, u_chain2 MY, u_chain3 MY
    PASS quadrants: u_chain0 north-west, u_chain1 south-west, u_chain2 north-east, u_chain3 south-east
    PASS channel u_chain0 u_chain1: 10.800 um north-south (limit 12 um)
    PASS channel u_chain0 u_chain2: 11.880 um east-west (limit 12 um)
    PASS channel u_chain1 u_chain3: 11.880 um east-west (limit 12 um)
    PASS channel u_chain2 u_chain3: 10.800 um north-south (limit 12 um)
    PASS port_sides: 361 north, 762 south, 98 west, 98 east, as doc/interface.rst lists them
    PASS routing_layers: signals on M1 to M7, ce_chain on M1 to M6
    PASS supplies: VDD straps on M1/M2/M3/M5/M6/M7/M8/M9, pins on M9; VSS straps on M1/M2/M3/M5/M6/M7/M8/M9, pins on M9

To see it fail, a copy of the power-grid database had ``u_chain2`` moved 2.16 um east, ``u_chain3`` turned
to R0 and the pin of ``chain3_valid`` moved to the west edge. The script then exited with status 1::

    FAIL orientations: u_chain3 is R0, not MY
    FAIL channel u_chain0 u_chain2: 14.040 um east-west (limit 12 um)
    FAIL port_sides: chain3_valid on west, not east

``scripts/check_channels.tcl`` passes on place_3 as well, with the same four channel widths, and both
scripts pass on place_4 with the same lines.

First clock trees
-----------------

The clock stage (``flow/scripts/top_cts.tcl``) was run on place_3 while its balancing was worked out. None
of these runs is a result to keep.

=======  ==============================================================  ==================================
run      what happened                                                   outcome
=======  ==============================================================  ==================================
cts_0    the partition branch drove four 590 fF clock pins and reached   stopped in setup repair at -346.4
         them at 611 ps, so the top's branch was delayed by 14 buffers   ps (AXI registers at 81.5 ps)
         to 805.7 ps
cts_1    model without insertion delay: the top's registers at 407 ps    hold repair stopped at its buffer
         captured data that the model launched at the partitions' pins   limit (RSZ-0060, 6,589 buffers,
         (about 160 ps)                                                  -118.9 ps)
cts_2    top and partition branches balanced to 410 ps, AXI tree         WNS -87.1 ps, hold -99.1 ps after
         delayed from 81 to 417 ps                                       repair
cts_3    gated and ungated sinks on branches of their own, all four      WNS +4.7 ps, hold -149.7 ps after
         means within 6 ps (413.8 to 419.2 ps)                           repair
cts_4    obstruction-aware tree, sink clusters of at most 30 um          WNS +2.0 ps, hold -114.1 ps after
                                                                         3,849 hold buffers
cts_5    repeaters at most 60 um apart                                   hold repair stopped at its buffer
                                                                         limit (RSZ-0060, 6,479 buffers,
                                                                         -72.3 ps)
=======  ==============================================================  ==================================

In cts_2 and cts_3 the means were balanced, but the spread was not. Hold failed where a FIFO entry's flop,
behind its clock gate, fed the next flop of a scan segment on the ungated tree. The tree builder had formed
leaf clusters across the partitions, and in cts_3 one BUFx8 in the channel drove nine flops spread over
110 x 145 um. Timed again with the platform's clock wire estimate, that leaf read::

    405.8 ^ clkbuf_8_42_0_clock_core/Y (BUFx8_ASAP7_75t_L)
    163.4  569.2 ^ u_merge/g_chain[1].edge_row[93]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -131.4   slack (VIOLATED)

In cts_2, hold repair also delayed the symbol bus inputs by up to 15 buffers, which cost 87 ps of setup at
the first symbol stage. cts_4 built the tree obstruction-aware, with sink clusters of at most 30 um. Its
means stayed within 7 ps at the slow corner, but at the fast corner a gated FIFO flop was clocked at
261.4 ps and an ungated one at 424.5 ps. The ungated tree had a trunk with no repeater, 66 fF from a BUFx8
to a leaf buffer, and its wire delay does not shrink with the corner::

                     slow    fast
    clkbuf_3_2_0_clock_core/Y (BUFx8_ASAP7_75t_L)      46.9    27.0
    clkbuf_leaf_43_clock_core/Y (BUFx12f_ASAP7_75t_L) 229.9   200.9
    hold slack at read_pointer[1] SI                   -74.0  -114.1

The tree builder now places repeaters at most 60 um apart.

Final partition views
---------------------

The routed partition's views arrived during these runs, and place_4 reads them. Their pins and outline
equal those of the placed abstract, and ``check_power_grid`` finds every shape of VDD and VSS connected
through the partitions' M6 pins. Timing at placement is close to place_3 (+48.9 ps, no failing endpoint),
and the placement itself hardly changed.

The routing picture did change. The placed abstract carried the partition's own obstructions shape by
shape, and the router found room on M2 to M6 between them. The final abstract blocks M1 to M6 over each
partition in one rectangle (y 1.92 to 138.34 um), so everything that runs north and south must use the
spine, the margins or M7. The routability pass of global placement then read::

    [INFO GPL-0041] Total routing overflow: 2773.4858
    [INFO GPL-0042] Number of overflowed tiles: 110919 (36.42%)
    [INFO GPL-1005] Routability final weighted congestion: 1.1250

A first congestion estimate of place_4 was stopped after 27 of its 50 extra iterations (40 s each), and
the stage now allows 10. With those, global routing ends with overflow on every layer, most of it on M3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              636430        111147           17.46%             4 /  1 / 1310
    M3              833273        221193           26.55%             1 /  9 / 37646
    M4              634495         78445           12.36%             5 /  1 / 632
    M5              614556         90241           14.68%             1 /  5 / 3665
    M6              398681          8407            2.11%             1 /  1 / 66
    M7              405023         49804           12.30%             0 /  3 / 766
    Total          3522458        559237           15.88%            12 / 20 / 44085

Of the 11,610 congested cells in the report, 10,540 lie over the partitions (most of them vertical, on
layers that the abstract blocks) and 1,070 in the spine. Many of the horizontal ones sit just inside a
partition's inner edge, next to its pins, where the blocked rectangle reaches the outline. As placed, the
top is not routable with the final abstract. The FIFOs in the spine, which the placed abstract allowed,
the layers of the long north-south nets, and the access to the partitions' edge pins have to be revisited.

Two clock trees were built on place_4, with the partitions' insertion delay taken as the mean of their flops
in the routed partition's report (290.6 ps at SS).

=======  ==============================================================  ==================================
run      what happened                                                   outcome
=======  ==============================================================  ==================================
cts_6    branches for the partitions, the clock gates and the ungated    WNS -207.2 ps (symbol bus inputs),
         sinks, within 21 ps of each other (474.0 to 495.5 ps), AXI at   hold -65.3 ps after 9,384 hold
         464.3 ps                                                        buffers
cts_7    a branch for each symbol stage as well                          WNS -96.4 ps, hold -190.4 ps
=======  ==============================================================  ==================================

In cts_6 the first symbol stage was again clocked later than the mean, and hold repair delayed the bus
inputs until they failed setup. cts_7 gave each stage a branch of its own, but the delay chains came out
uneven (symbol stages at 474.1 and 431.2 ps, the rest at 514.2 to 540.3 ps). One BUFx4 added 36 to 43 ps as
the first of a chain and less further on, and the single correction after the first buffer was not enough.
Hold repair then stopped after 46 buffers with 190.4 ps left (RSZ-0064), and the cause was not looked
into.

place_5 to place_7: the spine and the top routing layer
--------------------------------------------------------

place_5 put a hard placement blockage over the spine, so that the FIFOs would go to the bands. The
blockage does not cut rows, so the end caps that the tap stage had put in the spine's rows failed the
placement check (``DPL-0004 Placed in rows check failed (2080)``), and the repair buffers along wires over
the partitions could not be legalized within the default reach. The floorplan now removes the spine's
rows before the taps, and the legalizer may move a cell up to 160 x 80 um.

place_6 placed every top cell in the bands and the channel (spine 0%, south band 42.8%, channel 34.6%),
and the overflow estimate fell from 44,085 to 16,353, still mostly M3. In the congestion report the
vertical capacity of the tiles over the partitions read zero, where M7 should have been free::

    violation type: Vertical congestion
        srcs: net:u_merge/net4397
        comment: capacity:0 usage:1 overflow:1

That net runs from a FIFO entry in the channel (x 84.1 um) straight down to the matrix register in the
south band (x 79.4 um). The global router's own table shows the cause. With M7 the highest layer of its
range, M7 had 602,307 tracks' worth of resource, and with M8 added it had 1,456,493, so M7 was taken as
blocked over the partitions. The top stages now give the global router M2 to M8 with M8 at no capacity
(``global_routing_layers`` in ``top_setup.tcl``), and the database keeps M7 as its highest signal layer.
place_7 is the same placement with that range:

=======  =========================  ===========  ===========  =======  ========
run      change                     overflow     M3 overflow  WNS ps   cells
=======  =========================  ===========  ===========  =======  ========
place_4  rows in the spine          44,085       37,646       +48.9    23,782
place_6  no rows in the spine       16,353       11,948       +8.1     23,964
place_7  M8 at no capacity          906          173          +3.6     23,959
=======  =========================  ===========  ===========  =======  ========

The overflow of place_7 is after 10 congestion iterations of the estimate, and the routing stage allows 50.

What was open
-------------

These were open after place_7. Each was taken up in *desna_ce routing runs*, which records how.

- The clock stage: the delay chains need a second correction and finer steps, and the scan segments
  should keep the FIFO entries' gated flops apart from the ungated ones, so that the scan paths between
  them need fewer hold buffers.
- Routability with the final abstract (44,085 overflow at placement): keep the FIFOs in the bands rather
  than the spine, give the long north-south nets M7 over the partitions, and check the access to the
  partitions' edge pins.
- Routing (``flow/scripts/top_route.tcl``) and the final database and GDS (``flow/scripts/top_finish.tcl``)
  were written but not run.
- The setup check of ``u_chain2/scan_in`` from ``u_chain3``'s lockup latch (-31.9 ps after setup repair in
  cts_6) is a half-cycle path between two partitions and may need the partitions' scan budget changed.
- Not run: ``signoff run`` on the top, flat timing, the scan shift simulation of the top, IR drop.


Row pins on the south edge, merge regions and spine rows
--------------------------------------------------------

These runs placed the top around the partition with the reset entry, its row pins on the south edge
(``TOP_PARTITION_VIEWS=placed`` for place_10 to place_16, from ``ce_chain`` place_6). Each failed or
misplaced run decided one change.

========  ==========================================================  =======  ========  ========
run       change, and what the run showed                             WNS ps   overflow  cells
========  ==========================================================  =======  ========  ========
place_10  regions for each chain's edge register, FIFO and matrix     stopped
          register, spine rows kept behind a hard blockage: the
          global placer counted the spine's 3,464 um² blockage in
          every region and diverged (GPL-0305)
place_11  blockage lifted for global placement: the placer filled     stopped
          the spine's rows, and legalization searched for 18 minutes
place_12  spine rows taken away during global placement, regions      stopped
          lifted before legalization: the row check failed on the
          spine's taps under the hard blockage (DPL-0033)
place_13  soft blockage: packet control split between the channel     -155.7   0         24,718
          and the north band (its multiplier -155.7 ps)
place_14  packet control in a channel region: the northern spine      -4.4     0         25,364
          registers sat in the channel's ends and the east margin
place_15  spine registers with the edge registers: repair put the     -12.0    0         25,323
          repeaters of their 129-bit nets at the channel's west end
          and in the west margin, 100 um off the path
place_16  the 258 nets from the northern spine registers get no       -37.6    0
          buffers, their drivers are sized (WNS after the tree,
          cts_19)
========  ==========================================================  =======  ========  ========

The global router's overflow is that of the placement stage's estimate (10 congestion iterations).
place_13's picture showed the regions doing their job for the FIFOs, with the merge's own logic where its
connections pulled it. The first placement on the routed partition's views (place_17) then showed 46 of
the southern chains' edge registers in the side margins, which took the south band's clock root up the
spine; those registers now have a strip along the band's top edge under their row pins.

desna_ce routing runs
=====================

These runs took the top from its clock tree through global and detailed routing to fill, extraction and
GDS (``flow/scripts/top_route.tcl``, ``flow/scripts/top_finish.tcl``), 4 threads. route_1 to route_3 are on
the views of the partition's final_3, route_4 on those of eco_1, from place_9 and cts_15. Timing after
global routing comes from the router's estimates, and after the final stage from OpenRCX.

=======  ================================================================  ========  ===========  ========  =========
run      change                                                            WNS ps    TNS ps       hold ps   DRC
=======  ================================================================  ========  ===========  ========  =========
route_1  repair_design, setup and hold repair on global routes             -1068.0   -56,325.1    -508.6    stopped
route_2  no new buffers on global routes                                   stopped   -            -581.4    -
route_3  no hold repair on global routes (final_3's views)                 -662.8    -41,521.3    -135.4    2
route_4  the same on eco_1's views                                         -665.1    -45,886.2    -399.6    0
=======  ================================================================  ========  ===========  ========  =========

Global routing ends without overflow after 50 congestion iterations (19.15% of the M2 to M7 resources
in use, M7 8.24%, route_4), and detailed routing took 25.9 minutes in route_4 and ended with 0
violations (2 in route_3). route_1 stopped at the
router, which no longer takes ``-bottom_routing_layer``. Its repair on global routes had added 1,370
buffers for slew, which could only be legalized into the bands, and ended at -1068.0 ps. route_2 spent
20 minutes in hold repair without an iteration, on partition inputs that read -581 ps of hold at FF
against 0.0 ps on placement estimates, and was stopped. From route_3 on, the stage only resizes for setup
on global routes, and hold stays as the tree stage left it.

What the extracted layout shows
-------------------------------

The worst setup paths run from the northern partitions' row pins into the FIFO entries in the channel::

     94.5   94.5   clock network delay (propagated)
      0.0   94.5 ^ u_chain2/clk (ce_chain)
    455.7  550.2 ^ u_chain2/row_data[49] (ce_chain)
    978.7 1528.9 ^ u_merge/g_chain[2].edge_row[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           -662.8   slack (VIOLATED)

The pin is 8 um above the channel, but the routed net leaves the spine northward on M3 to the north band,
runs east along it on M2 to the east margin, comes down the margin on M3 and runs back west along the
channel on M2 to the flop, some 500 um in all. The spine next to the channel carries the row nets of both
northern partitions (262 of them) and their control nets, and the router found no room there. The
floorplan has to give those nets a way into the channel: the FIFO entries closer to the crossing, the
row pins spread along more of the inner edge, or a wider channel at the spine.

Hold fails at FF between FIFO entries of one chain, which sit behind different copies of the channel's
clock gates (-399.6 ps in route_4), and from the first symbol stage to the second (-135.4 ps in route_3).
The trees' estimated arrivals had met hold after repair (+9.0 ps), so the extracted clock wires differ
from the estimate by hundreds of picoseconds on some leaves; the clock nets were not read one by one.

route_4's netlist had 612 instances with the name of a net (the scan-enable buffers of ``top_scan.tcl``
and the clock root and delay buffers of ``top_cts.tcl``), which a Verilog netlist cannot hold. Both scripts
now name them apart. The routed database was patched once in the same way (the 546 buffers renamed
``scan_enable_buffer_N``, the 66 clock nets given a ``_net`` suffix), and its netlist, DEF, parasitics and
GDS were written again from it, with eco_2's partition GDS merged in.

The assembled GDS (``build/desna_ce/final.gds``) holds the four routed partitions. The picture shows M2 to
M6.

.. image:: desna_ce_routed.png

Sign-off
--------

``signoff run signoff/desna_ce.toml`` on route_4 ran twice. The first run failed on configuration as much
as on the layout: the top's ``[power]`` still named the memories, which sit inside the partitions; the
top's lockup latches, the AXI response's constant bit 0 and the unread low address and high data bits had
no ``[[allow]]`` entry; and ``aclk`` against ``clk`` showed as 1,144 unlisted crossings. The configuration
now has ``related_clocks`` for the two clocks (``aclk`` is ``clk`` divided by two, rising edges aligned), a
static crossing for the partitions' tied ``nf_level[31:30]``, those entries, and each partition at its own
sign-off power of 87.1 mW. The second run was recorded with ``--record``.

==============  ==================================================================================
check           second run
==============  ==================================================================================
pass            lock, size, placement, structure, design, grid, parasitics, equiv, corners,
                crossings, bench, gatesim, exceptions, power, sdc, rtl, routing, lvs, coverage
slack           setup -1,127 ps at SS (254 endpoints), hold -422.8 ps, pulse width -1,007 ps
electrical      slew over 0.32 ns at 852 pins, 6 outputs over 92 fF
clocks          slew 1,381.9 ps at 122 pins, port skew 47.3 ps at SS and 87.2 ps at FF
constrained     8 endpoints untimed (``u_combiner/level_q[*][30]`` and ``[31]``)
ir              VDD 7.25%, VSS 7.04% against 2%, at ``u_chain0``'s middle
mutants         25 of 30 (26 needed), as before
levels          the partition's own run is OPEN
==============  ==================================================================================

DRC passed in both runs (the first on 205 of the die's 1,023 windows; 97,100 markers lie in 17 rules that
stock blocks break too, which the check does not judge). The second run ended SIGNOFF FAIL with 22 checks
passed, because the pending row for IR drop was written while it ran. Every failing item now stands in
signoff/pending. The block draws 359.9 mW in sign-off's power analysis.

New floorplan: rows on the south edge (route_5 and route_6)
-----------------------------------------------------------

These runs route the top of the new floorplan around the partition of eco_5 (``TOP_PARTITION_VIEWS=final``,
8 threads): the northern rows leave their partitions' south edges, the clock trunk runs down the spine,
the symbol bus and the northern rows' crossing nets carry no repeaters, and the grid over the partitions is
the new one. Placement (place_20) reached +9.0 ps of setup on estimates, and the tree (cts_20) met the
partitions' registers within 14.6 ps at SS and 30.0 ps at FF (channel flops 331.7 ps at FF against the
partitions' 312.0), with setup +0.8 ps and hold -7.0 ps.

Global routing did not clear its overflow. After 30 congestion iterations (16 minutes 45 seconds) route_5
ended with 306 overflows, all of them horizontal at gcells of no capacity just inside the southern
partitions' inner edges, from y 60 to 120 um:

==========  ==========  ========================================================================
layer       overflow    where
==========  ==========  ========================================================================
M5          84          the spine beside the southern partitions' inner pins
M6          172         one gcell inside ``u_chain1`` (x 140 to 147 um) and ``u_chain3``
M7          47          as above
==========  ==========  ========================================================================

The nets in those gcells are mostly the northern rows' crossing nets (``u_merge/g_chain[*].edge_row``, 57
of the 172 M6 markers), the southern partitions' ``nf_level`` outputs (37) and ``nf_threshold`` inputs. The
rows therefore went down beside the spine rather than straight down on M7 over ``u_chain1`` 21 to 34 um
from it, which the plan intends and which the M7 tracks there allow (163 of 203 free beside the straps).
Why the router leaves those tracks is not found yet (see below). The stage then stopped in the repair on global routes
(EST-0005: with overflow left, no routes to estimate from), and route_6 runs the same with that repair
skipped, to see what the detailed router makes of the overflow.

Earlier tries on the way to this floorplan, each with the first partition views of the new RTL, overflowed
in other places, and each cause was removed: the symbol bus's repeaters in the spine pulling its nets
sideways over ``u_chain3`` (346 overflows at placement), the global placer's kept trial repeaters (one 44 um
off a channel net), the inner FIFOs' regions at 79%, and the edge and spine registers of a northern chain
meeting in the channel's 10 um (497 markers after five iterations).

Two causes removed, one open (place_21, place_22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two of the causes were ours. The global router took 25% off every layer, so the 163 M7 tracks that the
grid leaves beside a row stretch counted as 122 for 129 rows: M7 now loses 5%, since over the partitions it
carries only long straight nets. And a flop has only QN, so the net that crosses a partition is often the
one behind the inverter that synthesis put on QN; that net had been left to repair, which put a repeater in
the spine. With both fixed, the placement estimate went from 1,349 overflows (place_21) to 738 (place_22),
and every crossing net is a clean two-pin net, for example ``u_merge/g_chain[2].edge_row[33]`` from the
inverter at (178, 168) in the channel to its spine register at (178, 17) in the south band.

The global router still routes that net through the spine. Its guides, after three congestion iterations on
place_22's database, run west on M6 along the channel to x 156.75 um, down the spine on M5 and M3, and
east on M4 along the band back to x 178 um, and never use M7, although the partition's abstract blocks only
M1 to M6 and the M7 straps there leave 70% of the tracks free. Removing the partitions' placement halos
gave the same guides, and so did removing all 327 of the top's M7 straps (the net then went down the spine at
x 153.9 um on M5). Routed alone (``grt::add_net_to_route``), the same net goes straight down on M7 from the channel to the
band, so M7 over the partitions is open to the router, and the detour is the congestion's doing. The net
lands among the southern partition's own 129 row nets, which drop on M5 from its pins into the same strip
of the south band, and among the 258 registers there and the FIFO's write bus. Our reading is that the
landing strip and the channel beside the edge registers are where the vertical routes run out of room, so
the router sends the northern rows round through the spine. The next floorplan separates the two bundles:
the northern chains' edge and spine registers about 20 um beside the southern row stretch (west of it on
the west side, east of it on the east side), so that their M7 columns and their landings do not share
gcells with the southern rows. This has not been run.

The 20 longest nets of route_8's global routes (``groute_long_nets.rpt``), their routed length against
the span of their pins, show the detours plainly: the symbol bus at 1.7 to 1.9 times its span, the
southern partitions' ``nf_level`` outputs at 4 to 4.8 times on their way to the packet control, and the
northern rows at 2.7 to 2.9 times. The plan's condition, no detour among them, is not met.

=======================================  ==========  =========  =====
net                                      route (um)  span (um)  ratio
=======================================  ==========  =========  =====
``u_symbol_pipe/south_stage_data[234]``       603.1      322.4   1.87
``u_symbol_pipe/_255_``                       600.8      317.4   1.89
``u_symbol_pipe/_268_``                       595.1      318.8   1.87
``net2491``                                   572.3       94.6   6.05
``u_symbol_pipe/_315_``                       559.2      319.5   1.75
``u_symbol_pipe/south_stage_data[162]``       554.6      320.6   1.73
``u_symbol_pipe/south_stage_data[168]``       551.2      316.5   1.74
``nf_level[32]``                              541.5      118.4   4.57
``nf_level[92]``                              536.4      112.8   4.76
``nf_level[31]``                              521.0      120.1   4.34
``net2493``                                   516.4       98.9   5.22
``nf_level[91]``                              514.7      114.6   4.49
``nf_level[30]``                              511.3      128.4   3.98
``nf_begin[3]``                               509.6      108.2   4.71
``net2485``                                   507.9      104.5   4.86
``nf_level[90]``                              485.6      114.5   4.24
``u_merge/net2462``                           470.8      105.7   4.45
``cfg_noise_last[0]``                         459.4      233.5   1.97
``u_merge/g_chain[0].edge_row[71]``           457.1      158.3   2.89
``u_merge/g_chain[0].edge_row[48]``           426.9      156.2   2.73
=======================================  ==========  =========  =====

route_8 went on to detailed routing with the 458 overflows: after 14 of its up to 64 iterations it stood at
452 violations, down from 4,712 in the first pass of its 0th iteration but barely moving since the 10th
(481). It was still running at the end of this session, and its result is not recorded.

A taller south band does not remove the overflow (route_9a, route_9b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route_8's global routes were read net by net. The crossing nets are placed straight: a northern row's
inverter in the channel and its spine register in the band stand 3.5 um apart in x on average (chain 0,
largest 14.4 um) and 1.9 um (chain 2). Yet 111 of chain 0's 129 rows and 113 of chain 2's have guides that
spread more than 20 um in x, and so do 18 and 33 of the southern chains' own short row nets. Across the
band west of the landing, 500 to 710 nets crossed each vertical line (x 60 to 135 um) on M2, M4 and M6,
which suggested that the band's horizontal room ran out and the rest spilled into the partitions.

Two floorplans tested that reading, each at 7 threads side by side with the signed-off partition's views:
side margins of 4.32 um in place of 10.8 (they hold only the chain samples' input buffers, taps and end
caps), and the area so freed given to the south band, 36.72 um in place of 23.76 (die 294.504 x 336.960 um,
99,236 um2). route_9a kept the landing strip shared by the southern edge registers and the northern spine
registers; route_9b stacked the northern spine registers in a strip of their own below it. Both passed the
top floorplan check (pin tracks and row pin order).

=========  ============================  =====================  =================================
run        placement estimate overflow   global route overflow  detailed route
=========  ============================  =====================  =================================
route_9a   996 (M6 947)                  420 (M6 413)           226 violations at iteration 46
route_9b   1,138 (M6 1,007)              388                    218 violations at iteration 48
=========  ============================  =====================  =================================

The reading was wrong. In both, the overflow sits where it sat before, on M6 inside the southern
partitions within 30 um of the spine at y 80 to 140 um, and the nets are the northern rows (1,030 of the
markers in route_9a's placement estimate). One of them, ``u_merge/g_chain[0].edge_row[32]``, goes down on
M7 at x 128 um to y 127 um, then steps diagonally east on M6 and M7 through the partition to the spine,
down the spine on M3 and back west on M2 in the band. At y 80, 110 and 140 um the rows' own M7 columns
(x 100 to 136 um) carry only 15 of the 129 rows, while the top's M7 straps cover 9.25 of those 46 um
(20%), so neither the straps nor other nets fill M7 there. What makes the router leave M7 below
y 127 um is not found. Open leads: the router's own capacity figures for those gcells (not read), and the
pin access at the landing, where the southern partition's rows drop on M5 beside the registers that the
northern rows must reach through M6 to M2.

Neither floorplan was committed, since neither fixes the overflow and the records describe the committed
one. Both detailed routes were still running at 218 to 226 violations when the session ended.

The cause: the global router's model of M7 over a block (route_10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's own figures were read this time. After global routing, OpenROAD keeps each gcell's capacity
and use per layer in the database (``dbGCellGrid``), and its use counts what blockages take. The gcells
are 0.57 um square, so M7 (pitch 0.064 um) has 9 tracks in each. With every signal net removed and the
global router run once on the placed top (6 threads, diagnostic scripts outside the flow), M7 over a
partition kept only 3 of 9 tracks in every gcell between the straps, and none under the straps, while the
same columns in the band and the channel kept 8 of 9 (one goes to the layer's 5% adjustment). So the router
saw about 3 free M7 tracks per um over a partition, about 150 beside a 46 um row stretch, where the layout
has some 500: too few for a chain's 129 rows and the other nets that cross there, hence the overflow and
the detours through the spine.

Each part of the layout was taken away in turn to find what takes the tracks, always with no nets routed:

====================================================================  =================================
taken away                                                            M7 over a partition, free of 9
====================================================================  =================================
nothing                                                               3 (0 under straps)
the top's M8 straps and their vias                                    3
the M6 to M7 vias on the partitions' supply pins                      3
every M7 strap                                                        3 (also under the straps)
all special wiring                                                    3
the partitions' M6 supply pins                                        3
the four partition instances                                          8
the abstract's obstructions (M1 to M6), put back as the top's own
routing obstructions over each instance                               8, with M5 and M6 closed
the abstract's M6 obstruction only, put back the same way             8, with M5 and M6 closed
====================================================================  =================================

(Destroying a master's obstruction in the database does nothing, so the obstruction rows were made with
abstracts written without them.) The global router thus takes a block's obstruction on one layer as
taking most of the layer above as well; the detailed router does not, and the partition's abstract blocks
only M1 to M6. The flow now reads the partition's abstract without the obstruction on its highest routing
layer and puts that obstruction back over each instance as a routing obstruction of the top
(``add_partition_obstructions``, after the grid, so that the grid still connects the M6 supply pins). M6
stays closed to the top's signals, as before, and M7 is counted as it is.

route_10 (the committed floorplan, the signed-off partition eco_6's views, 7 threads) then global-routes
with no overflow at placement and again after the clock tree, where the congestion iterations ended at the
6th of 30. The 20 longest nets of its global routes are the scan enable's tree (342.0 um over a span of
274.9 um, 1.24) and the symbol bus's crossing nets, each 1.03 to 1.07 times its span: no detour is left.
On the global routes, setup is +0.1 ps and hold -17.1 ps (the hold repair waits for the ECO stage).

The same change on the taller-band floorplan of route_9a (side margins 4.32 um, south band 36.72 um) also
reached no overflow after the tree; that run was stopped when route_10 had cleared, since the committed
floorplan needs no more area.

route_10 went on to detailed routing: 9,451 violations after the first pass, 1,684 after the first
iteration, 54 after the fourth, and then 22 from the 29th iteration on, when it was stopped at the 32nd. Of
the 22, 13 were at the eastern instances' inner pins (``nf_threshold``, ``nf_start``, ``nf_abort``): the
pins are on M4 and M5, the spine's straps stand beside them, and the new M6 obstruction reached the
instance's edge, so the router found no landing for them. The other 9 were row and symbol nets dropping
from M7 between the two M6 supply straps that run along the south band's top edge (y 23.05 to 23.72 um). The
obstruction now stops 0.48 um short of each partition's inner edge (the partition's own M6 wires keep
1.87 um from it), and the ECO stage reroutes every net that the route stage's violation report names.

route_11 (the 0.48 um strip along the inner edges) routed the same global routes; its detailed routing
went from 9,310 violations to 22 at the 5th iteration and 16 at the 10th, none of them at a partition pin.
All 16 were row and symbol nets (``g_chain[0].edge_row[64]``, ``g_chain[2].edge_row[10, 11, 14, 89, 104,
105]``, two symbol stage nets) at x 111.7, 176.2 to 177.0 and 197.7 to 198.1 um, where the south band's M7
supply straps (21.6 um pitch) end at y 23.148 um on the top M6 pair of the band (VSS y 23.049 to 23.337, VDD
23.433 to 23.721 um). A net that comes down M7 in such a strap's column must step aside on M6 above the
strap's end, and there M6 is supply up to the partition's obstruction at 23.76 um, except for the 0.096 um
between the pair, which no wire fits. The run was stopped at the 10th iteration. The band's M6 pairs now
sit 2.7 um lower (offset 3.213 um in place of 0.513), so that the top pair ends at y 21.02 um, the band's M7
straps end on it, and the 2.7 um below the partitions are free M6 for those steps.

Two more findings before route_12. Moving the band's M6 pairs by 2.7 um (offset 3.213 um) put them over the
partitions' own M6 VSS pins, and the grid then laid those straps across the partitions; the global router
stopped on it (GRT-0228, an edge's use above its limit), so the offset is now 1.82 um, which keeps 4 um
free under the southern partitions and 0.7 um between the pairs and the partitions' pins. Looking for why
showed the larger fault: since the partition's M6 obstruction had left the abstract (route_10), the grid
no longer saw it, and 48 of the core grid's M6 straps ran across the partitions in route_10 and route_11,
over the partitions' own M6 wiring. The obstruction is now placed before the grid. With it, no core M6
strap crosses a partition, and the partitions' grid still lays its V6 arrays on their M6 supply pins:
6,996 V6 arrays in the whole grid, against 13,388 with the stray straps (counted on the two grids built
from the same floorplan).

route_12: routed with no violation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route_12 is the committed flow from the floorplan on (``make TOP_PARTITION_VIEWS=final route-desna_ce``, 7
threads, 24 minutes): the partitions' M6 obstruction before the grid, the 0.48 um pin strip, the band's M6
pairs at the new offset, and the signed-off partition eco_6's views. Global routing after the tree ended
with no overflow at the 12th congestion iteration. Detailed routing went 9,785, 1,842, 1,232, 36, 5, 5 and
0 violations and finished after its 6th iteration (13 minutes): 360,265 um of wire and 315,266 vias. The
global routes read setup -4.6 ps and hold -69.1 ps, both left to the ECO stage; the hold miss is a scan
path from a channel edge register into the packet control, whose leaf buffer in the 300 um long channel
drives 30 sinks with a 122.8 ps delay at FF where its neighbour takes 62.3 ps.

The 20 longest nets of its global routes, routed length against the span of their pins
(``groute_long_nets.rpt``): no net runs more than 1.4 times its span, and the two longest are multi-pin
scan-enable trees, whose span understates the tree.

=======================================  ==========  =========  =====
net                                      route (um)  span (um)  ratio
=======================================  ==========  =========  =====
``scan_enable_539``                           362.5      259.2   1.40
``scan_enable_537``                           355.1      284.6   1.25
``u_symbol_pipe/_296_``                       339.1      318.8   1.06
``u_symbol_pipe/_300_``                       339.1      319.4   1.06
``u_symbol_pipe/south_stage_data[180]``       338.6      321.3   1.05
``u_symbol_pipe/_301_``                       338.0      318.0   1.06
``u_symbol_pipe/_426_``                       338.0      318.9   1.06
``u_symbol_pipe/south_stage_data[60]``        338.0      318.9   1.06
``u_symbol_pipe/south_stage_data[173]``       337.4      320.2   1.05
``u_symbol_pipe/south_stage_data[182]``       336.3      321.4   1.05
``u_symbol_pipe/south_stage_data[50]``        336.3      316.7   1.06
``u_symbol_pipe/_308_``                       335.2      317.5   1.06
``u_symbol_pipe/south_stage_data[162]``       335.2      321.3   1.04
``u_symbol_pipe/south_stage_data[65]``        335.2      317.4   1.06
``u_symbol_pipe/_318_``                       334.6      319.7   1.05
``u_symbol_pipe/south_stage_data[175]``       334.6      316.8   1.06
``u_symbol_pipe/south_stage_data[56]``        334.6      315.4   1.06
``u_symbol_pipe/south_stage_data[68]``        334.6      318.7   1.05
``u_symbol_pipe/_408_``                       334.0      319.2   1.05
``u_symbol_pipe/south_stage_data[225]``       334.0      325.4   1.03
=======================================  ==========  =========  =====

The top's first ECO stage (eco_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make TOP_PARTITION_VIEWS=final eco-desna_ce`` ran for the first time on route_12 (7 threads, 14
minutes) and did not crash. Extracted, route_12 reads setup -149.4 ps (TNS -1,783 ps, 27 endpoints, all
on the symbol bus's crossing into ``u_symbol_pipe/out_data``) and hold -43.1 ps, where its global routes
had read -4.6 and -69.1 ps. Repair sized 26 cells to a faster threshold voltage and 4 for slew, added 15
buffers for slew and capacitance and 225 hold buffers, and rerouted 2,958 nets with no violation left. On
the new wires, extracted again: setup -30.1 ps (``south_stage_data[59]`` to ``out_data[59]``, then -22.6
and -7.3 ps on two more bits), hold -43.2 ps. The hold repair left 343 endpoints (RSZ-0064: not all
within margin); the worst is still the scan path from ``g_chain[2].edge_row[13]`` into
``u_combiner/level_q[2][18]``, behind the channel's slow leaf buffer (above). The route stage's violation
report was empty, so no net was rerouted for it.

Top sign-off of route_12/eco_1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/desna_ce.toml -j 7 --record`` on the final database of eco_1 (about 36 minutes):
SIGNOFF FAIL, 21 checks passed, DRC (205 of the die's 1,023 windows; 212,477 markers in the 16 rules that
stock blocks break too, which the check does not judge) and LVS (metal and vias traced to the cells' pins)
among them. Three checks failed on the project's side, not on the layout: ``constrained`` and ``levels``
because their pending rows no longer matched a failure (the rows were removed), and ``macros`` because the
final database carried the partition's abstract without its M6 obstruction. The finish stage now puts that
obstruction back on the partition's master and drops the top's copies before the database is written; on
the database so rewritten, ``signoff run --only macros,constrained,levels`` passes all three.

==============  =============================================================================================
open            figure on eco_1
==============  =============================================================================================
slack           setup -30.1 ps at SS (3 bits of the symbol bus into ``out_data``); hold -20.3 ps at SS and
                -43.2 ps at FF (scan path into ``u_combiner/level_q[2][18]``, 43 endpoints at FF)
electrical      slew over 0.32 ns at 1,022 pins at SS (worst 1.83 ns) and capacitance at 141 drivers (worst
                87.7 fF), on the symbol bus's unrepeated crossing nets
clocks          port skew 86.6 ps at SS, 62.6 ps at TT, 48.4 ps at FF; clock slew 343.9 ps at 4 reset flops
ir              VSS 2.90% at the south band's top rows; VDD 1.77%
mutants         25 of 30 (26 needed), as before
==============  =============================================================================================

The block draws 342.6 mW in the sign-off's power analysis, 332.4 mW of it in the four partitions (their own
sign-off's 83.1 mW each, an estimate, since the memories have typical models only). ``aclk`` arrives 13.4 ps
after ``clk``'s mean at SS and 2.1 ps at FF. Flat timing (``make flat-timing``) on both levels' final
netlists and parasitics: func setup -108.1 ps at SS (``u_chain3/scan_out[2]`` into the top's chain),
hold -20.3 ps at SS and -43.2 ps at FF; 54 of the 96 port rows of runs/budget_table.rst meet their budget.
Scan shift through the routed top (``make scan-sim-desna_ce``, Verilator): 8 chains of 4,270 to 4,275
flops pass, 34,174 scan flops in all.

``make signoff`` from a clean clone (not a release run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8`` ran as one command in a clean clone with an empty build folder, started at
commit 742d92c and moved to 3f97a5f (the grid and obstruction commits) before its top stages began, so its
top flow is that of route_12 without the finish stage's obstruction fix. It rebuilt every level to GDS and
ran both sign-offs in about three hours, beside the runs above.

- The partition came out identical to eco_5 (48,145 cells, setup +6.0 ps, hold +5.2 ps, port skew 17.6 ps,
  clock slew 40.7 ps) and signed off: SIGNOFF PASS, 29 checks. The build in the working folder (eco_6) had
  not; so eco_5 is what the committed scripts make from nothing, and why eco_6 differs is not known.
- The top, on eco_5's views, routed with no violation, but its ECO stage stopped on DRT-1231 (a scan
  flop's SE pin without an access point in a FIFO entry of chain 2), freed 174 more nets around it and
  ended with 1,845 routing violations in the session; the final database kept 37. Its sign-off ended
  SIGNOFF FAIL: routing and LVS on 6 shorts (rows and symbol nets on M6 and M7), macros (the obstruction
  fix came later), setup -40.7 ps, hold -41.7 ps, port skew 76.2 ps, clock slew 338.2 ps, VSS drop 2.92%,
  DRC 0 markers judged.

The figures of the README are those of route_12/eco_1 in the working build folder, not of this run, and
the two differ. A release needs the ECO stage made safe against DRT-1231 first.

Crossing repeaters, clock roots by piece, and the grid's edge rails (route_13, eco_2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of eco_1 left four misses with one cause each, and route_13 (``make TOP_PARTITION_VIEWS=final
final-desna_ce`` from the grid on, 7 threads, 59 minutes to GDS) took all four fixes together.

- Slew and capacitance. The crossing nets were kept free of buffers, so each of the symbol bus's 320 um nets
  and each northern row's 140 um net hung on a stage flop or an inverter. The placement stage now puts a
  BUFx6f beside the driver of every net that crosses a partition (500 nets), and a second one in the channel
  where the net crosses it (240, the symbol bus), on the net's own vertical line. The two long scan links
  between partitions (``u_chain3`` to ``u_chain2`` and ``u_chain0`` to ``u_chain1``, 160 um along the spine,
  16 nets) get a repeater where the spine crosses the channel.
- Clock. The channel's one tree had spread 591 flops over 300 um. Each band is now cut at the spine and at the
  partitions' centre lines, and each piece gets its own roots, fed along the band by a chain of BUFx12f and
  padded there (13 roots). After balancing, the branch means lie within 476.5 and 450.2 ps at SS and 298.4
  and 280.3 ps at FF (``cts_tree.rpt``).
- IR drop. The south band's top VSS rail had no via to the M5 straps from x 160 to 240 um, because pdngen
  trimmed each strap back to its last via and the strap ended on that rail, at the partitions' halo. The grid
  now sees the halo half a row smaller, so each strap lands its via on the edge rails; the placement halo is
  restored after the grid.
- Hold on the scan paths. The nets that the placement keeps free of buffers included the short QN nets on
  which the next scan input hangs, so hold repair could not touch ``level_q[2][18]/SI``. The ECO stage now
  releases every such net shorter than 30 um (998 nets), and pads its new cells by a site on each side.

=====================  ===========  ===========  ===========  ==========================================
stage                  setup ps     hold ps      overflow     note
=====================  ===========  ===========  ===========  ==========================================
place                  -4.9         -8.6         0            24,454 cells, 500 crossing repeaters
cts                    +0.3         -11.5        -            13 regional roots, 105 pads
groute                 +0.2         -9.5         0            estimates
route                  -            -            -            0 violations
eco_2, before repair   -5.9         -13.2        -            extracted
eco_2                  +3.7         +8.0         -            282 cells added, 3,200 nets rerouted, 0
                                                              violations
=====================  ===========  ===========  ===========  ==========================================

The top's sign-off on eco_2 (``signoff run signoff/desna_ce.toml -j 7 --record``, 37 minutes) ended SIGNOFF
FAIL with 23 checks passed. Setup +3.7 ps at SS and hold +8.0 ps at FF (+21.2 and +16.2 ps at SS and TT) now
pass, and so does the drop (VDD 1.39%, VSS 1.47%), where the pending rows still held eco_1's misses. DRC,
LVS, macros, levels and goals pass. Left open:

==============  =============================================================================================
check           figure on eco_2
==============  =============================================================================================
routing         37 markers on M6 (shorts, spacing, end of line) between top nets and the partitions' abstract
                obstruction in the 0.48 um strip along their inner edges, where the top reaches the inner pins
                (``cfg_noise_first[6]`` at x 147.814 um, ``scan_link_repeater_12_net`` at x 159.662 um). The
                partition's own M6 keeps 2.16 um from that edge, so the abstract now stops its M6 obstruction
                0.48 um short of it (``views.tcl``, which fails if any M6 shape of the block comes closer).
electrical      slew over 0.32 ns at 37 pins at SS (worst 0.460 ns at ``crossing_repeater_473_channel/A``),
                all on symbol bus nets within 5 um of the spine, which the router had run 164 um up the spine on
                M3 (5.6 kOhm where the same length on M7 is 2.1 kOhm). The global router now gets 10% of the
                spine's M3 and M5 beside the partitions.
clocks          port skew 81.8 ps at SS, 77.5 ps at TT, 74.6 ps at FF and clock slew 186.3 ps at TT, all at one
                register, ``u_merge/packet_done``, which stands in the spine at y 32.4 um and was given to the
                channel's tree, 133 um from its leaves. A register beside a partition now joins the nearest band.
mutants         25 of 30, 22 of them by the main bench alone (see the verification document)
==============  =============================================================================================

The block draws 344.0 mW in the sign-off's power analysis (an estimate, on the partition's 83.1 mW). Flat timing
(``make flat-timing``, eco_2 with eco_6): func setup -51.0 ps at SS, all on the half-cycle scan links from a
partition's lockup latch into the next partition (``u_chain3/scan_lockup_2`` to ``u_chain2``'s
``row_count[2]/SI``), hold -1.5 ps at FF on ``u_chain0/row_data[0]`` into ``g_chain[0].edge_row[0]``, shift
mode met at both corners; 70 of the 96 port rows meet their budget (was 54). On the scan link the launch
latch sees the falling edge 95 ps after the capture flop sees the rising one (547.7 against 452.0 ps of
network delay), because every BUFx12f of the top's trunk and of the partition's tree is slower falling than
rising at SS, and the partition's four hold buffers behind its ``scan_in`` pin take 130 ps. The partition's
view takes its ``scan_in`` setup as a scalar and expects those buffers 65 ps faster than the flat timing finds
them. The row-output holds were repaired to 10 ps on the views and read 11 ps less flat, so the ECO stage now
repairs hold to 20 ps.

Two tries at the last 37 slews (route_14, route_15, eco_3, eco_4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 37 slews of eco_2 are all on symbol bus bits within 5 um of the spine. Their lower pieces run 164 um up
the spine on M3 (``crossing_repeater_473_net``: 164.0 um of M3, 5.6 kOhm), where a piece over a partition
stays on M7 (``crossing_repeater_100_net``: 145.7 um of M7, 2.1 kOhm). Two fixes were tried, each in a build
folder of its own from the floorplan on, with the clock and view fixes of eco_2's record in both.

- route_14 gave the global router only 10% of the spine's M3 and M5 beside the partitions. Its wire grew by
  37,000 um to 454,525 um, M6 and M7 took the difference (14.9% and 14.2% of their capacity, from 10.7% and
  8.6%), 12 overflows were left, setup on global routes fell to -62.3 ps (``g_chain[0].fifo_write`` into its
  FIFO's clock gates), and detailed routing stood at 55 violations after 10 iterations. It was stopped.
- route_15 kept the spine as it was and moved the symbol bus's two halves out to 4.32 um beside the northern
  rows' columns, so that no bit runs near the spine, with the matrix bits beyond them. It routed with no
  overflow and no violation, but the matrix register moved out with its pins and pulled the FIFOs' output
  inverters to the die's side edges, 118 um from their registers: 605 slews over the limit on the routed
  layout, extracted, and setup -26.5 ps. Its ECO stage (eco_3, hold to 20 ps) added 3,664 cells, had 16,170
  nets to reroute and stopped on DRT-1231 at a FIFO flop's D pin; the rerouting around it was still at 21,059
  violations when it was stopped. eco_4, the same layout with hold to 10 ps, added 461 cells, resized 81 for
  slew and met DRT-1231 twice (a FIFO flop's D pin, then a symbol stage flop's SE pin); it was stopped in
  its third routing session.

Neither change is in the flow. The next run (route_16) is eco_2's flow with the clock and view fixes only,
and the 37 slews stay open with their cause.

The flow as committed (route_16, eco_5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route_16 is eco_2's flow with the clock's nearest-band rule and the abstract's trimmed M6 obstruction
(``make TOP_PARTITION_VIEWS=final`` to GDS, 7 threads, 44 minutes to the ECO's end). Its placement is route_13's
(24,454 cells, setup -4.9 ps); the tree gives 13 roots whose branch means lie within 450.3 and 476.7 ps at SS
and 279.2 and 303.7 ps at FF (AXI 462.3 and 303.7 ps). Global routing has no overflow (416,823 um) and
detailed routing ends with no violation after 8 iterations. The ECO stage (eco_5) reads setup -17.7 ps and
hold -12.4 ps extracted, adds 341 cells, reroutes 2,865 nets with no violation and ends at setup -3.2 ps
(``u_combiner/mean[28]`` to ``product_carry[43]``, inside the packet control) and hold +8.7 ps, with 36 slews
over the limit, all on the symbol bus bits beside the spine.

The top's sign-off on eco_5 (``signoff run signoff/desna_ce.toml -j 8 --record``, about 30 minutes) ended
SIGNOFF FAIL with 24 checks passed. ``routing`` and ``clocks`` failed only on pending rows that no longer
matched a miss (both rows are removed): the routing check is clean against the trimmed M6 obstruction, port
skew is 38.2 ps at SS, 21.8 ps at TT and 15.9 ps at FF, and clock slew 38.5 ps at TT. ``slack`` failed on
setup -3.2 ps at one endpoint, which now has a pending row. Hold +9.2 ps, drop VDD 1.38% and VSS 1.47%, DRC,
LVS, macros and levels pass; electrical (36 slews) and mutants (25 of 30) stay open. Flat timing: func setup
-47.3 ps at SS on the scan links, func hold +3.2 ps at FF, shift met; 69 of 96 budget rows met.
``make handoff`` passes on eco_5 with eco_6. ``make handoff-compare`` then ran to its end on these views (exit 0); its figures have not yet been
read into the views record, which still gives the first pass's comparison.

The ECO's second round, tried on eco_5 (eco_6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco_5's two leftovers have one cause. The ECO round estimates every net it changes from placement, with the
layers' mean resistance, so it saw neither the packet control's -3.2 ps nor the symbol bus pieces that the
router ran up the spine on M3. The stage now runs a second round on the first one's extraction, as the
partition's does. It changes threshold voltages and sizes with a 10 ps setup margin while the wires stay in
place, puts a BUFx6f halfway along each two-pin net longer than 100 um whose load sees more than 85% of the
kit's 320 ps, and gives a stronger drive to a cell whose own output is over the limit. It was tried on eco_5's
database in a folder of its own (7 threads, about 12 minutes), as eco_6:

==============================  ========  ========
figure (extracted, SS and FF)   eco_5     eco_6
==============================  ========  ========
setup WNS                       -3.2 ps   +0.9 ps
hold WNS                        +8.7 ps   +5.5 ps
pins over the slew limit        36        0
cells added                               81 (72 repeaters, 9 hold buffers)
cells resized                             8 (6 threshold voltage, 2 INVx2 to INVx3)
nets rerouted, violations                 377, 0
==============================  ========  ========

Two earlier tries of the round failed. Splitting only the 34 violating nets left five other pieces, which had
been just under the limit, at 323 to 335 ps after the reroute. Taking every pin within 15% of the limit found
284 pins, most on short scan and FIFO nets, and that try was stopped with 2,258 nets to reroute. So only long
two-pin nets are split on the margin.

The same trial showed 64 of the partitions' input pins at slews up to 748 ps (``u_chain1/cfg_noise_last[4]``
and ``u_chain3/cfg_noise_last[4]``), which neither the top's sign-off nor the ECO stage reported, because
``write_timing_model`` gives the view's pins no limit. The partition's views, the placed views and the hand-off
models now carry the kit's 320 ps as ``default_max_transition``, so that placement repair and sign-off at the
top see those pins. route_17 is the top flow run from its floorplan on those views.

The top on views with slew limits (route_17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route_17 is the top flow from its floorplan on the partition's views with the 320 ps limit (eco_6's layout,
7 threads, in a folder of its own). Placement repair now sees the partitions' inputs and buffers the long
configuration nets that fan out to all four (87 slew violations found in the second repair pass, 68 before).
Placement ends at setup +0.5 ps on estimates with 24,501 cells; global routing has no overflow (430,028 um),
and detailed routing ends with no violation after 8 iterations. The ECO's first round (eco_7) reads setup
-22.5 ps and hold -8.3 ps extracted, adds 326 cells, reroutes 3,825 nets with no violation and ends at setup
+0.1 ps and hold +8.6 ps, with 40 symbol bus pins over the slew limit and none on a partition's input.

The second round (eco_8) changed 9 cells' threshold voltage, split 68 nets and added 9 hold buffers, but its
reroute met DRT-1231 at ``u_merge/g_chain[1].edge_row[92]/SE`` in the FIFO region. The stage's handler moved
the flop two sites, freed 274 nets around it and routed again, and the router then stayed at 1,570 violations
(1,049 shorts) for 60 iterations, many of them far from that flop. Between the two rounds' databases 169 cells
that kept their master had moved, because the legalizer pushed existing cells aside for the new padded ones,
and every moved cell's nets were rerouted. The second round now keeps every unchanged cell fixed while it
legalizes the new and resized ones, so that only their nets are rerouted.

Keeping the unchanged cells fixed cut the reroute from 464 to 154 nets, but the router stopped at the same
SE pin, which no new cell stands next to and whose net gained no pin, and after the handler's second start it
stayed at 1,110 violations, again mostly shorts, now against the split symbol bus nets. The pin therefore had
no access point in the first round's layout already, which only that round's own reroute had not needed.
A router started a second time in one session after DRT-1231 has now failed in every run that needed it
(the earlier clean clone's ECO with 37 violations left, and both tries here), so the second round now gives
up on DRT-1231 and the first round's database stands as the stage's result. The first round keeps its handler.

The release run
~~~~~~~~~~~~~~~

A clean clone of 5ec8187, with an empty build folder and an empty HOME, ran ``make signoff``. It rebuilt the
partition to the working folder's eco_6, identical down to its final DEF, which signed off again (SIGNOFF PASS,
29 checks), and the top through route_17 and its first ECO round with the same figures as the working folder's
run of that commit (326 cells added, 3,825 nets rerouted, setup +0.1 ps and hold +8.6 ps extracted). When the
second round had met DRT-1231 in the working folder, the clone's make was stopped in its own second round,
which had met it at the same pin, the clone was brought to 7f3829a (the second round's fallback, in
``top_eco.tcl`` alone) and ``make signoff`` ran again in it. Stages whose inputs had not changed were kept, the
partition was signed off again (PASS, 29 checks), the top was rebuilt from its first ECO round on (the same
figures again), the second round gave way at the same pin, and sign-off and the own checks ran on the result.
The release run is therefore a clean build up to the top's ECO stage and an incremental rebuild from there.
``make handoff`` and ``make handoff-compare`` then ran in the same clone.

The top's sign-off ended SIGNOFF FAIL with 26 checks passed, mutants, slack and electrical open on their
pending rows, and ``record`` failed, because runs/signoff.csv still held eco_5's wire length (363,440 um
against 377,170 um). A second sign-off run on the same databases with ``--record`` wrote the record again
and ended SIGNOFF OPEN: 26 checks passed, mutants, slack and electrical open on their pending rows.

``make signoff`` itself ended with exit status 2, as it must while a check fails: the project's flat timing
fails on the scan links and budget rows listed above. The rest of the own checks (SLVT share 0.3%, matrix
latency 3 and 4 cycles, channels 10.80 and 11.868 um) pass. The second invocation took 1 hour 41 minutes.

==============================  ================================  =========================================
figure                          partition (eco_6)                 top (route_17, eco_7)
==============================  ================================  =========================================
setup WNS at SS                 +4.6 ps                           -2.6 ps (2 endpoints, ``mat_ready`` into
                                                                  ``g_chain[2].u_fifo/count[1]``)
hold WNS at FF                  +6.0 ps                           +7.8 ps
port skew                       17.6 ps                           32.0 ps SS, 18.4 ps TT, 17.1 ps FF
clock slew at TT                40.4 ps                           31.0 ps
slew over 0.32 ns               none                              40 pins at SS (worst 0.467 ns)
static drop                     0.534%                            VDD 1.37%, VSS 1.47%
power (typical, estimate)       83.1 mW                           344.0 mW
DRC, LVS, routing               pass                              pass (DRC on 205 of 1,023 windows)
mutants                         pass                              25 of 30
==============================  ================================  =========================================

The project's own checks in the same run: scan shift through all 8 chains of the partition (6,907 flops) and
of the routed top (4,270 to 4,275 flops a chain, 34,174 scan flops), and the four-state run, pass. Flat timing
of both levels (``make flat-timing``) misses func setup by 55.0 ps at SS on the half-cycle scan links between
partitions, meets func hold by 5.0 ps at FF and the shift mode at both corners, and 71 of the 96 port rows
meet their budget (runs/budget_table.rst). ``make handoff`` passes on these databases, and the views record
gives the model's comparison with flat timing.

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

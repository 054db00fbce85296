desna_ce timing through the partition views and flat
======================================================

The top ``desna_ce`` is timed in two ways. Sign-off reads the top's netlist and parasitics with a Liberty
view of ``ce_chain`` for each of ``u_chain0`` to ``u_chain3``. Flat timing (``scripts/flat_timing.tcl``,
``make flat-timing``) reads both levels' netlists and parasitics together. On route_4 the first gave
-1,127.0 ps of setup slack at SS and the second -191.2 ps. Both figures were reproduced from the copies of
route_4 and the eco_1 partition in /var/cache/desna-ce/prev, with ``sta`` on one thread, and all results
below are in /var/cache/desna-ce/views_dev.

The flat figure was wrong, because the flat script dropped the wiring of every net between the top and a
partition. With that fixed, flat timing gives -1,258.8 ps at SS on the same row-net path that sign-off
reports. The views were optimistic by a further 132 ps on it, because the view's arcs are written for an
ideal clock edge while the top brings a 1.37 ns edge to ``u_chain2/clk``.

Flat timing
-----------

A flat session reads the top's SPEF, then the partition's SPEF once for each instance with ``read_spef
-path``, then the SDC, and then the top's SPEF a second time. The second read is there because the SDC's
``set_load`` drops the parasitics of the top's output port nets. But it also replaces every net that
crosses into a partition with the top's share alone. The driver of such a net is inside the partition, so
the timer finds no network for it and takes the net as an ideal wire. After the second read, the row net
of the worst path had lost its 116.7 fF of wire, and the partitions' clock nets lost theirs too::

    Net row_data[325]                       (after the first reads)     (after the second top read)
     Wire capacitance:                      116.7                       0.0
    Found 0 partially unannotated drivers   Found 1008 partially unannotated drivers

The 1,008 drivers are the partitions' outputs, the top's drivers of partition inputs and the four clock
buffers ``clock_u_chainN``. Without their clock wire, the flops inside ``u_chain2`` were clocked at 622.7 ps
instead of 1,181.4 ps, and the row path to ``u_merge/g_chain[2].edge_row[69]`` read +601.3 ps instead of
-1,258.8 ps. The script's worst path then became a top-only gating check (-191.2 ps), which the fix leaves
unchanged.

Ideal clocks, missing derates and a wrong ``-path`` prefix were ruled out: the script propagates the clocks,
the top's SDC derates every cell and net by 5% and the script adds the memories' 10%, and with the first
reads alone all loaded drivers were annotated (the 2,580 unannotated drivers drive nothing: clock tree
dummy loads, ties, unread memory outputs and unread top inputs).

Partition views
---------------

The views are written correctly in the two respects the closing notes warn about: each corner is written in
its own session and ``constraints/ce_chain_views.sdc`` has no ``set_driving_cell``. The slow view
regenerated from the prev database with the committed script is identical to the one sign-off read.

The fault is that ``write_timing_model`` gives the clock-to-output arcs and the clock tree path no input
slew axis. They are written at whatever edge the SDC sets on ``clk``, which was an ideal one. The top's net
from ``clock_u_chain2`` to ``u_chain2/clk`` has 14.3 kOhm and 78 fF, and delivers a 1,366 ps edge at SS.
Inside the partition that edge slows the input clock buffer, which the flat analysis sees and the view
does not:

=====================================  ==========  ==========
u_chain2 at SS                          view        flat
=====================================  ==========  ==========
arrival at ``u_chain2/clk``             808.8       808.8
arrival at row_data[69]                 1,247.1     1,355.7
wire to edge_row[69] D                  972.3       990.7
setup time at the flop                  284.9       289.7
slack                                   -1,127.0    -1,258.8
=====================================  ==========  ==========

A slow view written with a 1,366 ps edge on ``clk`` raised the maximum clock tree path from 330.5 to
436.5 ps and the same arc by 106 ps, and the top then read -1,238.3 ps on this path. The remaining 20 ps
is the view's table driver against the real BUFx2 on the 117 fF row net (wire delay and the flop's setup
time). A 60 ps edge raised the clock tree path by 14.4 ps, which gives the slope used below.

The other three partitions see 69.4 ps (``u_chain0``), 98.7 ps (``u_chain1``) and 90.0 ps (``u_chain3``)
at SS. Sign-off's slew check did not report any of them, because the view's ``clk`` pin carries no
``max_transition``.

Worst ten paths
---------------

Setup at SS, group clk, on route_4. Every path starts at a row flop of ``u_chain2``
(``u_chain2/u_row_output/row_data[N]$_DFF_P_`` flat, the view ``u_chain2`` through the views) and ends at
``u_merge/g_chain[2].edge_row[N]$_DFF_P_/D``. The views column is sign-off's reading (prev views,
signoff parasitics SS.spef), the corrected views column uses the views written by the changed script.
Read with route_4's ``final.spef``, which the flat runs use, the views gave the same slack on these ten.

====  =============  =============  ==============  ==========  =========================================
N     views (ps)     views, new     flat, fixed     flat - new  where they differ
====  =============  =============  ==============  ==========  =========================================
69    -1,127.0       -1,135.9       -1,258.8        -122.9      1.37 ns clock edge at u_chain2/clk
62    -1,084.0       -1,092.9       -1,213.3        -120.4      the same
44    -1,077.9       -1,086.8       -1,203.9        -117.1      the same
70    -1,062.5       -1,071.4       -1,198.5        -127.1      the same
57    -1,052.3       -1,061.2       -1,183.7        -122.5      the same
58    -1,037.2       -1,046.0       -1,168.7        -122.7      the same
75    -980.0         -988.8         -1,121.8        -133.0      the same
43    -991.8         -1,000.6       -1,119.6        -119.0      the same
51    -986.5         -995.3         -1,110.3        -115.0      the same
49    -981.7         -990.6         -1,109.3        -118.7      the same
====  =============  =============  ==============  ==========  =========================================

The committed flat script's worst ten contain no row path, since those nets had no wires:

==================================================  =========================================================  ==========
startpoint                                          endpoint                                                   slack (ps)
==================================================  =========================================================  ==========
``u_merge/g_chain[2].fifo_write$_SDFF_PN0_``        ``u_merge/g_chain[2].u_fifo/g_entry[0].u_clock_gate/u_icg_4``  -191.2
``u_symbol_pipe/south_stage_data[88]$_DFF_P_``      ``u_symbol_pipe/out_data[88]$_DFF_P_``                     -186.6
``u_merge/g_chain[2].fifo_write$_SDFF_PN0_``        ``u_merge/g_chain[2].u_fifo/g_entry[0].u_clock_gate/u_icg_3``  -185.9
``u_symbol_pipe/south_stage_data[230]$_DFF_P_``     ``u_symbol_pipe/out_data[230]$_DFF_P_``                    -171.9
``u_symbol_pipe/south_stage_data[75]$_DFF_P_``      ``u_symbol_pipe/out_data[75]$_DFF_P_``                     -156.2
``u_merge/g_chain[2].fifo_write$_SDFF_PN0_``        ``u_merge/g_chain[2].u_fifo/g_entry[2].u_clock_gate/u_icg_4``  -149.8
``u_symbol_pipe/south_stage_data[83]$_DFF_P_``      ``u_symbol_pipe/out_data[83]$_DFF_P_``                     -146.4
``u_merge/g_chain[2].fifo_write$_SDFF_PN0_``        ``u_merge/g_chain[2].u_fifo/g_entry[2].u_clock_gate/u_icg_3``  -145.4
``u_symbol_pipe/south_stage_data[78]$_DFF_P_``      ``u_symbol_pipe/out_data[78]$_DFF_P_``                     -141.0
``u_symbol_pipe/south_stage_data[32]$_DFF_P_``      ``u_symbol_pipe/out_data[32]$_DFF_P_``                     -137.4
==================================================  =========================================================  ==========

Changes
-------

``scripts/flat_timing.tcl`` now reads again, after the SDC, only the top's nets that reach a top port and
no partition pin (1,305 nets), from a copy of the top's SPEF that the script writes into its work folder.
Each session also lists the loaded drivers without parasitics and the partially annotated drivers
(``NAME.annotation``), and the driver fails a session that has any. On the prev data every session passed
this check. With a partition SPEF that lacked every 50th net (1,023 of 51,157) it failed every session
(``bad_input``)::

    FAIL ce_chain alone func slow parasitics: 1023 loaded drivers without parasitics, 0 partially annotated, ...
    FAIL flat func slow parasitics: 4060 loaded drivers without parasitics, 28 partially annotated, ...

``constraints/ce_chain_views.sdc`` sets a 30 ps transition on ``clk``, so the views are written for a real
edge without a driving cell's delay. ``flow/scripts/views.tcl`` then adds ``max_transition : 60`` to the
view's ``clk`` pin. Between 0 and 60 ps an arc moves by about 14 ps at SS, so any edge that the cap
allows is within about 7 ps of the written arcs, and a slower clock net at a partition shows in the top's
slew report. The top at route_4 then breaks the cap at all four partitions (``u_chain2/clk`` by 1,306 ps).

Results
-------

=======================  ====================  ====================  ===============================
analysis (SS unless      before                after                 folder under views_dev
stated)
=======================  ====================  ====================  ===============================
flat setup WNS           -191.2                -1,258.8              base, after
flat setup TNS           -7,952.5              -87,652.4             base, after
flat setup WNS at FF     -36.7                 -887.0                base, after
flat hold WNS at FF      -399.6                -412.0                base, after
budget rows missed       58                    42                    base, after (budget_table.rst)
views setup WNS          -1,127.0              -1,135.9              probe (views_prev_SS, views_new_SS)
views setup TNS          -71,445.7             -72,401.7             probe
=======================  ====================  ====================  ===============================

The views now stand 123 ps above flat on the worst path, and the cap reports the reason. Once the top's
clock nets into the partitions meet 60 ps, the two analyses should agree within the 20 ps of driver model
and about 7 ps of clock edge found above.

Open
----

- The committed ``runs/budget_table.rst`` and ``.csv`` were written by the old script and still show the
  row ports with about +630 ps of flat slack. They were written again with ``make flat-timing`` on every later build (*desna_ce routing runs*). The corrected table for the prev data is in ``after/budget_table.rst``.
- The cap is 60 ps at every corner, while sign-off's ASAP7 clock-pin limit applies at typical. The top was
  checked against it at SS only.
- The data inputs have the same kind of fault: their setup and hold arcs are written at an ideal edge,
  with no slew axis and no cap. They were not changed.
- In the flat session the top's SDC takes the mean clock arrival over the partitions' registers too. The
  chosen reference pin was ``u_chain1/u_golay/u_stages_1_2/u_delay/g_history.history[263]$_DFF_P_/CLK``
  (746.8 ps, mean 698.0 ps), while sign-off reads the views and picks ``u_combiner/mean[13]$_DFF_P_/CLK``.
  Paths to and from the top's ports can therefore differ between the two analyses. This was not measured.
- Hold was not compared path by path, and the views were not read at FF after the change.

Desna-CE integration notes
==========================

Desna-CE (``desna_ce``) is the channel estimator of the 4x4 MIMO modem, a hard block of 297.000 x 326.160 um
in ASAP7 that holds four copies of the partition ``ce_chain`` around a spine of its own. It is handed to the
modem's integrator as a fixed block, to be placed with its pins and budgets as they are. Its ports and
registers are described in *Desna-CE interface*.

These notes describe the views of the repaired sources. Both levels were built from synthesis in an empty
build folder by ``make signoff`` in run make_signoff_f7393c6, the partition with its port budgets (*ce_chain
clock tree and routing runs*, "A rebuild on a new machine: make_signoff_f7393c6") and the top on it (*desna_ce
routing runs*, "make signoff on a new machine: make_signoff_f7393c6"). The partition was signed off inside
that run and the top in run signoff_f7393c6 (``signoff run signoff/desna_ce.toml --record``). Figures here come
from those databases, and the views and pin files are those that ``make handoff`` wrote from them in the same
run (run handoff_f7393c6).

The repaired sources correct four defects at the ports of releases 1.1 and 1.2, which change what the block
does in four cases: a new field that starts during the previous packet's cover pass, the bins after a core
reset whose first packet is aborted, fields that belong to two packets or that begin again within a packet's
first 8 cycles, and AXI requests during a core reset.
Such requests are now taken only after the register logic leaves reset (*Desna-CE interface*, "AXI4-Lite
port"), and the core reset takes four ``clk`` cycles from ``rst_n`` to every ``clk`` flop instead of three
(*Desna-CE specification*, "Clocks, resets and modes"). The registers are those of release 1.2. The block was
laid out again, so the die is 0.72 um narrower, every pin keeps its edge and its place in the order but not
its position, and the scan chains have new lengths and polarities. The changes are listed under Changes since
release 1.2.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from both levels' final databases. The pin order at
the end of these notes and the pin files are rewritten with it (``make pin-order`` does that step alone). In
run handoff_f7393c6 its own check of the views passed (``hand-off views: PASS``).

===========================  =====================================  ===========================================
view                         desna_ce                               ce_chain
===========================  =====================================  ===========================================
abstract                     ``desna_ce.lef``                       ``ce_chain.lef``
layout                       ``desna_ce.gds``, the four partitions  ``ce_chain.gds``, memories as empty cells
                             included
timing model, SS and FF      ``desna_ce_slow.lib``,                 ``ce_chain_slow.lib``, ``ce_chain_fast.lib``
                             ``desna_ce_fast.lib``, and for hold
                             ``desna_ce_slow_early.lib``,
                             ``desna_ce_fast_early.lib``
netlist                      ``desna_ce.v`` (partitions as cells)   ``ce_chain.v``
parasitics                   ``desna_ce.spef`` (the top's own       ``ce_chain.spef``, read once for each
                             nets)                                  instance
constraints                  ``desna_ce_func.sdc``,                 ``ce_chain_func.sdc``, ``ce_chain_shift.sdc``,
                             ``desna_ce_shift.sdc``                 each with the per-pin budgets
pins                         ``desna_ce_pins.csv``,
                             ``desna_ce_pins.tcl``
===========================  =====================================  ===========================================

The constraints are written out by the timing tool after reading the project's constraints on the final
database, so every port delay names the register that it counts from (see Port budgets) and no procedure is
left to evaluate. The memories inside ``ce_chain`` are the kit's fake macros, which have no layout. The
partition's models are written from its database and list ``VDD`` and ``VSS`` as input pins without arcs,
which the block's own model does not.

Clocks
------

The block has two clock pins, both on M5 at the middle of the north edge.

=========  ============  ============  ===================================================================
clock      period        frequency     what the block expects
=========  ============  ============  ===================================================================
``clk``    852.27 ps     1,173.33 MHz  the modem's core clock
``aclk``   1,704.54 ps   586.67 MHz    ``clk`` divided by two, its rising edges aligned with those of ``clk``
                                       within the window below
=========  ============  ============  ===================================================================

The two clocks are one synchronous pair, and every path from one to the other is timed over one ``clk``
cycle. ``aclk`` must therefore come from the same source as ``clk``, and at each corner its rising edges must
reach the block's pin within the window below, counted from those of ``clk``. The window is what the paths
between the two clocks leave beyond the constraints' 25 ps of setup and 8 ps of hold uncertainty, so a
misalignment does not come out of the uncertainty but out of the window. The constraints drive both clock
pins from a BUFx4 (``BUFx4_ASAP7_75t_L``), and the integrator's tree should give them a slew no worse than
that.

======  ===========================  ============================
corner  ``aclk`` late by at most     ``aclk`` early by at most
======  ===========================  ============================
SS      179.9 ps                     30.4 ps
FF      128.3 ps                     11.0 ps
======  ===========================  ============================

The early limit is set by hold at both corners, on paths from ``aclk`` to ``clk``: at SS those that carry a
read word (``u_regs/read_word_held``) into the sampled register values ``u_regs/read_snapshot``, at FF those
that carry the AXI write data into ``u_regs/noise_factor``. At FF the late limit is set by hold too, on the
path from ``clk`` to ``aclk`` that carries the core reset from the synchronizer's second stage
(``u_core_reset_sync/second_stage``) into the AXI ready flags (``u_regs/aw_able``). At SS the late limit is
set by setup, on the paths from ``aclk`` to ``clk`` (``u_regs/write_request`` into the parity error counter
``u_regs/u_parity_errors/count``), and hold alone would allow ``aclk`` 279.6 ps late there. The window was
measured on the flat block of make_signoff_f7393c6, with ``aclk`` moved by a source latency and the block
timed again at each limit and 1 ps beyond it (``make aclk-window``, run aclk_window_f7393c6, run record *aclk
offset window*).

A divide-by-two flop that is clocked by ``clk`` beside the block fits this window at both corners. From the
kit's Liberty, a ``DFFHQNx1_ASAP7_75t_L`` whose ``QN`` drives its own ``D``, with its clock through a BUFx4, a
BUFx4 at the root of the ``aclk`` tree and 2 fF of wire, rises 70.0 ps after its clock at SS and 36.5 ps at
FF. That is 109.9 ps inside the late limit at SS and 91.8 ps at FF. The kit's other flops fit as well, since
the RVT flop, the slowest of them, rises after 92.4 ps at SS and 43.9 ps at FF. The block's functional
constraints, and ``desna_ce_func.sdc`` among the views, give ``aclk`` a source latency of 0 to 105 ps, so the
block was also signed off with ``aclk`` up to 105 ps late.

Each clock has its own tree inside the block, and the integrator's tree ends at the pins. The insertion delay
from the pin to the block's registers is carried in the timing model as the shortest and the longest clock
path. These are the figures of the views of handoff_f7393c6, the same in the late and the early library of
each corner:

=========  ====================  ====================  ==============================================
clock      SS (ps)               FF (ps)               at
=========  ====================  ====================  ==============================================
``clk``    377.3 to 468.2        237.9 to 303.5        the top's flops and the partitions' flops
``aclk``   324.0 to 347.2        225.9 to 238.7        the AXI registers
=========  ====================  ====================  ==============================================

These are rising edges. Falling edges arrive 23.9 to 32.2 ps later at SS. The port budgets count from the
mean arrival at the top's own registers, which the hand-off run logs when it writes the functional
constraints (run handoff_f7393c6):

=========  ========  ========
clock      SS (ps)   FF (ps)
=========  ========  ========
``clk``    433.1     270.8
``aclk``   410.6     294.6
=========  ========  ========

The mean arrivals are measured with the functional constraints, which drive the clock pins from a BUFx4 that
the model's arcs leave out. For ``aclk`` they also hold half of the constraints' 0 to 105 ps source latency,
that is 52.5 ps. The shift constraints, which give ``aclk`` no source latency, put its mean at 358.1 ps (SS)
and 242.1 ps (FF). Without the source latency the ``aclk`` registers are therefore clocked 75.0 ps (SS) and
28.7 ps (FF) before the mean of the ``clk`` registers, which the integrator's tree cannot correct from outside
and which comes out of the paths between the two clocks. Inside each partition the flops are clocked 201.9 ps
(SS) and 125.6 ps (FF) after the partition's own clock pin on average (the partition's constraints in run
handoff_f7393c6).

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized to its own clock, assertion and
release both, and each can be asserted alone.

=============  ========  ==================================================================================
reset          clock     effect
=============  ========  ==================================================================================
``rst_n``      ``clk``   every ``clk`` flop enters and leaves reset four ``clk`` cycles after ``rst_n``
                         changes. The partitions return to idle, the merge empties, the configuration
                         registers take their reset values and the counters clear.
``aresetn``    ``aclk``  the AXI channel logic resets two ``aclk`` cycles after ``aresetn`` changes. The
                         configuration and the counters are kept, and packets go on.
=============  ========  ==================================================================================

Each reset must be held low for at least 3 cycles of its own clock, with the clock running. At the ports, a
core reset holds ``mat_valid`` and ``sym_out_valid`` low (``sym_out_valid`` for two cycles after it too,
unless ``sym_in_valid`` was high after the reset ended). It holds the AXI ready outputs low from four ``clk``
cycles after ``rst_n`` falls until four ``clk`` cycles after it rises, and an AXI request presented in that
time is taken after the reset has ended. An AXI reset holds the ready outputs low and loses a pending
response. The constraints bound each reset port to one cycle of its own clock from the pin (852.27 ps for
``rst_n``, 1,704.54 ps for ``aresetn``) and check no hold on them. In test mode the synchronizers are bypassed
(see Scan).

Port budgets
------------

Every port is timed against one clock, and its budget is the integrator's share of the cycle. An input delay
is the time the integrator's logic may take before the port, and an output delay the time it needs after the
port, up to and including its register's setup. Every minimum delay is 0 ps.

==============================================  =====  ========  ==========  =====================================
ports                                           dir    clock     max (ps)    edge
==============================================  =====  ========  ==========  =====================================
``chain0_data`` to ``chain3_data``, ``_valid``  in     ``clk``   400         west (chains 0, 1), east (2, 3)
``sym_in_data``, ``sym_in_valid``               in     ``clk``   340         south
``sym_out_data``, ``sym_out_valid``             out    ``clk``   380         north
``mat_data``, ``mat_bin``, ``mat_valid``        out    ``clk``   300         south
``mat_ready``                                   in     ``clk``   300         south
``s_axi_*`` requests                            in     ``aclk``  850         north
``s_axi_*`` responses                           out    ``aclk``  850         north
``scan_en``, ``test_mode``, ``scan_in``         in     ``clk``   400         north
``scan_out``                                    out    ``clk``   250         north
==============================================  =====  ========  ==========  =====================================

A budget counts from the mean clock arrival at the block's own registers, not from the clock pin. The
constraints reference each delay to the clock pin of the register whose arrival is closest to that mean at
both corners (``-reference_pin``), so an input delay of 400 ps means that the data may reach the port 400 ps
after the clock edge reaches the block's registers on average. The budgets therefore assume that the
integrator's registers at the other end are clocked at the same time as the block's, that is, that the
modem's tree is balanced to the block's insertion delay given under Clocks. The constraints add a BUFx4 as
the driver of every input, 4 fF of load on every output, 25 ps of setup and 8 ps of hold uncertainty, and a
5% derate on cell and net delays.

``scan_out`` has a short budget because each chain ends in a lockup latch that launches on the falling edge.

The block meets these budgets inside itself. With the views of its partitions, the top's sign-off gives setup
+10.9 ps at SS and hold +10.0 ps at FF (signoff_f7393c6). The flat timing of both levels on the same
databases (``make flat-timing``, run flat_f7393c6) gives setup +2.3 ps at SS and hold +8.8 ps at FF in the
functional mode, and all 2,296 budgeted checks of the partitions' ports keep at least 10 ps (*Partition port
budgets*).

Timing model
------------

The block's timing model is written from the flat block, with the top's netlist and parasitics and those
of the partition read for each of the four instances, one corner a session. SS is the kit's slow corner
(0.63 V, 100 C) and FF the fast corner (0.77 V, 0 C). Each corner has two libraries, which must be read
together, the first for the latest paths and the second for the earliest:

======  ======================  ============================
corner  latest (setup)          earliest (hold)
======  ======================  ============================
SS      ``desna_ce_slow.lib``   ``desna_ce_slow_early.lib``
FF      ``desna_ce_fast.lib``   ``desna_ce_fast_early.lib``
======  ======================  ============================

In OpenSTA, for example, that is ``read_liberty -corner slow -max desna_ce_slow.lib`` and ``read_liberty
-corner slow -min desna_ce_slow_early.lib``. Two libraries are needed because a Liberty arc has one delay,
while every path of the block is faster in hold analysis than in setup analysis. The kit gives each cell input
a smaller capacitance for the earliest paths than for the latest. In the SS views of handoff_f7393c6, for
example, the arc from ``clk`` through the clock tree and the register of ``mat_data[308]`` to that pin gives a
rising output 502.8 ps after the clock edge in the early library and 538.1 ps in the late one, at the tables'
smallest load of 1.44 fF. Both libraries have the same arcs. Their clock-to-output and input-to-output tables
are timed on the flat block at each load of the tables, the latest paths for one and the earliest for the
other, and the early library also gives every input pin its earliest capacitance. The setup and hold
requirements of the inputs are the same in both, taken from the latest and the earliest paths.

The model is written from constraints that hold only the two clocks, so it carries no driving cell, load,
uncertainty or derate. The integrator's own constraints add those, as for any cell. The arcs do not follow the
slew at the block's inputs, so they are written for a range of slews. The latest arcs are taken at the slew
that a BUFx4 (``BUFx4_ASAP7_75t_L``), the driver of the block's own constraints, gives at each pin, and the
earliest at 0 ps. Each input pin carries that slew as its ``max_transition``, and the model holds for any slew
up to it. A worse slew is reported as a slew violation, and needs a model written for it. The slew limits of
the views of handoff_f7393c6 are these:

==============================  ========  ========
input                           SS (ps)   FF (ps)
==============================  ========  ========
``clk``                         17        10
``aclk``                        62        18
``scan_en``                     39        17
every other input               12 to 18  6 to 10
==============================  ========  ========

The model carries the block's insertion delay in its arcs, and it must be timed with propagated clocks. With
ideal clocks the timing tool takes the block's tree out of every arc, and an input's setup requirement then
reads as if the block's registers were clocked at the pin.

``make handoff-compare`` times the model, in a harness with the block's ports, against the flat block it was
written from, port by port, and fails where the model is optimistic by more than 1 ps: a smaller setup or hold
requirement, an earlier latest or a later earliest output delay. On the views of handoff_f7393c6 it passes at
both corners with every input at its slew limit (run handoff_compare_f7393c6), and its figures for every port
are in ``build/handoff/compare/model_compare.csv``. No figure of the model is optimistic by more than 0.1 ps,
and the most pessimistic is the hold requirement of ``scan_en`` at SS, 10.4 ps larger than the flat block's.
With the inputs at their slew limits no margin therefore needs to be added to the model for hold or setup at
the integrator's registers. The comparison with every input at 0 ps was not run on these views. Every model
sets a default slew limit of 320 ps on its output pins.

Power
-----

The supply pins are straps on M9 that run the whole height of the die, 15 for ``VDD`` and 15 for ``VSS``,
1.6 um wide and mostly 21.6 um apart for each net (their positions are in the pin order below). Below them the
block has M8 straps across the die, M7 straps joining the partitions' M6 supply pins, and the lower grid of
each level.

Sign-off's power analysis in signoff_power_e27dc4f gives the block an estimated 345.1 mW at its typical corner.
It counts each partition at 83.42 mW, the figure that the partition's own sign-off in make_signoff_f7393c6
measures and that the top's sign-off configuration gives it. For the slow and fast corners there is only an
estimate from the flat block, with the timing tool's default switching activity (run handoff_compare_f7393c6). The memories' typical power views make 156 mW of each figure.

======  ============  ==========  ======================
corner  supply (V)    power (mW)  current in VDD and VSS
======  ============  ==========  ======================
SS      0.63          682         1.08 A
FF      0.77          1,030       1.34 A
======  ============  ==========  ======================

The static drop inside the block is shared between its levels. Each partition's own grid may lose at most 1%
of the supply, and the top's grid 2% from the M9 straps down to the partitions' M6 supply pins, which makes 3%
in all, counted from the M9 straps. Sign-off feeds every M9 strap along its whole length, since no supply
sources are named for it, so these shares hold only when the integrator's grid (or its bumps) reaches each of
the 30 straps along its length and holds it at the nominal supply while the block draws the current above.
Feeding the straps only at their ends has not been analysed. The partition's sign-off (make_signoff_f7393c6)
reads VDD 0.534% and VSS 0.506% against its 1%, and the top's (signoff_power_e27dc4f) VDD 1.31% and VSS 1.32%
against its 2%.

Layers and keep-outs
--------------------

==========  =================================================================================
layers      used by
==========  =================================================================================
M1 to M6    the partitions' cells, signals (M2 to M6) and grid (M1, M2 rails, M5, M6 straps)
M2 to M7    the top's signals, M4 to M7 for its clock trees
M4, M5      the signal pins (M4 at the west and east, M5 at the north and south)
M7 to M9    the grid above the partitions, and the supply pins on M9
==========  =================================================================================

No layer of the kit is left free over the block. The abstract blocks M1 to M9 over the whole die, so the
integrator's signals must route around it. M8 carries only the grid's straps, 1.6 um wide, each net's straps
6.4 um apart over the partitions and 21.6 um apart elsewhere, and routes over the block on M8 would need an
abstract that leaves the gaps between them open, which has not been written or checked.

The signal pins are 0.24 um long and lie on the die edge. On the west and east edges they are on every second
M4 track (0.096 um). On the north and south edges they are on every fourth or sixth M5 track (0.192 or
0.288 um), the AXI ports and the two resets on every 23rd (1.104 um), and ``clk`` and ``aclk`` are two
tracks apart (0.096 um). The integrator's wires must reach them at that pitch from outside the edge. No halo
around the block has been derived.

Scan
----

In the shift mode both clocks run at 100 MHz with aligned edges, ``scan_en`` and ``test_mode`` are high, and
``scan_in[i]`` shifts into chain i, which appears at ``scan_out[i]``. Each of the 8 chains passes one chain of
each partition (``u_chain0``, ``u_chain1``, ``u_chain3``, ``u_chain2`` in that order, 866 flops each) and then
a segment of the top's flops, and ends in a DLLx1 lockup latch next to its ``scan_out`` pin. Chains 0 and 4
hold 4,285 flops and the others 4,286, 34,286 in all (the scan shift simulation through the top of
make_signoff_f7393c6, run scan_f7393c6). Chains 0 and 4 come out inverted and the others true, because the
scan flops have only an inverted output.

In test mode the reset synchronizers are bypassed. ``aresetn`` then reaches the AXI logic directly, and
``rst_n`` reaches the ``clk`` flops through two registers. The shift constraints bound both resets to one
shift cycle. In the functional mode ``scan_en`` and ``test_mode`` must be held low.

What is an estimate
-------------------

The memories' timing and power views are the kit's fake macros, with a typical view only. The partition's own
constraints give them twice the cells' derate, but every figure that rests on a memory path is an estimate. In
the views of handoff_f7393c6 no path from or to a port of the block passes a memory (run
handoff_compare_f7393c6), so the block's model and the figures under Clocks and Port budgets do not rest on
them. The partition's models were not examined for it. The power figures rest on the memories' typical power
views, the slow and fast ones also on default switching activity, and are estimates.

Release 1.2
-----------

Release 1.2 added DROP_CAUSE at 0x28 and the ID 0x44430002 (*Desna-CE interface*, "Registers") as an ECO on
the top's layout of release 1.1 (top_598ceb5). The ECO kept the block's ports, pins, pin order, outline,
placement and clock tree (the sign-off's ``[frozen]`` check of run eco_7429aec against top_598ceb5's final
database), and the partitions and their views were unchanged, so release 1.1's abstract and pin files stood
for both releases. ``make handoff-eco`` wrote 1.2's views into ``build/handoff_eco`` from the ECO's final
database, and its check of the views passed on eco_7429aec. ``make handoff-compare`` on those views passed
with every input at its slew limit, no figure of the model optimistic by more than 1 ps, and ``make
aclk-window`` on the ECO's databases held the kit's divide-by-two flop at both corners. The views of both
releases are replaced by those of handoff_f7393c6. What an integrator saw change from 1.1 to 1.2:

=====================  =====================================  =========================================
item                   release 1.1 (top_598ceb5)              release 1.2 (eco_7429aec)
=====================  =====================================  =========================================
registers              0x00 to 0x24; 0x28 answers SLVERR      0x00 to 0x28; ID 0x44430002
scan chain 3           4,271 flops, comes out inverted        4,274 flops, comes out true
scan chain 5           4,274 flops, true                      4,276 flops, true
scan flops in all      34,174                                 34,179
setup at SS            +2.7 ps                                +1.8 ps
hold at FF             +8.5 ps                                +8.4 ps
port skew at SS        24.2 ps                                24.8 ps
``aclk`` window, SS    245.7 ps late, 26.3 ps early           240.7 ps late, 24.9 ps early
``aclk`` window, FF    137.0 ps late, 10.3 ps early           137.8 ps late, 10.3 ps early
=====================  =====================================  =========================================

The new flops were on chains 3 and 5 because they were stitched into the top's segments next to the
registers that they sit beside (the DROPS counter in the north band and ``drop_count`` in the channel). A
tester pattern set of release 1.1 had to be regenerated for 1.2.

Changes since release 1.2
-------------------------

The repaired sources keep release 1.2's registers, ID and ports. Their layout is new, and an integrator who
has placed release 1.2 sees these changes:

=====================  =======================================  ===========================================
item                   release 1.2 (eco_7429aec)                repaired sources (make_signoff_f7393c6)
=====================  =======================================  ===========================================
die                    297.720 x 326.160 um                     297.000 x 326.160 um
signal pins            release 1.1's positions                  same edges and order, new positions
AXI ports and resets   every sixth M5 track on the north edge   every 23rd M5 track, x 14.9 to 124.2 um
supply straps on M9    15 ``VDD``, 16 ``VSS``                   15 ``VDD``, 15 ``VSS``
core reset             three ``clk`` cycles                     four ``clk`` cycles
setup at SS            +1.8 ps                                  +10.9 ps
hold at FF             +8.4 ps                                  +10.0 ps
port skew at SS        24.8 ps                                  16.4 ps
``aclk`` window, SS    240.7 ps late, 24.9 ps early             179.9 ps late, 30.4 ps early
``aclk`` window, FF    137.8 ps late, 10.3 ps early             128.3 ps late, 11.0 ps early
scan chain lengths     4,270 to 4,276 flops                     4,285 or 4,286 flops
scan chain polarity    chain 7 inverted, the others true        chains 0 and 4 inverted, the others true
scan flops in all      34,179                                   34,286
=====================  =======================================  ===========================================

The setup, hold and port skew figures are those of the top's sign-off (desna_ce_eco_signoff_7429aec and
signoff_f7393c6), the port skew at ``clk``. The window of the repaired sources comes from run
aclk_window_f7393c6 and their chains from run scan_f7393c6. The window is narrower on the late side at both
corners and wider on the early side. A tester pattern set of release 1.2 must be regenerated for the repaired sources.

Pin order
---------

The pin order below is that of the top's database of make_signoff_f7393c6, written by ``make handoff`` (run
handoff_f7393c6). Against the pin order of release 1.1, every pin keeps its edge and its place in the order,
but the positions moved. The die is 0.72 um narrower, and the AXI ports and the two resets are spread along
the north edge, one on every 23rd M5 track from x 14.9 to 124.2 um. The signal pins must stay exactly where
they are, since the block's routing ends on them.

.. pin order begins

The tables in this section are generated by scripts/pin_order.tcl (make pin-order) from the routed database of the
top, and are not edited by hand. The same positions are in ``desna_ce_pins.csv`` and in
``desna_ce_pins.tcl`` (``place_pin`` commands) among the hand-off views. Positions are pin centres in
um from the die's lower-left corner (die 297.000 x 326.160 um). The order runs from south
to north on the west and east edges and from west to east on the south and north edges. The edges
hold 98 west, 98 east, 762 south, 361 north pins.

=====  =====  =====================  ===  =====  =======  =======  =============
edge   order  port                   dir  layer  x (um)   y (um)   size (um)
=====  =====  =====================  ===  =====  =======  =======  =============
west   1      ``chain1_data[0]``     in   M4     0.120    96.588   0.240 x 0.024
west   2      ``chain1_data[1]``     in   M4     0.120    96.684   0.240 x 0.024
west   3      ``chain1_data[2]``     in   M4     0.120    96.780   0.240 x 0.024
west   4      ``chain1_data[3]``     in   M4     0.120    96.876   0.240 x 0.024
west   5      ``chain1_data[4]``     in   M4     0.120    96.972   0.240 x 0.024
west   6      ``chain1_data[5]``     in   M4     0.120    97.068   0.240 x 0.024
west   7      ``chain1_data[6]``     in   M4     0.120    97.164   0.240 x 0.024
west   8      ``chain1_data[7]``     in   M4     0.120    97.260   0.240 x 0.024
west   9      ``chain1_data[8]``     in   M4     0.120    97.356   0.240 x 0.024
west   10     ``chain1_data[9]``     in   M4     0.120    97.452   0.240 x 0.024
west   11     ``chain1_data[10]``    in   M4     0.120    97.548   0.240 x 0.024
west   12     ``chain1_data[11]``    in   M4     0.120    97.644   0.240 x 0.024
west   13     ``chain1_data[12]``    in   M4     0.120    97.740   0.240 x 0.024
west   14     ``chain1_data[13]``    in   M4     0.120    97.836   0.240 x 0.024
west   15     ``chain1_data[14]``    in   M4     0.120    97.932   0.240 x 0.024
west   16     ``chain1_data[15]``    in   M4     0.120    98.028   0.240 x 0.024
west   17     ``chain1_data[16]``    in   M4     0.120    98.124   0.240 x 0.024
west   18     ``chain1_data[17]``    in   M4     0.120    98.220   0.240 x 0.024
west   19     ``chain1_data[18]``    in   M4     0.120    98.316   0.240 x 0.024
west   20     ``chain1_data[19]``    in   M4     0.120    98.412   0.240 x 0.024
west   21     ``chain1_data[20]``    in   M4     0.120    98.508   0.240 x 0.024
west   22     ``chain1_data[21]``    in   M4     0.120    98.604   0.240 x 0.024
west   23     ``chain1_data[22]``    in   M4     0.120    98.700   0.240 x 0.024
west   24     ``chain1_data[23]``    in   M4     0.120    98.796   0.240 x 0.024
west   25     ``chain1_data[24]``    in   M4     0.120    98.892   0.240 x 0.024
west   26     ``chain1_data[25]``    in   M4     0.120    98.988   0.240 x 0.024
west   27     ``chain1_data[26]``    in   M4     0.120    99.084   0.240 x 0.024
west   28     ``chain1_data[27]``    in   M4     0.120    99.180   0.240 x 0.024
west   29     ``chain1_data[28]``    in   M4     0.120    99.276   0.240 x 0.024
west   30     ``chain1_data[29]``    in   M4     0.120    99.372   0.240 x 0.024
west   31     ``chain1_data[30]``    in   M4     0.120    99.468   0.240 x 0.024
west   32     ``chain1_data[31]``    in   M4     0.120    99.564   0.240 x 0.024
west   33     ``chain1_data[32]``    in   M4     0.120    99.660   0.240 x 0.024
west   34     ``chain1_data[33]``    in   M4     0.120    99.756   0.240 x 0.024
west   35     ``chain1_data[34]``    in   M4     0.120    99.852   0.240 x 0.024
west   36     ``chain1_data[35]``    in   M4     0.120    99.948   0.240 x 0.024
west   37     ``chain1_data[36]``    in   M4     0.120    100.044  0.240 x 0.024
west   38     ``chain1_data[37]``    in   M4     0.120    100.140  0.240 x 0.024
west   39     ``chain1_data[38]``    in   M4     0.120    100.236  0.240 x 0.024
west   40     ``chain1_data[39]``    in   M4     0.120    100.332  0.240 x 0.024
west   41     ``chain1_data[40]``    in   M4     0.120    100.428  0.240 x 0.024
west   42     ``chain1_data[41]``    in   M4     0.120    100.524  0.240 x 0.024
west   43     ``chain1_data[42]``    in   M4     0.120    100.620  0.240 x 0.024
west   44     ``chain1_data[43]``    in   M4     0.120    100.716  0.240 x 0.024
west   45     ``chain1_data[44]``    in   M4     0.120    100.812  0.240 x 0.024
west   46     ``chain1_data[45]``    in   M4     0.120    100.908  0.240 x 0.024
west   47     ``chain1_data[46]``    in   M4     0.120    101.004  0.240 x 0.024
west   48     ``chain1_data[47]``    in   M4     0.120    101.100  0.240 x 0.024
west   49     ``chain1_valid``       in   M4     0.120    101.196  0.240 x 0.024
west   50     ``chain0_data[0]``     in   M4     0.120    247.788  0.240 x 0.024
west   51     ``chain0_data[1]``     in   M4     0.120    247.884  0.240 x 0.024
west   52     ``chain0_data[2]``     in   M4     0.120    247.980  0.240 x 0.024
west   53     ``chain0_data[3]``     in   M4     0.120    248.076  0.240 x 0.024
west   54     ``chain0_data[4]``     in   M4     0.120    248.172  0.240 x 0.024
west   55     ``chain0_data[5]``     in   M4     0.120    248.268  0.240 x 0.024
west   56     ``chain0_data[6]``     in   M4     0.120    248.364  0.240 x 0.024
west   57     ``chain0_data[7]``     in   M4     0.120    248.460  0.240 x 0.024
west   58     ``chain0_data[8]``     in   M4     0.120    248.556  0.240 x 0.024
west   59     ``chain0_data[9]``     in   M4     0.120    248.652  0.240 x 0.024
west   60     ``chain0_data[10]``    in   M4     0.120    248.748  0.240 x 0.024
west   61     ``chain0_data[11]``    in   M4     0.120    248.844  0.240 x 0.024
west   62     ``chain0_data[12]``    in   M4     0.120    248.940  0.240 x 0.024
west   63     ``chain0_data[13]``    in   M4     0.120    249.036  0.240 x 0.024
west   64     ``chain0_data[14]``    in   M4     0.120    249.132  0.240 x 0.024
west   65     ``chain0_data[15]``    in   M4     0.120    249.228  0.240 x 0.024
west   66     ``chain0_data[16]``    in   M4     0.120    249.324  0.240 x 0.024
west   67     ``chain0_data[17]``    in   M4     0.120    249.420  0.240 x 0.024
west   68     ``chain0_data[18]``    in   M4     0.120    249.516  0.240 x 0.024
west   69     ``chain0_data[19]``    in   M4     0.120    249.612  0.240 x 0.024
west   70     ``chain0_data[20]``    in   M4     0.120    249.708  0.240 x 0.024
west   71     ``chain0_data[21]``    in   M4     0.120    249.804  0.240 x 0.024
west   72     ``chain0_data[22]``    in   M4     0.120    249.900  0.240 x 0.024
west   73     ``chain0_data[23]``    in   M4     0.120    249.996  0.240 x 0.024
west   74     ``chain0_data[24]``    in   M4     0.120    250.092  0.240 x 0.024
west   75     ``chain0_data[25]``    in   M4     0.120    250.188  0.240 x 0.024
west   76     ``chain0_data[26]``    in   M4     0.120    250.284  0.240 x 0.024
west   77     ``chain0_data[27]``    in   M4     0.120    250.380  0.240 x 0.024
west   78     ``chain0_data[28]``    in   M4     0.120    250.476  0.240 x 0.024
west   79     ``chain0_data[29]``    in   M4     0.120    250.572  0.240 x 0.024
west   80     ``chain0_data[30]``    in   M4     0.120    250.668  0.240 x 0.024
west   81     ``chain0_data[31]``    in   M4     0.120    250.764  0.240 x 0.024
west   82     ``chain0_data[32]``    in   M4     0.120    250.860  0.240 x 0.024
west   83     ``chain0_data[33]``    in   M4     0.120    250.956  0.240 x 0.024
west   84     ``chain0_data[34]``    in   M4     0.120    251.052  0.240 x 0.024
west   85     ``chain0_data[35]``    in   M4     0.120    251.148  0.240 x 0.024
west   86     ``chain0_data[36]``    in   M4     0.120    251.244  0.240 x 0.024
west   87     ``chain0_data[37]``    in   M4     0.120    251.340  0.240 x 0.024
west   88     ``chain0_data[38]``    in   M4     0.120    251.436  0.240 x 0.024
west   89     ``chain0_data[39]``    in   M4     0.120    251.532  0.240 x 0.024
west   90     ``chain0_data[40]``    in   M4     0.120    251.628  0.240 x 0.024
west   91     ``chain0_data[41]``    in   M4     0.120    251.724  0.240 x 0.024
west   92     ``chain0_data[42]``    in   M4     0.120    251.820  0.240 x 0.024
west   93     ``chain0_data[43]``    in   M4     0.120    251.916  0.240 x 0.024
west   94     ``chain0_data[44]``    in   M4     0.120    252.012  0.240 x 0.024
west   95     ``chain0_data[45]``    in   M4     0.120    252.108  0.240 x 0.024
west   96     ``chain0_data[46]``    in   M4     0.120    252.204  0.240 x 0.024
west   97     ``chain0_data[47]``    in   M4     0.120    252.300  0.240 x 0.024
west   98     ``chain0_valid``       in   M4     0.120    252.396  0.240 x 0.024
east   1      ``chain3_data[0]``     in   M4     296.880  96.588   0.240 x 0.024
east   2      ``chain3_data[1]``     in   M4     296.880  96.684   0.240 x 0.024
east   3      ``chain3_data[2]``     in   M4     296.880  96.780   0.240 x 0.024
east   4      ``chain3_data[3]``     in   M4     296.880  96.876   0.240 x 0.024
east   5      ``chain3_data[4]``     in   M4     296.880  96.972   0.240 x 0.024
east   6      ``chain3_data[5]``     in   M4     296.880  97.068   0.240 x 0.024
east   7      ``chain3_data[6]``     in   M4     296.880  97.164   0.240 x 0.024
east   8      ``chain3_data[7]``     in   M4     296.880  97.260   0.240 x 0.024
east   9      ``chain3_data[8]``     in   M4     296.880  97.356   0.240 x 0.024
east   10     ``chain3_data[9]``     in   M4     296.880  97.452   0.240 x 0.024
east   11     ``chain3_data[10]``    in   M4     296.880  97.548   0.240 x 0.024
east   12     ``chain3_data[11]``    in   M4     296.880  97.644   0.240 x 0.024
east   13     ``chain3_data[12]``    in   M4     296.880  97.740   0.240 x 0.024
east   14     ``chain3_data[13]``    in   M4     296.880  97.836   0.240 x 0.024
east   15     ``chain3_data[14]``    in   M4     296.880  97.932   0.240 x 0.024
east   16     ``chain3_data[15]``    in   M4     296.880  98.028   0.240 x 0.024
east   17     ``chain3_data[16]``    in   M4     296.880  98.124   0.240 x 0.024
east   18     ``chain3_data[17]``    in   M4     296.880  98.220   0.240 x 0.024
east   19     ``chain3_data[18]``    in   M4     296.880  98.316   0.240 x 0.024
east   20     ``chain3_data[19]``    in   M4     296.880  98.412   0.240 x 0.024
east   21     ``chain3_data[20]``    in   M4     296.880  98.508   0.240 x 0.024
east   22     ``chain3_data[21]``    in   M4     296.880  98.604   0.240 x 0.024
east   23     ``chain3_data[22]``    in   M4     296.880  98.700   0.240 x 0.024
east   24     ``chain3_data[23]``    in   M4     296.880  98.796   0.240 x 0.024
east   25     ``chain3_data[24]``    in   M4     296.880  98.892   0.240 x 0.024
east   26     ``chain3_data[25]``    in   M4     296.880  98.988   0.240 x 0.024
east   27     ``chain3_data[26]``    in   M4     296.880  99.084   0.240 x 0.024
east   28     ``chain3_data[27]``    in   M4     296.880  99.180   0.240 x 0.024
east   29     ``chain3_data[28]``    in   M4     296.880  99.276   0.240 x 0.024
east   30     ``chain3_data[29]``    in   M4     296.880  99.372   0.240 x 0.024
east   31     ``chain3_data[30]``    in   M4     296.880  99.468   0.240 x 0.024
east   32     ``chain3_data[31]``    in   M4     296.880  99.564   0.240 x 0.024
east   33     ``chain3_data[32]``    in   M4     296.880  99.660   0.240 x 0.024
east   34     ``chain3_data[33]``    in   M4     296.880  99.756   0.240 x 0.024
east   35     ``chain3_data[34]``    in   M4     296.880  99.852   0.240 x 0.024
east   36     ``chain3_data[35]``    in   M4     296.880  99.948   0.240 x 0.024
east   37     ``chain3_data[36]``    in   M4     296.880  100.044  0.240 x 0.024
east   38     ``chain3_data[37]``    in   M4     296.880  100.140  0.240 x 0.024
east   39     ``chain3_data[38]``    in   M4     296.880  100.236  0.240 x 0.024
east   40     ``chain3_data[39]``    in   M4     296.880  100.332  0.240 x 0.024
east   41     ``chain3_data[40]``    in   M4     296.880  100.428  0.240 x 0.024
east   42     ``chain3_data[41]``    in   M4     296.880  100.524  0.240 x 0.024
east   43     ``chain3_data[42]``    in   M4     296.880  100.620  0.240 x 0.024
east   44     ``chain3_data[43]``    in   M4     296.880  100.716  0.240 x 0.024
east   45     ``chain3_data[44]``    in   M4     296.880  100.812  0.240 x 0.024
east   46     ``chain3_data[45]``    in   M4     296.880  100.908  0.240 x 0.024
east   47     ``chain3_data[46]``    in   M4     296.880  101.004  0.240 x 0.024
east   48     ``chain3_data[47]``    in   M4     296.880  101.100  0.240 x 0.024
east   49     ``chain3_valid``       in   M4     296.880  101.196  0.240 x 0.024
east   50     ``chain2_data[0]``     in   M4     296.880  247.788  0.240 x 0.024
east   51     ``chain2_data[1]``     in   M4     296.880  247.884  0.240 x 0.024
east   52     ``chain2_data[2]``     in   M4     296.880  247.980  0.240 x 0.024
east   53     ``chain2_data[3]``     in   M4     296.880  248.076  0.240 x 0.024
east   54     ``chain2_data[4]``     in   M4     296.880  248.172  0.240 x 0.024
east   55     ``chain2_data[5]``     in   M4     296.880  248.268  0.240 x 0.024
east   56     ``chain2_data[6]``     in   M4     296.880  248.364  0.240 x 0.024
east   57     ``chain2_data[7]``     in   M4     296.880  248.460  0.240 x 0.024
east   58     ``chain2_data[8]``     in   M4     296.880  248.556  0.240 x 0.024
east   59     ``chain2_data[9]``     in   M4     296.880  248.652  0.240 x 0.024
east   60     ``chain2_data[10]``    in   M4     296.880  248.748  0.240 x 0.024
east   61     ``chain2_data[11]``    in   M4     296.880  248.844  0.240 x 0.024
east   62     ``chain2_data[12]``    in   M4     296.880  248.940  0.240 x 0.024
east   63     ``chain2_data[13]``    in   M4     296.880  249.036  0.240 x 0.024
east   64     ``chain2_data[14]``    in   M4     296.880  249.132  0.240 x 0.024
east   65     ``chain2_data[15]``    in   M4     296.880  249.228  0.240 x 0.024
east   66     ``chain2_data[16]``    in   M4     296.880  249.324  0.240 x 0.024
east   67     ``chain2_data[17]``    in   M4     296.880  249.420  0.240 x 0.024
east   68     ``chain2_data[18]``    in   M4     296.880  249.516  0.240 x 0.024
east   69     ``chain2_data[19]``    in   M4     296.880  249.612  0.240 x 0.024
east   70     ``chain2_data[20]``    in   M4     296.880  249.708  0.240 x 0.024
east   71     ``chain2_data[21]``    in   M4     296.880  249.804  0.240 x 0.024
east   72     ``chain2_data[22]``    in   M4     296.880  249.900  0.240 x 0.024
east   73     ``chain2_data[23]``    in   M4     296.880  249.996  0.240 x 0.024
east   74     ``chain2_data[24]``    in   M4     296.880  250.092  0.240 x 0.024
east   75     ``chain2_data[25]``    in   M4     296.880  250.188  0.240 x 0.024
east   76     ``chain2_data[26]``    in   M4     296.880  250.284  0.240 x 0.024
east   77     ``chain2_data[27]``    in   M4     296.880  250.380  0.240 x 0.024
east   78     ``chain2_data[28]``    in   M4     296.880  250.476  0.240 x 0.024
east   79     ``chain2_data[29]``    in   M4     296.880  250.572  0.240 x 0.024
east   80     ``chain2_data[30]``    in   M4     296.880  250.668  0.240 x 0.024
east   81     ``chain2_data[31]``    in   M4     296.880  250.764  0.240 x 0.024
east   82     ``chain2_data[32]``    in   M4     296.880  250.860  0.240 x 0.024
east   83     ``chain2_data[33]``    in   M4     296.880  250.956  0.240 x 0.024
east   84     ``chain2_data[34]``    in   M4     296.880  251.052  0.240 x 0.024
east   85     ``chain2_data[35]``    in   M4     296.880  251.148  0.240 x 0.024
east   86     ``chain2_data[36]``    in   M4     296.880  251.244  0.240 x 0.024
east   87     ``chain2_data[37]``    in   M4     296.880  251.340  0.240 x 0.024
east   88     ``chain2_data[38]``    in   M4     296.880  251.436  0.240 x 0.024
east   89     ``chain2_data[39]``    in   M4     296.880  251.532  0.240 x 0.024
east   90     ``chain2_data[40]``    in   M4     296.880  251.628  0.240 x 0.024
east   91     ``chain2_data[41]``    in   M4     296.880  251.724  0.240 x 0.024
east   92     ``chain2_data[42]``    in   M4     296.880  251.820  0.240 x 0.024
east   93     ``chain2_data[43]``    in   M4     296.880  251.916  0.240 x 0.024
east   94     ``chain2_data[44]``    in   M4     296.880  252.012  0.240 x 0.024
east   95     ``chain2_data[45]``    in   M4     296.880  252.108  0.240 x 0.024
east   96     ``chain2_data[46]``    in   M4     296.880  252.204  0.240 x 0.024
east   97     ``chain2_data[47]``    in   M4     296.880  252.300  0.240 x 0.024
east   98     ``chain2_valid``       in   M4     296.880  252.396  0.240 x 0.024
south  1      ``mat_data[0]``        out  M5     50.796   0.120    0.024 x 0.240
south  2      ``mat_data[1]``        out  M5     51.084   0.120    0.024 x 0.240
south  3      ``mat_data[2]``        out  M5     51.372   0.120    0.024 x 0.240
south  4      ``mat_data[3]``        out  M5     51.660   0.120    0.024 x 0.240
south  5      ``mat_data[4]``        out  M5     51.948   0.120    0.024 x 0.240
south  6      ``mat_data[5]``        out  M5     52.236   0.120    0.024 x 0.240
south  7      ``mat_data[6]``        out  M5     52.524   0.120    0.024 x 0.240
south  8      ``mat_data[7]``        out  M5     52.812   0.120    0.024 x 0.240
south  9      ``mat_data[8]``        out  M5     53.100   0.120    0.024 x 0.240
south  10     ``mat_data[9]``        out  M5     53.388   0.120    0.024 x 0.240
south  11     ``mat_data[10]``       out  M5     53.676   0.120    0.024 x 0.240
south  12     ``mat_data[11]``       out  M5     53.964   0.120    0.024 x 0.240
south  13     ``mat_data[12]``       out  M5     54.252   0.120    0.024 x 0.240
south  14     ``mat_data[13]``       out  M5     54.540   0.120    0.024 x 0.240
south  15     ``mat_data[14]``       out  M5     54.828   0.120    0.024 x 0.240
south  16     ``mat_data[15]``       out  M5     55.116   0.120    0.024 x 0.240
south  17     ``mat_data[16]``       out  M5     55.404   0.120    0.024 x 0.240
south  18     ``mat_data[17]``       out  M5     55.692   0.120    0.024 x 0.240
south  19     ``mat_data[18]``       out  M5     55.980   0.120    0.024 x 0.240
south  20     ``mat_data[19]``       out  M5     56.268   0.120    0.024 x 0.240
south  21     ``mat_data[20]``       out  M5     56.556   0.120    0.024 x 0.240
south  22     ``mat_data[21]``       out  M5     56.844   0.120    0.024 x 0.240
south  23     ``mat_data[22]``       out  M5     57.132   0.120    0.024 x 0.240
south  24     ``mat_data[23]``       out  M5     57.420   0.120    0.024 x 0.240
south  25     ``mat_data[24]``       out  M5     57.708   0.120    0.024 x 0.240
south  26     ``mat_data[25]``       out  M5     57.996   0.120    0.024 x 0.240
south  27     ``mat_data[26]``       out  M5     58.284   0.120    0.024 x 0.240
south  28     ``mat_data[27]``       out  M5     58.572   0.120    0.024 x 0.240
south  29     ``mat_data[28]``       out  M5     58.860   0.120    0.024 x 0.240
south  30     ``mat_data[29]``       out  M5     59.148   0.120    0.024 x 0.240
south  31     ``mat_data[30]``       out  M5     59.436   0.120    0.024 x 0.240
south  32     ``mat_data[31]``       out  M5     59.724   0.120    0.024 x 0.240
south  33     ``mat_data[32]``       out  M5     60.012   0.120    0.024 x 0.240
south  34     ``mat_data[33]``       out  M5     60.300   0.120    0.024 x 0.240
south  35     ``mat_data[34]``       out  M5     60.588   0.120    0.024 x 0.240
south  36     ``mat_data[35]``       out  M5     60.876   0.120    0.024 x 0.240
south  37     ``mat_data[36]``       out  M5     61.164   0.120    0.024 x 0.240
south  38     ``mat_data[37]``       out  M5     61.452   0.120    0.024 x 0.240
south  39     ``mat_data[38]``       out  M5     61.740   0.120    0.024 x 0.240
south  40     ``mat_data[39]``       out  M5     62.028   0.120    0.024 x 0.240
south  41     ``mat_data[40]``       out  M5     62.316   0.120    0.024 x 0.240
south  42     ``mat_data[41]``       out  M5     62.604   0.120    0.024 x 0.240
south  43     ``mat_data[42]``       out  M5     62.892   0.120    0.024 x 0.240
south  44     ``mat_data[43]``       out  M5     63.180   0.120    0.024 x 0.240
south  45     ``mat_data[44]``       out  M5     63.468   0.120    0.024 x 0.240
south  46     ``mat_data[45]``       out  M5     63.756   0.120    0.024 x 0.240
south  47     ``mat_data[46]``       out  M5     64.044   0.120    0.024 x 0.240
south  48     ``mat_data[47]``       out  M5     64.332   0.120    0.024 x 0.240
south  49     ``mat_data[48]``       out  M5     64.620   0.120    0.024 x 0.240
south  50     ``mat_data[49]``       out  M5     64.908   0.120    0.024 x 0.240
south  51     ``mat_data[50]``       out  M5     65.196   0.120    0.024 x 0.240
south  52     ``mat_data[51]``       out  M5     65.484   0.120    0.024 x 0.240
south  53     ``mat_data[52]``       out  M5     65.772   0.120    0.024 x 0.240
south  54     ``mat_data[53]``       out  M5     66.060   0.120    0.024 x 0.240
south  55     ``mat_data[54]``       out  M5     66.348   0.120    0.024 x 0.240
south  56     ``mat_data[55]``       out  M5     66.636   0.120    0.024 x 0.240
south  57     ``mat_data[56]``       out  M5     66.924   0.120    0.024 x 0.240
south  58     ``mat_data[57]``       out  M5     67.212   0.120    0.024 x 0.240
south  59     ``mat_data[58]``       out  M5     67.500   0.120    0.024 x 0.240
south  60     ``mat_data[59]``       out  M5     67.788   0.120    0.024 x 0.240
south  61     ``mat_data[60]``       out  M5     68.076   0.120    0.024 x 0.240
south  62     ``mat_data[61]``       out  M5     68.364   0.120    0.024 x 0.240
south  63     ``mat_data[62]``       out  M5     68.652   0.120    0.024 x 0.240
south  64     ``mat_data[63]``       out  M5     68.940   0.120    0.024 x 0.240
south  65     ``mat_data[64]``       out  M5     69.228   0.120    0.024 x 0.240
south  66     ``mat_data[65]``       out  M5     69.516   0.120    0.024 x 0.240
south  67     ``mat_data[66]``       out  M5     69.804   0.120    0.024 x 0.240
south  68     ``mat_data[67]``       out  M5     70.092   0.120    0.024 x 0.240
south  69     ``mat_data[68]``       out  M5     70.380   0.120    0.024 x 0.240
south  70     ``mat_data[69]``       out  M5     70.668   0.120    0.024 x 0.240
south  71     ``mat_data[70]``       out  M5     70.956   0.120    0.024 x 0.240
south  72     ``mat_data[71]``       out  M5     71.244   0.120    0.024 x 0.240
south  73     ``mat_data[72]``       out  M5     71.532   0.120    0.024 x 0.240
south  74     ``mat_data[73]``       out  M5     71.820   0.120    0.024 x 0.240
south  75     ``mat_data[74]``       out  M5     72.108   0.120    0.024 x 0.240
south  76     ``mat_data[75]``       out  M5     72.396   0.120    0.024 x 0.240
south  77     ``mat_data[76]``       out  M5     72.684   0.120    0.024 x 0.240
south  78     ``mat_data[77]``       out  M5     72.972   0.120    0.024 x 0.240
south  79     ``mat_data[78]``       out  M5     73.260   0.120    0.024 x 0.240
south  80     ``mat_data[79]``       out  M5     73.548   0.120    0.024 x 0.240
south  81     ``mat_data[80]``       out  M5     73.836   0.120    0.024 x 0.240
south  82     ``mat_data[81]``       out  M5     74.124   0.120    0.024 x 0.240
south  83     ``mat_data[82]``       out  M5     74.412   0.120    0.024 x 0.240
south  84     ``mat_data[83]``       out  M5     74.700   0.120    0.024 x 0.240
south  85     ``mat_data[84]``       out  M5     74.988   0.120    0.024 x 0.240
south  86     ``mat_data[85]``       out  M5     75.276   0.120    0.024 x 0.240
south  87     ``mat_data[86]``       out  M5     75.564   0.120    0.024 x 0.240
south  88     ``mat_data[87]``       out  M5     75.852   0.120    0.024 x 0.240
south  89     ``mat_data[88]``       out  M5     76.140   0.120    0.024 x 0.240
south  90     ``mat_data[89]``       out  M5     76.428   0.120    0.024 x 0.240
south  91     ``mat_data[90]``       out  M5     76.716   0.120    0.024 x 0.240
south  92     ``mat_data[91]``       out  M5     77.004   0.120    0.024 x 0.240
south  93     ``mat_data[92]``       out  M5     77.292   0.120    0.024 x 0.240
south  94     ``mat_data[93]``       out  M5     77.580   0.120    0.024 x 0.240
south  95     ``mat_data[94]``       out  M5     77.868   0.120    0.024 x 0.240
south  96     ``mat_data[95]``       out  M5     78.156   0.120    0.024 x 0.240
south  97     ``mat_data[96]``       out  M5     78.444   0.120    0.024 x 0.240
south  98     ``mat_data[97]``       out  M5     78.732   0.120    0.024 x 0.240
south  99     ``mat_data[98]``       out  M5     79.020   0.120    0.024 x 0.240
south  100    ``mat_data[99]``       out  M5     79.308   0.120    0.024 x 0.240
south  101    ``mat_data[100]``      out  M5     79.596   0.120    0.024 x 0.240
south  102    ``mat_data[101]``      out  M5     79.884   0.120    0.024 x 0.240
south  103    ``mat_data[102]``      out  M5     80.172   0.120    0.024 x 0.240
south  104    ``mat_data[103]``      out  M5     80.460   0.120    0.024 x 0.240
south  105    ``mat_data[104]``      out  M5     80.748   0.120    0.024 x 0.240
south  106    ``mat_data[105]``      out  M5     81.036   0.120    0.024 x 0.240
south  107    ``mat_data[106]``      out  M5     81.324   0.120    0.024 x 0.240
south  108    ``mat_data[107]``      out  M5     81.612   0.120    0.024 x 0.240
south  109    ``mat_data[108]``      out  M5     81.900   0.120    0.024 x 0.240
south  110    ``mat_data[109]``      out  M5     82.188   0.120    0.024 x 0.240
south  111    ``mat_data[110]``      out  M5     82.476   0.120    0.024 x 0.240
south  112    ``mat_data[111]``      out  M5     82.764   0.120    0.024 x 0.240
south  113    ``mat_data[112]``      out  M5     83.052   0.120    0.024 x 0.240
south  114    ``mat_data[113]``      out  M5     83.340   0.120    0.024 x 0.240
south  115    ``mat_data[114]``      out  M5     83.628   0.120    0.024 x 0.240
south  116    ``mat_data[115]``      out  M5     83.916   0.120    0.024 x 0.240
south  117    ``mat_data[116]``      out  M5     84.204   0.120    0.024 x 0.240
south  118    ``mat_data[117]``      out  M5     84.492   0.120    0.024 x 0.240
south  119    ``mat_data[118]``      out  M5     84.780   0.120    0.024 x 0.240
south  120    ``mat_data[119]``      out  M5     85.068   0.120    0.024 x 0.240
south  121    ``mat_data[120]``      out  M5     85.356   0.120    0.024 x 0.240
south  122    ``mat_data[121]``      out  M5     85.644   0.120    0.024 x 0.240
south  123    ``mat_data[122]``      out  M5     85.932   0.120    0.024 x 0.240
south  124    ``mat_data[123]``      out  M5     86.220   0.120    0.024 x 0.240
south  125    ``mat_data[124]``      out  M5     86.508   0.120    0.024 x 0.240
south  126    ``mat_data[125]``      out  M5     86.796   0.120    0.024 x 0.240
south  127    ``mat_data[126]``      out  M5     87.084   0.120    0.024 x 0.240
south  128    ``mat_data[127]``      out  M5     87.372   0.120    0.024 x 0.240
south  129    ``mat_data[128]``      out  M5     87.660   0.120    0.024 x 0.240
south  130    ``mat_data[129]``      out  M5     87.948   0.120    0.024 x 0.240
south  131    ``mat_data[130]``      out  M5     88.236   0.120    0.024 x 0.240
south  132    ``mat_data[131]``      out  M5     88.524   0.120    0.024 x 0.240
south  133    ``mat_data[132]``      out  M5     88.812   0.120    0.024 x 0.240
south  134    ``mat_data[133]``      out  M5     89.100   0.120    0.024 x 0.240
south  135    ``mat_data[134]``      out  M5     89.388   0.120    0.024 x 0.240
south  136    ``mat_data[135]``      out  M5     89.676   0.120    0.024 x 0.240
south  137    ``mat_data[136]``      out  M5     89.964   0.120    0.024 x 0.240
south  138    ``mat_data[137]``      out  M5     90.252   0.120    0.024 x 0.240
south  139    ``mat_data[138]``      out  M5     90.540   0.120    0.024 x 0.240
south  140    ``mat_data[139]``      out  M5     90.828   0.120    0.024 x 0.240
south  141    ``mat_data[140]``      out  M5     91.116   0.120    0.024 x 0.240
south  142    ``mat_data[141]``      out  M5     91.404   0.120    0.024 x 0.240
south  143    ``mat_data[142]``      out  M5     91.692   0.120    0.024 x 0.240
south  144    ``mat_data[143]``      out  M5     91.980   0.120    0.024 x 0.240
south  145    ``mat_data[144]``      out  M5     92.268   0.120    0.024 x 0.240
south  146    ``mat_data[145]``      out  M5     92.556   0.120    0.024 x 0.240
south  147    ``mat_data[146]``      out  M5     92.844   0.120    0.024 x 0.240
south  148    ``mat_data[147]``      out  M5     93.132   0.120    0.024 x 0.240
south  149    ``mat_data[148]``      out  M5     93.420   0.120    0.024 x 0.240
south  150    ``mat_data[149]``      out  M5     93.708   0.120    0.024 x 0.240
south  151    ``mat_data[150]``      out  M5     93.996   0.120    0.024 x 0.240
south  152    ``mat_data[151]``      out  M5     94.284   0.120    0.024 x 0.240
south  153    ``mat_data[152]``      out  M5     94.572   0.120    0.024 x 0.240
south  154    ``mat_data[153]``      out  M5     94.860   0.120    0.024 x 0.240
south  155    ``mat_data[154]``      out  M5     95.148   0.120    0.024 x 0.240
south  156    ``mat_data[155]``      out  M5     95.436   0.120    0.024 x 0.240
south  157    ``mat_data[156]``      out  M5     95.724   0.120    0.024 x 0.240
south  158    ``mat_data[157]``      out  M5     96.012   0.120    0.024 x 0.240
south  159    ``mat_data[158]``      out  M5     96.300   0.120    0.024 x 0.240
south  160    ``mat_data[159]``      out  M5     96.588   0.120    0.024 x 0.240
south  161    ``mat_data[160]``      out  M5     96.876   0.120    0.024 x 0.240
south  162    ``mat_data[161]``      out  M5     97.164   0.120    0.024 x 0.240
south  163    ``mat_data[162]``      out  M5     97.452   0.120    0.024 x 0.240
south  164    ``mat_data[163]``      out  M5     97.740   0.120    0.024 x 0.240
south  165    ``mat_data[164]``      out  M5     98.028   0.120    0.024 x 0.240
south  166    ``mat_data[165]``      out  M5     98.316   0.120    0.024 x 0.240
south  167    ``mat_data[166]``      out  M5     98.604   0.120    0.024 x 0.240
south  168    ``mat_data[167]``      out  M5     98.892   0.120    0.024 x 0.240
south  169    ``mat_data[168]``      out  M5     99.180   0.120    0.024 x 0.240
south  170    ``mat_data[169]``      out  M5     99.468   0.120    0.024 x 0.240
south  171    ``mat_data[170]``      out  M5     99.756   0.120    0.024 x 0.240
south  172    ``mat_data[171]``      out  M5     100.044  0.120    0.024 x 0.240
south  173    ``mat_data[172]``      out  M5     100.332  0.120    0.024 x 0.240
south  174    ``mat_data[173]``      out  M5     100.620  0.120    0.024 x 0.240
south  175    ``mat_data[174]``      out  M5     100.908  0.120    0.024 x 0.240
south  176    ``mat_data[175]``      out  M5     101.196  0.120    0.024 x 0.240
south  177    ``mat_data[176]``      out  M5     101.484  0.120    0.024 x 0.240
south  178    ``mat_data[177]``      out  M5     101.772  0.120    0.024 x 0.240
south  179    ``mat_data[178]``      out  M5     102.060  0.120    0.024 x 0.240
south  180    ``mat_data[179]``      out  M5     102.348  0.120    0.024 x 0.240
south  181    ``mat_data[180]``      out  M5     102.636  0.120    0.024 x 0.240
south  182    ``mat_data[181]``      out  M5     102.924  0.120    0.024 x 0.240
south  183    ``mat_data[182]``      out  M5     103.212  0.120    0.024 x 0.240
south  184    ``mat_data[183]``      out  M5     103.500  0.120    0.024 x 0.240
south  185    ``mat_data[184]``      out  M5     103.788  0.120    0.024 x 0.240
south  186    ``mat_data[185]``      out  M5     104.076  0.120    0.024 x 0.240
south  187    ``mat_data[186]``      out  M5     104.364  0.120    0.024 x 0.240
south  188    ``mat_data[187]``      out  M5     104.652  0.120    0.024 x 0.240
south  189    ``mat_data[188]``      out  M5     104.940  0.120    0.024 x 0.240
south  190    ``mat_data[189]``      out  M5     105.228  0.120    0.024 x 0.240
south  191    ``mat_data[190]``      out  M5     105.516  0.120    0.024 x 0.240
south  192    ``mat_data[191]``      out  M5     105.804  0.120    0.024 x 0.240
south  193    ``mat_data[192]``      out  M5     106.092  0.120    0.024 x 0.240
south  194    ``mat_data[193]``      out  M5     106.380  0.120    0.024 x 0.240
south  195    ``mat_data[194]``      out  M5     106.668  0.120    0.024 x 0.240
south  196    ``mat_data[195]``      out  M5     106.956  0.120    0.024 x 0.240
south  197    ``mat_data[196]``      out  M5     107.244  0.120    0.024 x 0.240
south  198    ``mat_data[197]``      out  M5     107.532  0.120    0.024 x 0.240
south  199    ``mat_data[198]``      out  M5     107.820  0.120    0.024 x 0.240
south  200    ``mat_data[199]``      out  M5     108.108  0.120    0.024 x 0.240
south  201    ``mat_data[200]``      out  M5     108.396  0.120    0.024 x 0.240
south  202    ``mat_data[201]``      out  M5     108.684  0.120    0.024 x 0.240
south  203    ``mat_data[202]``      out  M5     108.972  0.120    0.024 x 0.240
south  204    ``mat_data[203]``      out  M5     109.260  0.120    0.024 x 0.240
south  205    ``mat_data[204]``      out  M5     109.548  0.120    0.024 x 0.240
south  206    ``mat_data[205]``      out  M5     109.836  0.120    0.024 x 0.240
south  207    ``mat_data[206]``      out  M5     110.124  0.120    0.024 x 0.240
south  208    ``mat_data[207]``      out  M5     110.412  0.120    0.024 x 0.240
south  209    ``mat_data[208]``      out  M5     110.700  0.120    0.024 x 0.240
south  210    ``mat_data[209]``      out  M5     110.988  0.120    0.024 x 0.240
south  211    ``mat_data[210]``      out  M5     111.276  0.120    0.024 x 0.240
south  212    ``mat_data[211]``      out  M5     111.564  0.120    0.024 x 0.240
south  213    ``mat_data[212]``      out  M5     111.852  0.120    0.024 x 0.240
south  214    ``mat_data[213]``      out  M5     112.140  0.120    0.024 x 0.240
south  215    ``mat_data[214]``      out  M5     112.428  0.120    0.024 x 0.240
south  216    ``mat_data[215]``      out  M5     112.716  0.120    0.024 x 0.240
south  217    ``mat_data[216]``      out  M5     113.004  0.120    0.024 x 0.240
south  218    ``mat_data[217]``      out  M5     113.292  0.120    0.024 x 0.240
south  219    ``mat_data[218]``      out  M5     113.580  0.120    0.024 x 0.240
south  220    ``mat_data[219]``      out  M5     113.868  0.120    0.024 x 0.240
south  221    ``mat_data[220]``      out  M5     114.156  0.120    0.024 x 0.240
south  222    ``mat_data[221]``      out  M5     114.444  0.120    0.024 x 0.240
south  223    ``mat_data[222]``      out  M5     114.732  0.120    0.024 x 0.240
south  224    ``mat_data[223]``      out  M5     115.020  0.120    0.024 x 0.240
south  225    ``mat_data[224]``      out  M5     115.308  0.120    0.024 x 0.240
south  226    ``mat_data[225]``      out  M5     115.596  0.120    0.024 x 0.240
south  227    ``mat_data[226]``      out  M5     115.884  0.120    0.024 x 0.240
south  228    ``mat_data[227]``      out  M5     116.172  0.120    0.024 x 0.240
south  229    ``mat_data[228]``      out  M5     116.460  0.120    0.024 x 0.240
south  230    ``mat_data[229]``      out  M5     116.748  0.120    0.024 x 0.240
south  231    ``mat_data[230]``      out  M5     117.036  0.120    0.024 x 0.240
south  232    ``mat_data[231]``      out  M5     117.324  0.120    0.024 x 0.240
south  233    ``mat_data[232]``      out  M5     117.612  0.120    0.024 x 0.240
south  234    ``mat_data[233]``      out  M5     117.900  0.120    0.024 x 0.240
south  235    ``mat_data[234]``      out  M5     118.188  0.120    0.024 x 0.240
south  236    ``mat_data[235]``      out  M5     118.476  0.120    0.024 x 0.240
south  237    ``mat_data[236]``      out  M5     118.764  0.120    0.024 x 0.240
south  238    ``mat_data[237]``      out  M5     119.052  0.120    0.024 x 0.240
south  239    ``mat_data[238]``      out  M5     119.340  0.120    0.024 x 0.240
south  240    ``mat_data[239]``      out  M5     119.628  0.120    0.024 x 0.240
south  241    ``mat_data[240]``      out  M5     119.916  0.120    0.024 x 0.240
south  242    ``mat_data[241]``      out  M5     120.204  0.120    0.024 x 0.240
south  243    ``mat_data[242]``      out  M5     120.492  0.120    0.024 x 0.240
south  244    ``mat_data[243]``      out  M5     120.780  0.120    0.024 x 0.240
south  245    ``mat_data[244]``      out  M5     121.068  0.120    0.024 x 0.240
south  246    ``mat_data[245]``      out  M5     121.356  0.120    0.024 x 0.240
south  247    ``mat_data[246]``      out  M5     121.644  0.120    0.024 x 0.240
south  248    ``mat_data[247]``      out  M5     121.932  0.120    0.024 x 0.240
south  249    ``mat_data[248]``      out  M5     122.220  0.120    0.024 x 0.240
south  250    ``mat_data[249]``      out  M5     122.508  0.120    0.024 x 0.240
south  251    ``mat_data[250]``      out  M5     122.796  0.120    0.024 x 0.240
south  252    ``mat_data[251]``      out  M5     123.084  0.120    0.024 x 0.240
south  253    ``mat_data[252]``      out  M5     123.372  0.120    0.024 x 0.240
south  254    ``mat_data[253]``      out  M5     123.660  0.120    0.024 x 0.240
south  255    ``mat_data[254]``      out  M5     123.948  0.120    0.024 x 0.240
south  256    ``mat_data[255]``      out  M5     124.236  0.120    0.024 x 0.240
south  257    ``sym_in_data[0]``     in   M5     124.524  0.120    0.024 x 0.240
south  258    ``sym_in_data[1]``     in   M5     124.716  0.120    0.024 x 0.240
south  259    ``sym_in_data[2]``     in   M5     124.908  0.120    0.024 x 0.240
south  260    ``sym_in_data[3]``     in   M5     125.100  0.120    0.024 x 0.240
south  261    ``sym_in_data[4]``     in   M5     125.292  0.120    0.024 x 0.240
south  262    ``sym_in_data[5]``     in   M5     125.484  0.120    0.024 x 0.240
south  263    ``sym_in_data[6]``     in   M5     125.676  0.120    0.024 x 0.240
south  264    ``sym_in_data[7]``     in   M5     125.868  0.120    0.024 x 0.240
south  265    ``sym_in_data[8]``     in   M5     126.060  0.120    0.024 x 0.240
south  266    ``sym_in_data[9]``     in   M5     126.252  0.120    0.024 x 0.240
south  267    ``sym_in_data[10]``    in   M5     126.444  0.120    0.024 x 0.240
south  268    ``sym_in_data[11]``    in   M5     126.636  0.120    0.024 x 0.240
south  269    ``sym_in_data[12]``    in   M5     126.828  0.120    0.024 x 0.240
south  270    ``sym_in_data[13]``    in   M5     127.020  0.120    0.024 x 0.240
south  271    ``sym_in_data[14]``    in   M5     127.212  0.120    0.024 x 0.240
south  272    ``sym_in_data[15]``    in   M5     127.404  0.120    0.024 x 0.240
south  273    ``sym_in_data[16]``    in   M5     127.596  0.120    0.024 x 0.240
south  274    ``sym_in_data[17]``    in   M5     127.788  0.120    0.024 x 0.240
south  275    ``sym_in_data[18]``    in   M5     127.980  0.120    0.024 x 0.240
south  276    ``sym_in_data[19]``    in   M5     128.172  0.120    0.024 x 0.240
south  277    ``sym_in_data[20]``    in   M5     128.364  0.120    0.024 x 0.240
south  278    ``sym_in_data[21]``    in   M5     128.556  0.120    0.024 x 0.240
south  279    ``sym_in_data[22]``    in   M5     128.748  0.120    0.024 x 0.240
south  280    ``sym_in_data[23]``    in   M5     128.940  0.120    0.024 x 0.240
south  281    ``sym_in_data[24]``    in   M5     129.132  0.120    0.024 x 0.240
south  282    ``sym_in_data[25]``    in   M5     129.324  0.120    0.024 x 0.240
south  283    ``sym_in_data[26]``    in   M5     129.516  0.120    0.024 x 0.240
south  284    ``sym_in_data[27]``    in   M5     129.708  0.120    0.024 x 0.240
south  285    ``sym_in_data[28]``    in   M5     129.900  0.120    0.024 x 0.240
south  286    ``sym_in_data[29]``    in   M5     130.092  0.120    0.024 x 0.240
south  287    ``sym_in_data[30]``    in   M5     130.284  0.120    0.024 x 0.240
south  288    ``sym_in_data[31]``    in   M5     130.476  0.120    0.024 x 0.240
south  289    ``sym_in_data[32]``    in   M5     130.668  0.120    0.024 x 0.240
south  290    ``sym_in_data[33]``    in   M5     130.860  0.120    0.024 x 0.240
south  291    ``sym_in_data[34]``    in   M5     131.052  0.120    0.024 x 0.240
south  292    ``sym_in_data[35]``    in   M5     131.244  0.120    0.024 x 0.240
south  293    ``sym_in_data[36]``    in   M5     131.436  0.120    0.024 x 0.240
south  294    ``sym_in_data[37]``    in   M5     131.628  0.120    0.024 x 0.240
south  295    ``sym_in_data[38]``    in   M5     131.820  0.120    0.024 x 0.240
south  296    ``sym_in_data[39]``    in   M5     132.012  0.120    0.024 x 0.240
south  297    ``sym_in_data[40]``    in   M5     132.204  0.120    0.024 x 0.240
south  298    ``sym_in_data[41]``    in   M5     132.396  0.120    0.024 x 0.240
south  299    ``sym_in_data[42]``    in   M5     132.588  0.120    0.024 x 0.240
south  300    ``sym_in_data[43]``    in   M5     132.780  0.120    0.024 x 0.240
south  301    ``sym_in_data[44]``    in   M5     132.972  0.120    0.024 x 0.240
south  302    ``sym_in_data[45]``    in   M5     133.164  0.120    0.024 x 0.240
south  303    ``sym_in_data[46]``    in   M5     133.356  0.120    0.024 x 0.240
south  304    ``sym_in_data[47]``    in   M5     133.548  0.120    0.024 x 0.240
south  305    ``sym_in_data[48]``    in   M5     133.740  0.120    0.024 x 0.240
south  306    ``sym_in_data[49]``    in   M5     133.932  0.120    0.024 x 0.240
south  307    ``sym_in_data[50]``    in   M5     134.124  0.120    0.024 x 0.240
south  308    ``sym_in_data[51]``    in   M5     134.316  0.120    0.024 x 0.240
south  309    ``sym_in_data[52]``    in   M5     134.508  0.120    0.024 x 0.240
south  310    ``sym_in_data[53]``    in   M5     134.700  0.120    0.024 x 0.240
south  311    ``sym_in_data[54]``    in   M5     134.892  0.120    0.024 x 0.240
south  312    ``sym_in_data[55]``    in   M5     135.084  0.120    0.024 x 0.240
south  313    ``sym_in_data[56]``    in   M5     135.276  0.120    0.024 x 0.240
south  314    ``sym_in_data[57]``    in   M5     135.468  0.120    0.024 x 0.240
south  315    ``sym_in_data[58]``    in   M5     135.660  0.120    0.024 x 0.240
south  316    ``sym_in_data[59]``    in   M5     135.852  0.120    0.024 x 0.240
south  317    ``sym_in_data[60]``    in   M5     136.044  0.120    0.024 x 0.240
south  318    ``sym_in_data[61]``    in   M5     136.236  0.120    0.024 x 0.240
south  319    ``sym_in_data[62]``    in   M5     136.428  0.120    0.024 x 0.240
south  320    ``sym_in_data[63]``    in   M5     136.620  0.120    0.024 x 0.240
south  321    ``sym_in_data[64]``    in   M5     136.812  0.120    0.024 x 0.240
south  322    ``sym_in_data[65]``    in   M5     137.004  0.120    0.024 x 0.240
south  323    ``sym_in_data[66]``    in   M5     137.196  0.120    0.024 x 0.240
south  324    ``sym_in_data[67]``    in   M5     137.388  0.120    0.024 x 0.240
south  325    ``sym_in_data[68]``    in   M5     137.580  0.120    0.024 x 0.240
south  326    ``sym_in_data[69]``    in   M5     137.772  0.120    0.024 x 0.240
south  327    ``sym_in_data[70]``    in   M5     137.964  0.120    0.024 x 0.240
south  328    ``sym_in_data[71]``    in   M5     138.156  0.120    0.024 x 0.240
south  329    ``sym_in_data[72]``    in   M5     138.348  0.120    0.024 x 0.240
south  330    ``sym_in_data[73]``    in   M5     138.540  0.120    0.024 x 0.240
south  331    ``sym_in_data[74]``    in   M5     138.732  0.120    0.024 x 0.240
south  332    ``sym_in_data[75]``    in   M5     138.924  0.120    0.024 x 0.240
south  333    ``sym_in_data[76]``    in   M5     139.116  0.120    0.024 x 0.240
south  334    ``sym_in_data[77]``    in   M5     139.308  0.120    0.024 x 0.240
south  335    ``sym_in_data[78]``    in   M5     139.500  0.120    0.024 x 0.240
south  336    ``sym_in_data[79]``    in   M5     139.692  0.120    0.024 x 0.240
south  337    ``sym_in_data[80]``    in   M5     139.884  0.120    0.024 x 0.240
south  338    ``sym_in_data[81]``    in   M5     140.076  0.120    0.024 x 0.240
south  339    ``sym_in_data[82]``    in   M5     140.268  0.120    0.024 x 0.240
south  340    ``sym_in_data[83]``    in   M5     140.460  0.120    0.024 x 0.240
south  341    ``sym_in_data[84]``    in   M5     140.652  0.120    0.024 x 0.240
south  342    ``sym_in_data[85]``    in   M5     140.844  0.120    0.024 x 0.240
south  343    ``sym_in_data[86]``    in   M5     141.036  0.120    0.024 x 0.240
south  344    ``sym_in_data[87]``    in   M5     141.228  0.120    0.024 x 0.240
south  345    ``sym_in_data[88]``    in   M5     141.420  0.120    0.024 x 0.240
south  346    ``sym_in_data[89]``    in   M5     141.612  0.120    0.024 x 0.240
south  347    ``sym_in_data[90]``    in   M5     141.804  0.120    0.024 x 0.240
south  348    ``sym_in_data[91]``    in   M5     141.996  0.120    0.024 x 0.240
south  349    ``sym_in_data[92]``    in   M5     142.188  0.120    0.024 x 0.240
south  350    ``sym_in_data[93]``    in   M5     142.380  0.120    0.024 x 0.240
south  351    ``sym_in_data[94]``    in   M5     142.572  0.120    0.024 x 0.240
south  352    ``sym_in_data[95]``    in   M5     142.764  0.120    0.024 x 0.240
south  353    ``sym_in_data[96]``    in   M5     142.956  0.120    0.024 x 0.240
south  354    ``sym_in_data[97]``    in   M5     143.148  0.120    0.024 x 0.240
south  355    ``sym_in_data[98]``    in   M5     143.340  0.120    0.024 x 0.240
south  356    ``sym_in_data[99]``    in   M5     143.532  0.120    0.024 x 0.240
south  357    ``sym_in_data[100]``   in   M5     143.724  0.120    0.024 x 0.240
south  358    ``sym_in_data[101]``   in   M5     143.916  0.120    0.024 x 0.240
south  359    ``sym_in_data[102]``   in   M5     144.108  0.120    0.024 x 0.240
south  360    ``sym_in_data[103]``   in   M5     144.300  0.120    0.024 x 0.240
south  361    ``sym_in_data[104]``   in   M5     144.492  0.120    0.024 x 0.240
south  362    ``sym_in_data[105]``   in   M5     144.684  0.120    0.024 x 0.240
south  363    ``sym_in_data[106]``   in   M5     144.876  0.120    0.024 x 0.240
south  364    ``sym_in_data[107]``   in   M5     145.068  0.120    0.024 x 0.240
south  365    ``sym_in_data[108]``   in   M5     145.260  0.120    0.024 x 0.240
south  366    ``sym_in_data[109]``   in   M5     145.452  0.120    0.024 x 0.240
south  367    ``sym_in_data[110]``   in   M5     145.644  0.120    0.024 x 0.240
south  368    ``sym_in_data[111]``   in   M5     145.836  0.120    0.024 x 0.240
south  369    ``sym_in_data[112]``   in   M5     146.028  0.120    0.024 x 0.240
south  370    ``sym_in_data[113]``   in   M5     146.220  0.120    0.024 x 0.240
south  371    ``sym_in_data[114]``   in   M5     146.412  0.120    0.024 x 0.240
south  372    ``sym_in_data[115]``   in   M5     146.604  0.120    0.024 x 0.240
south  373    ``sym_in_data[116]``   in   M5     146.796  0.120    0.024 x 0.240
south  374    ``sym_in_data[117]``   in   M5     146.988  0.120    0.024 x 0.240
south  375    ``sym_in_data[118]``   in   M5     147.180  0.120    0.024 x 0.240
south  376    ``sym_in_data[119]``   in   M5     147.372  0.120    0.024 x 0.240
south  377    ``mat_ready``          in   M5     147.564  0.120    0.024 x 0.240
south  378    ``mat_valid``          out  M5     147.756  0.120    0.024 x 0.240
south  379    ``mat_bin[0]``         out  M5     147.948  0.120    0.024 x 0.240
south  380    ``mat_bin[1]``         out  M5     148.140  0.120    0.024 x 0.240
south  381    ``mat_bin[2]``         out  M5     148.332  0.120    0.024 x 0.240
south  382    ``mat_bin[3]``         out  M5     148.524  0.120    0.024 x 0.240
south  383    ``mat_bin[4]``         out  M5     148.716  0.120    0.024 x 0.240
south  384    ``mat_bin[5]``         out  M5     148.908  0.120    0.024 x 0.240
south  385    ``mat_bin[6]``         out  M5     149.100  0.120    0.024 x 0.240
south  386    ``sym_in_data[120]``   in   M5     149.292  0.120    0.024 x 0.240
south  387    ``sym_in_data[121]``   in   M5     149.484  0.120    0.024 x 0.240
south  388    ``sym_in_data[122]``   in   M5     149.676  0.120    0.024 x 0.240
south  389    ``sym_in_data[123]``   in   M5     149.868  0.120    0.024 x 0.240
south  390    ``sym_in_data[124]``   in   M5     150.060  0.120    0.024 x 0.240
south  391    ``sym_in_data[125]``   in   M5     150.252  0.120    0.024 x 0.240
south  392    ``sym_in_data[126]``   in   M5     150.444  0.120    0.024 x 0.240
south  393    ``sym_in_data[127]``   in   M5     150.636  0.120    0.024 x 0.240
south  394    ``sym_in_data[128]``   in   M5     150.828  0.120    0.024 x 0.240
south  395    ``sym_in_data[129]``   in   M5     151.020  0.120    0.024 x 0.240
south  396    ``sym_in_data[130]``   in   M5     151.212  0.120    0.024 x 0.240
south  397    ``sym_in_data[131]``   in   M5     151.404  0.120    0.024 x 0.240
south  398    ``sym_in_data[132]``   in   M5     151.596  0.120    0.024 x 0.240
south  399    ``sym_in_data[133]``   in   M5     151.788  0.120    0.024 x 0.240
south  400    ``sym_in_data[134]``   in   M5     151.980  0.120    0.024 x 0.240
south  401    ``sym_in_data[135]``   in   M5     152.172  0.120    0.024 x 0.240
south  402    ``sym_in_data[136]``   in   M5     152.364  0.120    0.024 x 0.240
south  403    ``sym_in_data[137]``   in   M5     152.556  0.120    0.024 x 0.240
south  404    ``sym_in_data[138]``   in   M5     152.748  0.120    0.024 x 0.240
south  405    ``sym_in_data[139]``   in   M5     152.940  0.120    0.024 x 0.240
south  406    ``sym_in_data[140]``   in   M5     153.132  0.120    0.024 x 0.240
south  407    ``sym_in_data[141]``   in   M5     153.324  0.120    0.024 x 0.240
south  408    ``sym_in_data[142]``   in   M5     153.516  0.120    0.024 x 0.240
south  409    ``sym_in_data[143]``   in   M5     153.708  0.120    0.024 x 0.240
south  410    ``sym_in_data[144]``   in   M5     153.900  0.120    0.024 x 0.240
south  411    ``sym_in_data[145]``   in   M5     154.092  0.120    0.024 x 0.240
south  412    ``sym_in_data[146]``   in   M5     154.284  0.120    0.024 x 0.240
south  413    ``sym_in_data[147]``   in   M5     154.476  0.120    0.024 x 0.240
south  414    ``sym_in_data[148]``   in   M5     154.668  0.120    0.024 x 0.240
south  415    ``sym_in_data[149]``   in   M5     154.860  0.120    0.024 x 0.240
south  416    ``sym_in_data[150]``   in   M5     155.052  0.120    0.024 x 0.240
south  417    ``sym_in_data[151]``   in   M5     155.244  0.120    0.024 x 0.240
south  418    ``sym_in_data[152]``   in   M5     155.436  0.120    0.024 x 0.240
south  419    ``sym_in_data[153]``   in   M5     155.628  0.120    0.024 x 0.240
south  420    ``sym_in_data[154]``   in   M5     155.820  0.120    0.024 x 0.240
south  421    ``sym_in_data[155]``   in   M5     156.012  0.120    0.024 x 0.240
south  422    ``sym_in_data[156]``   in   M5     156.204  0.120    0.024 x 0.240
south  423    ``sym_in_data[157]``   in   M5     156.396  0.120    0.024 x 0.240
south  424    ``sym_in_data[158]``   in   M5     156.588  0.120    0.024 x 0.240
south  425    ``sym_in_data[159]``   in   M5     156.780  0.120    0.024 x 0.240
south  426    ``sym_in_data[160]``   in   M5     156.972  0.120    0.024 x 0.240
south  427    ``sym_in_data[161]``   in   M5     157.164  0.120    0.024 x 0.240
south  428    ``sym_in_data[162]``   in   M5     157.356  0.120    0.024 x 0.240
south  429    ``sym_in_data[163]``   in   M5     157.548  0.120    0.024 x 0.240
south  430    ``sym_in_data[164]``   in   M5     157.740  0.120    0.024 x 0.240
south  431    ``sym_in_data[165]``   in   M5     157.932  0.120    0.024 x 0.240
south  432    ``sym_in_data[166]``   in   M5     158.124  0.120    0.024 x 0.240
south  433    ``sym_in_data[167]``   in   M5     158.316  0.120    0.024 x 0.240
south  434    ``sym_in_data[168]``   in   M5     158.508  0.120    0.024 x 0.240
south  435    ``sym_in_data[169]``   in   M5     158.700  0.120    0.024 x 0.240
south  436    ``sym_in_data[170]``   in   M5     158.892  0.120    0.024 x 0.240
south  437    ``sym_in_data[171]``   in   M5     159.084  0.120    0.024 x 0.240
south  438    ``sym_in_data[172]``   in   M5     159.276  0.120    0.024 x 0.240
south  439    ``sym_in_data[173]``   in   M5     159.468  0.120    0.024 x 0.240
south  440    ``sym_in_data[174]``   in   M5     159.660  0.120    0.024 x 0.240
south  441    ``sym_in_data[175]``   in   M5     159.852  0.120    0.024 x 0.240
south  442    ``sym_in_data[176]``   in   M5     160.044  0.120    0.024 x 0.240
south  443    ``sym_in_data[177]``   in   M5     160.236  0.120    0.024 x 0.240
south  444    ``sym_in_data[178]``   in   M5     160.428  0.120    0.024 x 0.240
south  445    ``sym_in_data[179]``   in   M5     160.620  0.120    0.024 x 0.240
south  446    ``sym_in_data[180]``   in   M5     160.812  0.120    0.024 x 0.240
south  447    ``sym_in_data[181]``   in   M5     161.004  0.120    0.024 x 0.240
south  448    ``sym_in_data[182]``   in   M5     161.196  0.120    0.024 x 0.240
south  449    ``sym_in_data[183]``   in   M5     161.388  0.120    0.024 x 0.240
south  450    ``sym_in_data[184]``   in   M5     161.580  0.120    0.024 x 0.240
south  451    ``sym_in_data[185]``   in   M5     161.772  0.120    0.024 x 0.240
south  452    ``sym_in_data[186]``   in   M5     161.964  0.120    0.024 x 0.240
south  453    ``sym_in_data[187]``   in   M5     162.156  0.120    0.024 x 0.240
south  454    ``sym_in_data[188]``   in   M5     162.348  0.120    0.024 x 0.240
south  455    ``sym_in_data[189]``   in   M5     162.540  0.120    0.024 x 0.240
south  456    ``sym_in_data[190]``   in   M5     162.732  0.120    0.024 x 0.240
south  457    ``sym_in_data[191]``   in   M5     162.924  0.120    0.024 x 0.240
south  458    ``sym_in_data[192]``   in   M5     163.116  0.120    0.024 x 0.240
south  459    ``sym_in_data[193]``   in   M5     163.308  0.120    0.024 x 0.240
south  460    ``sym_in_data[194]``   in   M5     163.500  0.120    0.024 x 0.240
south  461    ``sym_in_data[195]``   in   M5     163.692  0.120    0.024 x 0.240
south  462    ``sym_in_data[196]``   in   M5     163.884  0.120    0.024 x 0.240
south  463    ``sym_in_data[197]``   in   M5     164.076  0.120    0.024 x 0.240
south  464    ``sym_in_data[198]``   in   M5     164.268  0.120    0.024 x 0.240
south  465    ``sym_in_data[199]``   in   M5     164.460  0.120    0.024 x 0.240
south  466    ``sym_in_data[200]``   in   M5     164.652  0.120    0.024 x 0.240
south  467    ``sym_in_data[201]``   in   M5     164.844  0.120    0.024 x 0.240
south  468    ``sym_in_data[202]``   in   M5     165.036  0.120    0.024 x 0.240
south  469    ``sym_in_data[203]``   in   M5     165.228  0.120    0.024 x 0.240
south  470    ``sym_in_data[204]``   in   M5     165.420  0.120    0.024 x 0.240
south  471    ``sym_in_data[205]``   in   M5     165.612  0.120    0.024 x 0.240
south  472    ``sym_in_data[206]``   in   M5     165.804  0.120    0.024 x 0.240
south  473    ``sym_in_data[207]``   in   M5     165.996  0.120    0.024 x 0.240
south  474    ``sym_in_data[208]``   in   M5     166.188  0.120    0.024 x 0.240
south  475    ``sym_in_data[209]``   in   M5     166.380  0.120    0.024 x 0.240
south  476    ``sym_in_data[210]``   in   M5     166.572  0.120    0.024 x 0.240
south  477    ``sym_in_data[211]``   in   M5     166.764  0.120    0.024 x 0.240
south  478    ``sym_in_data[212]``   in   M5     166.956  0.120    0.024 x 0.240
south  479    ``sym_in_data[213]``   in   M5     167.148  0.120    0.024 x 0.240
south  480    ``sym_in_data[214]``   in   M5     167.340  0.120    0.024 x 0.240
south  481    ``sym_in_data[215]``   in   M5     167.532  0.120    0.024 x 0.240
south  482    ``sym_in_data[216]``   in   M5     167.724  0.120    0.024 x 0.240
south  483    ``sym_in_data[217]``   in   M5     167.916  0.120    0.024 x 0.240
south  484    ``sym_in_data[218]``   in   M5     168.108  0.120    0.024 x 0.240
south  485    ``sym_in_data[219]``   in   M5     168.300  0.120    0.024 x 0.240
south  486    ``sym_in_data[220]``   in   M5     168.492  0.120    0.024 x 0.240
south  487    ``sym_in_data[221]``   in   M5     168.684  0.120    0.024 x 0.240
south  488    ``sym_in_data[222]``   in   M5     168.876  0.120    0.024 x 0.240
south  489    ``sym_in_data[223]``   in   M5     169.068  0.120    0.024 x 0.240
south  490    ``sym_in_data[224]``   in   M5     169.260  0.120    0.024 x 0.240
south  491    ``sym_in_data[225]``   in   M5     169.452  0.120    0.024 x 0.240
south  492    ``sym_in_data[226]``   in   M5     169.644  0.120    0.024 x 0.240
south  493    ``sym_in_data[227]``   in   M5     169.836  0.120    0.024 x 0.240
south  494    ``sym_in_data[228]``   in   M5     170.028  0.120    0.024 x 0.240
south  495    ``sym_in_data[229]``   in   M5     170.220  0.120    0.024 x 0.240
south  496    ``sym_in_data[230]``   in   M5     170.412  0.120    0.024 x 0.240
south  497    ``sym_in_data[231]``   in   M5     170.604  0.120    0.024 x 0.240
south  498    ``sym_in_data[232]``   in   M5     170.796  0.120    0.024 x 0.240
south  499    ``sym_in_data[233]``   in   M5     170.988  0.120    0.024 x 0.240
south  500    ``sym_in_data[234]``   in   M5     171.180  0.120    0.024 x 0.240
south  501    ``sym_in_data[235]``   in   M5     171.372  0.120    0.024 x 0.240
south  502    ``sym_in_data[236]``   in   M5     171.564  0.120    0.024 x 0.240
south  503    ``sym_in_data[237]``   in   M5     171.756  0.120    0.024 x 0.240
south  504    ``sym_in_data[238]``   in   M5     171.948  0.120    0.024 x 0.240
south  505    ``sym_in_data[239]``   in   M5     172.140  0.120    0.024 x 0.240
south  506    ``sym_in_valid``       in   M5     172.332  0.120    0.024 x 0.240
south  507    ``mat_data[256]``      out  M5     172.524  0.120    0.024 x 0.240
south  508    ``mat_data[257]``      out  M5     172.812  0.120    0.024 x 0.240
south  509    ``mat_data[258]``      out  M5     173.100  0.120    0.024 x 0.240
south  510    ``mat_data[259]``      out  M5     173.388  0.120    0.024 x 0.240
south  511    ``mat_data[260]``      out  M5     173.676  0.120    0.024 x 0.240
south  512    ``mat_data[261]``      out  M5     173.964  0.120    0.024 x 0.240
south  513    ``mat_data[262]``      out  M5     174.252  0.120    0.024 x 0.240
south  514    ``mat_data[263]``      out  M5     174.540  0.120    0.024 x 0.240
south  515    ``mat_data[264]``      out  M5     174.828  0.120    0.024 x 0.240
south  516    ``mat_data[265]``      out  M5     175.116  0.120    0.024 x 0.240
south  517    ``mat_data[266]``      out  M5     175.404  0.120    0.024 x 0.240
south  518    ``mat_data[267]``      out  M5     175.692  0.120    0.024 x 0.240
south  519    ``mat_data[268]``      out  M5     175.980  0.120    0.024 x 0.240
south  520    ``mat_data[269]``      out  M5     176.268  0.120    0.024 x 0.240
south  521    ``mat_data[270]``      out  M5     176.556  0.120    0.024 x 0.240
south  522    ``mat_data[271]``      out  M5     176.844  0.120    0.024 x 0.240
south  523    ``mat_data[272]``      out  M5     177.132  0.120    0.024 x 0.240
south  524    ``mat_data[273]``      out  M5     177.420  0.120    0.024 x 0.240
south  525    ``mat_data[274]``      out  M5     177.708  0.120    0.024 x 0.240
south  526    ``mat_data[275]``      out  M5     177.996  0.120    0.024 x 0.240
south  527    ``mat_data[276]``      out  M5     178.284  0.120    0.024 x 0.240
south  528    ``mat_data[277]``      out  M5     178.572  0.120    0.024 x 0.240
south  529    ``mat_data[278]``      out  M5     178.860  0.120    0.024 x 0.240
south  530    ``mat_data[279]``      out  M5     179.148  0.120    0.024 x 0.240
south  531    ``mat_data[280]``      out  M5     179.436  0.120    0.024 x 0.240
south  532    ``mat_data[281]``      out  M5     179.724  0.120    0.024 x 0.240
south  533    ``mat_data[282]``      out  M5     180.012  0.120    0.024 x 0.240
south  534    ``mat_data[283]``      out  M5     180.300  0.120    0.024 x 0.240
south  535    ``mat_data[284]``      out  M5     180.588  0.120    0.024 x 0.240
south  536    ``mat_data[285]``      out  M5     180.876  0.120    0.024 x 0.240
south  537    ``mat_data[286]``      out  M5     181.164  0.120    0.024 x 0.240
south  538    ``mat_data[287]``      out  M5     181.452  0.120    0.024 x 0.240
south  539    ``mat_data[288]``      out  M5     181.740  0.120    0.024 x 0.240
south  540    ``mat_data[289]``      out  M5     182.028  0.120    0.024 x 0.240
south  541    ``mat_data[290]``      out  M5     182.316  0.120    0.024 x 0.240
south  542    ``mat_data[291]``      out  M5     182.604  0.120    0.024 x 0.240
south  543    ``mat_data[292]``      out  M5     182.892  0.120    0.024 x 0.240
south  544    ``mat_data[293]``      out  M5     183.180  0.120    0.024 x 0.240
south  545    ``mat_data[294]``      out  M5     183.468  0.120    0.024 x 0.240
south  546    ``mat_data[295]``      out  M5     183.756  0.120    0.024 x 0.240
south  547    ``mat_data[296]``      out  M5     184.044  0.120    0.024 x 0.240
south  548    ``mat_data[297]``      out  M5     184.332  0.120    0.024 x 0.240
south  549    ``mat_data[298]``      out  M5     184.620  0.120    0.024 x 0.240
south  550    ``mat_data[299]``      out  M5     184.908  0.120    0.024 x 0.240
south  551    ``mat_data[300]``      out  M5     185.196  0.120    0.024 x 0.240
south  552    ``mat_data[301]``      out  M5     185.484  0.120    0.024 x 0.240
south  553    ``mat_data[302]``      out  M5     185.772  0.120    0.024 x 0.240
south  554    ``mat_data[303]``      out  M5     186.060  0.120    0.024 x 0.240
south  555    ``mat_data[304]``      out  M5     186.348  0.120    0.024 x 0.240
south  556    ``mat_data[305]``      out  M5     186.636  0.120    0.024 x 0.240
south  557    ``mat_data[306]``      out  M5     186.924  0.120    0.024 x 0.240
south  558    ``mat_data[307]``      out  M5     187.212  0.120    0.024 x 0.240
south  559    ``mat_data[308]``      out  M5     187.500  0.120    0.024 x 0.240
south  560    ``mat_data[309]``      out  M5     187.788  0.120    0.024 x 0.240
south  561    ``mat_data[310]``      out  M5     188.076  0.120    0.024 x 0.240
south  562    ``mat_data[311]``      out  M5     188.364  0.120    0.024 x 0.240
south  563    ``mat_data[312]``      out  M5     188.652  0.120    0.024 x 0.240
south  564    ``mat_data[313]``      out  M5     188.940  0.120    0.024 x 0.240
south  565    ``mat_data[314]``      out  M5     189.228  0.120    0.024 x 0.240
south  566    ``mat_data[315]``      out  M5     189.516  0.120    0.024 x 0.240
south  567    ``mat_data[316]``      out  M5     189.804  0.120    0.024 x 0.240
south  568    ``mat_data[317]``      out  M5     190.092  0.120    0.024 x 0.240
south  569    ``mat_data[318]``      out  M5     190.380  0.120    0.024 x 0.240
south  570    ``mat_data[319]``      out  M5     190.668  0.120    0.024 x 0.240
south  571    ``mat_data[320]``      out  M5     190.956  0.120    0.024 x 0.240
south  572    ``mat_data[321]``      out  M5     191.244  0.120    0.024 x 0.240
south  573    ``mat_data[322]``      out  M5     191.532  0.120    0.024 x 0.240
south  574    ``mat_data[323]``      out  M5     191.820  0.120    0.024 x 0.240
south  575    ``mat_data[324]``      out  M5     192.108  0.120    0.024 x 0.240
south  576    ``mat_data[325]``      out  M5     192.396  0.120    0.024 x 0.240
south  577    ``mat_data[326]``      out  M5     192.684  0.120    0.024 x 0.240
south  578    ``mat_data[327]``      out  M5     192.972  0.120    0.024 x 0.240
south  579    ``mat_data[328]``      out  M5     193.260  0.120    0.024 x 0.240
south  580    ``mat_data[329]``      out  M5     193.548  0.120    0.024 x 0.240
south  581    ``mat_data[330]``      out  M5     193.836  0.120    0.024 x 0.240
south  582    ``mat_data[331]``      out  M5     194.124  0.120    0.024 x 0.240
south  583    ``mat_data[332]``      out  M5     194.412  0.120    0.024 x 0.240
south  584    ``mat_data[333]``      out  M5     194.700  0.120    0.024 x 0.240
south  585    ``mat_data[334]``      out  M5     194.988  0.120    0.024 x 0.240
south  586    ``mat_data[335]``      out  M5     195.276  0.120    0.024 x 0.240
south  587    ``mat_data[336]``      out  M5     195.564  0.120    0.024 x 0.240
south  588    ``mat_data[337]``      out  M5     195.852  0.120    0.024 x 0.240
south  589    ``mat_data[338]``      out  M5     196.140  0.120    0.024 x 0.240
south  590    ``mat_data[339]``      out  M5     196.428  0.120    0.024 x 0.240
south  591    ``mat_data[340]``      out  M5     196.716  0.120    0.024 x 0.240
south  592    ``mat_data[341]``      out  M5     197.004  0.120    0.024 x 0.240
south  593    ``mat_data[342]``      out  M5     197.292  0.120    0.024 x 0.240
south  594    ``mat_data[343]``      out  M5     197.580  0.120    0.024 x 0.240
south  595    ``mat_data[344]``      out  M5     197.868  0.120    0.024 x 0.240
south  596    ``mat_data[345]``      out  M5     198.156  0.120    0.024 x 0.240
south  597    ``mat_data[346]``      out  M5     198.444  0.120    0.024 x 0.240
south  598    ``mat_data[347]``      out  M5     198.732  0.120    0.024 x 0.240
south  599    ``mat_data[348]``      out  M5     199.020  0.120    0.024 x 0.240
south  600    ``mat_data[349]``      out  M5     199.308  0.120    0.024 x 0.240
south  601    ``mat_data[350]``      out  M5     199.596  0.120    0.024 x 0.240
south  602    ``mat_data[351]``      out  M5     199.884  0.120    0.024 x 0.240
south  603    ``mat_data[352]``      out  M5     200.172  0.120    0.024 x 0.240
south  604    ``mat_data[353]``      out  M5     200.460  0.120    0.024 x 0.240
south  605    ``mat_data[354]``      out  M5     200.748  0.120    0.024 x 0.240
south  606    ``mat_data[355]``      out  M5     201.036  0.120    0.024 x 0.240
south  607    ``mat_data[356]``      out  M5     201.324  0.120    0.024 x 0.240
south  608    ``mat_data[357]``      out  M5     201.612  0.120    0.024 x 0.240
south  609    ``mat_data[358]``      out  M5     201.900  0.120    0.024 x 0.240
south  610    ``mat_data[359]``      out  M5     202.188  0.120    0.024 x 0.240
south  611    ``mat_data[360]``      out  M5     202.476  0.120    0.024 x 0.240
south  612    ``mat_data[361]``      out  M5     202.764  0.120    0.024 x 0.240
south  613    ``mat_data[362]``      out  M5     203.052  0.120    0.024 x 0.240
south  614    ``mat_data[363]``      out  M5     203.340  0.120    0.024 x 0.240
south  615    ``mat_data[364]``      out  M5     203.628  0.120    0.024 x 0.240
south  616    ``mat_data[365]``      out  M5     203.916  0.120    0.024 x 0.240
south  617    ``mat_data[366]``      out  M5     204.204  0.120    0.024 x 0.240
south  618    ``mat_data[367]``      out  M5     204.492  0.120    0.024 x 0.240
south  619    ``mat_data[368]``      out  M5     204.780  0.120    0.024 x 0.240
south  620    ``mat_data[369]``      out  M5     205.068  0.120    0.024 x 0.240
south  621    ``mat_data[370]``      out  M5     205.356  0.120    0.024 x 0.240
south  622    ``mat_data[371]``      out  M5     205.644  0.120    0.024 x 0.240
south  623    ``mat_data[372]``      out  M5     205.932  0.120    0.024 x 0.240
south  624    ``mat_data[373]``      out  M5     206.220  0.120    0.024 x 0.240
south  625    ``mat_data[374]``      out  M5     206.508  0.120    0.024 x 0.240
south  626    ``mat_data[375]``      out  M5     206.796  0.120    0.024 x 0.240
south  627    ``mat_data[376]``      out  M5     207.084  0.120    0.024 x 0.240
south  628    ``mat_data[377]``      out  M5     207.372  0.120    0.024 x 0.240
south  629    ``mat_data[378]``      out  M5     207.660  0.120    0.024 x 0.240
south  630    ``mat_data[379]``      out  M5     207.948  0.120    0.024 x 0.240
south  631    ``mat_data[380]``      out  M5     208.236  0.120    0.024 x 0.240
south  632    ``mat_data[381]``      out  M5     208.524  0.120    0.024 x 0.240
south  633    ``mat_data[382]``      out  M5     208.812  0.120    0.024 x 0.240
south  634    ``mat_data[383]``      out  M5     209.100  0.120    0.024 x 0.240
south  635    ``mat_data[384]``      out  M5     209.388  0.120    0.024 x 0.240
south  636    ``mat_data[385]``      out  M5     209.676  0.120    0.024 x 0.240
south  637    ``mat_data[386]``      out  M5     209.964  0.120    0.024 x 0.240
south  638    ``mat_data[387]``      out  M5     210.252  0.120    0.024 x 0.240
south  639    ``mat_data[388]``      out  M5     210.540  0.120    0.024 x 0.240
south  640    ``mat_data[389]``      out  M5     210.828  0.120    0.024 x 0.240
south  641    ``mat_data[390]``      out  M5     211.116  0.120    0.024 x 0.240
south  642    ``mat_data[391]``      out  M5     211.404  0.120    0.024 x 0.240
south  643    ``mat_data[392]``      out  M5     211.692  0.120    0.024 x 0.240
south  644    ``mat_data[393]``      out  M5     211.980  0.120    0.024 x 0.240
south  645    ``mat_data[394]``      out  M5     212.268  0.120    0.024 x 0.240
south  646    ``mat_data[395]``      out  M5     212.556  0.120    0.024 x 0.240
south  647    ``mat_data[396]``      out  M5     212.844  0.120    0.024 x 0.240
south  648    ``mat_data[397]``      out  M5     213.132  0.120    0.024 x 0.240
south  649    ``mat_data[398]``      out  M5     213.420  0.120    0.024 x 0.240
south  650    ``mat_data[399]``      out  M5     213.708  0.120    0.024 x 0.240
south  651    ``mat_data[400]``      out  M5     213.996  0.120    0.024 x 0.240
south  652    ``mat_data[401]``      out  M5     214.284  0.120    0.024 x 0.240
south  653    ``mat_data[402]``      out  M5     214.572  0.120    0.024 x 0.240
south  654    ``mat_data[403]``      out  M5     214.860  0.120    0.024 x 0.240
south  655    ``mat_data[404]``      out  M5     215.148  0.120    0.024 x 0.240
south  656    ``mat_data[405]``      out  M5     215.436  0.120    0.024 x 0.240
south  657    ``mat_data[406]``      out  M5     215.724  0.120    0.024 x 0.240
south  658    ``mat_data[407]``      out  M5     216.012  0.120    0.024 x 0.240
south  659    ``mat_data[408]``      out  M5     216.300  0.120    0.024 x 0.240
south  660    ``mat_data[409]``      out  M5     216.588  0.120    0.024 x 0.240
south  661    ``mat_data[410]``      out  M5     216.876  0.120    0.024 x 0.240
south  662    ``mat_data[411]``      out  M5     217.164  0.120    0.024 x 0.240
south  663    ``mat_data[412]``      out  M5     217.452  0.120    0.024 x 0.240
south  664    ``mat_data[413]``      out  M5     217.740  0.120    0.024 x 0.240
south  665    ``mat_data[414]``      out  M5     218.028  0.120    0.024 x 0.240
south  666    ``mat_data[415]``      out  M5     218.316  0.120    0.024 x 0.240
south  667    ``mat_data[416]``      out  M5     218.604  0.120    0.024 x 0.240
south  668    ``mat_data[417]``      out  M5     218.892  0.120    0.024 x 0.240
south  669    ``mat_data[418]``      out  M5     219.180  0.120    0.024 x 0.240
south  670    ``mat_data[419]``      out  M5     219.468  0.120    0.024 x 0.240
south  671    ``mat_data[420]``      out  M5     219.756  0.120    0.024 x 0.240
south  672    ``mat_data[421]``      out  M5     220.044  0.120    0.024 x 0.240
south  673    ``mat_data[422]``      out  M5     220.332  0.120    0.024 x 0.240
south  674    ``mat_data[423]``      out  M5     220.620  0.120    0.024 x 0.240
south  675    ``mat_data[424]``      out  M5     220.908  0.120    0.024 x 0.240
south  676    ``mat_data[425]``      out  M5     221.196  0.120    0.024 x 0.240
south  677    ``mat_data[426]``      out  M5     221.484  0.120    0.024 x 0.240
south  678    ``mat_data[427]``      out  M5     221.772  0.120    0.024 x 0.240
south  679    ``mat_data[428]``      out  M5     222.060  0.120    0.024 x 0.240
south  680    ``mat_data[429]``      out  M5     222.348  0.120    0.024 x 0.240
south  681    ``mat_data[430]``      out  M5     222.636  0.120    0.024 x 0.240
south  682    ``mat_data[431]``      out  M5     222.924  0.120    0.024 x 0.240
south  683    ``mat_data[432]``      out  M5     223.212  0.120    0.024 x 0.240
south  684    ``mat_data[433]``      out  M5     223.500  0.120    0.024 x 0.240
south  685    ``mat_data[434]``      out  M5     223.788  0.120    0.024 x 0.240
south  686    ``mat_data[435]``      out  M5     224.076  0.120    0.024 x 0.240
south  687    ``mat_data[436]``      out  M5     224.364  0.120    0.024 x 0.240
south  688    ``mat_data[437]``      out  M5     224.652  0.120    0.024 x 0.240
south  689    ``mat_data[438]``      out  M5     224.940  0.120    0.024 x 0.240
south  690    ``mat_data[439]``      out  M5     225.228  0.120    0.024 x 0.240
south  691    ``mat_data[440]``      out  M5     225.516  0.120    0.024 x 0.240
south  692    ``mat_data[441]``      out  M5     225.804  0.120    0.024 x 0.240
south  693    ``mat_data[442]``      out  M5     226.092  0.120    0.024 x 0.240
south  694    ``mat_data[443]``      out  M5     226.380  0.120    0.024 x 0.240
south  695    ``mat_data[444]``      out  M5     226.668  0.120    0.024 x 0.240
south  696    ``mat_data[445]``      out  M5     226.956  0.120    0.024 x 0.240
south  697    ``mat_data[446]``      out  M5     227.244  0.120    0.024 x 0.240
south  698    ``mat_data[447]``      out  M5     227.532  0.120    0.024 x 0.240
south  699    ``mat_data[448]``      out  M5     227.820  0.120    0.024 x 0.240
south  700    ``mat_data[449]``      out  M5     228.108  0.120    0.024 x 0.240
south  701    ``mat_data[450]``      out  M5     228.396  0.120    0.024 x 0.240
south  702    ``mat_data[451]``      out  M5     228.684  0.120    0.024 x 0.240
south  703    ``mat_data[452]``      out  M5     228.972  0.120    0.024 x 0.240
south  704    ``mat_data[453]``      out  M5     229.260  0.120    0.024 x 0.240
south  705    ``mat_data[454]``      out  M5     229.548  0.120    0.024 x 0.240
south  706    ``mat_data[455]``      out  M5     229.836  0.120    0.024 x 0.240
south  707    ``mat_data[456]``      out  M5     230.124  0.120    0.024 x 0.240
south  708    ``mat_data[457]``      out  M5     230.412  0.120    0.024 x 0.240
south  709    ``mat_data[458]``      out  M5     230.700  0.120    0.024 x 0.240
south  710    ``mat_data[459]``      out  M5     230.988  0.120    0.024 x 0.240
south  711    ``mat_data[460]``      out  M5     231.276  0.120    0.024 x 0.240
south  712    ``mat_data[461]``      out  M5     231.564  0.120    0.024 x 0.240
south  713    ``mat_data[462]``      out  M5     231.852  0.120    0.024 x 0.240
south  714    ``mat_data[463]``      out  M5     232.140  0.120    0.024 x 0.240
south  715    ``mat_data[464]``      out  M5     232.428  0.120    0.024 x 0.240
south  716    ``mat_data[465]``      out  M5     232.716  0.120    0.024 x 0.240
south  717    ``mat_data[466]``      out  M5     233.004  0.120    0.024 x 0.240
south  718    ``mat_data[467]``      out  M5     233.292  0.120    0.024 x 0.240
south  719    ``mat_data[468]``      out  M5     233.580  0.120    0.024 x 0.240
south  720    ``mat_data[469]``      out  M5     233.868  0.120    0.024 x 0.240
south  721    ``mat_data[470]``      out  M5     234.156  0.120    0.024 x 0.240
south  722    ``mat_data[471]``      out  M5     234.444  0.120    0.024 x 0.240
south  723    ``mat_data[472]``      out  M5     234.732  0.120    0.024 x 0.240
south  724    ``mat_data[473]``      out  M5     235.020  0.120    0.024 x 0.240
south  725    ``mat_data[474]``      out  M5     235.308  0.120    0.024 x 0.240
south  726    ``mat_data[475]``      out  M5     235.596  0.120    0.024 x 0.240
south  727    ``mat_data[476]``      out  M5     235.884  0.120    0.024 x 0.240
south  728    ``mat_data[477]``      out  M5     236.172  0.120    0.024 x 0.240
south  729    ``mat_data[478]``      out  M5     236.460  0.120    0.024 x 0.240
south  730    ``mat_data[479]``      out  M5     236.748  0.120    0.024 x 0.240
south  731    ``mat_data[480]``      out  M5     237.036  0.120    0.024 x 0.240
south  732    ``mat_data[481]``      out  M5     237.324  0.120    0.024 x 0.240
south  733    ``mat_data[482]``      out  M5     237.612  0.120    0.024 x 0.240
south  734    ``mat_data[483]``      out  M5     237.900  0.120    0.024 x 0.240
south  735    ``mat_data[484]``      out  M5     238.188  0.120    0.024 x 0.240
south  736    ``mat_data[485]``      out  M5     238.476  0.120    0.024 x 0.240
south  737    ``mat_data[486]``      out  M5     238.764  0.120    0.024 x 0.240
south  738    ``mat_data[487]``      out  M5     239.052  0.120    0.024 x 0.240
south  739    ``mat_data[488]``      out  M5     239.340  0.120    0.024 x 0.240
south  740    ``mat_data[489]``      out  M5     239.628  0.120    0.024 x 0.240
south  741    ``mat_data[490]``      out  M5     239.916  0.120    0.024 x 0.240
south  742    ``mat_data[491]``      out  M5     240.204  0.120    0.024 x 0.240
south  743    ``mat_data[492]``      out  M5     240.492  0.120    0.024 x 0.240
south  744    ``mat_data[493]``      out  M5     240.780  0.120    0.024 x 0.240
south  745    ``mat_data[494]``      out  M5     241.068  0.120    0.024 x 0.240
south  746    ``mat_data[495]``      out  M5     241.356  0.120    0.024 x 0.240
south  747    ``mat_data[496]``      out  M5     241.644  0.120    0.024 x 0.240
south  748    ``mat_data[497]``      out  M5     241.932  0.120    0.024 x 0.240
south  749    ``mat_data[498]``      out  M5     242.220  0.120    0.024 x 0.240
south  750    ``mat_data[499]``      out  M5     242.508  0.120    0.024 x 0.240
south  751    ``mat_data[500]``      out  M5     242.796  0.120    0.024 x 0.240
south  752    ``mat_data[501]``      out  M5     243.084  0.120    0.024 x 0.240
south  753    ``mat_data[502]``      out  M5     243.372  0.120    0.024 x 0.240
south  754    ``mat_data[503]``      out  M5     243.660  0.120    0.024 x 0.240
south  755    ``mat_data[504]``      out  M5     243.948  0.120    0.024 x 0.240
south  756    ``mat_data[505]``      out  M5     244.236  0.120    0.024 x 0.240
south  757    ``mat_data[506]``      out  M5     244.524  0.120    0.024 x 0.240
south  758    ``mat_data[507]``      out  M5     244.812  0.120    0.024 x 0.240
south  759    ``mat_data[508]``      out  M5     245.100  0.120    0.024 x 0.240
south  760    ``mat_data[509]``      out  M5     245.388  0.120    0.024 x 0.240
south  761    ``mat_data[510]``      out  M5     245.676  0.120    0.024 x 0.240
south  762    ``mat_data[511]``      out  M5     245.964  0.120    0.024 x 0.240
north  1      ``s_axi_araddr[0]``    in   M5     14.892   326.040  0.024 x 0.240
north  2      ``s_axi_araddr[1]``    in   M5     15.996   326.040  0.024 x 0.240
north  3      ``s_axi_araddr[2]``    in   M5     17.100   326.040  0.024 x 0.240
north  4      ``s_axi_araddr[3]``    in   M5     18.204   326.040  0.024 x 0.240
north  5      ``s_axi_araddr[4]``    in   M5     19.308   326.040  0.024 x 0.240
north  6      ``s_axi_araddr[5]``    in   M5     20.412   326.040  0.024 x 0.240
north  7      ``s_axi_araddr[6]``    in   M5     21.516   326.040  0.024 x 0.240
north  8      ``s_axi_araddr[7]``    in   M5     22.620   326.040  0.024 x 0.240
north  9      ``s_axi_arready``      out  M5     23.724   326.040  0.024 x 0.240
north  10     ``s_axi_arvalid``      in   M5     24.828   326.040  0.024 x 0.240
north  11     ``s_axi_awaddr[0]``    in   M5     25.932   326.040  0.024 x 0.240
north  12     ``s_axi_awaddr[1]``    in   M5     27.036   326.040  0.024 x 0.240
north  13     ``s_axi_awaddr[2]``    in   M5     28.140   326.040  0.024 x 0.240
north  14     ``s_axi_awaddr[3]``    in   M5     29.244   326.040  0.024 x 0.240
north  15     ``s_axi_awaddr[4]``    in   M5     30.348   326.040  0.024 x 0.240
north  16     ``s_axi_awaddr[5]``    in   M5     31.452   326.040  0.024 x 0.240
north  17     ``s_axi_awaddr[6]``    in   M5     32.556   326.040  0.024 x 0.240
north  18     ``s_axi_awaddr[7]``    in   M5     33.660   326.040  0.024 x 0.240
north  19     ``s_axi_awready``      out  M5     34.764   326.040  0.024 x 0.240
north  20     ``s_axi_awvalid``      in   M5     35.868   326.040  0.024 x 0.240
north  21     ``s_axi_bready``       in   M5     36.972   326.040  0.024 x 0.240
north  22     ``s_axi_bresp[0]``     out  M5     38.076   326.040  0.024 x 0.240
north  23     ``s_axi_bresp[1]``     out  M5     39.180   326.040  0.024 x 0.240
north  24     ``s_axi_bvalid``       out  M5     40.284   326.040  0.024 x 0.240
north  25     ``s_axi_rdata[0]``     out  M5     41.388   326.040  0.024 x 0.240
north  26     ``s_axi_rdata[1]``     out  M5     42.492   326.040  0.024 x 0.240
north  27     ``s_axi_rdata[2]``     out  M5     43.596   326.040  0.024 x 0.240
north  28     ``s_axi_rdata[3]``     out  M5     44.700   326.040  0.024 x 0.240
north  29     ``s_axi_rdata[4]``     out  M5     45.804   326.040  0.024 x 0.240
north  30     ``s_axi_rdata[5]``     out  M5     46.908   326.040  0.024 x 0.240
north  31     ``s_axi_rdata[6]``     out  M5     48.012   326.040  0.024 x 0.240
north  32     ``s_axi_rdata[7]``     out  M5     49.116   326.040  0.024 x 0.240
north  33     ``s_axi_rdata[8]``     out  M5     50.220   326.040  0.024 x 0.240
north  34     ``s_axi_rdata[9]``     out  M5     51.324   326.040  0.024 x 0.240
north  35     ``s_axi_rdata[10]``    out  M5     52.428   326.040  0.024 x 0.240
north  36     ``s_axi_rdata[11]``    out  M5     53.532   326.040  0.024 x 0.240
north  37     ``s_axi_rdata[12]``    out  M5     54.636   326.040  0.024 x 0.240
north  38     ``s_axi_rdata[13]``    out  M5     55.740   326.040  0.024 x 0.240
north  39     ``s_axi_rdata[14]``    out  M5     56.844   326.040  0.024 x 0.240
north  40     ``s_axi_rdata[15]``    out  M5     57.948   326.040  0.024 x 0.240
north  41     ``s_axi_rdata[16]``    out  M5     59.052   326.040  0.024 x 0.240
north  42     ``s_axi_rdata[17]``    out  M5     60.156   326.040  0.024 x 0.240
north  43     ``s_axi_rdata[18]``    out  M5     61.260   326.040  0.024 x 0.240
north  44     ``s_axi_rdata[19]``    out  M5     62.364   326.040  0.024 x 0.240
north  45     ``s_axi_rdata[20]``    out  M5     63.468   326.040  0.024 x 0.240
north  46     ``s_axi_rdata[21]``    out  M5     64.572   326.040  0.024 x 0.240
north  47     ``s_axi_rdata[22]``    out  M5     65.676   326.040  0.024 x 0.240
north  48     ``s_axi_rdata[23]``    out  M5     66.780   326.040  0.024 x 0.240
north  49     ``s_axi_rdata[24]``    out  M5     67.884   326.040  0.024 x 0.240
north  50     ``s_axi_rdata[25]``    out  M5     68.988   326.040  0.024 x 0.240
north  51     ``s_axi_rdata[26]``    out  M5     70.092   326.040  0.024 x 0.240
north  52     ``s_axi_rdata[27]``    out  M5     71.196   326.040  0.024 x 0.240
north  53     ``s_axi_rdata[28]``    out  M5     72.300   326.040  0.024 x 0.240
north  54     ``s_axi_rdata[29]``    out  M5     73.404   326.040  0.024 x 0.240
north  55     ``s_axi_rdata[30]``    out  M5     74.508   326.040  0.024 x 0.240
north  56     ``s_axi_rdata[31]``    out  M5     75.612   326.040  0.024 x 0.240
north  57     ``s_axi_rready``       in   M5     76.716   326.040  0.024 x 0.240
north  58     ``s_axi_rresp[0]``     out  M5     77.820   326.040  0.024 x 0.240
north  59     ``s_axi_rresp[1]``     out  M5     78.924   326.040  0.024 x 0.240
north  60     ``s_axi_rvalid``       out  M5     80.028   326.040  0.024 x 0.240
north  61     ``s_axi_wdata[0]``     in   M5     81.132   326.040  0.024 x 0.240
north  62     ``s_axi_wdata[1]``     in   M5     82.236   326.040  0.024 x 0.240
north  63     ``s_axi_wdata[2]``     in   M5     83.340   326.040  0.024 x 0.240
north  64     ``s_axi_wdata[3]``     in   M5     84.444   326.040  0.024 x 0.240
north  65     ``s_axi_wdata[4]``     in   M5     85.548   326.040  0.024 x 0.240
north  66     ``s_axi_wdata[5]``     in   M5     86.652   326.040  0.024 x 0.240
north  67     ``s_axi_wdata[6]``     in   M5     87.756   326.040  0.024 x 0.240
north  68     ``s_axi_wdata[7]``     in   M5     88.860   326.040  0.024 x 0.240
north  69     ``s_axi_wdata[8]``     in   M5     89.964   326.040  0.024 x 0.240
north  70     ``s_axi_wdata[9]``     in   M5     91.068   326.040  0.024 x 0.240
north  71     ``s_axi_wdata[10]``    in   M5     92.172   326.040  0.024 x 0.240
north  72     ``s_axi_wdata[11]``    in   M5     93.276   326.040  0.024 x 0.240
north  73     ``s_axi_wdata[12]``    in   M5     94.380   326.040  0.024 x 0.240
north  74     ``s_axi_wdata[13]``    in   M5     95.484   326.040  0.024 x 0.240
north  75     ``s_axi_wdata[14]``    in   M5     96.588   326.040  0.024 x 0.240
north  76     ``s_axi_wdata[15]``    in   M5     97.692   326.040  0.024 x 0.240
north  77     ``s_axi_wdata[16]``    in   M5     98.796   326.040  0.024 x 0.240
north  78     ``s_axi_wdata[17]``    in   M5     99.900   326.040  0.024 x 0.240
north  79     ``s_axi_wdata[18]``    in   M5     101.004  326.040  0.024 x 0.240
north  80     ``s_axi_wdata[19]``    in   M5     102.108  326.040  0.024 x 0.240
north  81     ``s_axi_wdata[20]``    in   M5     103.212  326.040  0.024 x 0.240
north  82     ``s_axi_wdata[21]``    in   M5     104.316  326.040  0.024 x 0.240
north  83     ``s_axi_wdata[22]``    in   M5     105.420  326.040  0.024 x 0.240
north  84     ``s_axi_wdata[23]``    in   M5     106.524  326.040  0.024 x 0.240
north  85     ``s_axi_wdata[24]``    in   M5     107.628  326.040  0.024 x 0.240
north  86     ``s_axi_wdata[25]``    in   M5     108.732  326.040  0.024 x 0.240
north  87     ``s_axi_wdata[26]``    in   M5     109.836  326.040  0.024 x 0.240
north  88     ``s_axi_wdata[27]``    in   M5     110.940  326.040  0.024 x 0.240
north  89     ``s_axi_wdata[28]``    in   M5     112.044  326.040  0.024 x 0.240
north  90     ``s_axi_wdata[29]``    in   M5     113.148  326.040  0.024 x 0.240
north  91     ``s_axi_wdata[30]``    in   M5     114.252  326.040  0.024 x 0.240
north  92     ``s_axi_wdata[31]``    in   M5     115.356  326.040  0.024 x 0.240
north  93     ``s_axi_wready``       out  M5     116.460  326.040  0.024 x 0.240
north  94     ``s_axi_wstrb[0]``     in   M5     117.564  326.040  0.024 x 0.240
north  95     ``s_axi_wstrb[1]``     in   M5     118.668  326.040  0.024 x 0.240
north  96     ``s_axi_wstrb[2]``     in   M5     119.772  326.040  0.024 x 0.240
north  97     ``s_axi_wstrb[3]``     in   M5     120.876  326.040  0.024 x 0.240
north  98     ``s_axi_wvalid``       in   M5     121.980  326.040  0.024 x 0.240
north  99     ``aresetn``            in   M5     123.084  326.040  0.024 x 0.240
north  100    ``rst_n``              in   M5     124.188  326.040  0.024 x 0.240
north  101    ``sym_out_data[0]``    out  M5     125.292  326.040  0.024 x 0.240
north  102    ``sym_out_data[1]``    out  M5     125.484  326.040  0.024 x 0.240
north  103    ``sym_out_data[2]``    out  M5     125.676  326.040  0.024 x 0.240
north  104    ``sym_out_data[3]``    out  M5     125.868  326.040  0.024 x 0.240
north  105    ``sym_out_data[4]``    out  M5     126.060  326.040  0.024 x 0.240
north  106    ``sym_out_data[5]``    out  M5     126.252  326.040  0.024 x 0.240
north  107    ``sym_out_data[6]``    out  M5     126.444  326.040  0.024 x 0.240
north  108    ``sym_out_data[7]``    out  M5     126.636  326.040  0.024 x 0.240
north  109    ``sym_out_data[8]``    out  M5     126.828  326.040  0.024 x 0.240
north  110    ``sym_out_data[9]``    out  M5     127.020  326.040  0.024 x 0.240
north  111    ``sym_out_data[10]``   out  M5     127.212  326.040  0.024 x 0.240
north  112    ``sym_out_data[11]``   out  M5     127.404  326.040  0.024 x 0.240
north  113    ``sym_out_data[12]``   out  M5     127.596  326.040  0.024 x 0.240
north  114    ``sym_out_data[13]``   out  M5     127.788  326.040  0.024 x 0.240
north  115    ``sym_out_data[14]``   out  M5     127.980  326.040  0.024 x 0.240
north  116    ``sym_out_data[15]``   out  M5     128.172  326.040  0.024 x 0.240
north  117    ``sym_out_data[16]``   out  M5     128.364  326.040  0.024 x 0.240
north  118    ``sym_out_data[17]``   out  M5     128.556  326.040  0.024 x 0.240
north  119    ``sym_out_data[18]``   out  M5     128.748  326.040  0.024 x 0.240
north  120    ``sym_out_data[19]``   out  M5     128.940  326.040  0.024 x 0.240
north  121    ``sym_out_data[20]``   out  M5     129.132  326.040  0.024 x 0.240
north  122    ``sym_out_data[21]``   out  M5     129.324  326.040  0.024 x 0.240
north  123    ``sym_out_data[22]``   out  M5     129.516  326.040  0.024 x 0.240
north  124    ``sym_out_data[23]``   out  M5     129.708  326.040  0.024 x 0.240
north  125    ``sym_out_data[24]``   out  M5     129.900  326.040  0.024 x 0.240
north  126    ``sym_out_data[25]``   out  M5     130.092  326.040  0.024 x 0.240
north  127    ``sym_out_data[26]``   out  M5     130.284  326.040  0.024 x 0.240
north  128    ``sym_out_data[27]``   out  M5     130.476  326.040  0.024 x 0.240
north  129    ``sym_out_data[28]``   out  M5     130.668  326.040  0.024 x 0.240
north  130    ``sym_out_data[29]``   out  M5     130.860  326.040  0.024 x 0.240
north  131    ``sym_out_data[30]``   out  M5     131.052  326.040  0.024 x 0.240
north  132    ``sym_out_data[31]``   out  M5     131.244  326.040  0.024 x 0.240
north  133    ``sym_out_data[32]``   out  M5     131.436  326.040  0.024 x 0.240
north  134    ``sym_out_data[33]``   out  M5     131.628  326.040  0.024 x 0.240
north  135    ``sym_out_data[34]``   out  M5     131.820  326.040  0.024 x 0.240
north  136    ``sym_out_data[35]``   out  M5     132.012  326.040  0.024 x 0.240
north  137    ``sym_out_data[36]``   out  M5     132.204  326.040  0.024 x 0.240
north  138    ``sym_out_data[37]``   out  M5     132.396  326.040  0.024 x 0.240
north  139    ``sym_out_data[38]``   out  M5     132.588  326.040  0.024 x 0.240
north  140    ``sym_out_data[39]``   out  M5     132.780  326.040  0.024 x 0.240
north  141    ``sym_out_data[40]``   out  M5     132.972  326.040  0.024 x 0.240
north  142    ``sym_out_data[41]``   out  M5     133.164  326.040  0.024 x 0.240
north  143    ``sym_out_data[42]``   out  M5     133.356  326.040  0.024 x 0.240
north  144    ``sym_out_data[43]``   out  M5     133.548  326.040  0.024 x 0.240
north  145    ``sym_out_data[44]``   out  M5     133.740  326.040  0.024 x 0.240
north  146    ``sym_out_data[45]``   out  M5     133.932  326.040  0.024 x 0.240
north  147    ``sym_out_data[46]``   out  M5     134.124  326.040  0.024 x 0.240
north  148    ``sym_out_data[47]``   out  M5     134.316  326.040  0.024 x 0.240
north  149    ``sym_out_data[48]``   out  M5     134.508  326.040  0.024 x 0.240
north  150    ``sym_out_data[49]``   out  M5     134.700  326.040  0.024 x 0.240
north  151    ``sym_out_data[50]``   out  M5     134.892  326.040  0.024 x 0.240
north  152    ``sym_out_data[51]``   out  M5     135.084  326.040  0.024 x 0.240
north  153    ``sym_out_data[52]``   out  M5     135.276  326.040  0.024 x 0.240
north  154    ``sym_out_data[53]``   out  M5     135.468  326.040  0.024 x 0.240
north  155    ``sym_out_data[54]``   out  M5     135.660  326.040  0.024 x 0.240
north  156    ``sym_out_data[55]``   out  M5     135.852  326.040  0.024 x 0.240
north  157    ``sym_out_data[56]``   out  M5     136.044  326.040  0.024 x 0.240
north  158    ``sym_out_data[57]``   out  M5     136.236  326.040  0.024 x 0.240
north  159    ``sym_out_data[58]``   out  M5     136.428  326.040  0.024 x 0.240
north  160    ``sym_out_data[59]``   out  M5     136.620  326.040  0.024 x 0.240
north  161    ``sym_out_data[60]``   out  M5     136.812  326.040  0.024 x 0.240
north  162    ``sym_out_data[61]``   out  M5     137.004  326.040  0.024 x 0.240
north  163    ``sym_out_data[62]``   out  M5     137.196  326.040  0.024 x 0.240
north  164    ``sym_out_data[63]``   out  M5     137.388  326.040  0.024 x 0.240
north  165    ``sym_out_data[64]``   out  M5     137.580  326.040  0.024 x 0.240
north  166    ``sym_out_data[65]``   out  M5     137.772  326.040  0.024 x 0.240
north  167    ``sym_out_data[66]``   out  M5     137.964  326.040  0.024 x 0.240
north  168    ``sym_out_data[67]``   out  M5     138.156  326.040  0.024 x 0.240
north  169    ``sym_out_data[68]``   out  M5     138.348  326.040  0.024 x 0.240
north  170    ``sym_out_data[69]``   out  M5     138.540  326.040  0.024 x 0.240
north  171    ``sym_out_data[70]``   out  M5     138.732  326.040  0.024 x 0.240
north  172    ``sym_out_data[71]``   out  M5     138.924  326.040  0.024 x 0.240
north  173    ``sym_out_data[72]``   out  M5     139.116  326.040  0.024 x 0.240
north  174    ``sym_out_data[73]``   out  M5     139.308  326.040  0.024 x 0.240
north  175    ``sym_out_data[74]``   out  M5     139.500  326.040  0.024 x 0.240
north  176    ``sym_out_data[75]``   out  M5     139.692  326.040  0.024 x 0.240
north  177    ``sym_out_data[76]``   out  M5     139.884  326.040  0.024 x 0.240
north  178    ``sym_out_data[77]``   out  M5     140.076  326.040  0.024 x 0.240
north  179    ``sym_out_data[78]``   out  M5     140.268  326.040  0.024 x 0.240
north  180    ``sym_out_data[79]``   out  M5     140.460  326.040  0.024 x 0.240
north  181    ``sym_out_data[80]``   out  M5     140.652  326.040  0.024 x 0.240
north  182    ``sym_out_data[81]``   out  M5     140.844  326.040  0.024 x 0.240
north  183    ``sym_out_data[82]``   out  M5     141.036  326.040  0.024 x 0.240
north  184    ``sym_out_data[83]``   out  M5     141.228  326.040  0.024 x 0.240
north  185    ``sym_out_data[84]``   out  M5     141.420  326.040  0.024 x 0.240
north  186    ``sym_out_data[85]``   out  M5     141.612  326.040  0.024 x 0.240
north  187    ``sym_out_data[86]``   out  M5     141.804  326.040  0.024 x 0.240
north  188    ``sym_out_data[87]``   out  M5     141.996  326.040  0.024 x 0.240
north  189    ``sym_out_data[88]``   out  M5     142.188  326.040  0.024 x 0.240
north  190    ``sym_out_data[89]``   out  M5     142.380  326.040  0.024 x 0.240
north  191    ``sym_out_data[90]``   out  M5     142.572  326.040  0.024 x 0.240
north  192    ``sym_out_data[91]``   out  M5     142.764  326.040  0.024 x 0.240
north  193    ``sym_out_data[92]``   out  M5     142.956  326.040  0.024 x 0.240
north  194    ``sym_out_data[93]``   out  M5     143.148  326.040  0.024 x 0.240
north  195    ``sym_out_data[94]``   out  M5     143.340  326.040  0.024 x 0.240
north  196    ``sym_out_data[95]``   out  M5     143.532  326.040  0.024 x 0.240
north  197    ``sym_out_data[96]``   out  M5     143.724  326.040  0.024 x 0.240
north  198    ``sym_out_data[97]``   out  M5     143.916  326.040  0.024 x 0.240
north  199    ``sym_out_data[98]``   out  M5     144.108  326.040  0.024 x 0.240
north  200    ``sym_out_data[99]``   out  M5     144.300  326.040  0.024 x 0.240
north  201    ``sym_out_data[100]``  out  M5     144.492  326.040  0.024 x 0.240
north  202    ``sym_out_data[101]``  out  M5     144.684  326.040  0.024 x 0.240
north  203    ``sym_out_data[102]``  out  M5     144.876  326.040  0.024 x 0.240
north  204    ``sym_out_data[103]``  out  M5     145.068  326.040  0.024 x 0.240
north  205    ``sym_out_data[104]``  out  M5     145.260  326.040  0.024 x 0.240
north  206    ``sym_out_data[105]``  out  M5     145.452  326.040  0.024 x 0.240
north  207    ``sym_out_data[106]``  out  M5     145.644  326.040  0.024 x 0.240
north  208    ``sym_out_data[107]``  out  M5     145.836  326.040  0.024 x 0.240
north  209    ``sym_out_data[108]``  out  M5     146.028  326.040  0.024 x 0.240
north  210    ``sym_out_data[109]``  out  M5     146.220  326.040  0.024 x 0.240
north  211    ``sym_out_data[110]``  out  M5     146.412  326.040  0.024 x 0.240
north  212    ``sym_out_data[111]``  out  M5     146.604  326.040  0.024 x 0.240
north  213    ``sym_out_data[112]``  out  M5     146.796  326.040  0.024 x 0.240
north  214    ``sym_out_data[113]``  out  M5     146.988  326.040  0.024 x 0.240
north  215    ``sym_out_data[114]``  out  M5     147.180  326.040  0.024 x 0.240
north  216    ``sym_out_data[115]``  out  M5     147.372  326.040  0.024 x 0.240
north  217    ``sym_out_data[116]``  out  M5     147.564  326.040  0.024 x 0.240
north  218    ``sym_out_data[117]``  out  M5     147.756  326.040  0.024 x 0.240
north  219    ``sym_out_data[118]``  out  M5     147.948  326.040  0.024 x 0.240
north  220    ``sym_out_data[119]``  out  M5     148.140  326.040  0.024 x 0.240
north  221    ``clk``                in   M5     148.428  326.040  0.024 x 0.240
north  222    ``aclk``               in   M5     148.524  326.040  0.024 x 0.240
north  223    ``sym_out_data[120]``  out  M5     148.716  326.040  0.024 x 0.240
north  224    ``sym_out_data[121]``  out  M5     148.908  326.040  0.024 x 0.240
north  225    ``sym_out_data[122]``  out  M5     149.100  326.040  0.024 x 0.240
north  226    ``sym_out_data[123]``  out  M5     149.292  326.040  0.024 x 0.240
north  227    ``sym_out_data[124]``  out  M5     149.484  326.040  0.024 x 0.240
north  228    ``sym_out_data[125]``  out  M5     149.676  326.040  0.024 x 0.240
north  229    ``sym_out_data[126]``  out  M5     149.868  326.040  0.024 x 0.240
north  230    ``sym_out_data[127]``  out  M5     150.060  326.040  0.024 x 0.240
north  231    ``sym_out_data[128]``  out  M5     150.252  326.040  0.024 x 0.240
north  232    ``sym_out_data[129]``  out  M5     150.444  326.040  0.024 x 0.240
north  233    ``sym_out_data[130]``  out  M5     150.636  326.040  0.024 x 0.240
north  234    ``sym_out_data[131]``  out  M5     150.828  326.040  0.024 x 0.240
north  235    ``sym_out_data[132]``  out  M5     151.020  326.040  0.024 x 0.240
north  236    ``sym_out_data[133]``  out  M5     151.212  326.040  0.024 x 0.240
north  237    ``sym_out_data[134]``  out  M5     151.404  326.040  0.024 x 0.240
north  238    ``sym_out_data[135]``  out  M5     151.596  326.040  0.024 x 0.240
north  239    ``sym_out_data[136]``  out  M5     151.788  326.040  0.024 x 0.240
north  240    ``sym_out_data[137]``  out  M5     151.980  326.040  0.024 x 0.240
north  241    ``sym_out_data[138]``  out  M5     152.172  326.040  0.024 x 0.240
north  242    ``sym_out_data[139]``  out  M5     152.364  326.040  0.024 x 0.240
north  243    ``sym_out_data[140]``  out  M5     152.556  326.040  0.024 x 0.240
north  244    ``sym_out_data[141]``  out  M5     152.748  326.040  0.024 x 0.240
north  245    ``sym_out_data[142]``  out  M5     152.940  326.040  0.024 x 0.240
north  246    ``sym_out_data[143]``  out  M5     153.132  326.040  0.024 x 0.240
north  247    ``sym_out_data[144]``  out  M5     153.324  326.040  0.024 x 0.240
north  248    ``sym_out_data[145]``  out  M5     153.516  326.040  0.024 x 0.240
north  249    ``sym_out_data[146]``  out  M5     153.708  326.040  0.024 x 0.240
north  250    ``sym_out_data[147]``  out  M5     153.900  326.040  0.024 x 0.240
north  251    ``sym_out_data[148]``  out  M5     154.092  326.040  0.024 x 0.240
north  252    ``sym_out_data[149]``  out  M5     154.284  326.040  0.024 x 0.240
north  253    ``sym_out_data[150]``  out  M5     154.476  326.040  0.024 x 0.240
north  254    ``sym_out_data[151]``  out  M5     154.668  326.040  0.024 x 0.240
north  255    ``sym_out_data[152]``  out  M5     154.860  326.040  0.024 x 0.240
north  256    ``sym_out_data[153]``  out  M5     155.052  326.040  0.024 x 0.240
north  257    ``sym_out_data[154]``  out  M5     155.244  326.040  0.024 x 0.240
north  258    ``sym_out_data[155]``  out  M5     155.436  326.040  0.024 x 0.240
north  259    ``sym_out_data[156]``  out  M5     155.628  326.040  0.024 x 0.240
north  260    ``sym_out_data[157]``  out  M5     155.820  326.040  0.024 x 0.240
north  261    ``sym_out_data[158]``  out  M5     156.012  326.040  0.024 x 0.240
north  262    ``sym_out_data[159]``  out  M5     156.204  326.040  0.024 x 0.240
north  263    ``sym_out_data[160]``  out  M5     156.396  326.040  0.024 x 0.240
north  264    ``sym_out_data[161]``  out  M5     156.588  326.040  0.024 x 0.240
north  265    ``sym_out_data[162]``  out  M5     156.780  326.040  0.024 x 0.240
north  266    ``sym_out_data[163]``  out  M5     156.972  326.040  0.024 x 0.240
north  267    ``sym_out_data[164]``  out  M5     157.164  326.040  0.024 x 0.240
north  268    ``sym_out_data[165]``  out  M5     157.356  326.040  0.024 x 0.240
north  269    ``sym_out_data[166]``  out  M5     157.548  326.040  0.024 x 0.240
north  270    ``sym_out_data[167]``  out  M5     157.740  326.040  0.024 x 0.240
north  271    ``sym_out_data[168]``  out  M5     157.932  326.040  0.024 x 0.240
north  272    ``sym_out_data[169]``  out  M5     158.124  326.040  0.024 x 0.240
north  273    ``sym_out_data[170]``  out  M5     158.316  326.040  0.024 x 0.240
north  274    ``sym_out_data[171]``  out  M5     158.508  326.040  0.024 x 0.240
north  275    ``sym_out_data[172]``  out  M5     158.700  326.040  0.024 x 0.240
north  276    ``sym_out_data[173]``  out  M5     158.892  326.040  0.024 x 0.240
north  277    ``sym_out_data[174]``  out  M5     159.084  326.040  0.024 x 0.240
north  278    ``sym_out_data[175]``  out  M5     159.276  326.040  0.024 x 0.240
north  279    ``sym_out_data[176]``  out  M5     159.468  326.040  0.024 x 0.240
north  280    ``sym_out_data[177]``  out  M5     159.660  326.040  0.024 x 0.240
north  281    ``sym_out_data[178]``  out  M5     159.852  326.040  0.024 x 0.240
north  282    ``sym_out_data[179]``  out  M5     160.044  326.040  0.024 x 0.240
north  283    ``sym_out_data[180]``  out  M5     160.236  326.040  0.024 x 0.240
north  284    ``sym_out_data[181]``  out  M5     160.428  326.040  0.024 x 0.240
north  285    ``sym_out_data[182]``  out  M5     160.620  326.040  0.024 x 0.240
north  286    ``sym_out_data[183]``  out  M5     160.812  326.040  0.024 x 0.240
north  287    ``sym_out_data[184]``  out  M5     161.004  326.040  0.024 x 0.240
north  288    ``sym_out_data[185]``  out  M5     161.196  326.040  0.024 x 0.240
north  289    ``sym_out_data[186]``  out  M5     161.388  326.040  0.024 x 0.240
north  290    ``sym_out_data[187]``  out  M5     161.580  326.040  0.024 x 0.240
north  291    ``sym_out_data[188]``  out  M5     161.772  326.040  0.024 x 0.240
north  292    ``sym_out_data[189]``  out  M5     161.964  326.040  0.024 x 0.240
north  293    ``sym_out_data[190]``  out  M5     162.156  326.040  0.024 x 0.240
north  294    ``sym_out_data[191]``  out  M5     162.348  326.040  0.024 x 0.240
north  295    ``sym_out_data[192]``  out  M5     162.540  326.040  0.024 x 0.240
north  296    ``sym_out_data[193]``  out  M5     162.732  326.040  0.024 x 0.240
north  297    ``sym_out_data[194]``  out  M5     162.924  326.040  0.024 x 0.240
north  298    ``sym_out_data[195]``  out  M5     163.116  326.040  0.024 x 0.240
north  299    ``sym_out_data[196]``  out  M5     163.308  326.040  0.024 x 0.240
north  300    ``sym_out_data[197]``  out  M5     163.500  326.040  0.024 x 0.240
north  301    ``sym_out_data[198]``  out  M5     163.692  326.040  0.024 x 0.240
north  302    ``sym_out_data[199]``  out  M5     163.884  326.040  0.024 x 0.240
north  303    ``sym_out_data[200]``  out  M5     164.076  326.040  0.024 x 0.240
north  304    ``sym_out_data[201]``  out  M5     164.268  326.040  0.024 x 0.240
north  305    ``sym_out_data[202]``  out  M5     164.460  326.040  0.024 x 0.240
north  306    ``sym_out_data[203]``  out  M5     164.652  326.040  0.024 x 0.240
north  307    ``sym_out_data[204]``  out  M5     164.844  326.040  0.024 x 0.240
north  308    ``sym_out_data[205]``  out  M5     165.036  326.040  0.024 x 0.240
north  309    ``sym_out_data[206]``  out  M5     165.228  326.040  0.024 x 0.240
north  310    ``sym_out_data[207]``  out  M5     165.420  326.040  0.024 x 0.240
north  311    ``sym_out_data[208]``  out  M5     165.612  326.040  0.024 x 0.240
north  312    ``sym_out_data[209]``  out  M5     165.804  326.040  0.024 x 0.240
north  313    ``sym_out_data[210]``  out  M5     165.996  326.040  0.024 x 0.240
north  314    ``sym_out_data[211]``  out  M5     166.188  326.040  0.024 x 0.240
north  315    ``sym_out_data[212]``  out  M5     166.380  326.040  0.024 x 0.240
north  316    ``sym_out_data[213]``  out  M5     166.572  326.040  0.024 x 0.240
north  317    ``sym_out_data[214]``  out  M5     166.764  326.040  0.024 x 0.240
north  318    ``sym_out_data[215]``  out  M5     166.956  326.040  0.024 x 0.240
north  319    ``sym_out_data[216]``  out  M5     167.148  326.040  0.024 x 0.240
north  320    ``sym_out_data[217]``  out  M5     167.340  326.040  0.024 x 0.240
north  321    ``sym_out_data[218]``  out  M5     167.532  326.040  0.024 x 0.240
north  322    ``sym_out_data[219]``  out  M5     167.724  326.040  0.024 x 0.240
north  323    ``sym_out_data[220]``  out  M5     167.916  326.040  0.024 x 0.240
north  324    ``sym_out_data[221]``  out  M5     168.108  326.040  0.024 x 0.240
north  325    ``sym_out_data[222]``  out  M5     168.300  326.040  0.024 x 0.240
north  326    ``sym_out_data[223]``  out  M5     168.492  326.040  0.024 x 0.240
north  327    ``sym_out_data[224]``  out  M5     168.684  326.040  0.024 x 0.240
north  328    ``sym_out_data[225]``  out  M5     168.876  326.040  0.024 x 0.240
north  329    ``sym_out_data[226]``  out  M5     169.068  326.040  0.024 x 0.240
north  330    ``sym_out_data[227]``  out  M5     169.260  326.040  0.024 x 0.240
north  331    ``sym_out_data[228]``  out  M5     169.452  326.040  0.024 x 0.240
north  332    ``sym_out_data[229]``  out  M5     169.644  326.040  0.024 x 0.240
north  333    ``sym_out_data[230]``  out  M5     169.836  326.040  0.024 x 0.240
north  334    ``sym_out_data[231]``  out  M5     170.028  326.040  0.024 x 0.240
north  335    ``sym_out_data[232]``  out  M5     170.220  326.040  0.024 x 0.240
north  336    ``sym_out_data[233]``  out  M5     170.412  326.040  0.024 x 0.240
north  337    ``sym_out_data[234]``  out  M5     170.604  326.040  0.024 x 0.240
north  338    ``sym_out_data[235]``  out  M5     170.796  326.040  0.024 x 0.240
north  339    ``sym_out_data[236]``  out  M5     170.988  326.040  0.024 x 0.240
north  340    ``sym_out_data[237]``  out  M5     171.180  326.040  0.024 x 0.240
north  341    ``sym_out_data[238]``  out  M5     171.372  326.040  0.024 x 0.240
north  342    ``sym_out_data[239]``  out  M5     171.564  326.040  0.024 x 0.240
north  343    ``sym_out_valid``      out  M5     171.756  326.040  0.024 x 0.240
north  344    ``scan_en``            in   M5     171.948  326.040  0.024 x 0.240
north  345    ``test_mode``          in   M5     172.236  326.040  0.024 x 0.240
north  346    ``scan_in[0]``         in   M5     172.524  326.040  0.024 x 0.240
north  347    ``scan_in[1]``         in   M5     172.812  326.040  0.024 x 0.240
north  348    ``scan_in[2]``         in   M5     173.100  326.040  0.024 x 0.240
north  349    ``scan_in[3]``         in   M5     173.388  326.040  0.024 x 0.240
north  350    ``scan_in[4]``         in   M5     173.676  326.040  0.024 x 0.240
north  351    ``scan_in[5]``         in   M5     173.964  326.040  0.024 x 0.240
north  352    ``scan_in[6]``         in   M5     174.252  326.040  0.024 x 0.240
north  353    ``scan_in[7]``         in   M5     174.540  326.040  0.024 x 0.240
north  354    ``scan_out[0]``        out  M5     174.828  326.040  0.024 x 0.240
north  355    ``scan_out[1]``        out  M5     175.116  326.040  0.024 x 0.240
north  356    ``scan_out[2]``        out  M5     175.404  326.040  0.024 x 0.240
north  357    ``scan_out[3]``        out  M5     175.692  326.040  0.024 x 0.240
north  358    ``scan_out[4]``        out  M5     175.980  326.040  0.024 x 0.240
north  359    ``scan_out[5]``        out  M5     176.268  326.040  0.024 x 0.240
north  360    ``scan_out[6]``        out  M5     176.556  326.040  0.024 x 0.240
north  361    ``scan_out[7]``        out  M5     176.844  326.040  0.024 x 0.240
=====  =====  =====================  ===  =====  =======  =======  =============

The supply pins are straps that run the full height of the die.

===  =====  =============  ==========  ================
net  layer  x centre (um)  width (um)  y (um)
===  =====  =============  ==========  ================
VSS  M9     6.480          1.600       1.071 to 325.089
VDD  M9     9.680          1.600       1.071 to 325.089
VSS  M9     28.080         1.600       1.071 to 325.089
VDD  M9     31.280         1.600       1.071 to 325.089
VSS  M9     49.680         1.600       1.071 to 325.089
VDD  M9     52.880         1.600       1.071 to 325.089
VSS  M9     71.280         1.600       1.071 to 325.089
VDD  M9     74.480         1.600       1.071 to 325.089
VSS  M9     92.880         1.600       1.071 to 325.089
VDD  M9     96.080         1.600       1.071 to 325.089
VSS  M9     114.480        1.600       1.071 to 325.089
VDD  M9     117.680        1.600       1.071 to 325.089
VSS  M9     136.080        1.600       1.071 to 325.089
VDD  M9     139.280        1.600       1.071 to 325.089
VDD  M9     146.916        1.600       5.680 to 325.089
VSS  M9     150.116        1.600       5.680 to 325.089
VSS  M9     157.680        1.600       1.071 to 325.089
VDD  M9     160.880        1.600       1.071 to 325.089
VSS  M9     179.280        1.600       1.071 to 325.089
VDD  M9     182.480        1.600       1.071 to 325.089
VSS  M9     200.880        1.600       1.071 to 325.089
VDD  M9     204.080        1.600       1.071 to 325.089
VSS  M9     222.480        1.600       1.071 to 325.089
VDD  M9     225.680        1.600       1.071 to 325.089
VSS  M9     244.080        1.600       1.071 to 325.089
VDD  M9     247.280        1.600       1.071 to 325.089
VSS  M9     265.680        1.600       1.071 to 325.089
VDD  M9     268.880        1.600       1.071 to 325.089
VSS  M9     287.280        1.600       1.071 to 325.089
VDD  M9     290.480        1.600       1.071 to 325.089
===  =====  =============  ==========  ================

.. pin order ends

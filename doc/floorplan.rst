Desna-CE physical plan
======================

Desna-CE is built as four copies of the hardened partition ``ce_chain`` around a vertical spine that belongs to
the top, ``desna_ce``. The partitions on the west side (``u_chain0`` north, ``u_chain1`` south) are placed R0,
and those on the east side (``u_chain2`` north, ``u_chain3`` south) MY, so every partition has its outer edge on
its chains' die edge and its inner edge on the spine. The mirror is about the spine's axis only, so one pin
order along the partition's edges serves all four positions. The flow that builds the partition is in
``flow/scripts`` and its run records are in ``runs/``.

The floorplan script derives the outline, the memory positions and the pin positions on every run, so its
log is the reference when the RTL changes. The figures below are those of the current RTL, from the
floorplan log of the clean-clone run make_signoff_80e7eca unless a section names another run.

Partition outline
-----------------

The partition is sized from its synthesized netlist for 54% utilization as routed, counting standard cells,
well taps and memories over the core. The floorplan script does the arithmetic below on every run.

=============================================  ===============  ==================================================
item                                           area (um²)       source
=============================================  ===============  ==================================================
standard cells from synthesis (6,907 flops)    5,881.1          ORFS synthesis at SS, LVT and RVT
scan flops and lockup latches                  505.3            6,907 x (SDFHx1 - DFFHQNx1) + 8 DLLx1
growth in repair, clock tree and hold repair   408.7            6.4% of the two lines above
well taps and end caps                         73.5             one end cap per row end, a tap every 50 um a row
memories                                       2,521.4          four register files and four single-port RAMs
total as routed                                9,390.0
core at 54%                                    17,394
=============================================  ===============  ==================================================

The growth allowance is what the scan netlist grows by through repair at placement, the clock tree, hold
repair and the ECO rounds. We measured it on two routed builds of the same netlist and outline: the final
databases of the clean-clone run make_signoff_3b13e0a and of a rebuild of the next commit on another machine
held 6,796.8 and 6,795.0 um² of standard cells against 6,386.4 um² of scan netlist, 6.4% more in both. An
earlier outline carried 12%, and the routed partition then filled only 51.9% of its core (eco_6). The
taps come to 59.0 um² in the routed database, a little under the script's estimate, which is on the safe
side of the 54%.

The height is set by the outer memory column: 128.8 um of register files plus a gap for the 49 sample pins
(4.7 um at the pin pitch, and a halo above and below it), rounded up to a multiple of 2.16 um. We keep every
outline edge and memory on that grid because it is common to the 0.27 um rows and the 0.048 um M4 tracks,
so the memories' pins land on tracks. The core is therefore 136.08 um high, and the width follows from the
area, in steps of one site (0.054 um): 127.818 um, which with a 2.16 um margin on every side gives a
partition of 132.138 x 140.40 um (18,552 um², against the goal of at most 18,850).

The placer packs to a target density of 60%, above the 51.5% that the placed cells fill (make_signoff_80e7eca).
It leaves the north-west of the core and the middle of its south half thin, while the transform's half is
dense. We keep 60% because the critical paths are the transform's multipliers and the correlator's adder
stages, which a lower target would spread, and the dense half does not crowd the router: at placement the
global router has no overflow, with M2 at 31% and M3 at 38% of its capacity. The empty areas cost nothing but
area that the outline's 54% already includes.

Note that the first estimate of the plan (85 x 135 um, about 26,000 cells) did not hold. The partition
synthesizes to 44,498 cells, so it is 47 um wider than planned. The placement record lists the cells by
unit.

Memory columns
--------------

Data enters on the west (outer) edge and leaves on the east (inner) edge, and the memories follow that flow.
The correlator's delay memory and the three accumulator banks form a column along the west core edge, and
the four transform banks a column along the east core edge. Every memory is flush with its core edge. All
their signal pins are on one vertical edge on M4 (the left edge in R0), so the west column is placed MY and
the east column R0, which turns the pins towards the logic in both. The floorplan script reads the pin side
from the LEF and chooses the orientation from it.

==============================  ====================  =============  ======  ===================
instance                        macro                 size (um)      orient  lower-left (um)
==============================  ====================  =============  ======  ===================
u_accumulator/u_bank0/u_macro   fakeregfile_128x64    8.36 x 33.6    MY      (2.160, 2.160)
u_accumulator/u_bank1/u_macro   fakeregfile_128x64    8.36 x 33.6    MY      (2.160, 35.760)
u_golay/u_delay/u_macro         fakeregfile_64x64     8.36 x 28.0    MY      (2.160, 76.608)
u_accumulator/u_bank2/u_macro   fakeregfile_128x64    8.36 x 33.6    MY      (2.160, 104.640)
u_transform/u_bank0/u_macro     fakeram7_128x64       16.72 x 21.6   R0      (113.258, 2.160)
u_transform/u_bank1/u_macro     fakeram7_128x64       16.72 x 21.6   R0      (113.258, 23.856)
u_transform/u_bank2/u_macro     fakeram7_128x64       16.72 x 21.6   R0      (113.258, 94.944)
u_transform/u_bank3/u_macro     fakeram7_128x64       16.72 x 21.6   R0      (113.258, 116.640)
==============================  ====================  =============  ======  ===================

The west column has one gap, between bank 1 and the delay memory (69.36 to 76.61 um), where the sample pins
enter. The east column is split into a pair flush with the south edge and a pair flush with the north edge,
which leaves a 49.5 um gap in the middle for the clock and control pins. The banks of a pair are
0.096 um (two M4 pitches) apart: abutted, the wires to the pins next to the shared edge came closer to the
other bank's supply bar than the M4 spacing rule allows (two markers in final_1).

Every memory has a halo of 2.16 um left and right and 1.08 um above and below, and the rows are cut to it.
The sides towards the logic carry 138 to 210 pins each on M4, and the halo gives the router room to reach
them. The gap in the west column only carries the sample pins through, so it has a soft placement blockage
that keeps logic out and lets the port buffers in.

Pins
----

Signal pins are 0.24 um long and two tracks apart. The sample pins are on the west edge and the row pins on
the south edge, beside the inner memory column, both on the layer that crosses their edge. Every other pin is
on the east edge. The order counted from the inner corner is the same in R0 and MY.

=============================  ======  ======  ==============================  ==================================
group                          edge    layer   position (um)                   order
=============================  ======  ======  ==============================  ==================================
``smp_data``, ``smp_valid``    west    M4      y 70.67 to 75.28, in the        from south: bit 0 first, then
                                               column gap                      ``smp_valid``
``row_*`` (131 pins)           south   M5      x 111.10 down to 98.60, west    from the inner corner: valid,
                                               of the inner column's halo      ready, parity, data bit 0 to 127
other outputs (44 pins)        east    M4      y 65.53 to 69.66, below         from south: by name, bit 0 first
                                               ``clk``
``clk``                        east    M4      y 70.24, middle of the edge
other inputs (64 pins)         east    M4      y 70.72 to 76.76, above         from south: by name, bit 0 first
                                               ``clk``
=============================  ======  ======  ==============================  ==================================

The row pins face the channel (in the northern partitions) or the south band (in the southern ones), so the
northern rows go south on the top's M7 over the southern partitions and never enter the spine. The row output
logic is placed by the tool in the south-inner corner, between the pins and the transform banks
(runs/ce_chain_placed.png). The clock pin is at the middle of the inner edge, so all four clock pins are the
same distance from the point where the spine crosses the channel's centre line. The supply pins are the M6
straps of the grid.

Mirroring moves a south-edge pin in x, so the top puts the east instances where the mirrored M5 pins land
on its own tracks (see Top level, Die size). The floorplan checks hold both: the partition's check that the row
pins are on the south edge in this order and on M5 tracks, and the top's check that every pin of every
instance lies on a top track in R0 and MY.

Power grid
----------

The grid uses M1 and M2 rails on the rows, M5 straps (0.12 um wide) at a 2.7 um pitch and M6 straps
(0.288 um wide) at 5.4 um, and M6 carries the supply pins for the top. The memories' supply pins are M4 bars
across the whole macro. A macro grid gives each memory M5 straps of its own at 1.08 um, joined to the bars
below and the M6 straps above, because the core's straps crossed a 8.36 um register file only once or twice
a net. With the core's straps alone, static drop reached 1.46% at the west column's delay memory (final_1),
and with the memory grid and M5 at 5.4 um, 1.06% on VSS in the logic (final_3). Nothing of the partition is above
M6, and the top reaches the M6 pins through M7. Sign-off feeds the partition's grid over these M6 pins, as the
top will, so no sources are named in its configuration.

Scan
----

Every flop is replaced by its scan twin after the power grid (DFFHQNx1 by SDFHx1, and so on). After global
placement the flops are stitched into eight chains by location: each chain takes one horizontal band of the
partition, runs west along its lower half and back east along its upper half, and ends in a DLLx1 lockup
latch next to its ``scan_out`` pin. The chains are 863 or 864 flops long. ``scan_en`` reaches the 6,942
SE pins of the flops and clock gates through a tree that the stitching script builds by location, because
timing repair would buffer a net of that fanout as one long chain. The placement record gives the figures.

Clock tree
----------

The clock enters at ``clk`` on the inner edge and reaches 6,915 register clock pins (scan flops and the 8
lockup latches), 35 clock gates from synthesis and the 12 clock pins of the memories. Of the registers, 6,409
sit behind a gate, and the largest gate (``u_golay/u_gate_first``) drives 1,364 of them.

The tree has two parts. At the first level, every group of registers hangs from exactly one cell, which drives
the group's clock pins directly: a copy of its clock gate for a gated group, and a clock buffer for an ungated
one. Above that level the tree builder builds a tree of BUFx12f (LVT) to the inputs of the first-level cells
only. Gated and ungated registers are therefore at the same depth, behind cells of the same delay, and the
tree above them does not need to know which is which.

The groups are cut by location. Each gate's registers, and the ungated registers as one set, are cut into
near-equal parts of at most 16, and each part is halved again until its estimated load is at most 13 fF. The
estimate counts 0.46 fF for each clock pin (SDFHx1 at SS) and 0.3 fF for each um of the group's half
perimeter, which is what the leaf nets of a trial run took. Cut by count alone, some ungated groups of 16
spanned 67 um and reached 99 ps of slew at SS (cts_dev run1). Every copy of a gate keeps the original's
enable and test-enable nets and is placed at the centre of its group, so the logic is unchanged. The 35 gates
become 486 first-level gates, and the 506 ungated registers get 56 buffers (make_signoff_80e7eca).

The first-level gate is ICGx3 rather than the ICGx1 that synthesis gives, and the buffer is BUFx3. The two
cells have the same output stage, so they track each other at every corner and load, while no buffer follows
ICGx1. The table gives the rising delay from the Liberty tables at 30 ps of input slew (LVT):

=====================  ============  ============  ============  ============  ============  ============
cell                   SS 4 fF       SS 12 fF      TT 4 fF       TT 12 fF      FF 4 fF       FF 12 fF
=====================  ============  ============  ============  ============  ============  ============
ICGx1                  35.8 ps       76.6 ps       24.6 ps       51.1 ps       17.9 ps       36.4 ps
ICGx3                  27.8 ps       42.2 ps       20.5 ps       29.9 ps       15.7 ps       22.5 ps
BUFx3                  28.4 ps       42.5 ps       21.2 ps       30.4 ps       16.3 ps       22.8 ps
BUFx2                  32.8 ps       53.6 ps       24.1 ps       37.7 ps       18.4 ps       27.9 ps
=====================  ============  ============  ============  ============  ============  ============

ICGx3 and BUFx3 differ by at most 1.6 ps over 2 to 12 fF and 20 to 50 ps of input slew, and their output slews
by less than 1 ps. At 12 fF both give 52 ps of slew at SS and 34 ps at TT, which sets the 13 fF limit of a
group. ICGx1 gains 5 ps a femtofarad at SS, against 2.7 for BUFx2 and 1.8 for BUFx3, so any buffer chosen to
match it at one load and corner misses it at the others. A gate's clock pin loads the tree's leaf buffers with
2.1 fF against 0.6 fF for BUFx3, but the measured means below still agree within 1.3 ps. The script swaps the
gates to ICGx3 itself, since timing repair may not use ICG cells.

The tree builder is given only the root net (``-clk_nets clk``), so it leaves every group's net to its
first-level cell, and it builds without insertion delays, since every first-level cell has a load of the same
kind. The clock wires are estimated at M5's resistance (19 ohm/um) rather than the platform's 51 ohm/um,
since the tree is routed on M4 to M6. A BUFx16f next to the clock pin then takes the wire from the port to the
tree's root.

The memories are kept off the builder's tree, because it would give them a macro tree of their own, clocked
apart from the flops that feed them. Their clock pins are disconnected before the tree is built. Afterwards
each memory gets a BUFx16f of its own beside its clock pins, which drives the memory's 25 fF (RAM) or 50 fF
(register file, write and read clock). The buffer's input is joined to the net above the first level that
has a pin within 40 um of it and whose arrival is closest to 85 ps ahead of the flops' mean: 55 ps for the
buffer and its input wire, and 30 ps of lead at the pins. The memories' inputs then need less hold repair
against their 50 ps hold requirement, and the read paths gain the same in setup.

Once the tree exists, the constraints are read again with ``::clock_tree_built`` set, so that every port
delay counts from the register nearest the mean arrival (``at_mean_arrival``). Setup is then repaired at SS
and hold at FF with 10 ps of margin, with both corners loaded.

The figures below are from two trials of the clock-tree stage on one placement of the earlier 136.944 um
outline (run cts_dev), with estimated parasitics. *base* is the previous script (gates
split to 32, the builder's tree under them, memories joined to a leaf net) and *run4* is the tree described
here. Arrivals are given against the mean of all register clock pins. Port registers are those on paths
from the inputs other than ``clk`` and ``scan_en``, or to the outputs (290 of them). Slew at TT was measured
in a session of its own with only the TT libraries loaded.

===========================================  =====================  =====================
figure                                       base                   run4
===========================================  =====================  =====================
gated minus ungated mean, SS / FF            65.1 / 38.0 ps         1.3 / 0.3 ps
port registers from the mean, SS             -79.2 to +26.7 ps      -20.3 to +18.0 ps
port registers from the mean, FF             -46.9 to +23.8 ps      -12.9 to +14.1 ps
worst register clock slew, SS                143.9 ps               59.1 ps
worst clock-pin slew with memories, TT       150.4 ps               40.0 ps
memory clocks from the mean, SS              -86.9 to -10.1 ps      -34.8 to -16.2 ps
memory clocks from the mean, FF              -43.3 to +15.3 ps      -18.5 to -4.2 ps
setup / hold slack after repair              -2.5 / +3.8 ps         -2.4 / +7.9 ps
hold buffers                                 4,627                  2,702
===========================================  =====================  =====================

The port registers stay well inside 5% of the period (42.6 ps) at both corners, and the gated and ungated
groups agree at SS and at FF, as the matched cells predict. In both runs the worst setup path goes from a
lockup latch to its ``scan_out`` port. Note that ``cts_skew.rpt`` now names a gate's clock pin as the
target: the gates sit one cell ahead of their registers, so that skew is the gating check's, not the
registers'.

Both trees were also taken through the project's global-route stage, and measured again with global-route
parasitics:

===========================================  =====================  =====================
figure after global routing                  base                   run4
===========================================  =====================  =====================
gated minus ungated mean, SS / FF            69.6 / 40.5 ps         1.4 / 0.2 ps
port registers from the mean, SS             -86.4 to +28.2 ps      -23.8 to +19.0 ps
port registers from the mean, FF             -54.2 to +24.6 ps      -15.5 to +14.9 ps
worst register clock slew, SS                175.1 ps               63.6 ps
worst clock-pin slew with memories, TT       not measured           44.5 ps
memory clocks from the mean, SS              -87.3 to +3.3 ps       -36.0 to -17.7 ps
memory clocks from the mean, FF              -42.4 to +30.4 ps      -18.0 to -5.0 ps
setup / hold slack after repair              -30.6 / +9.8 ps        -29.1 / +8.8 ps
===========================================  =====================  =====================

Sign-off measures the port skew and the clock slew on the routed and extracted partition. The README's
targets table gives them with the run that measured them.

Port budgets
------------

Every partition port is timed against ``clk``, from the mean clock arrival at the partition's registers. The
period is 852.27 ps and the setup uncertainty 25 ps, which leaves 827 ps to share between the top and the
partition on each path. An input's -max delay is the top's share of the path ahead of the pin and an
output's -max delay the top's share after it. The -min delays bound the top's shortest share in the same
way, so that the partition's hold repair covers what the top's side cannot give. Every input is driven by
a BUFx4 and every output loaded with 4 fF in the constraints.

A budget is the top's measured share widened by two amounts:

- the top's share of a bit at a position is the port delay at which the partition timed alone would have
  exactly the flat slack of that position (moving a delay by d moves the budgeted slack by exactly d). We
  took it from the budget table of flat timing on the signed-off layouts of the clean-clone run
  make_signoff_3b13e0a, at all four positions, and keep it in runs/budget_basis.csv
  (``derive_budgets.py --basis-from``);
- 10 ps for the spread between builds. Two builds of one commit on two machines gave the same port paths a
  different share by up to 9.8 ps (``smp_data[30]`` hold at ``u_chain1``: flat 12.6 ps against a budgeted
  21.4 ps on the rebuild, where the basis had 1 ps to spare);
- 10 ps of margin, which the budget table must still show on every row of a finished build.

Each group takes the worst share of its bits and positions, rounded outward to 1 ps, and a budget never
loosens the first one of the constraints (480 ps for inputs, 500 ps for outputs, 0 ps for -min). Setup is
measured at SS and hold at FF, the corners at which the top's share is longest and shortest, so a budget that
holds there holds at the other corner too. The script writes constraints/ce_chain_budgets.sdc, which the flow
(``read_constraints`` in flow/scripts/setup.tcl) and both sign-off modes read after their own constraints,
and constraints/ce_chain_shift_budgets.sdc with the scan links' -max delays of the 10 ns shift cycle, which
only the shift mode reads. Hold does not depend on the period, so the shift mode's -min budgets of the scan
links join the first file, and the flow repairs them too.

==============================  =====  ========  ============  ===========  =============  ============
ports                           dir    delay     top's share   first        budget         kept on the
                                                 (ps)          budget (ps)  (ps)           basis (ps)
==============================  =====  ========  ============  ===========  =============  ============
``smp_data``                    in     -max      502.5         480          523            20.5
``smp_data``                    in     -min      -12.0         0            -32            20.0
``smp_valid``                   in     -max      495.4         480          516            20.6
``smp_valid``                   in     -min      0.6           0            -20            20.6
``row_data``                    out    -min      -40.7         0            -61            20.3
``row_parity``                  out    -min      -35.9         0            -56            20.1
``row_valid``                   out    -min      -26.6         0            -47            20.4
``nf_level``                    out    -min      -4.6          0            -25            20.4
``nf_level_valid``              out    -min      16.5          0            -4             20.5
``nf_idle``                     out    -min      19.4          0            -1             20.4
``scan_out``                    out    -min      -13.4         0            -34            20.6
``scan_in`` (shift)             in     -max      5,262.3       600          5,283          20.7
``scan_out`` (shift)            out    -max      358.8         300          379            20.2
all others                                                     first                       above 20
==============================  =====  ========  ============  ===========  =============  ============

The other groups keep their first budgets, which lie more than 20 ps beyond the top's share. The closest are
``nf_begin`` hold (37.4 ps), ``row_ready`` hold (38.8 ps), ``sts_saturated`` hold (38.7 ps) and ``rst_n``
setup (62.5 ps). The shares come from one layout of the top, and the top's own flow keeps its side of every
budget (below, ECO margins), so a rebuilt or changed top does not silently eat into the partition's share.

``make budgets`` writes the budgets files and constraints/ce_chain_budgets.csv, the table of every bit's
budget as the flow reads it. ``make budgets-check`` (part of ``make test`` and ``make own-checks``) fails
when a committed file is not what the basis gives, when the budget table was measured with other budgets
files, and when a row of the table keeps less than 10 ps. The table and the check list the least that each
port group keeps.

The functional mode holds ``scan_en`` at 0. The shift mode holds the scan flops' SE pins at 1 and leaves
``scan_en`` free, so that the clock gates pass the clock, and times ``scan_en`` into the gates' SE pins. The
flow's own constraints leave it free too, so that shift paths get hold repair.

ECO margins
-----------

Both levels repair on the extracted routed layout in ECO rounds (flow/scripts/eco.tcl for the partition,
flow/scripts/top_eco.tcl for the top), the first on nets estimated from placement and the others by sizing
and repeaters on the extracted wires, and the last round must leave no violation of timing, slew or
capacitance. At the top a stage after the last round swaps each driver that its reroute left over the slew
limit to the next faster threshold voltage in place (flow/scripts/top_eco_swap.tcl), which changes no wire,
and makes those checks instead. The margins that repair keeps are derived from what changed between estimate
and extraction and between builds:

=====================  ===========  ====================================================================
item                   margin       derivation
=====================  ===========  ====================================================================
slew                   10% (32 ps)  A net at the limit on the extracted wires came back up to 5% slower
                                    after the round's reroute (323 to 335 ps from just under 320, in a
                                    try of the top's second round on eco_5). A rebuild of one commit
                                    on another machine left a pin 1.7% over the limit (0.3255 ns)
                                    where the first build had none. 5% + 3%, rounded up.
capacitance            10%          As slew. The worst pin uses less than half of its limit at both
                                    levels, so the margin costs nothing.
setup                  10 ps        The rounds that sized with a 10 ps margin ended 4.6 to 11.0 ps above
                                    zero at sign-off, and two builds differed by up to 1.4 ps.
hold                   10 ps        As setup. Flat hold inside the partition reads 4 to 6 ps worse than
                                    the partition alone.
partition budgets      10 ps        The budget table's margin, which the top keeps at every pin.
=====================  ===========  ====================================================================

The setup and hold margins are what the rounds repair to, and a round can end short of them where sizing
finds nothing more. The partition of make_signoff_80e7eca ended at +8.6 ps setup and +6.3 ps hold in its
sign-off, and the top of top_598ceb5 at +2.7 ps setup, on the scan link from ``u_chain3`` to ``u_chain2``
that the flow's constraints time in the functional mode, and +8.5 ps hold. Slew and capacitance kept their
margins at both levels.

Slew repair covers nets of any pin count. A slow driver takes a stronger drive. Slow loads take a stronger
driver when every load of the net is slow, and otherwise a repeater at their centre, which also serves
where the driver is a port or a macro (flow/scripts/eco_electrical.tcl). The top also splits every long
two-pin net whose slew is within 25% of the limit, because the router moves such nets around new repeaters.

The top's flow keeps its side of each partition budget. After global routing, top_route.tcl writes the
netlist and the estimated parasitics and times the block flat (scripts/flat_timing.tcl) beside detailed
routing, and each ECO round times its input flat in the same way. A budgeted check that keeps less than
10 ps is listed in the round's report (reports/STAGE_budgets.rpt). Hold short of its budget is repaired
on the top's side by a BUFx2 next to the pin for each 12 ps short, and the last round stops with an error
if any check is still short.

Top level
---------

The top, ``desna_ce``, holds the four partitions as fixed blocks and places its own cells around them: the
merge FIFOs and the matrix register, the packet control, the registers and the two symbol stages. Its
floorplan script (``flow/scripts/top_floorplan.tcl``) derives the die from the partition's outline and the
top's synthesized netlist on every run, and its log is the reference when either changes.

Die size
~~~~~~~~

The channel between the northern and southern partitions is the widest multiple of 2.16 um under the 12 um
limit. The partition's width follows its synthesized area on every run (132.138 um with the 54% outline), so
the die and the eastern partitions' x move with it. The spine starts at 11.88 um and gives up what puts the
mirrored partitions' south-edge pins on the top's M5 tracks. A pin at x p of the partition lands at
x_east + width - p, which lies on a track (offset 0.012 um, pitch 0.048 um) when x_east + width is 0.024 um
modulo 0.048 um. With this width the spine gives up 0.036 um: x_east = 154.782 um and x_east + width =
286.920 um = 5,977.5 pitches. The figures below are those of the floorplan log of make_signoff_80e7eca.

==================================  ==========  ==========  ==============================================
item                                axis        size (um)   reason
==================================  ==========  ==========  ==============================================
west and east margins               x           10.80 each  port buffers of the chain inputs
partitions                          x           2 x 132.14
spine                               x           11.844      clock trunk, partitions' control nets
die width                           x           297.720
south band                          y           25.92       merge FIFOs, matrix register, first symbol stage
partitions                          y           2 x 140.40
channel                             y           10.80       packet control, northern edge registers
north band                          y           8.64        registers, second symbol stage, 361 north pins
die height                          y           326.16
die area                                        97,105 um²  goal at most 97,900
==================================  ==========  ==========  ==============================================

The bands are sized for their own cells across the full width of the die, the south band at 44% and the
others at the partitions' 54%. The south band's cells (``u_merge`` without the northern edge registers, and
the first symbol stage) come to 2,415.6 um² with 5,456 flops, which with scan and 12% growth is 3,150.9 um²
as placed and 24.1 um of band at 44%, rounded up to 25.92 um. We size it lower than the partitions because
its FIFOs sit in regions next to their pins (below), not spread over the band. The north band's cells need
only 2.0 um, so its height is a minimum of 8.64 um, which holds the second symbol stage in six rows under its
pins and leaves room for the port buffers. The narrower partitions make the die narrower and the south band
taller than in the signed-off build of 3b13e0a (307.464 x 324.0 um).

Where the cells go
~~~~~~~~~~~~~~~~~~

Over the partitions the abstract leaves the top nothing below M7, and M7 runs north and south, so every net
that turns east or west does it in a band, in the channel or in the spine. The rows come out of each
partition's south edge, 21 to 34 um from its inner corner, so they meet neither the spine nor the control
pins at the middle of the inner edge. The floorplan script places the merge's registers by region, from the
data flow:

================================  ==========================================  ===============================
registers                         region                                      reason
================================  ==========================================  ===============================
edge and spine registers of       channel, under the partition's row pins,    the rows leave the partition
``u_chain0`` and ``u_chain2``     8.6 um either side of them                  into the channel
FIFO of each chain                south band between its matrix bits' pins    one cycle from the rows of its
                                  and the row stretch of its side             side, one to its matrix bits
matrix register                   a 3.24 um strip along the south edge under  ``mat_data`` leaves from one
                                  each chain's 128 ``mat_data`` pins          register
packet control                    the channel's middle 150 um, outside the    between the four partitions'
                                  edge registers' boxes                       inner pins
================================  ==========================================  ===============================

The northern rows thus run from the channel south on M7 over the southern partitions to their FIFO, and no
row net uses the spine. The southern chains' edge registers sit under their own row pins because nothing
else pulls them. Repair put the repeaters of a net over a partition wherever rows were nearest, up to 100
um off its path (the channel's ends and the west margin), so the placement stage places them itself. Every
net that crosses a partition (the northern rows and the symbol bus, 500 nets) gets a BUFx6f beside its
driver, which drives the wire over the partition, and the symbol bus a second one in the channel, where it
crosses on its own vertical line. Each piece is then a straight M7 run of at most about 170 um, and the
nets are kept free of repair's buffers. Unrepeated, the symbol bus's 320 um nets reached a slew of 1.83 ns
at SS and the northern rows 1.11 ns (eco_1). The regions steer the global placer and are lifted before legalization, which otherwise searched
for over 18 minutes to keep the port buffers of ``mat_data`` out of the matrix strip.

The spine keeps its rows behind a soft placement blockage. The placer stays out of it (its rows are taken
away during global placement and restored after), and the tree stage puts the clock trunk's buffers there at
fixed sites. Repair may put buffers there, and the two 160 um scan links between partitions (``u_chain3``
to ``u_chain2`` and ``u_chain0`` to ``u_chain1``) get a repeater where the spine crosses the channel. When the spine
held cells freely, the placer filled it to 49% and global routing overflowed on M3 beside it
(*desna_ce placement runs*, place_4). The AXI registers sit under their pins at the north edge. The two
symbol stages are fixed in rows against their pins before placement, so the bus crosses the die once,
between the stages, over the partitions on M7. The run record gives the utilization of each region.

Pins
~~~~

The chain samples are on M4 at the west and east edges, level with the partition's own sample pins, so
each bit runs straight across the margin. All other pins are on M5 at the north and south edges, the
matrix bits and test ports one on every sixth track (0.288 um), the symbol bus and the matrix handshake
one on every fourth (0.192 um), so that the bus's M7 columns over the inner partitions (x 129.8 to 177.6 um)
keep clear of the northern rows, which come down 21 to 34 um from the spine. The bits nearest the spine do
not stay on M7, though: the router takes some of them up the spine on M3, at 5.6 kOhm for 164 um where M7
gives 2.1 kOhm, and 37 of them miss the slew limit at their channel repeaters (eco_2). Keeping the spine's M3
and M5 for its own cells sent other nets round and left detailed routing at 55 violations (route_14), and
moving the bus's two halves out beside the rows' columns pulled the FIFOs' inverters to the die's edges
(605 slew violations on route_15), so neither is in the flow. Each row is ordered so that its middle faces
the spine.

The AXI ports and the two resets are spread over the north edge from the west partition's west edge to the
symbol bus, one on every 23rd track (1.104 um). Each AXI request input takes about 17 hold buffers, since its
minimum input delay of 0 is read against the late end of ``aclk``'s source latency (105 ps). On every sixth
track the group spanned 29 um, its hold buffers filled the band above it to 70%, and the second ECO round's
global routing overflowed where nets of ``u_regs`` were sent over ``u_chain0``, which leaves only M7 free
(*desna_ce routing runs*, repair_f7ef735).

=======  ======================================================================  ====================
edge     order (west to east, or south to north)                                 position (um)
=======  ======================================================================  ====================
west     ``chain1_data`` bit 0 first, ``chain1_valid``                           y 94.43 to 99.04
west     ``chain0_data`` bit 0 first, ``chain0_valid``                           y 245.63 to 250.24
east     ``chain3_data``, ``chain3_valid``                                       y 94.43 to 99.04
east     ``chain2_data``, ``chain2_valid``                                       y 245.63 to 250.24
south    ``mat_data`` bits 0 to 255, ``sym_in_data`` bits 0 to 119,              x 56.0 to 251.2
         ``mat_ready``, ``mat_valid``, ``mat_bin``, ``sym_in_data`` bits 120 to
         239, ``sym_in_valid``, ``mat_data`` bits 256 to 511
north    ``s_axi_*`` by name, ``aresetn``, ``rst_n``, ``sym_out_data`` bits 0    x 14.9 to 176.8
         to 119, ``clk`` and ``aclk`` at the spine's middle, ``sym_out_data``
         bits 120 to 239, ``sym_out_valid``, ``scan_en``, ``test_mode``,
         ``scan_in``, ``scan_out``
=======  ======================================================================  ====================

The matrix handshake sits at the spine's axis because ``mat_ready`` reaches the read side of all four
FIFOs. At the east end of the row it was the worst path at placement.

Power grid
~~~~~~~~~~

The top's own cells get the partition's lower grid (M1 and M2 rails, M5 and M6 straps at 5.4 um), which
pdngen leaves out over the partitions. Above it, M7, M8 and M9 cover the whole die, and the block's supply
pins are the M9 straps. Over each partition a macro grid replaces the die's M7 and M8 with denser straps,
placed from the instance's edges, so the pattern moves with the partition when the floorplan changes. Every
crossing of these M7 straps with a partition's M6 supply pins has a via array.

The rows stop at the partitions' 0.54 um halo, so the outer rail of the last row beside a partition lies on
the halo's edge. pdngen ends the core straps at the halo and trims each strap back to its last via, and a
strap that ends on a rail gets no via to it: in eco_1 the south band's top VSS rail had no connection from x
160 to 240 um, and the drop there reached 2.90%. The grid is therefore built with the halo half a row
smaller (0.405 um), so every strap reaches past the edge rails, and the placement halo is put back after it.

=====  =====================  ==========  ==========  ===================  ===================================
layer  where                  direction   width (um)  pitch (um)           joins
=====  =====================  ==========  ==========  ===================  ===================================
M7     bands, spine, margins  vertical    0.544       21.6                 the top's M6 straps, M8
M7     over the partitions    vertical    0.544       5.4, and 2.7 within  the partitions' M6 supply pins, M8
                                                      14 um of the axis
M8     bands, spine, margins  horizontal  1.6         21.6                 M7, M9
M8     over the partitions    horizontal  1.6         6.4                  M7, M9
M9     whole die              vertical    1.6         21.6                 M8, supply pins of the block
=====  =====================  ==========  ==========  ===================  ===================================

The pitch is that of one net, and the VSS and VDD straps of a pair are 0.544 um apart. The V6 arrays have a
cut pitch of 0.34 x 0.08 um (six cuts where an M7 strap crosses a pin) and the V8 arrays 0.114 um, since
pdngen's own arrays break the rule deck's cut spacing there. The platform gives M8 and M9 no resistance, so
the flow sets the extraction rules' values (8.4e-3 and 8.9e-3).

Sizing over the partitions
^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid was sized on the route_4 floorplan, whose partitions were 136.57 um wide, for 87.1 mW a
partition (the partition's power report of that time; its sign-off on eco_6 gave 83.1 mW). That is 124 mA
on each rail at 0.7 V, and the top's share of the static drop is 2% (14 mV). Each net's pin is 27 M6 straps of 0.288 um across the partition, so 4.6 mA a strap. The
sign-off's drop analysis draws each strap's current at the strap's midpoint. The straps leave the same margin
at both ends, so every midpoint lies on the partition's vertical axis, 68.28 um from either edge on that floorplan, and the
drop is decided by how close the M7 straps of each net come to that axis. On the route_4 grid the nearest VDD strap was 9.4 um
from the axis of ``u_chain0``, and that length of pin strap (1.32 ohm/um) alone accounts for 38 mV of the 50.7 mV
that sign-off measured.

A VSS and VDD pair is therefore centred on the axis, each strap 0.544 um from it, and within 14 um of the
axis a second set of pairs sits halfway between the regular ones. We aimed at 10 mV, which leaves 4 mV for
the top's own cells and for a partition that moves or changes width, and split it as below. Resistances
are the technology LEF's: 0.38, 0.40 and 0.34 ohm per square on M6, M7 and M8, 8.2 ohm a V6 or V7 cut and
6.3 ohm a V8 cut. The measured column is the drop that goes away when the analysis makes that element
ideal, for the worst partition (``u_chain0``), VDD and VSS.

======================  ==================================================  ========  =====  ==========
element                 hand estimate                                       estimate  share  measured
                                                                            (mV)      (mV)   (mV)
======================  ==================================================  ========  =====  ==========
V6 and the pins' M6     straps of the net 0.54, 2.16, 3.24 and 4.86 um      4.5       5      5.5, 5.2
                        from the axis, each 1.37 ohm of V6 plus its M6,
                        0.98 ohm in parallel, at 4.6 mA
M7                      the four straps nearest the axis carry about        0.8       1      0.7, 0.7
                        0.22 mA/um each (0.74 ohm/um), fed by an M8 strap
                        of the net every 6.4 um
V7 and V8               147 and 196 cuts at a crossing (0.056 and 0.032     0.5       1      0.6, 0.9
                        ohm), 5.7 mA an M8 strap
M8                      an M8 strap of the net collects 5.7 mA near the     6.5       3      2.1, 3.3
                        axis and carries it to M9 straps 21.6 um apart,
                        at worst 10.8 um each way (0.21 ohm/um)
total                                                                                 10     8.9, 10.1
======================  ==================================================  ========  =====  ==========

The first line is measured for V6 alone (2.1 and 2.0 mV) plus what is left of the total, which is mostly the
pins' M6. The hand estimate for M8 takes one strap alone. The M7 straps spread its current over the
neighbouring M8 straps and M9 crossings, so the analysis gives less, and the figure depends on where the M9
straps fall against the axis (1.8 to 7.8 um from it on the route_4 floorplan). M8 is at the closest pitch
that 1.6 um straps with 1.6 um spacing allow, since it carries no signals.

The drop was estimated with OpenROAD's ``analyze_power_grid`` on the route_4 floorplan (a grid-only run, not a sign-off run), fed at
the M9 pins, with 87.1 mW on each partition at 0.7 V and the top's own cells left out, as they are not
placed at the floorplan. The same estimate of the old grid agrees with sign-off's figure for route_4.

=========================================  ===========  ===========  ====================================
grid                                       VDD          VSS          run
=========================================  ===========  ===========  ====================================
21.6 um M7 and M8 (route_4), sign-off      7.25%        7.04%        route_4 sign-off
21.6 um M7 and M8, estimate                7.12%        6.96%        grid-only run
this grid, estimate                        1.27%        1.44%        grid-only run
this grid, partitions moved by 1 um        1.31%        1.47%        grid-only run
=========================================  ===========  ===========  ====================================

M7 tracks for the buses
^^^^^^^^^^^^^^^^^^^^^^^

A 0.544 um strap and its spacing take 10 M7 tracks (0.064 um pitch), and a pair 20. The regular 5.4 um
pitch takes a quarter of the tracks over a partition, and the extra pairs stay within 14 um of the axis,
away from the spine and the row pins. The northern partitions' 131 row pins need one track every 0.096 um
in the stretch 21 to 34 um from the inner edge, on their way south over ``u_chain1`` and ``u_chain3``, and
the 240-bit symbol bus crosses the middle of the die. The free tracks counted on the grid of that run
are below, the same for ``u_chain1`` and ``u_chain3``.

=====================================================  ======  ======  =====  ======================
span over a southern partition                         tracks  free    taken  needed
=====================================================  ======  ======  =====  ======================
row pin stretch (21 to 34 um from the inner edge)      203     163     20%    131 (at most 33% taken)
inner 40 um                                            625     485     22%    row pins and most of
                                                                              the symbol bus
whole partition width (136.57 um, route_4)             2,134   1,514   29%
spine (11.88 um)                                       185     165     11%
=====================================================  ======  ======  =====  ======================

The route_4 grid left 2,014 tracks free over a partition, so the denser grid costs 500 tracks a partition,
40 of them in the row pin stretch.

The global router counts these tracks only when the partition's obstruction on M6 is not the block's own.
It takes a block's obstruction on one layer as taking most of the layer above too: with the abstract's
obstructions on M1 to M6, it left 3 of the 9 M7 tracks in each 0.57 um gcell over a partition, a third of
the table's figures, and the rows overflowed and went round through the spine (route_5 to route_9b). The
top therefore reads the abstract without its M6 obstruction and puts that obstruction back over each
instance as a routing obstruction of its own, after the grid has connected the M6 supply pins. Both
routers keep M6 closed over the partitions either way, and the global router then counts 8 of 9 M7 tracks
where the straps leave them free (*desna_ce routing runs*, "The cause: the global router's model of M7 over a
block").

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the middle of the north edge. A BUFx16f under its pin drives a trunk down the spine, a
BUFx12f at most 36 um from the next, to the point where the spine crosses the channel's centre line (y 171.72
um). That point is equally far from the four partitions' clock pins, which sit at the middle of their inner
edges, 75.6 um above or below it. The die's centre is not: the south band is 17.28 um taller than the north
band, so a trunk ending there would reach the northern pins 17 um later. The trunk's buffers are fixed at
sites in the spine's rows, which the placer keeps out of.

From the crossing, a root for the partitions feeds two BUFx12f for each partition, one beside the crossing
and one at the spine's edge halfway to the pin, so the four pins are reached alike. A branch of the same
buffers runs up the spine to the north band and one down to the south band, and the channel is fed at the
crossing. Each band has a root for its flops, in the south band one for its clock gates, and in the north
band one for the eight scan lockup latches at the ``scan_out`` ports, each placed amid its sinks, and the
tree builder makes a tree under each that stays inside its band (leaf
clusters of at most 20 um, repeaters at most 30 um apart). Each band is also cut in x at the spine and at the
partitions' centre lines, and each piece has roots of its own, fed along the band by BUFx12f at most 36 um
apart and padded there. A register beside a partition (in the spine or a side margin) joins the band nearest
to it. With one root for the channel, its tree spread 591 flops over 300 um, a leaf at its far end took 122.8
ps at FF against 66.1 ps for its neighbour, and four reset flops sat on an upper level's wire at a clock slew
of 343.9 ps (eco_1); a spine register at y 32.4 um given to the channel's tree was 82 ps late (eco_2). The
lockup latches drive ports, so they are port registers, and among the north band's flops they shared a leaf
that reached them 37 ps after the band's mean and 47.3 ps after the port registers' mean at SS, over the
42.6 ps limit (top sign-off of make_signoff_80e7eca, continued at 498cf39); they have had their own root
since. The FIFO entries' and the matrix register's gates
are first split by location until no copy drives more than 32 flops, and each copy is an ICGx3. ``aclk`` has
a root under its pin and a tree of its own.

A partition's registers are clocked at its pin's arrival plus its insertion delay, which the routed
partition's report gives as the flops' mean at SS and at FF. Every branch but the latest is then delayed by
pads, BUFx12f at the branch root, so that its registers' mean meets the latest branch's at both corners. The
count comes from the delay of one pad measured at each corner, and is the one that makes the larger of the
two corners' errors smallest. We use the trunk's own cell and short wires because the partition's insertion
delay is cell delay too: a pad scales between SS and FF as the partition's tree does (9.7 against 15.9 ps a
pad, a ratio of 0.61, against 130.4 and 208.0 ps of insertion, 0.63). The first pass padded with BUFx4 behind
long wires, whose delay does not shrink at FF, and its port skew was 47.3 ps at SS and 87.2 ps at FF (route_4 sign-off). The AXI
tree is padded the same way to the core tree's mean, since the two clocks trade data over one core cycle.
The tree's cells are fixed before timing repair, and the tree stage writes ``cts_tree.rpt``, which lists
each trunk, branch and pad buffer with its place and its arrival at SS and FF, and the mean latency of each
branch's registers.

Scan
~~~~

Each of the eight chains runs through ``u_chain0``, ``u_chain1``, ``u_chain3`` and ``u_chain2`` (the RTL
links the partitions' scan ports in that order), and then through a segment of 818 or 819 of the top's
6,546 flops, which ends in a DLLx1 lockup latch at the chain's ``scan_out`` pin. The segments are stitched
after global placement. A segment starts at the free flop nearest its entry pin on ``u_chain2`` and ends at
the one nearest its port, because the paths from the partition's lockup latch and into the top's latch have
half a cycle. Between the two it takes one vertical slice of the remaining flops, west to east by chain, in
5.4 um strips from south to north. ``scan_en`` reaches the SE pins through a tree that is built by location,
as in the partition.

ce_chain clock tree and routing runs
====================================

These runs took the placed ``ce_chain`` (place_2, rerun with the ``place.tcl`` of that time and the same figures)
through the clock tree, global and detailed routing, fill and the views for the top, with the scripts
``cts.tcl``, ``groute.tcl``, ``route.tcl``, ``finish.tcl`` and ``views.tcl``. Every run used 8 threads and
both corners (SS and FF) in the same session, except the views, which load one corner each. The RTL is the
one of place_2, before the transform's extra pipeline stage.

=================  ==========================================  =======  =========  =======  ======  ============
run                change                                      WNS ps   TNS ps     hold ps  cells   utilization
=================  ==========================================  =======  =========  =======  ======  ============
cts_0              stock tree builder, gates as synthesized    -220.8   -158,453   -306.9   46,358  51.3%
                   (stopped before repair)
cts_1              gates split to 32 sinks, then repair        -27.4    -1,364     +8.2     51,700  54.2%
groute_1           setup repair on global-route parasitics     -74.1    -16,317    +0.4     51,700  54.2%
                   (stopped, no iteration in ten minutes)
groute_2           hold repair only                            -77.1    -19,176    +9.5     52,171  54.4%
final_1            detailed route, fill, extracted             -64.5    -12,757    -1.6     52,171  54.4%
=================  ==========================================  =======  =========  =======  ======  ============

Global routing ended without overflow in both runs. The first pass, which is the same in both, used 19.0%
of the M2 to M6 resources (M2 32.7%, M3 35.6%, M4 9.3%, M5 7.5%, M6 almost none). Detailed routing of final_1 took 18.5 minutes and 64
iterations, and left 2 violations. Its wire length is 247,828 um with 491,025 vias.

cts_0: clock gates at the top of deep subtrees
----------------------------------------------

Synthesis gives 35 clock gates, and most of the 6,664 flops sit behind one of them (1,364 behind
``u_golay/u_gate_first``). The tree builder, run with BUFx12f and the clock wires at M5's resistance, put the
gates on a tree of their own and built a subtree of four or five levels under each. The gates were then
clocked about 185 ps ahead of their flops, and every enable lost that much setup::

    Clock clk
      276.1 source latency u_golay/sample_valid$_DFF_P_/CLK ^
      -91.8 target latency u_golay/u_gate_second/u_icg/CLK ^

Timed again with the port budgets on the tree (in a rerun without sink clustering), the worst functional
path ran from ``rst_n`` into a gate's enable at -130 ps, and ``scan_en`` into the gates' SE pins at -223 ps. We stopped the run. The tree script now splits every gate by location, halving its sinks
until no copy drives more than 32, and places each copy at the centre of its group. The 35 gates became 301,
and the gap between a gate and its flops fell to about 120 ps.

The ``scan_en`` paths at the functional clock exist only in the flow's constraints. Both sign-off modes hold
``scan_en`` (at 0 in the functional mode, and shifting at 100 MHz), so the later stages take these paths out
of setup repair with ``set_false_path -setup -from scan_en`` and keep them for hold repair.

cts_1: repair after the tree
----------------------------

Before repair, the worst path was a gate enable that now drove 64 gate copies unbuffered (-541.8 ps).
``repair_design`` buffered it, and setup repair ended at -27.4 ps with 91 endpoints, all of them gate enables
behind ``rst_n``. Hold repair at FF with a 10 ps margin inserted 4,470 buffers, mostly on scan paths between
flops of different gate groups, and took the cells from 47,089 to 51,700.

The memories' clock pins are taken off the clock net before the tree and joined to the ungated tree
afterwards, at the net whose arrival is closest to 30 ps ahead of the flops' mean. In this run the
arrivals were read before the timer had updated, so every net read 0 ps and each memory went to the first
net within 40 um. The memories are therefore clocked from 224 ps ahead of the flops to 50 ps after them:

====================================  ===============  ========================
memory clock pin                      arrival at SS    against the flops' mean
====================================  ===============  ========================
``u_accumulator/u_bank0/u_macro``     216.1 ps         -74.5 ps
``u_accumulator/u_bank1/u_macro``     224.6 ps         -66.0 ps
``u_accumulator/u_bank2/u_macro``     313.1 ps         +22.5 ps
``u_golay/u_delay/u_macro``           211.3 ps         -79.3 ps
``u_transform/u_bank0/u_macro``       120.8 ps         -169.8 ps
``u_transform/u_bank1/u_macro``       66.2 ps          -224.4 ps
``u_transform/u_bank2/u_macro``       234.2 ps         -56.4 ps
``u_transform/u_bank3/u_macro``       340.6 ps         +50.0 ps
====================================  ===============  ========================

The script now updates timing before it reads the arrivals. On the cts_1 database it reads 113 ps at the
root's first net and 145 to 181 ps one and two levels down, so the next run places the memories as
intended. None of the failing paths below touches a memory.

groute_1 and groute_2: repair at global route
---------------------------------------------

At global route the worst paths were again ``rst_n`` into gate enables (-74.1 ps), and 740 endpoints
failed. Setup repair on global-route parasitics ran for ten minutes without finishing its first iteration,
so we stopped it. groute_2 repairs hold only, which added 471 buffers, and leaves setup to the tree stage.

final_1: what is left
---------------------

Setup after extraction agrees with sign-off's to the tenth of a picosecond, and hold is 0.4 ps apart. The worst setup path is no longer the reset.
It is the path that place_2 already showed with 0.5 ps to spare, from the transform's select register
through the product adder and the write-data select into the bank write registers::

    setup/func/SS: -0.064503 ns, u_transform/lower_select[2]$_SDFF_PN0_/QN to
    u_transform/g_bank[2].data[61]$_DFF_P_/D; 548 of 14210 endpoints miss, by 12.83 ns in all

The RTL change that followed added a pipeline stage there. Hold misses by 1.2 ps at FF on four inputs from
the spine (``nf_threshold[29]`` and others), whose registers are clocked later than the mean arrival that
the port budget counts from.

The two routing violations are M4 spacing at pins of the transform banks where two banks of a pair abut
(``u_bank0`` under ``u_bank1`` at y = 38.496 um, and ``u_bank2`` under ``u_bank3`` at y = 116.64 um). The
wire to the pin next to the shared edge comes too close to the other bank's obstruction. A gap of one M4
pitch between the banks of a pair in the floorplan would remove them.

The final database was patched once after it was written: the 545 ``scan_enable_N`` buffers were renamed
``scan_enable_buffer_N``, as ``scan_stitch.tcl`` now names them, because a Verilog netlist cannot hold an
instance and a net of one name. The DEF, netlist, SPEF and GDS were written again from the patched
database. The next run from placement has the new names from the start.

Sign-off
--------

``signoff run signoff/ce_chain.toml -j 8 --out build/signoff/ce_chain`` on final_1 took 15 minutes. The
first run failed structure also on the eight lockup latches, which ``signoff/ce_chain.toml`` now lists
under ``[[allow]]``. The second run ends ``SIGNOFF OPEN``, with 21 checks passed (drc and lvs among them)
and every failing item in ``signoff/pending``:

===========  ===============================================  =========================================
check        item and figure                                  cause
===========  ===============================================  =========================================
slack        setup/func/SS -64.5 ps, 548 endpoints            transform write-data path (RTL)
slack        hold at FF -1.2 ps, 4 endpoints, both modes      inputs to late registers
clocks       slew at TT 87.0 ps against 60, 2 pins            memory joined to a tree net (cts_1)
routing      2 M4 spacing markers                             abutted transform banks (floorplan)
ir           VDD 1.46%, VSS 1.34% against 1%                  M5 straps alone over the memories
structure    nf_level[30:31] constant, test_mode unread       RTL
rtl          938 registers differ                             layout older than the RTL
record       no row in runs/signoff.csv                       first layout, not recorded
===========  ===============================================  =========================================

Sign-off measured 87.6 mW, 247,830 um of signal wire and a cell area of 7,255 um². Not run on this layout:
the project's own scan shift, four-state and flat timing checks, and the views at the top. The views were
written (``build/ce_chain/views``) but not read back by the top's flow.

.. image:: ce_chain_routed.png

The picture shows M2 to M6 of the final layout. M6 carries only the supply straps and M5 little beyond its
straps, and the logic is densest along the transform banks on the east side.

Current RTL: final_2 to eco_1
-----------------------------

These runs rebuilt the partition on the current RTL from synthesis, with 8 threads. place_4 met setup at
+1.4 ps (flow-only ``scan_en`` paths, functional +2.5 ps) with 44,301 cells at 49.8%. The banks of each
transform pair are now two M4 pitches apart, and the memories have M5 straps of their own at 1.08 um.

==========  =============================================================  ========  =========  =======  ======
run         change                                                         WNS ps    TNS ps     hold ps  cells
==========  =============================================================  ========  =========  =======  ======
final_2     tree as in final_1, memories joined by arrival                 -80.8     -15,579.3  +2.8     53,226
final_3     no delay buffers on the ungated tree, input buffer at the      -38.5     -669.1     +4.5     51,321
            clock pin
final_4     delay line as a packed array, M5 straps at 2.7 um, hold        -70.6     -6,044.3   +3.0     50,921
            repair that may not spend setup
eco_1       the ECO stage on final_4's routed database                     -27.4     -583.3     +3.4     51,083
==========  =============================================================  ========  =========  =======  ======

Every run routed with 0 violations, and sign-off's drc and lvs passed on final_3 to eco_1.

final_2 failed by 80.8 ps from ``u_sequencer/row_shift[4]`` into the row output. The tree builder had put
the 461 ungated flops on a tree of their own behind four delay buffers, to match what it expected of the
gates' subtrees, and they came out 72 ps behind the gated flops that they feed::

     20.4   71.8 ^ delaybuf_23_clk/Y (BUFx12f_ASAP7_75t_L)
     ...
     80.6  300.4 ^ clkbuf_6_34_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
      6.4  306.7 ^ u_sequencer/row_shift[4]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
     ...
      0.2 1067.0 ^ u_row_output/row_data[11]$_DFF_P_/CLK      (behind u_gate_row, 214.7 ps)

final_3 builds the tree with ``-no_insertion_delay`` and has a BUFx16f next to the clock pin, which took
the partition's clock pin from 42 fF to 2.7 fF in its views. Sign-off of final_3 then found 165 registers
of the first Golay pair's delay line without a partner (synthesis had taken the unpacked ``history``
array for a memory and renamed its rows), VSS at 1.063% next to a clock buffer in the east half, and the
clock input buffer sharing its name with its net, which the netlist readers refuse. The buffer was
renamed in the cts, groute and route databases of final_3 before its views were written, and cts.tcl
names it ``clock_input_buffer`` since.

final_4 has the delay line as a packed array and the core's M5 straps at 2.7 um. Its first global route
(groute_5) lost 112 ps to hold repair, which was allowed to spend setup and put five BUFx2 on the shared
start of a Golay path; hold repair at the tree and at global route now keeps setup, and groute_6 ended at
-76.6 ps. final_4's worst paths ran from ``rst_n`` into the enables of the clock gates, which are clocked
about 120 ps ahead of the flops::

    setup/func/SS: -0.069305 ns, rst_n to u_golay/u_gate_first/u_icg_61/ENA; 230 of 14602 endpoints miss

The ECO stage (``flow/scripts/eco.tcl``) extracts the routed layout, repairs setup and then hold on those
parasitics, legalizes the cells that moved and routes again only the nets that changed. On final_4 it
added 165 cells, resized 30, and rerouted 343 nets with 0 violations::

    eco_before_repair: setup_wns_ps -70.6, setup_tns_ps -6044.3, hold_wns_ps 3.0
    eco: setup_wns_ps -27.4, setup_tns_ps -583.3, hold_wns_ps 3.4

Sign-off of eco_1 (``signoff run signoff/ce_chain.toml --record``) passed rtl (with the sequencer's
re-encoded state listed under ``[[retimed]]``, on which final_4's run had failed), IR drop, routing, hold,
DRC, LVS, equivalence, bench, gate-level simulation, coverage and mutants, 21 checks in all, and failed
as below. The run that runs/signoff.csv recorded next was eco_2's, further down.

==========  ===========================================================  =============================================
check       item and figure                                              cause
==========  ===========================================================  =============================================
slack       setup/func/SS -27.4 ps, 108 endpoints                        transform ``lower[31]`` into ``lower_zero``,
                                                                         ``rst_n`` into gate enables
clocks      port skew 86.2 ps against 42.6 at SS, 202 of 391 registers   ungated flops about 90 ps ahead of gated ones
clocks      slew 126.4 ps at TT, 22 pins                                 ``u_accumulator/u_bank2``'s clock pins on a
                                                                         leaf net
electrical  slew at FF, 8 pins at 0.3213 ns against 0.32                 row-shift select nets in the row output
==========  ===========================================================  =============================================

eco_1 ran an early version of the ECO stage, which put every wire aside before setup repair and let it
buffer, clone and swap pins on placement estimates. On the older final_1 layout the same kind of repair
either stopped with RSZ-0074 or crashed, so the stage as committed repairs setup by threshold-voltage
swaps and upsizing only, with the wires in place and the global router started, and puts the wires aside
for hold repair alone. Run again on final_4 as eco_2, it left setup where it was::

    eco_before_repair: setup_wns_ps -70.6, setup_tns_ps -6044.3, hold_wns_ps 3.0
    eco: setup_wns_ps -70.6, setup_tns_ps -5712.2, hold_wns_ps 3.4

Sign-off of eco_2 (``--record``) ends SIGNOFF OPEN with 24 checks passed and the same four open items, with setup at -69.3 ps (194 endpoints, ``rst_n`` to
``u_golay/u_gate_first/u_icg_61/ENA``).

Sizing does not reach the ``rst_n`` paths into the gate enables, which need the buffering and cloning
that eco_1 did. eco_2 was the partition that the top's sign-off read at that time. The ECO stage that replaced both is described in the next section.

The scan shift simulation passes on eco_1's netlist (8 chains of 857 flops), and so does the four-state
run. The tree's balance between gated and ungated flops and the memories' own clock buffers are the next
changes for this partition.

ECO stage on extracted parasitics: eco_7 to eco_11
--------------------------------------------------

The ECO stage now repairs setup with every move of the resizer, buffering and cloning included, then slew
and capacitance, then hold, all on the extracted parasitics of the routed layout. Only the nets whose pins
changed or moved are routed again. All of these runs read final_4's routed database, the one that eco_1
and eco_2 read, from a copy of the build folder, with 4 threads.

eco_2 could not move the worst paths. All 242 failing endpoints before repair were ``rst_n`` into the
enables of the clock gates (-70.6 ps). Every cell on that path was already an SLVT buffer of the largest
size or a NAND2x2, behind a chain of three ``load_slew`` BUFx12f, so threshold-voltage swaps and upsizing
found nothing to do there. eco_2 resized 37 cells, TNS went from -6,044.3 to -5,712.2 ps and WNS stayed at
-70.6 ps. The buffering moves are what helps on such a path, and they fail on a routed database in three
ways, all seen in the development runs on final_1's layout:

* With the wires in place the resizer builds trees from global routes that the database does not hold.
  The first buffer removal crashed (signal 11 in ``GlobalRouter::getPinGridPositions``), and with fresh
  global routes it stopped with RSZ-0074.
* With the global router started incremental, repair stopped at the first new buffer (GRT-0703).
* A run that rerouted 1,075 nets stopped in detailed routing with DRT-1231 (no access point at
  ``u_threshold/total[4]$_DFF_P_/SI``). The footprint comparison, which keeps the wires of cells swapped
  to another threshold voltage, brought the same repair down to 558 nets, and it then routed with only
  the two violations of that floorplan.

The stage therefore removes every wire before repair (copies are kept aside) and lets the resizer
estimate from placement only the nets it changes. Every other net keeps its extracted parasitics, and the
first iteration of each repair reports the extracted slack (-70.567 ps for setup, +3.003 ps for hold).
eco_7 added 166 cells, resized 30 and ended at -27.4 ps, as eco_1 did with 165 and 30, so eco_1 most
likely ran this way. Its log was overwritten by eco_2's, and its figures in the table come from its run
record above.

==============================  =========  =========  ========  ==========  ==========  =======  ======
run                             WNS ps     TNS ps     hold ps   slew pins   cap pins    routing  cells
==============================  =========  =========  ========  ==========  ==========  =======  ======
final_4 routed, before repair   -70.6      -6,044.3   +3.0      8           0           0        50,921
eco_1                           -27.4      -583.3     +3.4      8           0           0        51,083
eco_2                           -70.6      -5,712.2   +3.4      8           0           0        51,071
eco_7                           -27.4      -530.9     +3.4      0           0           0        51,084
eco_8, round 1 (stopped)        -25.9      -660.4     +3.4      8           0           25       51,089
eco_11                          -27.4      -530.9     +3.4      0           0           0        51,084
==============================  =========  =========  ========  ==========  ==========  =======  ======

Setup is at SS and hold at FF, both on parasitics extracted after the reroute. Slew and capacitance count
the pins over their limits (the slew pins are at FF, up to 321.3 ps against 320). eco_1's slew pins are
from its sign-off. eco_7 and eco_11 ran the same stage, eco_11 with the slew and capacitance margins
written into ``eco.tcl`` rather than into the shared settings. It added 166 cells (11 setup buffers, one
slew buffer and 122 hold buffers among them), resized 30, rerouted 345 nets, and the router moved 18
others. The run took 12 minutes.

The worst path left is in the transform, and it shows the weak point of the method::

    u_transform/lower[31]$_DFF_P_ to u_transform/lower_zero$_DFF_P_         -37.8 ps before, -27.4 after
      36   41.4   48.7   42.8  407.2 v place1892/Y (BUFx10_ASAP7_75t_L)
                 156.0   50.8  458.0 v u_transform/u_lower_compare/place1891/A (BUFx3_ASAP7_75t_SL)

Repair swapped ``place1891`` to SLVT, so the net from ``place1892`` was estimated from placement, and it
stopped at -6.4 ps on those estimates. The routed net has 156 ps of slew at ``place1891`` and 50.8 ps of
wire delay, which the estimate missed by at least 21 ps. The ``rst_n`` paths follow at -15.7 ps, and the
registered reset copies in the RTL remove them.

eco_8 asked setup repair for a 15 ps margin, and was to repair a second time on the extracted result. It
resized 152 cells, and detailed routing then stopped with DRT-1231 at
``u_transform/g_three_multipliers.combined_low[26]$_DFF_P_/SI``. The stage catches that error, removes the
wires of every cell within 2 um of the pin and routes again in the same session. eco_8 finished round 1
that way, but with 25 shorts that 60 iterations did not clear, and we stopped it in the second round.
eco_10 legalized the new and resized cells with a site of space on each side and met the same error at
the same pin, so both changes were dropped. (eco_9, its first attempt, stopped in ``check_placement`` on
the padding itself, DPL-0033.)
The recovery after DRT-1231 stays in the stage so that it does not stop, but the shorts it left in eco_8
are counted in the log and in ``eco_drc.rpt``, and sign-off's routing check must pass on the result.

Open for this stage at that time (the later runs below settled each):

* ``lower_zero`` needs either a second repair on extracted parasitics that routes clean, or the
  pipeline stage in the transform's compare.
* The recovery after DRT-1231 has only been seen to finish with shorts. A pin without access after an
  ECO is better removed by legalizing its cell again, which has not been tried.
* eco_11 has not been through sign-off.

Reset entry, new tree and two ECO rounds: place_6 to eco_5
----------------------------------------------------------

These runs rebuilt the partition from synthesis on the RTL with the reset entry (each unit's reset from a
register at the pin), the 30-bit ``nf_level``, the row output's per-component shift copies and, from
place_7, the transform's zero flags copied per operand half. The row pins are on the south edge. Every
stage ran with 8 threads; setup is at SS and hold at FF, on extracted parasitics from eco_3 on.

==========  ===========================================================  =======  =========  =======  ======
run         change                                                       WNS ps   TNS ps     hold ps  cells
==========  ===========================================================  =======  =========  =======  ======
place_6     reset entry, row pins on the south edge                      -25.6    -3,987.0   -14.1    44,481
cts_6       one matched cell above every register group, a BUFx16f for   -2.4     -2.4       +7.9     47,882
            each memory
groute_7    global route, hold repair only                               -29.1    -658.2     +8.8     48,155
eco_3       ECO with every move on extracted parasitics (eco_11)         -8.1     -22.1      +9.3     48,410
place_7     zero flags copied; the sample gap's rows start east of the    -38.9    -8,769.8   -13.9    44,295
            column and its halo
cts_7                                                                    -4.5     -6.0       +7.4     47,679
groute_8                                                                 -49.0    -1,421.6   +10.0    47,911
eco_4       first ECO round (every move, wires removed)                  -23.3    -36.0      +5.2     48,134
eco_5       second round: sizes and threshold voltages with the wires    +5.0     0.0        +5.2     48,145
            in place, 10 ps margin
==========  ===========================================================  =======  =========  =======  ======

Global routing had no overflow at any placement, and every ECO round ended with 0 routing violations.

The sign-off run of eco_3 passed 24 checks and failed on three causes. Setup was -8.1 ps at four endpoints,
all behind ``u_transform/lower_zero``, whose 96 loads hung 52 deep on one BUFx10 with 205 ps of slew at
the far ones (the RTL now has a copy of each zero flag for the I half, the Q half and the pair sum). A scan
output missed by 1.7 ps. Static IR was 1.22% of VDD at a hold buffer in the lowest row of the sample gap,
where the M5 straps stop short of the memories' halos and the buffer's rail reached a strap 11 um away (the
gap's rows now start east of the column). The tree's port skew, clock slew and fast-corner slew, open after
eco_2, passed.

A second full ECO round on eco_3's extraction (a test in a copy of the build) believed +8.7 ps on its
estimates and routed to -7.2 ps, because a resized cell's nets were estimated from placement, the 52-load
net among them. Sizing with the wires in place keeps every net's extracted parasitics, and that became the
second round: on eco_4 it reached +5.0 ps with 11 cells added and 77 resized, 47 nets rerouted and 0
violations.

Sign-off of eco_5
~~~~~~~~~~~~~~~~~

``signoff run signoff/ce_chain.toml --record`` on eco_5: **SIGNOFF PASS**, 28 checks passed.

============================  ====================  =====================
figure                        eco_5                 limit
============================  ====================  =====================
setup slack (SS)              +6.0 ps               0
hold slack (FF)               +5.2 ps               0
port skew                     17.6 ps               42.6 ps
clock slew (TT)               40.7 ps               60 ps
clock latency                 206.3 ps
static IR drop                0.53%                 1%
power                         83.1 mW
die area                      19,235 um²            19,500 um²
cell area                     6,795 um²
============================  ====================  =====================

The memories' timing and power are typical-only models, so figures on paths through them, power and IR
drop are estimates. Mutants: two survivors in the row output's reach logic and one in a clock gate's reset
term, inside the bar. Scan shift of the final netlist (``make scan-sim-ce_chain``) passes on all 8 chains
(6,907 flops), and 0.3% of the cells are SLVT.

Rebuilt on an empty build folder: eco_6
---------------------------------------

The machine's build folder was lost between sessions, so ``make views-ce_chain`` rebuilt the partition from
synthesis with the committed scripts (8 threads, 62 minutes from synthesis to views). It did not come out
identical to eco_5: 48,171 cells against 48,145, setup +4.0 ps and hold +6.0 ps on the ECO stage's own
analysis. Why the two builds differ is not known; eco_5's build folder no longer exists to compare. The
top is built around eco_6, and eco_6 was signed off again:

``signoff run signoff/ce_chain.toml --record`` on eco_6 (4 jobs): **SIGNOFF PASS**, 28 checks passed.

============================  ====================  =====================
figure                        eco_6                 limit
============================  ====================  =====================
setup slack (SS)              +4.6 ps               0
hold slack                    +6.0 ps               0
port skew (SS / FF)           17.6 / 13.8 ps        42.6 ps
clock slew (TT)               40.4 ps               60 ps
static IR drop (VDD / VSS)    0.534% / 0.506%       1%
power                         83.1 mW
die area                      19,235 um²            19,500 um²
cell area                     6,797 um²
============================  ====================  =====================

The worst setup path is the scan output ``scan_lockup_7/Q`` to ``scan_out[7]``; the worst functional one
is +6.2 ps in ``u_cover``. Power and IR drop rest on the memories' typical-only models and are estimates.

The 54% outline from a clean clone: make_signoff_80e7eca
--------------------------------------------------------

The outline sized from the measured growth (132.138 x 140.40 um, *Desna-CE physical plan*, "Partition
outline"), the group port budgets with their margins and the three ECO rounds were built from a clean clone
of 80e7eca with an empty build folder and HOME, as one ``make signoff`` at 8 threads. Synthesis gave the
same netlist as the rebuild on the other machine (sha256 beginning 321d9f70e83e7197, 44,498 cells). Every
stage up to the first ECO round gave exactly the figures of the same stages built in the session before
from the same inputs, which also confirms the fix of *Repeatability of the flow* across two sessions:

==========================  =================================  =====================================
stage                       figures                            same as the earlier session's build
==========================  =================================  =====================================
place                       setup -23.8 ps, 44,336 cells,      yes
                            51.5%, HPWL 205,811.2 um
cts                         setup -2.3 ps, hold +2.0 ps,       yes
                            48,157 cells, 53.9%
groute                      setup -32.6 ps, hold +10.0 ps,     yes
                            no overflow
route                       471,878 vias, 0 violations         yes
eco_1 (full repair)         setup -12.9 ps, hold +6.2 ps,      yes
                            48,679 cells, 166 SE nets rerouted
eco_2 (sizing)              setup +9.3 ps, hold +6.3 ps,       not built before
                            108 cells resized, 0 slow pins
eco (last round)            setup +9.3 ps, hold +6.3 ps,       not built before
                            48,692 cells, 473,285 vias
==========================  =================================  =====================================

No round met DRT-1231. The slew and capacitance repair of eco_2 and the last round found nothing to do:
the worst driver used 41.9% of its capacitance limit and no pin was within 10% of the slew limit.

The sign-off ran beside the top's build and failed only its ``record`` check, because runs/signoff.csv
still held the 19,235 um² outline. It was run again with ``--record`` on the same databases
(``signoff run signoff/ce_chain.toml --record -j 8``): **SIGNOFF PASS**, 27 checks passed (``lock`` is
judged in the project's checkout, where the specification's limits are compared).

============================  =============================================  =====================
figure                        make_signoff_80e7eca                           limit
============================  =============================================  =====================
setup slack (SS)              +8.6 ps (``scan_lockup_2`` to ``scan_out[2]``), 0
                              +10.2 ps on a functional path
hold slack (FF)               +6.3 ps (``u_accumulator`` into a memory's     0
                              write data)
slew (SS)                     0.2868 ns, 10.4% inside the limit              0.32 ns
capacitance                   13.39 fF, 58% of the limit                     23.04 fF
port skew (SS / TT / FF)      18.2 / 17.6 / 17.2 ps                          42.6 ps
clock slew (TT)               41.5 ps                                        60 ps
static IR drop (VDD / VSS)    0.534% / 0.506%                                1%
power (TT, workload)          83.3 mW
die area                      18,552 um²                                     18,850 um²
utilization                   54.1%                                          54%
cell area                     6,838 um², 48,692 cells
shift mode                    setup +4,489.7 ps (SS), hold +6.3 ps (FF)
============================  =============================================  =====================

Power and IR drop rest on the memories' typical-only models and are estimates, as are the slacks of paths
through the memories (the hold slack above is one). The ECO rounds repaired setup and hold with a 10 ps
margin, and the sign-off kept 8.6 and 6.3 ps of it. The mutant check left the same three survivors as on
eco_6 (two in the row output's reach logic, one in the pipeline clock gate's reset term).

runs/ce_chain_placed.png shows the cells of this run's final database by unit, with the filler left out and
the row pins on the south edge beside the inner memory column (``make runs/ce_chain_placed.png``), and
runs/ce_chain_routed.png its M2 to M6.

The repaired RTL: repair_aea2d82
--------------------------------

The accumulator's window address now travels in a register of its own (window_address, 21 flops across the
three banks), so that a sub-block 0 window issued during the cover pass writes its own tap. The partition was
taken again from synthesis (``make final-ce_chain views-ce_chain`` at 8 threads, then ``make signoff``'s
partition sign-off with ``--record``). Synthesis gave 44,252 cells against 44,498, and the floorplan, which
sizes the outline from the cell area, came out at 131.760 x 140.400 um (18,499 um²) against 132.138 x 140.4 um.

==========================  ==================================  =====================================
stage                       repair_aea2d82                      make_signoff_80e7eca
==========================  ==================================  =====================================
tree stage                  setup -7.4 ps, hold +8.6 ps         setup -2.3 ps, hold +2.0 ps
global route                setup -53.7 ps, hold +10.0 ps       setup -32.6 ps, hold +10.0 ps
detailed route (extracted)  setup -42.6 ps, hold +6.7 ps
eco_1 (full)                setup -39.0 ps, hold +7.7 ps
eco_2 (sizing)              setup -1.8 ps, hold +7.7 ps
eco_3 (full), new           setup +2.3 ps, hold +7.7 ps
eco (last, sizing)          setup +2.3 ps, hold +7.7 ps,        setup +9.3 ps, hold +6.3 ps
                            49,321 cells, 475,046 vias          48,692 cells, 473,285 vias
==========================  ==================================  =====================================

The first ECO round left -39.0 ps on ``u_cover/even_difference[19]``. Its start, bit 0 of the lane-2 repetition
``stage_repetition[5]``, drives 119 loads through one BUFx24, and on the extracted wires the far loads see
93 ps of wire and 282 ps of slew, which the round's placement estimate had not shown. The sizing round took
it to +10 ps, and then stopped at -1.8 ps on ``u_threshold/total[21]``: a 28-stage adder from
``stream_magnitude``, already all in SLVT, with its launch clock 42 ps later than its capture clock. The
last sizing round could not move it, and the stage stopped as it should (the last round must leave no
violation). A second full round now runs between the sizing rounds (eco_3, 10 ps margin, every move): it
inserted 5 buffers, resized 4 cells and swapped 21 pins, and the reroute left +2.3 ps. The last sizing round
found nothing more to gain.

Sign-off (``signoff run signoff/ce_chain.toml --record -j 8`` inside ``make signoff``): **SIGNOFF PASS**, 28
checks passed.

============================  =============================================  =====================
figure                        repair_aea2d82                                 limit
============================  =============================================  =====================
setup slack (SS)              +2.3 ps (``u_threshold`` adder), +7.2 ps at    0
                              ``scan_out[2]``
hold slack (FF)               +7.7 ps (``u_cover`` into a scan input of      0
                              ``u_golay``)
slew (SS)                     0.257 ns, 19.7% inside the limit               0.32 ns
capacitance                   10.55 fF at FF, 46% of the limit               23.04 fF
port skew (SS / TT / FF)      20.1 / 18.4 / 17.6 ps                          42.6 ps
clock slew (TT)               44.9 ps                                        60 ps
static IR drop (VDD / VSS)    0.534% / 0.506%                                1%
power (TT, workload)          83.4 mW
die area                      18,499 um²                                     18,850 um²
utilization                   54.7%                                          54%
cell area                     6,904 um², 49,321 cells
coverage                      100% of lines (752) and branches (369)         90%
mutants                       28 of 30                                       26
============================  =============================================  =====================

Power and IR drop rest on the memories' typical-only models and are estimates, as are the slacks of paths
through the memories. The setup margin of 10 ps that the ECO rounds repair to was not reached: +2.3 ps is
what the last rounds left.

A rebuild on a new machine: make_signoff_f7393c6
------------------------------------------------

The build cache of the earlier sessions was gone when the machine was laid anew, so ``make signoff`` at
f7393c6 (8 threads, 7 at the top) rebuilt the partition from synthesis in an empty build folder (run
make_signoff_f7393c6, *Repeatability of the flow*). It took 81 minutes to GDS and 83 to its views. Every stage came out
with repair_aea2d82's figures: 44,252 cells synthesized, the rounds' slacks (eco_1 -39.0/+7.7 ps, eco_2
-1.8/+7.7 ps, eco_3 and the last round +2.3/+7.7 ps), 49,321 cells and 475,046 vias at the end. Its sign-off
inside ``make signoff`` (``signoff run signoff/ce_chain.toml -j 8``) gave **SIGNOFF PASS**, 29 checks passed
and 5 not applicable, with the figures of the table above (setup +2.299 ps, hold +7.668 ps, port skew 20.1
ps, power 83.4246 mW, mutants 28 of 30, control 19 of 20) and its record check within runs/signoff.csv. The
sha256 of its final.def begins a3dc165c7701d40d and of its final.v b9ef316561ae0364; repair_aea2d82's were not
recorded, so the layouts are compared by their figures only.

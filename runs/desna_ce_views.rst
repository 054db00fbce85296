desna_ce hand-off views
=======================

These runs wrote the hand-off views of both levels with ``make handoff`` and compared the timing model of the
assembled block with the flat timing it was written from (``make handoff-compare``). Both ran on kept copies
of the first pass's final databases, route_4 for the top and eco_2 for the partition, with
``HANDOFF_NUM_CORES=1`` and one thread for the comparison. The figures of this first section are first pass,
route_4. The later sections give those of the release run, of eco_11 and of top_598ceb5, the last of
which the integration notes now cite.

Views
-----

``make handoff`` wrote the 18 views and the two pin files and ended with its own check::

    PASS files: 18 files
    note: ce_chain slow model lists VDD, VSS as signal pins
    PASS ce_chain slow model: 292 pins, 292 in the abstract
    PASS desna_ce slow model: 1319 pins, 1319 in the abstract
    PASS pin file: 1319 pins, 1319 in the abstract
    PASS top layout: 4 placements of ce_chain
    PASS partition in top layout: 472922 shapes and 880203 instances in ce_chain
    hand-off views: PASS

Its first run failed on the partition's models, which list ``VDD`` and ``VSS`` as input pins because they
are written from the partition's database, while the abstract gives them as supply pins. The check now leaves
the supply pins out on both sides and prints the note above. The models themselves were not changed. The
check was also run on a copy of the views with the partition's GDS and fast model in place of the top's,
and failed on both (``no cell desna_ce or ce_chain``, ``has no cell desna_ce``).

The pin-order generator was run on a missing database and on a copy of route_4's database whose
``mat_ready`` had its pin removed. Both runs failed and left the integration notes unchanged::

    FAIL pin order: /var/cache/desna-ce/handoff_dev/scratch/missing/final.odb does not exist
    FAIL pin order: port mat_ready has 0 pin shapes, not one

How the model was written and compared
--------------------------------------

The model is written in one ``sta`` session for each corner from the top's netlist and parasitics, with the
partition's read once for each of the four instances, as the flat timing check reads them. The constraints
hold the two clocks and nothing else, the clocks are propagated and their source latency is 0, so the arcs
carry the block's own insertion delay and no driving cell. In the flat sessions 2,580 drivers have no
parasitics. They are the unread AXI address and data inputs, tie cells, the clock tree's dummy loads in the
partitions (407 in each), 32 cells of each partition's twiddle table and unread memory outputs. They were
listed by kind and not examined one by one.

The comparison times the flat block and the model, placed in a harness with the top's ports, in the same
way. Both clocks are propagated from their pins, every input gets a delay of 0 against the clock of its
interface (``aclk`` for the AXI port and ``aresetn``, ``clk`` for the rest) and 10 ps of slew, and every
output a delay of 0 and 4 fF. For an input, the setup requirement is the distance from the launch to the
capture edge less the setup slack, and the hold requirement is the hold slack negated. For an output, the
latest delay is the same distance less the setup slack, and the earliest is the hold slack. All of them
count from the clock edge at the block's pin. The distance is 1,704.54 ps from ``aclk`` to ``aclk`` and
852.27 ps between every other pair, since the rising edges are aligned.

Model against flat timing
-------------------------

The worst port of each interface, by the flat figure, in ps. The difference is the model's figure less the
flat one. None of these paths passes a memory, so none rests on the memories' typical views.

==============  ======  =========  =====================  =========  ==========  ==========
interface       corner  figure     port                   flat (ps)  model (ps)  difference
==============  ======  =========  =====================  =========  ==========  ==========
chain samples   SS      setup req  ``chain0_data[43]``    -341.4     -341.1      +0.3
chain samples   SS      hold req   ``chain2_data[30]``    976.3      976.0       -0.3
chain samples   FF      setup req  ``chain0_data[43]``    -307.1     -307.2      -0.1
chain samples   FF      hold req   ``chain2_data[21]``    795.1      796.2       +1.1
symbol bus in   SS      setup req  ``sym_in_data[36]``    -205.8     -206.5      -0.7
symbol bus in   SS      hold req   ``sym_in_data[124]``   414.5      415.3       +0.8
symbol bus in   FF      setup req  ``sym_in_data[36]``    -245.0     -245.8      -0.8
symbol bus in   FF      hold req   ``sym_in_data[147]``   344.1      345.2       +1.1
symbol bus out  SS      max delay  ``sym_out_data[10]``   729.3      725.9       -3.4
symbol bus out  SS      min delay  ``sym_out_data[238]``  663.3      679.8       +16.5
symbol bus out  FF      max delay  ``sym_out_data[10]``   413.6      411.0       -2.6
symbol bus out  FF      min delay  ``sym_out_data[238]``  383.5      389.7       +6.2
matrix out      SS      max delay  ``mat_data[232]``      779.7      776.3       -3.4
matrix out      SS      min delay  ``mat_data[167]``      634.8      658.4       +23.6
matrix out      FF      max delay  ``mat_bin[0]``         521.1      518.5       -2.6
matrix out      FF      min delay  ``mat_data[167]``      442.8      454.4       +11.6
mat_ready       SS      setup req  ``mat_ready``          -140.8     -140.6      +0.2
mat_ready       SS      hold req   ``mat_ready``          456.4      456.2       -0.2
mat_ready       FF      setup req  ``mat_ready``          -57.8      -58.2       -0.4
mat_ready       FF      hold req   ``mat_ready``          353.6      354.0       +0.4
AXI requests    SS      setup req  ``s_axi_awvalid``      -194.8     -195.7      -0.9
AXI requests    SS      hold req   ``s_axi_awaddr[6]``    405.8      406.7       +0.9
AXI requests    FF      setup req  ``s_axi_awvalid``      -143.7     -144.4      -0.7
AXI requests    FF      hold req   ``s_axi_awaddr[6]``    247.1      247.8       +0.7
AXI responses   SS      max delay  ``s_axi_bresp[1]``     780.3      777.3       -3.0
AXI responses   SS      min delay  ``s_axi_arready``      135.9      144.5       +8.6
AXI responses   FF      max delay  ``s_axi_bresp[1]``     422.6      420.0       -2.6
AXI responses   FF      min delay  ``s_axi_wready``       71.2       73.2        +2.0
==============  ======  =========  =====================  =========  ==========  ==========

Over every port of each interface, the largest difference (ps) was as below, where late stands for the setup
requirement or the latest delay, and early for the hold requirement or the earliest delay.

==============  ========  =========  ========  =========
interface       SS late   SS early   FF late   FF early
==============  ========  =========  ========  =========
chain samples   -0.8      +0.8       -0.9      +1.1
symbol bus in   -0.8      +0.8       -1.1      +1.1
symbol bus out  -3.6      +18.5      -2.6      +7.4
matrix out      -4.0      +34.4      -3.0      +18.0
mat_ready       +0.2      -0.2       -0.4      +0.4
AXI requests    -1.0      +0.9       -0.9      +0.9
AXI responses   -3.3      +26.0      -2.7      +12.5
==============  ========  =========  ========  =========

The inputs' requirements agree within about 1 ps, and the outputs' latest delays are 2.3 to 4.0 ps earlier
in the model, which is slightly optimistic for the integrator's setup. The outputs' earliest delays are the
real difference. ``write_timing_model`` gives each output one clock-to-output arc per corner, from the
latest path, and the timing tool takes it for the earliest change too. In the model the matrix outputs
change up to 34.4 ps (SS) and 18.0 ps (FF) later than in the flat block, the AXI responses 26.0 and 12.5 ps
and the symbol bus 18.5 and 7.4 ps, which hides that much hold at the integrator's registers. *Desna-CE
integration notes* then asked for that margin at the block's outputs. The few picoseconds on the latest delays were
not traced.

The earliest AXI response at SS (``s_axi_arready``, 135.9 ps) is the combinational path from ``test_mode``
through the reset bypass, which the functional mode holds off. The scan outputs, not in the tables, agree
within 3.4 ps on their latest delay and change up to 11.4 ps later in the model.

The comparison first ran on a scratch copy of the same models (identical files), where the AXI requests were
picked out by ``s_axi_aw*`` and similar patterns, which also took in the ready outputs. ``make
handoff-compare`` then ran with the groups named port by port, and its SS results matched the scratch run's
line by line. Its tables were written again with ``COMPARE_REUSE=1`` once the scan outputs, which had shared
a group with the test inputs, had one of their own.

Other figures of these runs
---------------------------

The model gives ``clk`` a clock tree path of 489.9 to 1,197.9 ps at SS and 311.5 to 938.5 ps at FF, and
``aclk`` one of 505.2 to 521.5 ps and 296.8 to 306.4 ps. The long end of ``clk`` was not traced. We expect
it behind the clock nets with a slew of up to 1,381.9 ps that sign-off of route_4 reports. The functional
constraints, read on the top's database for the written SDC, found the mean arrival at the top's registers
at 572.7 ps (SS) and 406.0 ps (FF) for ``clk`` and 525.9 ps and 307.0 ps for ``aclk``.

With the inputs at 0 ps against the pin, the chain samples need data held 976.3 ps after the clock edge at
the pin at SS (``chain2_data[30]``), which is 403.6 ps after the mean arrival that their 0 ps minimum budget
counts from. This matches the hold miss at the sample inputs that sign-off of route_4 lists.

``report_power`` in the flat sessions, with the tool's default switching activity, gave 645 mW at SS and
970 mW at FF, of which the memories' typical views are 156 mW. These are estimates.

Not checked
-----------

The written constraints were not timed again against the block, and sign-off was not run on the views.
The memory flag of the comparison found no memory on any port's path, but it has not been seen to find
one. The partition's models were written as the flow writes its own and were not compared with the
partition's flat timing.

Views of route_12/eco_1
-----------------------

``make handoff`` (2 threads) ran on the final databases of eco_6 (partition) and eco_1 (top, new
floorplan): all its checks pass (18 files; 289 partition pins and 1,319 top pins in both models and
abstracts; constraints with their clocks written out; the top layout with four placements of ``ce_chain``),
and the pin order of the integration notes was rewritten from it. ``make handoff-compare`` was not run on
these views, so the comparison above is still the first pass's.

Views of route_16/eco_5
-----------------------

``make handoff`` ran on the final databases of eco_6 (partition, with the abstract's M6 obstruction now
stopping 0.48 um short of the inner edge) and eco_5 (top): all its checks pass (``hand-off views: PASS``,
the top layout with four placements of ``ce_chain``), and the pin order of the integration notes was
rewritten from it; only the M9 supply pins moved, by 0.08 um, with the grid's edge-rail change.

Views of the release run
------------------------

``make handoff`` and ``make handoff-compare`` ran in the release run's clone on its final databases (eco_6
for the partition, route_17 with eco_7 for the top). All the views' own checks pass (18 files; 289 partition
pins and 1,319 top pins in both models and in the abstracts; constraints with their clocks written out), and
the pin order of the integration notes came out unchanged. Every model now carries the kit's 320 ps as its
default slew limit. No port's path, flat or in the model, passes a memory, so none of the figures below rests
on the memories' typical views. The worst port of each interface:

===============  ======  =========  =====================  =========  ==========  ==========
interface        corner  figure     port                   flat (ps)  model (ps)  difference
===============  ======  =========  =====================  =========  ==========  ==========
chain samples    SS      setup req  ``chain1_data[19]``    -238.0     -238.4      -0.4
chain samples    SS      hold req   ``chain2_data[29]``    325.7      325.6       -0.1
chain samples    FF      setup req  ``chain2_data[15]``    -178.0     -178.6      -0.6
chain samples    FF      hold req   ``chain1_data[31]``    225.9      226.1       +0.2
symbol bus in    SS      setup req  ``sym_in_data[207]``   -120.6     -121.5      -0.9
symbol bus in    SS      hold req   ``sym_in_data[2]``     298.8      299.7       +0.9
symbol bus in    FF      setup req  ``sym_in_data[207]``   -121.4     -122.0      -0.6
symbol bus in    FF      hold req   ``sym_in_data[121]``   207.9      208.8       +0.9
symbol bus out   SS      max delay  ``sym_out_data[112]``  604.0      601.0       -3.0
symbol bus out   SS      min delay  ``sym_out_data[205]``  529.3      551.7       +22.4
symbol bus out   FF      max delay  ``sym_out_data[112]``  359.2      356.5       -2.7
symbol bus out   FF      min delay  ``sym_out_data[205]``  321.9      331.6       +9.7
matrix out       SS      max delay  ``mat_data[90]``       843.5      840.4       -3.1
matrix out       SS      min delay  ``mat_data[308]``      518.2      545.6       +27.4
matrix out       FF      max delay  ``mat_data[90]``       484.5      481.9       -2.6
matrix out       FF      min delay  ``mat_data[308]``      312.0      323.9       +11.9
mat_ready        SS      setup req  ``mat_ready``          9.4        9.5         +0.1
mat_ready        SS      hold req   ``mat_ready``          332.4      332.4       +0.0
mat_ready        FF      setup req  ``mat_ready``          10.3       10.0        -0.3
mat_ready        FF      hold req   ``mat_ready``          218.7      218.7       +0.0
AXI requests     SS      setup req  ``s_axi_arvalid``      -81.2      -83.6       -2.4
AXI requests     SS      hold req   ``s_axi_araddr[7]``    315.1      317.9       +2.8
AXI requests     FF      setup req  ``s_axi_arvalid``      -123.2     -126.1      -2.9
AXI requests     FF      hold req   ``s_axi_wdata[15]``    238.3      241.2       +2.9
AXI responses    SS      max delay  ``s_axi_rdata[23]``    695.9      694.8       -1.1
AXI responses    SS      min delay  ``s_axi_arready``      111.5      114.3       +2.8
AXI responses    FF      max delay  ``s_axi_rdata[23]``    413.5      412.9       -0.6
AXI responses    FF      min delay  ``s_axi_arready``      60.6       60.9        +0.3
resets and test  SS      setup req  ``test_mode``          269.0      265.0       -4.0
resets and test  SS      hold req   ``rst_n``              416.3      416.2       -0.1
resets and test  FF      setup req  ``test_mode``          140.8      137.5       -3.3
resets and test  FF      hold req   ``aresetn``            285.9      288.2       +2.3
scan out         SS      max delay  ``scan_out[5]``        987.3      984.2       -3.1
scan out         SS      min delay  ``scan_out[7]``        946.5      966.0       +19.5
scan out         FF      max delay  ``scan_out[5]``        759.6      756.6       -3.0
scan out         FF      min delay  ``scan_out[7]``        738.0      748.3       +10.3
===============  ======  =========  =====================  =========  ==========  ==========

Over every port of each interface, the largest difference (ps), late being the setup requirement or the
latest delay and early the hold requirement or the earliest delay:

===============  ========  =========  ========  =========
interface        SS late   SS early   FF late   FF early
===============  ========  =========  ========  =========
chain samples    -1.0      +0.5       -0.7      +0.9
symbol bus in    -0.9      +1.0       -0.9      +0.9
symbol bus out   -3.6      +23.9      -3.0      +10.7
matrix out       -3.7      +37.0      -3.1      +17.8
mat_ready        +0.1      +0.0       -0.3      +0.0
AXI requests     -2.9      +2.9       -3.0      +3.0
AXI responses    -4.0      +21.3      -3.3      +10.9
resets and test  -4.0      +2.4       -3.3      +2.8
scan out         -3.1      +19.6      -3.1      +10.3
===============  ========  =========  ========  =========

The pattern is that of the first pass. The inputs' requirements agree within 1.0 ps at the data interfaces and
within 3.0 ps at the AXI and test inputs, and the outputs' latest delays are 3.0 to 4.0 ps earlier in the model
than in the flat block. The earliest output delays differ most, because ``write_timing_model`` gives each
output one clock-to-output arc from its latest path: the model shows the matrix outputs changing up to 37.0 ps
(SS) and 17.8 ps (FF) later than they do, the symbol bus 23.9 and 10.7 ps and the AXI responses 21.3 and
10.9 ps. ``report_power`` in the flat sessions, with the timing tool's default switching activity, gave
632 mW at SS and 946 mW at FF; these are estimates.

Views of eco_11 (clean clone, per-pin budgets)
----------------------------------------------

``make handoff`` and ``make handoff-compare`` ran in the clean clone of the run *make signoff from a clean
clone with three ECO rounds* (desna_ce routing runs), on its final databases (eco_6 for the partition,
route_17 with eco_11 for the top), with the commit that added the partition's per-pin budgets. All the views'
own checks pass (``hand-off views: PASS``: 289 partition pins and 1,319 top pins in both models and in the
abstracts, constraints with their clocks written out, the top layout with four placements of ``ce_chain``),
and the pin order of the integration notes came out unchanged. The partition's written constraints carry the
per-pin budgets (for example ``row_data[125]`` -min -41.0 ps in both modes, ``scan_in[4]`` -max 5,263.3 ps
in the shift mode only). No port's path passes a memory. The worst port of each interface:

===============  ======  =========  =====================  =========  ==========  ==========
interface        corner  figure     port                   flat (ps)  model (ps)  difference
===============  ======  =========  =====================  =========  ==========  ==========
chain samples    SS      setup req  ``chain1_data[19]``    -229.6     -230.1      -0.5
chain samples    SS      hold req   ``chain2_data[29]``    325.6      325.5       -0.1
chain samples    FF      setup req  ``chain1_data[19]``    -173.5     -174.2      -0.7
chain samples    FF      hold req   ``chain0_data[19]``    225.7      225.9       +0.2
symbol bus in    SS      setup req  ``sym_in_data[207]``   -121.2     -122.0      -0.8
symbol bus in    SS      hold req   ``sym_in_data[2]``     298.7      299.5       +0.8
symbol bus in    FF      setup req  ``sym_in_data[207]``   -121.8     -122.4      -0.6
symbol bus in    FF      hold req   ``sym_in_data[121]``   208.3      209.2       +0.9
symbol bus out   SS      max delay  ``sym_out_data[112]``  604.5      601.4       -3.1
symbol bus out   SS      min delay  ``sym_out_data[205]``  529.1      551.6       +22.5
symbol bus out   FF      max delay  ``sym_out_data[112]``  359.4      356.7       -2.7
symbol bus out   FF      min delay  ``sym_out_data[205]``  321.9      331.5       +9.6
matrix out       SS      max delay  ``mat_data[90]``       843.3      840.2       -3.1
matrix out       SS      min delay  ``mat_data[308]``      518.1      545.5       +27.4
matrix out       FF      max delay  ``mat_data[90]``       484.4      481.8       -2.6
matrix out       FF      min delay  ``mat_data[308]``      311.9      323.9       +12.0
mat_ready        SS      setup req  ``mat_ready``          -5.2       -5.2        +0.0
mat_ready        SS      hold req   ``mat_ready``          332.8      332.8       +0.0
mat_ready        FF      setup req  ``mat_ready``          10.7       10.4        -0.3
mat_ready        FF      hold req   ``mat_ready``          219.1      219.1       +0.0
AXI requests     SS      setup req  ``s_axi_arvalid``      -82.0      -84.4       -2.4
AXI requests     SS      hold req   ``s_axi_araddr[7]``    315.9      318.7       +2.8
AXI requests     FF      setup req  ``s_axi_arvalid``      -123.9     -126.8      -2.9
AXI requests     FF      hold req   ``s_axi_wdata[15]``    239.0      241.9       +2.9
AXI responses    SS      max delay  ``s_axi_rdata[23]``    696.8      695.7       -1.1
AXI responses    SS      min delay  ``s_axi_arready``      111.5      114.3       +2.8
AXI responses    FF      max delay  ``s_axi_rdata[23]``    414.2      413.6       -0.6
AXI responses    FF      min delay  ``s_axi_arready``      60.6       60.9        +0.3
resets and test  SS      setup req  ``test_mode``          292.5      288.5       -4.0
resets and test  SS      hold req   ``rst_n``              416.3      416.2       -0.1
resets and test  FF      setup req  ``test_mode``          152.5      149.2       -3.3
resets and test  FF      hold req   ``aresetn``            286.6      288.9       +2.3
scan out         SS      max delay  ``scan_out[5]``        987.1      984.1       -3.0
scan out         SS      min delay  ``scan_out[7]``        946.3      965.9       +19.6
scan out         FF      max delay  ``scan_out[5]``        759.5      756.5       -3.0
scan out         FF      min delay  ``scan_out[7]``        737.9      748.2       +10.3
===============  ======  =========  =====================  =========  ==========  ==========

Over every port of each interface, the largest difference (ps):

===============  ========  =========  ========  =========
interface        SS late   SS early   FF late   FF early
===============  ========  =========  ========  =========
chain samples    -0.9      +0.5       -0.7      +0.9
symbol bus in    -0.9      +1.0       -0.9      +0.9
symbol bus out   -3.6      +23.9      -3.0      +10.7
matrix out       -3.7      +36.9      -3.1      +17.9
mat_ready        +0.0      +0.0       -0.3      +0.0
AXI requests     -2.9      +2.9       -2.9      +3.0
AXI responses    -4.0      +21.4      -3.3      +10.9
resets and test  -4.0      +2.4       -3.3      +2.7
scan out         -3.2      +19.6      -3.1      +10.3
===============  ========  =========  ========  =========

Against the release run's views (eco_7), the two later ECO rounds moved some interfaces' worst figures, for
example the chain samples' setup requirement at SS from -238.0 to -229.6 ps and ``mat_ready``'s from 9.4 to
-5.2 ps; the table was not compared with the release run's line by line. The model's pattern is unchanged: inputs within 1.0 ps at the data
interfaces and 3.0 ps at the AXI and test inputs, the outputs' latest delays 2.6 to 4.0 ps earlier in the
model, and the outputs' earliest delays up to 36.9 ps (SS) and 17.9 ps (FF) later, at the matrix outputs.
``report_power`` in the flat sessions, with the timing tool's default switching activity, gave 632 mW at SS
and 946 mW at FF; these are estimates.

Views of top_598ceb5
--------------------

``make handoff`` and ``make handoff-compare`` ran on the clean clone's final databases (partition of
make_signoff_80e7eca, top of top_598ceb5), with two threads for the views. The model now comes as a late and
an early library for each corner. The views' own check passed (``hand-off views: PASS``), with these lines
among its output::

    PASS desna_ce slow early model: 1628 of 1628 delay tables, 0 later than the late model
    PASS desna_ce slow slew limits: 509 input pins with their own max_transition
    PASS desna_ce fast early model: 1628 of 1628 delay tables, 0 later than the late model
    PASS partition in top layout: 463939 shapes and 854856 instances in ce_chain

The comparison passed (``PASS model against flat timing: no figure optimistic by more than 1.0 ps``). The
worst port of each interface, by the flat figure, in ps, model less flat:

================  ======  =========  ======================  ========  ========  =====
interface         corner  figure     port                    flat      model     diff
================  ======  =========  ======================  ========  ========  =====
chain samples     SS      setup req  ``chain1_data[41]``     -168.1    -163.1    +5.0
chain samples     FF      hold req   ``chain3_valid``        204.3     206.2     +1.9
symbol bus in     SS      hold req   ``sym_in_data[121]``    300.5     305.7     +5.2
symbol bus out    SS      min delay  ``sym_out_data[187]``   551.1     546.1     -5.0
matrix out        SS      max delay  ``mat_data[49]``        659.7     659.7     0.0
matrix out        SS      min delay  ``mat_data[313]``       522.7     517.7     -5.0
matrix out        FF      min delay  ``mat_data[313]``       314.6     312.4     -2.2
AXI requests      SS      hold req   ``s_axi_arvalid``       26.9      32.4      +5.5
AXI responses     SS      min delay  ``s_axi_arready``       241.8     237.6     -4.2
scan out          SS      min delay  ``scan_out[0]``         931.2     926.1     -5.1
================  ======  =========  ======================  ========  ========  =====

The model's requirements are larger and its earliest output delays earlier, by up to 10.5 ps (the hold
requirement of ``scan_en`` at SS), and its latest output delays agree with the flat block's within 0.1 ps.
No figure is optimistic by more than 0.1 ps (``aresetn`` setup), inside the check's 1.0 ps. No port's path
passes a memory.

The comparison was seen to fail on a model of the earlier kind, which carried the latest paths only: the
same views with each corner's late library copied in as its early one (library renamed), compared against
the same flat sessions (``COMPARE_REUSE=1`` on a work folder holding the flat results and the two new model
sessions). It reported ``FAIL model against flat timing: 1616 figures optimistic by more than 1.0 ps``, the
worst ``mat_bin[0]`` at SS, whose earliest change came 38.4 ps later in that model than in the flat block.

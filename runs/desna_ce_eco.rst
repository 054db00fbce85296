Release 1.2 ECO runs
====================

The ECO adds DROP_CAUSE to release 1.1's routed top (``make eco-drop-cause``, then ``make
final-desna_ce_eco``). It starts from build/desna_ce/final.odb of the clean clone whose base layouts are
byte for byte those of top_598ceb5, at 7 threads. ``flow/scripts/eco_drop_cause.tcl`` makes the edit,
placement and first repair, ``flow/scripts/top_eco_route.tcl`` routes the changed nets as in the top's own
ECO rounds, ``flow/scripts/eco_size.tcl`` repairs by threshold-voltage swaps on the extracted wires, and
``flow/scripts/eco_finish.tcl`` fills and writes the final views. The run that was signed off is
eco_7429aec.

.. image:: desna_ce_eco.png

The picture (``make runs/desna_ce_eco.png``, from eco_7429aec's final database) shows the new cells in the
north band and the channel, and the wires of the nets that the ECO routed. The nets from the channel to the
north band run up the spine and over ``u_chain2`` on M7.

The patch
---------

``scripts/eco_cones.py`` flattens both syntheses and gives every endpoint (a register or clock-gate input,
a partition input, a top output) its value over 16,384 random patterns of its cone's leaves, the same leaf
getting the same values in both. Of 7,883 endpoints, exactly the ten that the RTL change names differ: the
five new flops, ``read_snapshot[0]`` to ``[2]``, ``bresp_error`` and ``rresp_error``. Structural signatures
had flagged 401, because synthesis of the two changed modules reorders their logic. The copied cones are
cut wherever the released database holds a net of the same function, so the patch is 78 cells: 73 gates
and 5 scan flops, where the whole cones would have been 187 gates. The sign-off's ``equiv`` then proves the
final netlist against the new synthesis. The finder was tried on two bad inputs: the released synthesis
against itself gives no changed endpoint, and against a copy with one AND3 of the combiner made an OR3 it
gives the two endpoints behind that gate (``nf_threshold[20]`` and ``[21]``).

===========================================  =========================================================
figure                                       eco_7429aec
===========================================  =========================================================
cells added                                  90 (78 of the patch; 8 hold buffers and 4 repeaters on two long new nets from repair)
cells removed                                46 (the old cones of the ten endpoints)
cells moved or resized among the released    0 moved; 1 threshold-voltage swap (``wire9062``)
nets routed                                  206 by the ECO, 95 more moved by the router
wire                                         347,317.6 um against 345,871.0 um released (+1,446.6 um)
detailed route                               924 violations after the first pass, 0 after the fourth
worst path through a new net                 setup +53.1 ps at SS, hold +20.4 ps at FF
flow timing after the swaps (patch_2)        setup +1.8 ps at SS (released: +2.7), hold +8.4 ps at FF
budget table of the ECO round                0 of 2,296 checks under 10 ps, least 11.3 ps
===========================================  =========================================================

What the tries found
--------------------

The first edit took the new cones' address bits straight from the AXI ports. The released layout carries
hold buffers on each port branch, because the port budget's minimum input delay is zero, so the new
``bresp_error`` path read -88.5 ps of hold at FF, and hold repair put five buffers in front of the D pin,
where they also delay the ``s_axi_awvalid`` path (setup -72.8 ps after the route). The edit now takes each
port from the deepest buffered copy that the old cones read, or from the deepest copy of any for a bit that
they did not read (``s_axi_awaddr[2]``, new in the compare against word 10). Hold before repair then read
-27.3 ps, and repair to the 10 ps margin added eight buffers.

The same route left 469 ps of slew at a new north-band load of ``nf_abort``, whose driver is an INVx2 in the
channel, while the released net already runs north through a BUFx12f in the spine. A new load on a reused
net now takes the buffered copy whose driver is nearest to it (59 loads moved), and the worst slew after the
route was 320.7 ps at one repair buffer, which one swap to LVT mended.

Sweeping before the cones were connected removed the drivers of nets that the cones reuse, and the router
stopped with DRT-0222 (six pins without a guide). Those nets are now held through the sweep. The top's own
sizing round could not serve as the second round: it places repeaters, and the released database's
fillers left no free site (DPL-0036), so the ECO's second round swaps threshold voltages only and routes
nothing.

The new nets from the channel to the north band have to pass the spine's north end at the channel. The new
cells keep at least 20 um from the crossing in the channel, and the closest rerouted net has a path point
6.3 um from the crossing's centre (``net9053`` and ``net9055``, the two repair buffers' nets of
``drop_cause[0]`` and ``[1]``). The released worst path, the scan link from ``u_chain3`` to ``u_chain2``,
lost 0.9 ps in the flow's timing (+2.7 to +1.8 ps), which sizing could not recover.

Repeatability and the checks on the final database
---------------------------------------------------

The ECO was built a second time from the committed scripts into an empty folder
(``make ECO_BUILD=build/desna_ce_eco_rebuild final-desna_ce_eco``, 7 threads), from the same base layouts.
Every stage gave the same figures, and the final DEF and netlist are byte for byte those of eco_7429aec
(sha256 beginning 574682c0067c8ba3 and 951d3e364fc22f16). The GDS files differ, as they carry the time of
writing.

``make own-checks-eco`` on eco_7429aec passed: scan shift through all 8 chains (34,179 flops, chain 3 now
4,274 flops and true, chain 5 4,276), flat timing (setup +3.8 ps at SS, hold +6.3 ps at FF, every SI pin timed
in the shift mode), the budgets check on runs/desna_ce_eco_budget_table.csv (least 11.3 ps,
``u_chain3`` ``smp_valid`` hold), the four-state run of the patched RTL, the targets, the hand-off views and
their comparison (no figure optimistic by more than 1 ps), and the ``aclk`` window
(runs/desna_ce_eco_aclk_window.rst). Not run on the ECO: a rebuild on another machine.

The release run: release_62fa19a
--------------------------------

A clean clone of 62fa19a, with an empty build folder and an empty HOME, ran ``make signoff RELEASE=1`` as
one command on 8 threads (7 at the top), started at 00:59 UTC and ended at 06:57 UTC with exit status 2, for the mutant bar of both tops. The machine was laid anew since release 1.1:
its build cache was empty, and ``lscpu`` gave "AMD EPYC", 15 cores, one thread a core, with 47 GiB of
memory (*Repeatability of the flow*, "A rebuild on a new machine"). That commit's ``make signoff`` ran its
steps one after another; the later commit that runs the sign-offs and own checks beside the builds changes
no stage.

==================================  ============  =========================================================
step                                ended (UTC)   result
==================================  ============  =========================================================
partition to GDS                    02:03         final DEF and netlist byte for byte release 1.1's
partition sign-off (``--release``)  02:17         SIGNOFF PASS, 29 checks; setup +8.6 ps SS, hold +6.3 ps FF
top to GDS                          03:35         final DEF and netlist byte for byte release 1.1's
top sign-off (``--release``)        04:07         SIGNOFF FAIL on ``mutants`` alone: 23 of 30 by the main
                                                  bench, 3 others proved equivalent; ``record`` passed
own checks of release 1.1           04:55         pass: scan shift of both levels, four-state run, flat
                                                  timing (setup +3.8 ps SS, hold +6.3 ps FF, every SI pin
                                                  timed), 2,296 budgeted checks keep 10 ps, targets
ECO to GDS                          05:06         final DEF and netlist byte for byte eco_7429aec's
ECO sign-off (``--release``)        05:40         SIGNOFF FAIL on ``mutants`` alone: 23 of 30 by the main
                                                  bench, 3 others proved equivalent; the other 30 checks
                                                  passed, ``frozen`` and ``record`` too; setup +1.8 ps SS,
                                                  hold +8.4 ps FF, port skew 24.8 ps SS
own checks of release 1.2           06:57         pass: scan shift (8 chains, 34,179 flops), four-state run,
                                                  flat timing (setup +3.8 ps SS, hold +6.3 ps FF), budget
                                                  table (least 11.3 ps), targets, hand-off views and their
                                                  comparison, ``aclk`` window (240.7 and 24.9 ps at SS)
==================================  ============  =========================================================

============  ===============================  ===============================
level         final.def, sha256 (first 16)     final.v, sha256 (first 16)
============  ===============================  ===============================
ce_chain      5108b835cee57024                 186d2af182184d91
desna_ce      b6a658ee8e3c91fd                 bfe1ba63d4b7153f
desna_ce_eco  574682c0067c8ba3                 951d3e364fc22f16
============  ===============================  ===============================

Each table and picture that the run writes into the clone came out as committed: the budget tables of both
tops byte for byte, and the pictures pixel for pixel (``compare -metric AE`` gives 0; the PNG files differ
in the time of writing that they carry). The SPEF and GDS files carry their time of writing too, so their
sha256 differs from the earlier build's, and the ``aclk`` window records, which list the SPEF hashes, differ
in those two lines only.

At the release bars, the ECO configuration fails ``mutants`` alone, as release 1.1's top does: 23 of 30
caught by the main bench, 3 others proved equivalent, against 26. At the normal bars the same check gives
27 of 30 with the parity fault bench, 22 of them by the main bench (eco_7429aec; the CI run of f5ad524 gave
the same verdicts). The two draws are the same but for one mutant. Without the parity fault bench, the
mutant ``head[0][128] != head[2][128]`` stuck at 0 in the merge's ``parity_mismatch`` survives the main
bench, and the check proved it equivalent at the ports; it then drew one more mutant in its place (bit 1 of
``u_chain0.u_golay.u_stages_5_6.b_out`` stuck at 0), which the ``saturation`` case caught. Seven mutants
survive the main bench in the release draw (build/signoff/desna_ce_eco/mutants/mutants.csv of the run):

- four that the parity fault bench catches at the normal bars: bit 2 of the PARITY_ERRORS word's constant
  in the read mux, bit 9 of the PARITY_ERRORS counter stuck at 0, the reset term of ``u_chain0``'s row clock
  gate, and ``u_chain3.rst_threshold_n`` stuck at 1;
- three that survive both benches, as at the normal bars: ``shift_copy[2]`` of ``u_chain3``'s row output,
  ``cosine[4]`` of ``u_chain3``'s twiddle, and ``subblock[1]`` of ``u_chain0``'s accumulator.

Beside the run, the own checks of release 1.2 were run once more on the run's ECO database from a second
clone of the same sources (each check in a process of its own, started at 05:07, all ended by
05:37): scan shift through the 8 chains (34,179 flops), the four-state run of the patched RTL, flat
timing (setup +3.8 ps SS, hold +6.3 ps FF, every one of the 34,179 SI pins timed in the shift mode), the
budgets check (all 2,296 budgeted checks keep at least 10 ps), the targets, the hand-off views and their
comparison, and the ``aclk`` window (240.7 ps late and 24.9 ps early at SS). All passed, with the figures
of eco_7429aec.

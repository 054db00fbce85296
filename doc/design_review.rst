Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding below is
a concrete case that broke the plan. The plan and the specification carry the fix, and the last column names
the test or run that covers it. A second set of cases, found later by reading the plan against the
requirements, is in the second table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Next field one idle cycle after the last. A cover pass that started after ``valid`` fell read repetition 0
       after the new field had overwritten taps 87 to 95.
     - serious
     - The partition reports when repetition 3's last window is written, 11 cycles before the field ends, and the
       cover pass starts on the top's start from that report.
     - bench run ``workload`` (gaps of 1, 2, 8 and 20 cycles, strong taps near 95, every matrix bit-exact)
   * - 2
     - A field ends early on one chain, is missing on one chain, or ``rst_n`` is released inside the chain skew.
       The combiner hung or paired rows of two packets.
     - serious
     - Packet control in ``ce_noise_combiner``: per-chain reports, one start and one threshold for all four, and a
       drop of the whole packet in all four, counted once.
     - bench runs ``faults`` and ``core_reset``
   * - 3
     - ``mat_ready`` low past the tolerance with fields back to back. Each partition decided on its own cycle
       whether to keep the next packet.
     - serious
     - The top alone decides, grants the banks to all four in one cycle, and drops in all four at the deadline.
     - bench run ``stall``
   * - 4
     - A register write or an AXI reset in mid-packet changed the settings between chains or between bins.
     - moderate
     - Each packet uses a copy of the configuration taken at its start in all four partitions and the top. An AXI
       reset alone leaves the configuration alone.
     - bench runs ``config`` and ``axi_reset``
   * - 5
     - Counters on ``aclk`` missed one-cycle ``clk`` events, and one-cycle ``aclk`` commands acted twice.
     - moderate
     - Storage and counters on ``clk``. Writes cross as edge-detected single-cycle pulses.
     - bench runs ``faults`` (drops on both ``aclk`` phases) and ``axi``
   * - 6
     - Clock gates with synchronous resets held their flops in X through reset.
     - moderate
     - ``clock_gate`` is enabled while its reset is asserted.
     - four-state Icarus simulation after reset (``make xcheck``), which passes
   * - 7
     - No cyclic prefix ahead of sub-block 0, so the first window of a repetition read the previous repetition.
     - moderate
     - Prefix of 128 samples and suffix of 128 samples around eight sub-blocks, with a sub-block pattern that gives a
       zero-correlation zone of plus and minus 95 samples.
     - model self-check (zero-correlation zone, stream separation) and every bench run, bit-exact
   * - 8
     - The tap threshold had no place in the data path.
     - moderate
     - The compare acts on the transform's stage-0 reads, and the noise level is summed during the cover pass.
     - bench run ``threshold``
   * - 9
     - The cell estimate left out hold buffers at the macro inputs and on scan paths.
     - moderate
     - The multiplier count is chosen from the placed cell count.
     - placement run of ``ce_chain`` (runs/)
   * - 10
     - ``MULTIPLIERS`` = 2 misses the 2,400-cycle bound.
     - minor
     - Kept buildable and documented, not used.
     - transform unit test at all three settings
   * - 11
     - Top chains ran from the top's flops into a partition without a lockup latch.
     - minor
     - Each top chain passes the partitions first and ends in the top's segment, which ends in a latch.
     - scan shift simulation (``make scan-sim-desna_ce``) through the routed top: 8 chains of 4,270 to 4,275
       flops
   * - 12
     - The row output rounded without saturating, so strong bins wrapped.
     - minor
     - Saturate and count.
     - bench run ``saturation``
   * - 13
     - Nothing tied the four rows of a matrix to one packet.
     - minor
     - Packet parity on ``row_``, checked by the merge and counted.
     - bench runs (PARITY_ERRORS read back as 0); the parity fault bench forces mismatches (PARITY_ERRORS 512
       after packet 4)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - A late cover pass. A stall on ``mat_ready`` frees the banks about 100 cycles into the next field, so nothing is
       aborted and the waiting packet starts, but the new field has already overwritten tap groups 10 to 31 of
       repetition 0. The matrices are wrong without a flag.
     - serious
     - Partitions report each field's begin. A waiting packet must start within 16 cycles of the first begin of a
       newer field or it is dropped. The stall tolerance follows from that deadline (*Desna-CE specification*,
       "Matrix stall tolerance").
     - bench run ``stall``
   * - 15
     - One abort signal could not say which of the overlapping packets to drop.
     - serious
     - The partitions frame their own fields, so a waiting or arriving packet is dropped in the top alone by not
       starting it. ``nf_abort`` stops only the running packet, and the only errors that can reach it come from the
       last cycles of its own field, after the ready report. The specification states which packet each cause
       removes.
     - bench run ``faults`` (early end, missing chain, long field after the start)
   * - 16
     - An asynchronous reset assertion reached synchronous-reset flops at an arbitrary time while the other domain
       sampled them over timed paths.
     - moderate
     - Each reset is synchronized on assertion as well as release (two plain flops), and the minimum pulse is
       3 cycles of its clock.
     - bench runs ``core_reset`` and ``axi_reset``; crossings check of every top sign-off since route_4
   * - 17
     - AXI writes were accepted and lost while only the core was in reset, and it was unclear whether ``aresetn``
       alone cleared the configuration.
     - moderate
     - The AXI ready outputs are low while the channel logic is in the AXI reset, and at every ``aclk`` edge that
       ends an ``aclk`` cycle in which the register logic is in the core reset, so a request presented then is
       taken after the reset has ended. ``aresetn`` alone clears only the channel logic and keeps the
       configuration. The flags see the core reset coming from the synchronizer's output, two ``clk`` cycles
       ahead of the register logic, so the core reset takes four cycles and the synchronizer's first stage
       feeds only its second.
     - bench runs ``core_reset``, ``axi_reset`` and ``axi``; crossings check of the top's sign-off

Review after the first full pass
--------------------------------

The changes that followed the first full pass (row pins on the south edge, spine rows for the clock trunk,
clock balance across corners, the reset entry and the top's grid) were reviewed with the first pass's
figures. The review found no serious fault. Two moderate cases hold and the design carries their fix, and a
third is contradicted by a measured run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The trunk ended at the die's centre (y 160.92 um). The southern partitions' clock pins are 69.12 um from
       it and the northern 82.08 um, because the south band is 12.96 um taller than the north band, so the
       northern port registers come about 8.4 ps late at SS out of a 42.6 ps port-skew window.
     - moderate
     - The trunk ends where the spine crosses the channel's centre line, which is equally far from the four
       clock pins, and each band gets a branch of its own, balanced to the partitions' registers.
     - top clock-tree record (``cts_tree.rpt``): latency of each partition pin and of each band's registers at
       SS and FF
   * - 19
     - Pins on the south edge are on a vertical layer, so mirroring changes their x. With the east instances at
       x 159.246 um and a partition 136.566 um wide, every mirrored M5 pin lands 0.012 um off the top's M5
       tracks.
     - moderate
     - The east instances' x is chosen so that the mirrored pins land on the top's tracks, and the spine takes
       up the difference.
     - top floorplan check ``pin_tracks`` in CI (every partition pin at the four positions on a top track),
       seen to fail on an instance moved by 0.012 um
   * - 20
     - At 54% the partition's outline cannot hold the netlist once scan, the tree and repair are added (56 to
       61% estimated), so the new die-area goal would force a miss.
     - none
     - No change. The first pass routed the partition at 54.0% in 19,174 um² with scan, the tree and repair
       included (eco_2).
     - partition sign-off figure ``die_area_um2`` and the utilization check of the final run

Review of the signed-off state
------------------------------

The signed-off state of 3b13e0a was read as the integrator's engineer would, and rebuilt once from a clean
clone of e0ef0ea on another machine of the same kind. Each case below was confirmed in the records or in
that rebuild.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - The rebuild gave another layout at both levels, and the top failed sign-off on 9 slew pins (worst
       0.3255 ns against 0.32) that the ECO stage repaired only 2% inside the limit and left on nets of more
       than two pins.
     - serious
     - Cell mirroring runs in a fresh single-threaded session, so the clock-tree stage repeats. The ECO rounds
       repair slew and capacitance to 10% inside the limits on nets of any pin count, and setup and hold to
       10 ps.
     - top sign-off of top_598ceb5: electrical passes in both modes at SS, TT and FF, the worst pin 38.6 of
       60 ps (a clock pin) and every other pin more than 21.4 ps inside its limit; its ECO rounds in *desna_ce
       routing runs*
   * - 22
     - The per-pin budgets were one layout's flat slack less 1.0 ps, so the budget table passed by
       construction. On the rebuild 10 of 96 rows failed (``smp_data[30]`` hold 12.6 to 16.8 ps flat against
       21.4 ps budgeted), while the partition's own flow still closed against the first budgets.
     - serious
     - Group budgets of the worst measured share plus 10 ps for the spread between builds and 10 ps of margin,
       read by the partition's flow and sign-off. The top's flow times its side flat at global route and in
       every ECO round, and repairs hold at the pin.
     - flat timing of top_598ceb5: 2,296 of 2,296 budgeted checks keep at least 10 ps (least 11.2 ps);
       ``make budgets-check`` in CI
   * - 23
     - The shift constraints held ``scan_en`` at 1 on the port, so the timer disabled the clock gates'
       CLK to GCLK arcs, and in sign-off fewer than one SI pin in ten had a timed path (6,596 of 6,907
       untimed in the partition).
     - serious
     - The constant goes on the scan flops' SE pins and the gates' SE stays free, in the committed shift
       constraints that sign-off, the hand-off views and flat timing read alike.
     - flat timing of top_598ceb5: every SI pin timed in the shift mode (6,907 in the partition alone,
       34,174 flat), and the same check failed on the constraints of e0ef0ea (run flat_shift_old); shift
       mode of both levels' sign-off
   * - 24
     - The hand-off timing model was optimistic: output earliest delays up to 36.9 ps later than flat timing
       (``mat_data[308]`` at SS), latest delays up to 4.0 ps earlier.
     - serious
     - An early library for each corner beside the late one, both timed on the flat block, and a comparison
       that fails on an optimistic difference over 1 ps.
     - ``make handoff-compare`` on the views of top_598ceb5: no figure optimistic by more than 1.0 ps; on
       the same views with the late libraries as the early ones it failed on 1,616 figures (*desna_ce
       hand-off views*)
   * - 25
     - At a release only the main bench counts for mutants, and it catches 23 of 30 at the top (26 needed),
       because the parity faults live in an extra bench.
     - serious
     - Open. A parity fault run inside the main bench needs a probe bound into the design, which the
       sign-off's design check counts as reaching inside the design (``bench/inside``).
     - top sign-off of top_598ceb5: 27 of 30 with the parity fault bench; release_598ceb5: 23 by the
       main bench alone
   * - 26
     - ``aclk`` was modelled edge-aligned with ``clk`` at the pins with no stated tolerance, while an outside
       divider delays it and the top's hold slack was about 8 ps.
     - moderate
     - The sign-off constraints close ``aclk`` for a source latency of 0 to 105 ps, which holds a kit divider
       with 8 fF of load, and the integration notes state the measured window.
     - ``make aclk-window`` on top_598ceb5: ``aclk`` may arrive 245.7 ps late and 26.3 ps early at SS,
       137.0 ps late and 10.3 ps early at FF, which holds the kit's divide-by-two flop at both corners
       (*aclk offset window*)
   * - 27
     - The partition stood at 51.9% routed against 54%, because the outline's 12% growth allowance exceeded
       the real growth. Two layout pictures were from before the row pins moved.
     - moderate
     - Outline sized from the measured growth of 6.4%, die goals of 18,850 and 97,900 um², pictures drawn
       again from the final databases.
     - partition sign-off of make_signoff_80e7eca: 54.1% routed in 18,552 um²; top sign-off of
       top_598ceb5: 97,104 um²; runs/ce_chain_placed.png and runs/desna_ce_placed.png from those final
       databases

Review of release 1.2
---------------------

The plan for release 1.2 (DROP_CAUSE as an ECO at the top) was reviewed from the requirements, the released
project and the sign-off command's documentation. No fault was found in the register's function or in the
timing of the new paths. DROP_CAUSE is part of the sources, and the ECO stage is kept in eco/eco.mk, which runs
at 696aec9. The last column names what covers each case in the tree, and the ECO configuration's own runs where
the case belongs to that configuration alone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - The bench's cases are generated by the model but committed for 1.1, so the ``config`` case expects ID
       0x44430001 and SLVERR at 0x28. A patch of RTL, model and testbench alone fails ``+case=config`` on
       the patched RTL, and with it the bench, gate simulation and mutants.
     - serious
     - The model and the case generator carry DROP_CAUSE, and the committed cases are generated from them, so
       ``config`` expects ID 0x44430002 and DROP_CAUSE at 0x28.
     - main bench runs ``config``, ``axi`` and ``drop_cause``: 12 of 12 runs pass in run bench_a6a9e86
       (*Desna-CE verification*, "Results")
   * - 29
     - At the release bars only the main bench counts, and it cannot reach the three PARITY_ERRORS
       mutants, so the ECO cannot pass ``--release`` either.
     - moderate
     - SIGNOFF PASS is claimed at the normal bars, and the release notes carry the mutant bar as open with
       its figure (22 of 30 by the main bench in the ECO configuration).
     - signoff_src_e58e4fa: 27 of 30 with the parity fault bench, 22 of 30 by the main bench alone; the three
       PARITY_ERRORS mutants are caught by the parity fault bench only. For the ECO configuration,
       release_62fa19a: ``desna_ce_eco`` at ``--release`` fails ``mutants`` alone, 23 of 30 by the main bench
       (the release draw proves one more mutant equivalent and draws another), as the release notes quote
   * - 30
     - The incremental route moves neighbouring wires and the clock trunk, and the new nets pass where the
       spine crosses the channel, beside the top's worst path (+2.7 ps). A neighbour that loses a few ps
       fails slack or the budget table.
     - moderate
     - New cells keep 20 um from the crossing, every path and the budget table are timed after the route,
       and repair is by threshold-voltage swaps in place.
     - ECO configuration only: eco_7429aec, flow setup +1.8 ps at SS, hold +8.4 ps at FF, 0 of 2,296 budgeted
       checks under 10 ps; sign-off of eco_7429aec (slack PASS); ``make own-checks-eco`` (flat timing and
       budget table). The tree makes no incremental route, and no layout of its RTL is recorded in runs/.
   * - 31
     - ``record`` has no row for the new configuration, so it fails until a ``--record`` run is
       committed, as in 1.1's release run.
     - minor
     - A ``--record`` run of ``desna_ce_eco`` is committed before the release run.
     - ECO configuration only: runs/signoff.csv rows ``desna_ce_eco`` from the ``--record`` sign-off of
       eco_7429aec. The tree signs off the design with DROP_CAUSE as ``desna_ce``, whose rows in
       runs/signoff.csv are those of signoff_power_e27dc4f (the layout of the sources after release 1.2,
       with each partition's power at its measured 83.42 mW).
   * - 32
     - CI checks only 1.1's RTL and bench, so the patched design is never tested on a landing, and
       ``design`` fails on a clean checkout until the patch is applied.
     - moderate
     - The sources carry DROP_CAUSE, so CI's sign-off of the sources (lock, design, bench, coverage and
       mutants of ``desna_ce``) checks it on every landing.
     - scripts/ci.sh, which .ci/run starts through ``make test``, step ``signoff_desna_ce``. The bench has 12
       runs, the most that the design check accepts (*Desna-CE verification*, "Results").

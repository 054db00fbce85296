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
       newer field or it is dropped. The stall tolerance is derived again from that deadline (about 950 cycles of
       ``mat_ready`` low with fields back to back).
     - bench run ``stall``
   * - 15
     - One abort signal could not say which of the overlapping packets to drop.
     - serious
     - The partitions frame their own fields, so a waiting or arriving packet is dropped in the top alone by not
       starting it. ``nf_abort`` stops only the running packet, and the only error that can reach it is a long field
       found 11 cycles after its ready report. The specification states which packet each cause removes.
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
     - The AXI ready outputs stay low while either reset is asserted. ``aresetn`` alone clears only the channel
       logic and keeps the configuration.
     - bench runs ``core_reset`` and ``axi_reset``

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

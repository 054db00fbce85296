Desna-CE verification
=====================

The top-level testbench, ``desna_ce_tb`` in tb/desna_ce_tb.sv, drives ``desna_ce`` at its ports and checks every
output against the cases of the reference model and against the rules of the interface description
(*Desna-CE interface*). It was written from the specification (*Desna-CE specification*) and the interface
description, not from the RTL, and it never looks inside ``dut``. Two parts of the cases follow the RTL instead.
The generator picks the noise ranges of the threshold case's carry packets from the combiner's adder
(*Testbench cases*, "threshold"). The stalls of ``field_overlap`` rest on two figures measured on the RTL at its
ports: with fields back to back, no chain skew and idle partitions, the first matrix leaves 1,982 cycles after
the last field sample, and a stall of 986 cycles from that matrix drops the waiting packet. *Desna-CE
specification*, "Matrix stall tolerance", gives the same tolerance, 985 cycles. Protocol rules of the AXI4-Lite
port are checked by a second module, ``axi_lite_checker`` in tb/axi_lite_checker.sv, which sees the same pins.

The bench is built once with Verilator (``--binary --timing``) and run once per case, selected by ``+case=NAME``.
It has twelve runs, the most that the sign-off command accepts. Ten play a case in the format of *Testbench
cases*: nine from tests/cases/NAME/ and ``low_shift`` from tests/bench/cases/, which ``+cases=tests/bench/cases``
selects. The ``core_reset`` and ``axi_reset`` runs go on after their case with a reset phase of their own (see
below). Two runs are directed and have no case files: ``axi`` exercises the register port and then AXI requests
that meet a core reset, and ``drop_cause`` exercises the DROP_CAUSE register. Every run ends with ``BENCH PASS``
or ``BENCH FAIL`` as its last line.

Row parity faults cannot be caused at the ports, so they are tested by a second bench, ``parity_faults_tb``, which
does reach inside the design (see parity faults below).

How a case is played
--------------------

``clk`` has the period given by ``+period_ns`` (0.85227 ns by default), and ``aclk`` twice that period. Both come
from one process, so that every even ``clk`` edge (edge 0 included) is also an ``aclk`` rising edge in the same time
step. Cycle k means rising edge k of ``clk``, counted from the first line of stimulus.hex.

Line k of stimulus.hex goes onto the ports an eighth of a period after edge k - 1, and the outputs are sampled half
a period before edge k. A value "in cycle k" is therefore what edge k takes. After the last line the control bits
of that line are kept and every ``valid`` is held low.

The accesses of axi.hex run one after another. An access with cycle c is presented for the first ``aclk`` edge at
or after c, once the previous access has completed, so a request written for the cycle in which a reset port rises
is on the port at the first ``aclk`` edge after the release. A write presents AW and W together with ``wstrb`` = F.
Responses are taken at once (``bready`` and ``rready`` high). After acceptance the bench scrambles the address and
data lines, to catch a slave that samples them late. A read expects OKAY and its data (op 02) or SLVERR with data 0
(op 03), and a write expects OKAY for a mapped address and SLVERR otherwise.

Each matrix that moves (``mat_valid`` and ``mat_ready`` high) is compared with the next line of expected.hex, all
512 bits and ``mat_bin``. A mismatch is reported with its cycle, packet, bin and the first differing entries.

A case run ends once the stimulus has been played, every expected matrix has been seen and axi.hex is done, and
no earlier than 2,600 cycles after the last field sample, so that a packet that should have been dropped has time
to show up. The bench then reads PACKETS, DROPS, SATURATIONS and PARITY_ERRORS and compares them with summary.hex,
and reads STATUS as 0. It clears each of the four counters and DROP_CAUSE with a write of random data and strobes,
and reads each back as 0. summary.hex has no line for DROP_CAUSE, so its value at the end of a case is not
compared, only its clear. A matrix still waiting at the port at that point fails the run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 50 24 14

   * - run
     - what it exercises
     - specification
     - design review
   * - ``workload``
     - Six packets back to back with idle gaps of 1, 2, 8, 20 and 1 cycles, chain skews of 0 to 4 cycles, multipath
       channels with strong taps near 0 and 95, ``mat_ready`` always high. Gives both figures.
     - every data path unit, merge, packet timeline, symbol bus
     - 1, 7, 10
   * - ``faults``
     - Early end on chain 2, no field on chain 3, a field of 3,080 cycles on chain 1 that aborts the running packet,
       clean packets between them (DROPS 3). DROP_CAUSE reads ARRIVAL, then ARRIVAL and ABORT together. Then
       fields of two packets that meet: three packets without chain 0 or chain 3, each followed one or two low
       cycles later by good packets, seven pairs of malformed packets whose second begins from 3 cycles before to
       3 cycles after the end of the first's 2,000-cycle field on chain 3, two such pairs whose second packet is
       good (chain 3's late error must stay with the first), a lone chain 3 field still being received when two
       newer packets begin (it is dropped when the second opens, and its early end must not reach that packet,
       which chain 3 joins), and six packets with fields of L cycles on chains 0 to 2 (L from 1 to 3) and a full
       field on chain 3 that begins s cycles later (s from L + 1 to 4). Then a burst of 58 packets of 1- to
       3-cycle fields on all four chains, one low cycle apart with chain skews of up to 2, and a good packet one
       low cycle after it. Last, eleven packets of 1- to 5-cycle fields on every chain, each followed by a good
       packet that begins 2 to 9 cycles after them. A chain that already has a field in the packet opened last
       opens the next one, so each short packet counts on its own and no good packet joins one. Each malformed
       packet counts once (DROPS 99 in all, DROP_CAUSE ARRIVAL), and the good packets give their matrices
       (PACKETS 23).
     - field framing, packet control, requests that meet
     - 2, 15
   * - ``stall``
     - ``mat_ready`` low for 2,000 cycles, so the next packet misses its start deadline (DROPS 1, DROP_CAUSE
       WAITING), and a 300-cycle stall that costs nothing.
     - matrix stall tolerance, packet control
     - 3, 14
   * - ``config``
     - Reset values (ID 0x44430002, DROP_CAUSE at 0x28, SLVERR from 0x2C), register writes in mid-field, during
       the cover pass and during read-out, read back.
     - configuration copy at the start, registers
     - 4, 28
   * - ``core_reset``
     - ``rst_n`` alone for 5 cycles in mid-traffic, then a release inside the chain skew (DROPS 1, DROP_CAUSE
       ARRIVAL), and a write right after the release. A last reset comes while a stalled read-out holds rows in
       the merge FIFOs and in the partitions' row and skid registers, and no row of that packet may appear after
       it. Two more resets of 6 and 8 cycles are each followed by one and three packets that start and are then
       aborted by a long field, and by a good packet, which must give bins 0 to 127 in order (DROPS 1 and 3,
       DROP_CAUSE ABORT). The reset phase follows.
     - clocks, resets and modes, merge
     - 2, 16, 17
   * - ``axi_reset``
     - ``aresetn`` alone for 6 ``aclk`` cycles with a read waiting, and accesses right after the release. The
       reset phase follows.
     - clocks, resets and modes
     - 4, 16, 17
   * - ``saturation``
     - Full-scale samples with ROW_SHIFT 0.
     - row output
     - 12
   * - ``low_shift``
     - Four packets with the workload's channels at ROW_SHIFT 0, 1, 2 and 3, where many components lie just
       above or just below the clip, then three rail fields at ROW_SHIFT 8, 9 and 10 with NOISE_FACTOR 0
       (1,375 of 3,584 rows saturate, see large components below).
     - row output
     - 12
   * - ``threshold``
     - Taps just above and below the threshold. Five packets whose products of mean and NOISE_FACTOR carry
       through every four-bit group of the combiner's final adder from bit 8 to 35, and one whose THRESHOLD
       shows every bit of the mean.
     - tap threshold, packet control
     - 8
   * - ``field_overlap``
     - Ten packets in pairs of one chain skew, (0, 0, 0, 2), (0, 0, 0, 3), (0, 0, 0, 4), (4, 4, 4, 0) and
       (2, 0, 4, 1), each field one low cycle after its chain's previous one, so the leading chains' first
       windows are issued during the previous packet's cover pass. Then three groups of three packets back to
       back, with ``mat_ready`` low for 983, 975 and 967 cycles from the first packet's first matrix, so the
       second packet starts within the deadline but after the third packet's first windows. Samples of -1 to
       +1 at ROW_SHIFT 0, so every bit of a bin shows. All 19 packets give their matrices (2,432), DROPS 0.
     - accumulator, packet control, matrix stall tolerance
     - 1, 14
   * - ``axi``
     - Directed register accesses, then core resets of 3, 4, 5 and 8 cycles in both ``aclk`` phases with a write
       and a read presented in every cycle around them, listed below.
     - registers, requests that meet, clocks, resets and modes
     - 5, 17, 28
   * - ``drop_cause``
     - Directed. Clears of DROPS and DROP_CAUSE across a drop, drops of each cause, both resets and two causes
       close together, listed below.
     - packet control, registers, requests that meet
     - 5

The design review numbers refer to the tables of *Design review*. Findings 6, 9, 11 and
13 are left to other tests, see below.

The ``axi`` run checks:

* the reset value of every register, DROP_CAUSE included, and the same values with byte address bits 1:0 set;
* SLVERR with data 0 for a read of every unmapped word address (0x2C to 0xFC), and SLVERR for a write to each,
  which changes no register;
* whole-word writes of all ones, all zeros, two checkerboards and a random word to ROW_SHIFT, NOISE_RANGE and
  NOISE_FACTOR, with the unlisted bits reading as 0;
* writes of each byte lane alone, of no lane, and of random lanes;
* writes to ID, STATUS and THRESHOLD, which respond OKAY and change nothing, and a write of all ones to
  DROP_CAUSE, which sets no bit;
* a read and a write of one register accepted in the same cycle, where the read returns the old value;
* a write response and a read response held for 4 cycles with ``bready`` or ``rready`` low, while a second request
  of the same kind waits and is accepted only once the first response is taken;
* 40 malformed fields of 3 cycles, 23 cycles apart, alternately on all four chains and on one chain, each one
  dropped packet. Meanwhile DROPS is read and cleared in the same cycle, over and over. The values read must add
  up to 40, so an increment lost at a clear fails the run, whichever ``aclk`` phase it falls on. DROP_CAUSE,
  which those clears do not touch, then reads ARRIVAL;
* the same race on DROP_CAUSE. A read accepted in the cycle of a clear returns ARRIVAL, and a read after them
  returns 0. Then 40 more malformed fields come 23 cycles apart, while a read and a clear of DROP_CAUSE (the
  clear with random data and strobes) are accepted together over and over. Every read must return 0 or ARRIVAL,
  and exactly 40 must return ARRIVAL, because the drops are further apart than two clears. DROPS counts all 40;
* ``aresetn`` alone for 6 ``aclk`` cycles while a read response is held: the response must be lost, a write waiting
  during the reset completes after it, and the configuration, DROPS and DROP_CAUSE (ARRIVAL) are kept;
* ``rst_n`` alone for 12 cycles starting in the cycle a write is accepted: the write still gets OKAY, a read
  waiting during the reset completes after it, and every register returns to its reset value. The write carries
  NOISE_RANGE's reset value, because whether it survives the reset is left open.

After these accesses the ``axi`` run holds ``rst_n`` low for 3, 4, 5 and 8 cycles, each length once with the
fall on an ``aclk`` edge and once a ``clk`` cycle later. Each reset is a trial of its own, with a write of 0x11 to
ROW_SHIFT and a read of ID presented together in one cycle, from the cycle of the fall to 7 cycles after the
rise, so the run makes 104 trials. With ``rst_n`` low from edge f to edge r - 1, the register logic is in reset
from edge f + 3 to edge r + 2, and each trial checks that:

* neither request is accepted at an edge from f + 3 to r + 2;
* both are accepted by the first ``aclk`` edge at or after r + 5, or at the edge at which they are presented if
  that is later;
* the write gets OKAY, and the read OKAY with ID 0x44430002;
* 16 cycles after the rise, ROW_SHIFT reads 0x11 if the write was accepted after the reset and 8 if it was
  accepted before the reset acted.

At least one write must be accepted after a reset. The run prints how many were accepted before and after it
(20 and 84 in the bench run of the results below).

The drop_cause run
~~~~~~~~~~~~~~~~~~

``drop_cause`` uses the ``workload`` case's configuration and its packet 0, and places three-cycle fields on all
four chains as the reset phases do. The steps below follow each other in one run, and after every step the
registers are cleared by writes with random data and strobes unless the table says that they are kept.

=====================  ==========================================================  ===================================
step                   stimulus                                                    expected
=====================  ==========================================================  ===================================
clear sweep            A three-cycle field, placed at 24 offsets against a clear   The other register always shows
                       at a fixed ``aclk`` edge, first of DROPS and then of        the drop. The cleared one loses
                       DROP_CAUSE.                                                 it at the first offsets and keeps
                                                                                   it from some offset on, the same
                                                                                   offset for both registers.
missing chain          A packet on chains 0 to 2 only.                             ARRIVAL by the 8-cycle ready
                                                                                   timeout, DROPS 1, STATUS 0.
waiting, error         Packet 0 held by ``mat_ready`` low, and a packet behind it  WAITING, DROPS 1, STATUS 1.
                       whose chain 0 field runs 4 cycles long.
waiting, deadline      A second packet waits behind packet 0 (STATUS 3), then a    WAITING from the 16-cycle
                       200-cycle field begins with ``mat_ready`` still low.        deadline, then ARRIVAL when the
                                                                                   short field is dropped. DROPS 2,
                                                                                   both bits kept. Packet 0 then
                                                                                   gives its matrices, PACKETS 1.
abort                  A packet whose chain 0 field runs 4 cycles long, with the   ABORT added, so DROPS 3 and all
                       partitions idle, so that it has started when the error      three bits set, from three drops
                       comes.                                                      in sequence.
AXI reset              ``aresetn`` low for 6 ``aclk`` cycles.                      DROPS 3 and all three bits kept.
core reset             ``rst_n`` low for 12 cycles.                                DROPS 0, DROP_CAUSE 0.
abort alone            The abort step again.                                       ABORT alone, DROPS 1.
two causes             At six offsets, chain 0 starts 4 cycles late and runs 4     ARRIVAL and ABORT, DROPS 2, at
                       cycles long, while chain 1 ends its field and begins a      every offset. After the last, a
                       short one that ends near the cycle of chain 0's error.      read in the cycle of a clear
                                                                                   returns 0b101 and a read after
                                                                                   them 0, and the same for DROPS
                                                                                   returns 2 and 0.
=====================  ==========================================================  ===================================

The sweep prints the first offset at which each register keeps the drop. Both switch at offset 18 in the bench
run of the results below.

Checks in every run
-------------------

=======================================================  ======================================================
check                                                    rule
=======================================================  ======================================================
every matrix equals expected.hex, in order               bit-exact arithmetic, merge order, ``mat_bin``
no matrix beyond the expected ones, none left waiting    a dropped packet gives no matrix
``mat_data`` and ``mat_bin`` held while not ready        valid/ready rules of the matrix output
``sym_out_data`` is the input of two cycles before       symbol bus latency, data untouched by reset
``sym_out_valid`` is the input of two cycles before      symbol bus, valid bits cleared by the core reset
ready outputs low while a reset holds the port           no transfer while its logic is in reset
AW and W accepted in the same cycle                      write acceptance
at most one write and one read outstanding               one write and one read at a time
a request accepted in the cycle it is presented          request acceptance, when nothing is pending
a response in the ``aclk`` cycle after acceptance        request acceptance
OKAY when mapped, else SLVERR and read data 0            responses
a response held until it is taken                        AXI4-Lite
no response without a request, none under ``aresetn``    a pending response is lost under ``aresetn``
no control output unknown once reset has acted           reset behaviour
counters at the end equal summary.hex                    PACKETS, DROPS, SATURATIONS, PARITY_ERRORS
=======================================================  ======================================================

The control outputs are ``mat_valid``, ``sym_out_valid``, the three ready outputs, ``s_axi_bvalid`` and
``s_axi_rvalid``. Verilator is two-state, so the unknown check only matters in a four-state simulator.

In ``core_reset`` at least one ``rst_n`` release after the first, and in ``axi_reset`` at least one ``aresetn``
release, must be followed by a request on the port at the first ``aclk`` edge after the reset has ended (see below).
That request then has to complete like any other, so the run fails if the runs ever stop testing the first cycle
after a reset.

Reset timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench takes the reset latencies of the specification (*Desna-CE specification*, "Clocks, resets and modes") as
exact. Counting from edge j, the first edge of its own clock that samples the port low, every ``clk`` flip-flop
takes the core reset at edges j + 3 on, and the AXI channel logic takes ``aresetn`` at ``aclk`` edges j + 2 on.
Release works the same way from the first edge that samples the port high, so the first cycle after a core reset
is cycle j + 3 and the first after an AXI reset is ``aclk`` cycle j + 2. An ``aclk`` edge ends two ``clk``
cycles, and the ready outputs must be low at that edge if the register logic is in the core reset in either of
them. That gives these rules, in edges of ``clk`` (k is the edge being checked):

============================================================  ====================================================
condition                                                     rule
============================================================  ====================================================
``rst_n`` low at edge k - 3 or k - 4                          ready outputs low at ``aclk`` edge k
``aresetn`` low at ``aclk`` edge k - 4                        ready outputs low at ``aclk`` edge k, pending
                                                              responses lost
``aresetn`` low at ``aclk`` edge k - 6                        no response at ``aclk`` edge k
``rst_n`` high at k - 5 to k - 3, ``aresetn`` high at k - 4   a request with nothing pending is accepted at edge k
``rst_n`` low at edge k - 4 or k - 5                          ``sym_out_valid`` low in cycle k, else
                                                              ``sym_in_valid`` of cycle k - 2
``rst_n`` low in the last 8 cycles                            the matrix hold check is suspended
============================================================  ====================================================

For example, with ``rst_n`` low at edges 100 to 107 the clk logic is in reset at edges 103 to 110, the ready
outputs are low at every ``aclk`` edge from 104 to 110, and a field whose first sample is in cycle 111 (the first
cycle after the reset) is taken. A read presented at edge 112, the first ``aclk`` edge after the reset, must be
accepted at edge 112 or 114. A response already visible at the first edge of an AXI reset is neither taken nor
judged.

Nothing is judged before the resets have surely acted at the start of a run, so the random start states of a
gate-level run do not count.

Reset phases
~~~~~~~~~~~~

After its case, each reset run plays packets of the ``workload`` case again, with that case's configuration and
expected matrices. The bench finds each chain's field as the run of ``valid`` that ends at the packet's last sample
and places it where the phase needs it. Both phases first make one dropped packet, a three-cycle field on all four
chains, so that DROPS is not 0 when the reset comes.

In ``core_reset`` packets A and B (workload packets 0 and 1) follow each other as in that case, and ``rst_n`` is low
for 8 cycles from field cycle 1,500 of B, while A is in its transform. A read and a write are accepted 7 cycles
before the port falls and their responses are held until after the reset has acted. B's samples go on through
the reset, and its ``valid`` falls in the last cycle that the clk logic is still in reset. Packet C, workload packet
4, whose four chains start together, then starts in the first cycle after the reset, and a read and a write are
presented at that ``aclk`` edge. A second reset of 4 cycles ends between two ``aclk`` edges, and the next field
starts on chains 0 and 1 in the last cycle of the reset and on chains 2 and 3 in the first cycle after it.
Then the donor's configuration is written again and workload packet 0 is played with ``mat_ready`` high. The
bench waits for its first matrix at the port and holds ``rst_n`` low for 8 cycles from 40 cycles later, while
the read-out still flows and the transforms issue a bank read in every cycle. Workload packet 1 follows 100
cycles after the reset has ended, with the configuration written again.

==========================================  =================================================================
checked                                     expected
==========================================  =================================================================
held read and write                         OKAY, the read with the value before the reset
read and write in the first cycle after     accepted one ``aclk`` edge later, NOISE_RANGE at its reset
                                            value, the write kept
packets A and B                             no matrix, nothing counted
packet C                                    its 128 matrices, PACKETS 1
field of the second reset                   chains 0 and 1 skip it, so it is dropped: DROPS 1, no matrix
packet read out through a reset            the matrices taken before the reset acts are its first bins,
                                            in order, at least one and fewer than 128 (44 in run
                                            bench_409728a); no matrix after them until the next
                                            packet's bin 0
next packet after that reset                its 128 matrices; PACKETS 1, DROPS 0, DROP_CAUSE 0,
                                            SATURATIONS 0, PARITY_ERRORS 0, STATUS 0 at the end
counters and configuration                  back to reset values after each reset
DROP_CAUSE                                  ARRIVAL after the opening dropped packet, 0 after the first
                                            reset, ARRIVAL after the field of the second reset is dropped
                                            and at the end of the phase
==========================================  =================================================================

In ``axi_reset`` packets A, B and C are workload packets 0 to 2, in their order and spacing. ``aresetn`` is low for
6 ``aclk`` cycles from field cycle 1,500 of B, while A is in its transform, and a read and a write whose responses
are held at that point must be lost. A read and a write presented in the first cycle after the reset must be
accepted at that edge. A second ``aresetn`` pulse of 4 ``aclk`` cycles covers the end of B's field and B's start,
and ends so that C's first sample and another read and write come in the first cycle after it. All three packets
must give their matrices, the configuration, DROPS and DROP_CAUSE (ARRIVAL, from the opening dropped packet) must
be kept across both resets, and PACKETS must end at 3.

The placement is checked before the first cycle of the phase. A donor packet that is missing, or whose fields are
not 3,072 cycles long, stops the run. Each access of the phase must be presented at the edge it was planned for.

Failing safely
~~~~~~~~~~~~~~

A check that cannot run fails the run. A missing or unreadable case file, a line of the wrong length, a count that
disagrees with summary.hex, an empty expected.hex or an axi.hex without its end line stops the run before the
first cycle. A watchdog stops a case run 4,000 cycles after the later of the stimulus end and the drain above, and
it prints how many matrices and accesses were done. The directed runs stop at a fixed cycle, 40,000 (60,000 for
``drop_cause``). An access that is not accepted within 4,000 ``aclk`` cycles with both resets high, or not
answered within 4,000 ``aclk`` cycles of its acceptance, also stops the run. After 20 errors the run stops.

Figures
-------

===========================  =========  ======================================================================
figure                       run        meaning
===========================  =========  ======================================================================
``matrix_cycles``            workload   worst packet's cycles from its last field sample (packets.hex) to its
                                        last matrix handshake. Above 2,400 fails the run.
``symbol_latency_cycles``    workload   cycles from a marker word driven on ``sym_in_data`` in cycle 64 to its
                                        appearance on ``sym_out_data``. The per-cycle check already requires 2.
===========================  =========  ======================================================================

The throughput figure comes from the run whose summary.hex flag bit 0 is set, which is ``workload``. The sign-off
command reports them as ``bench_matrix_cycles`` and ``bench_symbol_latency_cycles``.

Running
-------

``tb/run_bench.sh`` builds both benches under build/bench/ (or the folder that ``BENCH_DIR`` names) with the design
files of designs/desna_ce.json and the macro models of tb/models/, and runs all twelve runs and the parity fault
bench, or the runs named on its command line. ``parity_faults`` names the parity fault bench. It prints each run's
verdict, processor time, first errors and figures. The sign-off runner is ``signoff run signoff/desna_ce.toml
--only bench``, which adds the macro models itself. Both read the cases from the tree. The cases of tests/cases/
are written by ``python3 model/gen_cases.py`` (*Testbench cases*), and the ``low_shift`` case by ``python3
tests/bench/low_shift.py``, which builds it with the same generator and a seed of its own.

Large components
~~~~~~~~~~~~~~~~

The workload's channels keep every bin component near 2**20 or below, so the upper bits of the transform and of
the row output's clip test are only reached by fields built for it. A bin component is a weighted sum of the
field's samples, so it is largest when each sample sits on the rail (127 or -128) that matches the sign of its
weight. The last three packets of ``low_shift`` are such rail fields. In each packet every chain drives one
component (stream 0 I or stream 1, 2 or 3 Q, in bin 27 or 101, a different one on each chain and in each
packet) to its largest value, half of them positive and half negative, at ROW_SHIFT 8, 9 and 10. NOISE_FACTOR is
0 for these packets, so that the threshold is 0 and every tap enters the transform.

The largest component in the case is 12,370,960 (about 2**23.6), and no field of 8-bit samples can give more
than 15,461,479, whatever taps the threshold drops. The generator prints both figures. The bound holds because a
component is at most 128 times the 1-norm of its sample weights over I and Q, hence at most 128 sqrt(2n) times
their 2-norm (n = 8,572 samples used by the windows), and that 2-norm is at most sqrt(96) times the square root
of the largest eigenvalue of the taps' Gram matrix (8,865). No bin component can therefore reach 2**24, well
inside the 28 bits that the specification allows.

Partition unit bench
~~~~~~~~~~~~~~~~~~~~

tests/unit/run_chain.sh runs one ``ce_chain`` against the reference model (tests/unit/ce_chain_tb.sv, with vectors
from tests/unit/chain_vectors.py) and then checks that the bench rejects one corrupted expected row. The partition
registers ``rst_n`` at its pin, so its flip-flops follow the pin one cycle later. The last two fields check that
edge: a field whose ``valid`` rises in the cycle where the pin returns high is still inside the partition's reset
and must be skipped, and one that rises a cycle later must be processed.

Top unit bench
~~~~~~~~~~~~~~

tests/unit/run_top.sh builds the top's own units with a behavioural stand-in in place of each ``ce_chain`` and
runs tests/unit/desna_ce_top_tb.sv, which commands the stand-ins through their sample inputs. It tests the
registers and AXI channels, packet control, thresholds, drops and the deadline, the merge, the counters and both
resets. Its ready check uses the same window as the main bench, with core resets of 3, 4, 5 and 8 cycles in both
``aclk`` phases. CI does not run it, and some
of its expectations predate the current design, so it fails. Run on e58e4fa (run top_unit), it ends with
``TEST FAILED: 26 errors``:

=======  =================================================  ===================================================
reports  message                                            expectation of the bench
=======  =================================================  ===================================================
2        register 0x00 reads 0x44430002, expected           ID of release 1.1
         0x44430001
1        read of 0x28 not SLVERR with 0                     0x28 unmapped, before DROP_CAUSE
4        pending read data lost                             a held read of ID returns 0x44430001
6        case 1 to 3: threshold (and THRESHOLD read)        noise levels of 2**31 and more on the partition
         0x3FFFFFFF, 0x403FFFFE and 0, expected             pins, where the top takes 30 bits of each (the
         0xFFFFFFFF                                         partition's ``nf_level`` stays below 2**30)
13       symbol valid not delayed by two cycles             ``sym_out_valid`` cleared by the top's
                                                            ``core_rst_n``, one cycle ahead of the registered
                                                            copy that the symbol bus takes, so it reports
                                                            around core resets
=======  =================================================  ===================================================

The ready window passes. Run in the same way with the RTL of release 1.1 (598ceb5, run top_unit_598ceb5), the
bench ends with 37 errors: the same 13 symbol and 6 threshold reports, and 18 of ``ready high during the core
reset``, because release 1.1's ready outputs stay high at one ``aclk`` edge inside the register logic's reset.

Parity faults
-------------

PARITY_ERRORS counts matrices whose four rows differ in parity. The four partitions share one core reset, take
``nf_start`` and ``nf_abort`` in the same cycle and deliver exactly one row per bin, in order, so the rows that
the merge pops together always belong to one packet. No input at the ports can make a parity error.

The parity fault bench, ``parity_faults_tb`` in tests/bench/parity_faults_tb.sv, plays the ``workload`` case and
makes such matrices from inside the design. It holds the clock of one partition's row register (the gate
``u_chainN.u_row_output.u_gate_row``) low for the first rows of a packet. That register then still shows the last
row of the previous packet, with the other parity, while ``row_valid`` and the merge go on as usual. We hold the
gate instead of forcing the partition's ``row_parity``, because the sign-off mutant check simulates a flattened
copy of the design in which the partition's ports have no names left. The clock gate cells keep their instance
names in both forms, so a module bound into the cell finds its gate by the text of its instance path and forces
the gate's output. Chain 0 is never held. The specification does not say which row's parity numbers a matrix
whose rows disagree, and with chain 0 left alone ``mat_bin`` has to go on counting bins.

=======  ==============  ==============  ==============  ===============
packet   chain 1 held    chain 2 held    chain 3 held    faulty matrices
=======  ==============  ==============  ==============  ===============
0        0               0               0               0
1        128             0               0               128
2        0               128             40              128
3        64              0               128             128
4        96              128             0               128
5        20              0               77              77
=======  ==============  ==============  ==============  ===============

A chain held for a whole packet is never held in the next one, whose kept row would then be two packets old and
have the right parity. The run checks:

* every matrix against expected.hex, with the held chains' entries taken from the previous packet's last matrix,
  and ``mat_bin`` as the bin;
* PARITY_ERRORS read as 512 after packet 4, before any clear, so bit 9 is set;
* during packet 5, a read and a clear of PARITY_ERRORS accepted in the same cycle, over and over (510 times in
  the run), the clear with random data and strobes. The values read, with a last read after the packet, must add
  up to 589, so an increment lost at a clear or counted twice fails the run;
* PARITY_ERRORS read as 0 after that, PACKETS 6, DROPS 0 and STATUS 0;
* exactly 809 row loads held, and exactly three gates found;
* every clock gate on ``clk`` open in each cycle of the opening core reset in which all flip-flops are in
  reset, that is from the fourth edge with ``rst_n`` low (the specification's core reset takes four cycles). The
  gates of the merge's FIFO entries and matrix register are left out, since the registers behind them have
  no reset and their gates take none.

A plan that breaks the rule above, fewer than 512 faults before the last packet or a gate that is not found stops
the run before it starts. A watchdog stops it 8,000 cycles after the stimulus.

The bench is an ``[[extra_bench]]`` of signoff/desna_ce.toml. An extra bench counts for the coverage and mutant checks
of sign-off, but not at a release, where only the figures of the main bench bind. The sign-off bench check runs
the main bench alone.

Results
-------

The bench of the tree was run with ``tb/run_bench.sh`` on 409728a (run bench_409728a, on a machine that was
running a CI build beside it). The sign-off figures come from CI's ``signoff run signoff/desna_ce.toml --only
lock,design,bench,coverage,mutants -j 4`` in a clean clone of 409728a with an empty HOME (run ci_409728a, all
11 CI steps passed). The coverage and mutant checks count the parity fault bench as well, and the report gives
the main bench's share alone.

=========================  ====================  ==================================================================
check                      run                   result
=========================  ====================  ==================================================================
bench                      bench_409728a         12 of 12 runs pass, 7.83 s processor time in all (``faults``
                                                 2.73 s, ``core_reset`` 1.17 s, ``field_overlap`` 1.06 s);
                                                 ``matrix_cycles`` 2,109, ``symbol_latency_cycles`` 2
parity fault bench         bench_409728a         pass, 0.76 s processor time
design                     ci_409728a            pass, 14 of 14 items (12 bench runs)
bench                      ci_409728a            12 of 12 runs and the parity fault bench pass
line coverage              ci_409728a            99.5% (1,133 of 1,139), the same with the main bench alone
branch coverage            ci_409728a            99.0% (521 of 526), the same with the main bench alone
mutants                    ci_409728a            27 of 30 caught (26 needed), 22 of them by the main bench alone, 2
                                                 more proved equivalent; the three survivors are listed below
mutants in control logic   ci_409728a            20 of 20 caught (14 needed), the same with the main bench alone
=========================  ====================  ==================================================================

The branches not reached (coverage/uncovered.txt of ci_409728a) are the saturation of the event counters at 0xFFFF
(ce_event_counter line 20), part of the drop of a packet that still has a field when the packet two after it opens
(ce_noise_combiner line 217), a ready report in the cycle in which its packet's window closes without the packet
becoming ready (line 224), the saturation of THRESHOLD (line 465) and the test mode bypass of the reset
synchronizer (reset_sync line 18). Of the six lines not reached, the report names ce_event_counter lines 20 and 21
and ce_noise_combiner lines 217 and 218; the other two were not looked up. The parity fault bench catches three
mutants that the main bench cannot: the read decode of PARITY_ERRORS, the merge's parity compare of chains 0 and 2,
and bit 9 of the count stuck at 0. Its clock gate check catches two more: the reset term of chain 0's row register
gate stuck at 0, and chain 3's copy of the reset for the threshold unit stuck high, which also holds the unit's
gates closed in reset. Neither changes a port (see below), but each breaks the specification's rule that a gate is
open while its reset is asserted.

Earlier configurations
~~~~~~~~~~~~~~~~~~~~~~

The figures below are of sources that the tree no longer holds. *Desna-CE releases* quotes those of the
releases.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - configuration and run
     - result
   * - release 1.1's sources, ``signoff run signoff/desna_ce.toml --only lock,design,bench,coverage,mutants -j 4``
       (output in build/bench_work/signoff_top/), mutants from the run after the parity fault bench gained its
       clock gate check (build/signoff_mut2/)
     - bench 10 of 10 runs (4.83 s of simulation), line coverage 99.6% (1,086 of 1,090), branch coverage 99.2%
       (500 of 504), mutants 27 of 30 with 22 by the main bench alone, control logic 20 of 20; 23 of 30 at the
       release run of 1.1 (*Desna-CE releases*)
   * - release 1.1's partition, ``signoff run signoff/ce_chain.toml --only lock,design,bench,mutants -j 4``
       (output in build/bench_work/signoff_ce/), with ``u_chain0`` as its design
     - bench 10 of 10 runs (4.05 s of simulation), mutants 28 of 30, control logic 19 of 20 (2 more set aside),
       which passes
   * - release 1.2's ECO configuration, ``signoff run signoff/desna_ce_eco.toml --only
       lock,design,bench,coverage,mutants -j 4`` on the patched copy of the sources that ``make eco-source``
       wrote (eco/eco.mk, which runs at 696aec9)
     - bench 11 of 11 runs (the ten of release 1.1 and ``drop_cause``), line coverage 99.8% (1,104 of 1,106),
       branch coverage 99.4% (509 of 512), mutants 27 of 30 with 22 by the main bench alone, control logic 20
       of 20
   * - release run release_62fa19a, ECO configuration at ``--release``
     - mutants 23 of 30 by the main bench: without the parity fault bench the check proved one more mutant
       equivalent at the ports (the merge's ``parity_mismatch``) and drew another in its place, which the main
       bench caught

The partition's survivors in its run above are ``reach[14]`` of the row output stuck at 0 in stream 1 Q and
inverted in the carry test of stream 3 Q, which can only matter for a component of 2**29 or more, and the reset
term of the transform's pipeline clock gate inverted, which has not been looked into further.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The checks added with the repairs of the ports were run on the RTL before those repairs: the bench of a6a9e86
with rtl/ of f5fa1b2, which carries DROP_CAUSE (run bench_f5fa1b2).

=====================================  ==========================================================================
run                                    result on the RTL before the repairs
=====================================  ==========================================================================
``faults``                             fails from matrix 512 (packet 8, bin 0), the good packet one low cycle
                                       after packet 7, which has no field on chain 0: all 16 entries differ
``core_reset``                         fails at four of its resets with the ready outputs high while the core
                                       reset holds the register logic, and from matrix 512 (packet 9, bin 0),
                                       the first good packet after an aborted one: ``mat_bin`` 1 where 0 is
                                       due, the entries right
``axi``                                fails with the ready outputs high inside the register logic's reset, and
                                       with requests at a core reset accepted there (presented at cycle 4,031
                                       and accepted at 4,032, with the register logic in reset from 4,031 to
                                       4,033)
``drop_cause``                         fails with one error of the checker: ready high while the core reset
                                       holds the register logic
``field_overlap``                      fails from matrix 128 (packet 1, bin 0), in the first packet whose
                                       leading chains begin during the previous cover pass: 12 of 16 entries
                                       differ
every other run, parity fault bench    pass
=====================================  ==========================================================================

The checker's ready window takes both ``clk`` cycles that an ``aclk`` edge ends. A scratch copy of the repaired
RTL whose ready outputs took only the core reset two cycles ahead failed the requests at a core reset (then the
run ``axi_core_reset``) with 21 errors and ``core_reset`` with 3, and the top unit bench with 14, where a window
of one ``clk`` cycle passed it. The copy was not committed.

Each of the following copies of the RTL with DROP_CAUSE, edited by hand, was caught by the runs of the ECO
configuration (``drop_cause`` and the DROP_CAUSE reads of the other runs). They were scratch copies and are not
committed, so this check cannot be repeated from the repository.

* a cause that arrives in the cycle of a DROP_CAUSE clear is lost;
* the cause is set one cycle after DROPS counts the drop;
* WAITING and ABORT swapped;
* bit 2 of DROP_CAUSE not readable;
* a new cause clears the bits already set;
* a write to any register clears DROP_CAUSE;
* the AXI reset clears DROP_CAUSE;
* the core reset does not clear DROP_CAUSE.

The reset checks and the parity fault bench were each seen to fail on copies of the RTL made for that purpose:

==========================================================  ==============================================
copy of the RTL                                             result
==========================================================  ==============================================
the previous commit, core reset latency 2                   ``core_reset``, ``axi_reset``, ``axi`` and
                                                            ``workload`` fail: ready high while the core
                                                            reset holds, ``sym_out_valid`` a cycle early
one more core reset register at the top, latency 4          every run fails at the symbol bus check, and
                                                            ``core_reset`` at acceptance
one more ``aresetn`` synchronizer stage                     ``axi_reset`` and ``axi`` fail: ready high and
                                                            a response under the reset
partition without its pin register                          ``core_reset`` fails: the field of the second
                                                            reset is taken and gives matrices, DROPS 0
partition with two pin registers                            ``core_reset`` fails: packet C never comes
                                                            (watchdog with 512 of 640 matrices)
partition without its pin register, unit bench              ``ce_chain_tb`` fails: the skipped field begins
PARITY_ERRORS read without bit 9                            parity fault bench: reads 0 after packet 4
chain 2 left out of the parity compare                      parity fault bench: 392 after packet 4
PARITY_ERRORS read at word 12                               parity fault bench: reads 0
one count per row of chain 1 instead of per matrix          parity fault bench: 288 after packet 4
a clear that drops the increment of its own cycle           parity fault bench: 576 of 589 counted
row register gates with their reset tied off                parity fault bench: 20 gate cycles closed in
                                                            the reset, at ``u_chain0`` first
every gate's reset term removed in ``clock_gate``           parity fault bench: 700 gate cycles closed
==========================================================  ==============================================

The read-out reset of the ``core_reset`` phase was added for a one-line fault that every earlier run let
through: ce_transform without the reset of ``issued``, the flag of a bank read issued in the previous cycle.
The flag then survives a core reset that comes while a read-out flows, and after the reset the transform
presents the word of that read as one more bin. Each copy below was a scratch copy, run with the bench of the
commit that added the phase; neither is committed.

==========================================================  ==============================================
copy of the RTL                                             ``core_reset`` (every other run was not tried)
==========================================================  ==============================================
``issued`` not reset, in all four partitions                fails with 21 errors, from matrix 940: a
                                                            matrix 12 cycles after the reset's last cycle
                                                            at the port, taken as the next packet's bin 0
``issued`` not reset in ``u_chain3`` alone                  fails with 21 errors, from matrix 940: the next
                                                            packet's matrices take chain 3's extra row, so
                                                            its rows are one bin late
==========================================================  ==============================================

Mutants that no test can catch
------------------------------

In the main draws of signoff_src_e58e4fa and ci_f8ac896, the main bench leaves the five mutants below alive, and the parity fault
bench catches the last two with its clock gate check. The sign-off run of release 1.1's sources left the same five.
None of them can change a port in a run that the main bench can make, for the reasons given.

Each was also compared once, output port by output port in every cycle, valid or not, against the unmutated
design, under stimuli built to reach its logic (rail fields at ROW_SHIFT 8 to 10, fields back to back at every
cover-pass start that the deadline lets through, and core resets at the end of the cover pass and during held
read-outs). No output of any of the five differed. That comparison ran on release 1.1's RTL, outside the bench
and sign-off, and its scripts are not kept. On the current RTL, whose accumulator windows carry their own
write address, the third mutant also passes ``field_overlap``, which issues windows during the cover pass.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reason
   * - ce_row_output, chain 3, stream 1 Q, bit 2 of the component's shift copy stuck at 1 in the compare
       that sets ``reach[10]``
     - It changes ``reach[10]`` only at ROW_SHIFT 8 to 10, and then drops bit 25 of the word from the clip test.
       The output changes only when bit 25 is the one bit at or above bit 15 + ROW_SHIFT that differs from the
       sign, so the component must be 2**25 or more in magnitude. No field of 8-bit samples gives more than
       15,461,479 (see large components). ``low_shift`` drives this very component to -12,370,960 at
       ROW_SHIFT 8, and the mutant survives it.
   * - ce_transform, chain 3, bit 4 of the cosine stuck at 0 in the Booth decode of the three-multiplier form
     - It only turns a digit of -0 (bits 111) into a negative digit of magnitude zero. The row is then all ones,
       which is -1, and the digit's +1 in the next row makes it zero again, so every product is unchanged. The
       carry-save pair that leaves the multiplier differs, but only its sum is used. The mutant check could
       not decide this within its time limit.
   * - ce_accumulator, chain 0 bank 2 read enable also set in sub-block 0
     - The extra read's word is never used. Sub-block 0 adds zero instead of the stored word, and the read
       register is otherwise read only by later sub-blocks, after a read of their own, and by the cover pass.
       The cover pass can overlap sub-block 0 of the next field, when it starts after that field has begun,
       but it reads in every cycle of its pass. The first extra read after its last read reaches the read
       register at the same edge at which lane 2 takes the pass's last word.
   * - clock_gate, chain 0 row register gate no longer held open by the reset
     - The row register has no reset, so it keeps its row through a core reset instead of loading a new
       word. ``row_valid`` is reset, every rise of it comes with a load of the data and the parity, and the
       merge takes a row only while ``row_valid`` is high, so the kept word never reaches the merge.
       ``core_reset`` resets the block while that register holds a row, and that run passes with the mutant.
   * - ce_chain, chain 3's copy of the reset for the threshold unit stuck high
     - The unit's pipeline flags still clear on an abort, and once the cover pass has stopped in reset they run
       empty within four cycles. The one ``level_valid`` that can leave them after a reset reaches a sequencer
       that is idle and ignores it, and the combiner, which forms a threshold only when all four chains give
       their levels in the same cycle. The unit's data registers and its level are not reset, and a start
       clears the level before it is used.

The main bench also cannot catch the three PARITY_ERRORS mutants that the parity fault bench kills (see parity
faults). At a release, where only the main bench counts, 22 of 30 is therefore the most it can reach with this
draw, four short of the 26 that the sign-off bar asks for.

The control draw of an earlier sign-off run (on e58e4fa) left one mutant alive: the condition under which
ce_noise_combiner sets chain 3's field number on an ``nf_begin``, inverted, so that the number follows the
current arrival number in every cycle without a begin. ``faults`` now has two pairs whose second packet is good
and must not take chain 3's late error of the first, and a scratch copy with that mutant fails ``faults`` at
packet 29. The control draw of ci_f8ac896 leaves none.

Not covered
-----------

* Scan shift and test mode. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 and ``scan_out`` is not read.
  The scan chains are covered by the scan shift simulation (design review 11).
* A matrix whose four rows differ in parity, at the ports. The parity fault bench makes them from inside, and
  does not count at a release (design review 13).
* Unknown values after reset, in earnest. Verilator is two-state, and the four-state Icarus simulation covers it
  (design review 6).
* Counter saturation at 0xFFFF and the PACKETS wrap, which would take 65,535 events. PARITY_ERRORS reaches 512.
  DROPS saturating under a long burst of malformed packets is therefore not tried either; the burst of ``faults``
  has 58.
* A core reset close to a packet's events, apart from the read-out reset of the ``core_reset`` phase, 40 cycles
  after the packet's first matrix. The generator keeps every core reset of the cases at least 100 cycles (MARGIN
  in model/gen_cases.py) from each packet's ready, start, first and last matrix and drop, so the grouping rule's
  restart at a core reset is tried only far from them, and no case resets a read-out that flows.
* Cases of more than 256 packets. expected.hex gives a matrix's packet index in two hex digits, and the generator
  stops with an error on a wider value in any field of its files rather than write it (model self-check
  ``test_case_file_widths``); ``faults``, the largest case, has 122 packets.
* Back-pressure that changes every cycle. ``mat_ready`` follows the cases, which hold it high or low for long
  stretches.
* Resets shorter than 3 cycles, clocks other than the nominal pair, and ``aclk`` out of phase with ``clk``.
* Cell count and timing (design review 9), which belong to the flow and sign-off.
* The drop of a packet whose arrival number is reused while one of its fields is still in its ready window. The
  lone-field group of ``faults`` reaches the drop with a field still being received, and scratch copies without
  the drop or without clearing the chain's state fail ``faults``.
* The exact acceptance cycle after a core reset. *Desna-CE interface*, "Requests that meet", has a request
  taken 5 or 6 cycles after ``rst_n`` rises, but the checker and the ``axi`` run's requests at a core reset
  require acceptance only from the sixth ``clk`` edge after the rise. After a reset whose rise falls on an
  ``aclk`` edge, a port that took the request one ``aclk`` cycle late would pass.
* Two drop causes in exactly one cycle, as seen at the ports. The two-cause step of ``drop_cause`` reads the same
  ARRIVAL and ABORT whether the causes came in one cycle or in two. A probe inside a scratch copy of the RTL
  before the repairs of the ports showed that one of the six offsets does put them in one cycle. The probe has
  not been repeated on the current combiner, and no committed test shows it.
* WAITING together with ARRIVAL in one cycle is not tried. All three causes in one cycle look impossible to make
  from the ports.
* The partition's sign-off bench (designs/ce_chain.json) lists ten runs, without ``drop_cause`` and
  ``field_overlap``, so those two do not count for the partition's mutants. ``field_overlap`` is the run that
  issues the accumulator's windows during the cover pass.
* The top unit bench (tests/unit/run_top.sh) is not run by CI, and it fails on expectations that predate the
  current design (see top unit bench).

Own checks
----------

Sign-off does not trace scan chains, time the assembled block flat, or measure every target of the
specification. Five make targets in mk/checks.mk cover the rest. Each prints one line per item, starting with
PASS or FAIL, and exits non-zero when any item fails. A missing netlist or database, a tool that stops and a
simulation that runs past its time limit are failures too. Scratch files go to build/checks/.

======================  =================================================  =====================================
target                  reads (make variable, default)                     passes when
======================  =================================================  =====================================
``scan-sim-ce_chain``   ``CE_CHECK_NETLIST``, build/ce_chain/final.v       each of the 8 chains shifts a pattern
                                                                           through in exactly its length
``scan-sim-desna_ce``   ``TOP_CHECK_NETLIST``, build/desna_ce/final.v,     the same for the top's 8 chains
                        and ``CE_CHECK_NETLIST``
``xcheck``              the RTL of designs/desna_ce.json                   no control output is unknown after
                                                                           reset
``flat-timing``         final.v and final.spef of both levels              flat setup and hold slack is not
                        (``FLAT_*``)                                       negative, every scan flop's SE is 0
                                                                           in the functional mode, every SI
                                                                           pin has a timed path in the shift
                                                                           mode, and every partition port
                                                                           meets its budgeted slack
``check-targets``       ``CE_CHECK_NETLIST``, ``TOP_CHECK_NETLIST``,       SLVT at most 25% of the cells,
                        ``LATENCY_NETLIST`` (build/desna_ce/1_synth.v),    matrix latency at most 4 cycles,
                        ``TOP_CHECK_DATABASE`` (build/desna_ce/final.odb)  channels at most 12 um
======================  =================================================  =====================================

A netlist variable also takes a database (.odb), which the scripts write out as Verilog first. For example,
``make scan-sim-ce_chain CE_CHECK_NETLIST=build/ce_chain/place.odb`` runs the scan check on the placed
partition, and ``make own-checks`` runs all five targets.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

scripts/scan_shift.py first follows each chain through the netlist, from ``scan_in[i]`` to ``scan_out[i]``. It
passes buffers and inverters, enters each scan flip-flop at SI and leaves at QN, passes the lockup latches,
and follows a chain into a partition instance and out again. This gives the chain's length in flip-flops and
its number of inversions, which is odd or even. It also counts the scan flip-flops in the whole netlist, so a
flip-flop left out of every chain, or one without scan, fails. This is the test for design review 11.

The testbench (tests/scan/scan_shift_tb.sv) then runs the netlist in Icarus in the shift mode: ``scan_en`` and
``test_mode`` high, both resets released, ``clk`` and ``aclk`` at 100 MHz with aligned edges, and every other
input left open. ``scan_in`` changes 1 ns after a rising edge and ``scan_out`` is sampled 1 ns before the next
one, while the lockup latches are open. Each chain is fed a random pattern that runs 256 cycles past the
longest chain. A chain of length L passes when ``scan_out[i]`` in every cycle from L + 1 on equals ``scan_in[i]``
of L cycles before, inverted when the inversions are odd, with no unknown bit. When it fails, the line gives
the delay and sense at which the pattern did come out, or says that it never did.

The standard cells are modelled from the platform's Liberty files, which Yosys writes out as Verilog under the
scratch folder. Flip-flops in these models update with non-blocking assignments, so a zero-delay simulation
through a clock tree has no races. Liberty does not describe the clock gate, whose model is
tb/models/ICGx1_ASAP7_75t_L.v, and the memories use their models in tb/models/ as well. Taps have no model
and no pins, and get an empty module. ``SCAN_SIMULATOR=verilator`` builds the same bench with Verilator, which
is two-state but much faster on the top.

Note that the scan stitching gives each ``scan_en`` buffer the name of the net it drives. Verilog does not allow
an instance and a net of one name, so Icarus stops on such a netlist. The script then simulates a copy in which
those instances are renamed, and says so in a note.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

scripts/xcheck.sh builds tests/xcheck/xcheck_tb.sv with the RTL in Icarus, which keeps X apart from 0 and 1.
The bench holds every input at 0, in the functional mode, with ``rst_n`` and ``aresetn`` low for 16 cycles of
``clk`` (8 of ``aclk``), and then runs 3,000 more cycles. From cycle 12, when both synchronizers and the AXI logic
have acted, it samples these outputs a quarter period before every rising edge of ``clk``: ``mat_valid``,
``mat_bin``, ``sym_out_valid``, the three AXI ready outputs, ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_bresp``,
``s_axi_rresp`` and ``scan_out``. An output passes when no bit of it was unknown in any sampled cycle. Only
ports are looked at.

This is the test for design review 6. Note that a clock gate that ignores its reset only leaves data registers
unknown in this design (the delay-line pointers of the correlator), and those do not reach the control outputs
while no field arrives, so a fault of that kind is not seen at these ports.

Flat timing and the budget table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/flat_timing.tcl runs in OpenSTA (``sta``) and starts one session for each mode and corner, because a
session with several corners mixes their clock latencies. The flat sessions read the top's netlist and the
partition's netlist, link ``desna_ce``, and read the top's parasitics and, for each ``ce_chain`` instance, the
partition's parasitics with ``read_spef -path``. The Liberty is SS or FF, and the SDC is the top's for the mode
(constraints/desna_ce_func.sdc or desna_ce_shift.sdc). The top's SDC does not know the partition's memories, so
the session gives them the same 10% derate as the partition's own SDC. Parasitics are read before the SDC,
because the port budgets follow the clock arrival, and the top's own again after it, because a load that the
SDC sets is only timed right once they are read again. The partition's are read once: a second
``read_spef -path`` adds to the first instead of replacing it, and doubled the wire capacitance in a trial.
The clocks are propagated (``FLAT_CLOCKS=ideal`` before the trees are built). Every flat session reports setup
and hold WNS and TNS, and a negative WNS fails. The five worst paths of each kind go to the session's .paths
file under build/checks/flat_timing/.

In the functional mode ``scan_en`` is held at 0, so every scan flop takes D. The Liberty of the ASAP7 scan
flops still has a setup and hold check at SI that applies whatever SE is, and left in, it times the scan
links from one partition's last lockup latch, which opens on the falling edge, into the next partition's
first flop, paths that carry data only while shifting. The functional sessions therefore take every scan
flop's SI pin out of timing with ``set_false_path -to``, after checking in the same session that the SE pin of
every cell with an SI pin is at the constant 0 once the mode's case analysis has propagated
(``sta::pin_sim_logic_value``). An SE pin at any other value, an SI pin on a cell without SE, or no SI pin at
all stops the session, and the check fails with the pins named; the session's .scan_enable file lists them
all. For a trial on a bad input, ``FLAT_UNSET_CASE=scan_en`` drops the case analysis of ``scan_en`` after the
SDC is read.

The scan links are left to the shift mode. The shift constraints of both levels put the constant 1 on the SE
pin of every scan flop, found as the cell of an SI pin, and leave ``scan_en`` itself free. Held on the port,
as up to e0ef0ea, the constant also reaches the SE pins of the clock gates, where OpenSTA disables the CLK to
GCLK edges (``report_disabled_edges`` gives the constant on SE as the reason), so the flops behind the gates
have no clock. In both netlists ``scan_en`` reaches only SE pins, of scan flops and of clock gates, so with
the gates' SE free the gates pass the clock, and ``scan_en`` is timed into them instead. Read on the flat
block, the top's shift SDC finds the partitions' scan flops under ``u_chain0`` to ``u_chain3`` as well. Read
by sign-off, which times the partitions by their Liberty, it finds the top's own 6,546. In a netlist from
before scan insertion, such as the top's synthesized one that ``signoff run --early`` reads, it finds none and
sets no case analysis, because one that matches no path fails the early run's exceptions check. The flat
sessions read the shift constraints as they stand, like sign-off and the hand-off views, and their mean clock
arrival counts every register. Each shift session checks that the SE pin of every scan flop is at 1 and that
every SI pin has a timed setup path and a timed hold path. A pin that fails either stops the session, and the
check fails with the pins named. The session's .scan_enable and .scan_paths files list them all.

With the committed constraints, every SI pin has a timed setup and hold path in the final netlists of the
clean clone of 3b13e0a, both in this script's shift sessions (run flat_shift_final) and in the shift mode of
``signoff run --only timing`` at both levels (runs so_ce and so_top). The slacks are the worst of the mode
over all endpoints, in ps. Hold is set by the same register-to-register paths as in the functional mode.

=====================================  =================  ========  ========  =======  =======
run                                    SI pins timed      setup SS  setup FF  hold SS  hold FF
=====================================  =================  ========  ========  =======  =======
so_ce, sign-off of ``ce_chain``        6,907 of 6,907     4,527.3   4,559.2   26.0     3.9
so_top, sign-off of ``desna_ce``       6,546 of 6,546     4,584.4   4,671.2   16.2     8.3
flat_shift_final, ``ce_chain`` alone   6,907 of 6,907     4,527.4   4,558.6   26.0     3.3
flat_shift_final, flat block           34,174 of 34,174   4,528.9   4,677.1   16.2     4.3
make_signoff_80e7eca, ``ce_chain``     6,907 of 6,907     4,489.7   4,536.6   20.3     6.3
top_598ceb5, sign-off of ``desna_ce``  6,546 of 6,546     4,576.5   4,682.7   26.3     8.5
top_598ceb5, ``ce_chain`` alone        6,907 of 6,907     4,489.3   4,537.3   20.3     6.3
top_598ceb5, flat block                34,174 of 34,174   4,521.4   4,693.1   20.3     6.3
=====================================  =================  ========  ========  =======  =======

The rows of make_signoff_80e7eca and top_598ceb5 give the sign-off of each level and the flat timing of
the clean clone's databases. The SI pin counts of the two sign-off runs come from the ``FLAT_SIGNOFF``
check, which passed on both at SS, TT and FF (27,628 SI pins of the four partitions and the top's 6,546).

The top's sign-off counts its own scan flops only, and the partitions' 27,628 are timed in the partition's
run. With ``scan_en`` free, the clock gates' SE pins are timed from it too: 480 gates in the partition with
at least 127 ps of hold at FF, and 176 at the top with at least 284 ps.
The shift SDCs of the hand-off views, written from these constraints by flow/scripts/handoff_views.tcl (run
handoff_shift), hold the 6,907 and 6,546 SE pins and leave ``scan_en`` free, and their mean clock arrivals
equal sign-off's (``clk`` at SS 206.2 ps in the partition and 443.8 ps at the top).

Because the mean clock arrival now counts every register, the slacks in the shift rows of the budget table
moved by up to 3.4 ps (flat) and 1.1 ps (budgeted) against the table of the clean clone, whose shift sessions
counted from the mean of the registers outside the clock gates only. Sign-off counts from the mean of all
registers, with the old constraints too. With the committed shift budgets, run flat_shift_final meets 95 of
the 96 rows, and ``u_chain2`` ``scan_out[0]`` misses its hold budget by 0.1 ps (5,024.9 ps flat against
5,025.0 ps). ``make budgets-check`` on that table finds 20 delays of constraints/ce_chain_shift_budgets.sdc
to derive afresh, and none of constraints/ce_chain_budgets.sdc. With the shift budgets derived afresh from
that table, in a trial that was not committed, flat timing meets all 96 rows (run flat_rederive), and the
partition's sign-off timing passes with the same shift slacks as so_ce but for setup at SS, +4,527.8 ps (run
so_ce_rederive).

For a trial on a bad input, ``FLAT_CONSTRAINTS`` names another folder of constraints. With those of e0ef0ea,
written out by ``git show``, 6,596 of the partition's 6,907 SI pins and 31,267 of the flat block's 34,174
have no timed path, and the check fails (run flat_shift_old). Runs are under build/.

The same check can be made on sign-off's own shift timing. ``FLAT_SIGNOFF`` names the ``--out`` folders of a
``signoff run`` of the partition and one of the top, and the script then runs nothing else. It links the
netlists that sign-off wrote from the layouts it timed (layout/final.v in each folder) and looks up every
SI pin of the block among the endpoints that have both a setup and a hold slack in its level's sta.tsv of
the shift mode, at every corner of the run. A pin inside a partition is looked up, without its instance
name, in the partition's run. A missing corner or a slack line that does not parse fails the check.
Sign-off times the flops behind a clock gate whose SE is held, which OpenSTA does not, so the check passes
on the sign-off runs of the clean clone of 3b13e0a too, whose constraints still held the port, as well as on
runs so_ce and so_top at SS, FF and TT (run signoff_scan). It failed on a copy of the clean clone's runs from
which the FF hold slacks of the partition's ``u_threshold`` SI pins were removed: 1,392 of the 27,628 SI pins
of the four partitions then had no hold slack (run signoff_scan_bad).

Four more sessions time the partition alone with constraints/ce_chain_func.sdc and ce_chain_shift.sdc, each
followed by the per-pin budgets (constraints/ce_chain_budgets.sdc, and in the shift mode
ce_chain_shift_budgets.sdc), at SS and FF. The slack of a partition port is taken at the pins that the port's net reaches inside the partition:
the loads of an input (the port buffer) or the driver of an output. The flat sessions take the slack at the
same pins under each instance. The budgeted slack is the partition's own in the same mode, setup at SS and
hold at FF, and a bit whose flat slack is below it fails. So does a bit that has a timed path alone but none in
the flat block. The ``scan_in`` and ``scan_out`` rows compare the shift sessions, because the functional mode
no longer times the scan links, and every other row compares the functional ones; the table's mode column
says which. The port budgets are derived by scripts/derive_budgets.py from the shares kept in
runs/budget_basis.csv (*Desna-CE physical plan*, "Port budgets"), and this table checks them. The table is written to runs/budget_table.csv, one row per bit and instance,
runs/budget_table.rst, one row per port and instance with its worst bit, and runs/budget_table.inputs, the
sha256 of the budgets files that the partition sessions read.

``make budgets-check`` runs scripts/derive_budgets.py --check: it fails when a committed budgets file is
not what the basis gives, when the table was measured with budgets files other than the committed ones, and
when a budgeted row of the table keeps less than 10 ps. It was seen to fail on three bad inputs: the table of
the clean clone of 3b13e0a, measured with the earlier per-pin budgets files, a budget SDC with one delay
edited, and a table with one row moved to +5.0 ps of margin.

Other targets
~~~~~~~~~~~~~

scripts/check_targets.py counts the cells for the SLVT share: every standard cell whose master ends in
``_ASAP7_75t_SL``, over all standard cells, with taps, fill and decaps left out, and memories and partitions,
which are not standard cells. Given the top and the partition together, it gives the top's own cells, the four
partitions' and the assembled block's, and each must be at most 25%.

The matrix latency is counted in the top's synthesized netlist. From each ``u_chainN/row_data`` bit the script
follows the logic to the registers it reaches (through D alone, so scan and clock pins end a path), and from
each register on to ``mat_data``. The largest number of registers on such a path is the latency in cycles,
because the partition's row register counts as cycle 0. A loop through more than one register would make it
unbounded, and fails.

scripts/check_channels.tcl reads the top's database in OpenROAD and finds the four ``ce_chain`` instances. Two
partitions face each other across a channel when their outlines overlap along one axis and no third partition
lies between them, and the gap between their outlines must be at most 12 um. Utilization of the partition is
held by scripts/check_floorplan.tcl.

Results
~~~~~~~

These are the own checks of make_signoff_f7393c6 on the databases of the repaired sources, both levels built
from an empty build folder and signed off (*desna_ce routing runs*, signoff_f7393c6). The four-state run read
the RTL of a768799 and the other checks both final databases (run flat_f7393c6).

==================  ==============================================================  ================================
check               run on                                                          result
==================  ==============================================================  ================================
scan, partition     final ce_chain netlist, Icarus                                  pass: 8 chains of 866
                                                                                    flip-flops (6,928 in all)
scan, top           final desna_ce netlist with the final partition netlist,        pass: 8 chains of 4,285 or
                    Icarus                                                          4,286 flip-flops, through all
                                                                                    four partitions and the top's
                                                                                    segment of 821 or 822; 34,286
                                                                                    scan flops
xcheck              RTL                                                             pass: every control output is
                                                                                    known from cycle 12 to 3,016
flat timing         both levels' final netlists and extracted parasitics,           pass: func setup +2.3 ps at SS,
                    propagated clocks, SS and FF, both modes                        hold +8.8 ps at FF; shift setup
                                                                                    +4,537.6 ps, hold +7.7 ps, every
                                                                                    SI pin timed
budgets             runs/budget_table.csv and the budgets files against the basis   pass: the files are what the
                                                                                    basis gives, and all 2,296
                                                                                    budgeted checks keep at least
                                                                                    10 ps (least 10.8 ps)
SLVT                final netlists                                                  pass: 1.6% in the partition,
                                                                                    0.3% of the top's own cells,
                                                                                    1.4% assembled
matrix latency      top synthesis netlist                                           pass: 4, 3, 4 and 3 cycles for
                                                                                    u_chain0 to u_chain3
channels            routed top database                                             pass: 11.880 um east-west,
                                                                                    10.800 um north-south
==================  ==============================================================  ================================

On the first pass's routed top (route_4), flat timing and the top's own sign-off timing disagreed by far on the
northern partitions' row nets (flat setup -191.2 ps from a first script that dropped the wires into the
partitions, against -1,127 ps through the partition's timing model); *desna_ce timing views* gives the
worst paths of each and the explanation. On the databases of make_signoff_f7393c6 both pass: the top's
sign-off through the views reads setup +10.9 ps and hold +10.0 ps, flat timing +2.3 and +8.8 ps. Flat setup is lower
because its worst path is the partition's own ``u_threshold`` adder, which the top's sign-off times through the
partition's view.

Each check was also seen to fail on a bad input:

========================================================  =================================================
bad input                                                 result
========================================================  =================================================
placed partition, SI of chain 5's first flip-flop tied    FAIL chain 5 structure, 5,831 of 6,664 flops in
low                                                       chains
placed partition, SE of chain 2's last flip-flop tied     structure passes, FAIL chain 2, pattern never seen
low
RTL copy, reset of ``s_axi_bvalid`` removed               FAIL ``s_axi_bvalid``, ``s_axi_awready`` and
                                                          ``s_axi_wready``
RTL copy with one more spine register for the northern    FAIL matrix latency for u_chain0 and u_chain2, 5
chains, synthesized like the top                          stages
floorplan with 13 um channels                             FAIL on all four channels
missing netlist, database or parasitics                   FAIL with the missing path
functional flat timing with the case analysis of          FAIL in all four functional sessions: SE at X on
``scan_en`` dropped (``FLAT_UNSET_CASE=scan_en``)         all 6,907 scan flops of the partition and all
                                                          34,174 of the flat block, the first five named
flat timing with the shift constraints of e0ef0ea, which  FAIL in all four shift sessions: 6,596 of the
hold ``scan_en``'s port (``FLAT_CONSTRAINTS``)            partition's 6,907 SI pins and 31,267 of the flat
                                                          block's 34,174 without a timed path, the first
                                                          five named, and no budget table (flat_shift_old)
scan path check on copies of the sign-off runs without    FAIL ce_chain shift FF, 26,236 of 27,628 SI pins
the FF hold slacks of ``u_threshold``'s SI pins           with a setup and a hold slack (signoff_scan_bad)
(``FLAT_SIGNOFF``)
budget table of the clean clone of 3b13e0a, measured      FAIL derive_budgets: runs/budget_table.csv was
with the earlier per-pin budgets files                    measured with another
                                                          constraints/ce_chain_budgets.sdc; run make
                                                          flat-timing
constraints/ce_chain_budgets.sdc with the ``nf_level``    FAIL derive_budgets: the file is not what
-min delay edited from -25 to -24 ps                      runs/budget_basis.csv gives, and the table was
                                                          measured with another one
budget table of top_598ceb5 with ``u_chain3``             FAIL derive_budgets: 1 of 2296 budgeted checks
``smp_valid``'s flat hold slack set 5.0 ps above its      keep less than 10 ps: u_chain3/smp_valid hold
budget                                                    +5.0
========================================================  =================================================

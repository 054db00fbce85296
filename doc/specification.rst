Desna-CE specification
======================

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. The block is four instances of one hardened
partition, ``ce_chain``, one per receive chain, around a vertical spine that belongs to the top level,
``desna_ce``. The spine also carries the equalizer's symbol bus from the south edge to the north edge.

Every arithmetic rule below is exact, and the reference model in ``model/`` follows it bit for bit. Ports and
registers are listed in the interface description (*Desna-CE interface*), and the floorplan and the sizes derived
from it in the physical plan (*Desna-CE physical plan*).

Channel-estimation field
------------------------

Sequences
~~~~~~~~~

The field is built from a Golay complementary pair (Ga, Gb) of length 256, fixed by its delay vector
D = (128, 64, 32, 16, 8, 4, 2, 1) and weight vector W = (+1, +1, +1, +1, +1, +1, +1, +1). The correlator that
matches the pair is the efficient Golay correlator. With a(0, n) = b(0, n) = r(n) and stages k = 1 to 8::

    a(k, n) = a(k-1, n - D[k]) + W[k] * b(k-1, n)
    b(k, n) = a(k-1, n - D[k]) - W[k] * b(k-1, n)

a(8, n) and b(8, n) are the correlations with Ga and Gb that end on sample n::

    a(8, n) = sum over i = 0..255 of r(n - 255 + i) * Ga(i)

Ga and Gb are therefore the time-reversed impulse responses of the two outputs. Both have entries +1 and -1,
and their aperiodic autocorrelations add up to 512 at lag 0 and to 0 at every other lag. Ga starts
``+++-++-++++---+-``.

Repetitions and the cover code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A field is four repetitions r = 0 to 3. A repetition is 2,304 samples: a 128-sample cyclic prefix, eight
sub-blocks k = 0 to 7 of 256 samples, and a 128-sample cyclic suffix. Sub-block k carries sign S[k] times the
sequence X[k]:

=====  ===  ===  ===  ===  ===  ===  ===  ===
k      0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
X[k]   Ga   Ga   Ga   Gb   Ga   Gb   Gb   Gb
S[k]   +1   +1   +1   +1   +1   -1   -1   -1
=====  ===  ===  ===  ===  ===  ===  ===  ===

The prefix is the last 128 samples of sub-block 7 and the suffix the first 128 samples of sub-block 0, so a
repetition is periodic over its eight sub-blocks. With this pattern the accumulated correlation has a
zero-correlation zone of plus and minus 95 samples: a channel of up to 96 taps gives exactly 2,048 times each
tap, with no leakage between taps. The reference model checks this property on every run of its generator.

Transmit stream s multiplies the whole of repetition r by P[s][r], the 4x4 Hadamard matrix in Sylvester order,
P[s][r] = (-1) to the power popcount(s AND r):

=====  ===  ===  ===  ===
s, r   0    1    2    3
=====  ===  ===  ===  ===
0      +1   +1   +1   +1
1      +1   -1   +1   -1
2      +1   +1   -1   -1
3      +1   -1   -1   +1
=====  ===  ===  ===  ===

The field is 9,216 samples, or 3,072 cycles of three samples. The receive front end marks it with ``valid``,
high for every cycle of the field and low for at least one cycle between fields, with no gaps inside a field.
The four chains' fields start within 4 cycles of each other.

Sample n of the field (n = 0 to 9,215) arrives in cycle n div 3 of the field, on lane n mod 3. Repetition r
starts at sample 2,304 r, which is always lane 0.

Partition data path
-------------------

Word widths
~~~~~~~~~~~

Samples are 8-bit two's complement I and Q. The correlator adds one bit a stage and ends at 16 bits. The
accumulator, the cover code and the transform work on 32-bit I and Q words, and every sum wraps at 32 bits.
No value from a field can reach the wrap: the accumulated taps stay within 19 bits, the cover code adds 2 and
the transform 7, so the largest bin value fits in 28 bits. Rounding happens once, at the row output.

Golay correlator (ce_golay)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator evaluates the recursion above for three samples a cycle. The 128-sample delay of stage 1 holds
raw samples in the 64x64 register file (three 16-bit samples a word, 48 bits used). The other delays (64 down to
1 sample) are flip-flops. Stage k's outputs are 8 + k bits wide for I and for Q. Stages 1 to 6 are evaluated in
pairs, one pipeline register a pair, and the last stage is not built in the correlator: the accumulator forms
a(8) or b(8) inside its own add, from a(7) one sample back and b(7), with the sub-block's sign. The correlator shifts on every
cycle of ``valid`` and holds otherwise. Its outputs for samples before a window's first sample are never used,
so its contents at the start of a field do not matter.

Accumulator (ce_accumulator)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window of sub-block k holds taps t = 0 to 95. Tap t of sub-block k is the correlator output for sample
n = 128 + 256 k + 255 + t of the repetition, taken from output X[k] (a for Ga, b for Gb) and multiplied by S[k].
That sample is on lane (k + t + 2) mod 3, so the accumulator rotates the three lanes by (k + 2) mod 3 and bank p
always receives the taps with t mod 3 = p.

The per-repetition response is::

    y(r, t) = sum over k = 0..7 of S[k] * X[k]-output(n = 2304 r + 383 + 256 k + t)

Sub-block 0 writes its value without reading the bank. Sub-blocks 1 to 7 read, add and write back. Bank p
(p = 0 to 2) is a 1R1W 128x64 register file. Tap t of repetition r is at address {r[1:0], t div 3} of bank
t mod 3, and the word is {Q[31:0], I[31:0]}.

The last window of a repetition is complete at sample 2,270 of the repetition, 11 cycles before the
repetition ends.

Cover code (ce_cover)
~~~~~~~~~~~~~~~~~~~~~

On the top's start, the cover pass reads the four repetitions of each tap and forms the four stream responses::

    h(s, t) = sum over r = 0..3 of P[s][r] * y(r, t)

for t = 0 to 95. Stream s goes to transform bank s at address t. The three accumulator banks are read in
parallel, one repetition a cycle, so the pass takes 128 cycles and tap group j (taps 3j to 3j+2) of
repetition 0 is read 4 j cycles after the pass starts. Addresses 96 to 127 of the transform banks are not
written, and the transform reads them as zero.

Tap threshold (ce_threshold)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude estimate of a complex word (I, Q) is::

    mag(I, Q) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)

with absolute values taken as 32-bit unsigned numbers and the sum at 33 bits, saturated to 2**32 - 1.

During the cover pass the unit sums mag(h(s, t)) over the four streams and over the packet's noise tap range
first <= t <= last (both ends included, taps above 95 ignored, empty when first > last). The sum saturates at
2**32 - 1 and is the chain's noise level, sent to the top once the pass ends.

The top returns one threshold to all four partitions in one cycle. On the transform's first-stage reads, a tap
whose mag() is below the threshold is read as zero. A threshold of 0 passes every tap.

Transform (ce_transform)
~~~~~~~~~~~~~~~~~~~~~~~~

Each stream response, taps 0 to 95 and zeros at 96 to 127, is taken to 128 bins by a radix-2
decimation-in-frequency transform, in place, with the forward sign::

    H(s, f) = sum over t = 0..127 of h(s, t) * exp(-2 pi j f t / 128)

Stage m (m = 0 to 6) has span L = 64 >> m. For every base address b that is a multiple of 2L and every
i = 0 to L - 1, the butterfly on addresses u = b + i and v = b + i + L computes::

    A = x[u] + x[v]                       (32-bit wrap)
    D = x[u] - x[v]                       (32-bit wrap)
    e = i << m                            (0 to 63)
    B.I = (D.I * C[e] - D.Q * N[e] + 8192) >>> 14
    B.Q = (D.I * N[e] + D.Q * C[e] + 8192) >>> 14
    x[u] = A
    x[v] = B                              (low 32 bits)

The products and sums are exact (at least 50 bits), and >>> is an arithmetic shift. The twiddle table has 64
entries of 16 bits, C[e] = floor(16384 cos(2 pi e / 128) + 0.5) and N[e] = floor(-16384 sin(2 pi e / 128) + 0.5),
so C[0] = 16384, N[0] = 0 and the twiddle of e = 0 leaves D unchanged. After the last stage, bin f is at address
bitrev7(f).

The threshold compare acts on the operands of stage 0 as they are read. An address from 96 to 127 reads as zero
in stage 0.

The four banks are single-port 128x64 memories, one a stream. A butterfly needs two reads and two writes, so
the butterfly unit serves the streams in turn. In every four-cycle frame, bank s reads x[u] in slot s and x[v]
in slot s + 2. In slot s + 1 it writes x[v] of the butterfly it read two frames earlier, and in slot s + 3
x[u] of the one it read in the previous frame. Every bank then makes one access a cycle and the unit completes
one butterfly a cycle. A pass is 4 streams x 7 stages x 64 butterflies = 1,792 cycles, plus a pipeline drain at
each stage boundary, because a stage reads what the previous stage wrote.

The complex multiply uses MULTIPLIERS real multipliers (a parameter of ``ce_transform``). Four give one
butterfly a cycle, and so does the three-multiplier form, which computes the same exact products before the
rounding, so the result does not depend on the setting. The partition uses three, the smaller form.
Two need two cycles for each twiddle other than e = 0 and e = 32 (1 and -j, which need no multiplier), which
takes the transform alone to about 2,990 cycles and misses the 2,400-cycle bound, so that setting builds but
is not used.

Read-out and row output (ce_row_output)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last stage the four banks are read together in bin order f = 0 to 127, one bin a cycle while the row
output accepts. Each 32-bit component x becomes 16 bits by the packet's row shift sh (0 to 16; register values
above 16 act as 16)::

    v = x                                  if sh = 0
    v = (x + 2**(sh - 1)) >>> sh           otherwise, computed at 33 bits
    out = min(max(v, -32768), 32767)

A row whose eight components include at least one that was clipped counts as saturated. The row is
{stream 3, stream 2, stream 1, stream 0}, each {Q[15:0], I[15:0]}, with the packet parity beside it.

Packet parity
~~~~~~~~~~~~~

Each partition toggles its packet parity on every start, and reset clears it, so the first packet after reset
has parity 1. Every row carries the parity of its packet.

Partition packet timeline
~~~~~~~~~~~~~~~~~~~~~~~~~

========================================================  ================
step                                                      cycles
========================================================  ================
last window written, field report, start                  about 0
cover pass                                                128
noise level to the top and threshold back                 about 10
transform, 7 stages with drains                           about 1,870
read-out of 128 rows and the top's merge                  about 135
total, from the start                                     about 2,145
========================================================  ================

With idle partitions the start comes one cycle before the latest chain's last field sample, so the last matrix
leaves within 2,400 cycles of that sample with more than 250 cycles to spare.

Field framing in the partition (ce_sequencer)
---------------------------------------------

The sequencer counts field cycles c = 0 to 3,071 from the first cycle of ``valid``. It reports to the top:

* ``nf_begin``, a one-cycle pulse when a field begins;
* ``nf_ready``, a one-cycle pulse when repetition 3's last window is written to the banks, in field cycle
  3,065;
* ``nf_error``, a one-cycle pulse when the field is malformed: ``valid`` falls before cycle 3,072 (early
  end), or is still high in cycle 3,072 (long field).

After a long field the sequencer waits for ``valid`` to fall before it accepts a new field. A partition that
comes out of reset while ``valid`` is high also waits for ``valid`` to fall, and reports nothing for that field.

On ``nf_start`` the partition takes its copy of the configuration (row shift and noise tap range), toggles its
packet parity and runs the cover pass, sends its noise level, waits for the threshold, runs the transform and
reads the bins out. ``nf_idle`` is high when no packet is running, that is from reset or from the acceptance of
the packet's last row by the top until the next start. ``nf_abort`` stops the running packet at once and makes
the partition idle. No row of an aborted packet has left the partition, because an abort can come only within
the first few cycles of a cover pass.

Top level
---------

Packet control (ce_noise_combiner)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three kinds of packet can be in the block at once: the running packet, whose data is in the transform banks; the
waiting packet, whose field is complete in the accumulator banks but whose cover pass has not started; and the
arriving packet, whose field is being received. The accumulator banks hold one field, so a waiting packet and an
arriving one share them, and the arriving field overwrites repetition 0 of the waiting one from about 128
cycles after it begins.

Fields are grouped into packets by their start, and a packet has at most one field per chain. An ``nf_begin``
opens a new arriving packet when no packet was opened within the last 8 cycles, or when its chain already has a
field in the packet opened last, and the 8-cycle span then starts again. Every field joins the packet opened
most recently when it begins, including one opened in that same cycle. A field that begins in or after the cycle
in which a second packet opens therefore joins the second, and one that begins before that cycle stays in the
first, even when the second opens within 4 cycles of it. Because the last cycles of one field and the start of
the next can overlap across chains, two arriving packets may be present at once. Each has its own 8-cycle ready
window and its own failed state, so the fault of one never counts against the other. The combiner keeps, for
each chain, the packet of its current field, whether that field is still being received, and which packet its
ready report went to. It acts as follows.

* A packet is ready when all four chains have reported ``nf_ready`` for its fields within 8 cycles of the
  first of those reports, and no chain has reported ``nf_error`` for them. When the 8 cycles pass without all
  four, the packet is dropped. A ready report counts only for a field that is still being received.
* An error from a chain belongs to the packet of the field that the chain is receiving, or, after its ready
  report, to the packet that it reported. If that packet is arriving or waiting, it is dropped. If it is
  running, the combiner sends ``nf_abort`` to all four partitions and the running packet is dropped. An error
  can reach a running packet only from the last cycles of its own field: a long field, found 7 cycles after
  the chain's ready report, or an early end in those cycles.
* When a packet opens while the packet two before it still has a field being received or a ready report in its
  window, that older packet is dropped then, unless it has already been dropped. Its later reports and errors
  count for nothing.
* A ready packet starts when all four partitions are idle, with one ``nf_start`` to all four in the same cycle.
  With no newer field begun, it may wait for as long as the partitions are busy.
* Once any chain has begun a newer field, the waiting packet must start within 16 cycles of the first such
  ``nf_begin``. If it has not, it is dropped. The newer field's windows may be issued while the cover pass
  runs. The pass and the windows share the accumulator's read port, but each window carries its own write
  address down the pipeline, so a sub-block 0 window issued during the pass writes its own tap. The deadline
  keeps the pass's reads ahead of the new field's repetition-0 writes: the pass reads tap group j of
  repetition 0 at start + 4 j, and the new field writes it at about begin + 128 + j, so the pass must start
  within about 33 cycles of the new field, less the chain skew of 4 cycles and the control latency.

Each dropped packet is counted once in the DROPS register. A dropped packet produces no matrix. The combiner
also reports the kind of each drop, which sets one bit of the DROP_CAUSE register: ARRIVAL for an arriving
packet, WAITING for a waiting one and ABORT for a running one.

When a field fails after its chain's ready report, the bit therefore depends on the chain skew. The fault is
seen in the first low cycle of an early end, or in field cycle 3,072 of a long field. If that cycle is no later
than field cycle 3,065 of the chain whose field began last, the packet is still arriving and ARRIVAL is set.
Otherwise WAITING is set while the packet has not started, and ABORT once it has. With idle partitions, a
fault one cycle after that chain's field cycle 3,065 sets WAITING and a later one ABORT. For example, an early
end whose first low cycle is field cycle 3,067 sets ARRIVAL on a chain that leads the others by 2 cycles, and
ABORT on the chain whose field began last. A long field within the 4-cycle skew sets ABORT, or WAITING while
the packet waits for busy partitions.

After its start, the combiner waits for the four noise levels, which arrive in the same cycle because the four
partitions run in step. It returns::

    mean      = (L0 + L1 + L2 + L3) >> 2               (34-bit sum)
    threshold = min(2**32 - 1, (mean * factor) >> 8)

where factor is the packet's copy of NOISE_FACTOR (an unsigned 8.8 number). To make the threshold K times the
mean tap magnitude over a range of N taps, software sets factor = 256 K / (4 N).

Matrix stall tolerance
~~~~~~~~~~~~~~~~~~~~~~

With ``mat_ready`` low the partitions cannot read their banks out, so a running packet A holds the transform
banks. The next packet B waits, and the deadline above decides whether it survives. With fields back to back
(one low cycle between them) and no chain skew, ``mat_ready`` may be low for 985 cycles in total from A's first
matrix, and a stall of 986 cycles from A's first matrix drops B. The cycles may be split over several stalls,
and a stall that begins on one of matrices 115 to 118 is allowed one cycle more. Once A's matrix 119 is on the
port, the partitions have passed A's last rows to the merge FIFOs, and later stalls no longer hold B.

B is dropped only by the deadline that the next packet C sets with its first field, so the tolerance follows
the distance E, in cycles, from the last sample of A's latest chain to the first sample of C's earliest chain,
and is E - 2,090 cycles. Back to back without skew, E is 3,075 and the tolerance 985 cycles, and every further
low cycle between A and B or between B and C adds one cycle. Chain skew shortens E. With one chain 4 cycles
late in every packet and one low cycle on each chain, E is 3,071 and the tolerance 981 cycles. With no packet
C, B waits out any stall.

Merge (ce_merge)
~~~~~~~~~~~~~~~~

Each chain's rows enter a FIFO of 8 rows. The merge pops all four FIFOs together when none is empty and the
output register is free or being emptied, and assembles the 512-bit matrix: entry (chain c, stream s) is at
``mat_data[32(4c + s) + 31 : 32(4c + s)]``, Q above I. ``mat_bin`` counts the matrices of a packet from 0 to 127,
and returns to 0 on the first row whose parity differs from the previous matrix's. The first matrix after a core
reset is bin 0 whatever its parity. When the four rows' parities differ, the matrix is still sent and the
PARITY_ERRORS register counts it.

A row takes at most four cycles from the partition's row register to ``mat_data`` when ``mat_ready`` is high.

Symbol bus (ce_symbol_pipe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sym_out_data`` and ``sym_out_valid`` are ``sym_in_data`` and ``sym_in_valid`` delayed by exactly two cycles of
``clk``, through a register at the south edge and one at the north edge. The core reset clears the two valid
bits and leaves the data alone.

Clocks, resets and modes
------------------------

=========  ===========  ============  ==================================================================
clock      period       frequency     source
=========  ===========  ============  ==================================================================
``clk``    852.27 ps    1,173.33 MHz  the modem clock generator, a third of the bonded chip rate
``aclk``   1,704.54 ps  586.67 MHz    the same generator, divided by two, rising edges aligned with clk
=========  ===========  ============  ==================================================================

The two clocks are synchronous, and every path between them is timed as a single-cycle path of ``clk``. The
partitions see ``clk`` alone.

The resets are ``rst_n`` for the core (``clk``) and ``aresetn`` for the AXI channel logic (``aclk``), both active
low. Each passes through two plain flip-flops of its own clock, so both assertion and release are
synchronous. The AXI channel logic resets synchronously from its synchronizer's second stage, two ``aclk``
cycles after ``aresetn`` changes. The core reset passes two more registers: the spread register at the top,
which drives the partitions' ``rst_n`` pins, and the reset entry, where each partition registers it at its pin
and the top's own ``clk`` logic takes registered copies, one for each unit's region, in the same cycle. So
every ``clk`` flip-flop enters and leaves reset four ``clk`` cycles after ``rst_n`` changes. The AXI ready flags
take the synchronizer's output and a copy of the spread register, two cycles and one cycle ahead of the
register logic, so that they can be low in every ``aclk`` cycle in which the register logic is in reset while
the synchronizer's first stage feeds its second stage alone. A reset must stay asserted for at least 3
cycles of its clock while the clock runs. In test mode the synchronizers are bypassed: ``aresetn`` drives the
AXI channel logic directly, and ``rst_n`` reaches the ``clk`` flip-flops through the spread register and the
reset entry's register, two cycles later.

A core reset alone returns every partition to idle, empties the merge, clears the packet control, the
configuration registers (to their reset values), the counters, DROP_CAUSE and the symbol bus's valid bits. The
AXI side keeps running, and its ready outputs are low while the register logic is in reset (*Desna-CE
interface*, "AXI4-Lite port").

An AXI reset alone clears only the AXI channel logic: a pending response is lost, and the ready outputs stay
low until the reset ends. The configuration, the counters and DROP_CAUSE are kept, and packets go on.

Each packet uses the configuration copied in the cycle of its start, the same cycle in all four partitions
and in the top, and keeps it until its last row leaves. A register write in mid-packet takes effect from the
next packet. A write is accepted at the ``aclk`` edge at which both its address and its data have been taken.
It applies to a packet if it is accepted at least 3 cycles before the packet's start, and to the next packet
otherwise. With idle partitions, for which "Partition packet timeline" gives the start, a write accepted 4 or
more cycles before the latest chain's last field sample applies to that packet, and one accepted later applies
to the next. A packet that waits for busy partitions (STATUS bit 1) starts later, so a write accepted
from 3 cycles before the latest chain's last field sample until 3 cycles before the delayed start may apply to
either packet.

The modes are ``func``, and ``shift``, scan shift at 100 MHz on both clocks with ``scan_en`` = 1. The design has
full scan: each partition has 8 chains that end in a lockup latch, and each of the top's 8 chains passes one
chain of each partition and then a segment of the top's own flip-flops, which also ends in a lockup latch.
Clock gates (``clock_gate``) take their test enable from ``scan_en``, and a gate is enabled while its reset is
asserted, so the flip-flops behind it see their synchronous reset.

Memories
--------

Each partition has eight memories, behind wrappers:

=============  ======================  ==================  ==================================================
instance       wrapper                 macro               contents
=============  ======================  ==================  ==================================================
u_delay        ram_1r1w_64x64          fakeregfile_64x64   stage-1 delay, 3 samples a word (ce_golay)
u_bank0..2     ram_1r1w_128x64         fakeregfile_128x64  accumulated taps, 4 repetitions (ce_accumulator)
u_bank0..3     ram_sp_128x64           fakeram7_128x64     one stream's 128 words (ce_transform)
=============  ======================  ==================  ==================================================

Reads are synchronous: the word is on the output after the clock edge that takes the read. The register files
write whole words, so their write masks are tied high. A register file read of the address being written in
the same cycle returns the old word, and the design never depends on it.

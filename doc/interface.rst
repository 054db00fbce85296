Desna-CE interface
==================

This is what a user of Desna-CE sees at its ports and registers. The arithmetic behind the matrices is in the
specification (*Desna-CE specification*). Every port of the top is synchronous to ``clk``, except the AXI4-Lite
port, ``aresetn`` and ``aclk`` itself, which belong to ``aclk``. All resets are active low.

Top ports
---------

=====================  =====  ======  =====  ===================================================================
port                   dir    width   edge   meaning
=====================  =====  ======  =====  ===================================================================
clk                    in     1       north  core clock, 1,173.33 MHz
rst_n                  in     1       north  core reset
aclk                   in     1       north  AXI clock, clk divided by two, rising edges aligned
aresetn                in     1       north  AXI reset
chain0_data            in     48      west   chain 0 samples: lane L at [16L+15:16L], Q[7:0] above I[7:0]
chain0_valid           in     1       west   chain 0 field marker
chain1_data, _valid    in     48, 1   west   chain 1
chain2_data, _valid    in     48, 1   east   chain 2
chain3_data, _valid    in     48, 1   east   chain 3
mat_data               out    512     south  bin matrix, entry (chain c, stream s) at [32(4c+s)+31:32(4c+s)]
mat_bin                out    7       south  bin index of the matrix, 0 to 127
mat_valid              out    1       south  matrix valid
mat_ready              in     1       south  the equalizer takes the matrix
sym_in_data            in     240     south  equalizer symbol bus
sym_in_valid           in     1       south  symbol bus valid
sym_out_data           out    240     north  symbol bus, two cycles later
sym_out_valid          out    1       north  symbol bus valid, two cycles later
s_axi_awaddr           in     8       north  AXI4-Lite write address (byte address)
s_axi_awvalid          in     1       north
s_axi_awready          out    1       north
s_axi_wdata            in     32      north
s_axi_wstrb            in     4       north
s_axi_wvalid           in     1       north
s_axi_wready           out    1       north
s_axi_bresp            out    2       north
s_axi_bvalid           out    1       north
s_axi_bready           in     1       north
s_axi_araddr           in     8       north
s_axi_arvalid          in     1       north
s_axi_arready          out    1       north
s_axi_rdata            out    32      north
s_axi_rresp            out    2       north
s_axi_rvalid           out    1       north
s_axi_rready           in     1       north
scan_en                in     1       north  scan shift enable
test_mode              in     1       north  bypasses the reset synchronizers
scan_in                in     8       north  scan chain inputs
scan_out               out    8       north  scan chain outputs
=====================  =====  ======  =====  ===================================================================

Each matrix entry is {Q[15:0], I[15:0]}. The symbol bus is not interpreted: the block only delays it.

Sample input
~~~~~~~~~~~~

A chain's ``valid`` is high for exactly 3,072 consecutive cycles for each field, and low for at least one cycle
between fields. Lane 0 holds the earliest of the cycle's three samples. There is no backpressure: samples are
taken in every cycle of ``valid``. A field that is shorter or longer than 3,072 cycles on any chain is dropped in
all four chains and counted once in DROPS. Data is ignored while ``valid`` is low.

Matrix output
~~~~~~~~~~~~~

``mat_valid`` and ``mat_ready`` follow the usual valid/ready rules: a matrix moves in a cycle where both are high,
and ``mat_data`` and ``mat_bin`` do not change while ``mat_valid`` is high and ``mat_ready`` low. Each packet gives
128 matrices, bins 0 to 127 in order. With ``mat_ready`` high, the last matrix of a packet leaves within 2,400
cycles of the packet's last sample. ``mat_ready`` may be low at any time. A long stall holds the running packet
and can make the next one be dropped (*Desna-CE specification*, "Matrix stall tolerance").

Symbol bus
~~~~~~~~~~

``sym_out_data`` and ``sym_out_valid`` in cycle n equal ``sym_in_data`` and ``sym_in_valid`` in cycle n - 2. The core
reset clears the valid bits of both stages: during reset and in the two cycles after it, ``sym_out_valid`` is
low unless ``sym_in_valid`` was high in the cycles after the reset ended.

AXI4-Lite port
~~~~~~~~~~~~~~

The port serves one write and one read at a time. The ready outputs are registered, so they are high while the
port is idle and say nothing about the request on the bus. A write is accepted once both its address and its data
have been taken, in the same cycle or in different ones. The write response follows in the next cycle, and no new
write address or data is taken until the response has been accepted. A read is accepted when ``s_axi_arvalid`` and
``s_axi_arready`` are high, and its data follows two cycles later, because the register values are sampled on
``clk`` at the edge where a write accepted in the same cycle would take effect. A read and a write may be accepted
in the same cycle. The ready outputs are low while the AXI reset is asserted inside. They are also low at every
``aclk`` edge that ends an ``aclk`` cycle in which the register logic is in the core reset, that is from four
``clk`` cycles after ``rst_n`` falls until four ``clk`` cycles after it rises. A request presented then is taken
after the reset has ended.

Responses are OKAY (0) for every mapped address and SLVERR (2) for an unmapped one. A read of an unmapped
address returns 0. The address is a byte address, and bits [1:0] are ignored. The last mapped address is 0x28
(DROP_CAUSE), so every address from 0x2C up answers SLVERR.

Registers
---------

========  ==============  ======  ==========  ===================================================================
offset    name            access  reset       contents
========  ==============  ======  ==========  ===================================================================
0x00      ID              RO      0x44430002  block identifier and version
0x04      ROW_SHIFT       RW      0x00000008  [4:0] rounding shift of the row output, 0 to 16 (17 to 31 act as 16)
0x08      NOISE_RANGE     RW      0x005F0040  [6:0] first noise tap, [22:16] last noise tap
0x0C      NOISE_FACTOR    RW      0x00000100  [15:0] threshold factor, unsigned 8.8
0x10      STATUS          RO      0x00000000  [0] a packet is running, [1] a packet is waiting. Bit 0 falls once the
                                              partitions have passed the packet's last rows to the merge, while up
                                              to 9 of its matrices (bins 119 to 127) may still be waiting to leave
0x14      PACKETS         RC      0           packets whose last matrix has left, wraps at 2**32
0x18      DROPS           RC      0           dropped packets, saturates at 0xFFFF
0x1C      SATURATIONS     RC      0           saturated rows, all chains together, saturates at 0xFFFF
0x20      PARITY_ERRORS   RC      0           matrices whose four rows differ in parity, saturates at 0xFFFF
0x24      THRESHOLD       RO      0           the last threshold sent to the partitions
0x28      DROP_CAUSE      RC      0           causes of the drops since the last clear
========  ==============  ======  ==========  ===================================================================

RW bits not listed read as 0 and ignore writes. Writes honour ``s_axi_wstrb`` byte by byte. RO registers ignore
writes and respond OKAY. An RC register (a counter or DROP_CAUSE) is cleared by any write to it, whatever the
data and strobes.

DROP_CAUSE tells why packets were dropped. Each of bits [2:0] stands for one kind of drop, with the packets
named as in *Desna-CE specification*, "Packet control". Bits [31:3] read as 0.

===  ========  ===========================================================================================
bit  name      set in the cycle in which
===  ========  ===========================================================================================
0    ARRIVAL   an arriving packet is dropped, because a chain reported ``nf_error`` for its field, the
               four ready reports did not come within 8 cycles of the first, or two newer packets began
               while it was still incomplete
1    WAITING   a waiting packet is dropped, because of an error of one of its fields or because it did not
               start within 16 cycles of a newer field's first ``nf_begin`` (for example with the partitions
               held busy by ``mat_ready`` low)
2    ABORT     a running packet is aborted with ``nf_abort``
===  ========  ===========================================================================================

A bit is set by the same event that adds to DROPS, in the same cycle. Every change of DROPS therefore sets at
least one bit. A bit stays set until a write to DROP_CAUSE, and the core reset clears the register as it
clears DROPS. When a field fails after its chain's ready report (a long field, or an early end in the last few
cycles), the bit set depends on the chain skew, by the rule in *Desna-CE specification*, "Packet control".

Requests that meet
~~~~~~~~~~~~~~~~~~

======================================================  ================================================================================================
case                                                    outcome
======================================================  ================================================================================================
read and write of one register accepted in one cycle    the read returns the value before the write
counter increment in the cycle of its clear             the count becomes the increment (no event is lost)
read and clear of a counter accepted in one cycle       every event is either in the value read or in the count after the clear
several increments of SATURATIONS in one cycle          all are counted (up to four a cycle)
register write during a packet                          the packet keeps its copy, and the next packet takes the value
write accepted, then ``rst_n`` asserted                 the response is OKAY, and the core reset returns the register to its reset value
``rst_n`` low, AXI request                              not accepted while the register logic is in reset, and taken after the reset has ended
``aresetn`` low, AXI request                            not accepted from two ``aclk`` cycles after the fall until the reset has ended, and a response pending then is lost
request in the first cycle after a reset port rises     taken 5 or 6 ``clk`` cycles after ``rst_n`` rises, or 2 ``aclk`` cycles after ``aresetn`` rises
``mat_ready`` low past the tolerance                    the waiting packet is dropped and counted, and the running one finishes once ``mat_ready`` rises
field on one chain only, or one chain missing           the packet is dropped and counted once
drop cause in the cycle of a DROP_CAUSE clear           the cause's bit is set after the clear (no cause is lost)
read and write of DROP_CAUSE accepted in one cycle      the read returns the bits before the clear, and a cause in that cycle stays set
two or three drop causes in one cycle                   each sets its bit, and DROPS counts each drop
``aresetn`` alone, with DROP_CAUSE bits set             the bits are kept, as DROPS is
======================================================  ================================================================================================

Resets
~~~~~~

``rst_n`` and ``aresetn`` are each synchronized to their own clock, assertion and release both, so a reset acts
four (``rst_n``) or two (``aresetn``) cycles after the port changes. Each must be held low for at least 3 cycles of its clock, with the
clock running. The effect of each reset alone is described in *Desna-CE specification*, "Clocks, resets and
modes". A field whose ``valid`` is already high when ``rst_n`` rises, or rises up to 3 cycles after it, is
ignored, and one whose ``valid`` rises 4 or more cycles after ``rst_n`` is processed. Each chain applies this rule
on its own, so a packet whose chains start on both sides of that point is incomplete and is dropped. After an
ignored field, the first field that starts after a low cycle of ``valid`` is processed.

Scan
~~~~

In the ``shift`` mode, ``scan_en`` is high, both clocks run at 100 MHz and ``scan_in[i]`` shifts into chain i, which
appears at ``scan_out[i]``. Chains invert, because the scan flip-flops have only an inverted output. The chain
lengths are listed in the run records. In the ``func`` mode, ``scan_en`` and ``test_mode`` are low.

Partition ports (ce_chain)
--------------------------

The partition is instantiated four times. Every port is a ``clk`` signal. ``smp_`` ports sit on the outer edge,
``row_`` ports on the south edge next to the inner corner, and all others on the inner edge, which faces the
spine.

===================  =====  =====  ===========================================================================
port                 dir    width  meaning
===================  =====  =====  ===========================================================================
clk                  in     1      core clock
rst_n                in     1      synchronous reset from the top, active low, registered at the pin (one cycle)
scan_en              in     1      scan shift enable and clock-gate test enable
scan_in              in     8      scan chain inputs
scan_out             out    8      scan chain outputs
smp_data             in     48     samples, three lanes
smp_valid            in     1      field marker
row_data             out    128    bin row: stream s at [32s+31:32s], {Q[15:0], I[15:0]}
row_parity           out    1      packet parity of the row
row_valid            out    1      row valid
row_ready            in     1      the top takes the row
nf_begin             out    1      pulse: a field began
nf_ready             out    1      pulse: repetition 3's last window is written
nf_error             out    1      pulse: the field ended early or ran long
nf_idle              out    1      no packet is running
nf_level             out    30     noise level of the packet (it stays below 2**30)
nf_level_valid       out    1      pulse: nf_level is valid
nf_start             in     1      pulse: start the cover pass of the field in the banks
nf_abort             in     1      pulse: stop the running packet
nf_threshold         in     32     threshold for the running packet
nf_threshold_valid   in     1      pulse: nf_threshold is valid
cfg_row_shift        in     5      ROW_SHIFT, copied at nf_start
cfg_noise_first      in     7      first noise tap, copied at nf_start
cfg_noise_last       in     7      last noise tap, copied at nf_start
sts_saturated        out    1      pulse: a saturated row entered the row register
===================  =====  =====  ===========================================================================

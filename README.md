# Desna-CE

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. It is built in ASAP7 as four instances of
the hardened partition `ce_chain`, one per receive chain, around the spine of the top level `desna_ce`. The RTL
is SystemVerilog, synthesis is OpenROAD-flow-scripts, and the later stages are the project's own Tcl.

![the assembled block as placed](runs/desna_ce_placed.png)

The design is **not signed off**. The partition `ce_chain` has been routed once, on the RTL before its last
pipeline change, and its first whole sign-off run ended SIGNOFF OPEN with the misses listed in
signoff/pending. The top level is placed, with its power grid, scan segments and a first clock tree, but on
the routed partition's views its congestion estimate still overflows, so it has not been routed or run
through sign-off. The RTL is not frozen yet. The picture shows the assembled block as placed, with the
partitions as abstracts (runs/desna_ce_place.rst).

## Targets and results

Figures from the routed partition rest on the fakeram and fakeregfile models, which have a typical view
only, and figures at the top rest on a timing model of the placed partition, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 852.27 ps, WNS >= 0 | partition routed and extracted, on the RTL before the transform's extra stage: -64.5 ps (548 endpoints, transform write data). Current RTL at placement: +7.3 ps on functional paths | runs/ce_chain_route.rst final_1, runs/ce_chain_place.rst place_3 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | partition: -1.2 ps on 4 inputs from the spine | final_1 |
| AXI clock | 586.67 MHz, synchronous | top at placement: met on the partition model (estimate) | runs/desna_ce_place.rst |
| throughput | last matrix within 2,400 cycles of the last field sample | 2,109 cycles | bench run `workload` |
| symbol bus latency | exactly 2 cycles | 2 | bench run `workload` |
| matrix register to south port | at most 4 cycles | 4 (northern chains), 3 (southern) | `make check-targets` on the top netlist |
| partition size | about 26,000 cells (limit 52,000) | current RTL: 44,293 synthesized, 44,375 placed; the routed layout of the earlier RTL has 52,171 after the tree and hold repair | place_3, final_1 |
| utilization | 54% in the partitions | 54.4% routed | final_1 |
| channels between partitions | at most 12 um | checked by scripts/check_top_floorplan.tcl on the top floorplan | runs/desna_ce_place.rst |
| SLVT share | at most 25% of cells | partition 0.1% at placement; top synthesis now without SLVT | place_2 |
| static IR drop | 1% partition, 2% top | partition 1.46% (VDD), 1.34% (VSS) | signoff run of final_1 |
| DRC | no marker | partition: 2 M4 spacing markers in the router's check | final_1 |
| mutants | 26 of 30 | 25 of 30 at the top (five survivors cannot change a port), 29 of 30 at the partition | `make test` |
| coverage | 90% of lines and branches | passes at both levels | `make test` |

## Using it

The project needs these installed tools: Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Python 3 with NumPy, and `signoff`, the sign-off command
that judges the project's results. The ASAP7 platform comes from `FLOW_HOME`.

The test command, which CI runs:

    make test

It runs the reference model's self-checks, `signoff run --only` with lock, design, bench and mutants at
both levels (and coverage at the top), the partition's flow through placement with its floorplan and
placement checks, the top's synthesis, and `signoff run --early` on both levels. It takes about 25 minutes
on 15 cores. `make signoff` rebuilds every level to GDS and runs the sign-off command and the project's own
checks; it takes hours and has not yet run end to end, because the top does not route yet.

Other targets:

| target | what it does |
|---|---|
| `make cases` | rewrites tests/cases/ from the reference model |
| `make bench` | builds and runs the testbench (tb/run_bench.sh) |
| `make synth-ce_chain`, `make place-ce_chain` | partition synthesis and placement, under build/ce_chain |
| `make synth-desna_ce` | top synthesis with the partition as a black box |
| `make check-floorplan`, `make check-placed` | hold the placed partition to the floorplan, scan, constraint and supply targets |
| `make cts-ce_chain` ... `make views-ce_chain`, `make signoff-ce_chain` | the partition's clock tree, routing, GDS, views and sign-off |
| `make place-desna_ce`, `make cts-desna_ce` | the top level's floorplan, power grid, placement, scan and clock tree |
| `make own-checks` | scan shift simulation, four-state run, flat timing, SLVT share, matrix latency, channels |

Results go to `build/`, which may be a link to a cache folder. Every stage is redone when the content of its
inputs changes.

## Documents

- doc/specification.rst: the design, its arithmetic, packet control, clocks and resets
- doc/interface.rst: ports, registers and what happens when requests meet
- doc/floorplan.rst: the physical plan and the derivation of sizes and budgets
- doc/verification.rst: the testbench, its runs, and what is not covered
- doc/design_review.rst: the review cases and what covers each
- runs/: run records and pictures

# Desna-CE

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. It is built in ASAP7 as four instances of
the hardened partition `ce_chain`, one per receive chain, around the spine of the top level `desna_ce`. The RTL
is SystemVerilog, synthesis is OpenROAD-flow-scripts, and the later stages are the project's own Tcl.

![the assembled block, routed](runs/desna_ce_routed.png)

The design is **not signed off**. Both levels have been taken from the RTL to GDS and through a whole
`signoff run`, and every miss stands in signoff/pending with its figure and cause. The partition
`ce_chain` was rebuilt on the current RTL, repaired by an ECO stage on its routed database, and its run
ends with 21 checks passed and setup, port skew, clock slew and fast-corner slew open
(runs/ce_chain_route.rst). The top level `desna_ce` is placed with the spine kept for wires, clocked by a
tree for each band and routed to M7 (runs/desna_ce_place.rst, runs/desna_ce_cts.rst). The picture shows
the assembled block, with the partitions as abstracts.

RTL freeze: the RTL is frozen at commit 69fc8c7 (the delay line as a packed array). Later RTL changes need
a reason from a report, a review or a failing test.

## Targets and results

Figures from the partition rest on the fakeram and fakeregfile models, which have a typical view only, and
are estimates where a path touches a memory. Figures at the top rest on the partition's timing views.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 852.27 ps, WNS >= 0 | partition -27.4 ps (108 of 14,602 endpoints) after the ECO stage; top: see the top's sign-off run | signoff run of ce_chain eco_1 (runs/signoff.csv) |
| hold at FF, 8 ps uncertainty | WNS >= 0 | partition +3.4 ps | eco_1 |
| skew at port registers | at most 42.6 ps | partition 86.2 ps at SS | eco_1 |
| clock slew | at most 60 ps | partition 126.4 ps at 22 pins (a memory's leaf net) | eco_1 |
| AXI clock | 586.67 MHz, synchronous | top tree balanced to the core tree's mean (537.4 against 544.8 ps at SS) | runs/desna_ce_cts.rst cts_15 |
| throughput | last matrix within 2,400 cycles of the last field sample | 2,109 cycles | bench run `workload` |
| symbol bus latency | exactly 2 cycles | 2 | bench run `workload` |
| matrix register to south port | at most 4 cycles | 4 (northern chains), 3 (southern) | `make check-targets` on the top netlist |
| partition size | about 26,000 cells (limit 52,000) | 44,238 synthesized, 51,083 routed | eco_1 |
| utilization | 54% in the partitions | 54.0% routed | eco_1 |
| channels between partitions | at most 12 um | spine 11.88 um, channel 10.80 um | scripts/check_top_floorplan.tcl |
| SLVT share | at most 25% of cells | see `make check-targets` | final netlists |
| static IR drop | 1% partition, 2% top | partition passes | eco_1 |
| DRC, LVS | no marker | partition passes both | eco_1 |
| mutants | 26 of 30 | 25 of 30 at the top (five survivors cannot change a port), partition passes | `make test` |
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

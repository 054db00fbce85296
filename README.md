# Desna-CE

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. It is built in ASAP7 as four instances of
the hardened partition `ce_chain`, one per receive chain, around the spine of the top level `desna_ce`. The RTL
is SystemVerilog, synthesis is OpenROAD-flow-scripts, and the later stages are the project's own Tcl.

![ce_chain placed](runs/ce_chain_placed.png)

The design is **not signed off**. The partition is placed; routing, the top level's layout and the sign-off
runs are still to come (see the table below and signoff/pending).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1,173.33 MHz (852.27 ps) | placed `ce_chain` at SS: WNS -6.0 ps, all on flow-only `scan_en` paths | runs/ce_chain_place.rst, place_2 |
| AXI clock | 586.67 MHz, synchronous | not yet timed after placement | |
| throughput | last matrix within 2,400 cycles of the last field sample | 2,107 cycles (bench) | bench run `workload` |
| symbol bus latency | exactly 2 cycles | 2 (bench) | bench run `workload` |
| partition size | about 26,000 cells (limit 52,000) | 44,788 synthesized, 45,265 placed | runs/ce_chain_place.rst, place_2 |
| utilization | 54% in the partitions | 50.0% as placed | place_2 |
| SLVT share | at most 25% of cells | 0.1% as placed | place_2 |
| static IR drop | 1% partition, 2% top | not yet run | |
| matrix latency | at most 4 cycles from the row register to the port | 4 (top unit bench) | tests/unit/run_top.sh |
| hold, OCV, FF corner | 8 ps, 5% | not yet run after the clock tree | |

## Using it

The project needs these installed tools: Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Python 3 with NumPy, and `signoff`, the sign-off command
that judges the project's results. The ASAP7 platform comes from `FLOW_HOME`.

The test command, which CI runs:

    make test

It runs the reference model's self-checks, `signoff run --only lock,design,bench,mutants` at both levels,
the partition's flow through placement with its checks, the floorplan check, and `signoff run --early` on
both levels.

Other targets:

| target | what it does |
|---|---|
| `make cases` | rewrites tests/cases/ from the reference model |
| `make bench` | builds and runs the testbench (tb/run_bench.sh) |
| `make synth-ce_chain`, `make place-ce_chain` | partition synthesis and placement, under build/ce_chain |
| `make synth-desna_ce` | top synthesis with the partition as a black box |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |

Results go to `build/`, which may be a link to a cache folder. Every stage is redone when the content of its
inputs changes.

## Documents

- doc/specification.rst: the design, its arithmetic, packet control, clocks and resets
- doc/interface.rst: ports, registers and what happens when requests meet
- doc/floorplan.rst: the physical plan and the derivation of sizes and budgets
- doc/verification.rst: the testbench, its runs, and what is not covered
- doc/design_review.rst: the review cases and what covers each
- runs/: run records and pictures

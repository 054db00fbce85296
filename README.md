# Desna-CE

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. It is built in ASAP7 as four instances of
the hardened partition `ce_chain`, one per receive chain, around the spine of the top level `desna_ce`. The RTL
is SystemVerilog, synthesis is OpenROAD-flow-scripts, and the later stages are the project's own Tcl.

![the assembled block, routed](runs/desna_ce_routed.png)

The design is **not signed off**. Both levels have been taken from the RTL to GDS and through a whole
`signoff run`, and every miss stands in signoff/pending with its figure and cause. The partition
`ce_chain` was rebuilt on the current RTL and repaired by an ECO stage on its routed database; its run
ends SIGNOFF OPEN with 24 checks passed and setup, port skew, clock slew and fast-corner slew open
(runs/ce_chain_route.rst). The top level `desna_ce` keeps its spine for wires, has a clock tree for each
band and routes to M7 with 0 violations, but the northern partitions' row nets find no room in the spine
next to the channel and detour through the north band, so its timing is far from closed. Its run passes
22 checks, DRC and LVS among them, and fails on slack, clocks, slew, IR drop and a few untimed endpoints
(runs/desna_ce_place.rst, runs/desna_ce_cts.rst, runs/desna_ce_route.rst). The picture shows the
assembled block with its routed partitions (M2 to M6).

RTL freeze: the RTL is frozen at commit 69fc8c7 (the delay line as a packed array). Later RTL changes need
a reason from a report, a review or a failing test.

## Targets and results

Figures from the partition rest on the fakeram and fakeregfile models, which have a typical view only, and
are estimates where a path touches a memory. Figures at the top rest on the partition's timing views,
and the flat figures on both levels' netlists and parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 852.27 ps, WNS >= 0 | partition -69.3 ps (194 endpoints); top -1,127 ps (254 endpoints); flat -191.2 ps | sign-off runs of eco_2 and route_4, `make flat-timing` |
| hold at FF, 8 ps uncertainty | WNS >= 0 | partition +3.4 ps; top -422.8 ps; flat -399.6 ps | as above |
| skew at port registers | at most 42.6 ps | partition 86.2 ps at SS; top 47.3 ps at SS, 87.2 ps at FF | as above |
| clock slew | at most 60 ps | partition 126.4 ps at 22 pins; top 1,381.9 ps at 122 pins | as above |
| partition port budgets | flat slack at least the budget | 58 of 100 port rows missed, most in hold | runs/budget_table.rst |
| AXI clock | 586.67 MHz, synchronous | top tree balanced to the core tree's mean (537.4 against 544.8 ps at SS) | runs/desna_ce_cts.rst cts_15 |
| throughput | last matrix within 2,400 cycles of the last field sample | 2,109 cycles | bench run `workload` |
| symbol bus latency | exactly 2 cycles | 2 | bench run `workload` |
| matrix register to south port | at most 4 cycles | 4 (northern chains), 3 (southern) | `make check-targets` |
| partition size | about 26,000 cells (limit 52,000) | 44,238 synthesized, 51,071 routed | eco_2 |
| utilization | 54% in the partitions | 54.0% routed | eco_2 |
| channels between partitions | at most 12 um | spine 11.88 um, channel 10.80 um | `make check-targets` on route_4 |
| SLVT share | at most 25% of cells | 0.8% in the partition and in the assembled block | `make check-targets` |
| static IR drop | 1% partition, 2% top | partition passes; top VDD 7.25%, VSS 7.04% | eco_2, route_4 |
| DRC, LVS | no marker | both pass at both levels | eco_2, route_4 |
| scan | every chain shifts | 8 chains pass at both levels (857 flops a partition, 4,247 or 4,248 through the top) | `make scan-sim-ce_chain`, `make scan-sim-desna_ce` |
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
checks. It has not been run end to end as one command (the stages were run
one by one, see runs/).

Other targets:

| target | what it does |
|---|---|
| `make cases` | rewrites tests/cases/ from the reference model |
| `make bench` | builds and runs the testbench (tb/run_bench.sh) |
| `make synth-ce_chain`, `make place-ce_chain` | partition synthesis and placement, under build/ce_chain |
| `make synth-desna_ce` | top synthesis with the partition as a black box |
| `make check-floorplan`, `make check-placed` | hold the placed partition to the floorplan, scan, constraint and supply targets |
| `make cts-ce_chain` ... `make eco-ce_chain` ... `make views-ce_chain`, `make signoff-ce_chain` | the partition's clock tree, routing, ECO repair, GDS, views and sign-off |
| `make place-desna_ce`, `make cts-desna_ce`, `make final-desna_ce` | the top level's floorplan, power grid, placement, scan, clock tree, routing and GDS (`TOP_PARTITION_VIEWS=final` for the routed partition's views) |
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

## Hand-off views

`make handoff` writes the views that the modem integrator receives into `build/handoff/`, from the final
databases of both levels (`HANDOFF_CE_DIR` and `HANDOFF_TOP_DIR` point it at other copies of them), and
checks that they agree. `make pin-order` rewrites only the pin order of the integration notes and the pin
files. The notes themselves are *Desna-CE integration notes*, and the model's comparison with flat timing is
the run record *desna_ce hand-off views* (`make handoff-compare`).

| level | views |
|---|---|
| ce_chain | abstract LEF, GDS, Liberty at SS and FF, netlist, SPEF, SDC of the func and shift modes |
| desna_ce | abstract LEF, GDS with the four partitions, Liberty at SS and FF from flat timing, netlist, SPEF of the top's nets, SDC of both modes, pin file as CSV and as `place_pin` commands |

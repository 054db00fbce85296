# Desna-CE

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. It is built in ASAP7 as four instances of
the hardened partition `ce_chain`, one per receive chain, around the spine of the top level `desna_ce`. The RTL
is SystemVerilog, synthesis is OpenROAD-flow-scripts, and the later stages are the project's own Tcl.

![the assembled block, routed](runs/desna_ce_routed.png)

The design is **not signed off**. The partition `ce_chain` is: rebuilt from synthesis on an empty build
folder (eco_6), its sign-off run ends SIGNOFF PASS with 28 checks, setup +4.6 ps, hold +6.0 ps, port skew
17.6 ps and clock slew 40.4 ps, and it passed again after its abstract's M6 obstruction was trimmed and the
bench gained its rail fields (runs/ce_chain_route.rst, runs/signoff.csv). `make signoff` from a clean clone
rebuilt it as eco_5 instead (setup +6.0 ps, hold +5.2 ps), which signs off too, and why the two builds
differ is not known.

The top level `desna_ce` (route_16 after its ECO stage, eco_5) routes with no violation, and its sign-off
run on that layout passes everything but three checks: setup misses by 3.2 ps at one endpoint inside the
packet control, 36 symbol bus pins beside the spine have a slew over 0.32 ns (worst 0.454 ns), and the
benches catch 25 of 30 mutants (22 by the main bench, which is what counts at a release, against 26
needed). Hold (+8.7 ps at FF), port skew, clock slew, the 2% drop (VDD 1.38%, VSS 1.47%), DRC, LVS
and the routing check pass. Flat timing of both levels misses setup by 47.3 ps on the half-cycle scan links
between partitions in the functional mode, and 69 of 96 partition port rows meet their budget. Every open
item stands in signoff/pending with its figure and cause, and the run records are in
runs/desna_ce_route.rst. The picture shows route_16. No release has been made: `make signoff` from a clean
clone has not been run on this flow.

RTL freeze: the RTL was frozen at commit 69fc8c7 (the delay line as a packed array). Changes since, each
with the report that called for it:

- reset entry, 30-bit `nf_level`, per-component row shift copies, no `test_mode` on the partition
  (2045c62: partition sign-off eco_2, setup -69.3 ps at 194 endpoints from `rst_n` into the clock-gate
  enables, and 8 pins at 0.3213 ns on the shared row-shift select; top sign-off route_4, 8 untimed
  endpoints behind the tied `nf_level[31:30]`)
- the transform's zero flags copied per operand half (8f80f7e: partition sign-off eco_3, -8.1 ps at four
  endpoints behind `lower_zero`'s 52-load net)

## Targets and results

Figures from the partition rest on the fakeram and fakeregfile models, which have a typical view only, and
are estimates where a path touches a memory. Figures at the top rest on the partition's timing views, and
the flat figures on both levels' netlists and parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 852.27 ps, WNS >= 0 | partition +4.6 ps; top -3.2 ps (one endpoint in the packet control); flat -47.3 ps (the half-cycle scan link from `u_chain0`'s lockup latch into `u_chain1`) | partition sign-off eco_6; top sign-off eco_5 (route_16); `make flat-timing` on both |
| hold at FF, 8 ps uncertainty | WNS >= 0 | partition +6.0 ps; top +8.7 ps; flat +3.2 ps | as above |
| skew at port registers | at most 42.6 ps | partition 17.6 ps at SS, 13.8 ps at FF; top 38.2 ps at SS, 21.8 ps at TT, 15.9 ps at FF | eco_6; top sign-off eco_5 |
| clock slew | at most 60 ps | partition 40.4 ps; top 38.5 ps | eco_6; top sign-off eco_5 |
| partition port budgets | flat slack at least the budget | 69 of 96 port rows met, 27 missed | runs/budget_table.rst (eco_5 with eco_6) |
| AXI clock | 586.67 MHz, synchronous | `aclk` arrives 5.5 ps after `clk`'s mean at SS, 24.6 ps at FF | top sign-off eco_5 |
| throughput | last matrix within 2,400 cycles of the last field sample | 2,109 cycles | bench run `workload` |
| symbol bus latency | exactly 2 cycles | 2 | bench run `workload` |
| matrix register to south port | at most 4 cycles | 4 (northern chains), 3 (southern) | `make check-targets` |
| partition size | about 26,000 cells (limit 52,000) | 44,498 synthesized, 48,171 routed | eco_6 |
| die area | partition at most 19,500 um², top at most 100,000 um² | 19,235 um²; top 99,618 um² (307.464 x 324.0 um) | eco_6; top floorplan |
| utilization | 54% in the partitions | 51.9% routed | eco_6 |
| channels between partitions | at most 12 um | spine 11.868 um, channel 10.80 um | top floorplan log |
| SLVT share | at most 25% of cells | 0.3% in the partition | `make check-targets` |
| static IR drop | 1% partition, 2% top | partition 0.534% / 0.506%; top VDD 1.38%, VSS 1.47% | eco_6; top sign-off eco_5 |
| DRC, LVS | no marker | both pass on the partition (eco_6) and on the top (eco_5) | sign-off runs |
| scan | every chain shifts | 8 chains of the final partition (6,907 flops, eco_6); through the routed top (eco_1) 8 chains of 4,270 to 4,275 flops | `make scan-sim-ce_chain`, `make scan-sim-desna_ce` |
| mutants | 26 of 30 | partition passes; top 25 of 30 with the parity fault bench, 22 by the main bench alone (the survivors change no port) | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 99.6% of lines and 99.2% of branches at the top | `signoff run --only coverage` |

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
checks. A run of it from a clean clone is recorded in runs/desna_ce_route.rst. The partition's ECO stage runs in two rounds (`make eco-ce_chain`), and the
top has an ECO stage of its own (`make eco-desna_ce`).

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
| `make check-top-floorplan-early` | the top's floorplan targets on its power grid: partition pins on top tracks in R0 and MY, row pin order, channels, pin sides |
| `make handoff`, `make pin-order` | the integrator's views and pin files, from the final databases |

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

# Desna-CE

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. It is built in ASAP7 as four instances of
the hardened partition `ce_chain`, one per receive chain, around the spine of the top level `desna_ce`. The RTL
is SystemVerilog, synthesis is OpenROAD-flow-scripts, and the later stages are the project's own Tcl.

![the assembled block, routed](runs/desna_ce_routed.png)

Both levels are signed off. One `make signoff` from a clean clone of 3b13e0a, with an empty build folder,
rebuilt both levels to GDS (partition eco_6, top route_17 with three ECO rounds, eco_11), signed them off, ran
the own checks and ended with exit status 0 in 4 hours 1 minute (runs/desna_ce_route.rst, "make signoff from
a clean clone, end to end"):

- `ce_chain`: SIGNOFF PASS, 29 checks, setup +4.6 ps at SS, hold +3.9 ps at FF, against its per-pin port
  budgets (doc/floorplan.rst, "Per-pin budgets"). Two separate builds of it gave the same final DEF.
- `desna_ce`: SIGNOFF PASS, 30 checks (`levels` included), setup +10.6 ps at SS, hold +8.3 ps at FF, no slew over 0.32 ns, with
  nothing on the pending list (signoff/pending is gone).
- Flat timing of both levels (`make flat-timing`): PASS in both modes, setup +6.2 ps at SS and hold +4.3 ps
  at FF in the functional mode, every scan input timed in the shift mode, and all 96 partition port rows at
  or above their budget (runs/budget_table.rst). The scan shift simulations of both levels, the four-state
  run, the budgets check and the targets check pass in the same command.

The benches catch 27 of 30 mutants at the top (22 by the main bench, which is what counts at a release).
The picture shows route_17 after eco_11.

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
| core clock, setup at SS with 5% OCV | 852.27 ps, WNS >= 0 | partition +4.6 ps; top +10.6 ps; flat +6.2 ps | make signoff from a clean clone of 3b13e0a (both sign-off runs and flat timing) |
| hold at FF, 8 ps uncertainty | WNS >= 0 | partition +3.9 ps; top +8.3 ps; flat +4.3 ps | as above |
| skew at port registers | at most 42.6 ps | partition 17.6 ps at SS, 13.8 ps at TT and FF; top 31.8 ps at SS, 18.2 ps at TT, 16.9 ps at FF | make signoff from a clean clone of 3b13e0a |
| clock slew | at most 60 ps | partition 40.4 ps; top 31.0 ps | as above |
| partition port budgets | flat slack at least the budget | 96 of 96 port rows met | runs/budget_table.rst (flat timing with the per-pin budgets, clean clone's databases) |
| AXI clock | 586.67 MHz, synchronous | `aclk` arrives 11.2 ps after `clk`'s mean at SS, 28.3 ps at FF | hand-off views of eco_11 |
| throughput | last matrix within 2,400 cycles of the last field sample | 2,109 cycles | bench run `workload` |
| symbol bus latency | exactly 2 cycles | 2 | bench run `workload` |
| matrix register to south port | at most 4 cycles | 4 (northern chains), 3 (southern) | `make check-targets` |
| partition size | about 26,000 cells (limit 52,000) | 44,498 synthesized, 48,171 routed | make signoff from a clean clone of 3b13e0a |
| die area | partition at most 19,500 um², top at most 100,000 um² | 19,235 um²; top 99,618 um² (307.464 x 324.0 um) | make signoff from a clean clone of 3b13e0a |
| utilization | 54% in the partitions | 51.9% routed | release run |
| channels between partitions | at most 12 um | spine 11.868 um, channel 10.80 um | top floorplan log |
| SLVT share | at most 25% of cells | 0.3% in the partition | `make check-targets` |
| static IR drop | 1% partition, 2% top | partition 0.534%; top VDD 1.28%, VSS 1.47% | make signoff from a clean clone of 3b13e0a |
| DRC, LVS | no marker | both pass on the partition and on the top | make signoff from a clean clone of 3b13e0a |
| scan | every chain shifts | 8 chains of the partition (6,907 flops); through the routed top 8 chains of 4,270 to 4,275 flops (34,174 scan flops) | make signoff from a clean clone of 3b13e0a (`make scan-sim-ce_chain`, `make scan-sim-desna_ce`) |
| mutants | 26 of 30 | partition passes; top 27 of 30 with the parity fault bench, 22 by the main bench alone (the three survivors change no port) | `signoff run --only design,bench,coverage,mutants` after the gate check |
| coverage | 90% of lines and branches | 99.6% of lines (1,092 of 1,096) and 99.2% of branches (504 of 508) at the top; 100% of both in the partition | make signoff from a clean clone of 3b13e0a |

## Release 1.0

Release 1.0 is the annotated tag `v1.0`. It holds the RTL, testbenches, constraints, flow, sign-off
configuration and records of both levels as they stood then; the figures above that name the release run are
that run's, and the others name the later run that measured them. Its sign-off state: `ce_chain` SIGNOFF PASS; `desna_ce` not signed off, with these items open in
signoff/pending:

| item | state in the release run |
|---|---|
| `desna_ce:slack` | setup -2.6 ps at SS at two endpoints behind `mat_ready` |
| `desna_ce:electrical` | slew over 0.32 ns at 40 symbol bus pins beside the spine (worst 0.467 ns) |
| `desna_ce:mutants` | 25 of 30 caught, 22 by the main bench alone (26 needed) |
| `flat_timing` | func setup -55.0 ps at SS on the scan links between partitions; 71 of 96 budget rows met |

The views for the integrator are not part of the repository; `make handoff` writes them from the release
run's databases, and *Desna-CE integration notes* describe them.

## Using it

The project needs these installed tools: Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), KLayout, Python 3 with NumPy, and `signoff`, the sign-off command
that judges the project's results. The ASAP7 platform comes from `FLOW_HOME`.

The test command, which CI runs:

    make test

It runs the reference model's self-checks, `signoff run --only` with lock, design, bench and mutants at
both levels (and coverage at the top), the budgets check, the partition's flow through placement with its
floorplan and placement checks, the top's synthesis and floorplan check, and `signoff run --early` on both
levels, with 8 threads for the flow.

`make signoff` rebuilds every level to GDS and runs the sign-off command and the project's own checks. The
partition's sign-off runs beside the top's build. `make signoff RELEASE=1` applies the release bars to both
levels (`signoff run --release`). The clean-clone runs are recorded in *desna_ce routing runs* and *ce_chain
clock tree and routing runs*.

Both levels' ECO stages run in three rounds on the routed database (`make eco-ce_chain`, `make
eco-desna_ce`): a full repair, then two sizing rounds. They repair slew and capacitance to 10% inside the
limits on nets of any pin count, and setup and hold to 10 ps (*Desna-CE physical plan*, "ECO margins"). Each
top round routes in an OpenROAD session of its own. When the router meets a pin without an access point
(DRT-1231), the session is started again, at most three times, with the named pins' nets unrouted, and the
log reports each restart. The rounds reroute the scan-enable nets next to every changed cell first, which
removed the cause seen in the partition (a new cell in the row above a scan flop's SE pin at the row edge).

The partition's port budgets are set per port group from the top's measured share of each path plus 10 ps
for the spread between builds and 10 ps of margin (*Desna-CE physical plan*, "Port budgets"). The
partition's flow and its sign-off read them, and the top's flow times its side flat at global route and in
each ECO round and repairs hold at the pin. `make budgets` writes the budgets files from runs/budget_basis.csv,
and `make budgets-check`, part of `make test` and `make own-checks`, fails when a committed file is not what
the basis gives, when the budget table was measured with other budgets files, or when a row keeps less than
10 ps.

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
| `make own-checks` | scan shift simulation, four-state run, flat timing, budgets check, SLVT share, matrix latency, channels |
| `make budgets`, `make budgets-check` | write the partition's port budgets from the basis, or check the budgets files and the budget table against it |
| `make check-top-floorplan-early` | the top's floorplan targets on its power grid: partition pins on top tracks in R0 and MY, row pin order, channels, pin sides |
| `make handoff`, `make pin-order`, `make handoff-compare` | the integrator's views and pin files from the final databases, and the timing model against flat timing |
| `make aclk-window` | how late and how early `aclk` may arrive against `clk` at the pins, on the final databases |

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

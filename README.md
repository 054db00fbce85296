# Desna-CE

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. It is built in ASAP7 as four instances of
the hardened partition `ce_chain`, one per receive chain, around the spine of the top level `desna_ce`. The RTL
is SystemVerilog, synthesis is OpenROAD-flow-scripts, and the later stages are the project's own Tcl.

![the assembled block, routed](runs/desna_ce_routed.png)

The sources on main are release 1.2's design (DROP_CAUSE at 0x28 and the ID 0x44430002, now in rtl/ itself)
with four defects at the ports repaired: a new field's first taps were written to the address that the
previous packet's cover pass was reading (ce_accumulator), the bins after a core reset whose first packet was
aborted were numbered 1 to 127, 0 (ce_merge), fields were grouped into packets by the combiner's state
instead of by their start, which lost or miscounted packets (ce_noise_combiner), and the AXI port took a
request while the register logic was in the core reset (ce_axi_regs and the top's reset registers). For
the last of these the core reset now takes four `clk` cycles from `rst_n` to every `clk` flip-flop instead
of three, so that the ready flags see it coming from the synchronizer's output while the synchronizer's first
stage feeds only its second. Fields are grouped by their start, and a chain that begins a field while it
already has one in the packet opened last opens the next packet, so a good packet that follows a short one
within 8 cycles is no longer lost. Each repair has a bench run that fails on the design before it (*Desna-CE
verification*). Both levels were laid out anew from these sources with the project's flow, without an ECO,
and both are signed off (below).

Release 1.2 (tag `v1.2`, *Desna-CE releases*) is the last release, made as an ECO on release 1.1's routed top.
Its patches and scripts are no longer needed by the new layout and stay in the tree outside the build and CI:
eco/ (with eco/eco.mk, which was mk/eco.mk), flow/scripts/eco_drop_cause.tcl, eco_size.tcl, eco_finish.tcl
and eco_picture.tcl, scripts/eco_cones.py, flow/desna_ce_eco/, designs/desna_ce_eco.json and
signoff/desna_ce_eco.toml. They run at commit 696aec9.

State of the layout of the repaired sources:

| level | run | state |
|---|---|---|
| `ce_chain` | repair_aea2d82, rebuilt in make_signoff_f7393c6 | SIGNOFF PASS, 29 checks (inside make_signoff_f7393c6, on the sources of a768799, since the partition's sign-off also reads the top's RTL); setup +2.3 ps at SS, hold +7.7 ps at FF, port skew 20.1 ps, on 131.760 x 140.400 um (18,499 um²) at 54.7% utilization |
| `desna_ce` | make_signoff_f7393c6 (repair_a768799 rebuilt) | SIGNOFF PASS, 29 checks (signoff_f7393c6, and signoff_power_e27dc4f with each partition's power at its measured 83.42 mW, both `--record`); setup +10.9 ps at SS, hold +10.0 ps at FF, port skew 16.4 ps, on 297.000 x 326.160 um (96,869.5 um²); flat timing and every own check pass |

The top runs of these sources are recorded in *desna_ce routing runs*, "The repaired RTL". The first five
did not reach a signed-off database. repair_35ef940 and repair_f8ac896 were stopped on flat timing at the
partitions' `rst_n` (the AXI readies' loads pulled the core reset synchronizer to the north edge, fixed by
holding it in the channel's middle, c908d5f). repair_c908d5f stopped on DRT-1231 in its first ECO round,
which the routing sessions now clear by freeing the nets around the failing pin (3578ca6). repair_3578ca6
reached GDS, but its sign-off failed the crossings check because the synchronizer's first stage fed the AXI
ready flags, so the core reset now takes four cycles (f7ef735). repair_f7ef735 stopped in its second ECO round
when global routing overflowed in the north band, which the AXI inputs' hold buffers filled to 70%. The AXI
ports and resets are now spread along the north edge (4bf2862), and repair_4bf2862 routed all three ECO rounds
without overflow, ended at setup +10.9 ps and hold +10.0 ps in the flow, and was signed off (signoff_4bf2862).
Its sources still grouped a good packet that began within 8 cycles of a short one into the short one's packet,
so the combiner was repaired again (a768799) and the top laid out again from synthesis (repair_a768799). That
run's last ECO round left one inverter input at 323.2 ps against the 320 ps slew limit, and a stage now swaps
such a driver to a faster threshold voltage in place (caaa6fb). The machine was then laid anew without the
build cache, and `make signoff` at f7393c6 rebuilt both levels from an empty build folder
(make_signoff_f7393c6), with repair_aea2d82's and repair_a768799's figures at every stage.

CI (`.ci/run` in a clean clone with an empty HOME) passed all 11 steps on a768799 in 22 minutes (run
ci_a768799), on f7393c6 in 20 minutes (run ci_f7393c6) and on a22dd6e, with this layout's budget table, in 15
minutes (run ci_a22dd6e), on bc245fa, with the case generator's field check and the partitions' measured power,
in 22 minutes (run ci_bc245fa), and on 409728a, whose `core_reset` run also resets a read-out that flows, in 16
minutes (run ci_409728a). Its sign-off of the top's sources (`signoff run --only
lock,design,bench,coverage,mutants`) passed in ci_409728a: the benches catch 27 of 30 mutants (2 more proved
equivalent) and the control draw 20 of 20; the main bench alone catches 22, which is below the release bar of
26. Coverage is 99.5% of lines (1,133 of 1,139) and 99.0% of branches (521 of 526).

The bench gained that read-out reset (409728a) after the layouts above were signed off, and neither level has
been signed off again since: the sign-off runs in the table used the bench before it, so their gate-level
simulations (the gatesim check) have not played the new phase on the netlists. The RTL and the layouts are
unchanged, and CI's sign-off of the sources runs the new bench at both levels (ci_409728a).

RTL freeze: the RTL was frozen at commit 69fc8c7 (the delay line as a packed array). Changes since, each
with the report that called for it:

- reset entry, 30-bit `nf_level`, per-component row shift copies, no `test_mode` on the partition
  (2045c62: partition sign-off eco_2, setup -69.3 ps at 194 endpoints from `rst_n` into the clock-gate
  enables, and 8 pins at 0.3213 ns on the shared row-shift select; top sign-off route_4, 8 untimed
  endpoints behind the tied `nf_level[31:30]`)
- the transform's zero flags copied per operand half (8f80f7e: partition sign-off eco_3, -8.1 ps at four
  endpoints behind `lower_zero`'s 52-load net)
- DROP_CAUSE from release 1.2's patches (f5fa1b2), and the repairs of the four port defects (a2b3452)
- a copy of the core reset synchronizer's second stage for the AXI readies (f8ac896: top run repair_35ef940,
  flat setup -111.2 ps at `u_chain1` `rst_n` after the route)
- the core reset's spread register, four cycles from `rst_n` to every flop, with the synchronizer's first
  stage feeding only its second (f7ef735: sign-off of repair_3578ca6, crossings check)
- a chain that begins again within a packet's 8-cycle span opens the next packet (a768799: a good packet
  after a short one was lost at the ports of repair_4bf2862's sources)

## Targets and results

Figures from the partition rest on the fakeram and fakeregfile models, which have a typical view only, and
are estimates where a path touches a memory. The figures are those of the repaired sources as rebuilt by
make_signoff_f7393c6: the partition (the figures of repair_aea2d82), the top with its sign-off
signoff_f7393c6, and the own checks on both levels' final databases (flat_f7393c6).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 852.27 ps, WNS >= 0 | partition +2.3 ps; top +10.9 ps; flat +2.3 ps (inside the partition) | make_signoff_f7393c6; signoff_f7393c6; flat_f7393c6 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | partition +7.7 ps; top +10.0 ps; flat +8.8 ps | as above |
| skew at port registers | at most 42.6 ps | partition 20.1 ps at SS, 18.4 ps at TT, 17.6 ps at FF; top 16.4, 15.4 and 14.5 ps | make_signoff_f7393c6; signoff_f7393c6 |
| clock slew | at most 60 ps | partition 44.9 ps; top 39.4 ps | as above |
| partition port budgets | every budgeted check keeps 10 ps | 2,296 of 2,296, least 10.8 ps (`u_chain3` `smp_valid`, hold) | runs/budget_table.rst (flat_f7393c6) |
| AXI clock | 586.67 MHz, synchronous | `aclk` window 179.9 ps late and 30.4 ps early at SS, 128.3 ps late and 11.0 ps early at FF (*Desna-CE integration notes*) | runs/aclk_window.rst (flat_f7393c6) |
| throughput | last matrix within 2,400 cycles of the last field sample | 2,109 cycles | bench run `workload` (signoff_f7393c6) |
| symbol bus latency | exactly 2 cycles | 2 | bench run `workload` (signoff_f7393c6) |
| matrix register to south port | at most 4 cycles | 4 (northern chains), 3 (southern) | `make check-targets` (flat_f7393c6) |
| partition size | about 26,000 cells (limit 52,000) | 44,252 synthesized, 49,321 routed | make_signoff_f7393c6 |
| die area | partition at most 18,850 um², top at most 97,900 um² | 18,499 um² (131.760 x 140.400 um); top 96,869.5 um² (297.000 x 326.160 um) | make_signoff_f7393c6; signoff_f7393c6 |
| utilization | 54% in the partitions | 54.7% routed | make_signoff_f7393c6 |
| channels between partitions | at most 12 um | spine 11.880 um, channel 10.800 um | `make check-targets` (flat_f7393c6) |
| SLVT share | at most 25% of cells | 1.6% in the partition, 0.3% of the top's own cells, 1.4% assembled | `make check-targets` (flat_f7393c6) |
| static IR drop | 1% partition, 2% top | partition VDD 0.534%, VSS 0.506%; top VDD 1.31%, VSS 1.32% | make_signoff_f7393c6; signoff_power_e27dc4f |
| DRC, LVS | no marker | both pass at both levels | make_signoff_f7393c6; signoff_f7393c6 |
| scan | every chain shifts | 8 chains of the partition (6,928 flops, 866 a chain); through the top 8 chains of 4,285 or 4,286 flops, 34,286 in all | `make scan-sim-ce_chain` and `make scan-sim-desna_ce` (flat_f7393c6) |
| four-state reset | every control output known after reset | pass on the repaired RTL | `make xcheck` |
| mutants | 26 of 30 | partition 28 of 30; top 27 of 30 with the parity fault bench, 22 by the main bench alone (which binds at a release) | make_signoff_f7393c6; signoff_f7393c6 |
| coverage | 90% of lines and branches | 99.5% of lines (1,133 of 1,139) and 99.0% of branches (521 of 526) at the top; 100% of both in the partition | signoff_f7393c6; make_signoff_f7393c6 |

The partition does not reach the 10 ps setup margin that its ECO rounds repair to (+2.3 ps, repair_aea2d82),
and flat timing of the assembled block inherits it. The top's rounds reached it (+10.9 ps in the flow). The
top's power, 345.1 mW at TT on the workload (signoff_power_e27dc4f), is an estimate: it counts each partition at
the 83.42 mW that the partition's own sign-off measures, and the memories have typical models only. Byte-identical rebuilds were shown for release
1.1 and 1.2 (*Repeatability of the flow*). make_signoff_f7393c6 rebuilt the repaired sources on a new machine
with the figures of the earlier runs at every stage; those runs recorded no hash of their layouts, so the
rebuild is compared by figures only.

The pictures show the top of the repaired sources (runs/desna_ce_routed.png and runs/desna_ce_placed.png,
make_signoff_f7393c6), release 1.2's ECO (runs/desna_ce_eco.png) and the partition (runs/ce_chain_placed.png
and runs/ce_chain_routed.png, repair_aea2d82, which the rebuild drew again byte for byte).

## Releases

Release 1.2 (tag `v1.2`) is the last release: commit 7429aec, release run release_62fa19a, an ECO on release
1.1's routed top (*Desna-CE releases*). Its partition and release 1.1's top were rebuilt byte for byte on a new
machine in its release run, and it was open at the release bars on the mutant bar of the top (23 of 30 by the
main bench alone) and on the ECO margins of 10 ps. Release 1.1 (tag `v1.1`, commit 598ceb5, release run
release_598ceb5) is release 1.2 without the ECO. Release 1.0 (tag `v1.0` on a5a3b93) held the top open on
slack, electrical and mutants. The sources on main after release 1.2 have no tag and no release run.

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

`make signoff` rebuilds every level to GDS and runs the sign-off command and the project's own checks,
hand-off views and `aclk` window included. Work that only reads a finished database runs beside the next
build: the partition's sign-off beside the top's build, and the top's sign-off beside the own checks, each
with its log under build/signoff. `make signoff RELEASE=1` applies the release bars to both levels (`signoff
run --release`). The runs are recorded in *desna_ce routing runs* and *ce_chain clock tree and routing runs*.

The partition's ECO stage runs in four rounds on the routed database (`make eco-ce_chain`): a full repair, a
sizing round, a second full repair and a last sizing round. The top's runs in three (`make eco-desna_ce`): a
full repair, then two sizing rounds, and a last stage swaps any driver that the last reroute left over the
slew limit to a faster threshold voltage in place. They repair slew and capacitance to 10% inside the
limits on nets of any pin count, and setup and hold to 10 ps (*Desna-CE physical plan*, "ECO margins"). Each
top round routes in an OpenROAD session of its own. Unchanged cells stay where they are in every round, so
legalization moves only new and resized cells, and the rounds reroute the scan-enable nets next to every
changed cell first. Those two removed the causes of DRT-1231 (a pin without an access point) that the
builds met: unchanged flops moved by legalization, and a new cell in the row above a scan flop's SE pin at
the row edge. The restart stays as a guard: when the router meets DRT-1231, the session is started again,
in up to six sessions, with the named pins' nets and the nets of every cell within 2 um of them unrouted,
and the log reports each restart. No round of top_598ceb5 needed it; the first round of repair_3578ca6
routed in its fifth session, after four pins of unchanged flops had lost their access points, and those of
repair_4bf2862, repair_a768799 and make_signoff_f7393c6 in their second.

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
| `make own-checks` | scan shift simulation, four-state run, flat timing, budgets check, SLVT share, matrix latency, channels, hand-off views and their comparison, `aclk` window |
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
- doc/releases.rst: the releases, their commits, release runs and open items
- eco/: release 1.2's ECO, kept for reference outside the build and CI (see "Releases")
- runs/: run records and pictures, release 1.2's ECO in runs/desna_ce_eco.rst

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

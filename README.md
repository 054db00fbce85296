# Desna-CE

Desna-CE is the channel estimator of a 4x4 MIMO single-carrier modem that bonds two 60 GHz channels. It takes
four receive chains at 3.52 GS/s, three samples a cycle on a 1,173.33 MHz core clock, and for every packet it
returns 128 bin matrices, one 4x4 complex matrix per frequency bin. It is built in ASAP7 as four instances of
the hardened partition `ce_chain`, one per receive chain, around the spine of the top level `desna_ce`. The RTL
is SystemVerilog, synthesis is OpenROAD-flow-scripts, and the later stages are the project's own Tcl.

![the assembled block, routed](runs/desna_ce_routed.png)

Release 1.2 (tag `v1.2`, *Desna-CE releases*) is the released state. It adds one register, DROP_CAUSE at
0x28, which tells firmware why packets were dropped, and the ID 0x44430002 (*Desna-CE interface*,
"Registers"). It is made as an ECO on release 1.1's routed top with the partitions and their views
untouched: the RTL, model and testbench changes are patches in eco/ that `make eco-source` applies to a
copy, and `make eco-drop-cause final-desna_ce_eco` patches the released database (*Release 1.2 ECO runs*).
Its design is commit 7429aec.

Its release run, release_62fa19a, was `make signoff RELEASE=1` as one command in a clean clone of 62fa19a
with an empty build folder and an empty HOME, on 8 threads (7 at the top), on a machine laid anew since
release 1.1 (AMD EPYC, 15 cores). It ended after 5 h 58 min with exit status 2, for the mutant bar of both tops. It rebuilt the final DEF and netlists of the partition and
of release 1.1's top byte for byte (sha256 of the final DEF beginning 5108b835cee57024 and
b6a658ee8e3c91fd), and the ECO's byte for byte those of its first build, eco_7429aec (574682c0067c8ba3).
That is the first rebuild on another machine since the clock-tree stage was made to repeat (*Repeatability
of the flow*, "A rebuild on a new machine").

| configuration | at the release bars (release_62fa19a) | at the normal bars |
|---|---|---|
| `ce_chain`, the partition | SIGNOFF PASS, 29 checks; setup +8.6 ps at SS, hold +6.3 ps at FF, at 54.1% routed utilization in 18,552 um² | SIGNOFF PASS (make_signoff_80e7eca, same databases) |
| `desna_ce_eco`, release 1.2's top | SIGNOFF FAIL on `mutants` alone: 23 of 30 caught by the main bench, 3 others proved equivalent, 26 needed; setup +1.8 ps at SS, hold +8.4 ps at FF, port skew 24.8 ps at SS, on a die of 97,104 um² | SIGNOFF PASS, 30 checks, 27 of 30 mutants with the parity fault bench (eco_7429aec, same databases) |
| `desna_ce`, release 1.1's top | SIGNOFF FAIL on `mutants` alone: 23 of 30 by the main bench, 3 others proved equivalent; setup +2.7 ps at SS, hold +8.5 ps at FF | SIGNOFF PASS, 28 checks (top_598ceb5, same databases) |

The own checks pass on release 1.2's final database (release_62fa19a, and eco_7429aec on the same
databases): flat timing of both levels (`make own-checks-eco`) gives setup +3.8 ps at SS and hold +6.3 ps
at FF in the functional mode, every one of the 34,179 SI pins timed in the shift mode, and all 2,296
budgeted port checks keep at least 10 ps (least 11.3 ps, `u_chain3` `smp_valid` hold); the scan shift
simulation passes through all 8 chains with the new lengths (chain 3 4,274 flops, chain 5 4,276), and the
four-state run, the targets, the hand-off views and their comparison pass too. All of them passed again inside the release run itself.

What the sign-off leaves at its worst item, against the limit or the ECO stages' margin (*Desna-CE
physical plan*, "ECO margins"):

| item | `ce_chain` (release_62fa19a) | `desna_ce_eco` (release_62fa19a) |
|---|---|---|
| setup at SS | +8.6 ps (ECO margin 10 ps) | +1.8 ps at the scan link from `u_chain3` to `u_chain2` (ECO margin 10 ps) |
| hold at FF | +6.3 ps (ECO margin 10 ps) | +8.4 ps (ECO margin 10 ps) |
| slew | 0.2868 ns of 0.32 ns, 10.4% left | 0.3155 ns of 0.32 ns at `wire9061/A`, the input of a repeater (BUFx12f) that the ECO added, 1.4% left; clock pins 41.2 ps of 60 ps |
| capacitance | 13.39 fF of 23.04 fF | 4.86 fF of 23.04 fF |

Neither level reaches the 10 ps setup and hold margins that its ECO rounds repair to, so the margins are
targets that the last round did not fully meet, not figures that a rebuild is known to keep. The top's
worst setup path is a scan link between two partitions, which only shifts data but is timed in the
functional mode through the partitions' timing views; sizing could not shorten it further, and release
1.2's incremental route took 0.9 ps from it.

What has been shown of repeatability: two clean clones on the machine of release 1.1 and one on the new
machine of release 1.2's release run gave byte-identical final DEF and netlists at both levels, at 8
threads (7 at the top), and the partition's clock-tree stage run twice on one placed database gave
identical databases (*Repeatability of the flow*). Tools of other versions and other thread counts were not
tried.

The benches catch 27 of 30 mutants at the top with the parity fault bench, and 23 by the main bench alone
at the release bars, which is what counts at a release. The pictures show the final databases of
make_signoff_80e7eca (runs/ce_chain_placed.png) and top_598ceb5, which release_62fa19a rebuilt byte for
byte, and the ECO's new cells and routed nets (runs/desna_ce_eco.png).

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
the flat figures on both levels' netlists and parasitics. They are release 1.2's: the partition's and the
top's (`desna_ce_eco`) from the release run release_62fa19a (commit 62fa19a, design 7429aec), whose
databases are byte for byte those of make_signoff_80e7eca and eco_7429aec; the own checks' from
eco_7429aec and from the same checks run again on release_62fa19a's ECO database.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 852.27 ps, WNS >= 0 | partition +8.6 ps; top +1.8 ps; flat +3.8 ps | sign-off of each configuration; flat timing (`make own-checks-eco`) |
| hold at FF, 8 ps uncertainty | WNS >= 0 | partition +6.3 ps; top +8.4 ps; flat +6.3 ps | as above |
| skew at port registers | at most 42.6 ps | partition 18.2 ps at SS, 17.6 ps at TT, 17.2 ps at FF; top 24.8, 22.3 and 20.3 ps | sign-off of each configuration |
| clock slew | at most 60 ps | partition 41.5 ps; top 41.2 ps | sign-off of each configuration |
| partition port budgets | every budgeted check keeps 10 ps | 2,296 of 2,296, least 11.3 ps | flat timing (runs/desna_ce_eco_budget_table.rst) |
| AXI clock | 586.67 MHz, synchronous | see *Desna-CE integration notes*, "Clocks" and "Release 1.2", for the `aclk` window (240.7 ps late, 24.9 ps early at SS) | `make own-checks-eco` (runs/desna_ce_eco_aclk_window.rst) |
| throughput | last matrix within 2,400 cycles of the last field sample | 2,109 cycles | bench run `workload` |
| symbol bus latency | exactly 2 cycles | 2 | bench run `workload` |
| matrix register to south port | at most 4 cycles | 4 (northern chains), 3 (southern) | `make check-targets` on the ECO's synthesis |
| partition size | about 26,000 cells (limit 52,000) | 44,498 synthesized, 48,692 routed | release_62fa19a |
| die area | partition at most 18,850 um², top at most 97,900 um² | 18,552 um² (132.138 x 140.4 um); top 97,104 um² (297.720 x 326.160 um) | release_62fa19a |
| utilization | 54% in the partitions | 54.1% routed | release_62fa19a |
| channels between partitions | at most 12 um | spine 11.844 um, channel 10.80 um | `make check-targets` on the ECO's database |
| SLVT share | at most 25% of cells | 0.5% in the partition, 0.3% of the top's own cells (112 of 32,550), 0.5% assembled | `make check-targets` on the ECO's database |
| static IR drop | 1% partition, 2% top | partition VDD 0.534%, VSS 0.506%; top VDD 1.24%, VSS 1.32% | sign-off of each configuration |
| DRC, LVS | no marker | both pass on the partition and on the top | sign-off of each configuration |
| scan | every chain shifts | 8 chains of the partition (6,907 flops); through the routed top 8 chains of 4,270 to 4,276 flops (34,179 scan flops) | `make scan-sim-ce_chain`; `make scan-sim-desna_ce` on the ECO's netlist |
| mutants | 26 of 30 | partition 28 of 30; top 27 of 30 with the parity fault bench (eco_7429aec), 23 by the main bench alone (release_62fa19a) | sign-off of each configuration |
| coverage | 90% of lines and branches | 99.8% of lines (1,104 of 1,106) and 99.4% of branches (509 of 512) at the top; 100% of both in the partition | sign-off of each configuration |

## Releases

Release 1.2 (tag `v1.2`) is the released state given above: commit 7429aec, release run release_62fa19a.
Open at this release: the mutant bar at the top, where the main bench alone catches 23 of 30 against 26
(four of the seven it leaves are caught by the parity fault bench, which does not count at a release); the
ECO margins of 10 ps, which the top's scan link (+1.8 ps) and the partition (+8.6 ps setup, +6.3 ps hold)
do not reach; and repeatability shown on two machines of one kind only (*Desna-CE releases*).

Release 1.1 (tag `v1.1`, recorded in *Desna-CE releases*) is release 1.2 without the ECO. Its design is commit
598ceb5, and its release run (release_598ceb5) was `make signoff RELEASE=1` as one command in a clean clone
of 598ceb5 with an empty build folder and an empty HOME. That run rebuilt both levels to final layouts and
netlists byte for byte equal to those of make_signoff_80e7eca and top_598ceb5, and ended with exit status 2
after 4 h 9 min, on the top's release bars:

| level or check | state at the release bars |
|---|---|
| `ce_chain` | SIGNOFF PASS, 28 checks |
| `desna_ce` | SIGNOFF FAIL on `mutants`: 23 of 30 caught by the main bench alone (26 needed), 3 others proved equivalent; every other design check passed |
| `desna_ce` `record` | failed in that run, because runs/signoff.csv at 598ceb5 still held the earlier build's top figures (die 99,618 um²); it has since been written from top_598ceb5's identical databases |
| own checks | pass: flat timing with the same figures, and a budget table byte for byte the committed one |

Open items of release 1.1: the mutant bar at the top, which needs a parity fault run in the main bench that
the sign-off's design check rejects as a bench reaching inside the design (`bench/inside`), so the parity
fault bench stands in outside the release bar; the ECO rounds' 10 ps setup and hold margins, which the last
rounds did not fully reach; and a rebuild on another machine since the clock-tree stage was made to repeat,
which release 1.2's release run has since made.

Release 1.0 (tag `v1.0` on a5a3b93) held the top open on slack, electrical and mutants.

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
full repair, then two sizing rounds. They repair slew and capacitance to 10% inside the
limits on nets of any pin count, and setup and hold to 10 ps (*Desna-CE physical plan*, "ECO margins"). Each
top round routes in an OpenROAD session of its own. Unchanged cells stay where they are in every round, so
legalization moves only new and resized cells, and the rounds reroute the scan-enable nets next to every
changed cell first. Those two removed the causes of DRT-1231 (a pin without an access point) that the
builds met: unchanged flops moved by legalization, and a new cell in the row above a scan flop's SE pin at
the row edge. The restart stays as a guard: when the router meets DRT-1231, the session is started again,
at most three times, with the named pins' nets unrouted, and the log reports each restart. No round of
top_598ceb5 needed it.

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

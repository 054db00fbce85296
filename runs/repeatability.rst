Repeatability of the flow
=========================

A clean clone of e0ef0ea was built on another machine of the same kind with an empty build folder and an
empty HOME, as one ``make signoff`` at 8 threads (7 at the top). It ended with exit status 2 after 3 h 51 min,
against exit status 0 for the clean clone of 3b13e0a on this machine (make_signoff_3b13e0a), whose flow
inputs are the same. The partition still signed off, but the top failed ``electrical`` on 9 pins over 0.32 ns
at SS (worst ``scan_enable_buffer_400/A`` at 0.3255 ns), and 10 of the 96 budget rows failed: ``smp_data[30]`` hold at all four positions, ``nf_level`` hold at
``u_chain0`` to ``u_chain2``, ``row_data`` hold at ``u_chain2`` and ``u_chain3``, and ``scan_in[2]`` setup at
``u_chain2``.

=======================================  ============================  ============================
figure                                   make_signoff_3b13e0a          rebuild of e0ef0ea
=======================================  ============================  ============================
sha256 of build/ce_chain/1_synth.v       321d9f70e83e7197...           321d9f70e83e7197...
partition HPWL after detailed placement  200,863.3 um                  200,863.3 um
partition global route at placement      304,322 um                    304,322 um
partition routed vias (route stage)      466,718                       467,595
partition first ECO round                setup -11.9 ps, hold +6.0 ps  setup -23.3 ps, hold +5.2 ps
partition cells at the end               48,171                        48,145
top ECO rounds                           DRT-1231 in round 2           DRT-1231 in round 1
top sign-off                             PASS                          FAIL (electrical)
=======================================  ============================  ============================

Where the builds part
---------------------

Synthesis and placement agree, and the partition's routed via count does not, so we repeated the stages in
between on this machine from make_signoff_3b13e0a's databases, at 8 threads as in the flow.

- Detailed routing of the same groute.odb again gave 466,718 vias, exactly the first run's count.
- The clock-tree stage (cts.tcl) run again on the same place.odb did not repeat. Every cell had the same
  place, master and connections, but two cells were mirrored differently (``u_golay/u_delay_stage5/_283_``
  and ``u_golay/u_delay_stage5/g_history.history[51]$_DFF_P_``), and the HPWL after mirroring was 212,518.5
  against 212,519.0 um. Every later stage starts from that difference.
- Two runs of the stage up to just before ``optimize_mirroring`` gave identical databases. Mirroring either
  of them in a new OpenROAD process, in one thread, gave the same orientations four times out of four, and
  those of place.odb six times out of six with 1 and with 8 threads. Inside the stage, after its
  multi-threaded repair and legalization, it chose differently from run to run.

So the tool's mirroring breaks ties between equal gains by an order that depends on the process's history,
as far as these runs show, and the two machines took different choices at the clock-tree stage. Detailed
routing repeats on one machine. Whether it does across two hosts was not shown.

The fix is the project's: the partition's placement and clock-tree stages and the top's placement stage
write their database, mirror it in a new single-threaded OpenROAD process (flow/scripts/mirror.tcl) and take
over the orientations. With that, the clock-tree stage run twice on the new outline's place.odb gave the same
database: no cell differed in place, orientation, master or connection, and both logs read 15,604 cells
mirrored, setup -2.3 ps and hold +2.0 ps.

What this does not show: the stages were repeated on one machine only, so a host-dependent difference after
the clock tree (in detailed routing or extraction) cannot be ruled out. The budgets and ECO margins of
*Desna-CE physical plan* are sized to absorb the spread that the rebuild showed.

Two sessions after the fix
--------------------------

The clean clone of 80e7eca (make_signoff_80e7eca, empty build folder and HOME, 8 threads) built the
partition again in a new session on this machine. Every stage that the earlier session had built from the
same inputs came out with the same figures: placement (setup -23.8 ps, 44,336 cells, 51.5%), the clock tree
(setup -2.3 ps, hold +2.0 ps, 48,157 cells), global routing (setup -32.6 ps, hold +10.0 ps), detailed
routing (471,878 vias) and the first ECO round (setup -12.9 ps, hold +6.2 ps, 48,679 cells). Synthesis gave
the netlist of the rebuild on the other machine (sha256 beginning 321d9f70e83e7197). A whole build on
another machine has not been made since the fix.

Two clean clones, final layouts compared
----------------------------------------

The clean clone of make_signoff_80e7eca built the partition in one session, and its top was built again in
the next session from the clock-tree stage at 598ceb5 (top_598ceb5). A second clean clone, of 598ceb5, ran
``make signoff RELEASE=1`` as one command in that later session (release_598ceb5), on the same thread counts.
The final DEF and netlist of both levels came out byte for byte equal (sha256 of the partition's final.def
beginning 5108b835cee57024, of the top's b6a658ee8e3c91fd), and so did the budget table of flat timing. Both
clones ran on this machine; a rebuild on another machine has still not been made since the fix.


A rebuild on a new machine
--------------------------

The release run of release 1.2 (release_62fa19a, *Release 1.2 ECO runs*) ran on a machine laid anew since
release 1.1: the build cache that the earlier sessions had left was gone, and the machine had been started
two minutes before the run. ``lscpu`` gave "AMD EPYC", 15 cores, one thread a core; the record of
release_598ceb5 names no CPU model, so whether the host's processor differs is not known, but the machine
is not the one on which release 1.1 was built. This is the first rebuild on another machine since the
clock-tree fix. At the same thread counts (8, and 7 at the top) it repeated every stage that can be
compared: synthesis (sha256 beginning 321d9f70e83e7197), the partition's placement (setup -23.8 ps, 44,336
cells, 51.5%), clock tree (setup -2.3 ps, hold +2.0 ps, 48,157 cells), global routing (setup -32.6 ps, hold
+10.0 ps) and detailed routing (471,878 vias), and the final DEF and netlist of the partition, of release
1.1's top and of release 1.2's ECO, byte for byte. The flat budget tables of both tops came out byte for
byte the committed ones.

What this does not show: both machines are of the same kind, with the same tool versions; a host with
other tools or another thread count was not tried.

The repaired sources on a new machine
-------------------------------------

The machine was laid anew again before make_signoff_f7393c6 (*desna_ce routing runs*), with an empty build
cache; ``lscpu`` gave "AMD EPYC", 15 cores, as before. ``make signoff`` at the same thread counts rebuilt the
partition with every figure of repair_aea2d82 (44,252 cells synthesized, each ECO round's slack, 49,321
cells and 475,046 vias, and the sign-off figures) and the top with every figure of repair_a768799, made on the
machine before: each stage's setup and hold, the budget counts, the DRT-1231 of the first ECO round at the
same pin, the last round's one slew violation and the same swap. Neither earlier run recorded the hash of its
final DEF, so the layouts are compared by their figures. For the next rebuild the sha256 of this run's final.def
begins a3dc165c7701d40d (partition) and b4de3e9adce06fa7 (top).

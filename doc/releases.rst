Desna-CE releases
=================

Each release is an annotated tag. A clone of the repository may carry no tags, so each release is recorded
here as well, with the commit whose figures it gives, the run that signed it off and what was open.

After release 1.2
-----------------

The sources on main after release 1.2 carry DROP_CAUSE in rtl/ itself, with four defects at the ports
repaired: a new field's first taps written while the previous packet's cover pass held the accumulator's
address register, bin numbers after a core reset whose first packet was aborted, fields grouped into packets
by the combiner's state rather than by their start, and AXI requests taken while the register logic was in
the core reset (*Desna-CE specification*, "Packet control" and "Merge", and *Desna-CE interface*, "AXI4-Lite
port"). For the last of these the core reset now takes four ``clk`` cycles from ``rst_n`` to every ``clk``
flip-flop instead of three: a spread register follows the synchronizer, so that the AXI ready flags see the
reset coming from the synchronizer's output while its first stage feeds only its second (*Desna-CE
specification*, "Clocks, resets and modes"). Fields are grouped into packets by their start, and a chain that
begins a field while it already has one in the packet opened last opens the next packet (*Desna-CE
specification*, "Packet control"). Both levels were laid out anew from these sources, without an ECO, and
signed off, both rebuilt from an empty build folder by ``make signoff`` in run make_signoff_f7393c6 (top
sign-off run signoff_f7393c6). The ECO of release 1.2 (eco/ with
eco/eco.mk, flow/scripts/eco_drop_cause.tcl, eco_size.tcl, eco_finish.tcl and eco_picture.tcl,
scripts/eco_cones.py, flow/desna_ce_eco/, designs/desna_ce_eco.json and signoff/desna_ce_eco.toml) is no
longer needed, stays in the tree outside the build and CI, and runs at commit 696aec9. This state has no tag
and no release run; the README gives its runs and what is open.

Release 1.2
-----------

Tag ``v1.2``. Release 1.2 adds DROP_CAUSE at 0x28 and the ID 0x44430002 (*Desna-CE interface*, "Registers"),
made as an ECO on release 1.1's routed top with the partitions and their views untouched (*Release 1.2 ECO
runs*). The partition and release 1.1's top are those of release 1.1, byte for byte.

=====================  ========================================================================================
commit of the design   7429aec (the ECO stage and its configuration; later commits change documents, run
                       records, the ECO picture's script and the order in which ``make signoff`` runs its
                       steps)
release run            release_62fa19a: ``make signoff RELEASE=1`` as one command in a clean clone of 62fa19a,
                       with an empty build folder and an empty HOME, 8 threads (7 at the top), on a machine
                       laid anew since release 1.1 (AMD EPYC, 15 cores); exit status 2
                       after 5 h 58 min, for the mutant bar of both tops
rebuild                final DEF and netlists of ``ce_chain`` and of release 1.1's top byte for byte those of
                       release_598ceb5 (sha256 beginning 5108b835cee57024 and b6a658ee8e3c91fd), and the
                       ECO's byte for byte those of eco_7429aec (574682c0067c8ba3 and 951d3e364fc22f16)
``ce_chain``           SIGNOFF PASS at the release bars, 29 checks; setup +8.6 ps at SS, hold +6.3 ps at FF
``desna_ce``           release 1.1's top: SIGNOFF FAIL at the release bars on ``mutants`` alone (23 of 30
                       caught by the main bench, 3 others proved equivalent, 26 needed); every other check
                       passed, ``record`` too; setup +2.7 ps at SS, hold +8.5 ps at FF
``desna_ce_eco``       release 1.2's top: SIGNOFF FAIL at the release bars on ``mutants`` alone (23 of 30
                       caught by the main bench, 3 others proved equivalent, 26 needed); every other check
                       passed, ``frozen`` and ``record`` too; setup +1.8 ps at SS, hold +8.4 ps at FF, port
                       skew 24.8 ps. At the normal bars it gave SIGNOFF PASS with 30 checks on the same
                       databases (eco_7429aec, ``--record``), 27 of 30 mutants with the parity fault bench
own checks             pass in the release run on both tops' databases: flat timing setup +3.8 ps at SS and
                       hold +6.3 ps at FF, all 2,296 budgeted port checks keep at least 10 ps (least 11.3 ps
                       on release 1.2's), scan shift through every chain with the new lengths, four-state
                       run, targets, hand-off views and their comparison, ``aclk`` window
=====================  ========================================================================================

Open at this release:

- Mutants at the top's release bar, in both top configurations: the main bench alone catches 23 of 30,
  against 26. Of the seven that it leaves in release 1.2's draw, four are caught by the parity fault bench
  at the normal bars (two in PARITY_ERRORS, the reset term of a row clock gate and chain 3's threshold reset
  copy), and three survive both benches (*Release 1.2 ECO runs*, "The release run"). A parity fault run
  inside the main bench needs a probe bound into the design, which the sign-off's design check rejects
  (``bench/inside``), so the parity fault bench stays an extra bench, which does not count at a release.
- The ECO leaves the top's worst setup path, the scan link from ``u_chain3`` to ``u_chain2``, at +1.8 ps in
  the sign-off against +2.7 ps in release 1.1, under the ECO rounds' 10 ps margin, as before. The
  partition stays at +8.6 ps setup and +6.3 ps hold against the same margin.
- Repeatability across machines rests on one rebuild on one other machine (this release run).

Release 1.1
-----------

Tag ``v1.1``. Both levels signed off at the requirements' targets, the partition at 54% utilization on an
outline of 18,552 um² and the top on 97,104 um², with group port budgets that keep 10 ps in flat timing, the
shift constraints that time every SI pin, a hand-off timing model with an early library for each corner
that is never optimistic by more than 1 ps, and the ``aclk`` window measured.

=====================  ========================================================================================
commit of the design   598ceb5 (later commits change documents and run records only)
release run            release_598ceb5: ``make signoff RELEASE=1`` as one command in a clean clone of 598ceb5,
                       with an empty build folder and an empty HOME, 8 threads (7 at the top); exit status 2
                       after 4 h 9 min, for the top's release bars
``ce_chain``           SIGNOFF PASS at the release bars, 28 checks; setup +8.6 ps at SS, hold +6.3 ps at FF
``desna_ce``           SIGNOFF FAIL at the release bars on ``mutants`` (23 of 30 caught by the main bench
                       alone, 26 needed) and ``record`` (runs/signoff.csv at 598ceb5 still held the earlier
                       build's top figures, since written from top_598ceb5); every other check passed, setup
                       +2.7 ps at SS, hold +8.5 ps at FF
flat timing            PASS in both modes; setup +3.8 ps at SS, hold +6.3 ps at FF; 2,296 budgeted port checks
                       keep at least 10 ps
hand-off views         ``make handoff`` and ``make handoff-compare`` pass on the same databases (run
                       handoff_598ceb5)
=====================  ========================================================================================

Open at this release:

- Mutants at the top's release bar: the main bench alone catches 23 of 30, against 26. The parity fault
  bench brings it to 27, but at a release only the main bench counts. A parity fault run inside the main
  bench needs a probe bound into the design, which the sign-off's design check rejects as a bench reaching
  inside the design (``bench/inside``), so the main bench stays without it.
- The ECO rounds' 10 ps setup and hold margins are not fully met: the top ends at +2.7 ps setup on a scan
  link between two partitions, and the partition at +8.6 ps setup and +6.3 ps hold.
- Repeatability has been shown on this machine only (two clean clones gave byte-identical final layouts at
  both levels). No rebuild on another machine has been made since the clock-tree stage was made to repeat.

Release 1.0
-----------

Tag ``v1.0`` on a5a3b93, whose release run was at 273f3a0: ``ce_chain`` signed off, ``desna_ce`` open on
slack, electrical and mutants, and flat timing failing on the scan links between partitions.

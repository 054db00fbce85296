Desna-CE releases
=================

Each release is an annotated tag. A clone of the repository may carry no tags, so each release is recorded
here as well, with the commit whose figures it gives, the run that signed it off and what was open.

Release 1.2 (in preparation)
----------------------------

Release 1.2 adds DROP_CAUSE at 0x28 and the ID 0x44430002 (*Desna-CE interface*, "Registers"), made as an ECO
on release 1.1's routed top with the partitions and their views untouched. It has no tag yet.

=====================  ========================================================================================
commit                 7429aec (the ECO stage and its configuration; later commits change documents and run
                       records only)
ECO run                eco_7429aec on the base layouts of the clean clone of release_598ceb5: 90 cells added,
                       46 removed, no released cell moved, 301 nets rerouted (*Release 1.2 ECO runs*)
``desna_ce_eco``       SIGNOFF PASS at the normal bars, 30 checks; setup +1.8 ps at SS, hold +8.4 ps at FF,
                       port skew 24.8 ps, IR drop 1.32%; mutants 27 of 30 with the parity fault bench
own checks             flat timing setup +3.8 ps at SS and hold +6.3 ps at FF, 2,296 budgeted port checks keep
                       at least 10 ps (least 11.3 ps), scan shift through every chain with the new lengths,
                       four-state run, targets
release run            not made
=====================  ========================================================================================

Open before the release:

- The release run, ``make signoff RELEASE=1`` as one command in a clean clone with an empty build folder and
  HOME. Its base partition and top final DEF and netlists must equal release 1.1's record byte for byte
  (sha256 beginning 5108b835cee57024 and b6a658ee8e3c91fd).
- Mutants at the top's release bar: the main bench alone catches 22 of 30 on the patched RTL, against 26,
  and 23 of 30 on release 1.1's. The three PARITY_ERRORS mutants need a row parity fault that no port can
  make.
- The ECO leaves the top's worst setup path, the scan link from ``u_chain3`` to ``u_chain2``, at +1.8 ps in
  the sign-off against +2.7 ps in release 1.1, under the ECO rounds' 10 ps margin, as before.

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

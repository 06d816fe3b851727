r14: release 1.0.1 from a clean checkout of the release commit
================================================================

r14 is ``make signoff NUM_CORES=8`` from a clean checkout of 00e8980, the
release commit of 1.0.1, into an empty build folder, every stage from
synthesis to the own checks, followed by ``signoff run signoff/niu.toml
--release -j 8`` on that build in the same clone and ``make proof-ott`` there.
The only stage input that differs from 1.0 is the GDS writer
(``flow/gds_dateless.py`` in the finish stage). The make took 2 h 55 min and the release run 25 min.

Verdict
-------

::

    make signoff NUM_CORES=8 (clean checkout of 00e8980), exit status 0
    sign-off step: signoff run signoff/niu.toml -j 8 --record
    PASS  rebuilt      8 of 8 items passed, 2 s
    SIGNOFF PASS niu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    make -k checks: every own check passed
    signoff run signoff/niu.toml --release -j 8 (same build, same commit)
    PASS  rebuilt      8 of 8 items passed, 3 s
    SIGNOFF PASS niu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    make proof-ott (same clone): proof-ott: PASS

Lock is not applicable in the clone, which has no locked limits beside it.
``signoff run --only lock`` in the main checkout passed (2 of 2). The release
run's check list is ``runs/r14-release.txt``.

Against r13
-----------

- The GDS is written with zero dates now. r14's ``6_final.gds`` has SHA-256
  ``f8e12cdac60ce5491647ac34b145a85b138557b1dd180053e645b22183fb9ad3``, the
  same as r13's ``6_1_merged.gds`` and r12's passed through
  ``flow/gds_dateless.py``, and ``views/niu.gds.gz`` built by r14 equals the
  committed one byte for byte.
- The final netlist (``build/views/niu.v``, ``6_final.v``) equals r13's byte
  for byte, SHA-256
  ``5d36fb4ee00717f4cb9cc6d090e8b812023b963db7b0cf8eb459620805958ab4``, and
  so does ``niu.v.gz`` against the committed one.
- The LEF and the three timing models equal r13's and the committed ones.
- ``6_final.def`` equals r12's and r13's (cb9e6f08cd15). ``6_final.odb``
  differs from r13's in its internal table order, as r13's did from r12's.
  The synthesized netlist differs only in the ``src`` attributes, which name
  the clone's folder.
- Every sign-off figure is r13's, and ``runs/signoff.csv`` is unchanged:
  func setup +8.8 ps at SS, func hold +2.1 ps and shift hold +1.9 ps at FF, 75,222 cells, 92.90 mW,
  30 of 30 and 19 of 20 mutants caught.
- ``make checks`` wrote ``doc/hold_report.rst`` byte for byte as committed at
  00e8980, which came from r13's database with the same scripts.

Hold report
-----------

The report now times the SI pins and lockup latches in its func sessions, as
sign-off does. On this database seven cells moved from the functional and
macro classes to the chains, and the cells that no session needs stayed
1,737 (155.60 um2). No cell is needed by func alone on a chain link: of the
4,326 cells that a func session needs on a path into an SI pin or a lockup
latch, every one is needed by a shift session too (a one-off count over the
six session tables, not a committed check).

============================ ================= =================
cause                        1.0 (area, share) 1.0.1
============================ ================= =================
cross-domain scan            60.93, 0.47%      60.93, 0.47%
scan chains within one tree  439.57, 3.42%     440.29, 3.43%
macro pins                   22.29, 0.17%      22.19, 0.17%
functional paths             59.62, 0.46%      59.01, 0.46%
needed by no mode and corner 155.60, 1.21%     155.60, 1.21%
============================ ================= =================

The cells that no session needs come from these steps: the repair after the
trees on the flow SDC (689 cells of 5,821), the shift-mode repair after the
trees (81 of 380), the repair at global route (376 of 557), and the
global-route ECO (573 of its 633 delay cells and 18 of its 74 buffers).

Mutant 103
----------

``make proof-ott`` proved by k-induction that mutant 103 changes no output
of ``niu_axi_sub`` with ``niu_ott``, from one shared arbitrary start with the
reset in the first cycle, under two assumptions on the engine side that are
not proved. The planted difference failed as it must, and without the
assumptions the mutant shows at ``rd_addr`` in cycle 5 (``formal/README.rst``).
No counterexample came from a legal start, so the bench is unchanged.
Sign-off still reports 103 as a survivor, since its own analysis does not
decide it.

Open
----

The weaknesses of 1.0 listed in ``runs/r12-reproduction.rst`` stand, but for
the uncommitted GDS and netlist. The proof of mutant 103 rests on its two
assumptions.

r13: release 1.0 from a clean checkout of the release commit
==============================================================

r13 is ``make signoff NUM_CORES=8`` from a clean checkout of 86cb6a8, the
release commit, into an empty build folder, every stage from synthesis to
the own checks, followed by ``signoff run signoff/niu.toml --release -j 8``
on that build in the same clone.

Verdict
-------

::

    make signoff NUM_CORES=8 (clean checkout of 86cb6a8), exit status 0
    sign-off step: signoff run signoff/niu.toml -j 8 --record
    SIGNOFF PASS niu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    make -k checks: every own check passed
    signoff run signoff/niu.toml --release -j 8 (same build, same commit)
    SIGNOFF PASS niu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Lock is not applicable in the clone, which has no locked limits beside it;
``signoff run --only lock`` in the main checkout passed (2 of 2). The
release run's check list is ``runs/r13-release.txt``.

Against r12
-----------

r13's bench has the aresetn-after-fresetn case (``test=reset_fabric``),
which r12's had not; no stage input differs. What r13 made, compared with
r12's build:

- The LEF and the three timing models equal the committed views byte for
  byte (``rebuilt`` passed, and ``cmp`` on each gave the same).
- The final netlist (``build/views/niu.v``) is the same byte for byte; the
  SPEF files differ only in their ``*DATE`` line.
- The GDS differs only in the dates: a SHA-256 over its records with the
  date fields of the 246 BGNLIB and BGNSTR records zeroed gave the same
  digest for both (a one-off Python comparison, not a committed check).
- ``6_final.odb`` differs in 32 bytes, in the order of an internal table of
  object numbers; ``write_def`` of both databases gave the same DEF. So
  ``make hold-report`` wrote ``doc/hold_report.rst`` with a new database
  digest (03e5ff435a12 for 2bb722b06bff) and no other change; the committed
  report keeps r11's and r12's digest.
- Every sign-off figure is r12's (``runs/signoff.csv`` unchanged): func
  setup +8.8 ps at SS, func hold +2.1 ps and shift hold +1.9 ps at FF,
  75,222 cells, 92.90 mW, 2.55% static drop, 30 of 30 and 19 of 20
  mutants caught.

The weaknesses listed in ``runs/r12-reproduction.rst`` stand unchanged.

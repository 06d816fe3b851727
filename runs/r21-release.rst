r21: release run of 1.2.1
==========================

r21 rebuilt release 1.1 from a clean checkout, applied 1.2's credit ECO on
it, and signed both off with the bench's new link window. 1.2.1 changes no
layout, so the point of the run is that a clean build still gives 1.1's and
1.2's databases and that both pass with the new bench, its faults and the
hold report of 1.2's database.

``make signoff NUM_CORES=8`` started in a clean checkout of ad6f758 with an
empty build folder on 2026-12-24. While its ``make final`` was in detailed
route, the checkout was moved to 38c2b2c, which changes no flow input (only
the bench, own-check scripts, make targets and documents), so every later
step ran at 38c2b2c. ``make final`` took 1 h 53 min. The views, 1.1's
sign-off and own checks, ``make credit-eco``, and the ECO's sign-off and own
checks followed. Sign-off of 1.1 was held up for over half an hour by the
single-threaded timing audit of func at SS, so the ECO's figures with the
new workload (``--only bench,power --record``) and its own checks (``make
credit-eco-checks``, with the hold report) were also run at the same time
from a second checkout of 38c2b2c on the same build, and the release commit
took its hold report and figures from there. ``make signoff`` ran to its end
at 07:12 (4 h 18 min in all, with no failed step) and wrote the same
``runs/signoff.csv`` and ``doc/hold_report.rst``, byte for byte. ``signoff
run --release`` of both configurations then ran on that build at 4819f9e,
the release commit, from a third and the second checkout.

Between ad6f758 and 4819f9e these files changed (``git diff --stat``)::

    Makefile README.md doc/flow.rst doc/hold_report.rst doc/interface.rst
    doc/plan.rst doc/releases.rst eco/eco.mk flow/trial.mk runs/... runs/signoff.csv
    scripts/bench_period.sh scripts/checks.mk scripts/hold_report.py
    scripts/trial_report.tcl signoff/niu.toml tb/niu_tb.sv
    tests/faults/inject_idle.patch views/README.md

None is an input of a flow stage (``scripts/stage_inputs.py``) or of the ECO
(``eco/`` changed only in ``eco.mk``'s own-check targets, and
``flow/trial.mk`` adds the trial's targets). The Makefile changes add the
trial's include and ``ci-period``.

The first ``--release`` run of ``signoff/niu_eco.toml`` was killed by the
kernel's out-of-memory killer about five minutes in (its Python process at
8.6 GB, with three sign-off runs on the machine at once), and was started
again once ``make signoff``'s own sign-off of the ECO had ended.

Verdict
-------

::

    make final NUM_CORES=8 (clean checkout, ad6f758), 1 h 53 min
    cd build/flow/results/asap7/niu/base && sha256sum --check eco/start.sha256
    6_final.gds: OK
    6_final.v: OK

    make signoff NUM_CORES=8, same checkout and build, at 38c2b2c
    PASS  faults       2 of 2 items passed, 187 s
    SIGNOFF PASS niu: 29 passed; not applicable: lock, frozen, antenna, levels, record
    make credit-eco: exit status 0

    SIGNOFF PASS niu-eco: 30 passed; not applicable: lock, antenna, levels, record
    (make signoff's own sign-off of the ECO, with --record)

    signoff run signoff/niu_eco.toml --only bench,power --record (second checkout, 38c2b2c)
    PASS  bench        18 of 18 items passed
    PASS  power        6 of 6 items passed, 403 s
    N/A   record       7 figures were written to runs/signoff.csv, not compared

    make credit-eco-checks (second checkout, 38c2b2c), exit status 0
    xprop, SCAN SIM PASS (16 chains of the ECO's netlist), hold_area, vt_share,
      size_report, clock_tree (six sessions), credit_paths (six), worst_paths
      (six), hold_cause (six), hold_stages, hold_report: all pass

::

    signoff run signoff/niu.toml --release -j 4 (third checkout, 4819f9e)
    PASS  rebuilt      3 of 3 items passed
    PASS  bench        18 of 18 items passed
    PASS  power        6 of 6 items passed
    PASS  faults       2 of 2 items passed
          inject_idle_0833: the command exited with 1 and printed 'FAIL bench_period: inject_flits_per_kcycle'
          inject_idle_0937: the command exited with 1 and printed 'FAIL bench_period: inject_flits_per_kcycle'
    PASS  record       21 of 21 items passed
    SIGNOFF PASS niu: 30 passed; not applicable: lock, frozen, antenna, levels

    signoff run signoff/niu_eco.toml --release -j 4 (second checkout, 4819f9e, second attempt)
    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  goals        13 of 13 items passed
    PASS  faults       2 of 2 items passed
          changed_start: the command exited with 2 and printed 'differs from release 1.1'
          credit_in_reset: caught by bench:run/test=reset_fabric: BENCH FAIL reset_fabric: 2 errors
    PASS  record       21 of 21 items passed
    SIGNOFF PASS niu-eco: 31 passed; not applicable: lock, antenna, levels

    signoff run signoff/niu.toml --only lock and signoff/niu_eco.toml --only lock (main checkout, 4819f9e)
    PASS  lock         2 of 2 items passed
    PASS  lock         1 of 1 items passed

Lock was not applicable in the release runs, whose checkouts have no lock
folder beside them, and passed in the main checkout.

Figures
-------

Every timing figure of sign-off equals r18's and r17's: func setup at SS
+7.15 ps, TT +149.1, FF +224.9; hold +13.6, +9.2 and +2.0 ps at SS, TT and
FF in both modes. The bench figures at 0.937 ns are unchanged (1000 on all
four throughput figures, request latency 8,586 ps, response 6,850 ps).
Power moved with the workload's activity:

================== ============= =============
figure             r18           r21
================== ============= =============
power, niu         92.9827 mW    92.9341 mW
power, niu-eco     92.9828 mW    92.9343 mW
workload run       \-            9,725 ns
================== ============= =============

The two faults of the new link window were caught in the copy that
sign-off's ``faults`` check makes: with ``tests/faults/inject_idle.patch``
applied, ``scripts/bench_period.sh`` failed at 0.937 and 0.833 ns on the
inject figure.

The hold report
---------------

``make credit-eco-hold-report`` wrote ``doc/hold_report.rst`` from the ECO's
``6_final.odb``, whose DEF has the SHA-256 digest 18e706e255d8 (1.1's was
a2dba3b33c3d). It counts the same 2,601 hold buffers, 858 delay cells and
31 slew buffers, 2.61% of the standard-cell area, with the same split by
cause. One row of the table of needs per mode and corner moved, shift mode
at TT::

    before (1.1):  shift typical 97    127   66    565        87.28    129
    after  (1.2):  shift typical 104   127   66    567        88.24    125

Seven more cells count as needed by cross-domain scan there. The ECO
rerouted the engine's reset net, which reaches 14 registers, and the two
credit nets, so those cells' worst paths most likely moved by a few tenths of
a ps across the 5 ps margin. This was not traced further.

Not run or not checked
----------------------

- ``make chain-hold``, ``make leaf-arrival`` and ``make slew-ratio`` were not
  run on the ECO's database.
- The trial at 0.833 ns (r19) used the dev build, not this one. Its base
  column reads this build's placement.

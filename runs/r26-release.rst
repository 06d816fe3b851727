r26: release run of 1.3.1
=========================

1.3.1 changes documents and the testbench only, so its release run is
``signoff run --release`` on r23's build, the database of 1.3. r23's
checkout was moved to 5125b6c, where no flow input differs from 1.3, and
``make final NUM_CORES=8`` there redid no stage up to the final database.
It wrote the GDS again by the finish stage's own rules, and the GDS kept
r23's digest (``da2e33d9...c4732``). The checkout then moved to 919978f, the
release commit, and sign-off ran on 2026-12-25 in 79 min.

Verdict
-------

::

    signoff run signoff/niu.toml --release -j 4 --out build/signoff/release131
    PASS  rebuilt      6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       21 of 21 items passed
    figures: ... setup_slack_ns=0.009066 hold_slack_ns=0.002062 power_mw=93.245
    SIGNOFF PASS niu: 30 passed; not applicable: lock, frozen, antenna, levels

    signoff run signoff/niu.toml --only lock (main checkout, 919978f)
    PASS  lock         2 of 2 items passed

The bench with the router share setting and the write stream test gave the
same figures as 1.3's (1000 on all four throughput figures, latency 8,586
and 6,850 ps), and mutants 30 of 30 and 19 of 20 with mutant 103 surviving.
The local run of the test command (``make -j3 ci``) on 5125b6c, in a clone
with an empty build, passed in 32 min.

Not run
-------

``make -k checks`` was not run again, since the database and the check
scripts are 1.3's, so r23's own checks stand: every one passes but the
clock tree at SS, where the ejection slice 3 read clock leads by 33.4 ps.
``make worst-paths`` and ``make slew-ratio`` ran on r23's build after the
release run (runs/r23-worst-paths.txt, runs/r23-slew-ratio.txt), and so
did ``make chain-hold`` and ``make leaf-arrival`` (runs/r23-chain-hold.txt,
runs/r23-leaf-arrival.txt).

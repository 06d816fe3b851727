r22 and r23: development and release runs of 1.3
=================================================

1.3 is a new layout of the RTL with the four port mends (see doc/releases.rst).
r22 is its development build and r23 its release run from a clean checkout.
Both ran ``make final NUM_CORES=8`` on 2026-12-24.

r22 started in the development folder from the content of 9400dbd. Its
hold-cell prune at global route stopped on a listed BUFx2 inside the
injection slice 2 macro wrapper, whose input is the wrapper's port; the
resizer refused it (RSZ-0097, "functions as a feedthrough port buffer"), and
``flow/eco_prune.tcl`` treated that as an error. 5a7028e keeps such a cell
with its dont_touch and names it in the prune report, and the ECO stage ran
again whole. Then ``make views``, ``signoff run --record`` and ``make -k
checks`` ran on that build. The first ``make final`` stopped after 1 h 25
min, and the second took 2 h 47 min, with r23 on the machine.

r23 is ``make final`` from a clean checkout of 9400dbd into an empty folder,
moved to 5a7028e while it was in the tree stage, before its ECO stage, and
to 0453f65 (bench and documents only) before the views. It then ran ``make
views``, ``make hold-report-doc`` and ``make -k checks``, and ``signoff run
--release`` at 5fb91e9, the release commit. ``make final`` took 3 h 56 min,
with r22's route on the machine at the same time.

r22 and r23 agree byte for byte up to the tree (the placement, tree and chain
reports are equal) and differ from global route on: the grt report's macro
leads by 0.1 to 1.6 ps, the hold slack before the prune by 1.3 ps, and the
prune took out 197 cells in r23 against 200 in r22. Both kept the same three
cells. The cause was not traced. The final GDS and netlist differ, so r23's
views and digests are committed, and r22's figures in ``runs/signoff.csv``
stand within sign-off's record tolerance for r23.

Verdict
-------

::

    r22 (development build)
    make final NUM_CORES=8: setup +13.7 ps (SS), hold +2.4 ps (FF), 0 DRC
    signoff run signoff/niu.toml -j 8 --record
    ERROR rebuilt      there is no file build/views/niu.lef (make views was
                       writing it at the same time)
    SIGNOFF FAIL niu (not signed off): 29 passed; failed: rebuilt; not
                 applicable: frozen, antenna, levels, record
    PASS  faults       7 of 7 items passed (the four mends, 1.2's credit
                       change, and the link window at 0.937 and 0.833 ns)
    make -k checks: every check passes but clock_tree at SS in func and in
      shift: 1 macro clock pin leads its registers by 32.7 ps, over 25 ps

    r23 (clean checkout, empty build)
    make final NUM_CORES=8: setup +9.1 ps (SS), hold +2.1 ps (FF), 0 DRC
    make -k checks: every check passes but clock_tree at SS: 33.4 ps
    signoff run signoff/niu.toml --release -j 8 (same build, at 5fb91e9), 61 min
    PASS  rebuilt      6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS niu: 30 passed; not applicable: lock, frozen, antenna, levels

    signoff run signoff/niu.toml --only lock (main checkout, 5fb91e9)
    PASS  lock         2 of 2 items passed

Before and after
----------------

============================== ================ ================ ================
figure                         1.2.1 (r21)      1.3, r22         1.3, r23
============================== ================ ================ ================
setup, func, SS                +7.2 ps          +13.7 ps         +9.1 ps
hold, FF                       +2.0 ps          +2.4 ps          +2.1 ps
power, TT, workload            92.93 mW         93.24 mW         93.25 mW
standard cells                 71,221           71,228           71,223
hold cells (own check)         3,490            3,290            3,289
SLVT share                     15.41%           13.62%           13.61%
placed setup, aclk, ideal      +10.0 ps         -13.9 ps         -13.9 ps
============================== ================ ================ ================

Placement is 13.9 ps short on one aclk path (``u_axi_mgr/next_read[4]``)
with ideal clocks, within the 5% limit, and the tree and repairs close it.
The synchronous reset nets time with room to spare: they are not among the
worst paths at any stage.

Reset check
-----------

``make check-reset-edge`` on release 1.2's synthesized netlist (1.1's RTL,
rebuilt for the purpose) fails as it should::

    FIGURE asynchronous_registers 6
    FAIL reset_edge: 6 registers with an asynchronous set or reset, first
      u_clocking/u_adapter_reset_sync/stage1_n$_DFF_PN0_; aresetn reaches 0
      first-stage D pins of u_adapter_reset_sync, not 1; ...

On 1.3's netlist it passes, each pin reaching only the D pin of its
synchronizer's first stage (and the test mux's input, which case analysis
blocks). Sign-off's ``faults`` repeats the failing case from
``tests/faults/reset_async.patch``.

Not checked
-----------

``make chain-hold``, ``make leaf-arrival``, ``make slew-ratio`` and ``make
worst-paths`` were not run on r22 or r23.

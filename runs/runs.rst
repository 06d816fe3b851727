Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS) in func mode unless the row says otherwise; hold at the fast corner once
the trees exist.

===== ======================== ============ ========= ======== ========= ======== ===== ==================
run   stage reached            WNS ps       TNS ps    hold ps  overflow  DRC      cells cell area um2
===== ======================== ============ ========= ======== ========= ======== ===== ==================
r01   synthesis                \-           \-        \-       \-        \-       64992 9906
r02   detailed placement, scan +31.8        0         +10.1    \-        \-       \-    \-
r03   clock tree, margin 15    -20.9        -63.3     -1.7     \-        \-       \-    13427
r04   clock tree, margin 5     +0.1         0         +3.2     \-        \-       \-    12291
r05   global route             \-           \-        \-       0         \-       \-    \-
r06   detailed route, new core +1.5 (grt)   0         +5.0     0         0        64326 12500
r06   final, VT ECO, sign-off  +9.1         0         -7.6     0         0        72918 12500
r07   clean checkout, to grt   +0.2 (grt)   0         +5.0     0         \-       \-    12651
r08   clean checkout, ECO grt  +0.3 (grt)   0         +5.0     0         \-       \-    \-
r08   final, sign-off          +4.8         0         +0.5     0         0 (drt)  74974 12716
r09   routed ECO (not used)    \-           \-        +2.1 sh  \-        742 drt  \-    \-
r09   r08 final, sign-off      +4.8         0         +0.5     0         0        74974 12716
r10   ECO grt, new grid        +0.6 (grt)   0         +5.0     0         \-       \-    \-
r10a  final, sign-off          +5.6         0         -4.5 sh  0         0        74265 12624
r10b  VT ECO on launchers      +5.6         0         -1.7 sh  0         0        74265 12624
r10   VT ECO in rounds         +5.6         0         +2.0 sh  0         0        74265 12624
r11   ECO grt, slew, leaves    +0.6 (grt)   0         +5.0     0         \-       \-    \-
r11   clean checkout, PASS     +8.8         0         +1.9 sh  0         0        75222 12841
r12   clean checkout, PASS     +8.8         0         +1.9 sh  0         0        75222 12841
r13   release commit, PASS     +8.8         0         +1.9 sh  0         0        75222 12841
r15   ECO grt, chains by leaf  +1.8 (grt)   0         +5.0     0         \-       \-    12424
r16   clean checkout, 1.1      +7.3         0         +2.0 sh  0         0        71219 12424
r14   release 1.0.1, PASS      +8.8         0         +1.9 sh  0         0        75222 12841
r17   release 1.1, PASS        +7.2         0         +2.0     0         0        71221 12425
r18   release 1.2, ECO, PASS   +7.2         0         +2.0     0         0        71221 12425
r19   fclk 0.833 ns, placement -40.0 (fclk) -156.9    \-       \-        \-       63994 11185
r20   bench at 0.833 ns        \-           \-        \-       \-        \-       \-    \-
r21   release 1.2.1, PASS      +7.2         0         +2.0     0         0        71221 12425
r22   1.3 development, final   +13.7        0         +2.4     0         0        71228 12464
r23   release 1.3, PASS        +9.1         0         +2.1     0         0        71223 12463
r29   release 1.3.2, PASS      +7.3         0         +2.1     0         0        71180 12442
r30   release 1.3.3, FAIL      +3.5         0         +0.5 sh  0         0        71490 12477
===== ======================== ============ ========= ======== ========= ======== ===== ==================

The r06 final row is the recorded sign-off run on r06's route after the
threshold-voltage ECO (hold at FF by sign-off, the rest from the flow's
final report on extracted wires; DRC is sign-off's drc check on the GDS;
runs/r06-full-pass.rst). r07 is ``make signoff`` from a clean checkout,
stopped in detailed route (runs/r07-clean-checkout.rst). r08 is ``make
signoff`` from a clean checkout on a new machine, with the ECO at global
route (runs/r08-clean-checkout.rst); its final row is the flow's final
report (hold at FF in func), and its DRC column the detailed router's.
Sign-off's deck failed on that database, whose patches the
threshold-voltage ECO's extraction had taken out, and passed once the
extraction ran in a session of its own.

r18 is release 1.2's run: 1.1 rebuilt from a clean checkout, equal to 1.1's
digests, and the credit ECO on it (0 cells changed, 3 nets rerouted; DRC is
the scratch route's and sign-off's routing check; runs/r18-release.rst).

r19 is the trial of 1.2's RTL with fclk at 0.833 ns, stopped at placement
(ideal clocks, the variant ``fclk833``; runs/r19-fclk833-trial.rst). r20 is
the bench's new link window at 0.937 and 0.833 ns on 1.1's and 1.2's RTL
(runs/r20-bench-periods.rst). r21 is release 1.2.1's run, which rebuilt 1.1,
applied 1.2's ECO and signed both off, with ``--release`` at 4819f9e
(runs/r21-release.rst).

r05's slack was not reported (its report hook stopped); its trial on the
earlier placement gave -17.1 ps setup at SS and +4.8 ps hold at FF at global
route.

r09's first row is the ECO on r08's routed database (shift-mode hold at FF on
estimated new wires before its detailed route, whose 742 violations kept the
result out of the flow); its second is the recorded sign-off run on r08's
rebuilt final database, with the figures of r08's final report and sign-off's
drc check (runs/r09-routed-eco.rst).

r10 rebuilt everything from an empty build folder with the grid of 1b718df,
the macro clock leaves, the shift-mode margins by class of path and the
output port buffers, judged at global route (its first row), and routed
once. r10a is the first ``make signoff`` on that route, r10b and r10 the
threshold-voltage ECO's two later steps on the same route, each with the
stages after it and the sign-off run redone; their hold column is the worst
of both modes at FF, "sh" marking shift (runs/r10-closure.rst).


r11 is ``make signoff`` from a clean checkout of 83b0fc5 with the ECO's
slew repair on scan_in wires and behind delay cells and the macro leaves'
size steps; with its views committed (1d57ad7), ``--record`` and
``--release`` gave SIGNOFF PASS (runs/r11-closure.rst, runs/r11-release.txt).

r12 is ``make signoff`` from a clean checkout of 58dd2f8 on a new machine,
with no stage input changed since r11: it passed in one go and repeated r11
exactly, views byte for byte and every figure (runs/r12-reproduction.rst).
It also gave the worst paths, the power split and the shift-mode hold
deltas on the release database.

r13 is ``make signoff`` from a clean checkout of the release commit
86cb6a8, then ``signoff run --release`` on its build: SIGNOFF PASS, 29
passed, with the same database as r12 (runs/r13-release.rst).

r14 is ``make signoff`` from a clean checkout of 00e8980, the release commit
of 1.0.1, then ``signoff run --release`` on its build: the same database as
r13, with the GDS written without dates and compared, like the netlist, as a
committed view (runs/r14-release.rst).

r15 is the development build of 1.1 judged at the trees and at global route
(runs/r15-hold-recovery.rst). r16 is ``make signoff`` from a clean checkout of
adde392: every sign-off check passed but ``rebuilt`` (1.0.1's views), and two
own checks failed, aclk skew 80.8 ps at SS and the hold report on four orphan
slew buffers (runs/r16-release.rst).

r17 is ``make signoff`` from a clean checkout of d71f03a, then ``signoff run
--release`` on its build at 12d595f, the release of 1.1: SIGNOFF PASS, every
own check passing, hold cells at 2.61% of the standard-cell area, and hold at
FF +2.0 ps in both modes (runs/r17-release.rst).

r22 is the development build of 1.3 and r23 its release run, a clean
checkout built into an empty folder; both are described in
runs/r23-release.rst.

r24 is ``make final`` from a clean checkout of 93ad95e into an empty folder,
with the same flow inputs as r23, to see whether a clean build repeats r23.
Its databases equal r23's byte for byte up to the tree stage. From the
global route on the databases differ in bytes but every report equals
r23's, and its final DEF, netlist and GDS are r23's byte for byte (GDS
``da2e33d9...``, netlist ``01e5d225...``, as in views/README.md), so this
clean build, at another path, repeated release 1.3.
r26 is the release run of 1.3.1, ``signoff run --release`` on r23's build
(runs/r26-release.rst). r27 tried a delay stage for the macro clock pins
that still lead, on r22's global route, and was stopped in detailed route
once the scan restitch was found to order by address. r28 is the
development build of the restitch fix and the delay stage, from the tree
stage on r22's placement: every macro clock pin leads by at most 19.3 ps
at SS, and the clock-tree check passes in all six modes and corners
(runs/r28-macro-stage.rst).
r25 measures the link figures against the router's share of the receive
credit loop and the rate of a one-beat write stream
(runs/r25-link-share.rst).

r29 is the clean build of 1.3.2, the RTL that mends STATUS after fresetn and
ring commands held at power-on, with the flow's restitch order and macro
delay stage (runs/r29-release.rst), and its release run gave SIGNOFF PASS.

r30 is the clean build of 1.3.3, whose joint reset waits for the other side's
reset pin at power-on (runs/r30-release.rst). Its eco-vt and finish stages
ran again after the skew steps learned to slow the earliest registers' clock
cell. Its release run gave SIGNOFF FAIL on a bench fault patch that no longer
applied and on the record's excepted endpoints; every other check passed.

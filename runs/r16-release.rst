r16: release run of 1.1 from a clean checkout, not signed off
=============================================================

r16 is ``make signoff NUM_CORES=8`` from a clean checkout of adde392 into an
empty build folder, every stage from synthesis to the own checks. Up to
global route it gave every figure of r15 again (the same chain order and
wire, 1,944 hold buffers after the trees, 152 cells pruned), and it routed
the result once. Sign-off
passed every check but ``rebuilt``, which compared 1.0.1's committed views,
and two own checks failed. 1.1 is therefore not released, and 1.0.1 stays the
signed-off release.

Verdict
-------

::

    make signoff NUM_CORES=8 (clean checkout of adde392), 2 h 40 min, exit status 2
    FAIL  rebuilt      3 of 9 items passed          (views of 1.0.1 committed)
    SIGNOFF FAIL niu (not signed off): 27 passed; failed: rebuilt
    FAIL clock_tree: aclk skew over its registers 80.8 ps, above 80 ps  (func and shift at SS)
    FAIL hold_stages: .../niu_eco_slew_buffer_1015873 follows u_adapter/_1807_
         (INVx2_ASAP7_75t_R), which is no delay cell
    PASS xprop, size_report, floorplan_targets, vt_share, hold_area,
         hold_cause (six sessions), shift_cells_func (three corners),
         clock_tree (four other sessions); SCAN SIM PASS (16 chains)

The views that r16 built are committed, and ``signoff run --only rebuilt`` on
r16's build then passed 9 of 9. The own-check misses are listed in
``signoff/pending``:

- **Clock skew.** aclk's skew over its registers is 80.8 ps at SS against the
  requirement's 80 ps (63.0 ps in r14). The latest registers are the 14
  ``m_axi_ar*`` flops behind the clock gate ``u_axi_mgr/_12891__copy2``. The
  tree, its cells and the net ``clknet_3_0__leaf_aclk_root_buffer_net`` are
  r14's, and the net's extracted capacitance grew only from 18.7 to 20.3 fF,
  but the wire delay to ``clkbuf_leaf_0`` went from 21.2 to 39.6 ps, with
  125 ps of slew at its input against 80 ps. The routed topology of that one
  net changed, and no fix was attempted in this run.
- **Hold report.** The pruning at global route took out the hold cells ahead
  of 4 ECO slew buffers, because its test for a slew buffer among a cell's
  loads compared names without their hierarchy prefix. The hold report then
  stopped on those buffers, as it should. The test is fixed after r16, which
  a rebuild must confirm. For this record the report ran with the stage
  script patched to count the 4 buffers as other slew buffers
  (``runs/r16-hold-report.txt``).

Hold cells by cause
-------------------

From the hold report of r14 (1.0.1, with its slew buffers counted) and of
r16. Shares are of the standard-cell area, 12,841.0 um2 in r14 and 12,424.3
um2 in r16:

============================== ================ ================ =================
cause                          r14 cells        r16 cells        area um2, share
============================== ================ ================ =================
cross-domain scan              612              671              60.93 to 67.93
scan chains within one tree    4,314            557              440.29 to 56.85
macro pins                     241              205              22.19 to 19.95
functional paths               579              605              59.01 to 61.75
needed by no mode and corner   1,752            1,446            157.35 to 117.40
all hold cells                 7,498 (5.78%)    3,484 (2.61%)    741.86 to 323.87
============================== ================ ================ =================

The chain class fell by 87%, and the hold cells are at 2.61% of the
standard-cell area against the 3.0% target. The cells that no session needs
are now mostly the ECO's delay cells (801 of 858), since the input-port
margins went up.

By flow step (cells, then those that no session needs):

================================================ ============== ==============
step                                             r14            r16
================================================ ============== ==============
repair after the trees                           5,821, 689     1,848, 322
shift-mode hold repair after the trees           380, 81        532, 225
repair at global route                           557, 376       177, 78
global-route ECO, delay cells                    633, 573       858, 801
global-route ECO, hold repair                    74, 18         42, 9
global-route ECO, slew buffers after hold cells  33, 15         27, 11
================================================ ============== ==============

The threshold-voltage ECO took 14 steps for hold (launching registers of
shift-mode misses) and 44 for setup, against 31 and 55 in r14. It inserted no
cell.

Why cells end up unneeded
-------------------------

We ran the pruning's six sessions on r14's ECO database with 1.0's margins.
They took out 693 cells: 341 from the repair after the trees, 3 from the
shift-mode repair, 101 from the repair at global route and 204 from the ECO.
Each of those was already redundant at global route, because a later step
had covered its path (the ECO's delay cells and the func repair at global
route pad endpoints that the repair after the trees had padded on placement
wires). That is 693 cells against the 1,737 that r14's report finds unneeded
at the end, and the pruning now takes such cells out. We did not check how
far the two sets overlap. The rest become unneeded only after the route.
Either extraction gave their paths more delay than the global route's
estimate, or the report's 5 ps criterion is below the ECO's class margin that
placed them (40 ps on the ring node, now 22 ps on input ports to D). The
ECO's delay cells are also sized in whole cells of nominal delay, the largest
one repeated. We did not change those steps in 1.1.

Chains
------

=============================== ================ ================
                                1.0 (r14)        1.1 (r16)
=============================== ================ ================
chain-link hold misses, FF      1,619, -5,988.5  49, -55.1
chain-link hold misses, TT      424, -1,596.5    0
chain-link hold misses, SS      140, -622.0      0
flop-to-flop chain wire         26,300.4 um      67,889.2 um
total routed wire               598,589 um       635,895 um
=============================== ================ ================

The misses were counted right after the trees and before any repair, in both
modes alike (``runs/r16-chain-hold.txt``, ps in total). The chains keep 1,188
or 1,189 flops, the lockup latches of chains 7 and 15 and their ports, and all
16 shifted through in the simulation of the final netlist. The wire bound is 3
times the placement order's wire.

Slack and power
---------------

Sign-off, extracted wires, 5% OCV:

============= ============== ============== ==============
              SS             TT             FF
============= ============== ============== ==============
func setup    +7.3 (+8.8)    +154.1         +230.5
func hold     +13.6          +9.2           +2.1 (+2.1)
shift setup   +4,523.6       +4,575.0       +4,604.4
shift hold    +13.6          +9.2           +2.0 (+1.9)
============= ============== ============== ==============

Figures are in ps, and r14's are in parentheses. Func setup at SS lost 1.5 ps.
The threshold-voltage ECO started from -3.4 ps at SS and took 44 steps for
setup, against 55 in r14. The worst path was not compared with r14's
(``make worst-paths`` was not run on r16).

Power at TT on test=workload, by group (``scripts/power_groups.py``,
``runs/r16-power-groups.txt``):

============== ========== ==========
group          r12/r14 mW r16 mW
============== ========== ==========
macros         70.54      70.56
clock tree     8.88       8.94
registers      8.99       9.04
logic          4.12       4.15
hold cells     0.37       0.30
total          92.90      92.98
============== ========== ==========

Static drop stayed at 2.55% (17.8 mV), drc found no violation beyond the
stock markers, and the final database holds 71,219 standard cells (75,222).

The layout picture is ``runs/r16-routed.png``.

Plan items
----------

1. Chains by the trees: done, judged at the trees (above). Cause: stitched by
   location before any tree. Change: ``flow/scan_restitch.tcl``. Result: the
   chain class from 4,314 to 557 cells.
2. Unneeded cells: the six-session pruning at the end of the ECO
   (``flow/eco_prune.py``) took out 152 cells. The steps themselves were not
   changed. Its slew-buffer test had the bug above.
3. Margins: register classes at 5 ps, input port to SI 15 ps, input port to D
   22 ps, macro pins 16 ps, ring node 40 ps, each at least the larger of r08's
   and r12's worst loss. The slew margin stays at 40%, and sign-off's
   electrical check passed (13 of 13).
4. Measure and release: 2.61% against 3.0%. Not released, because of the
   two own-check misses above.
5. Hand-off: ``views/niu_pg.v.gz`` with its ``rebuilt`` entry, and the
   README shortened, with the release notes in ``doc/releases.rst``.

Not run
-------

``signoff run --release`` was not run, since the own checks failed.
``make worst-paths``, ``make proof-ott`` and ``make ir-map`` were not run on
r16. The pruning fix after r16 has not been built.

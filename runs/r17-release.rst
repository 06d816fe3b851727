r17: release run of 1.1
========================

r17 is ``make signoff NUM_CORES=8`` from a clean checkout of d71f03a into an
empty build folder, every stage from synthesis to the own checks, and then
``signoff run signoff/niu.toml --release`` on that build at 12d595f, the
commit that adds r17's views. It carries the two fixes made after r16: the
pruning's slew-buffer test with hierarchy prefixes, and the threshold-voltage
ECO's skew step. Up to the global-route ECO every stage report and the chain
report (``scan_chains.rpt``) are byte for byte r16's, so the chain order, the
chain-link figures of r16 and the hold repair before pruning carry over.
The pruning then took out 150 cells, against 152 in r16, because it now keeps
the hold cells ahead of ECO slew buffers.

Verdict
-------

::

    make signoff NUM_CORES=8 (clean checkout of d71f03a), 2 h 35 min, exit status 2
    FAIL  rebuilt      3 of 9 items passed          (views of r16 committed)
    SIGNOFF FAIL niu (not signed off): 27 passed; failed: rebuilt
    FAIL hold_report: .../niu_eco_vt.txt:7: unexpected line: NIU eco vt: fclk skew over
         its registers at SS 69.6 ps, 69.6 before the steps
    PASS every other own check: clock_tree (six sessions), hold_cause (six),
         hold_stages, hold_area, shift_cells_func (three), vt_share, size_report,
         floorplan_targets, xprop; SCAN SIM PASS (16 chains)

    signoff run signoff/niu.toml --release -j 8 (same build, at 12d595f)
    PASS  rebuilt      9 of 9 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS niu: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    signoff run signoff/niu.toml --only lock (main checkout)
    PASS  lock         3 of 3 items passed

    make -k checks (same build, at 12d595f)
    exit status 0: clock_tree (six sessions), hold_cause (six), hold_stages,
    hold_report, hold_area, shift_cells_func (three), vt_share, size_report,
    floorplan_targets, xprop; SCAN SIM PASS (16 chains)

Two things failed in the first pass, and both were mended without touching a
stage input:

- ``rebuilt`` compared r16's committed views. r17's GDS, netlists and timing
  models differ (the pruning and skew fixes change cells), while its LEF and
  SDCs are r16's. They were committed in 12d595f, with their digests in
  ``views/README.md``.
- The hold report stopped on the threshold-voltage ECO's new skew lines,
  which its parser did not know. ``scripts/hold_report.py`` now reads them,
  and counts the skew steps with the faster ones when it checks the ECO's
  counts against the masters (11 faster: 10 for setup, 1 for skew). This is
  the check doing what it should on an unknown line.

Between d71f03a and 12d595f only check scripts, documents, records and
views changed (``make slew-ratio``, the hold report's parser), so a clean
checkout of 12d595f builds the same database.

Hold cells by cause
-------------------

From the hold report of r14 (1.0.1, slew buffers counted) and of r17
(``doc/hold_report.rst``). Shares are of the standard-cell area, 12,841.0 um2
in r14 and 12,424.5 um2 in r17:

============================== ================ ================ =================
cause                          r14 cells        r17 cells        area um2
============================== ================ ================ =================
cross-domain scan              612              651              60.93 to 66.00
scan chains within one tree    4,314            557              440.29 to 56.85
macro pins                     241              210              22.19 to 20.46
functional paths               579              604              59.01 to 61.64
needed by no mode and corner   1,752            1,468            157.35 to 119.59
all hold cells                 7,498 (5.78%)    3,490 (2.61%)    741.86 to 324.54
============================== ================ ================ =================

By flow step (cells, then those that no session needs at the end):

================================================ ============== ==============
step                                             r14            r17
================================================ ============== ==============
repair after the trees                           5,821, 689     1,850, 334
shift-mode hold repair after the trees           380, 81        532, 234
repair at global route                           557, 376       177, 78
global-route ECO, delay cells                    633, 573       858, 803
global-route ECO, hold repair                    74, 18         42, 7
global-route ECO, slew buffers after hold cells  33, 15         31, 12
================================================ ============== ==============

Most of the cells that no session needs at the end are the ECO's delay cells
on shift-mode pins (803 of 858). They are placed at global route with the
class margins of item 3 (ring node 40 ps, input port to D 22, macro 16,
input port to SI 15), and the hold report calls a cell unneeded once the
extracted wires leave its path 5 ps without it. The margins exist to cover
losses that moved two- to threefold between r08 and r12, so on any one build
most of them go unused. Taking them lower would go against the rule that no
margin is below the larger measured loss, and we left them.

The threshold-voltage ECO took 19 steps for hold (launching registers of
shift-mode misses), 10 for setup and 1 for skew, against 31 and 55 in r14.
It inserted no cell.

Chains
------

The chains are r16's, since the chain report and every stage report up to
the ECO are the same files. From ``runs/r16-chain-hold.txt`` (before any
repair, both modes alike, misses and total in ps):

=============================== ================ ================
                                1.0 (r14)        1.1 (r16, r17)
=============================== ================ ================
chain-link hold misses, FF      1,619, -5,988.5  49, -55.1
chain-link hold misses, TT      424, -1,596.5    0
chain-link hold misses, SS      140, -622.0      0
flop-to-flop chain wire         26,300.4 um      67,889.2 um
total routed wire               598,589 um       635,818 um
=============================== ================ ================

The chains keep 1,188 or 1,189 flops, the lockup latches of chains 7 and 15
and their ports, and all 16 shifted through in the simulation of r17's final
netlist.

Slack and power
---------------

Sign-off, extracted wires, 5% OCV, r14's figures in parentheses:

============= ============== ============== ==============
              SS             TT             FF
============= ============== ============== ==============
func setup    +7.2 (+8.8)    +149.1         +224.9
func hold     +13.6          +9.2           +2.0 (+2.1)
shift setup   +4,523.7       +4,575.0       +4,604.3
shift hold    +13.6          +9.2           +2.0 (+1.9)
============= ============== ============== ==============

Func setup at SS is 1.6 ps worse than 1.0.1's, and func hold at FF 0.1 ps
worse. ``make worst-paths`` on r17 (``runs/r17-worst-paths.txt``) gives the
cause of the setup loss. 1.0.1's worst path (``m_axi_wready`` to a clock-gate
enable in ``u_axi_mgr``) reads +8.7 ps, 0.1 ps below r12's reading. The new
worst path starts at ``u_inject_buffer/desc_read_pointer[1]``, whose output
drives over 130 loads, and ends in the packetizer. The same start and end
read +68.7 ps on r14's database. In r17 the repair after the trees buffered
that output with one BUFx24 stage of 92 loads, where r14 had three stages of
42 to 51, and the path's data arrival is 63 ps later. The repair ran on a
different netlist after the chains were re-stitched, and we did not trace
why it chose that tree. The threshold-voltage ECO started at +0.2 ps and
brought it to +7.2 ps. The hold figures at FF are chain links (func) and a
synchronizer input (shift), as before.

The clock skew over the registers at SS is 69.6 ps on fclk, 76.9 on aclk and
10.1 on rclk. The aclk tree was at 81.3 ps after the route (80.8 in r16), and
the skew step took the clock gate ``u_axi_mgr/_12891__copy2`` from RVT to LVT.

Power at TT on test=workload, by group (``scripts/power_groups.py``,
``runs/r17-power-groups.txt``):

============== ========== ==========
group          r12/r14 mW r17 mW
============== ========== ==========
macros         70.54      70.56
clock tree     8.88       8.94
registers      8.99       9.04
logic          4.12       4.15
hold cells     0.37       0.30
total          92.90      92.98
============== ========== ==========

Static drop stayed at 2.55% VDD (17.8 mV) and 2.05% VSS. drc found no
violation beyond the stock markers, and the final database holds 71,221
standard cells in 12,424.5 um2 (75,222 and 12,841.0 in r14).

The layout picture is ``runs/r17-routed.png``.

Slew margin
-----------

``make slew-ratio`` compares each signal net's worst load-pin slew at SS on
the global route's estimate after the ECO with the extracted one. On r17's
build (``runs/r17-slew-ratio.txt``), of 3,360 nets at 100 ps or more
extracted, the largest ratio is 1.595 (``u_axi_sub/net9162``, a BUFx10 net at
265.8 ps), which needs a 37.3% margin, and the 99th percentile is 1.32 to
1.60 by band. On r16's build the largest was 1.568. No net exceeds what the
40% margin covers (1.667), but the worst leaves only 2.7 points of it. The threshold-voltage ECO changes some drivers between the two
databases, so a few ratios include a flavour step.

Plan items
----------

1. Chains by the trees: done. Cause: stitched by location before any tree.
   Change: ``flow/scan_restitch.tcl``. Result: chain class 4,314 to 557 cells,
   chain-link misses before repair at FF 1,619 to 49, none at TT and SS.
2. Unneeded cells: the six-session pruning at the end of the ECO took out 150
   cells. The steps themselves were not changed. The cells that stay unneeded
   are mostly the ECO's delay cells, whose margins item 3 sets.
3. Margins: register classes 5 ps, input port to SI 15 ps, input port to D 22,
   macro pins 16, ring node 40. The slew margin stays at 40%, now measured
   over 3,360 nets (worst ratio 1.595, which needs 37.3%).
4. Measure and release: hold cells 2.61% against 3.0%, every 1.0 target met,
   func setup at SS and hold at FF positive.
5. Hand-off: ``views/niu_pg.v.gz`` with its ``rebuilt`` entry, the README
   shortened and the release notes in ``doc/releases.rst``.

Not run
-------

``make chain-hold`` and ``make leaf-arrival`` were not run on r17, since its
chain order is r16's. ``make ir-map`` was not run on r17. ``make proof-ott``
ran at d71f03a in the main checkout and passed.

r15: hold-cell recovery judged at the trees and at global route
================================================================

r15 is the development build of release 1.1 at ``NUM_CORES=8``: every
stage from synthesis to the global-route ECO with the chains ordered by leaf
after the trees, the hold cells that no session needs taken out at the end of
the ECO, and the new shift margins (commit adde392, whose stage inputs r16
builds again from a clean checkout). It was judged right after the trees and
at global route and was not routed, since the release run routes the same
inputs once. Its synthesis, floorplan and placement equal r14's (the
placement order's chain wire is 26,300.4 um in both).

Chains after the trees
----------------------

In 1.0 the chains are stitched by location after global placement, before any
tree exists. A serpentine through a chain's region passes from leaf to leaf
without regard to their clock arrivals, and at FF the skew between two
neighbouring leaves (up to 40 ps within one tree) is larger than the
clock-to-QN delay less the SI hold time. The repair after the trees then pads
every such link, which made the 4,314 chain buffers of 1.0's hold report.

``flow/scan_restitch.tcl`` runs in the tree stage once the SDC is read with
the tree built, before any repair. Each chain keeps its flops, its length,
its lockup latch and its ports. Its flops are taken in falling order of their
leaf's clock arrival at FF, the nearest first within a band of 5 ps, and a step
to a flop that is clocked later costs 10 um of wire for each ps. A step to
another leaf counts as later unless that leaf is at least 4.5 ps earlier, the
90th percentile of how far extraction moved the arrival difference of two
nearby leaves on r14's build (``make leaf-arrival``,
``runs/r15-leaf-arrival-r14.txt``: 4.4 ps at TT and 4.1 ps at FF in func,
9.5 and 9.2 ps at the 99th percentile). On r14's tree we compared a band of
0, 5, 10 and 20 ps by leaf and by flop, with and without those costs (a
session on r14's ``4_1_cts.odb``, SI pins below 5 ps of hold slack against
chain wire):

===================================== ============ ============
order                                 below 5 ps   wire um
===================================== ============ ============
leaves strictly by arrival            199          132,482
flops, band 10 ps                     3,027        29,359
flops, band 5 ps                      2,232        35,540
flops, band 5 ps, later 10 um/ps      937          51,550
same, other leaf 4.5 ps earlier       501          68,140
===================================== ============ ============

We chose the last. ``make chain-hold`` times the links within one tree on the
database right after the trees, once in 1.0's order (``4_1_cts_trees.odb``)
and once in the new one (``4_1_cts_ordered.odb``), both before any repair,
with placement-estimated wires and one corner a session. The SI pins are timed
in func as sign-off times them:

======= ======= ====================== ======================
mode    corner  1.0's order            order by leaf
======= ======= ====================== ======================
func    TT      424 misses, -1,596.5   0 misses
func    FF      1,619 misses, -5,988.5 49 misses, -55.1
shift   TT      424 misses, -1,596.5   0 misses
shift   FF      1,619 misses, -5,988.5 49 misses, -55.1
======= ======= ====================== ======================

Totals are in ps. Below the 5 ps margin of the repair, 4,413 links fell to 493
at FF and 1,277 to 26 at TT. Within one tree the two modes time the same
links with the same skew, so their figures agree. The chains' flop-to-flop
wire grew from 26,300.4 um to 67,889.2 um, and the stage stops beyond three
times the placement order's wire (``NIU_SCAN_WIRE_LIMIT``). The lockup
latches stay at the change of tree in chains 7 and 15, and 16 placement
buffers that fed only an SI pin were taken out.

The repair after the trees then inserted 1,944 hold buffers (198.4 um2)
instead of r14's 4,284, with the same setup slack (+1.6 ps at SS):

::

    r14  NIU cts: hold buffers 5821, 594.1 um2, 4.80% of 12364.7 um2 of standard cells
    r15  NIU cts: hold buffers 1944, 198.4 um2, 1.66% of 11964.9 um2 of standard cells

Global route and the ECO
------------------------

Global route had no overflow, with 779,594 um of wire against r14's 736,307
and 30.2% of the routing resources used against 28.3%:

::

    r14  NIU grt: hold buffers 6758, 689.0 um2, 5.50% of 12531.4 um2 of standard cells
    r15  NIU grt: hold buffers 2670, 271.9 um2, 2.24% of 12116.8 um2 of standard cells
    r15  NIU grt: slack slow  setup WNS     2.0 TNS       0.0  hold WNS    16.8 TNS       0.0 ps
    r15  NIU grt: slack fast  setup WNS   230.7 TNS       0.0  hold WNS     5.0 TNS       0.0 ps

The shift margins now follow the larger of r08's and r12's worst loss, so the
ECO found more input-port paths to pad: 626 port-to-D endpoints below 22 ps
(352 below 10 ps on r14) and 5 port-to-SI endpoints below 15 ps (2 below 5).

``flow/eco_prune.py`` then timed the ECO's database in six sessions (func and
shift at SS, TT and FF, SI pins timed in func, global-route wires) and took
out the hold cells that every session could spare, the one with most spare
slack first, each timed in all six again before the next. A removal is
modelled in the sessions by a zero min delay on the cell, which keeps its wires
and so errs towards less hold. A cell on a port's net or ahead of an ECO slew
buffer stays. Of 2,646 hold cells, 1,867 had an upper bound of spare slack
at or above zero, and 152 (13.5 um2) went, none put back by the check after
the removal:

::

    eco prune: 152 of 2646 hold cells out, 0 put back after the check, in 57 s
    eco prune: func fast hold WNS 5.0 ps before, 5.0 ps after (removals annotated)
    eco prune: shift fast hold WNS -8.4 ps before, -8.4 ps after (removals annotated)
    NIU eco prune: 152 hold cells out, 13.53 um2
    NIU eco prune: 7 cells added by slew repair
    NIU eco after: slow setup WNS 1.8 TNS 0.0, hold WNS 16.3 TNS 0.0 ps
    NIU eco after: fast setup WNS 239.2 TNS 0.0, hold WNS 5.0 TNS 0.0 ps

The -8.4 ps in shift at FF was there before the removal (the ECO's delay cells
are chosen on ORFS's global route before the ECO's own repair) and is left to
the threshold-voltage ECO after the route, as in 1.0. The check of hold-cell
area on the pruned database (``make check-hold``) gave 3,457 hold cells,
320.72 um2, 2.58% of 12,424.3 um2, against r14's 689.0 um2 at the same stage.

Checks that fail
----------------

Each new step was seen to stop on a bad input: the chain order with
``NIU_SCAN_WIRE_LIMIT=1.0`` (``68226.3 um of chain wire, over 1.0 times the
26300.4 um of the placement order``), ``eco_prune.py`` with a session script
that does not exist (``the func slow session stopped before it was ready``),
and ``chain-hold`` on a database without scan flops (``no chain links``).

Not run
-------

r15 was not routed, and its figures after the route come from r16. The slow
corner was timed by ``chain-hold`` on r16's databases, which equal r15's up to
the trees (``runs/r16-chain-hold.txt``: 140 misses, -622.0 ps, in 1.0's
order and none in the new one, in both modes). Where the removal
model (a zero delay with the cell's wires kept) differs from the database
after ``remove_buffers``, only the global-route timing after the removal and
sign-off see it.

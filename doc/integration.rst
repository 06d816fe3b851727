==================
Integration notes
==================

The NIU is a strip between the tile's core cluster on its west side and the
mesh router on its east side, and the same hardened block is placed in all 64
tiles. This note gives what the tile and chip integration need beyond the
port behaviour in "NIU interfaces". Unless a section names another run,
every figure here comes from release 1.0's database as r12 made it (``make
signoff NUM_CORES=8`` from a clean checkout of 58dd2f8 into an empty build,
runs/r12-reproduction.rst): its sign-off record, ``make checks`` and
``scripts/power_groups.py``. r12 rebuilt r11's database exactly (the same
views, figures and slack), so the figures are r11's as well.

Views
=====

``make credit-eco-views`` builds release 1.2's hand-off views from the ECO's
final database into ``build/eco/views``, and ``make signoff`` builds them
before it runs the sign-off command on the ECO. The LEF, the timing models and
the SDCs are committed under ``views/``, and sign-off compares each with the
one just built. The GDS, the netlists and the SPEF are not committed.
views/README.md gives the GDS and netlist digests of r18, and a rebuild from
a clean checkout at the same thread count gives the same bytes.

==================================== =========== =====================================
file                                 committed   contents
==================================== =========== =====================================
``niu.lef``                          yes         abstract: pins on M4 and M6, M1 to M8
                                                 blocked, VDD and VSS as pins on the M9
                                                 straps
``niu_slow.lib`` and the others      yes         timing model at SS, TT and FF, each
                                                 written in its own session from the
                                                 functional SDC without a driving cell
``niu_func.sdc``, ``niu_shift.sdc``  yes         the block's constraints for both modes
``niu.gds``                          no          the layout that sign-off checked,
                                                 with the dates in its headers at zero
                                                 and the macros as empty references
``niu.v``                            no          the final netlist, without tap, fill
                                                 and decap cells and without supply
                                                 pins
``niu_pg.v``                         no          the final netlist for LVS and
                                                 power-aware simulation, with VDD and
                                                 VSS ports, both on every cell, and
                                                 tap, fill and decap cells included
``niu_slow.spef`` and the others     no          parasitics per corner (ASAP7 has one
                                                 rule set, so the three are alike)
==================================== =========== =====================================

The timing models carry the clock latencies of the propagated trees and the
port timing of func mode at their corner. They leave out the block's 5% OCV
derate and the macro's 10%, so the top applies its own derates, and they
hold no shift-mode arcs: shift timing at the top uses the netlist with the
shift SDC. Both SDCs source the sign-off command's ``sdc.tcl`` for port
budgets taken from the mean clock arrival.

Pins and edges
==============

======= ===================================================== =========== =====
edge    pins                                                  layers      count
======= ===================================================== =========== =====
west    ``s_axi_*``, ``m_axi_*``, aclk (middle), aresetn      M4 and M6   1,492
east    ``noc_tx_*``, ``noc_rx_*``, fclk (middle), fresetn    M4 and M6     526
north   ``ring_in_*``, ``scan_*``, test_mode, tclk, rclk,     M4 shapes      70
        rresetn
south   ``ring_out_*``                                        M4 shapes      33
======= ===================================================== =========== =====

The counts are the floorplan check's in r12 (866 pin shapes on M6 and 1,255
on M4, none on a wrong edge or layer).

Pins on the west and east edges sit on every second track. The outbound stream
(``s_axi`` AW, W, AR, ``m_axi`` R, B and ``noc_tx_*``) uses the north half of
those edges and the inbound stream the south half. On the north and south
edges, which M4 does not cross, each pin is a 0.12 um M4 square on the edge,
centred on an M5 track, that the top reaches from M5 with a via on the second
M4 track in from the edge. Signals route on M2 to M7 inside the block, so the
top may cross it on M8 and M9 only where the supply straps leave room.

An input port that reaches logic and an output port driven by logic each
meet a BUFx2 next to the pin, placed by the global-route ECO, so the top sees
one buffer's input capacitance or drive. The constant outputs (``m_axi_arid``,
``m_axi_awid``) come from tie cells.

Clock trees
===========

Each functional clock enters at its own edge and drives one tree from a clock
mux at that entry. In shift, tclk enters at the north edge and drives all
three trees through the same muxes. The table gives each tree's insertion
delay on r12's extracted wires (``make check-clocks`` in r12's ``make signoff``), mean and range over
its registers, so that the tile can balance its own registers at the router
and cluster ports. The timing models carry the same latencies.

===== ====== ====================== ====================== ======================
mode  corner fclk ps                aclk ps                rclk ps
===== ====== ====================== ====================== ======================
func  SS     264.3 (219.7 to 292.8) 283.0 (243.7 to 306.7) 174.0 (168.5 to 178.3)
func  TT     202.3 (171.1 to 225.7) 217.3 (188.5 to 236.8) 128.9 (125.3 to 132.3)
func  FF     168.7 (144.3 to 189.8) 182.1 (157.0 to 200.3) 104.1 (101.5 to 107.1)
shift SS     403.1 (358.5 to 431.6) 387.4 (348.0 to 411.1) 419.8 (414.3 to 424.2)
shift TT     303.6 (272.5 to 327.0) 293.8 (265.1 to 313.4) 303.3 (299.8 to 306.7)
shift FF     249.4 (225.0 to 270.5) 243.7 (218.6 to 261.9) 240.2 (237.5 to 243.2)
===== ====== ====================== ====================== ======================

In func each tree is timed from its own clock port and in shift from tclk,
whose trunk delays the three trees so that their means lie within 32.4 ps at
SS (9.8 at TT, 9.2 at FF). Each tree's skew over its registers and macro
clock pins is at most 73.1 ps at SS (fclk), and each macro clock pin arrives
at most 20.9 ps before the latest register that it exchanges data with
(DR-12), in r12.

Resets
======

The three resets may be asserted and released asynchronously. Inside the
block each passes through a two-flop synchronizer on its own clock, so it
takes effect three or four edges after the pin changes, and each must be held
for at least four cycles of its own clock. fresetn is the fabric's reset and must reach every tile and router
together. The order of release is free: a joint reset covers the structures
that span aclk and fclk and ends when both aresetn and fresetn are released
("NIU interfaces", Resets). rresetn clears only the ring node, and the ring
controller must write NODE_ID, CREDIT_LIMIT and the group table after every
fresetn and at power-on, since the fabric reset clears them. A tile stays
closed until its NODE_ID is written: its ports accept nothing and it grants
the router no receive credit. The controller should therefore write NODE_ID
first at every tile, tile 0 included, and the other registers after it. A
write that meets the fabric reset is lost and answered with 0, which at tile
0 looks like success, so the controller should write NODE_ID only after
fresetn is released and then read STATUS until bit 8 (joint reset in
progress) is 0.

The NIU grants 32 flits on VN0 and 8 on VN1 and counts at most 63 credits
per VN from the router. The router can send its first credit pulse after
fresetn at the third fclk edge after its own synchronizer captures the
release. fresetn may be released asynchronously to fclk, and the router's
capture can then come one edge before or after the NIU's. Because the NIU
counts a pulse sampled at its own second edge or any later one ("NIU
interfaces", Router link), that first pulse is counted in every case. With
the NIU's edges numbered from its own capture:

=========================== ====================== =========== ===========
router's capture            first pulse sampled at release 1.2 release 1.1
=========================== ====================== =========== ===========
one edge before the NIU's   NIU's second edge      counted     lost
at the NIU's edge           NIU's third edge       counted     counted
one edge after the NIU's    NIU's fourth edge      counted     counted
=========================== ====================== =========== ===========

This is release 1.2's rule. Release 1.1 cleared the register that samples
``noc_tx_credit`` with the engine reset and lost a pulse sampled at the
second edge, which left the NIU one credit short on that VN until the next
fresetn. A pulse sampled at the NIU's first edge is still lost without any
sign at the ports, and only a router that pulses before its own third edge
can send one.

Register ring
=============

The ring passes through every tile's NIU with one register stage per node,
from ``ring_in_*`` on the north edge to ``ring_out_*`` on the south edge. The
ring controller keeps the ring framed and keeps one command outstanding, as
"NIU interfaces" describes.

Scan
====

The block has 16 scan chains of 19,014 flops, with 1,189 flops in chains 0
to 5 and 1,188 in chains 6 to 15, as r17, release 1.1's run, built them.
Chains 0 to 6 are on the aclk tree and 8 to 14 on the fclk tree. Chain 7
changes from aclk to fclk after 579 flops and chain 15 from fclk to rclk
after 1,064, each through a DLLx1 lockup latch (``scan_lockup_7``,
``scan_lockup_15``), which adds no cycle. SDFH has only QN, so every flop
inverts: a bit at ``scan_in[i]`` leaves ``scan_out[i]`` after as many tclk
edges as the chain has flops, inverted when that number is odd (chains 0 to
5). Every ``scan_out`` port is driven by a buffer. All 16 chains shifted
through in r17's simulation of the final netlist.

The chains are stitched by location after global placement, which settles
each chain's flops, lockup latch and ports. Once the clock trees are built,
each chain keeps all of these and its flops are ordered again by the
fast-corner clock arrival of their leaf, latest first ("NIU flow", Scan
chains). A link then seldom captures later than it launches, which keeps the
hold repair on the chains small, but the chains run longer. Their
flop-to-flop wire is 67,889 um in r16, whose chains r17 keeps, against
26,300 um in the placement order that release 1.0.1 shipped (r14).

In shift, test_mode and scan_en are 1 and tclk (100 MHz) drives all three
trees. The resets come straight from their pins and must be held released,
and the macro writes are held off. The tester's budget is 0 to 2 ns on every
port against tclk in both directions.

Power grid and supplies
=======================

VDD and VSS are pins on the M9 straps. The grid runs M1 and M2 rails, M5 and
M6 stripes at 5.4 um, M7 at 10.8 um and M8 and M9 at 8 um, with M5 stripes
at 2.16 um over each macro, whose rails run on M4. The M5 and M6 stripes
stop 5.4 um short of the west and east edges, whose pin bands the rails
there cross along the rows. The drop analysis feeds the grid at the tile's
bump sites, 40 um apart on each rail with 16 um pads (``signoff/niu.bumps.toml``),
so the block's 3% drop limit covers the path from bump to cell and the
chip's package and bump drop come on top. The bump map must be checked
against these sites.

The block draws 92.90 mW at TT on the bench's workload, as r12's sign-off
run measured it, split by ``scripts/power_groups.py``
(runs/r12-power-groups.txt):

==================================== ====== =====
group                                 cells    mW
==================================== ====== =====
eight macros                              8 70.54
clock tree (buffers, gates, muxes)    2,579  8.88
registers (flops, lockup latches)    19,022  8.99
logic                                46,156  4.12
hold buffers and delay cells          7,465  0.37
==================================== ====== =====

Each macro counts its Liberty power (about 5.8 mW here) and 3 mW more, the
locked limits' figure for each SRAM macro (``[power] macro_mw``). Leakage is 1.25 mW at TT; sign-off measured no other corner's power. The
workload is full-rate write traffic in both directions (NIU specification,
Power), and no other workload has been measured. The static drop at these
sites is 2.55% on VDD (17.8 mV, at an injection macro) and 2.05% on VSS
(14.4 mV), against 3%.

Area and outline
================

The die is 228.96 x 118.824 um (27,206 um2) and the core 224.64 x
114.48 um. The eight macros stand in two rows of four, the injection
buffer's on the north edge and the ejection buffer's on the south edge,
26.9% of the width in from the west edge.
The final database holds 75,222 standard cells in 12,841 um2 (with the macros, 58.67% of the core area, ``make check-size``) and 2,247 um2 of macros, besides
2,824 tap, 41,913 fill and 46,237 decap cells; the synthesized netlist has
64,318 cells. 14.59% of the standard cells (9.54% of their area) are SLVT.

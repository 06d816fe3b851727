==================
Integration notes
==================

The NIU is a strip between the tile's core cluster on its west side and the
mesh router on its east side, and the same hardened block is placed in all 64
tiles. This note gives what the tile and chip integration need beyond the
port behaviour in "NIU interfaces". Every figure here comes from release
1.3.3's database as r30 built it (``make final NUM_CORES=8`` from a clean
checkout into an empty folder, runs/r30-release.rst): its ``make -k checks``,
sign-off's power and drop checks, ``scripts/power_groups.py`` on that power
table and ``scripts/port_cells.tcl``.

Views
=====

``make views`` writes the hand-off views from the final database
(``6_final.odb``) into ``build/views``, and ``make signoff`` runs it after
``make final`` and before the sign-off command. The LEF, the timing models and
the SDCs are committed under ``views/``, and sign-off compares each with the
one just built. The GDS, the netlists and the SPEF are not committed, and
``make views`` also writes gzip copies of the GDS and both netlists.
views/README.md gives r30's GDS and netlist digests (release 1.3.3). The GDS is written with
its dates at zero, so one database always gives the same bytes. A rebuilt GDS
or netlist stands for r30's only when its digest matches.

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

The counts are the floorplan check's in r30 (866 pin shapes on M6 and 1,255
on M4, none on a wrong edge or layer).

Pins on the west and east edges sit on every second track. The outbound stream
(``s_axi`` AW, W, AR, ``m_axi`` R, B and ``noc_tx_*``) uses the north half of
those edges and the inbound stream the south half. On the north and south
edges, which M4 does not cross, each pin is a 0.12 um M4 square on the edge,
centred on an M5 track, that the top reaches from M5 with a via on the second
M4 track in from the edge. Signals route on M2 to M7 inside the block, and the
abstract blocks M1 to M8 over the whole outline, so the top can cross the
block only on M9, between the supply straps.

Every input port that reaches logic meets exactly one cell, so the top sees a
single input capacitance. On 952 inputs that cell is an HB4xp67 hold delay
cell, all but one within 20 um of the pin, and on the other 136 it is a
buffer (BUFx2 on 124 of them, up to BUFx12 on the clocks, test_mode, scan_en
and a few others). Every output that logic drives comes from a buffer, a
BUFx2 on each functional output and on two ``scan_out`` ports, and a BUFx10,
BUFx12f or BUFx24 on the other 14. The constant outputs (``m_axi_arid``, ``m_axi_awid``) come from tie
cells, and ``m_axi_bid`` and ``m_axi_rid`` are not read.

Clock trees
===========

Each functional clock enters at its own edge and drives one tree from a clock
mux at that entry. In shift, tclk enters at the north edge and drives all
three trees through the same muxes. The table gives each tree's insertion
delay on r30's extracted wires (``make check-clocks``), mean and range over
its registers, so that the tile can balance its own registers at the router
and cluster ports. The table is timed with the block's SDCs. The timing
models leave out their OCV derates and the BUFx2 that drives each clock port,
so the models' clock-tree paths are shorter than the table's.

===== ====== ====================== ====================== ======================
mode  corner fclk ps                aclk ps                rclk ps
===== ====== ====================== ====================== ======================
func  SS     263.4 (233.2 to 284.6) 286.6 (242.7 to 315.8) 172.5 (164.8 to 181.0)
func  TT     201.2 (180.4 to 219.1) 220.9 (185.4 to 248.1) 127.9 (123.2 to 133.7)
func  FF     167.9 (151.9 to 184.8) 185.8 (153.3 to 213.0) 103.4 (100.2 to 107.7)
shift SS     429.4 (399.1 to 450.5) 403.7 (359.8 to 432.9) 463.1 (455.3 to 471.5)
shift TT     324.8 (304.0 to 342.7) 309.5 (274.0 to 336.7) 344.2 (339.5 to 349.9)
shift FF     268.1 (252.1 to 285.0) 258.9 (226.4 to 286.1) 277.4 (274.2 to 281.7)
===== ====== ====================== ====================== ======================

In func each tree is timed from its own clock port and in shift from tclk,
whose trunk delays the three trees so that their means lie within 59.3 ps at
SS (34.7 at TT, 18.5 at FF). Each tree's skew over its registers and macro
clock pins is at most 73.1 ps at SS (aclk), within the 80 ps budget.

A macro clock pin may arrive at most 25 ps before the latest register that
it exchanges data with (DR-12). In r30 the earliest is the write clock of
ejection slice 2 (``u_engine/u_eject_buffer/g_slice[2].u_sram/u_macro/wclk``),
which leads its registers by 22.8 ps at SS and 14.2 ps at TT. At FF no pin
leads by more than 9.5 ps. The clock-tree check passes at every corner in both
modes. No macro clock pin has a delay stage ahead of its tap buffer in r30:
the global-route ECO adds one only to a pin that still leads its registers
after its tap rounds, and none did. The threshold-voltage ECO made the
third-level aclk tree buffer ``clkbuf_3_1__f_aclk_root_buffer_net`` one
flavour slower (SLVT to LVT), which brought aclk's skew at SS from 80.6 to
73.1 ps.
Sign-off's hold check passes at every corner in both modes.

Resets
======

The three resets may be asserted and released asynchronously. Inside the block
each passes through a two-flop synchronizer on its own clock, so it takes
effect three or four edges after the pin changes, and through a second one on
another clock (aresetn on fclk, fresetn on aclk, rresetn on fclk). Each must be
held for at least four cycles of its own clock. At power-on all three are
asserted together, at any aclk frequency and whichever clock starts first, and
fclk runs for at least three cycles before the ring controller's first access
reaches the tile. fresetn is the fabric's reset and must reach every tile and
router together. The order of release is free: a joint
reset covers the structures that span aclk and fclk and ends when both aresetn
and fresetn are released ("NIU interfaces", Resets). rresetn clears only the
ring node, and the ring controller must write NODE_ID, CREDIT_LIMIT and the
group table after every fresetn and at power-on, since the fabric reset clears
them. A tile stays closed until its NODE_ID is written: its ports accept
nothing and it grants the router no receive credit. The controller should
therefore write NODE_ID first at every tile, tile 0 included, and the other
registers after it. A write that meets the fabric reset is lost and answered
with 0, which at tile 0 looks like success, so the controller should write
NODE_ID only after fresetn is released and then read STATUS until bit 8 (joint
reset in progress) is 0. Until the NODE_ID write, STATUS reads 0x100.

The NIU grants 32 flits on VN0 and 8 on VN1 and counts at most 63 credits per
VN from the router. The router's share of the VN0 receive credit loop, counted
from the cycle in which ``noc_rx_credit`` pulses to the cycle in which the
flit that it pays for is on ``noc_rx``, must be at most 15 fclk cycles at any
fclk period from 0.833 to 0.937 ns ("NIU specification", Link receive depths).
The router can send its first credit pulse after fresetn at the third fclk
edge after its own synchronizer captures the release. fresetn may be released
asynchronously to fclk, and the router's capture can then come one edge before
or after the NIU's. Because the NIU counts a pulse sampled at its own second
edge or any later one ("NIU interfaces", Router link), that first pulse is
counted in every case. With the NIU's edges numbered from its own capture:

=========================== ====================== =======
router's capture            first pulse sampled at pulse
=========================== ====================== =======
one edge before the NIU's   NIU's second edge      counted
at the NIU's edge           NIU's third edge       counted
one edge after the NIU's    NIU's fourth edge      counted
=========================== ====================== =======

The register that samples ``noc_tx_credit`` is not cleared by the engine
reset, so a pulse sampled at the second edge enters the count. A pulse
sampled at the NIU's first edge is lost without any sign at the ports and
leaves the NIU one credit short on that VN until the next fresetn. Only a
router that pulses before its own third edge can send one.

Register ring
=============

The ring passes through every tile's NIU with one register stage per node,
from ``ring_in_*`` on the north edge to ``ring_out_*`` on the south edge. The
ring controller keeps the ring framed and keeps one command outstanding, as
"NIU interfaces" describes. Its first word must reach ``ring_in`` no earlier
than the fourth rising rclk edge after rresetn is released at the pin ("NIU
interfaces", Ring protocol).

Scan
====

The block has 16 scan chains of 19,027 flops in all, 1,190 in each of chains
0 to 2 and 1,189 in chains 3 to 15. Chains 0 to 6 are on the aclk
tree and 8 to 14 on the fclk tree. Chain 7 changes from aclk to fclk after 579
flops and chain 15 from fclk to rclk after 1,063, each through a DLLx1 lockup
latch (``scan_lockup_7``, ``scan_lockup_15``), which adds no cycle. The two
flops of each reset synchronizer are scan flops in the chains, and
``scan_lockup_15`` feeds ``u_ring_node/ring_out_data[2]``, the first rclk flop
of chain 15. SDFH has only QN, so every flop inverts. A bit at
``scan_in[i]`` leaves ``scan_out[i]`` after as many tclk edges as the chain
has flops, inverted when that number is odd (chains 3 to 15). Every
``scan_out`` port is driven by a buffer. All 16 chains shifted through in
r30's simulation of the final netlist.

The chains are stitched by location after global placement, which settles
each chain's flops, lockup latch and ports. Once the clock trees are built,
each chain keeps all of these and its flops are ordered again by the
fast-corner clock arrival of their leaf, latest first ("NIU flow", Scan
chains). This keeps the hold repair on the chains small, because few links
capture later than they launch (1,992 in r30, by at most 5.0 ps). The chains
run longer, though. In r30 their flop-to-flop wire is 69,367.4 um, against
26,645.0 um in the placement order.

In shift, test_mode and scan_en are 1 and tclk (100 MHz) drives all three
trees. The resets come straight from their pins and must be held released,
and the macro writes are held off. The tester's budget is 0 to 2 ns on every
port against tclk in both directions.

Power grid and supplies
=======================

VDD and VSS are pins on the M9 straps. The grid runs M1 and M2 rails, M5 and
M6 stripes at 5.4 um, M7 at 10.8 um and M8 and M9 at 8 um, with M5 stripes at
2.16 um over each macro, whose rails run on M4. The M5 and M6 stripes stop
5.4 um short of the west and east edges, whose pin bands the rails there cross
along the rows. The drop analysis feeds the grid at the tile's bump sites,
40 um apart on each rail with 16 um pads (``signoff/niu.bumps.toml``), so the
block's 3% drop limit covers the path from bump to cell and the chip's package
and bump drop come on top. The bump map must be checked against these sites.

The block draws 92.94 mW at TT on the bench's workload, as sign-off's power
check measured it on r30. ``scripts/power_groups.py`` splits it by group from
that check's power table and the final netlist (runs/r30-power-groups.txt):

==================================== ====== =====
group                                 cells    mW
==================================== ====== =====
eight macros                              8 70.51
clock tree (buffers, gates, muxes)    2,613  9.05
registers (flops, lockup latches)    19,029  8.99
logic                                46,342  4.15
hold buffers and delay cells          3,506  0.25
==================================== ====== =====

Each macro counts its Liberty power (about 5.8 mW here) and 3 mW more, the
locked limits' figure for each SRAM macro (``[power] macro_mw``). Leakage is
1.24 mW at TT, and sign-off measured no other corner's power. The workload is
the bench's ``test=workload``, the link window's mix and then 32-beat writes
in both directions ("NIU specification", Power), and no other workload has
been measured. The static drop at these sites is 2.55% on VDD (17.8 mV) and
2.05% on VSS (14.4 mV), against 3%.

Area and outline
================

The die is 228.96 x 118.824 um (27,206 um2) and the core 224.64 x 114.48 um.
The eight macros stand in two rows of four, the injection buffer's on the
north edge and the ejection buffer's on the south edge, 26.9% of the width in
from the west edge. The final database holds 71,490 standard cells in
12,477.0 um2 and 2,247.2 um2 of macros, together 57.26% of the core area
(``make check-size``), besides 2,824 tap, 41,645 fill and 48,076 decap cells.
The synthesized netlist has 64,564 standard cells and the eight macros. 14.26%
of the standard cells (9.20% of their area) are SLVT.

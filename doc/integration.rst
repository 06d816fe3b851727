==================
Integration notes
==================

The NIU is a strip between the tile's core cluster on its west side and the
mesh router on its east side, and the same hardened block is placed in all 64
tiles. This note gives what the tile and chip integration need beyond the
port behaviour in "NIU interfaces".

Views
=====

``make views`` builds the hand-off views from the final database into
``build/views``:

================================= ===============================================
file                              contents
================================= ===============================================
``niu.gds``                       the layout, with the macros as references
``niu.lef``                       abstract: pins on M4 and M6, M1 to M8 blocked,
                                  VDD and VSS as pins on the M9 straps
``niu.v``                         the final netlist, without tap, fill and decap cells
``niu_slow.spef`` and others      parasitics per corner (ASAP7 has one rule set)
``niu_slow.lib`` and others       timing model per corner, each written in its own
                                  session from the functional SDC without a
                                  driving cell
``niu_func.sdc`` and the shift    the block's constraints for both modes
================================= ===============================================

The timing models carry the clock latencies but not the block's 5% derate or
the macro's 10%, so the top applies its own. Both SDCs source the sign-off
command's ``sdc.tcl`` for port budgets taken from the mean clock arrival. None
of these views has been built from a routed database yet.

Pins and edges
==============

======= ===================================================== ===========
edge    pins                                                  layers
======= ===================================================== ===========
west    ``s_axi_*``, ``m_axi_*``, aclk (middle), aresetn      M4 and M6
east    ``noc_tx_*``, ``noc_rx_*``, fclk (middle), fresetn    M4 and M6
north   ``ring_in_*``, ``scan_*``, test_mode, tclk, rclk,     M4 shapes
        rresetn
south   ``ring_out_*``                                        M4 shapes
======= ===================================================== ===========

Pins on the west and east edges sit on every second track. The outbound stream
(``s_axi`` AW, W, AR, ``m_axi`` R, B and ``noc_tx_*``) uses the north half of
those edges and the inbound stream the south half. On the north and south
edges, which M4 does not cross, each pin is a 0.12 um M4 square on the edge,
centred on an M5 track, that the top reaches from M5 with a via on the second
M4 track in from the edge. Signals route on M1 to M7 inside the block, so the top
may cross it on M8 and M9 only where the supply straps leave room.

Clocks and resets
=================

Each functional clock enters at its own edge and drives one tree from a clock
mux at that entry. In the clock tree run r04 the trees' insertion delay at SS
was about 280 ps on average for fclk and aclk and 188 ps for rclk (flow figures,
before routing). The tile should balance its own registers at the router and
cluster ports against these latencies, which the timing models give.

The three resets are asserted asynchronously and released inside the block
through synchronizers, and each must be held for at least four cycles of its
own clock. fresetn is the fabric's reset and must reach every tile and router
together. The NIU grants 32 flits on VN0 and 8 on VN1 and counts at most 63
credits per VN from the router.

The router's first credit pulse after fresetn must wait for the third fclk
edge ("NIU interfaces", Router link). An earlier pulse is lost without any
sign at the ports. Note that the edges are counted from the first one at which
the NIU's reset synchronizer captures the release. If fresetn is released
asynchronously to fclk, that capture can slip by one edge, so the router
should then hold its first pulse until the fourth edge. The alternative is to
release fresetn from an fclk register, with setup and hold met at both the NIU
and the router.

Register ring
=============

The ring passes through every tile's NIU with one register stage per node,
from ``ring_in_*`` on the north edge to ``ring_out_*`` on the south edge. The
ring controller keeps the ring framed and keeps one command outstanding, as
"NIU interfaces" describes, and must write NODE_ID, CREDIT_LIMIT and the group
table after every fresetn, since the fabric reset clears them.

Test
====

The block has 16 scan chains of 1,188 or 1,189 flops, stitched by location.
Two chains change clock domain once, through a lockup latch. Every chain
inverts between flops, so a chain of odd length returns its input inverted. In
shift, test_mode and scan_en are 1, tclk (100 MHz) drives all three trees, the
resets come straight from their pins and must be held released, and the macro
writes are held off.

Power
=====

VDD and VSS are pins on the M9 straps. The drop analysis feeds the grid at the
tile's bump sites, 40 um apart on each rail with 16 um pads
(``signoff/niu.bumps.toml``), so the block's 3% drop limit covers the path
from bump to cell and the chip's package and bump drop come on top. The bump
map must be checked against these sites.

The block draws 93.07 mW at TT on the bench's workload (r09's sign-off):

===================== =====
group                 mW
===================== =====
eight macros          70.55
clock tree            9.03
registers             9.04
logic, hold buffers   4.45
===================== =====

Each macro counts its Liberty power (about 5.8 mW here) and 3 mW more. The
workload is full-rate write traffic in both directions (NIU specification,
Power), and no other workload has been measured.

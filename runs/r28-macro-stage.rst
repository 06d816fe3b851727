r28: macro clock delay stage and restitch order (development build)
=====================================================================

r28 is ``make final NUM_CORES=8`` in the development folder at 6bbe990,
which redid the tree stage and everything after it on the placement that
r22, r23 and r24 share. It took 3 h 23 min, with r24 on the machine for
its first 2 h 35 min. Two flow changes are in it. ``flow/scan_restitch.tcl``
removes emptied chain buffers in net-name order (366a658). The macro clock
leaf session puts a second buffer ahead of a pin that still leads after the
tap rounds and size steps (b862ce6, 6bbe990).

Cause and fix
-------------

On r23 the ejection slice 3 read clock hung on ``clknet_3_4__leaf_aclk``,
an early net with no later tap within reach, through a BUFx16f. The size
step to BUFx12f did not bring it nearer, so the steps stopped there. It
led its eight registers by 32.2 ps on the global route and by 33.4 ps
extracted, against DR-12's 25 ps. A BUFx2 stage, tried first in r27 on r22's
global route, delayed it by about 38 ps and left a 6.2 ps lag. The stage now
tries BUFx12f, BUFx8, BUFx4f and BUFx2 and keeps the size nearest the
target of a 12 ps lead. In r28 three pins were tried and two kept, both
with a BUFx16f behind the stage::

    u_eject_buffer/g_slice[3] rclk: lead 41.4 ps before, 9.1 after, BUFx8_ASAP7_75t_SL and BUFx16f
    u_inject_buffer/g_slice[0] rclk: lead 86.5 ps before, 5.9 after, BUFx12f_ASAP7_75t_SL and BUFx16f
    eject slice 1 rclk: a BUFx4f stage gave 12.4 ps of error against 5.4 without, removed

Before and after
----------------

============================== ================ ================
figure                         1.3 (r23)        r28
============================== ================ ================
macro clock lead, SS, most     33.4 ps          19.3 ps
aclk skew with macros, SS      72.6 ps          57.6 ps
fclk skew with macros, SS      53.9 ps          53.8 ps
setup, func, SS (flow)         +9.1 ps          +12.4 ps
hold, FF, func and shift       +2.1 ps          +2.1 ps
standard cells                 71,223           71,230
============================== ================ ================

``make check-clocks`` passes in all six modes and corners. It failed at SS
in func and shift on r23. Its worst macro lead is 19.3 ps at SS (ejection
slice 1 read clock, which shares the tap net), 12.9 ps at TT and 8.7 ps at
FF. The flow's final report gives setup and hold. ``make check-size``
counts 71,230 standard cells in 12,464.7 um2.

Not run
-------

r28 is a development build. ``make views``, ``signoff run`` and the rest of
``make checks`` (hold report, scan simulation, floorplan and the others)
were not run on it, and it is not a release. A release of these two changes
needs a clean build and a release run of its own.

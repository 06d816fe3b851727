r06: first full pass, synthesis to GDS
======================================

The frozen RTL (f0e4ec6) taken through every stage on the 224.64 x 114.48 um
core, in ``build/flow`` at 8 threads (scripts 795fa16 through global route).
A clean checkout ran ``make signoff`` alongside at 6 threads
(``/var/cache`` build, first at ab93653, stopped by a Makefile fault at the
place report, resumed at 795fa16); its synthesis, placement, tree and global
route figures came out equal to these to the last digit.

Synthesis and floorplan
-----------------------

64,326 cells after synthesis (64,297 at e37ee3c). The floorplan report::

    NIU floorplan: scan swap adds 1386.1 um2 of cell area
    NIU floorplan: cell area um2        11208.3
    NIU floorplan: macro area um2       2247.2
    NIU floorplan: height by area um    112.67
    NIU floorplan: height by pins um    89.79
    NIU floorplan: core um              224.640 x 114.480
    NIU floorplan: die area             0.000 0.000 228.960 118.824
    NIU floorplan: utilization          0.523

Pins: 849 on the west edge (M4 and M6 alternating), 526 on the east, 70 on
the north and 33 on the south (0.12 um M4 squares).

Placement
---------

``make place`` (ORFS global and detailed placement with the scan stitch),
then the place report at SS with ideal clocks::

    mode func,  setup WNS  17.6 ps  TNS 0.0 ps, hold WNS 10.1 ps
    mode shift, setup WNS 4575.5 ps TNS 0.0 ps, hold WNS 10.1 ps

Clock tree
----------

The tree step's own figures (estimated wires, clock wires at M5's RC)::

    clock fclk slow  registers  9991  insertion min  230.4 mean  279.8 max  302.0  skew  71.7 ps
    clock aclk slow  registers  8903  insertion min  258.7 mean  292.0 max  316.6  skew  58.0 ps
    clock rclk slow  registers   126  insertion min  178.3 mean  184.1 max  188.8  skew  10.5 ps
    shift slow  mean insertion from tclk: fclk 709.2, aclk 712.2, rclk 701.8, spread 10.4 ps
    shift fast  mean insertion from tclk: fclk 409.4, aclk 412.5, rclk 384.4, spread 28.2 ps
    hold buffers 5676, 579.3 um2, 4.69% of 12357.4 um2 of standard cells
    limits: 2714 slew and 11 capacitance violations
    slack slow  setup WNS     0.9 TNS       0.0  hold WNS    16.4 TNS       0.0 ps
    slack fast  setup WNS   218.8 TNS       0.0  hold WNS     4.7 TNS       0.0 ps

Setup repair after the tree started at -432.4 ps on clock-gate enables: the
gate copies made before the tree (1,538 of them) hang on the enable and
test-enable nets that placement had buffered for 260 gates, so those nets
had up to 1.8 ns of slew (2,714 slew misses, 1,487 of them SE pins and 1,186
ENA pins). Repair reached +0.9 ps; global route's repair_design then
buffered those nets (5 slew misses left).

The shift-mode hold step (``cts_shift_hold.tcl``, its own session with
shift.sdc) found 371 endpoints, -99.4 ps at SS and -55.4 ps at FF, and
ended at +1.9 and +5.1 ps with 369 buffers.

Global route
------------

No overflow (M2 43.5%, M3 32.7%, M4 39.2%, M5 11.5%, M6 31.9%, M7 2.2%);
727,933 um of wire; the step took 33.9 minutes, 834 s of it pin access.
Figures with global-route parasitics::

    clock fclk slow  skew  67.7 ps, insertion max 301.4 ps
    clock aclk slow  skew  56.0 ps, insertion max 312.5 ps
    shift slow spread 12.7 ps, shift fast spread 13.1 ps
    hold buffers 6398, 651.6 um2, 5.21% of 12500.4 um2 of standard cells
    limits: 5 slew and 0 capacitance violations
    slack slow  setup WNS     1.5 TNS       0.0  hold WNS    17.6 TNS       0.0 ps
    slack fast  setup WNS   199.1 TNS       0.0  hold WNS     5.0 TNS       0.0 ps

The read clocks of the four injection macros came out 82.0, 79.9, 57.2 and
26.6 ps ahead of their registers, against 8 to 15 ps at the tree (DR-12
allows 25). Their taps hang on tree nets up to 100 um away, and those long
wires are faster on the routed layers than M5's estimate made them. The ECO
stage puts delay cells in front of each such pin.

Shift-mode hold after global route
----------------------------------

The tree's shift step had timed only the ungated registers: OpenSTA passes
no clock edge through an ICG whose SE is held at 1, as scan_en is in shift,
and 1,798 gates stand in front of most registers. With the gates' SE held
at 0 instead (as sign-off times them) and the shift SDC read after the wires,
r06's global-route database with placement parasitics showed 1,341
endpoints under 2 ps at FF: 1,329 D pins, 10 SI pins and 2 macro inputs,
down to -130 ps. The worst are input ports: their shift budget counts from
the register nearest the mean tclk arrival, and registers later than it on
their tree see the port's new data before their edge (scan_in[13] to its
chain's first flop, -76.1 ps; ring_in_data[28] to the ring node, -13.4 ps).
The ECO stage gives each such pin delay cells.

CI rehearsal
------------

A clone of 1339df8 ran ``.ci/run`` with an empty HOME (34.4 minutes):
lock (not applicable in a clone without the lock folder), design, bench,
coverage, mutants, the flow to legal placement, the SDC check, ``signoff run
--early`` (placement, sdc, exceptions, constrained) and the floorplan and
scan check all passed; exit 0.

Detailed route
--------------

The clean checkout's detailed route of this global route (6 threads, clock
rule 2W2S) took 44 minutes for its first pass (38,588 violations) and 40
for its second (7,015). Of those, 1,803 on M4, 333 on M5 and 12 on M6 were
RECTONLY misses: the rule's doubled clock wires (0.048 um on M4 and M5,
0.064 um on M6 and M7) are widths that those layers' width tables do not
allow, so each joint with a via made a non-rectangular shape. The clock
rule is now double spacing at the layer's own width (NIU_CLOCK_1W2S), and a
detailed-route hook sets any wider rule back to the layer's width, so that
this global route could be routed again in detail (``build/flow``, 8
threads, from 04:01) without a new tree.

With the clock rule's widths legal (``build/flow``, 8 threads), the first
pass took 30.6 minutes and left 31,820 violations, 3 of them RECTONLY
(2,630 in the same pass with 2W2S). The clean checkout's run was stopped in
its third pass (5,233 violations, 1,877 RECTONLY), since its result could
not have passed.
The second and third passes left 3,967 and 2,404 violations (7,015 and
5,233 with 2W2S), and the route ended with 0 violations after 92.9 minutes
of detailed routing (108.8 minutes for ``make route`` with the pre-route
check and fill): 590,055 um of wire and 825,557 vias. The ECO stage had
just started its extraction when this record was written; the ECO, the GDS
and the sign-off run come after it.

ECO on the routed database
--------------------------

``make final`` (``build/flow``, 8 threads) ran the ECO stage on the routed
database. On extracted wires before any edit (``flow/eco.tcl``, report
``niu_eco.txt``): func setup WNS +9.1 ps at SS, hold WNS -13.5 ps at FF (108
endpoints, TNS -661.7 ps), and 54 slew misses at SS, all but a few on one
high-fanout net in ``u_axi_mgr`` (up to 405 ps against 320 ps; 5 misses at
global route). The shift-mode session (``flow/eco_shift_pins.tcl``) found
1,219 endpoints under 2 ps, 1,171 of them D pins, the worst -111.3 ps (an
SI pin in ``u_packetizer``).

The first attempt kept every wire except those of the nets on new, moved
or resized cells (1,536 new cells: 123 hold buffers and the delay cells)
and routed in detail from there. Its first pass reached 1,054,624
violations at 30% and 1,700,809 at 60% (the route from the guides alone:
6,486 and 12,690), and it was stopped. A probe of the same detailed route
on the unchanged database (no edit, fillers out) kept 0 violations through
half of its first pass, and an empty incremental global route changed the
guides of none of 372 sampled nets; so the edits, not the router's reading
of kept wires, are what it could not route round. The ECO now takes every
signal wire out after the incremental global route and routes the whole
design again inside its guides, as the route stage does, with a hold margin
of 5 ps for the change of wires and ``repair_design`` (10% margin) ahead of
the hold and setup repair. With 5 ps, the shift-mode session found 1,822
endpoints.

The full-route ECO (commit d59da45, from 07:33) inserted 8 buffers for
slew on 10 nets, 408 hold buffers for FF with the 5 ps margin, the delay
cells of the 1,822 shift-mode pins and of the macro clock pins, and resized
2 cells for setup at SS (-16.2 ps after the insertions, +3.3 ps after);
2,562 cells were legalized, none more than 16.3 um. Its detailed route ran
beside the clean checkout's route and the sign-off run below for most of its
first pass, and took 130.3 minutes: 33,811, 4,200, 2,529, 49, 7, 7 and 0
violations after its passes (846,746 vias). The session then filled,
connected the supplies, extracted (``5_4_eco_after.spef``), and stopped
with STA-0341 (incomplete command at end of file) before writing its
database: ``flow/eco.tcl`` had been edited during the run (the port
buffers), and OpenROAD reads the script that it runs a command at a time,
so the session read the edited file's tail from the old offset. The routed
ECO database was lost; the Makefile now runs every script from a copy
(``build/flow/run_scripts``). Its after-route figures were never reported.

Sign-off run on the route before the ECO
----------------------------------------

While the ECO ran, a scratch clone of d59da45 took the route before the
ECO (``5_route.odb``) through ORFS finish and the GDS, and ran ``signoff run
signoff/niu.toml -j 4`` on it (without --record, so not a sign-off record;
86 minutes beside the other runs). Passed or with nothing failing but the
pending row: design, size, structure, antenna, placement, bench, crossings,
coverage, lvs, equiv, parasitics, corners, macros, routing, power, gatesim,
drc, mutants, exceptions, clocks, constrained, sdc, rtl, goals. Failed:

- grid: 90 supply pins of cells that the tree stage added (``test_clock_*``
  trunk buffers and others) are on no net, since no global_connect ran after
  them; ir could not count their current for the same reason. The ECO
  connects the supplies after its route.
- slack: hold in func at FF -11.2 ps (110 endpoints) and at TT -0.3 ps (1,
  an s_axi_arid port path); shift-mode hold -110.3 ps at SS (450
  endpoints), -80.4 ps at TT (808) and -63.5 ps at FF (1,099), the worst
  scan_in[13] to its chain's first flop. Setup +9.1 ps at SS.
- electrical: 52 slew misses at SS (to 405 ps against 320, the
  ``u_axi_mgr`` net), and 16 scan_in ports that meet a flop with no buffer.
- record: no row yet.

Power 92.9 mW (signoff's figure at its default corner). The own checks on
that database (``make -k checks`` pointed at it): four-state simulation,
scan shift through all 16 chains of its netlist, size, floorplan, SLVT share
(15.00%) and hold area (5.21%: chain 3.65%, macro 0.30%, functional 1.26%)
passed; the clock check failed on the macro leads (six injection and
ejection clock pins 28.8 to 79.0 ps ahead at SS), with skew 70.7 ps on aclk
and 61.2 ps on fclk at SS on the extracted wires.

Final database and the recorded sign-off run
--------------------------------------------

With the ECO's database lost and too little time left for another 130
minutes of detailed route, the final database is r06's route with the
threshold-voltage ECO (``flow/eco_vt.tcl`` on ``5_3_fillcell.odb`` with the
extraction taken before the ECO, ``5_4_eco_before.spef``; slow, typical and
fast loaded): no cell faster for setup (WNS +9.1 ps at SS, above the 3 ps
margin), 329 cells one step slower for hold, hold WNS at TT and FF from
-13.5 to -7.6 ps. The running copy of that script predates the supply
connection, which ran next as a session of its own with the same code
(``flow/supply_connect.tcl``: 45 dont_touch cells, the test-clock trunk,
connected). ORFS finish then filled, extracted and wrote the GDS (its own
drop report: 2.06%).

The flow's final report on that database: setup WNS +9.1 ps at SS, hold
WNS -7.6 ps at FF (TNS -160.1 ps); skew 61.2 ps on fclk, 70.7 ps on aclk and
11.1 ps on rclk at SS, insertion up to 315.7 ps; shift-mode spread 18.4 ps
at SS and 19.2 ps at FF; clock-pin slew up to 80.5 ps; 54 slew misses;
hold buffers 5.21% of 12,500.4 um2.

``signoff run signoff/niu.toml -j 8 --record`` on it (``build/signoff/niu``,
from 10:30 UTC), both modes at SS, TT and FF:

- Passed: lock, design, bench, coverage, size, structure, crossings,
  mutants, exceptions, constrained, sdc, goals; and with nothing failing but
  the pending row (the rows are now removed): antenna, placement, grid,
  macros, equiv, parasitics, corners, lvs, power, routing, gatesim, rtl,
  drc, clocks, record (``runs/signoff.csv`` written). levels, faults,
  frozen and rebuilt do not apply. Verdict SIGNOFF FAIL after 74 minutes.
  Its figures: setup slack +9.1 ps, 590,055 um of wire, 92.86 mW, 82,937
  timed endpoints, 22 exceptions covering 3,900 endpoints.
- electrical: 52 slew misses at SS (44 at TT, 47 at FF) on the u_axi_mgr
  net, and the 16 scan_in ports without a buffer.
- slack: hold in func at FF -7.6 ps on 27 of 40,412 endpoints (TT now
  passes); hold in shift -110.3 ps at SS (291 endpoints), -80.4 ps at TT
  (761) and -63.5 ps at FF (1,071). Setup passes in both modes.
- ir: 3.58% drop on VDD and 3.04% on VSS against 3%, fed at the bump sites.

``make -k checks`` beside it: four-state simulation, scan shift through all
16 chains of the final netlist, size (72,918 standard cells, 57.35%),
floorplan, SLVT share (14.93%) and hold area (5.21%) passed; the clock check
failed on six macro clock pins 28.8 to 79.0 ps ahead of their registers at
SS and one 36.6 ps ahead at FF, with skew 61.2, 70.7 and 11.0 ps, insertion
up to 315.7 ps and a shift-mode spread of 18.4 ps at SS.

r09: sign-off of r08's rebuilt database, a routed ECO and a grid probe
======================================================================

r08's sign-off left three timing and electrical misses that each sat on a
few nets of the route: hold in shift at SS on three ring_in_valid paths
(-9.4 ps), slew on two u_axi_mgr nets (393.9 and 336.3 ps against 320), and
scan_out[9] driven straight from its chain's last flop. Each shows only on
extracted wires, so this run tried to repair them on the routed database,
in a stage between ORFS's detailed route and the threshold-voltage swaps
(``make eco-route``, ``flow/eco_route.tcl``). Its detailed route did not
converge, so the stage is left out of ``make final``, and the recorded
sign-off run of r09 is on r08's rebuilt database. r08's IR miss was judged
with a probe of grid variants on the same database.

The recorded sign-off run
-------------------------

The clone ``/var/cache/niu-fix`` holds r08's build with the
threshold-voltage ECO and the final stage redone at f4fa821, the extraction
in a session of its own. ``make signoff NUM_CORES=7`` first ran there at
f1fb7e8. drc, lvs and routing passed, and slack, electrical and ir gave
r08's figures again, but the run ended SIGNOFF FAIL: the timing audit of
func at SS, which feeds clocks, sdc, constrained and exceptions, ran past
its 60 minutes on a machine that was also routing and probing the grid.
``signoff/niu.toml`` now sets ``patience = 3``, and ``make signoff
NUM_CORES=14`` ran again at 125edd8, with only ``make ir-probe``, a
floorplan check of another build and, near its end, ``make views`` beside
it. Every stage's record matched, so only the shift report, the picture,
the command and the own checks ran.

::

    SIGNOFF OPEN niu (not signed off): 25 passed; open: ir, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    OPEN  slack        38 of 39 items passed
    OPEN  electrical   10 of 13 items passed
    OPEN  ir           0 of 2 items passed

========================= =================== ====================
check                     r08 (46147bf)       r09 (125edd8)
========================= =================== ====================
verdict                   FAIL, 21 passed     OPEN, 25 passed
drc                       fail: 25 M2 shapes  pass
                          missing, 15,227
                          V1.M2.EN.2 markers
lvs                       fail                pass
routing                   fail: 20,466 M2     pass
                          min-area
setup, func, SS           +4.4 ps             +4.4 ps
hold, func, FF            passes              +0.5 ps
hold, shift, SS           -9.4 ps, 3 ends     -9.4 ps, 3 ends
slew                      3 pins, 393.9 ps    3 pins, 393.9 ps
port buffers              scan_out[9]         scan_out[9]
IR, VDD and VSS           3.58%, 3.18%        3.58%, 3.18%
========================= =================== ====================

The database is r08's but for the VT ECO's extraction, so every figure
that does not depend on the patches is unchanged. The own checks that
``make signoff`` runs after the command gave r08's figures too: the scan
shift simulation passes all 16 chains of the final netlist, the four-state
simulation, size, floorplan, SLVT share (14.63%) and hold area (6.37%)
pass, and the clock check fails at SS on the six macro clock pins (up to
62.8 ps ahead), so ``make signoff`` exits with an error. The hand-off views were
made from it afterwards (``make views VIEWS_THREADS=4``, 11 minutes): GDS,
LEF, netlist, SPEF and a timing model for each corner, each corner in a
session of its own, so the fast model's clock-to-output stays the fast
corner's (noc_tx_valid rises 224 ps after fclk in niu_fast.lib, 370 ps in
niu_slow.lib). The views are in the build folder and are not committed.

The routed ECO
--------------

The stage reads ORFS's route (``5_3_fillcell.odb``) with an extraction made
in a session of its own, loads the shift SDC at SS, TT and FF, and in order
gives a buffer to each output port driven by no buffer, repairs slew with a
10% margin, and puts delay cells on every hold endpoint within 2 ps in
shift, in up to three rounds. It then legalizes only the new cells, removes
the wires of every net on a new cell and on its row neighbours, and routes
them again, globally and in detail. It ran in a clone with a copy of r08's
build (``/var/cache/niu-dev``) at 8 threads, from ff1300a to f9309ae.

=============================== ==========================================
step                            result
=============================== ==========================================
before, on extracted wires      shift hold -10.3 ps at SS, +2.6 at TT,
                                -1.3 at FF; 3 slew misses (r08's)
output ports                    scan_out[9] given a BUFx2
slew repair                     3 nets repaired (3 buffers, 1 resized),
                                0 misses, but shift hold at FF fell to
                                -22.2 ps: the buffers sped up the hold
                                buffers' chain on u_axi_mgr
delay cells, margin 2 ps        18 cells on 16 endpoints in two rounds;
                                shift hold +2.4, +7.6 and +2.1 ps at SS, TT
                                and FF before the route
wires removed                   43 nets on new cells, 81 on 25 neighbours
detailed route                  stopped twice with DRT-1231 (a pin without
                                an access point: request_entry[1670]'s SE
                                and inbound_entry[3517]'s D), then ran 64
                                iterations in 42 minutes and ended with
                                742 violations (311 shorts, 299 end-of-line
                                keep-outs), unchanged from the 4th on
=============================== ==========================================

The first try, with the global-route ECO's 5 ps margin, put delay cells on
401 endpoints (most of them scan inputs 2.7 to 5 ps short at FF) and
stopped on the same SE pin after 8 minutes of routing. The violations of
the last try lie along a few long nets that were routed again whole
(u_engine/u_eject_buffer/net10703 in 78 of them, u_adapter/net9635 in 73),
because the row-neighbour rule removed the wires of every net on a
neighbour, high-fanout ones too. Each failed attempt also left its partial
wires in the database for the next. After a pin without an access point
the stage now removes the wires within a row and four sites of it, where
r09 removed only the pin's own net, whose wire was already gone. That was
not run. The row-neighbour rule's high-fanout nets are the next thing to
change, and the stage stays out of ``make final`` until it routes clean. The repair itself did
what it was for, on estimated new wires: no slew miss, a buffered
scan_out[9] and positive shift hold at every corner.

The grid probe
--------------

r08's IR miss (3.58% on VDD, 3.18% on VSS against 3%) needs a new grid, and
with it every stage again, so grid changes were judged first on r08's final
database by ``make ir-probe`` (``flow/ir_probe.tcl``): the variant's grid is
built over the routed cells, fed at the same bump points, with sign-off's own
power table from r08 (69.07 mW of cells, and 3 mW for each macro). The
variants below ran before the probe set its supply for the corner that it
analyses, so VDD stood at 0.63 V in them. The figures are therefore each
node's drop below the median node of its net, which takes out the common
part. Once fixed (``make ir-probe`` at 08f9e1d), the probe gave r08's worst
macro 24.4 mV on VDD against sign-off's 25.1, but the east band 35.4 mV
against 20.5: the band's drop in the probe is about twice sign-off's.

=================================== ============ ============ ============
grid                                worst macro  east band    VSS band
=================================== ============ ============ ============
r08, sign-off's ir check            23.2 mV      18.6 mV      20.3 mV
r08, probe                          23.0 mV      35.2 mV      37.1 mV
M5 at 1.08 um over the macros       13.2 mV      31.1 mV      32.8 mV
the same, bands of 5.4 um           13.3 mV      19.4 mV      19.0 mV
M5 at 2.16 um, bands of 5.4 um      15.6 mV      19.4 mV      \-
bands of 5.4 um alone               23.3 mV      19.4 mV      19.0 mV
=================================== ============ ============ ============

The macro's own drop tracks sign-off's closely, the band's does not, so the
band figures are read as ratios: halving the band took its drop to 55% in
the probe. Scaled so, r08 would have had about 17.7 mV at its worst macro
and 12 mV in the band on VDD, 2.5% and 1.7% of 0.7 V. The grid now has M5 at
2.16 um over the macros, which keeps more of the M5 tracks that cross the
macro rows than 1.08 um, and bands of 5.4 um (1b718df). That needs every
stage again: a clean build of it (``/var/cache/niu-next``, 7 threads)
reached the ECO at global route without overflow and was stopped early in
its detailed route, so the new grid is not signed off.

What failed or went unchecked
-----------------------------

- The routed ECO's database has 742 routing violations and was not signed
  off, so shift hold, slew and scan_out[9] stay open on the recorded one.
- The new grid was only probed, on r08's cells. A clean build of it
  (``/var/cache/niu-next``, 7 threads) reached the ECO at global route with
  no overflow (setup +2.5 ps at SS, hold +5.0 ps at FF, 5 slew misses), and
  ``make check-floorplan`` and ``signoff run --early`` were run on its
  placement. Its detailed route was stopped to give the record the machine.
- The macro clock leads (DR-12) were not worked on.
- The probe's drop in the pin bands is about twice sign-off's, and the cause
  was not found.

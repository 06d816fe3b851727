r09: sign-off of r08's rebuilt database, a routed ECO and a grid probe
=====================================================================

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

The r08 database with the extraction fix
----------------------------------------

``make signoff NUM_CORES=7`` first ran on r08's rebuilt final database
(f4fa821's extraction fix, in the clone ``/var/cache/niu-fix``) at f1fb7e8.
drc, lvs and routing passed in that whole run, and slack, electrical and ir
gave r08's figures again. It ended SIGNOFF FAIL all the same, because the
timing audit of func at SS, which feeds clocks, sdc, constrained and
exceptions, ran past its 60 minutes on a machine that was also routing and
probing the grid. ``signoff/niu.toml`` now sets ``patience = 3``, and the
record is the second run, below. The first run's own checks were stopped.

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
power table from r08 (69.07 mW of cells, and 3 mW for each macro). The probe
runs at the typical corner's supply, 0.63 V in the tool, so its percentages
are not sign-off's, and its drop at the east pin band came out about twice
sign-off's. The figures below are each node's drop below the median node of
its net (VDD in the probe, both nets in sign-off), which takes out the
common part.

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
macro rows than 1.08 um, and bands of 5.4 um (7d689c4). That needs every
stage again: a clean build of it started in ``/var/cache/niu-next`` during
this session and had reached global route without overflow (72,002 cells)
when the session ended. It is not signed off.

What failed or went unchecked
-----------------------------

RESULTS-MISSES

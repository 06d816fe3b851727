r08: make signoff from a clean checkout, ECO at global route
============================================================

The machine was replaced before this run, so nothing of r06 or r07 was
left: no build folder, no database and no stage record. A clone of
83f11c7 in ``/var/cache/niu-run``, with ``build/`` a link to an empty
``/var/cache/niu-run-build``, ran ``make grt NUM_CORES=12`` from 12:20 UTC
(83.4 minutes). While it ran, the ECO stage was moved ahead of detailed
routing. The clone was then brought to each new commit with ``git pull``
and ``make signoff NUM_CORES=12`` went on from the stage records. None of
those commits touched an input of synthesis to global route, so those
stages were not redone (``scripts/stage_inputs.py``). Every thread count
in this run is 12.

Synthesis to global route
-------------------------

Every figure equals r07's at 36d4407 (8 threads), and r06's up to the
shift-mode hold step, which r06 ran in its earlier form.

=============================== =========================================
stage                           figures
=============================== =========================================
placement (about 16 min)        setup WNS +17.6 ps at SS, ideal clocks
clock trees (19.4 min)          skew 71.7 ps fclk, 58.0 ps aclk, 10.5 ps
                                rclk at SS; insertion up to 316.6 ps;
                                shift spread 10.4 ps; 260 gates, 1,538
                                copies
shift-mode hold after the tree  -129.1 to -2.2 ps at SS, -75.2 to -2.9 ps
                                at FF, 1,646 cells
global route (36.5 min)         no overflow; setup +0.2 ps at SS, hold
                                +5.0 ps at FF; 6.29% hold buffers; 5 slew
                                misses; injection read clocks 29.7 to
                                74.8 ps ahead of their registers
=============================== =========================================

The ECO at global route
-----------------------

On r06 the ECO ran on the routed database and then had to route every
signal net again in detail, 95 to 130 minutes on top of the first route.
It now runs on ORFS's global route, before the only detailed route
(``flow/eco.tcl``), and its result goes over ``5_1_grt.odb``. The
threshold-voltage swaps stay on the routed database. The stage took six
tries, each stopped as soon as its report showed the fault:

=========== ============================================================
commit      what the report showed
=========== ============================================================
28d04c7     hold margins of 10 ps: 6,398 shift-mode endpoints within
            10 ps, and 5,950 functional ones at FF, against 235 within
            5 ps in shift and 543 within 6 ps in func. A delay cell on
            each would cost about 4% of the cell area apiece, so both
            margins went back to 5 ps.
e7ad793     HB delay cells at the macro clock pins made the injection
            read clocks up to 202.9 ps late: fed by the tap's 100 um
            wire, an HB4xp67 added about 277 ps at SS where its Liberty
            gives 63. 1,066 input ports got a buffer, since their one
            load was a hold buffer, and s_axi_arid[3] lost 33.6 ps of
            setup to one. Setup was +0.3 ps at the end of the repair and
            -18.6 ps after the incremental global route. Stopped in
            detailed route.
b2fec50     each macro pin moved onto its latest register's tree net:
            the next timing update stopped with EST-0104. A test
            session with the timer's own edit commands put all four
            read clocks on one leaf net, whose latency rose from 291 to
            549 ps. The taps are left as the tree stage made them.
36c0b1d     235 delay cells, no port buffer: each scan_in port now met a
            delay cell, which the rule took for its buffer.
463ebd2     101 port buffers; 4 slew misses, the worst 358.8 ps at the
            delay cell of scan_in[0], 230 um from its port buffer on the
            north edge.
46147bf     slew repair again once the new nets have a global route: 5
            buffers on 4 nets, still 4 slew misses. Detailed route began
            at 14:51.
=========== ============================================================

The ECO that went on (``niu_eco.txt``)::

    NIU eco before: slow setup WNS 0.2 TNS 0.0, hold WNS 17.2 TNS 0.0 ps
    NIU eco before: fast setup WNS 224.2 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
    NIU eco before: 5 slew and 0 capacitance violations
    NIU eco: 235 delay cells on shift-mode hold pins
    NIU eco: 101 input ports given a buffer
    NIU eco after: slow setup WNS 0.3 TNS 0.0, hold WNS 17.2 TNS 0.0 ps
    NIU eco after: fast setup WNS 205.2 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
    NIU eco after: 4 slew and 0 capacitance violations

Its first slew repair buffered 131 nets (221 buffers), hold repair added
6 buffers and setup repair resized 12 cells.

Detailed route
--------------

ORFS's detailed route of the ECO's global route took 95.8 minutes at 12
threads and ended with 0 violations: 34,295, 4,164, 2,944, 49, 7, 7 and 0
after its passes, against r06's 31,820, 3,967 and 2,404 after the first
three on a database without the ECO's cells.

Threshold-voltage ECO
---------------------

``flow/eco_vt.tcl`` extracted the route and loaded SS, TT and FF
(``niu_eco_vt.txt``)::

    NIU eco vt before: setup WNS -17.3 ps (slow), hold WNS -1.3 ps (typical fast)
    NIU eco vt: 58 cells one step faster for setup
    NIU eco vt: 4 cells one step slower for hold, 0 steps taken back for setup
    NIU eco vt after: setup WNS 4.8 ps (slow), hold WNS 0.5 ps (typical fast)

Setup lost 17.5 ps between the global route's estimate (+0.3 ps) and the
extracted route, and hold at FF 6.3 ps (+5.0 to -1.3 ps), where r06 lost
18.5 ps of hold and gained 7.6 ps of setup.

Final stage and own checks
--------------------------

The final report (``6_report.log``, extracted, SS and FF loaded together)::

    NIU final: clock fclk slow  registers  9991  insertion min  225.8 mean  262.7 max  286.8  skew  61.0 ps
    NIU final: clock aclk slow  registers  8903  insertion min  242.9 mean  280.0 max  315.2  skew  72.3 ps
    NIU final: shift slow  mean insertion from tclk: fclk 661.7, aclk 682.1, rclk 681.3, spread 20.3 ps
    NIU final: hold buffers 8060, 810.2 um2, 6.37% of 12715.6 um2 of standard cells
    NIU final: limits: 3 slew and 0 capacitance violations
    NIU final: slack slow  setup WNS     4.8 TNS       0.0  hold WNS    14.2 TNS       0.0 ps
    NIU final: slack fast  setup WNS   212.0 TNS       0.0  hold WNS     0.5 TNS       0.0 ps
    NIU shift: slack slow  setup WNS   4470.4 TNS       0.0  hold WNS   -10.3 TNS     -19.6 ps
    NIU shift: slack fast  setup WNS   4576.8 TNS       0.0  hold WNS    -0.6 TNS      -0.6 ps

The own checks ran beside the sign-off command, from a make of their own in
the same checkout (``make -k checks CHECK_THREADS=3
CHECK_BUILD=build/checks-r08``, 21 minutes), to save the time that they
take after it; ``make signoff`` runs the same targets after the command. All passed except the clock check at SS in both modes:

============================ ===============================================
check                        result
============================ ===============================================
four-state simulation        pass, no control output unknown after reset
scan shift, final netlist    16 of 16 chains shift through
size                         74,974 standard cells (12,715.6 um2), 8 macros,
                             utilization 58.18%
floorplan                    core 224.64 x 114.48 um, rows 26.9% from the
                             west, density 48.8% and 48.3% beside them
SLVT share                   14.63% of cells
hold area                    6.37%: chain 3.79, macro 0.33, functional 2.25
clock trees, SS              fail: six macro clock pins more than 25 ps
                             ahead, up to 62.8 ps; skew 61.0, 72.3 and
                             11.9 ps; shift spread 20.3 ps
clock trees, FF              pass: lead at most 23.8 ps, spread 22.9 ps
============================ ===============================================

The recorded sign-off run
-------------------------

``make signoff`` then ran ``signoff run signoff/niu.toml -j 12 --record``
(``build/signoff/niu``, from 16:45 UTC), both modes at SS, TT and FF, with
the pending rows of r06 in place:

- Verdict: SIGNOFF FAIL, 21 checks passed; failed routing, drc and lvs;
  open (failing only on pending rows) ir, slack and electrical. The run
  took 68 minutes; ``--record`` wrote its 19 figures to runs/signoff.csv
  (setup +4.4 ps, hold -9.4 ps, 93.07 mW, 12,715.6 um2).
- Passed: design, bench, placement, size, structure, coverage, mutants,
  grid, crossings, equiv, macros, parasitics, corners, power, gatesim, rtl,
  clocks, constrained, sdc, goals.
- Not applicable: rebuilt, frozen and faults (nothing listed), levels (no
  hardened macro), antenna (the kit has no rules), and lock, since the
  clone stood where no lock folder is.
- slack: func passes setup and hold at every corner and shift passes setup;
  hold in shift at SS misses by 9.4 ps on 3 of 40,455 endpoints, the worst
  ring_in_valid to ``u_ring_node/cfg_req``'s D pin.
- electrical: 3 slew misses at SS in each mode, the worst
  ``u_adapter/u_axi_mgr/hold17439/A`` at 393.9 ps against 320, on the
  chain of hold buffers whose input the ECO's slew repair had left at
  global route; and scan_out[9] meets its chain's last flop with no buffer.
- ir: 3.58% on VDD (25.1 mV, at an injection macro) and 3.18% on VSS,
  against 3% (DR-11, unchanged from r06).
- drc, lvs and routing failed, where r06 had passed them: 25 M2 shapes of
  the database missing from the GDS; 20,466 M2 minimum-area misses and
  5,988 M3 corner-spacing misses in the router's rules; 15,227 V1
  enclosure and 1,653 corner-spacing markers in the deck's sampled windows.
  The routing check's note points at the cause: "no wire has a patch:
  extract_parasitics drops them". This run's threshold-voltage ECO had
  extracted the route in the session that then wrote its result, where
  r06's read an extraction made elsewhere. The extraction now runs in a
  session of its own (``flow/eco_vt_extract.tcl``, f4fa821).

After the command, ``make signoff`` went on to its own checks; that make
was stopped in them, since the same targets had already run beside the
command (above) and the cores were needed for the check below.

The extraction fix, checked
---------------------------

A second clone at f4fa821, with a copy of r08's build folder, ran ``make
final NUM_CORES=10``: by the stage records only the threshold-voltage ECO
and the final stage ran again, and the swaps came out the same (58 faster,
4 slower, setup +4.8 ps, hold +0.5 ps). ``signoff run signoff/niu.toml
--only drc,lvs,routing -j 10`` on its database (SIGNOFF PARTIAL, 15
minutes): lvs passed (7 of 7), routing passed (5 of 5) and drc passed (3
of 3), so the patches were the whole cause. The other checks were not run
on that database; its timing is the same by the ECO's report, since the
swaps and the extraction are the same.

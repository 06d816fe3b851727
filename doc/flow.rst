========
NIU flow
========

The NIU is built with OpenROAD-flow-scripts and its asap7 platform. Our
configuration is ``flow/config.mk``, with the settings that only the ECO and
the final stage read in ``flow/config_eco.mk``, and every hook that a stage
adds lives in ``flow/``. The Makefile runs the stages in order, each one
making the one before it first.

Stages
======

=========== ==================================================================
stage       what our hooks add to ORFS
=========== ==================================================================
synth       Yosys with read_slang, clock gates (ICGx1) ahead of flop mapping,
            hierarchy kept for the units
floorplan   outline from 53% and 2:1, pins by edge and band, macro rows, every
            flop swapped for its SDFH scan twin, grid to M9
place       scan chains stitched by location after global placement, with
            lockup latches where a chain changes domain
cts         clock roots at each mux, gates split per cluster, macro clock pins
            tapped after the tree, the tclk trunk's delay cells, the 1W2S clock
            rule, the scan chains ordered by clock-tree leaf
            (``flow/scan_restitch.tcl``), repair with the SDC read again, then
            shift-mode hold repair in a session of its own
grt         slew and timing repair on global-route wires
eco         on the global route's wires, before the one detailed route:
            shift-mode hold pins found with a margin for each class of path,
            macro clock leaf buffers moved to their pin channels, with a
            second buffer ahead of any that still leads (a session of its
            own), then delay cells on the shift-mode pins, a buffer at each
            input port that meets logic and each output port driven by logic,
            hold, slew and setup repair and an incremental global route; last,
            the hold cells that no mode and corner needs are taken out one at a
            time (``flow/eco_prune.py``)
route       clock rule widths set legal, then ORFS's detailed route of the
            ECO's global route, only with no overflow and slack near the limits
eco-vt      threshold-voltage swaps on the routed database, which need no new
            route: faster cells on setup misses at SS, slower ones on hold
            misses at TT and FF, launching registers included, and slower
            launching registers of shift-mode hold misses found in a session of
            its own, and while a tree's skew over its registers is above 78 ps
            at SS, the clock cell of its latest registers one flavour faster
            (``flow/eco_vt.tcl``)
eco-route   not part of ``make final``: on the routed database with extracted
            wires, in shift mode, a buffer at each output port driven by no
            buffer, slew repair, delay cells on hold pins within 2 ps, then an
            incremental global and detailed route (r09 ended that route with
            742 violations)
finish      fill, extraction, GDS, the shift-mode report and the layout picture
=========== ==================================================================

Earlier ECO
===========

Release 1.2 was a metal-only ECO on release 1.1's final database. Its scripts,
patches and sign-off configuration stay in ``eco/`` for the record, outside
the build and CI, and run at commit 4819f9e, where ``make signoff`` builds
the ECO. Release 1.3 is a new run of the flow above, and its RTL holds 1.2's
change.

Make targets
============

================================ ==============================================================
command                          what it does
================================ ==============================================================
``make place`` to ``final``      the flow into ``build/flow`` (``FLOW_BUILD=`` moves it)
``make signoff``                 the flow to GDS and the views from a clean build, ``signoff
                                 run signoff/niu.toml`` and the own checks
``make views``                   hand-off views of a database (``VIEWS_DB=``): GDS, LEF,
                                 Liberty, netlists with and without supplies, SPEF, SDC
``make checks``                  own checks: hold area, hold report, clock trees, func paths
                                 through the shift delay cells, SLVT share, floorplan and scan
                                 targets, size, four-state run, scan shift, reset edges
``make check-reset-edge``        each reset pin reaches only its synchronizers' first stages
                                 (two for each pin) and no register resets asynchronously
                                 (``NETLIST=``)
``make hold-report``             hold cells by cause and by flow step, six sessions (func and
                                 shift at SS, TT and FF), into ``build/checks``;
                                 ``HOLD_REPORT_DB=`` names another database
``make hold-report-doc``         the same into ``doc/hold_report.rst``
``make worst-paths``             five worst setup and hold paths of each mode and corner
``make chain-hold``              hold of the chain links within one tree before repair
``make slew-ratio``              extracted against global-route slew, against the ECO's margin
``make leaf-arrival``            how far extraction moves each leaf's clock arrival
``make ir-probe``, ``ir-map``    static drop of a grid variant; picture of sign-off's drop map
``make trial-place``             the RTL with fclk at 0.833 ns through placement, in
                                 the variant ``fclk833`` (``flow/trial.mk``)
``make trial-report``            that variant's placed timing by clock, unit pair and loop
``make model``                   the Murphi protocol models (outside CI)
``make proof-ott``               the proof of the tag-table mutant (103, 104 from 1.3.3;
                                 ``formal/README.rst``, outside CI)
``scripts/bench_period.sh``      the bench at another fclk period on a source tree
``scripts/link_share.sh``        the link window's inbound and outbound figures against the
                                 router's share of the receive credit loop
                                 (``+router_share=``), and a one-beat write stream, at 0.937
                                 and 0.833 ns
================================ ==============================================================

Scan chains
===========

The chains are stitched twice. After global placement
(``flow/scan_stitch.tcl``) each clock domain is swept in columns and cut into
16 chains of 1,188 or 1,189 flops, with a DLLx1 lockup latch where a chain
changes domain. Once the trees are built (``flow/scan_restitch.tcl``) each
chain keeps its flops, its latch and its ports, and its order is taken again
by the fast-corner clock arrival of each flop's leaf, latest first, so that a
link rarely captures later than it launches. The buffers left without loads
are removed in the order of their nets' names, so that a run repeats the
database's IDs as well as its connections. The settings and their derivation
are in ``flow/config.mk``, and ``make chain-hold`` times the links in both
orders before any repair.

Hold cells
==========

Hold cells come from the repair after the trees (func, then shift in a
session of its own), the repair at global route, and the ECO (delay cells
ahead of shift-mode hold pins and a func repair). At the end of the ECO,
``flow/eco_prune.py`` times the database in six sessions (func and shift at
SS, TT and FF) and takes out the hold cells that every session can spare, the
one with most spare slack first, timing all six again before the next. A
removal is modelled there by a zero min delay on the cell, and
``flow/eco_prune.tcl`` then removes the cells and repairs the slew of the
merged nets. ``doc/hold_report.rst`` gives what is left by cause and by step.

Rebuilds
========

Content, not dates, decides what make redoes (``scripts/stage_inputs.py``).
Each make first gives every committed file whose content has not changed
since the last make the date that it had then (table
``build/source_dates.tsv``), so that a new checkout of the same sources does
not look newer than the build beside it. Each stage (synth, floorplan, place,
cts, grt, eco, route, eco-vt, finish, and eco-route) keeps the SHA-256 of its
input files in ``build/stages/``. When they differ, the stage's first result
is removed, so that ORFS redoes the stage and, by its date rules, every later
one. A change in ``flow/config.mk`` redoes every stage. A stage that finds
results but no record takes them as made from the present inputs and says so.
Thread counts are no input, and runs repeat exactly only at the same
``NUM_CORES``.

Repository
==========

The repository is arranged by kind of file.

================ =============================================================
folder           contents
================ =============================================================
``rtl/``         SystemVerilog, one module per file; wrappers for macros,
                 synchronizers and clock muxes in ``rtl/lib/``
``tb/``          the self-checking top-level bench and the macro's model
``model/``       reference model (``niu_model.py``) and Murphi protocol
                 models
``formal/``      the proof of the tag-table mutant, its patches and its record
``constraints/`` ``func.sdc`` and ``shift.sdc``
``flow/``        ORFS configuration and our hooks by stage, and the 0.833 ns
                 trial variant (``trial.mk``)
``scripts/``     own checks
``eco/``         release 1.2's patches, ECO scripts, design file and sign-off
                 configuration, outside the build
``tests/``       the four-state bench, the model's cases and the bench's
                 fault patches
``signoff/``     sign-off configuration, locked limits, pending items
``doc/``         specification, interfaces, design review, flow, integration
                 notes, hold report, release notes
``runs/``        run table, run records, layout picture
================ =============================================================

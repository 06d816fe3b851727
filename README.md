# Negombo NIU

The NIU is the network interface unit of one tile of a 64-tile server
processor. It turns AXI4 transactions from the tile's core cluster into packets
for the tile's mesh router and back, and issues requests from other tiles into
the cluster. It runs on three asynchronous clocks (fclk 1.067 GHz from the
fabric, aclk up to 1 GHz from the cluster, rclk 100 MHz for the register ring)
plus a scan clock, and holds eight two-clock 128 x 64 register-file macros. It
is hardened once in ASAP7 and placed 64 times.

![routed layout](runs/r08-routed.png)

The picture is r08's final database (made by flow/final_image.tcl, reduced
with ImageMagick): routed, filled, adapter west of the macro rows, engine
east of them, injection macros on the north edge and ejection macros on the
south edge. The placement picture is [runs/r06-place.png](runs/r06-place.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, packets, registers, ordering and
resets); the review of the plan is [doc/design_review.rst](doc/design_review.rst)
and the runs are in [runs/](runs/runs.rst).

**Status: not signed off.** The RTL passes its bench, coverage and mutants,
and is frozen. The recorded sign-off run is r09 (runs/r09-routed-eco.rst):
`make signoff` at 125edd8 on the final database that r08 built from a clean
checkout (runs/r08-clean-checkout.rst), with the threshold-voltage ECO's
extraction in a session of its own. Its verdict is SIGNOFF OPEN: 25 checks
pass, drc, lvs and routing among them, and every miss is on the pending list.
Setup and hold pass in func at every corner, and setup in shift. Open: hold
in shift at SS (-9.4 ps on 3 endpoints, ring_in_valid to its register's D
pin), slew on 3 pins and one scan_out port without a buffer, and IR drop
(3.58% on VDD, 3.18% on VSS against 3%). The own clock check fails at SS on six
macro clock pins up to 62.8 ps ahead of their registers, and on fclk's skew
over its registers and macro clock pins (90.1 ps against 80 ps). The committed grid
(1b718df) has M5 stripes over the macros and narrower pin bands for the IR
miss, judged by `make ir-probe` on r08's database but not yet built through
to sign-off, so the recorded database has the older grid. `signoff/pending`
and `tb/pending` (none open) list every open item with its figure.

## Targets

Sign-off figures come from the recorded `signoff run` of r09 (`make signoff`
at 125edd8 on r08's final database, built from a clean checkout at 46147bf
with f4fa821's VT ECO); flow figures from the flow's final report
on extracted wires; own-check figures from `make checks` on the same final
database.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, func, SS | 0 ps | +4.4 ps (sign-off), +4.8 ps (flow, extracted); shift +4,470 ps | r09, 125edd8 |
| hold, func | 0 ps | +14.2, +6.9 and +0.5 ps at SS, TT and FF (sign-off) | r09 |
| hold, shift | 0 ps | -9.4 ps at SS on 3 of 40,455 endpoints, ring_in_valid to u_ring_node/cfg_req (sign-off); +3.3 at TT, +0.5 at FF | r09 |
| placed setup, func, SS | within 5% of the period | +17.6 ps, ideal clocks | r06, r08 |
| link throughput each way | 1000 flits / 1000 fclk | 1000 and 1000 | bench test=workload, f0e4ec6 |
| AXI throughput each way, both ports | 1000 beats / 1000 aclk | 1000 and 1000 | bench test=workload, f0e4ec6 |
| request latency | 9,622 ps | 8,586 ps | bench test=latency, f0e4ec6 |
| response latency | 10,685 ps | 6,850 ps | bench test=latency, f0e4ec6 |
| hold buffers | 8% of cell area | 6.37% (chain 3.79, macro 0.33, functional 2.25) | make checks, r09 (as r08) |
| clock skew over registers, SS | 80 ps per domain | fclk 61.0, aclk 72.3, rclk 11.9 ps | make checks, r09 (as r08) |
| clock skew with macro clock pins | 80 ps per domain | SS: fclk 90.1 ps (over), aclk 72.3, rclk 11.9; FF: fclk 61.6, aclk 61.8, rclk 6.8; func and shift alike | make check-clocks, r09, df1f2fa |
| insertion, SS | 350 ps on fclk, aclk | 286.8 and 315.2 ps | make checks, r09 (as r08) |
| shift insertion spread, SS | 100 ps | 20.3 ps (22.9 at FF) | make checks, r09 (as r08) |
| macro clock lead (DR-12) | 25 ps ahead at most | up to 62.8 ps: six pins over at SS; FF passes (23.8 ps) | make checks, r09 (as r08) |
| SLVT share | 28% of cells | 14.63% | make checks, r09 (as r08) |
| power, TT, test=workload | none; bumps sized for about 50 mW | 93.07 mW: macros 70.55, clock tree 9.03, registers 9.04, logic and hold buffers 4.45 | sign-off power, r09; scripts/power_groups.py |
| static IR drop | 3% per rail | 3.58% VDD, 3.18% VSS, fed at the bump sites, with the grid before 1b718df | sign-off ir, r09 |
| slew | Liberty and SDC limits | 3 pins over at SS, to 393.9 ps against 320 (hold buffers on one u_axi_mgr net) | sign-off electrical, r09 |
| layout rules (DRC) | no class beyond a stock block's | passes: markers only in the 18 rules that stock blocks break, in the 56 of 276 windows that the deck ran on | sign-off drc, r09 |
| GDS against the database | every wire, via and pin | 0 missing, 0 shorts, 0 of 76,485 nets open | sign-off lvs, r09 |
| detailed route | 0 violations | 0 | r08 |
| global route overflow | 0 | 0, after the ECO too | r08 |
| cells | 96,000 locked ceiling; planned 48,000, corrected to 65,000 | 64,326 after synthesis; 74,974 standard cells in the final database | r08 |
| starting utilization, outline | 53%, 2:1 | 52.5%, 224.64 x 114.48 um; 58.18% at the end | r08 |
| placed density beside the macro rows (DR-10) | | 48.8% west, 48.3% east | r08 |
| scan | 16 chains | 16 chains of 1,188 to 1,189 flops, 2 lockup latches; all 16 shift through in simulation of the final netlist | make checks, r09 (as r08) |
| coverage | 90% lines and branches | 99.5% and 99.3% | signoff coverage, 917e0d9 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants, 917e0d9 |

## RTL freeze

The RTL is frozen at commit f0e4ec6, the last change to `rtl/`, with
`GROUP_TABLE_DEPTH` at 8. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit.

The outline at the freeze, from r06's floorplan (`make floorplan`, report
`NIU floorplan` lines), counts the synthesized standard cells with the scan
flops swapped in and the eight macros:

| quantity | value |
|---|---|
| standard-cell area, scan netlist | 11,208.3 um2 |
| macro area, 8 x fakeregfile_128x64 | 2,247.2 um2 |
| core area at 53% | 25,387.7 um2, 225.3 x 112.7 um at 2:1 |
| core, rounded to the row and macro grid | 224.64 x 114.48 um (52.3%) |
| die, with 2.16 um margins | 228.96 x 118.824 um |
| die area | 27,205.9 um2 |

The die area, 27,206 um2, is proposed as the locked goal on die_area_um2.

## Building

The project needs these installed tools: `signoff` (the project's sign-off
command, which judges every check; only its SIGNOFF PASS signs the block off,
and the constraints source its `sdc.tcl` for port budgets from the mean clock
arrival), OpenROAD-flow-scripts in `$FLOW_HOME`
with its asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, and for `make model` the Debian package `rumur`.

| command | what it does |
|---|---|
| `make place`, `make cts`, `make eco`, `make route`, `make final` | the flow into `build/flow` (`FLOW_BUILD=` to move it) |
| `make ir-probe` | static drop of a grid variant (`IR_PROBE_PDN=`) on the final database, to judge a grid change before a run |
| `make signoff` | the flow to GDS, then `signoff run signoff/niu.toml` and the own checks |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make checks` | own checks: hold area by load, hold cells by the paths they serve (`doc/hold_report.rst`), clock trees, SLVT share, floorplan and scan targets, size, four-state simulation |
| `make hold-report` | hold cells by cause, from six sessions (func and shift at SS, TT and FF) on the final database and its SPEF, written to `doc/hold_report.rst`; `HOLD_REPORT_DB=` names another database |
| `make model` | the Murphi protocol models (outside CI) |

The test command, which CI runs through `.ci/run`, is

    make -j3 ci FLOW_BUILD=build/ci/flow NUM_CORES=8

It runs `signoff run signoff/niu.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with the SDC check, `signoff run --early` on the
placed database, and the floorplan and scan check.

The flow's stages and their hooks (`flow/`):

| stage | what our hooks add to ORFS |
|---|---|
| synth | Yosys with read_slang, clock gates (ICGx1) ahead of flop mapping, hierarchy kept for the units |
| floorplan | outline from 53% and 2:1, pins by edge and band, macro rows, every flop swapped for its SDFH scan twin, grid to M9 |
| place | scan chains stitched by location after global placement, with lockup latches where a chain changes domain |
| cts | clock roots at each mux, gates split per cluster, macro clock pins tapped after the tree, the tclk trunk's delay cells, the 1W2S clock rule, repair with the SDC read again, then shift-mode hold repair in a session of its own |
| grt | slew and timing repair on global-route wires; detailed route only with no overflow and slack near the limits |
| eco | on the global route's wires, before the one detailed route: delay cells on shift-mode hold pins, a buffer at each input port that meets logic, slew, hold and setup repair, then an incremental global route; macro clock leads are reported |
| route | clock rule widths set legal, then ORFS's detailed route of the ECO's global route |
| eco-vt | threshold-voltage swaps on the routed database, which need no new route: faster cells on setup misses at SS, slower ones on hold misses at TT and FF |
| eco-route | not part of `make final` yet: on the routed database with extracted wires, in shift mode, a buffer at each output port driven by no buffer, slew repair, delay cells on hold pins within 2 ps, then an incremental global and detailed route; on r08's route that route ended with 742 violations (r09) |
| finish | fill, extraction, GDS, the shift-mode report and the layout picture |

Content, not dates, decides what make redoes (`scripts/stage_inputs.py`).
Each make first gives every committed file whose content has not changed
since the last make the date that it had then (table
`build/source_dates.tsv`), so that a new checkout of the same sources does not
look newer than the build beside it. Each stage (synth, floorplan, place,
cts, grt, eco, route, eco-vt, finish, and eco-route) keeps the SHA-256 of its input files in
`build/stages/`; when they differ, the stage's first result is removed, so
that ORFS redoes the stage and, by its date rules, every later one. Settings
that only the ECO and the final stage read are in `flow/config_eco.mk`; a
change in `flow/config.mk` redoes every stage. A stage that finds results but
no record takes them as made from the present inputs and says so. Thread
counts are no input: runs repeat exactly only at the same `NUM_CORES`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for macros, synchronizers and clock muxes in `rtl/lib/` |
| `tb/` | the self-checking top-level bench and the macro's model |
| `model/` | reference model (`niu_model.py`) and Murphi protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and our hooks by stage |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interfaces, design review |
| `runs/` | run table, run records, layout picture |

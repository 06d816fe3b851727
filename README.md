# Negombo NIU

The NIU is the network interface unit of one tile of a 64-tile server
processor. It turns AXI4 transactions from the tile's core cluster into packets
for the tile's mesh router and back, and issues requests from other tiles into
the cluster. It runs on three asynchronous clocks (fclk 1.067 GHz from the
fabric, aclk up to 1 GHz from the cluster, rclk 100 MHz for the register ring)
plus a scan clock, and holds eight two-clock 128 x 64 register-file macros. It
is hardened once in ASAP7 and placed 64 times.

![routed layout](runs/r16-routed.png)

The picture is r16's final database, the design that this checkout builds
(made by flow/final_image.tcl, reduced with ImageMagick): routed, filled,
adapter west of the macro rows, engine east of them, injection macros on the
north edge and ejection macros on the south edge. Sign-off's static drop map
of release 1.0's database is [runs/r11-ir-drop.png](runs/r11-ir-drop.png)
(scripts/ir_map.py, VDD above VSS, blue at no drop to red at 3%).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst) (ports, packets, registers, ordering and
resets). The review of the plan is [doc/design_review.rst](doc/design_review.rst),
the runs are in [runs/](runs/runs.rst) and the release notes in
[doc/releases.rst](doc/releases.rst).

## Status

**Signed off: release 1.0.1** (commit 00e8980, release run r14,
runs/r14-release.rst). The RTL passes its bench, coverage and mutants. It is
frozen at commit f0e4ec6, the last change to `rtl/`, with `GROUP_TABLE_DEPTH`
at 8, and a later RTL change needs a reason from a report, a review or a
failing test, named in the commit.

**Not yet released: 1.1, hold-cell area recovery.** This checkout orders the
scan chains by clock-tree leaf after the trees, takes out at global route the
hold cells that no mode and corner needs, and sets the shift margins from the
larger of r08's and r12's losses (doc/releases.rst). r16, `make signoff
NUM_CORES=8` from a clean checkout of adde392, brought the hold cells from
5.78% to 2.61% of the standard-cell area (3.0% targeted) and passed every
sign-off check but `rebuilt`, which compared the views of 1.0.1. Its views
are now committed and pass `rebuilt`. Two own checks failed and stand in
`signoff/pending`: aclk's skew over its registers is 80.8 ps at SS against
80 ps, and the hold report stopped on four slew buffers whose hold cells the
pruning took out by a naming bug, fixed since and not yet rebuilt
(runs/r16-release.rst).

The hand-off views of this checkout, all but the SPEF, are in
[views/](views/README.md), including a netlist with VDD and VSS on every cell
(`niu_pg.v.gz`). Those of 1.0.1 are in its release commit. The hold cells by
cause and flow step are in [doc/hold_report.rst](doc/hold_report.rst) for
1.0.1 and in runs/r16-hold-report.txt for r16, and the notes for the top in
[doc/integration.rst](doc/integration.rst).

These items are open:

- The proof of mutant 103 (`make proof-ott`) rests on two engine-side
  assumptions that it does not prove. The commit count must stay within the
  allocated tags while the port runs, and the drain for a fabric reset must
  hold the port stopped until the next clear. Without them the mutant shows
  at `rd_addr`, and sign-off still counts 103 as a survivor.
- The slew margin rests on one net's estimate-to-extraction ratio.
- The register-path losses of extraction beyond their 5 ps margin are left
  to the threshold-voltage ECO (up to 7.8 ps at the first percentile in r12).
  The input-port margins now cover r08's and r12's worst losses.
- aclk skew 80.8 ps at SS in r16, and the pruning fix, as above. The
  threshold-voltage ECO now also steps the clock cell of a tree's latest
  registers one flavour faster while the tree's skew is over 78 ps (77.6 ps
  on r16's routed database). Neither fix has been rebuilt.
- The chains' flop-to-flop wire grew to 2.6 times that of their placement
  order (67,889 um against 26,300), and the routed wire by 6.2%.
- An asynchronous fresetn release can slip the router's credit rule by one
  fclk edge.

## Targets

Rows marked r11 come from r11 (`make signoff NUM_CORES=8` from a clean
checkout of 83b0fc5, and the sign-off runs on its build at 1d57ad7). r12
(`make signoff NUM_CORES=8` from a clean checkout of 58dd2f8, which changes
no stage input) rebuilt the same database and gave every r11 figure again
(runs/r12-reproduction.rst); rows marked r12 were first read there. r13,
the release run from a clean checkout of 86cb6a8, gave every sign-off and
own-check figure of r12 again (runs/r13-release.rst), and r14, the release
run of 1.0.1 from a clean checkout of 00e8980, gave them all again
(runs/r14-release.rst). Rows that name an older run were not re-read since.
The last column is r16, `make signoff NUM_CORES=8` from a clean checkout of
adde392, the 1.1 flow that this checkout builds (runs/r16-release.rst).

| target | limit | 1.0.1 | run | r16, adde392 (1.1, not released) |
|---|---|---|---|---|
| setup, func, SS | 0 ps | +8.8 ps; TT +145.9, FF +220.1; shift +4,549.5 ps | r11 | +7.3 ps; TT +154.1, FF +230.5; shift +4,523.6 ps |
| hold, func | 0 ps | +12.5, +7.8 and +2.1 ps at SS, TT and FF | r11 | +13.6, +9.2 and +2.1 ps |
| hold, shift | 0 ps | +12.5, +7.8 and +1.9 ps at SS, TT and FF | r11 | +13.6, +9.2 and +2.0 ps |
| placed setup, func, SS | within 5% of the period | +17.6 ps, ideal clocks | r06, r08 | placement equal to r14's |
| link throughput each way | 1000 flits / 1000 fclk | 1000 and 1000 | sign-off bench test=workload, r12 | 1000 and 1000 |
| AXI throughput each way, both ports | 1000 beats / 1000 aclk | 1000 and 1000 | sign-off bench test=workload, r12 | 1000 and 1000 |
| request latency | 9,622 ps | 8,586 ps | sign-off bench test=latency, r12 | 8,586 ps |
| response latency | 10,685 ps | 6,850 ps | sign-off bench test=latency, r12 | 6,850 ps |
| hold buffers | 8% of cell area | 5.75% (7,465 cells, 738.0 um2); by the paths that each serves, SI pins timed in func as in sign-off: cross-domain scan 0.47%, chains within one tree 3.43%, macro pins 0.17%, functional 0.46%, needed by no mode and corner alone 1.21% (doc/hold_report.rst) | make checks, r11; classes r14 | 2.61% (3,484 cells, 323.9 um2): cross-domain scan 0.55%, chains within one tree 0.46%, macro pins 0.16%, functional 0.50%, needed by no mode and corner 0.94%; four slew buffers counted apart (runs/r16-hold-report.txt) |
| clock skew over registers, SS | 80 ps per domain | fclk 73.1, aclk 63.0, rclk 9.8 ps | make checks, r11 | fclk 69.8, **aclk 80.8 (missed)**, rclk 9.6 ps |
| clock skew with macro clock pins | 80 ps per domain | SS: fclk 73.1, aclk 63.0, rclk 9.8 ps; FF: 45.5, 43.2, 5.6 ps; func and shift alike | make checks, r11 | SS: fclk 69.8, **aclk 80.8**, rclk 9.6 ps; FF: 42.0, 64.0, 5.2 ps |
| insertion, SS | 350 ps on fclk, aclk | at most 292.8 and 306.7 ps | make checks, r11 | at most 295.9 and 324.7 ps |
| shift insertion spread, SS | 100 ps | 32.4 ps (9.8 at TT, 9.2 at FF) | make checks, r12 | 30.3 ps (7.6 at TT, 9.3 at FF) |
| macro clock lead (DR-12) | 25 ps ahead at most | 20.9 ps at SS, 12.1 at TT, 11.8 at FF, both modes | make checks, r11 | 19.2 ps at SS, 11.1 at TT, 6.8 at FF |
| func paths through the shift delay cells | positive slack | 633 cells; worst func setup through them +13.0 ps (SS), worst hold +14.2 ps (FF); 12 on no func path | make checks, r11 | 858 cells; worst func setup through them +25.4 ps, worst hold +57.3 ps; 12 on no func path |
| SLVT share | 28% of cells | 14.59% of cells (10,975), 9.54% of cell area | make checks, r11 | 15.41% of cells (10,976), 9.86% of cell area |
| power, TT, test=workload | none; bumps sized for about 50 mW | 92.90 mW; by group: macros 70.54, clock tree 8.88, registers 8.99, logic 4.12, hold cells 0.37 (runs/r12-power-groups.txt) | sign-off power, r11 and r12; groups scripts/power_groups.py, r12 | 92.98 mW: macros 70.56, clock tree 8.94, registers 9.04, logic 4.15, hold cells 0.30 (runs/r16-power-groups.txt) |
| static IR drop | 3% per rail | 2.55% VDD (17.8 mV), 2.05% VSS (14.4 mV), fed at the bump sites | sign-off ir, make ir-map, r11 | 2.55% (17.8 mV), worst rail |
| slew | Liberty and SDC limits | passes at SS, TT and FF in both modes | sign-off electrical, r11 | passes |
| layout rules (DRC) | no class beyond a stock block's | passes | sign-off drc, r11 | passes |
| GDS against the database | every wire, via and pin | passes | sign-off lvs, r11 | passes |
| detailed route | 0 violations | 0 | r11 | 0 |
| global route overflow | 0 | 0, after the ECO too | r11 | 0, after the ECO too |
| cells | 96,000 locked ceiling; planned 48,000, corrected to 65,000 | 64,318 after synthesis; 75,222 standard cells in the final database | r11 | 64,318 after synthesis; 71,219 standard cells in the final database |
| starting utilization, outline | 53%, 2:1 | 52.5%, 224.64 x 114.48 um; 58.7% at the end | r11 | 52.5%, same outline; 57.1% at the end |
| die area (locked goal) | 27,206 um2 | 27,206 um2 | sign-off goals, r11 | 27,206 um2 |
| placed density beside the macro rows (DR-10) | | 48.8% west, 48.3% east | make checks, r12 | 48.8% west, 48.3% east |
| scan | 16 chains | 16 chains of 1,188 to 1,189 flops, 2 lockup latches; all 16 shift through in simulation of the final netlist | make checks, r11 | 16 chains of 1,188 to 1,189 flops ordered by leaf, 2 lockup latches; all 16 shift through in simulation of the final netlist; chain wire 67,889 um (26,300 in placement order) |
| coverage | 90% lines and branches | 99.5% and 99.3% | signoff coverage, r11 and r12 | 99.5% and 99.3% |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor, 103, changes no output of the subordinate port and its tag table under two engine-side assumptions (`make proof-ott`) | signoff mutants, r12 and r14; proof r14 | 30 of 30, 19 of 20 |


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
| `make signoff` | the flow to GDS, the views, then `signoff run signoff/niu.toml` and the own checks |
| `make views` | hand-off views: GDS, LEF, Liberty, the netlist without and with supply pins, SPEF, SDC; all but the SPEF are committed in `views/`, the GDS and netlists compressed with `gzip -n` |
| `make ir-map` | picture of sign-off's static drop map after `make signoff` |
| `make worst-paths` | five worst setup and hold paths of each mode and corner on the final database |
| `make checks` | own checks: hold area by load, hold cells by the paths they serve (`doc/hold_report.rst`), clock trees, func paths through the shift-mode delay cells, SLVT share, floorplan and scan targets, size, four-state simulation, scan shift |
| `make hold-report` | hold cells by cause, from six sessions (func and shift at SS, TT and FF, SI pins timed in both modes as in sign-off) on the final database and its SPEF, with the flow step that inserted each cell from the stage databases, written to `doc/hold_report.rst`; `HOLD_REPORT_DB=` names another database, whose DEF the report's digest is taken from |
| `make chain-hold` | hold of the scan chain links within one tree right after the trees, before repair, in the placement order and in the order by leaf, in both modes at SS, TT and FF |
| `make slew-ratio` | extracted against global-route slew at SS, net by net, against the ECO's slew margin |
| `make leaf-arrival` | how far extraction moves the clock arrival of each leaf against the estimate after the tree, by mode and corner, the margin of the chain order |
| `make model` | the Murphi protocol models (outside CI) |
| `make proof-ott` | miter proof that sign-off's surviving mutant 103 (tag table, `entry_len` of a write) changes no output of the subordinate port and its tag table, with a planted difference that must fail (`formal/README.rst`; outside CI, about 3 minutes) |

The test command, which CI runs through `.ci/run`, is

    make -j3 ci FLOW_BUILD=build/ci/flow NUM_CORES=8

It runs `signoff run signoff/niu.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with the SDC check, `signoff run --early` on the
placed database, and the floorplan and scan check.

The flow's stages, hooks, scan chains, rebuild rules and the repository's
folders are described in [doc/flow.rst](doc/flow.rst).

# Negombo NIU

The NIU is the network interface unit of one tile of a 64-tile server
processor. It turns AXI4 transactions from the tile's core cluster into packets
for the tile's mesh router and back, and issues requests from other tiles into
the cluster. It runs on three asynchronous clocks (fclk 1.067 GHz, aclk up to
1 GHz, rclk 100 MHz) plus a scan clock, and holds eight two-clock 128 x 64
register-file macros. It is hardened once in ASAP7 and placed 64 times.

![routed layout](runs/r23-routed.png)

Release 1.3's final database (r23): adapter west of the macro rows, engine
east of them, injection macros on the north edge and ejection macros on the
south edge.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Release notes are in
[doc/releases.rst](doc/releases.rst), the runs in [runs/](runs/runs.rst), the
flow and the make targets in [doc/flow.rst](doc/flow.rst), and the notes for
the top in [doc/integration.rst](doc/integration.rst).

## Status

**Signed off: release 1.3.1** (commit 919978f, release run r26,
runs/r26-release.rst): `signoff run --release` on r23's build gave SIGNOFF
PASS. 1.3.1 changes documents and the testbench only, and its database,
views and figures are 1.3's. "NIU interfaces" and the specification state
eleven port behaviours exactly, the router's share of the VN0 credit loop
must be at most 15 fclk cycles (runs/r25-link-share.rst), and the
integration notes give r23's figures.

**Release 1.3** (commit 5fb91e9, release run r23, runs/r23-release.rst):
`signoff run --release` gave SIGNOFF PASS, with setup +9.1 ps and hold +2.1 ps
on r23's database. 1.3 is a new layout of
RTL that mends four faults at the ports: a response to a tag that is not
outstanding no longer returns an end-to-end credit, a ring reply always fills
one idle frame, the block stays closed after fresetn until NODE_ID is written,
and every domain reset is asserted on a clock edge. Release 1.2's credit change
is part of the RTL. Release 1.2's ECO files stay in `eco/` and run at commit
4819f9e.

Open items (details in doc/releases.rst):

- One macro read clock (ejection slice 3) leads its registers by 33.4 ps at
  SS, over the 25 ps cap of the design review (DR-12), so the own clock-tree
  check fails in func and shift at SS. aclk skew with the macros is 72.6 ps,
  under its 80 ps limit. The flow on main adds a delay stage for such a pin.
  In r28, a development build, every macro clock pin leads by at most
  19.3 ps and the clock-tree check passes (runs/r28-macro-stage.rst). That
  layout is not released.
- At fclk 0.833 ns the RTL missed setup at placement by 40.0 ps in 1.2.1's
  trial. The named changes are not made.
- The packetizer starts a VN0 header at most every third fclk cycle, so
  one-flit reads alone fill a third of the outbound link.
- A ring access that meets fresetn is answered with 0 and not applied. At
  tile 0 a lost NODE_ID write looks like success (doc/integration.rst).
- The proof of mutant 103 rests on two engine-side assumptions that it does
  not prove, and sign-off counts 103 as a survivor.
- The shift-mode delay cells that extraction makes unneeded were measured on
  1.1, not on 1.3. The chains' wire is 2.64 times the placement order's in
  r23 (bound 3).
- A build of 1.3's inputs can differ from r23 from the tree stage on, by
  chance: the scan restitch removed buffers in an order set by object
  addresses, which is where r22 and r23 parted. r24, a clean build, gave
  r23's GDS and netlist byte for byte. 366a658 on main fixes the
  order. It changes no connection but the database's IDs, so the layout
  changes, and it comes with the next layout release.
- Since these two flow changes, `make signoff` on main builds a layout that
  is not released. Its timing models will differ from the committed 1.3
  views, so sign-off's `rebuilt` will fail there (not run) until the next
  release. A checkout of 919978f builds 1.3.1.

## Targets

Figures are from r22, the development run of 1.3, unless the row says
otherwise. r23, the release database, passes sign-off's record of them.

| target | limit | 1.3, r22 |
|---|---|---|
| setup, func, SS | 0 ps | +13.7 ps (TT +150.4, FF +221.1); shift +4,499.0 ps |
| hold, func and shift | 0 ps | +14.3, +8.6 and +2.4 ps at SS, TT and FF |
| placed setup, func, SS | within 5% of the period | -13.9 ps (aclk), fclk +38.1 ps, ideal clocks |
| link throughput each way | 1000 flits / 1000 fclk | 1000 and 1000, at 0.937 and 0.833 ns |
| AXI throughput each way | 1000 beats / 1000 aclk | 1000 and 1000 |
| request latency | 9,622 ps | 8,586 ps (7,964 at fclk 0.833 ns) |
| response latency | 10,685 ps | 6,850 ps (6,620 at fclk 0.833 ns) |
| hold buffers | 8% of cell area | 2.55% (3,290 cells); r23 2.55% (3,289, and 52 slew buffers behind them in doc/hold_report.rst) |
| clock skew, SS | 80 ps per domain | fclk 53.9, aclk 71.5 with the macros, rclk 16.7 ps |
| macro clock lead (DR-12) | 25 ps | 32.7 ps (r22), 33.4 ps (r23), ejection slice 3 read clock: missed |
| insertion, SS | 350 ps on fclk, aclk | 282.8 and 312.4 ps at most |
| shift insertion spread, SS | 100 ps | 28.5 ps |
| SLVT share | 28% of cells | 13.62% |
| power, TT, test=workload | bumps sized for about 50 mW | 93.24 mW: macros 70.51, clock 9.27, sequential 9.00, combinational 4.46 (sign-off's groups) |
| static IR drop | 3% per rail | 2.56% |
| slew, capacitance, fanout | Liberty and SDC limits | pass at SS, TT and FF in both modes |
| DRC, LVS, antennas | no class beyond a stock block's | pass |
| detailed route, overflow | 0 | 0 and 0 |
| cells | 96,000 | 71,228 standard cells in the final database |
| outline | 53%, 2:1 | 52.5% at the start, 224.64 x 114.48 um core, 27,206 um2 die |
| scan | 16 chains | 16 chains of 1,188 to 1,189 flops, all shifted through on the netlist |
| coverage | 90% lines and branches | 99.5% and 99.3% |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (mutant 103 survives) |

## Building

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS signs the block off, and the constraints source its
`sdc.tcl`), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and for `make
model` the Debian package `rumur`.

`make signoff` builds the block from a clean checkout, writes its views,
and runs `signoff run signoff/niu.toml` and the own checks. The test command,
which CI runs through `.ci/run`, is

    make -j3 ci FLOW_BUILD=build/ci/flow NUM_CORES=8

It runs sign-off's lock, design, bench, coverage and mutants, the flow through
global placement with the SDC and reset-edge checks, the early and floorplan
checks, and the bench at fclk 0.833 ns.

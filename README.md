# Negombo NIU

The NIU is the network interface unit of one tile of a 64-tile server
processor. It turns AXI4 transactions from the tile's core cluster into packets
for the tile's mesh router and back, and issues requests from other tiles into
the cluster. It runs on three asynchronous clocks (fclk 1.067 GHz, aclk up to
1 GHz, rclk 100 MHz) plus a scan clock, and holds eight two-clock 128 x 64
register-file macros. It is hardened once in ASAP7 and placed 64 times.

![routed layout](runs/r29-routed.png)

Release 1.3.2's final database (r29): adapter west of the macro rows, engine
east of them, injection macros on the north edge and ejection macros on the
south edge.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Release notes are in
[doc/releases.rst](doc/releases.rst), the runs in [runs/](runs/runs.rst), the
flow and the make targets in [doc/flow.rst](doc/flow.rst), and the notes for
the top in [doc/integration.rst](doc/integration.rst).

## Status

**Signed off: release 1.3.2** (commit 422eb3c, release run r29,
runs/r29-release.rst). r29 is `make final` of 1.3.2 from a clean checkout into
an empty folder, and `signoff run --release` on its build gave SIGNOFF PASS
(30 passed, `rebuilt`, `faults` and `record` among them), with setup +7.3 ps
and hold +2.1 ps. Its views and digests are committed and every own check
passes on it, the clock tree at all six modes and corners among them (DR-12's
macro clock lead is 20.9 ps at SS, under 25). 1.3.2 mends two faults in leaving reset: STATUS no
longer counts tags from before a fresetn, and a ring command that the ring
node holds at power-on is no longer applied. It is a new layout, which also
carries the scan restitch in name order and the delay stage for a leading
macro clock pin.

Release 1.3.1 (commit 919978f, release run r26, runs/r26-release.rst) has
1.3's database, views and figures (commit 5fb91e9, release run r23). Its DR-12
miss (33.4 ps) and the two reset faults above stand in it.

Open items (details in doc/releases.rst):

- At fclk 0.833 ns the RTL missed setup at placement by 40.0 ps in 1.2.1's
  trial. The named changes are not made.
- The packetizer starts a VN0 header at most every third fclk cycle, so
  one-flit reads alone fill a third of the outbound link.
- A ring access that meets fresetn is answered with 0 and not applied. At
  tile 0 a lost NODE_ID write looks like success (doc/integration.rst).
- The proof of mutant 103 rests on two engine-side assumptions that it does
  not prove, and sign-off counts 103 as a survivor.
- The shift-mode delay cells that extraction makes unneeded were measured on
  1.1, not on 1.3 or 1.3.2.
- The power-on rule of 1.3.2 assumes that all three resets are asserted
  together at power-on. A rresetn that first falls after fresetn has been
  released is outside it.
- r29 is the only build of 1.3.2's inputs, so whether a clean build repeats
  it byte for byte was not tried for this release.

## Targets

Figures are from r29, the clean build of 1.3.2: slack, power and drop from its
release run, the rest from the bench and `make -k checks` on r29.

| target | limit | 1.3.2, r29 |
|---|---|---|
| setup, func, SS | 0 ps | +7.3 ps (TT +147.2, FF +219.7); shift +4,494.6 ps |
| hold, func and shift | 0 ps | +11.0, +8.0 and +2.1 ps at SS, TT and FF |
| placed setup, func, SS | within 5% of the period | +21.1 ps, ideal clocks |
| link throughput each way | 1000 flits / 1000 fclk | 1000 and 1000, at 0.937 and 0.833 ns |
| AXI throughput each way | 1000 beats / 1000 aclk | 1000 and 1000 |
| request latency | 9,622 ps | 8,586 ps (7,964 at fclk 0.833 ns) |
| response latency | 10,685 ps | 6,850 ps (6,620 at fclk 0.833 ns) |
| hold buffers | 8% of cell area | 2.47% (3,299 cells, own check), doc/hold_report.rst |
| clock skew, SS | 80 ps per domain | fclk 51.9, aclk 71.4 with the macros, rclk 11.9 ps |
| macro clock lead (DR-12) | 25 ps | 20.9 ps at SS (ejection slice 3 write clock) |
| insertion, SS | 350 ps on fclk, aclk | 284.9 and 310.5 ps at most |
| shift insertion spread, SS | 100 ps | 44.3 ps |
| SLVT share | 28% of cells | 13.69% |
| power, TT, test=workload | bumps sized for about 50 mW | 92.97 mW: macros 70.50, clock 9.09, sequential 8.92, combinational 4.45 (sign-off's groups) |
| static IR drop | 3% per rail | 2.56% |
| slew, capacitance, fanout | Liberty and SDC limits | pass at SS, TT and FF in both modes |
| DRC, LVS, antennas | no class beyond a stock block's | pass (the kit has no antenna rules) |
| detailed route, overflow | 0 | 0 and 0 |
| cells | 96,000 | 71,180 standard cells in the final database |
| outline | 53%, 2:1 | 52.6% at the start, 224.64 x 114.48 um core, 27,206 um2 die |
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

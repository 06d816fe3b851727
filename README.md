# Negombo NIU

The NIU is the network interface unit of one tile of a 64-tile server
processor. It turns AXI4 transactions from the tile's core cluster into packets
for the tile's mesh router and back, and issues requests from other tiles into
the cluster. It runs on three asynchronous clocks (fclk 1.067 GHz, aclk up to
1 GHz, rclk 100 MHz) plus a scan clock, and holds eight two-clock 128 x 64
register-file macros. It is hardened once in ASAP7 and placed 64 times.

![routed layout](runs/r30-routed.png)

Release 1.3.3's final database (r30): adapter west of the macro rows, engine
east of them, injection macros on the north edge and ejection macros on the
south edge.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Release notes are in
[doc/releases.rst](doc/releases.rst), the runs in [runs/](runs/runs.rst), the
flow and the make targets in [doc/flow.rst](doc/flow.rst), and the notes for
the top in [doc/integration.rst](doc/integration.rst).

## Status

**Signed off: release 1.3.2** (commit 422eb3c, release run r29,
runs/r29-release.rst).

**Release 1.3.3 is built but not signed off.** r30 is `make final` of 1.3.3
from a clean checkout into an empty folder, and its release run at the
release commit e1ac47f gave SIGNOFF FAIL (28 passed; runs/r30-release.rst).
Every other sign-off check passed on r30, and so did every own check. Two
items failed: a fault patch of the bench
(`tests/faults/node_id_gate.patch`) no longer applied to the new RTL, and is
now rebased and seen caught; and the record's excepted endpoints moved from
3,887 to 3,895, so the record must be written again with `signoff run
--record --only exceptions` before a new release run. 1.3.3 mends a
fault in leaving reset at power-on: with a slow aclk, or fclk starting after
aclk, one side of the joint reset read the other side's phase before that
side had taken its reset, and a four-state run on a netlist of the RTL kept
every control output unknown. Each side now waits at STOP while the other
side's reset pin is low. It is a new layout, whose threshold-voltage stage
also steps the clock cell of a tree's earliest registers slower when the
tree's skew is over budget.

The fault above stands in 1.3.2.

Open items (details in doc/releases.rst):

- At fclk 0.833 ns the RTL missed setup at placement by 40.0 ps in 1.2.1's
  trial. The named changes are not made.
- The packetizer starts a VN0 header at most every third fclk cycle, so
  one-flit reads alone fill a third of the outbound link.
- A ring access that meets fresetn is answered with 0 and not applied. At
  tile 0 a lost NODE_ID write looks like success (doc/integration.rst).
- The proof of the tag-table mutant rests on two engine-side assumptions that
  it does not prove, and sign-off counts it as a survivor (104 on 1.3.3's
  RTL, 103 before).
- The shift-mode delay cells that extraction makes unneeded were measured on
  1.1, not on 1.3, 1.3.2 or 1.3.3.
- The power-on rule assumes that all three resets are asserted together at
  power-on. A rresetn that first falls after fresetn has been released is
  outside it.
- At power-on fclk must run for three cycles before the ring controller's
  first access reaches the tile, since the ring node reads the
  configuration's acknowledge; a later fclk is not mended.
- r30 is the only build of 1.3.3's inputs, so whether a clean build repeats
  it byte for byte was not tried for this release.
- 1.3.3's release run: the record's renewal and a new release run at a
  commit that holds it and the rebased fault patch.

## Targets

Figures are from r30, the clean build of 1.3.3: slack, power and drop from
its release run (SIGNOFF FAIL on a fault patch and the record, see above), the
rest from the bench and `make -k checks` on r30. 1.3.2's are in
runs/r29-release.rst.

| target | limit | 1.3.3, r30 |
|---|---|---|
| setup, func, SS | 0 ps | +3.5 ps (TT +165.8, FF +239.1); shift +4,523.0 ps |
| hold, func and shift | 0 ps | func +14.6, +9.1 and +2.1 ps, shift +14.6, +8.0 and +0.5 ps at SS, TT and FF |
| placed setup, func, SS | within 5% of the period | -20.5 ps, ideal clocks |
| link throughput each way | 1000 flits / 1000 fclk | 1000 and 1000, at 0.937 and 0.833 ns |
| AXI throughput each way | 1000 beats / 1000 aclk | 1000 and 1000 |
| request latency | 9,622 ps | 8,586 ps (7,964 at fclk 0.833 ns) |
| response latency | 10,685 ps | 6,850 ps (6,620 at fclk 0.833 ns) |
| hold buffers | 8% of cell area | 2.68% (3,506 cells, own check), doc/hold_report.rst |
| clock skew, SS | 80 ps per domain | fclk 51.4, aclk 73.1 with the macros, rclk 16.2 ps |
| macro clock lead (DR-12) | 25 ps | 22.8 ps at SS (ejection slice 2 write clock) |
| insertion, SS | 350 ps on fclk, aclk | 284.6 and 315.8 ps at most |
| shift insertion spread, SS | 100 ps | 59.3 ps |
| SLVT share | 28% of cells | 14.26% |
| power, TT, test=workload | bumps sized for about 50 mW | 92.94 mW: macros 70.51, clock 9.04, sequential 8.99, combinational 4.41 (sign-off's groups) |
| static IR drop | 3% per rail | 2.55% |
| slew, capacitance, fanout | Liberty and SDC limits | pass at SS, TT and FF in both modes |
| DRC, LVS, antennas | no class beyond a stock block's | pass (the kit has no antenna rules) |
| detailed route, overflow | 0 | 0 and 0 |
| cells | 96,000 | 71,490 standard cells in the final database |
| outline | 53%, 2:1 | 52.6% at the start, 224.64 x 114.48 um core, 27,206 um2 die |
| scan | 16 chains | 16 chains of 1,189 to 1,190 flops, all shifted through on the netlist |
| coverage | 90% lines and branches | 99.5% and 99.3% |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (the tag-table mutant, 104, survives) |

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

# Negombo NIU

The NIU is the network interface unit of one tile of a 64-tile server
processor. It turns AXI4 transactions from the tile's core cluster into packets
for the tile's mesh router and back, and issues requests from other tiles into
the cluster. It runs on three asynchronous clocks (fclk 1.067 GHz, aclk up to
1 GHz, rclk 100 MHz) plus a scan clock, and holds eight two-clock 128 x 64
register-file macros. It is hardened once in ASAP7 and placed 64 times.

![routed layout](runs/r17-routed.png)

Release 1.1's final database (r17), which 1.2 keeps but for three nets:
adapter west of the macro rows, engine east of them, injection macros on the
north edge and ejection macros on the south edge.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Release notes are in
[doc/releases.rst](doc/releases.rst), the runs in [runs/](runs/runs.rst), the
flow and the make targets in [doc/flow.rst](doc/flow.rst), and the notes for
the top in [doc/integration.rst](doc/integration.rst).

## Status

**Signed off: release 1.2.1** (commit 4819f9e, release run r21, runs/r21-release.rst). The
layout is release 1.2's, a metal-only ECO on 1.1's database that counts the
router's first credit pulse one edge earlier. 1.2.1 measures the link at any
fclk period from 0.833 to 0.937 ns, reports a trial of the RTL at 0.833 ns
through placement (runs/r19-fclk833-trial.rst), and gives the hold report of
1.2's database. `signoff run --release` gave SIGNOFF PASS on
`signoff/niu.toml` (1.1, rebuilt) and on `signoff/niu_eco.toml` (1.2).

Open items (details in doc/releases.rst):

- At fclk 0.833 ns the RTL misses setup at placement by 40.0 ps on 9
  endpoints. The trial names the changes, which are not made yet.
- The packetizer starts a VN0 header at most every third fclk cycle, so
  one-flit reads alone fill a third of the outbound link.
- The proof of mutant 103 rests on two engine-side assumptions that it does
  not prove, and sign-off counts 103 as a survivor.
- 803 of the ECO's 858 shift-mode delay cells are unneeded once extracted.
- The chains' wire is 2.6 times that of their placement order.
- The ECO's scratch route does not check corner spacing against the held
  nets. Its one miss was fixed by a keep-out placed from sign-off's report.
- The patched RTL synthesizes to 386 more cells than 1.1's RTL, cause not
  traced.
- The four-state run simulates the patched RTL, not the ECO's netlist, and
  chain-hold, leaf-arrival and slew-ratio were not run on the ECO's database.

## Targets

Figures are from r21, the release run of 1.2.1, on 1.2's database, unless the row says otherwise.

| target | limit | 1.2.1, r21 |
|---|---|---|
| setup, func, SS | 0 ps | +7.2 ps (TT +149.1, FF +224.9); shift +4,523.7 ps |
| hold, func and shift | 0 ps | +13.6, +9.2 and +2.0 ps at SS, TT and FF |
| placed setup, func, SS | within 5% of the period | +10.0 ps (aclk), fclk +94.0 ps, ideal clocks (1.1's placement) |
| link throughput each way | 1000 flits / 1000 fclk | 1000 and 1000 at 0.937 ns, and at 0.833 ns (runs/r20-bench-periods.rst) |
| AXI throughput each way | 1000 beats / 1000 aclk | 1000 and 1000 |
| request latency | 9,622 ps | 8,586 ps (7,964 at fclk 0.833 ns) |
| response latency | 10,685 ps | 6,850 ps (6,620 at fclk 0.833 ns) |
| hold buffers | 8% of cell area | 2.61% (3,490 cells): cross-domain scan 0.53%, chains 0.46%, macro pins 0.16%, functional 0.50%, needed by none 0.96% (doc/hold_report.rst) |
| clock skew, SS | 80 ps per domain | fclk 69.6, aclk 76.9, rclk 10.1 ps |
| insertion, SS | 350 ps on fclk, aclk | 295.7 and 319.4 ps at most |
| shift insertion spread, SS | 100 ps | 30.7 ps |
| SLVT share | 28% of cells | 15.41% |
| power, TT, test=workload | bumps sized for about 50 mW | 92.93 mW: macros 70.49, clock 8.96, sequential 8.96, combinational 4.53 (sign-off's groups) |
| static IR drop | 3% per rail | 2.55% VDD, 2.05% VSS |
| slew, capacitance, fanout | Liberty and SDC limits | pass at SS, TT and FF in both modes |
| DRC, LVS, antennas | no class beyond a stock block's | pass |
| detailed route, overflow | 0 | 0 and 0 |
| cells | 96,000 | 71,221 standard cells in the final database |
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

`make signoff` rebuilds release 1.1 from a clean checkout, applies 1.2's ECO
and signs both off. The test command, which CI runs through `.ci/run`, is

    make -j3 ci FLOW_BUILD=build/ci/flow NUM_CORES=8

It runs sign-off's lock, design, bench, coverage and mutants, the flow through
global placement with the SDC, early and floorplan checks, the bench of
release 1.2's patched RTL, and the bench at fclk 0.833 ns on both RTLs.

# NIU hand-off views

These are the NIU's views for release 1.3.3.
`make views` builds them from the final database,
`build/flow/results/asap7/niu/base/6_final.odb`, into `build/views`, and
`make signoff` runs it before sign-off. `signoff/niu.toml`
names each committed file below in a `[[rebuilt]]` entry, so every sign-off
run compares it with the view that its own build has just made.

| file | contents |
|---|---|
| `niu.lef` | abstract: size, pins on M4 and M6 (M4 squares on the north and south edges), VDD and VSS on the M9 straps, M1 to M8 obstructed |
| `niu_slow.lib`, `niu_typical.lib`, `niu_fast.lib` | timing model at SS, TT and FF, each written in a session of its own from the func SDC without a driving cell, on extracted wires |
| `niu_func.sdc`, `niu_shift.sdc` | the block's constraints in both modes, copies of `constraints/` |

## GDS and netlists

The GDS and the netlists are not committed. The same `make views` writes them
to `build/views`:

| file | contents |
|---|---|
| `niu.gds` (and `niu.gds.gz`) | layout, the GDS that sign-off's drc and lvs read |
| `niu.v` (and `niu.v.gz`) | final netlist without supply pins, cells without signal pins left out |
| `niu_pg.v` (and `niu_pg.v.gz`) | final netlist with VDD and VSS on every cell, tap, fill and decap cells included |
| `niu_slow.spef` and the other corners | one extraction under each corner's name, since ASAP7 has one set of extraction rules |

`niu.gds` is `build/flow/results/asap7/niu/base/6_final.gds`, the file that
sign-off reads as `files.gds`. The flow's KLayout merge writes the date of the
run into the library and structure headers, and `flow/gds_dateless.py` sets
them to zero, so a rebuild of the same database gives the same bytes. The `.gz`
files are compressed with `gzip -n -9`, which stores no name or time. The top
can check its copy against these digests, which come from r30, the build of
1.3.3 (runs/r30-release.rst):

| file | SHA-256 |
|---|---|
| `niu.gds` | `a1cd864601d92022df6929c80ff061f3287845f2f4a189c7e0e1d96ffdc09990` |
| `niu.v` | `fe57833132476f22a69bc5277145b51241e2ba7b7e207b08dc09726093412a67` |
| `niu_pg.v` | `9eaad71525a8754c88f584a290d045d4bcea832d7f86243cbfb67cda415fbaf7` |

The fakeregfile macros have no layout in the platform, so the GDS holds their
cells empty, as the flow allows them (`GDS_ALLOW_EMPTY`). The top must merge
each macro's own layout.

`niu.v` is written from the final database with `write_verilog`, leaving out
fill, decap and tap cells. It has no supply ports or pins, and the LEF's VDD
and VSS pins on M9 are the block's supplies. `niu_pg.v` comes from the same
session with `write_verilog -include_pwr_gnd`, for LVS and power-aware
simulation at the top, and keeps the cells without signal pins because the GDS
holds them. The platform's behavioural cell models have no supply pins, so a
simulation of `niu_pg.v` needs cell models that have them. No LVS of it
against the GDS has been run.

## Timing models

The models carry the clock latencies and func-mode port timing of their
corner, and leave out the block's 5% OCV derate, the macro's 10% and all
shift-mode arcs. doc/integration.rst gives their use at the top.

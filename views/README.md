# NIU hand-off views

These are the NIU's views for release 1.2, the credit ECO on release 1.1's
final database. Release 1.2.1 changes no layout and keeps them. `make credit-eco-views` builds them from the ECO's final
database, `build/flow/results/asap7/niu/eco/6_final.odb`, into
`build/eco/views` (it is `make views` pointed at that database and folder),
and `make signoff` runs it as part of the ECO. `signoff/niu_eco.toml` names
each committed file below in a `[[rebuilt]]` entry, so every sign-off run of
the ECO compares it with the view that its own build has just made.

| file | contents |
|---|---|
| `niu.lef` | abstract: size, pins on M4 and M6 (M4 squares on the north and south edges), VDD and VSS on the M9 straps, M1 to M8 obstructed |
| `niu_slow.lib`, `niu_typical.lib`, `niu_fast.lib` | timing model at SS, TT and FF, each written in a session of its own from the func SDC without a driving cell, on extracted wires |
| `niu_func.sdc`, `niu_shift.sdc` | the block's constraints in both modes, copies of `constraints/` |

The ECO moves no pin and no cell, so the LEF and both SDCs are byte for byte
1.1's, and `signoff/niu.toml` (release 1.1) compares those three with its own
build too. The timing models differ from 1.1's only in the arcs that the
three rerouted nets touch. `niu.toml` does not compare the models, since
these are 1.2's.

## GDS and netlists

The GDS and the netlists are not committed. The same `make credit-eco-views`
writes them to `build/eco/views`:

| file | contents |
|---|---|
| `niu.gds` (and `niu.gds.gz`) | layout, the GDS that sign-off's drc and lvs read |
| `niu.v` (and `niu.v.gz`) | final netlist without supply pins, cells without signal pins left out |
| `niu_pg.v` (and `niu_pg.v.gz`) | final netlist with VDD and VSS on every cell, tap, fill and decap cells included |
| `niu_slow.spef` and the other corners | one extraction under each corner's name, since ASAP7 has one set of extraction rules |

`niu.gds` is `build/flow/results/asap7/niu/eco/6_final.gds`, the file that
sign-off reads as `files.gds`. The flow's KLayout merge writes the date of the
run into the library and structure headers, and `flow/gds_dateless.py` sets
them to zero, so a rebuild of the same database gives the same bytes. The `.gz`
files are compressed with `gzip -n -9`, which stores no name or time. The top
can check its copy against these digests, which come from r18, the release run
of 1.2 (runs/r18-release.rst):

| file | SHA-256 |
|---|---|
| `niu.gds` | `f5943a4134a22278cb96b05b1d4e30c1a94cdb77b5361b276dab7628668d5849` |
| `niu.v` | `088689439580b36effcff0e1e29cc1028f4893ad9f3b2764bb2b0cf654df75cb` |
| `niu_pg.v` | `d5aa41112ba7ba080241ebe0c9854f8236b70124a79d56d915f1cc07ee160fd8` |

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

Release 1.1's digests, which the ECO's start is held to, are in
doc/releases.rst.

## Timing models

The models carry the clock latencies and func-mode port timing of their
corner, and leave out the block's 5% OCV derate, the macro's 10% and all
shift-mode arcs. doc/integration.rst gives their use at the top.

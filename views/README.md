# NIU hand-off views

These are the NIU's hand-off views for release 1.1, made by `make views`
from the final database, `build/flow/results/asap7/niu/base/6_final.odb`, of
r17, the release run of 1.1 (runs/r17-release.rst). `signoff/niu.toml` names
each file below in a `[[rebuilt]]` entry, so every sign-off run compares it
with the view that its own build has just made.

| file | contents |
|---|---|
| `niu.gds.gz` | layout, the GDS that sign-off's drc and lvs read, compressed |
| `niu.v.gz` | final netlist, compressed |
| `niu_pg.v.gz` | final netlist with VDD and VSS on every cell, tap, fill and decap cells included, compressed |
| `niu.lef` | abstract: size, pins on M4 and M6 (M4 squares on the north and south edges), VDD and VSS on the M9 straps, M1 to M8 obstructed |
| `niu_slow.lib`, `niu_typical.lib`, `niu_fast.lib` | timing model at SS, TT and FF, each written in a session of its own from the func SDC without a driving cell, on extracted wires |
| `niu_func.sdc`, `niu_shift.sdc` | the block's constraints in both modes, copies of `constraints/` |

## Layout

`niu.gds.gz` is `build/flow/results/asap7/niu/base/6_final.gds`, the file
that sign-off reads as `files.gds`, compressed with `gzip -n -9`, which
stores no file name or time. The flow's KLayout merge writes
`6_1_merged.gds` with the date of the run in the library header and in every
structure header, so `make final` writes `6_final.gds` from it with those
dates set to zero (`flow/gds_dateless.py`), as KLayout's own writer does
without time stamps. Nothing else in the stream changes. A rebuild of the same
database then gives the same bytes.

| file | SHA-256 |
|---|---|
| `6_final.gds` (uncompressed) | `c39e97562a0288e44e8773a93d502c11029f5826294f9bcac4f78c966ccdd8a4` |
| `niu.gds.gz` | `50ddc299503059a5747d87b1d078ec7f37508e8b06b0acfce0dbaeb20edb3cb4` |

The fakeregfile macros have no layout in the platform, so the GDS holds
their cells empty, as the flow allows them (`GDS_ALLOW_EMPTY`). The top must
merge each macro's own layout.

## Netlist

`niu.v.gz` is `niu.v`, which `flow/views.tcl` writes from the final database
with `write_verilog`, leaving out cells without signal pins (fill, decap and
taps). It is the same file, byte for byte, as the flow's own
`6_final.v` and as the netlist that sign-off exports from the database
(`build/signoff/niu/layout/final.v`), which its checks of the final netlist
read. It has no supply ports or pins: the
cells' VDD and VSS are implicit, and the LEF's VDD and VSS pins on M9 are the
block's supplies.

No sign-off check reads `niu.v` beside the GDS directly. lvs holds the GDS to
`6_final.odb`, every cell, wire, via and pin, and the netlist is written from
that same database. equiv proves the exported netlist against synthesis
register by register, with scan_en and test_mode at 0.

| file | SHA-256 |
|---|---|
| `niu.v` (uncompressed) | `953d0f04a1cff57c976b9dd0ed24d258c54d34609c06e3573b663052d3f3242b` |
| `niu.v.gz` | `58d6aa93eb528a46e1a8a2ee0a32ca4c5d8ea8d0012cfd6c426b77276ab38dbe` |

## Netlist with supplies

`niu_pg.v.gz` is `niu_pg.v`, which `flow/views.tcl` writes in the same
session as `niu.v` with `write_verilog -include_pwr_gnd`, for LVS and
power-aware simulation at the top. The module has VDD and VSS as `inout`
ports, and every instance connects `.VDD(VDD)` and `.VSS(VSS)`. Unlike
`niu.v` it keeps the cells without signal pins, because the GDS holds them
and LVS compares the two. The script stops if any supply pin of a cell is on
no supply net.

| cells | instances |
|---|---|
| standard cells with signal pins, tie cells aside | 70,223 |
| tie cells (TIEHIx1, TIELOx1) | 998 |
| fakeregfile_128x64 macros | 8 |
| tap cells (TAPCELL_ASAP7_75t_L) | 2,824 |
| decap cells (DECAPx1 to DECAPx10) | 47,902 |
| fill cells (FILLER, FILLERxp5) | 41,273 |
| total, each with VDD and VSS connected | 163,228 |

The first two rows are the 71,221 standard cells of `niu.v`. Apart from the
two supply ports, the supply pins and the 91,999 cells without signal pins,
the file matches `niu.v`. On r14's database (release 1.0.1) two runs of
`make views` wrote it with the same bytes, and r17's clean build wrote the
committed bytes.

The platform's behavioural cell models (`verilog/stdcell` in the ASAP7
platform) have no supply pins, so a simulation of `niu_pg.v` needs cell
models that have them. No sign-off check reads this netlist beyond the
`rebuilt` comparison, and no LVS of it against the GDS has been run.

| file | SHA-256 |
|---|---|
| `niu_pg.v` (uncompressed) | `09d9ba7aa5f1cfe13cc140cb06a6124206c1921b4a85ecfe7b727c2ea30371c0` |
| `niu_pg.v.gz` | `73ed60f703ef9e040ddbe59287abcc5c44e4a7eebd57de7af15560d0b2be2c18` |

## Not here

The SPEF is not committed. `make views` writes it to `build/views` from the
same database (`niu_slow.spef` and the others, one extraction under each
corner's name, since ASAP7 has one set of extraction rules).

The timing models carry the clock latencies and func-mode port timing of
their corner, and leave out the block's 5% OCV derate, the macro's 10% and
all shift-mode arcs. doc/integration.rst gives their use at the top.

# NIU hand-off views

These are the NIU's hand-off views for release 1.0, made by `make views`
from the final database of r11, `make signoff NUM_CORES=8` from a clean
checkout of 83b0fc5 (runs/r11-closure.rst). r12, `make signoff
NUM_CORES=8` from a clean checkout of 58dd2f8 on a new machine, made the
same six files byte for byte (runs/r12-reproduction.rst). `signoff/niu.toml` names each of
them in a `[[rebuilt]]` entry, so that every sign-off run compares it with the
view that its own build has just made.

| file | contents |
|---|---|
| `niu.lef` | abstract: size, pins on M4 and M6 (M4 squares on the north and south edges), VDD and VSS on the M9 straps, M1 to M8 obstructed |
| `niu_slow.lib`, `niu_typical.lib`, `niu_fast.lib` | timing model at SS, TT and FF, each written in a session of its own from the func SDC without a driving cell, on extracted wires |
| `niu_func.sdc`, `niu_shift.sdc` | the block's constraints in both modes, copies of `constraints/` |

The GDS, the final netlist and the SPEF are not here, because the repository
holds no GDS, netlist or SPEF. `make views` writes them to `build/views` from
the same database (`niu.gds`, `niu.v`, `niu_slow.spef` and the others).

The timing models carry the clock latencies and func-mode port timing of
their corner, and leave out the block's 5% OCV derate, the macro's 10% and
all shift-mode arcs. doc/integration.rst gives their use at the top.

# Release 1.2's sign-off configuration. It runs as signoff/niu_eco.toml at
# commit 4819f9e, whose make signoff builds the ECO.
# Release 1.2: the router link's first credit pulse counted one edge earlier,
# as a metal-only ECO on release 1.1's final database (make eco)
include = ["signoff/niu.limits.toml", "signoff/niu.bumps.toml", "signoff/niu.common.toml"]
name = "niu-eco"
design = "eco/design.json"
# The timing audit of func at SS ran past its 60 minutes on a loaded machine.
patience = 3

[files]
synth = "build/flow/results/asap7/niu/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/niu/eco/6_final.odb"
gds = "build/flow/results/asap7/niu/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/niu/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "metal-only ECO: the reset input of each credit_in AND2 moves onto its own credit net, and only those three nets are routed again"

# the ECO's own targets: no cell changes, and exactly the three nets of the
# change are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 3
max = 3

# The old RTL, with credit_in cleared by the engine reset, must fail the
# credits run, which now expects a pulse at the second edge to be counted.
[[fault]]
patch = "eco/faults/credit_in_reset.patch"
fails = "bench"

# The ECO's start is held to release 1.1's digests: a rebuilt 1.1 netlist
# changed by one line must stop the stage.
[[fault]]
name = "changed_start"
build = "sh eco/faults/changed_start.sh"
command = "make credit-eco-start"
says = "differs from release 1.1"
needs = ["build/flow/results/asap7/niu/base/6_final.gds", "build/flow/results/asap7/niu/base/6_final.v"]

# hand-off views of 1.2, compared with the ones that make credit-eco-views has just built
[[rebuilt]]
committed = "views/niu.lef"
built = "build/eco/views/niu.lef"

[[rebuilt]]
committed = "views/niu_*.lib"
built = "build/eco/views/niu_*.lib"

[[rebuilt]]
committed = "views/niu_func.sdc"
built = "build/eco/views/niu_func.sdc"

[[rebuilt]]
committed = "views/niu_shift.sdc"
built = "build/eco/views/niu_shift.sdc"

include = ["signoff/niu.limits.toml", "signoff/niu.bumps.toml", "signoff/niu.common.toml"]
design = "design.json"
# The timing audit of func at SS ran past its 60 minutes on a loaded machine.
patience = 3

[files]
synth = "build/flow/results/asap7/niu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/niu/base/6_final.odb"
gds = "build/flow/results/asap7/niu/base/6_final.gds"

# Hand-off views, compared with the ones that make views has just built. The
# timing models in views/ are release 1.2's, which niu_eco.toml compares, so
# this configuration compares the abstract and the constraints, which the ECO
# leaves as they are. GDS and netlists are not committed (views/README.md).
[[rebuilt]]
committed = "views/niu.lef"
built = "build/views/niu.lef"

[[rebuilt]]
committed = "views/niu_func.sdc"
built = "build/views/niu_func.sdc"

[[rebuilt]]
committed = "views/niu_shift.sdc"
built = "build/views/niu_shift.sdc"

# The link window must measure the NIU and not the offered load: a sender that
# idles for one fclk cycle after each header must bring the inject figure
# below the limit at both ends of the fclk range (runs/r20-bench-periods.rst).
# The goal itself can't catch a fault, so the bench runs through
# scripts/bench_period.sh, which holds the figures to the limits' goals.
[[fault]]
name = "inject_idle_0937"
patch = "tests/faults/inject_idle.patch"
command = "scripts/bench_period.sh . 0.937 build/fault_bench_0937"
says = "FAIL bench_period: inject_flits_per_kcycle"

[[fault]]
name = "inject_idle_0833"
patch = "tests/faults/inject_idle.patch"
command = "scripts/bench_period.sh . 0.833 build/fault_bench_0833"
says = "FAIL bench_period: inject_flits_per_kcycle"

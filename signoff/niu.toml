include = ["signoff/niu.limits.toml", "signoff/niu.bumps.toml", "signoff/niu.common.toml"]
design = "design.json"
# The timing audit of func at SS ran past its 60 minutes on a loaded machine.
patience = 3

[files]
synth = "build/flow/results/asap7/niu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/niu/base/6_final.odb"
gds = "build/flow/results/asap7/niu/base/6_final.gds"

# Hand-off views, compared with the ones that make views has just built. GDS
# and netlists are not committed (views/README.md).
[[rebuilt]]
committed = "views/niu.lef"
built = "build/views/niu.lef"

[[rebuilt]]
committed = "views/niu_*.lib"
built = "build/views/niu_*.lib"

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

# The router's first credit pulse at the second fclk edge after fresetn must be
# counted, so credit_in cleared by the engine reset must fail the credits run.
[[fault]]
patch = "tests/faults/credit_in_reset.patch"
fails = "bench"

# A response to a tag that is not outstanding must change no end-to-end count.
[[fault]]
patch = "tests/faults/stray_response.patch"
fails = "bench"

# A ring reply must leave in one idle frame after a fresetn during the access.
[[fault]]
patch = "tests/faults/ring_pairing.patch"
fails = "bench"

# No packet may leave with a stale NODE_ID after fresetn.
[[fault]]
patch = "tests/faults/node_id_gate.patch"
fails = "bench"

# After fresetn, STATUS must count no tag while the fclk side waits for NODE_ID.
[[fault]]
patch = "tests/faults/status_count_reset.patch"
fails = "bench"

# A ring command that the node holds at power-on must be dropped, not applied.
[[fault]]
patch = "tests/faults/ring_command_at_power_on.patch"
fails = "bench"

# The four-state power-on case must read a known STATUS of 0x100 before NODE_ID.
[[fault]]
name = "status_count_reset_xprop"
patch = "tests/faults/status_count_reset.patch"
command = "scripts/xprop_sim.sh build/fault_xprop"
says = "FAIL xprop"

# The four-state power-on case must get its ring replies and open after NODE_ID.
[[fault]]
name = "ring_command_at_power_on_xprop"
patch = "tests/faults/ring_command_at_power_on.patch"
command = "scripts/xprop_sim.sh build/fault_xprop"
says = "FAIL xprop"

# At power-on with aclk at 250 MHz the fclk side of the joint reset must wait for
# aresetn before it reads the aclk side's phase (four-state power_on_slow_aclk case).
[[fault]]
name = "power_on_fclk_wait_xprop"
patch = "tests/faults/power_on_fclk_wait.patch"
command = "scripts/xprop_sim.sh build/fault_xprop"
says = "FAIL xprop"

# At a power-on at which fclk starts late the aclk side of the joint reset must wait
# for fresetn before it reads the fclk side's phase (four-state power_on_late_fclk case).
[[fault]]
name = "power_on_aclk_wait_xprop"
patch = "tests/faults/power_on_aclk_wait.patch"
command = "scripts/xprop_sim.sh build/fault_xprop"
says = "FAIL xprop"

# Each domain reset must be asserted on a clock edge. The check reads the
# synthesized netlist, so the fault synthesizes the patched RTL first.
[[fault]]
name = "reset_async"
patch = "tests/faults/reset_async.patch"
build = "make synth"
command = "make check-reset-edge"
says = "FAIL reset_edge"

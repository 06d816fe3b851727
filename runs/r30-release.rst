r30: the build and release run of 1.3.3
=======================================

1.3.3 mends the joint reset at power-on (see doc/releases.rst). r30 is
``make final NUM_CORES=8`` from a clean checkout into an empty folder,
started on 2026-12-25 at bf7e821. It took about 3 h 40 min to the first final
database (detailed routing 1 h 49 min). Its eco-vt stage left aclk's skew
over its registers at 80.6 ps at SS, over the 80 ps budget: two faster steps
on the latest registers' clock gates took it from 81.5 ps, and the third did
not lower it. The earliest five registers (235.3 ps, 7.4 ps before the next)
hang on an RVT clock gate that a third-level tree buffer drives. A probe on
the eco-vt database read 73.1 ps with that buffer one flavour slower, and
setup at SS unchanged. d472bb7 and 1a2ee3d let the skew steps go on from
the earliest registers and pass a step up the tree when a cell has no
flavour left. The checkout moved to d472bb7 (a run stopped by hand, since
its step found no flavour) and then to 1a2ee3d, and ``make final`` redid
only eco-vt and finish, since no input of the earlier stages had changed.

Then ``make views``, ``make hold-report-doc`` and ``make -k checks`` ran on
the same build from a second checkout, and ``signoff run --release`` at the
release commit e1ac47f.

Verdict
-------

::

    signoff run signoff/niu.toml --release -j 10, clean checkout of e1ac47f on r30's build, 67 min
    PASS  rebuilt      6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  crossings    5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    ERROR faults       12 of 13 items passed
            error node_id_gate: patch exited with 1: patching file rtl/niu_engine.sv
    FAIL  record       20 of 21 items passed
            fail excepted_endpoints: 3895, recorded as 3887 (within 0.02)
    SIGNOFF FAIL niu (not signed off): 28 passed; failed: faults, record;
      not applicable: lock, frozen, antenna, levels
    setup +3.5 ps at SS (TT +165.8, FF +239.1), shift +4,523.0 ps
    hold func +14.6, +9.1 and +2.1 ps at SS, TT and FF; shift +14.6, +8.0 and +0.5 ps
    power 92.94 mW at TT (test=workload), drop 2.55% on VDD and 2.05% on VSS

    signoff run signoff/niu.toml --only lock (main checkout)
    PASS  lock         2 of 2 items passed

Release 1.3.3 is therefore not signed off. Two items failed, and neither is
in the layout:

- ``tests/faults/node_id_gate.patch`` did not apply: three of its hunks in
  ``rtl/niu_clocking.sv`` no longer met the text that the mend changed
  (patch.log: "3 out of 6 hunks FAILED"). The four-state run and its faults
  had been run on the new RTL before the layout, but the bench's faults had
  not. The patch is rebased onto 1.3.3's RTL in the commit after this
  record. It applies, and the bench catches it: all 12 runs fail on the
  patched copy (``scripts/bench_period.sh``, "register 0003 reads 00000000,
  expected 00000100").
- The record holds the excepted endpoints exactly. They rose from 3,887 to
  3,895 with 1.3.3's RTL, whose two new first stages come under the bounds
  from aresetn and fresetn; which other endpoints make up the eight was not
  traced. The exception count (23) and every other figure are within the
  record's tolerance. The record has
  to be written again with ``signoff run --record --only exceptions`` (about
  an hour, for the timing audit) before a release run can pass, and that run
  was not started in this session.

The next release run needs the renewed record and the rebased patch in its
release commit, and then runs from start to end on those files.

Flow figures
------------

::

    niu_final.txt (flow/stage_report.tcl)
    slack slow  setup WNS     3.5 TNS       0.0  hold WNS    14.6 TNS       0.0 ps
    slack fast  setup WNS   236.8 TNS       0.0  hold WNS     2.1 TNS       0.0 ps
    clock aclk slow  registers  8905  insertion min  242.7 mean  286.6 max  315.8  skew  73.1 ps
    hold buffers 3506, 334.9 um2, 2.68% of 12477.0 um2 of standard cells
    limits: 0 slew and 0 capacitance violations

    niu_final_shift.txt (flow/final_shift_report.tcl)
    slack slow  setup WNS   4523.0 TNS       0.0  hold WNS    14.6 TNS       0.0 ps
    slack fast  setup WNS   4596.0 TNS       0.0  hold WNS     0.9 TNS       0.0 ps

    niu_eco_vt.txt (flow/eco_vt.tcl)
    NIU eco vt: aclk skew 81.5 to 80.7 ps, u_adapter/u_axi_mgr/_12804__copy12 to ICGx4_ASAP7_75t_L
    NIU eco vt: aclk skew 80.7 to 80.6 ps, u_adapter/u_axi_mgr/_12803__copy14 to ICGx4_ASAP7_75t_L
    NIU eco vt: aclk skew 80.6 ps, u_adapter/u_axi_mgr/_12803__copy12 to ICGx4_ASAP7_75t_L taken back
    NIU eco vt: aclk skew 80.6 to 73.1 ps, clkbuf_3_1__f_aclk_root_buffer_net to BUFx12f_ASAP7_75t_L
    NIU eco vt after skew: setup WNS 3.5 ps (slow), hold WNS 2.1 ps (typical fast)

    niu_place_timing_func.txt: setup WNS -20.5 ps at SS, ideal clocks
    global route: 0 overflow after 9 extra iterations; detailed route: 0 violations

The global-route ECO kept no delay stage this time: the largest macro clock
lead after its tap rounds was 18.7 ps.

Four-state run and reset edges
------------------------------

``scripts/xprop_sim.sh`` on 1.3.3's RTL passed all eight runs (idle,
power_on, power_on_slow_aclk and power_on_late_fclk, on the RTL and on its
Yosys netlist). On 1.3.2's RTL (89672e8) the two new cases fail on the
netlist::

    case power_on_slow_aclk on the netlist: FAIL xprop: s_axi_bvalid is X or Z at 44.348 ns, 6.708 ns after reset, on a rising fclk edge
    case power_on_late_fclk on the netlist: FAIL xprop: s_axi_bvalid is X or Z at 40.500 ns, 0.400 ns after reset, on a rising aclk edge

and both pass on the RTL itself. tests/faults/power_on_fclk_wait.patch fails
only power_on_slow_aclk on the netlist, and power_on_aclk_wait.patch only
power_on_late_fclk. ``make check-reset-edge`` on r29's synthesized netlist
(1.3.2) fails as it should: "aresetn reaches 1 first-stage D pins of
u_adapter_reset_sync, u_cluster_pin_sync, not 2; fresetn reaches 1
first-stage D pins of u_engine_reset_sync, u_fabric_pin_sync, not 2".

Bench and CI
------------

``signoff run --only lock,design,bench,coverage,mutants`` on bf7e821 passed:
bench 18 of 18, coverage 99.5% of lines and 99.3% of branches, mutants 30 of
30 and 19 of 20. The survivor is the tag-table mutant at rtl/niu_ott.sv:163,
which sign-off numbered 103 before and 104 now; mutant 95 in the new
u_cluster_pin_sync was caught by test=latency. ``make -j3 ci
FLOW_BUILD=build/ci/flow NUM_CORES=4`` passed in a fresh clone of bf7e821;
later commits change the eco-vt script and documents, which CI does not run.

Own checks
----------

``make -k checks CHECK_BUILD=build/checks-r30`` on r30's build passed every
check. It ran in a second checkout at 1a2ee3d, which moved to the release
commit e1ac47f before the hold report's script ran; the two differ in
documents, views and scripts/hold_report.py only. The checks are the
four-state run (all eight runs), the scan shift of all 16 chains (1,189 or
1,190 flops each), size (71,490 standard cells, 57.26% of the core),
floorplan, SLVT share (14.26%), hold area (3,506 cells, 2.68%), the hold
report, the clock tree in func and shift at SS, TT and FF, the shift delay
cells in func, and the reset edges (every pin reaches the first stages of its
two synchronizers and nothing else; rc 0 for the whole run). The clock-tree
check reads aclk's skew over its registers and macro clock pins at 73.1 ps at
SS, fclk's at 51.4 and rclk's at 16.2, the largest macro clock lead at 22.8 ps
at SS (ejection slice 2's write clock), 14.2 at TT and 9.5 at FF, and the
shift insertion spread at 59.3 ps at SS. doc/hold_report.rst is ``make
hold-report-doc`` on r30 (its first run stopped on the eco-vt report's new
skew line; the tables were then read by the mended hold_report.py, 3,538 hold
cells with the slew buffers, 2.71%).

Not checked
-----------

``make chain-hold``, ``make leaf-arrival``, ``make slew-ratio`` and ``make
worst-paths`` were not run on r30. No second clean build of 1.3.3's inputs
was made, so r30 is not known to repeat byte for byte.

r20: the link window at fclk 0.937 and 0.833 ns
===============================================

Up to release 1.2 the workload's link window offered sixteen-beat writes in
both directions, 18 flits for every 16 aclk cycles each way (1.125 flits per
ns). That is more than the link carries at 0.937 ns (1.067 flits per ns) but
less than at 0.833 ns (1.2), so with ``+period_ns=0.833`` every run passed
while the link figures read 937.5 and 937. They measured the offered load,
not the NIU.

The change
----------

The link window now runs eight-beat writes in both directions, and the
network follows each of its writes with a two-beat read of the cluster's
memory (``feed(8, 1)`` in ``tb/niu_tb.sv``). Headers never pass the aclk side
of the buffers, so only data flits count against the one beat per ns that the
AXI side moves each way, and the mix offers 1.344 flits per ns in each
direction, 26% more than the link carries at 0.937 ns and 12% more at
0.833 ns. The derivation is in "NIU interfaces" (Latency and throughput). Every
read of the window is checked after the drain (answered, OKAY, two beats, on
top of the models' own data checks). No assertion or watchdog changed, the
AXI window still runs thirty-two-beat writes, and the bench keeps its twelve
runs. ``eco/credit_tb.patch`` still applies to the new bench (two hunks move
by 32 lines) and was not regenerated.

Reads from the cluster were tried in the window and left out. The packetizer
starts a VN0 header at most every third fclk cycle (a descriptor loads only
into an empty stage, and never on two cycles in a row), so one-flit read
requests leave the link idle in the other cycles. With cluster reads in the
mix the inject figure read 757 to 995, depending on the mix. More than one
network read per write fails the other way: responses take over the outbound
link, inbound requests hold VN0 credits, and eject fell to 841. This limit is
listed as open in the plan (Throughput). The eight-beat mix held 1000 over
five seeds at four periods from 0.833 to 0.937 ns.

Results
-------

``scripts/bench_period.sh SOURCE_ROOT PERIOD_NS OUT_DIR`` builds the bench
with Verilator as sign-off does, runs the twelve runs with the given fclk
period, and holds the figures to the limits' bench goals. ``.`` is 1.1's RTL
with the bench, and ``build/eco/src`` 1.2's patched RTL with the patched bench
(``make eco-sources``). Every run passed in all four builds:

======= =============== ====== ====== ====== ======= ========== ==========
fclk    sources         inject eject  AXI in AXI out request    response
                                                     latency    latency
======= =============== ====== ====== ====== ======= ========== ==========
0.937   1.1 (``.``)     1000   1000   1000   1000    8,586 ps   6,850 ps
0.937   1.2 (patched)   1000   1000   1000   1000    8,586 ps   6,850 ps
0.833   1.1 (``.``)     1000   1000   1000   1000    7,964 ps   6,620 ps
0.833   1.2 (patched)   1000   1000   1000   1000    7,964 ps   6,620 ps
======= =============== ====== ====== ====== ======= ========== ==========

The latency bounds that the bench asserts follow the period: 9.0 and
10.17 ns at 0.833 ns. The twelve runs took 1.19 to 1.32 s of Verilator CPU
time together, against 1.35 s before the change and sign-off's 40 s.
Sign-off on the new bench (``--only design,bench,coverage,mutants`` of
``signoff/niu.toml``, and ``--only design,bench`` of ``signoff/niu_eco.toml``)
passed every check: coverage 99.5% of lines and 99.3% of branches, mutants
30 of 30 and 19 of 20. The survivor is mutant 103 in ``niu_ott``, as before.

The window's own fault
----------------------

``tests/faults/inject_idle.patch`` makes the link sender idle for one fclk
cycle after every header. It was applied to a copy of ``rtl/`` and ``tb/``
under ``build/bench/fault2/src`` and run with ``scripts/bench_period.sh`` at
each period:

======= ====== ====== ====== =======
fclk    inject eject  AXI in AXI out
======= ====== ====== ====== =======
0.937   766.5  1000   945.5  1000
0.833   766.0  1000   1000   1000
======= ====== ====== ====== =======

Every run still passes with the fault, and the script fails on the figure
(``FAIL bench_period: inject_flits_per_kcycle 766.5 is below 1000``). Two
``[[fault]]`` entries in ``signoff/niu.toml`` repeat this at both periods in
every full sign-off run, since the goal itself cannot catch a fault there.
The script also failed on a source root without the files (``FAIL
bench_period: no file build/bench/empty_root/rtl/niu_pkg.sv``), on a
non-numeric period, on a failing run, on a crash and on an early
``$finish``.

Not run
-------

Gate-level simulation and power were not run on the new bench here. They run
in the release's sign-off, where the power figure changes, since the
workload's activity is now that of the new window.

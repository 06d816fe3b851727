============
NIU releases
============

The NIU is hardened once in ASAP7 and the same block is placed in all 64
tiles, so a release is one final database with its hand-off views and the
sign-off record of a clean build. The newest release comes first.

1.3.3
=====

Release 1.3.3 mends a fault in leaving reset at power-on and is a new layout
of the mended RTL (r30, runs/r30-release.rst). With aclk slower than about
2 ns, or fclk starting after aclk, one side of the joint reset left its
reset and read the other side's phase before that side had taken its own
reset, so the joint reset ran on an unknown phase.

Release run
-----------

r30 is ``make final NUM_CORES=8`` from a clean checkout into an empty folder,
started at bf7e821 (the RTL) and moved twice at its threshold-voltage stage,
whose skew steps left aclk at 80.6 ps (see Layout): the stages up to the
detailed route were kept, and eco-vt and finish ran again from 1a2ee3d. Then
``make views`` and ``make -k checks`` ran on the same build, and the release
run is ``signoff run --release`` at the release commit on r30's build
(runs/r30-release.rst). It gave SIGNOFF FAIL: 28 checks passed, among them
slack (setup +3.5 ps at SS, hold +0.5 ps at FF in shift), power (92.94 mW),
ir, drc, lvs, crossings and rebuilt, and two failed. The bench's fault patch
``tests/faults/node_id_gate.patch`` no longer applied to the new
``niu_clocking``; it is rebased, and the bench catches it on a patched copy.
The record holds the excepted endpoints exactly, and they rose from 3,887 to
3,895 (no exception is added). 1.3.3 is therefore not signed off: the record
must be written again (``signoff run --record --only exceptions``) and the
release run repeated at a commit that holds it and the rebased patch.

Changes from 1.3.2
------------------

Joint reset at power-on
   ``niu_clocking`` samples aresetn on fclk (``u_cluster_pin_sync``) and
   fresetn on aclk (``u_fabric_pin_sync``), and a side of the joint reset
   stays at STOP while the other side's pin is seen low. Each domain takes
   its reset only at the third edge of its own clock. With the earliest
   power-on and aclk at 4.0 ns the fclk side left its reset about 7 ns after
   the resets fell and read the aclk side's phase, which held its power-up
   value until 12 ns; on a netlist of the RTL the control outputs then stayed
   unknown past the NODE_ID write. Every pin is held for four edges of its
   own clock, so once it is seen high the other side has taken its reset.
   Outside power-on the wait only keeps a side at STOP rather than DRAINED
   while the other side is in reset.

Four-state run
   ``scripts/xprop_sim.sh`` elaborates the RTL with Yosys (read_slang, proc,
   flatten, mux mapping) and runs each case on the RTL and on that netlist,
   since Icarus takes an unknown if-condition in the RTL as false. Two cases
   join idle and power_on: power_on_slow_aclk (aclk 4.0 ns, fclk and rclk
   first edges at 1.20 and 5.09 ns, aclk's at 4.15 ns, each reset released
   just after four edges of its own clock) and power_on_late_fclk (fclk
   starting 20 ns after the resets fall). On 1.3.2's RTL both fail on the
   netlist; with the mend all eight runs pass. Two new ``[[fault]]`` entries
   take out one side's wait each, and each fails its own case.

Power-on rule
   "NIU interfaces" (Resets, Power-on) and the integration notes allow any
   aclk frequency and either clock first, and ask that fclk run three cycles
   before the ring controller's first access reaches the tile, since the
   ring node reads ``niu_config``'s acknowledge.

Constraints and checks
   No exception is added: the bounds from aresetn and fresetn cover the new
   first stages. ``func.sdc``'s comments, the reset crossing's reason and
   ``make check-reset-edge`` count two first stages for every reset pin.

Layout
   ``flow/eco_vt.tcl``'s skew steps, which make the clock cell of a tree's
   latest registers one flavour faster while the tree's skew over its
   registers is above 78 ps at SS, go on from the other end once no faster
   step helps: the cell that drives the earliest registers goes one flavour
   slower. A cell that has no flavour left passes the step to the cell that
   clocks it, up to three levels, and a step is taken back if the skew does
   not fall, setup at SS or hold at TT and FF loses its margin, or a macro
   clock pin then leads its registers by more than 25 ps at SS. In r30 the
   two faster steps left aclk at 80.6 ps; the earliest registers hang on an
   RVT clock gate, and the third-level tree buffer that drives it went from
   SLVT to LVT, which brought aclk to 73.1 ps.

Figures
-------

============================== ================ ================
figure                         1.3.2 (r29)      1.3.3 (r30)
============================== ================ ================
setup, func, SS                +4.5 ps          +3.5 ps
hold, FF                       +2.1 ps          +2.1 ps
hold, shift, FF                +2.1 ps          +0.9 ps
hold cells (flow)              3,299            3,506
placed setup, ideal clocks     +21.1 ps         -20.5 ps
aclk skew over registers, SS   71.4 ps          73.1 ps
macro clock lead, SS (DR-12)   20.9 ps          22.8 ps
shift insertion spread, SS     44.2 ps          59.3 ps
scan flops                     19,023           19,027
============================== ================ ================

Setup and hold are the flow's final reports (``niu_final.txt`` and
``niu_final_shift.txt``), the rest the flow's stage reports. Sign-off's
figures and those of ``make -k checks`` on r30 are in runs/r30-release.rst.

Open at 1.3.3
-------------

- 1.3.3 is not signed off (see Release run above).
- The open items of 1.3.2 stand, apart from the power-on rule, which now
  covers any aclk and either clock first.
- At power-on fclk must run for three cycles before the ring controller's
  first access reaches the tile, since the ring node reads the
  configuration's acknowledge. A later fclk is not mended, and the four-state
  run has no case for it.
- r30 is the only build of 1.3.3's inputs, and its threshold-voltage and
  finish stages ran from a later commit than its earlier stages, with no
  input of those stages changed. Whether a clean build repeats it byte for
  byte was not tried.
- The tag-table mutant keeps its proof, which sign-off does not read; it
  numbers the mutant 104 on 1.3.3's RTL.

1.3.2
=====

Release 1.3.2 mends two faults in leaving reset and is a new layout of the
mended RTL (r29, runs/r29-release.rst). STATUS no longer counts tags from
before a fresetn, and a ring command that the ring node holds at power-on is
no longer applied. The layout also carries the two flow changes made after
1.3.1: the scan restitch removes buffers in name order, and a macro clock pin
that still leads its registers gets a delay stage.

Release run
-----------

r29 is ``make final NUM_CORES=8`` from a clean checkout into an empty folder,
then ``make views`` and ``make -k checks``, which passed every check. The
release run is ``signoff run --release`` on r29's build, and it gave SIGNOFF
PASS (30 passed, ``rebuilt``, ``faults`` and ``record`` among them), with
setup +7.3 ps at SS, hold +2.1 ps at FF and 92.97 mW (runs/r29-release.rst).
The release commit is 422eb3c. The new rresetn bound adds an exception, which
the record holds exactly, so ``signoff run --record --only exceptions`` renewed
the record's two exception figures on the same build, and the release run's
checkout took that record (422eb3c) while its own timing audit was still
running, before its record check. The record's other figures are r22's, which
r29 meets within the record tolerance.

Changes from 1.3.1
------------------

STATUS after fresetn
   ``niu_retire`` clears the count of outstanding tags with the engine reset
   too. Since 1.3 the fclk side's joint clear waits for the NODE_ID write, so
   after fresetn STATUS kept the tags from before the reset (0x103 where
   0x100 is due) and at power-on the counter's power-up value. The
   reset_fabric run leaves three reads unanswered across an 8-cycle fresetn
   and reads 0x100, and every run reads STATUS before its first NODE_ID
   write.

Ring commands at power-on
   ``niu_clocking`` samples rresetn on fclk as well (``u_ring_pin_sync``), and
   ``niu_config`` applies nothing while it is high. The ring node takes
   rresetn only at its third rclk edge, up to 30 ns after power-on, and a
   command that it held until then (a raised request with its write, address
   and data) was applied once the configuration was ready, about 10 fclk
   cycles after a short fresetn, with a write of 5 to NODE_ID opening the
   block. The reset_ring run stops fclk to leave a NODE_ID write raised in
   the node, lets all three resets fall together and checks that the block
   stays closed with its reset values until the controller writes NODE_ID.
   The four-state run has a power-on case with each reset held for four
   cycles of its own clock. ``func.sdc`` bounds rresetn to fclk registers by
   the fclk period, and ``make check-reset-edge`` expects two first stages
   for rresetn.

Layout
   The scan restitch (``flow/scan_restitch.tcl``) removes emptied buffers in
   the order of their net names, so that a build repeats its tree stage, and
   moves a chain's trailing synchronizer first stage by a swap with the
   nearest other flop. The global-route ECO (``flow/eco_macro_leaves.tcl``)
   puts a delay stage ahead of a macro clock pin that still leads its
   registers after its tap and size rounds (DR-12).

Figures
-------

============================== ================ ================
figure                         1.3 (r23)        1.3.2 (r29)
============================== ================ ================
setup, func, SS                +9.1 ps          +4.5 ps
hold, FF                       +2.1 ps          +2.1 ps
standard cells                 71,223           71,180
power, TT, workload            93.25 mW         92.97 mW
hold cells (own check)         3,289            3,299
SLVT share                     13.61%           13.69%
placed setup, ideal clocks     -13.9 ps         +21.1 ps
macro clock lead, SS (DR-12)   33.4 ps          20.9 ps
aclk skew with macros, SS      72.6 ps          71.4 ps
scan flops                     19,021           19,023
============================== ================ ================

Setup and hold are the flow's final report (``niu_final.txt``) in both
columns. Sign-off reads r29 at +7.3 ps of setup and +2.1 ps of hold. Power is
sign-off's, and the rest comes from ``make -k checks`` on r29, which passed
every check, the clock tree at all six modes and corners among them.

Open at 1.3.2
-------------

- The open items of 1.3.1 stand but the first two: the DR-12 lead is within
  its cap in r29, and the scan restitch is ordered by net name.
- r29 is the only build of 1.3.2's inputs. Whether a second clean build
  repeats it byte for byte was not tried for this release (r24 did so for
  1.3's).
- The power-on rule covers resets that are asserted together at power-on.
  A rresetn that first falls after fresetn has been released at power-on is
  outside it, since the ring node's power-up state can then form a command
  before fclk sees rresetn.
- ``make chain-hold``, ``make leaf-arrival``, ``make slew-ratio`` and ``make
  worst-paths`` were not run on r29.

1.3.1
=====

Release 1.3.1 changes documents and the testbench only, so the database, the
views and the block's figures are 1.3's (r23). "NIU interfaces" and the
specification state eleven behaviours at the ports exactly, the integration
notes give r23's figures, and the bench can delay the router's use of the
NIU's receive credits, which sets the router's share of the credit loop.

Release run
-----------

r26 is ``signoff run --release`` at 919978f, the release commit, on r23's
build, and it gave SIGNOFF PASS (30 passed, ``rebuilt``, ``faults`` and
``record`` among them, runs/r26-release.rst). No flow input differs between
1.3 and 1.3.1. ``make final NUM_CORES=8`` in
r23's checkout, moved to 5125b6c, redid no stage up to the final database
and wrote the GDS again by the finish stage's rules, with r23's digest.
r23's own checks stand for 1.3.1, since the database and the check scripts
are the same. r24 is ``make final`` from a
clean checkout of 1.3.1's documents into an empty folder, to see whether a
clean build repeats r23 (runs/runs.rst).

Changes from 1.3
----------------

Port behaviour ("NIU interfaces")
   A read response packet on the manager side carries the code of its first
   R beat with an error, else EXOKAY if every beat has it, else OKAY. One-
   and two-beat writes carry their strobes in the header. Each inbound request
   is put on its channel only after the one before it. Reads and writes enter
   the request queue in AR and AW order and are taken in turn. A ring write
   is answered with the data word masked to the register's bits, and the
   group table's LO writes share one holding register. The ring controller's
   first word comes at the fourth rclk edge after rresetn at the pin, or
   later. After fresetn the subordinate port can still accept AR or AW, and
   the manager port issue, for up to 6 aclk cycles. The receive grant starts
   as one pulse per fclk cycle on each VN when the joint reset ends on the
   fclk side.

Specification
   The VN0 credit loop counts headers, which hold their credit until the
   response header is built. The router's share of the loop must be at most
   15 fclk cycles from 0.833 to 0.937 ns (r25). A stream of one-beat writes
   fills 4/7 of the outbound link. Step 1 of the joint reset says when each
   side raises its stop.

Integration notes
   Every figure is r23's: clock insertion, skew and the macro clock lead
   (33.4 ps, the open DR-12 miss), scan chains (19,021 flops, lockup
   positions 580 and 1,062), power split (runs/r23-power-groups.txt), drop,
   area and cells. The port cells are described as r23 has them, most inputs
   meeting a hold delay cell next to the pin.

Testbench
   ``+router_share=K`` holds each ``noc_rx_credit`` pulse in the network
   model for K-1 fclk cycles, and ``+test=write_stream`` runs one-beat writes
   alone. ``scripts/link_share.sh`` runs both at 0.937 and 0.833 ns
   (runs/r25-link-share.rst). With the default share of 1, every bench run
   gives the same log as 1.3's. Neither is in sign-off's bench list.

Figures
-------

The block's figures are 1.3's. New in this release, from r25:

============================================ ============== ==============
figure                                       0.937 ns       0.833 ns
============================================ ============== ==============
inbound link figure, router share 15         1000           1000
inbound link figure, router share 16         1000           997.5 to 999.0
inbound link figure, router share 20         951.0 to 952.5 926.5 to 928.0
one-beat write stream, VN0 flits per 1000    571.0          571.0
============================================ ============== ==============

Open at 1.3.1
-------------

- The open items of 1.3 stand, the DR-12 macro clock lead first.
- A build of these inputs reproduces r23 only by chance from the tree stage
  on. ``flow/scan_restitch.tcl`` removed emptied chain buffers in the order
  of their nets' object handles, whose text holds addresses. Three runs of
  the restitch alone on r23's tree database gave three different databases,
  with the same connections and placement but other internal IDs, and the
  global route then diverged. r22 and r23 parted there. r24, a clean build
  of the same inputs at another path, matched r23 and gave r23's GDS and
  netlist byte for byte, so the order came out the same there. 366a658 on
  main removes them in name order (three runs, one database). It changes
  the layout, so it comes with the next layout release.
- Near the knee the inbound figure moves with the seed by a few flits per
  1000, so the share of 15 holds for the link window's traffic at seeds 1 to
  3 and is not a bound for every traffic mix.
- ``make worst-paths`` and ``make slew-ratio`` ran on r23's build after the
  release run (runs/r23-worst-paths.txt, runs/r23-slew-ratio.txt). The
  worst setup path at SS is the stop flag of the joint reset to the
  subordinate port's clock gates (+9.1 ps, 13 levels). One net of 3,352 from
  100 ps has an extracted slew 1.757 times its estimate (282.7 ps, under
  the 320 ps limit), more than the ECO's 40% margin covers. ``make
  chain-hold`` and ``make leaf-arrival`` ran then too
  (runs/r23-chain-hold.txt, runs/r23-leaf-arrival.txt): before repair, 74
  chain links miss hold at FF in the leaf order against 1,654 in the
  placement order, and extraction moves nearby leaves' arrival difference
  by 4.3 ps at p90 and 13.5 ps at most (func, TT).
- The bounds of 6 aclk cycles after fresetn are derived from the RTL's
  synchronizers and seen in a bench probe that is not in the repository.
  The bench's own runs check the closed ports only in the NODE_ID test.

1.3
===

Release 1.3 is a new layout of RTL that mends four faults at the ports, with
release 1.2's credit change folded into ``rtl/``. Its database is r23's, a
clean checkout built into an empty folder (runs/r23-release.rst).

Release run
-----------

r22 built 1.3 in the development folder, and its ``signoff run --record``
passed every check but ``rebuilt``, whose views were being written in the
same minutes; every own check but the clock tree passed. r23 is ``make
final NUM_CORES=8`` from a clean checkout of 9400dbd into an empty folder,
moved to 5a7028e (the prune's fix) before its ECO stage and to 0453f65 (the
bench) before the views, then ``make views``, ``make hold-report-doc`` and
``make -k checks``, and ``signoff run --release`` at 5fb91e9, the release
commit, which gave SIGNOFF PASS.
r22 and r23 differ from global route on by fractions of a ps at first, and
by 4.6 ps of setup and 0.3 ps of hold at the end, so r23's views and hold
report are committed and r22's figures stand in ``runs/signoff.csv``, which
sign-off holds r23 to within its record tolerance.

Changes from 1.2.1
------------------

Stray responses
   A VN1 response to a tag that is not outstanding no longer returns its
   sender's end-to-end credit (``niu_eject``), so under CREDIT_LIMIT a stray
   response can't let a waiting request leave early. The credits run checks
   it with strays to a waiting tag and to a free tag.

Ring replies after fresetn
   ``niu_ring_node`` pairs every word in command position, idle ones too, so
   a reply always starts on the first word of an idle frame. A fresetn during
   a register access could move the reply by one rclk cycle and split it
   across two frames. The ring run sweeps fresetn over 80 points of a STATUS
   read and a CREDIT_LIMIT write, and its monitor checks every frame.

NODE_ID after fresetn
   fresetn still clears NODE_ID, but the joint reset no longer ends on the
   fclk side until NODE_ID has been written since the reset
   (``node_id_set`` in ``niu_config``). Until then the ports stay closed and
   no receive credit is granted, at power-on too, so no packet leaves with
   node 0. The reset_fabric run checks request and response headers after
   fresetn alone, and a late write of the value already held.

Domain resets
   ``niu_reset_sync`` samples each pin with two flops without reset, so every
   domain reset is asserted on a clock edge and reaches all of its flops as a
   timed path. The release is taken on the same edges as before. The
   synchronizer's flops are now scan flops in the chains.
   ``make check-reset-edge`` (``scripts/reset_edge.tcl``) fails when a reset
   pin reaches anything but its synchronizer's first stage or a register
   resets asynchronously, and runs in CI and in ``make checks``.

Layout
   1.3 is a new run of the flow, no longer an ECO, and its RTL holds 1.2's
   credit change. 1.2's scripts, patches and configuration stay in ``eco/``
   and run at 4819f9e. The hold-cell prune at global route keeps a cell that
   the resizer refuses to remove (three cells on macro inputs in this run).

Figures
-------

============================== ================ ================ ================
figure                         1.2.1 (r21)      1.3 (r22)        1.3 (r23)
============================== ================ ================ ================
setup, func, SS                +7.2 ps          +13.7 ps         +9.1 ps
hold, FF                       +2.0 ps          +2.4 ps          +2.1 ps
standard cells                 71,221           71,228           71,223
power, TT, workload            92.93 mW         93.24 mW         93.25 mW
hold cells (own check)         3,490            3,290            3,289
============================== ================ ================ ================

r23's ``signoff run --release`` at 5fb91e9 gave SIGNOFF PASS (30 passed,
``rebuilt``, ``faults`` and ``record`` among them), with setup +9.1 ps at SS,
hold +2.1 ps at FF and 93.25 mW.

Open at 1.3
-----------

- Ejection slice 3's read clock leads its eight registers by 32.7 ps in r22
  and 33.4 ps in r23 at SS, over DR-12's cap of 25 ps. The global-route ECO
  already left it at 32.2 ps, since no tap near the macro arrives later. The
  aclk skew with the macros is 71.5 ps in r22 and 72.6 ps in r23, under the
  80 ps limit, and hold at
  the macro passes at every corner, but ``make checks`` fails its clock-tree
  check in func and shift at SS. A later tap or a slower tap buffer for that
  pin is the fix, not made here.
- r22 and r23 ran the same inputs at the same thread count and differ from
  global route on. The cause was not traced.
- A ring access that meets fresetn is answered with 0 and not applied. At
  tile 0 a lost NODE_ID write looks like success, so the integration notes
  ask the controller to check STATUS bit 8.
- The bench checks the closed ports after fresetn only in the NODE_ID test.
  A probe that streamed AXI traffic across fresetn found two cluster-model
  checks that assume a tighter bound than the RTL keeps (a W beat sampled
  at the seventh aclk edge, and an AW or AR sampled late while the cluster's
  ready is low). The bench's own runs do not reach them.
- The open items of 1.2.1 still stand: the 0.833 ns RTL changes, the VN0
  header rate, mutant 103's assumptions. The shift-mode delay cells that
  extraction makes unneeded and the chains' wire were measured on 1.1 only.
  The items of 1.2's ECO (its route blind spot, its synthesis count, the
  four-state run of the patched RTL) no longer apply, since 1.3 is not an
  ECO.

1.2.1
=====

Release 1.2.1 is commit 4819f9e. It changes no layout, so the database, the
views and the block's figures are 1.2's. It measures the router link at any
fclk period from 0.833 to 0.937 ns, reports a trial of 1.2's RTL with fclk
at 0.833 ns, and gives the hold report of 1.2's database. ``rtl/`` is
unchanged, and the testbench in ``tb/`` has a new link window.

Release run
-----------

r21 is the release run (runs/r21-release.rst). ``make signoff NUM_CORES=8``
ran in a clean checkout with an empty build. Its ``make final`` started at
ad6f758 and rebuilt 1.1, whose GDS and netlist matched 1.1's digests, and
the checkout moved to 38c2b2c, where no flow input differs, before the
views. Sign-off of 1.1 with ``signoff/niu.toml`` gave SIGNOFF PASS (29
passed, with ``--record``), every own check of 1.1 passed, and the ECO was
applied as in 1.2. The ECO's figures on the new workload (``--only
bench,power --record``) and its own checks, with the hold report, ran from a
second checkout of 38c2b2c on the same build, and ``make signoff``'s own
sign-off of the ECO later gave SIGNOFF PASS (30 passed) with the same
``runs/signoff.csv``. ``signoff run --release`` on that build at 4819f9e,
the release commit, gave SIGNOFF PASS for ``signoff/niu.toml`` (30 passed,
``rebuilt``, ``faults`` and ``record`` among them) and SIGNOFF PASS (31
passed) for ``signoff/niu_eco.toml``, and ``--only lock`` of both passed in
the main checkout.

Changes from 1.2
----------------

Link window
   Up to 1.2 the workload's link window offered sixteen-beat writes in both
   directions, 1.125 flits per ns each way, which is less than the link
   carries at 0.833 ns, so at that period the link figures read 937.5 and
   937 and measured the offered load. The window now runs eight-beat writes
   in both directions, with a two-beat read from the network after each of
   its writes, which offers 1.344 flits per ns each way ("NIU interfaces",
   Latency and throughput). All four throughput figures are 1000 at 0.937
   and 0.833 ns, on 1.1's RTL and on 1.2's patched RTL
   (runs/r20-bench-periods.rst). A sender that idles one cycle per packet
   (``tests/faults/inject_idle.patch``) brings the inject figure to 766.5
   and 766.0, and ``signoff/niu.toml`` repeats that fault at both periods.
   ``scripts/bench_period.sh`` runs the bench at another period and holds its
   figures to the limits' goals, and CI runs it at 0.833 ns
   (``make ci-period``).

Trial at 0.833 ns
   ``make trial-place`` synthesizes and places 1.2's RTL with fclk at
   0.833 ns and every other setting as 1.2's, in the variant ``fclk833``,
   and ``make trial-report`` reports it (runs/r19-fclk833-trial.rst). At SS
   with ideal clocks fclk misses by 40.0 ps on 9 endpoints, every one from
   the request descriptor FIFO's read pointer. The record names the RTL
   construct behind each group of endpoints within 87 ps of failing and the
   change that fixes it. None of those changes costs a cycle of either
   latency path, and none is made in this release.

Hold report
   ``doc/hold_report.rst`` is now made from 1.2's database (``make
   credit-eco-hold-report``, run by ``make credit-eco-checks``), with 1.2's
   DEF digest in its header. The ECO changes no cell, so the counts and the
   split by cause equal 1.1's, and one row of the table of needs moved
   (runs/r21-release.rst). ``make hold-report`` alone writes into the check
   folder.

README
   The README is shortened to the design, the picture, one column of
   targets and the open items. The make targets moved to doc/flow.rst.

Figures
-------

The block's figures are 1.2's, since the layout is the same. The bench
figures at 0.937 ns did not change, and power, measured on the workload run,
moved with the new window's activity. The 1.2 figures at 0.833 ns come from
a run of 1.2's bench with ``+period_ns=0.833`` before this release, not from
r18.

============================== ================ ================
figure                         1.2 (r18)        1.2.1 (r21)
============================== ================ ================
func setup, SS                 +7.2 ps          +7.2 ps
hold, FF, func and shift       +2.0 ps          +2.0 ps
link figures, 0.937 ns         1000, 1000       1000, 1000
link figures, 0.833 ns         937.5, 937       1000, 1000 (r20)
request, response latency      8,586, 6,850 ps  8,586, 6,850 ps
power, TT, workload            92.98 mW         92.93 mW
hold cells                     2.61%            2.61%
============================== ================ ================

Open at 1.2.1
-------------

- At fclk 0.833 ns the RTL misses setup at placement by 40.0 ps. The trial
  names the changes, which the speed grade's RTL will make.
- The packetizer starts a VN0 header at most every third fclk cycle, so a
  stream of one-flit read requests fills at most a third of the outbound
  link. This is why the link window has no reads from the cluster. It is
  listed in the plan (Throughput).
- On 1.2's database the hold report counts seven more cells as needed by
  cross-domain scan in shift mode at TT than on 1.1's, with the same totals.
  The cause was not traced.
- The trial stops at placement, so its estimate of the loss after placement
  is 1.1's at 0.937 ns, and the savings of the named changes are read off
  the paths, not measured.
- The open items of 1.2 still stand, apart from the hold report, which now
  comes from 1.2's database. ``make chain-hold``, ``make leaf-arrival`` and
  ``make slew-ratio`` were still not run on it.

1.2
===

Release 1.2 is commit 4dcbaaa. It fixes the router link's first credit
pulse after fresetn as a metal-only ECO on 1.1's final database. The NIU now
counts a ``noc_tx_credit`` pulse sampled at the second fclk edge after its
reset synchronizer captures the release, where 1.1 counted from the third, so
a router whose own synchronizer captures the release one edge earlier no
longer leaves the NIU one credit short ("NIU interfaces", Router link). The
RTL in ``rtl/`` and every script of 1.1's flow are unchanged, and ``make``
still rebuilds 1.1's database, on which the ECO (``eco/``, ``make
credit-eco``) is applied.

Release run
-----------

r18 is the release run (runs/r18-release.rst). ``make final NUM_CORES=8`` from a clean checkout
of e8c652c into an empty build rebuilt 1.1, whose GDS and netlist matched
1.1's digests. ``make signoff NUM_CORES=8`` at fbbfc65 in the same checkout
and build, where no flow input differs, then signed 1.1 off with
``signoff/niu.toml`` (SIGNOFF PASS, 28 passed with ``--record``, every own
check passing), applied the ECO and signed it off with
``signoff/niu_eco.toml`` (SIGNOFF PASS, 30 passed with ``--record``).
``signoff run signoff/niu_eco.toml --release`` on that build at 4dcbaaa, the
commit that adds r18's timing models and figures, gave SIGNOFF PASS (31 passed, ``rebuilt`` comparing six views, ``faults`` and ``record`` passing), and ``--only
lock`` of both configurations passed in the main checkout.

The start
---------

The ECO's first step compares the rebuilt 1.1 database with 1.1 as released,
and stops on any difference. The digests are 1.1's, from the views of
12d595f:

================================= ================================================================
file                              SHA-256
================================= ================================================================
``6_final.gds`` (1.1's GDS)       ``c39e97562a0288e44e8773a93d502c11029f5826294f9bcac4f78c966ccdd8a4``
``niu.v`` (= ``6_final.v``)       ``953d0f04a1cff57c976b9dd0ed24d258c54d34609c06e3573b663052d3f3242b``
``niu.gds.gz``                    ``50ddc299503059a5747d87b1d078ec7f37508e8b06b0acfce0dbaeb20edb3cb4``
``niu.v.gz``                      ``58d6aa93eb528a46e1a8a2ee0a32ca4c5d8ea8d0012cfd6c426b77276ab38dbe``
``niu_pg.v`` (uncompressed)       ``09d9ba7aa5f1cfe13cc140cb06a6124206c1921b4a85ecfe7b727c2ea30371c0``
``niu_pg.v.gz``                   ``73ed60f703ef9e040ddbe59287abcc5c44e4a7eebd57de7af15560d0b2be2c18``
================================= ================================================================

``eco/start.sha256`` holds the first two, and the stage compares
``6_final.gds`` and ``6_final.v`` of the base variant with them. ``niu.v``
is the same file as ``6_final.v``, byte for byte, in every build since r14.

Changes from 1.1
----------------

The change
   In 1.1's final netlist an AND2 drives the D pin of each ``credit_in``
   register, with the inverted engine reset (a net of 16 loads) on one input
   and the port's buffered credit on the other. The ECO moves the reset input
   onto the gate's own credit net, so the gate passes the port's value and
   stays in the port-to-D path. No cell is added, removed, resized or moved,
   and three nets change: the reset net loses two pins and each credit net
   gains one. The RTL patch (``eco/credit_in.patch``) takes ``credit_in`` out
   of the reset, and sign-off proves the ECO's netlist equal to the patched
   RTL's synthesis.

The route
   Only the three nets are routed again. A scratch session read from the
   edited DEF holds every other net as special wires, routes the three, and
   their wiring is copied into the edited database, whose other wires and
   fill stay as they were. The detailed router checks no corner spacing
   against special shapes, so its first route put a via of ``net1803`` 14 nm
   from a via of a neighbour, which sign-off's routing check found. An M2
   keep-out at that corner, in the scratch session only
   (``eco/route_keepouts.txt``), moved the access and routing passed.

The bench
   The network model counts a pulse from the second edge, and the
   ``credits`` run drives a first pulse at edges 1, 2 and 3 after fresetn,
   expecting one, none and none lost. The test change is a patch
   (``eco/credit_tb.patch``), and ``tb/`` stays the locked testbench.

Sign-off
   ``signoff/niu_eco.toml`` signs the ECO off with the locked limits, the
   patched RTL and bench, a ``[frozen]`` table on 1.1's final database and
   the ECO's goals (cells added, removed, resized and moved 0, nets rerouted
   3). Two faults must be caught: the old reset restored must fail
   ``bench``, and a changed start must stop ``make credit-eco-start``.
   ``signoff/niu.toml`` still signs 1.1 off, comparing the LEF and both SDCs.

Views
   The GDS and the netlists are no longer committed. ``views/`` keeps 1.2's
   LEF, timing models and SDCs, and views/README.md gives 1.2's GDS and
   netlist digests.

Figures against 1.1
-------------------

============================== ================ ================
figure                         1.1 (r17)        1.2 (r18)
============================== ================ ================
func setup, SS                 +7.2 ps          +7.2 ps
func hold, FF                  +2.0 ps          +2.0 ps
shift hold, FF                 +2.0 ps          +2.0 ps
credit port hold, FF           +33.4, +35.1 ps  +34.6, +36.4 ps
credit port setup, SS          +189.6, +190.8   +187.3, +188.5
cells added, removed, resized  \-               0, 0, 0
cells moved, nets rerouted     \-               0, 3
standard cells                 71,221           71,221
routed wire                    635,818 um       635,817 um
power, TT, workload            92.98 mW         92.98 mW
synthesized cells              64,318           64,704
============================== ================ ================

No worst path of any mode and corner moved. The credit paths' hold at FF
rose by about 1.2 ps, since each credit net now loads both inputs of its AND2,
and their setup through pin A lost 2 to 3 ps.

Open at 1.2
-----------

- The scratch route holds the other nets as special wires, and the detailed
  router checks no corner spacing against those. One M2 corner of the first
  route broke that rule, and the keep-out that fixed it was placed from
  sign-off's report. A larger ECO would need the same check after its route.
- The patched RTL synthesizes to 64,704 cells, 386 more than 1.1's RTL, with
  cell types changing in every unit. The cause was not traced. Sign-off's
  equiv proves the ECO's netlist equal to that synthesis, and size passes.
- The four-state run simulates the patched RTL. The ECO's netlist is
  simulated by sign-off's gatesim and by the scan shift of all 16 chains.
- The hold report, ``make chain-hold``, ``make leaf-arrival`` and ``make
  slew-ratio`` were not run on the ECO's database, since no cell or clock net
  changed.
- The open items of 1.1 still stand, apart from the credit rule, which this
  release closes.

1.1
===

Release 1.1 is commit 12d595f. It recovers hold-cell area, from 5.78% to
2.61% of the standard-cell area. The RTL stays frozen at f0e4ec6 and the
testbench is 1.0.1's.

Release run
-----------

r17 is the release run. ``make signoff NUM_CORES=8`` from a clean checkout of
d71f03a into an empty build took 2 h 35 min. Sign-off passed every check but
``rebuilt``, which compared r16's committed views, and the hold report stopped
on the threshold-voltage ECO's new skew lines, which its parser did not yet
read. r17's views were committed in 12d595f with the parser fixed, and no
stage input changed. ``signoff run signoff/niu.toml --release`` on r17's build
at 12d595f then gave SIGNOFF PASS with 29 passed, ``rebuilt`` comparing nine
views. Lock, frozen, antenna, levels and faults were not applicable there, and
``--only lock`` in the main checkout passed. ``make -k checks`` on the same
build at 12d595f passed every own check. The record is runs/r17-release.rst.
The commits after 12d595f change records, own-check scripts and one comment
in ``flow/config_eco.mk``, and no setting of any stage.

Changes from 1.0.1
------------------

Scan chains by leaf
   Right after the trees, ``flow/scan_restitch.tcl`` orders each chain by the
   fast-corner clock arrival of its flops' leaves, latest first, keeping its
   flops, lockup latch and ports. Chain links that miss hold before any
   repair fell from 1,619 to 49 at FF, 424 to 0 at TT and 140 to 0 at SS, in
   both modes. The chains' wire grew from 26,300 to 67,889 um.

Pruning at global route
   At the end of the ECO, ``flow/eco_prune.py`` times six sessions (func and
   shift at SS, TT and FF) and takes out the hold cells that all of them can
   spare, one at a time and most spare slack first. It took out 150 cells,
   keeping those that drive an ECO slew buffer.

Margins
   The shift margins of the input ports and the macro pins are no lower than
   the larger of r08's and r12's worst loss (input port to D 22 ps, input
   port to SI 15, macro pins 16). The register classes stay at 5 ps and the
   slew margin at 40%, which ``make slew-ratio`` showed to cover the worst
   of 3,360 nets on r17 (a ratio of 1.595 needs 37.3%).

Clock skew step
   The threshold-voltage ECO steps the clock cell of a tree's latest
   registers one flavour faster while the tree's skew over its registers is
   above 78 ps at SS, and takes the step back if skew, setup or hold gets
   worse. In r17 it took aclk from 81.3 to 76.9 ps.

Hold report
   ``make hold-report`` counts every cell inserted for hold (the ECO's slew
   buffers behind hold cells included), states the threshold-voltage steps,
   and stops on a buffer or delay cell that no known generator names, or on a
   line of the ECO's report that it does not know.

Views
   ``views/niu_pg.v.gz`` is the final netlist with VDD and VSS on every cell,
   compared by its own ``rebuilt`` entry. The README is shorter, the release
   notes are here and the flow is described in doc/flow.rst.

Figures against 1.0.1
---------------------

============================== ================ ================
figure                         1.0.1 (r14)      1.1 (r17)
============================== ================ ================
hold cells, share of cell area 5.78%            2.61%
hold cells                     7,498            3,490
chain class                    4,314 cells      557 cells
func setup, SS                 +8.8 ps          +7.2 ps
func hold, FF                  +2.1 ps          +2.0 ps
shift hold, FF                 +1.9 ps          +2.0 ps
aclk skew over registers, SS   63.0 ps          76.9 ps
standard cells                 75,222           71,221
standard-cell area             12,841.0 um2     12,424.5 um2
power, TT, workload            92.90 mW         92.98 mW
routed wire                    598,589 um       635,818 um
============================== ================ ================

Func setup at SS lost 1.6 ps and func hold at FF 0.1 ps. The worst setup path
is now an fclk path from ``u_inject_buffer/desc_read_pointer[1]``, which
drives over 130 loads, into the packetizer. The repair after the trees
buffered that pointer with one 92-load stage where 1.0.1 had three, and the
same path had +68.7 ps in 1.0.1. aclk's skew rose by the route of one clock
net (r16) and the skew step brought it under 78 ps.

Open at 1.1
-----------

- Most of the hold cells that no session needs at the end are the ECO's
  shift-mode delay cells (803 of 858), placed with margins from the larger of
  two runs' losses. The steps that insert hold cells were not changed,
  beyond the pruning after them.
- Func setup at SS is 1.6 ps below 1.0.1's, for the reason above, which was
  not traced further.
- The chains' wire is 2.6 times that of their placement order, within the
  bound of 3.
- ``make chain-hold`` and ``make leaf-arrival`` were not run on r17's build.
  Its chain report and every stage report up to the ECO are r16's files.
- The open items of 1.0.1 below still stand, apart from the input-port
  margins, which now cover their measured losses, and the slew margin, now
  measured over many nets.

1.0.1
=====

Release 1.0.1 is commit 00e8980. It completes the hand-off and changes
nothing in the layout. The design, floorplan, constraints, testbench and every
input of a flow stage are 1.0's, apart from the GDS writer.

Release run
-----------

r14 is the release run. ``make signoff NUM_CORES=8`` from a clean checkout of
00e8980 into an empty build ended with exit status 0 and SIGNOFF PASS (28
passed with ``--record``), and every own check passed. ``signoff run
signoff/niu.toml --release`` on that build at 00e8980 then gave SIGNOFF PASS
with 29 passed, ``rebuilt`` comparing eight views. Lock, frozen, antenna,
levels and faults were not applicable there, and ``--only lock`` in the main
checkout passed. ``make proof-ott`` in the same clone passed. The records are
runs/r14-release.rst and runs/r14-release.txt.

Changes from 1.0
----------------

Views
   ``views/`` holds the GDS (``niu.gds.gz``) and the final netlist
   (``niu.v.gz``) beside the LEF, the three timing models and the two SDCs,
   and sign-off's ``rebuilt`` compares all eight with the ones each build
   makes. ``make final`` writes ``6_final.gds`` with the dates of its library
   and structure headers at zero (``flow/gds_dateless.py``), so a rebuild of
   the same database gives the same bytes. r14's GDS has SHA-256
   f8e12cdac60c, equal to r13's with its dates zeroed, and its netlist equals
   r13's.

Hold report
   ``doc/hold_report.rst`` times the SI pins and lockup latches in its func
   sessions, as sign-off does. It gives each hold cell's flow step (repair
   after the trees, shift-mode repair, repair at global route, and the
   global-route ECO's delay cells and its repair) and names the digest of
   ``6_final.def``, which repeats across rebuilds. Seven cells moved from the
   functional and macro classes to the chains, and no cell on a chain link is
   needed by func alone.

Proof
   ``make proof-ott`` shows that mutant 103, sign-off's one survivor, changes
   no output of the subordinate port and its tag table. It uses k-induction,
   with a planted difference that must fail (``formal/README.rst``).

Open at 1.0.1
-------------

- The proof rests on two engine-side assumptions that it does not prove: the
  commit count stays within the allocated tags while the port runs, and the
  drain for a fabric reset holds the port stopped until the next clear.
  Without them the mutant shows at ``rd_addr``, and sign-off still counts 103
  as a survivor.
- The slew margin rests on one net's estimate-to-extraction ratio.
- The shift margins let the register-path and port-to-SI losses of r12's
  extraction through to the threshold-voltage ECO (up to 7.8 ps at the first
  percentile against 5, and 14.9 ps on three scan_in paths).
- An asynchronous fresetn release can slip the router's credit rule by one
  fclk edge.

The commit after 00e8980, 70d1e41, adds r14's records and changes documents
only.

1.0
===

Release 1.0 is commit 86cb6a8. The last commit that changes an input of a
flow stage is 83b0fc5. After it, 1d57ad7 commits r11's views and empties the
pending list, and 86cb6a8 adds only the bench's aresetn-after-fresetn case.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 50 22 20

   * - run
     - what was run
     - result
     - record
   * - r11
     - ``make signoff NUM_CORES=8`` from a clean checkout of 83b0fc5, then
       ``signoff run --release`` on that build at 1d57ad7, with r11's views
       committed
     - SIGNOFF PASS, 29 passed
     - runs/r11-release.txt
   * - r12
     - ``make signoff NUM_CORES=8`` from a clean checkout of 58dd2f8 on a new
       machine, then ``signoff run signoff/niu.toml --release`` on its build
       at 86cb6a8
     - exit status 0, SIGNOFF PASS (28 passed with ``--record``), every own
       check passed, then SIGNOFF PASS with 29 passed
     - runs/r12-reproduction.rst, runs/r12-release.txt
   * - r13, the release run
     - ``make signoff NUM_CORES=8`` from a clean checkout of 86cb6a8, then
       ``signoff run signoff/niu.toml --release`` on that build at 86cb6a8
     - exit status 0, SIGNOFF PASS (28 passed with ``--record``), every own
       check passed, then SIGNOFF PASS with 29 passed
     - runs/r13-release.rst, runs/r13-release.txt

r12 repeated r11's database, views and figures exactly. r13's views, netlist
and figures equal r12's, and its GDS and SPEF differ from r12's only in their
dates. In the release runs of r12 and r13, lock, frozen, antenna, levels and
faults were not applicable, and r12's clone held no locked limits. Lock passed
with ``--only lock`` in the main checkout both times.

The commits after 86cb6a8, up to 3ebb7ca, change records and documents only.

Closed and open at 1.0
----------------------

Every sign-off check and every own check was closed at 1.0. The own checks
are the clock trees, hold area (5.75% of 8%), scan, four-state simulation,
SLVT share, floorplan and the func paths through the shift delay cells.

These items were open or weak at 1.0, each listed in
runs/r12-reproduction.rst:

- The GDS and netlist were not committed (``make views`` rebuilt them), so
  ``[[rebuilt]]`` compared the LEF, timing models and SDCs only. This was
  closed at 1.0.1.
- The slew margin rests on one net's estimate-to-extraction ratio.
- The shift margins let the register-path and port-to-SI losses of r12's
  extraction through to the threshold-voltage ECO (up to 7.8 ps at the first
  percentile against 5, and 14.9 ps on three scan_in paths).
- Mutant 103 survives, unobservable by reasoning but not proved. It was
  proved under two assumptions at 1.0.1.
- An asynchronous fresetn release can slip the router's credit rule by one
  fclk edge.

Two items were closed after r11. The aresetn window after fresetn is
simulated (test=reset_fabric), and the integration notes and the power split
by group come from r12.

RTL freeze
----------

The RTL was frozen before 1.0 at commit f0e4ec6, the last change to
``rtl/``, with ``GROUP_TABLE_DEPTH`` at 8. The outline at the freeze comes
from r06's floorplan (``make floorplan``, report lines ``NIU floorplan``). It
counts the synthesized standard cells with the scan flops swapped in, and the
eight macros.

======================================= ========================================
quantity                                value
======================================= ========================================
standard-cell area, scan netlist        11,208.3 um2
macro area, 8 x fakeregfile_128x64      2,247.2 um2
core area at 53%                        25,387.7 um2, 225.3 x 112.7 um at 2:1
core, rounded to the row and macro grid 224.64 x 114.48 um (52.3%)
die, with 2.16 um margins               228.96 x 118.824 um
die area                                27,205.9 um2
======================================= ========================================

The die area, 27,206 um2, was proposed at the freeze as the locked goal on
die_area_um2.

r11: closing run, SIGNOFF PASS, release 1.0
============================================

r11 is ``make signoff NUM_CORES=8`` from a clean checkout of 83b0fc5 into
an empty build folder, every stage from synthesis to the own checks. Its
changes against r10 are all in the global-route ECO (``flow/eco.tcl``,
``flow/eco_macro_leaves.tcl``, ``flow/config_eco.mk``). The sign-off
command in that run failed only on two items that needed the run's own
outputs: ``rebuilt`` (the committed timing models were r10's) and
``electrical`` (the pending row had nothing left to fail under). 1d57ad7
committed r11's views and figures and emptied ``signoff/pending``; the
sign-off command then ran twice more on the same build at that commit,
with ``--record`` and with ``--release``, both SIGNOFF PASS
(``runs/r11-release.txt``).

Verdict
-------

::

    signoff run signoff/niu.toml --release (r11 build, 1d57ad7)
    SIGNOFF PASS niu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff run signoff/niu.toml --record (r11 build, 1d57ad7)
    SIGNOFF PASS niu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    make signoff (83b0fc5), sign-off step
    SIGNOFF FAIL niu: 26 passed; failed: electrical, rebuilt
      (rebuilt: r10's timing models committed; electrical: "nothing fails
      under the pending row niu:electrical: remove the row")

Lock is not applicable in the clone, which has no locked limits beside it;
``signoff run --only lock`` in the main checkout at 1d57ad7 passed (2 of 2).
``make -k checks`` in ``make signoff`` passed every own check; ``make
signoff`` exited with an error only through the sign-off step above.

Sign-off's slack in ps, extracted wires, 5% OCV (``slack`` items of the
``make signoff`` run; every path meets, so every TNS is 0):

===== ====== ========= ========= ======== ========
mode  corner setup WNS setup TNS hold WNS hold TNS
===== ====== ========= ========= ======== ========
func  SS     +8.8      0         +12.5    0
func  TT     +145.9    0         +7.8     0
func  FF     +220.1    0         +2.1     0
shift SS     +4549.5   0         +12.5    0
shift TT     +4582.0   0         +7.8     0
shift FF     +4600.1   0         +1.9     0
===== ====== ========= ========= ======== ========

The worst path of each check, from the same items (start, end):

- func setup SS +8.8: ``m_axi_wready`` to ``u_adapter/u_axi_mgr/_12890__copy8/ENA``,
  the port's input budget into the write-data job queue's enables.
- func hold FF +2.1 and TT +7.8: ``u_eject_buffer/inbound_entry[1]`` QN to
  ``inbound_entry[4033]`` SI, a scan chain link (neighbour skew less one
  hold buffer).
- func hold SS +12.5: ``u_queue_sync/stage1[8]`` QN to ``q[8]`` SI.
- shift setup: lockup latches ``scan_lockup_7`` and ``scan_lockup_15`` to
  their next SI, within the 10 ns tclk period.
- shift hold FF +1.9: ``u_inject_buffer/request_entry[1518]`` to
  ``u_packetizer/request_addr[32]`` D, an aclk-to-fclk crossing that only
  shift times, whose launcher the VT ECO made slower.

The five worst paths of each mode with logic levels, as r10's record gives
them, were not tabulated for r11: the table's generator was not kept, and
there was no time left to rewrite it before the release. Sign-off's reports
(``build/signoff/niu/timing/<mode>/<corner>/``) hold them.

Classes of issue 10
-------------------

============== ========================================== =============================================== ===========================
class          cause found                                change                                          result (r11)
============== ========================================== =============================================== ===========================
1 IR drop      (r10) M5 crossed each macro once or twice  M5 at 2.16 um over each macro, 5.4 um pin bands  2.55% VDD, 2.05% VSS, pass
2 shift hold   (r10) one ECO margin for every class       per-class margins, VT steps on launchers         +1.9 ps at FF, pass
3 slew         the func SDC's case analysis on scan_in    the ECO lifts case analysis on scan_in, buffers  0 slew at global route;
               made the resizer pass over those nets (an  behind delay cells whose nets break the limit,   electrical passes at SS,
               HB4 on a 69 um SI wire, 517 ps); estimate  slew margin 40% from the measured ratio         TT, FF in both modes
               to extraction on the 97-load u_axi_mgr     (205 ps estimated, 329 ps extracted)
               net was 1.6 : 1
4 macro leads  eject slice 1 wclk had no tap net in       after the tap rounds, size steps to a weaker     at most 20.9 ps at SS
               reach; sizing inside the rounds made       leaf (8 buffers tried, 6 kept at step 1)         (28.7 in r10); skew with
               other pins drift                                                                            macro pins 73.1 ps; pass
5 routed ECO   (r09) 742 violations                       routed database gets only VT swaps               routed once, 0 violations
6 func margins shift delay cells on port D pins           check-shift-cells lists their func paths         setup +13.0 ps (SS), hold
                                                                                                           +14.2 ps (FF), pass
============== ========================================== =============================================== ===========================

The ECO at global route, from r11's flow logs::

    NIU eco macro leaves: rounds 1 to 4: 14, 9, 7, 2 taps changed; size steps: 6, 1, 1 buffers kept
    NIU eco macro leaves: slow setup WNS -7.5, fast hold WNS -4.9 ps, 5 slew violations
    NIU eco after: slow setup WNS 0.6 TNS 0.0, hold WNS 16.5 TNS 0.0 ps
    NIU eco after: fast setup WNS 233.7 TNS 0.0, hold WNS 5.0 TNS 0.0 ps
    NIU eco after: 0 slew and 0 capacitance violations
    NIU eco vt before: setup WNS -20.7 ps (slow), hold WNS -0.8 ps (typical fast)
    NIU eco vt shift: 31 steps on launching registers under 2 ps
    NIU eco vt after: setup WNS 10.9 ps (slow), hold WNS 2.0 ps (typical fast)

Rejected on the way (r10's database, probes): a fanout limit of 80 in
repair_design (HB cells strung as buffers, slow setup -609.8 ps; with HB
excluded, -106.5 ps and 166 new slew misses).

Own checks (``make checks`` in r11's ``make signoff``)
------------------------------------------------------

================================ ======================================================
check                            r11
================================ ======================================================
four-state simulation            passes
scan shift, final netlist        passes, all 16 chains
size                             passes: 75,222 cells, 12,841.0 um2, 58.67%
floorplan and scan targets       passes
SLVT share                       passes: 14.59% of cells, 9.54% of area
hold area by load                passes: 5.75%
hold cells by cause              passes: 5.75% (cross-domain scan 0.47%, chains within
                                 one tree 3.42%, macro pins 0.17%, functional 0.46%,
                                 needed alone by no session 1.21%); doc/hold_report.rst
clock trees                      passes, both modes, SS, TT, FF: skew with macro pins
                                 fclk 73.1, aclk 63.0, rclk 9.8 ps at SS; macro lead at
                                 most 20.9 ps (SS), 12.1 (TT), 11.8 (FF)
func paths through the shift     passes: worst setup +13.0 ps (SS), hold +14.2 ps (FF),
delay cells                      633 cells, 12 on no func path
================================ ======================================================

Pictures: ``runs/r11-routed.png`` (the flow's final routing image, reduced)
and ``runs/r11-ir-drop.png`` (``make ir-map`` on sign-off's VDD and VSS
voltages). Power: 92.9 mW at sign-off's workload.

Not run or weak
---------------

- The slew margin's 1.6 ratio was measured on one net of r10's database.
- The shift margins rest on r08's deltas; r11 met them with 1.9 ps at FF.
- The clone had no locked limits: lock was checked separately in the main
  checkout, not in the same run.
- The GDS and final netlist are made by ``make views`` but not committed
  (the repository holds no GDS or netlist), so ``[[rebuilt]]`` compares the
  LEF, the three timing models and the two SDCs only.
- Standing from earlier runs: the aresetn window after fresetn is not
  simulated; an asynchronous fresetn release can slip the credit rule by one
  edge; mutant 103 survives (control, rtl/niu_ott.sv:163).

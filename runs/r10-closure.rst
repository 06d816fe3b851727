r10: closure run on the new grid, with the macro clock leaves and per-class shift margins
=========================================================================================

r09 was SIGNOFF OPEN with four classes open: static IR drop, hold in shift at
SS, slew, and the macro clock leads of the own clock check. r10 put every fix
that we could justify into one rebuild, judged it at global route, routed it
once, and then added one more threshold-voltage step on the routed database.

The build began from an empty build folder on a new machine, at 68e614b, and
the global-route ECO was redone three times before the route (below). The
detailed route ran once, at d5ecbf9, and ended with 0 violations. A first
``make signoff`` on that route (r10a, at 0ca412c) gave SIGNOFF FAIL, only
because the IR row in ``signoff/pending`` had nothing left to cover; its
misses were hold at FF in both modes and slew. Two steps of the VT ECO
followed, each redoing the VT ECO, the final stage, the views, the sign-off
command and the own checks in a clone of its own whose build folder held the
route's stages: r10b (``make signoff`` at 471d69a, SIGNOFF OPEN on slack and
electrical) and r10, the recorded run (``make signoff NUM_CORES=8`` at
7256489). The stages up to the route have the same input records at
7256489 as where they were built, so ``make`` kept them, and a clean
checkout of that commit rebuilds them; that rebuild has not been run.

Verdict
-------

::

    SIGNOFF OPEN niu (not signed off): 26 passed; open: electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   7 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed

The lock check was not applicable in the clone, which has no locked limits
beside it; ``signoff run --only lock`` in the main checkout passed (2 of 2).
The views were built before the command, but their ``[[rebuilt]]`` entries
came after the run, with the views that it made.

Sign-off's slack in ps, with extracted wires and 5% OCV:

===== ====== ========= ========= ======== ========
mode  corner setup WNS setup TNS hold WNS hold TNS
===== ====== ========= ========= ======== ========
func  SS     +5.6      0         +11.4    0
func  TT     +149.6    0         +7.6     0
func  FF     +225.4    0         +2.2     0
shift SS     +4546.3   0         +3.7     0
shift TT     +4582.1   0         +4.9     0
shift FF     +4600.2   0         +2.0     0
===== ====== ========= ========= ======== ========

The five worst setup and hold paths of each mode, from sign-off's own
reports over SS, TT and FF (levels count the cells after the launching
register):

===== ===== ====== ======= ====== ===== =====================================================================
mode  check corner slack   levels clock path
===== ===== ====== ======= ====== ===== =====================================================================
func  setup SS     +5.6    12     fclk  ``u_engine/u_inject_buffer/desc_read_pointer[0]$_SDFFE_PP0P_ to u_engine/u_inject/g_vn[0].queued_skip[0]$_DFFE_PP_``
func  setup SS     +5.9    12     fclk  ``u_engine/u_inject_buffer/desc_read_pointer[0]$_SDFFE_PP0P_ to u_engine/u_inject/g_vn[0].queued_skip[1]$_DFFE_PP_``
func  setup SS     +7.9    11     fclk  ``u_engine/u_inject_buffer/desc_read_pointer[1]$_SDFFE_PP0P_ to u_engine/u_inject/_8312__copy1``
func  setup SS     +8.5    11     fclk  ``u_engine/u_inject_buffer/desc_read_pointer[1]$_SDFFE_PP0P_ to u_engine/u_inject/_8312_``
func  setup SS     +11.4   10     fclk  ``u_engine/u_inject_buffer/desc_read_pointer[1]$_SDFFE_PP0P_ to u_engine/u_packetizer/request_strobes[19]$_DFFE_PP_``
func  hold  FF     +2.2    0      aclk  ``u_engine/u_inject_buffer/request_entry[337]$_DFFE_PP_ to u_engine/u_inject_buffer/request_entry[781]$_DFFE_PP_``
func  hold  FF     +2.3    0      fclk  ``u_engine/u_eject/rx_flit[206]$_DFF_P_ to u_engine/u_eject_buffer/inbound_entry[910]$_DFFE_PP_``
func  hold  FF     +2.3    0      fclk  ``u_engine/u_eject_buffer/inbound_entry[926]$_DFFE_PP_ to u_engine/u_eject_buffer/inbound_entry[3374]$_DFFE_PP_``
func  hold  FF     +2.4    0      aclk  ``u_adapter/u_axi_sub/strobe_store[350]$_DFFE_PP_ to u_adapter/u_axi_sub/strobe_store[535]$_DFFE_PP_``
func  hold  FF     +2.4    0      aclk  ``u_engine/u_inject_buffer/request_entry[341]$_DFFE_PP_ to u_engine/u_inject_buffer/request_entry[121]$_DFFE_PP_``
shift setup SS     +4546.3 0      tclk  ``scan_lockup_7 to u_engine/u_inject/noc_tx_flit[22]$_DFF_P_``
shift setup SS     +4553.4 0      tclk  ``scan_lockup_15 to u_ring_node/cfg_wdata[21]$_DFFE_PP_``
shift setup TT     +4582.1 0      tclk  ``scan_lockup_15 to u_ring_node/cfg_wdata[21]$_DFFE_PP_``
shift setup TT     +4587.9 0      tclk  ``scan_lockup_7 to u_engine/u_inject/noc_tx_flit[22]$_DFF_P_``
shift setup FF     +4600.2 0      tclk  ``scan_lockup_15 to u_ring_node/cfg_wdata[21]$_DFFE_PP_``
shift hold  FF     +2.0    2      tclk  ``u_engine/u_retire/commit_gray[4]$_SDFFE_PP0P_ to u_engine/u_eject_buffer/u_commit_sync/stage1[4]$_SDFF_PP0_``
shift hold  FF     +2.0    4      tclk  ``u_engine/u_inject_buffer/request_entry[1072]$_DFFE_PP_ to u_engine/u_packetizer/request_addr[26]$_DFFE_PP_``
shift hold  FF     +2.1    2      tclk  ``u_engine/u_retire/commit_gray[3]$_SDFFE_PP0P_ to u_engine/u_eject_buffer/u_commit_sync/stage1[3]$_SDFF_PP0_``
shift hold  FF     +2.1    4      tclk  ``u_engine/u_inject_buffer/request_entry[1066]$_DFFE_PP_ to u_engine/u_packetizer/request_addr[20]$_DFFE_PP_``
shift hold  FF     +2.2    0      tclk  ``u_engine/u_inject_buffer/request_entry[337]$_DFFE_PP_ to u_engine/u_inject_buffer/request_entry[781]$_DFFE_PP_``
===== ===== ====== ======= ====== ===== =====================================================================

What limits them: func setup at SS is the injection VN queue's skip logic,
12 levels from the descriptor read pointer within one 937 ps fclk cycle.
Func hold at FF is scan chain links, a register's QN straight into the next
SI pin, where the margin is the skew between neighbours less one hold
buffer. Shift setup has the whole 10 ns tclk period. Shift hold at FF is
crossings that only shift times, with launch and capture on different
trees: the commit pointer's Gray synchronizer and the injection request
queue read by the packetizer, whose launching registers the VT ECO slowed.

Classes
-------

============== ===================================== ======================================= ========================
class          cause found                           change                                  result
============== ===================================== ======================================= ========================
1 IR drop      M5 crossed each 8.36 um macro once    M5 at 2.16 um over each macro, 5.4 um   r10a and r10: 2.55% VDD,
               or twice, so the macros' M4 rails     pin bands (1b718df), built through;     2.05% VSS, pass (r09:
               were fed at one or two points         the bump sites and power stay as they   3.58%, 3.18%)
                                                     were
2 shift hold   the ECO's one margin left too little  per-class margins from r08's measured   r10a: SS passes (+2.3);
               where extraction took most (ring      estimated-to-extracted deltas (ring     FF -4.5 ps on 10
               node 35.3 ps at SS)                   node 40, macro 15, port to D 10, the    endpoints, a crossing
                                                     rest 5 ps); launching registers one     in the 5 ps class;
                                                     VT step slower in shift (r10)           r10b: FF -1.7 ps; r10:
                                                                                             FF +2.0 ps, pass
3 slew, ports  scan_out[9] had no buffer; hold       output ports driven by logic get a      ports: all buffered
               buffers driving long wires. In r10    BUFx2 in the ECO (5 of them); repair    (5 scan_out); slew:
               one u_axi_mgr net of 97 loads on a    design after hold in the ECO's second   36 to 42 pins over
               BUFx10 (4 pins over at global route,  round, 30% margin                       at each corner, to
               36 to 42 extracted) and one HB4 hold                                          344 ps (SS 517 ps on
               buffer on a long SI wire                                                      the SI pin); open
4 macro leads  each macro clock pin's buffer sat at  the leaf buffer moves to the pin's      r09: up to 62.8 ps;
               its tap net's driver, up to 100 um    channel and takes the tree net whose    r10: 28.7 ps on one
                                                                                             pin, the rest at most
                                                                                             20.7 ps; open
               of wire from the pin                  latency meets its registers, over four
                                                     rounds on the global route's wires
5 routed ECO   its detailed route left 742           kept out of make final; the routed      r10 routed once, 0
               violations on r08                     database gets only VT swaps             violations
6 func margins the shift delay cells on port D       check-shift-cells lists each func path  setup +35.7 ps, hold
                                                                                             +12.8 ps at worst;
                                                                                             func passes
               pins also sit in func paths           through them at SS, TT and FF
============== ===================================== ======================================= ========================

The ECO at global route
-----------------------

Its first two runs stopped. insert_buffer gave EST-0104 (inconsistent
parasitics state) on the first delay cell after the macro leaves' rounds of
incremental routing, in the same session, and an estimate just before it did
not help. The leaves now run in a session of their own
(``flow/eco_leaves.tcl``), whose database the ECO reads. The third run chose
the fclk root net for the inject read clocks of slices 0 and 1 and left them
116 ps ahead: the halos close the 4.3 um channels between the macros of a
row, so those two buffers were placed at the row's west end, where no fclk
net but the root had a pin within 30 um, and a tap moved even when its
estimate was worse than the pin's error. A tap now moves only when its
estimate beats the present error, and tap nets are sought within 60 um. The
fourth run's figures are in ``runs/r10-eco-grt.txt``:

::

    NIU eco shift pins: 197 ring_node, 54 macro, 352 port_to_D, 2 port_to_SI,
                        0 chain_SI, 19 register_to_D endpoints below their margins
    NIU eco macro leaves: slow setup WNS -7.5, fast hold WNS -4.9 ps
    NIU eco: 633 delay cells on shift-mode hold pins
    NIU eco: 84 input ports given a buffer, 5 output ports given a buffer
    NIU eco after: slow setup WNS 0.6 TNS 0.0, hold WNS 14.8 ps
    NIU eco after: fast setup WNS 233.6 TNS 0.0, hold WNS 5.0 ps
    NIU eco after: 4 slew and 0 capacitance violations
    NIU route check: overflow 0
    SIGNOFF PARTIAL (signoff run --early): lock, placement, exceptions,
                    constrained, sdc pass

The leads after the ECO were -0.5 to 25.8 ps on the global route's wires,
from up to 99.8 ps before. The clock check on that database, with wires
estimated from placement, gave aclk 91.5 ps and fclk 89.8 ps of skew over
the registers at SS; r10's extracted wires gave 61.3 and 73.3 ps (flow
report), so the estimate from placement is no guide to the final skew.

The VT ECO's new steps
----------------------

On r10a, func hold at FF missed by 1.8 ps on three SI pins of
``u_axi_sub/strobe_store``, and shift hold at FF by 4.5 ps on ten endpoints,
the worst ``u_inject_buffer/request_entry[1518]`` to
``u_packetizer/request_addr[32]``, an aclk-to-fclk crossing that only shift
times. Every logic cell on these paths was RVT already, so the VT ECO found
nothing to make slower. It now also makes the launching register of each
miss one step slower, and takes the shift-mode misses from a session of its
own on the same extraction (``flow/eco_vt_shift.tcl``). In r10b that
session listed 33 registers under 2 ps: func hold at FF went to +2.2 ps, but
shift hold at FF stayed at -1.7 ps, since ``request_entry[418]`` missed into
the same D pin once ``request_entry[1518]`` was slower, and the timer gives
one path an endpoint. Asking for several paths an endpoint
(``-endpoint_path_count 50``, at 51f8a80) listed 37 registers and left the
same miss in the final stage's report, so that run was stopped there. For
r10 the shift
session takes its own steps in rounds until no launcher is under the margin
(33, 6 and 2 steps), and lists them for ``flow/eco_vt.tcl``, which takes
each unless func setup at SS drops under its margin (none was taken back):

::

    NIU eco vt before: setup WNS 5.6 ps (slow), hold WNS -1.8 ps (typical fast)
    NIU eco vt: 41 steps slower on launching registers of shift-mode hold misses, 0 taken back for setup
    NIU eco vt after: setup WNS 5.6 ps (slow), hold WNS 2.2 ps (typical fast)
    NIU shift: slack fast  setup WNS   4600.2 TNS       0.0  hold WNS     2.0 TNS       0.0 ps

Own checks
----------

``make checks`` in r10's ``make signoff``, on the final database and its
extraction:

================================ ======================================================
check                            r10
================================ ======================================================
four-state simulation            passes
scan shift, final netlist        passes, all 16 chains
size                             passes: 74,265 standard cells, 12,624.0 um2, 57.83%
floorplan and scan targets       passes: no keep-out intrusion, 0 pins on a wrong side
                                 or layer, signals up to M7, 16 chains, 2 lockup latches
SLVT share                       passes: 14.71% of cells
hold area by load                passes: 5.84%
hold cells by cause              passes: 5.84% (cross-domain scan 0.45%, chains within
                                 one tree 3.48%, macro pins 0.15%, functional 0.47%,
                                 needed alone by no session 1.29%)
clock trees                      fails at SS in both modes: one macro clock pin 28.7 ps
                                 ahead; skew at most 73.3 ps (fclk) with the macro pins
func paths through the shift     passes: worst setup +35.7 ps (SS), worst hold +12.8 ps
delay cells                      (FF), 633 cells, 12 on no func path
================================ ======================================================

The shift-cell check first ran in r10a and stopped on every corner
(STA-2201: find_timing_paths gave one path a path group, and get_property
took the list); fixed, it then gave func port paths -186 ps, because it
read the SDC before the wires and without the built trees, so the port
budgets counted from ideal clocks; fixed again, it passes on r10b and r10.
It fails as it should on a database without delay cells (``FAIL
shift_cells_func: no niu_eco_shift_hold cells in the database``), and
``scripts/ir_map.py`` fails on a voltage table without the probe's header
and on a floorplan report without a die line.

The release run
---------------

With the views of r10 committed and named in ``[[rebuilt]]`` entries
(622fc05), ``signoff run signoff/niu.toml --release`` ran on r10's build
(``runs/r10-release.txt``): SIGNOFF FAIL, 28 passed, electrical failed. The
rebuilt check passed on all six views, which it compared with the build that
made them, and the record check passed on all 21 figures of
``runs/signoff.csv``.

The grid probe
--------------

``make ir-probe`` gave about twice sign-off's drop in the pin bands. The
cause was that analyze_power_grid adds OpenSTA's own power of every cell to
the power set with set_inst_power whenever Liberty is loaded, and the
probe's load_design loaded it, so the logic counted twice. The probe now
reads the database alone and each macro adds power.macro_mw. On r10a's final
database, with sign-off's power table, it drew 92.89 mW and gave 2.55% on
VDD and 2.05% on VSS, the same as sign-off's ir check.

Where the margins came from
---------------------------

The shift margins rest on one database, r08 (``runs/r08-shift-hold-delta.txt``),
and so do the routed ECO's (10% slew margin, delay cells on hold endpoints
within 2 ps), which was tried on r08's route alone and is not in ``make
final``. r10's misses fall in the tails of r08's distributions: the
crossing that missed in shift is in the register-to-D class, whose first
percentile lost 5.3 ps at FF and whose worst path lost 20.8 ps.

Not run or not closed
---------------------

- Slew stays open in sign-off's electrical check. Both causes need new
  wires: the u_axi_mgr net wants a stronger driver or a split, and the SI
  wire a driver other than an HB4. The routed ECO that could place them
  ends with violations (r09), so nothing was tried on r10's route. Three
  attempts at slew: the global-route ECO's repair with a 30% margin (r08,
  r10) and repair after hold repair (r10).
- One macro clock pin leads by 28.7 ps against 25 ps (own clock check).
- ``make signoff`` therefore exits with an error.
- Not run: a rebuild of r10 from a clean checkout of 7256489 (its stages up
  to the route were built at d5ecbf9 and kept, their input records matching);
  the hold report's and the shift-cell check's rules rest on our own
  reading of "needs" (doc/hold_report.rst); the shift margins and the
  routed ECO's margins rest on r08 alone.
- The placement-estimated clock check at global route disagreed with
  extraction by about 30 ps of skew, so the leads were judged on the global
  route's own wires in the ECO, and finally on extraction.

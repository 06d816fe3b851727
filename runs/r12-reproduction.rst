r12: release 1.0 rebuilt from a clean checkout
================================================

r12 is ``make signoff NUM_CORES=8`` from a clean checkout of 58dd2f8 into
an empty build folder on a new machine, every stage from synthesis to the
own checks. 58dd2f8 holds r11's committed views and records and changes no
stage input since 83b0fc5, so r12 repeats r11: it tells whether release 1.0
rebuilds exactly from committed files, and gives the release database back
for the figures that r11 did not record.

Verdict
-------

::

    make signoff NUM_CORES=8 (clean checkout of 58dd2f8), exit status 0
    sign-off step: signoff run signoff/niu.toml -j 8 --record
    SIGNOFF PASS niu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    make -k checks: every own check passed

Lock is not applicable in the clone, which has no locked limits beside it.

Same as r11
-----------

- ``rebuilt`` passed 6 of 6: the LEF, the three timing models and the two
  SDCs that ``make views`` wrote are the committed ones, byte for byte
  (``cmp`` on each gave the same).
- Every sign-off figure equals r11's (``runs/signoff.csv`` rewritten by
  ``--record`` with no change): slack in ps, func setup +8.8 (SS), +145.9
  (TT), +220.1 (FF), hold +12.5, +7.8, +2.1; shift setup +4549.5, +4582.0,
  +4600.1, hold +12.5, +7.8, +1.9; 75,222 cells in 12,841.0 um2; 92.90 mW;
  static drop 2.55% (17.8 mV).
- Every own check's figures equal r11's (size, SLVT share 14.59%, hold area
  5.75%, hold cells by cause, clock trees, macro lead 20.9 ps at SS, func
  paths through the shift delay cells, scan, four-state simulation), and
  ``make hold-report`` rewrote ``doc/hold_report.rst`` with no change.

Read on r12's build
-------------------

These ran after ``make signoff`` in the same clone, on its final database.

- ``make worst-paths``: the five worst setup and hold paths of each mode and
  corner with their logic levels, ``runs/r12-worst-paths.txt``. The worst
  func setup paths are the ``m_axi_wready`` input budget into the write-data
  job queue (9 levels to the clock gates' enables at SS, 11 to
  ``w_job_head`` at TT and FF), and one register path of 20 levels
  (``u_axi_sub/head_count`` to ``u_axi_mgr/flits_owed``, +11.5 ps at SS).
  The worst hold paths are scan chain links (0 levels), among them links
  into synchronizer second stages, ``scan_in[8]`` in shift, and in shift at
  FF Gray pointers into synchronizer first stages (2 levels). The script failed on a database without a SPEF ("no SPEF
  .../3_place.spef") and on an unknown corner, each with status 1.
- ``scripts/power_groups.py`` on sign-off's power table and the final
  netlist: ``runs/r12-power-groups.txt`` (macros 70.54 mW, clock tree 8.88,
  registers 8.99, logic 4.12, hold cells 0.37, of 92.90 mW at TT).
- ``make shift-hold-delta``: shift-mode hold slack on the global route's
  estimated wires (``5_1_grt.odb``, after the ECO) against the final
  extraction, by class of path, ``runs/r12-shift-hold-delta.txt``. This is
  the same measurement as r08's, from which the ECO's shift margins were
  set (``flow/config_eco.mk``), now on the release database:

  Loss in ps (extracted minus estimated slack), over the three corners:
  the worst path and the largest first percentile of any corner.

  ============== ====== ================ ================
  class          margin r12 worst, p1    r08 worst, p1
  ============== ====== ================ ================
  ring node      40     12.7, 12.7       35.3, 35.3
  macro pins     15     6.9, 6.3         15.7, 11.5
  port to D      10     9.9, 6.6         21.8, 21.8
  port to SI     5      14.9, 14.9       5.0, 5.0
  chain SI       5      10.5, 5.1        15.2, 4.7
  register to D  5      10.7, 7.8        20.8, 5.8
  ============== ====== ================ ================

  The margins of the ring node, macro pins and input ports to D cover every
  path. For chain links they cover the first percentile, as set, and for
  register paths the first percentile lost up to 2.8 ps more than the
  margin; the three port-to-SI paths lost 14.9 ps at SS against 5. 1,788
  endpoints fell below the measurement's 40 ps limit only on extracted
  wires and are not in the table. What the extraction
  took beyond a margin was left to the threshold-voltage ECO after the
  route (31 launching registers stepped slower in shift mode, r11), and
  sign-off's shift hold ends at +1.9 ps at FF. The one port-to-SI path that
  lost 14.9 ps (``scan_in[8]`` to ``u_credits/g_destination[52].count[1]``)
  is the worst shift hold path of the own sessions at FF (+0.7 ps,
  ``runs/r12-worst-paths.txt``).

Not run or weak
---------------

- The slew margin's 1.6 ratio is still one net's (r10); r12 did not measure
  it on more nets.
- The GDS, final netlist and SPEF are made by ``make views`` but not
  committed, so ``[[rebuilt]]`` compares the LEF, timing models and SDCs.
  r12's GDS has MD5 434b14635b6ccb668cbaffa766450bc3; r11's was not
  recorded, so the GDS is not shown to repeat.
- Mutant 103 survives (control, ``rtl/niu_ott.sv:163``; ``signoff run
  --only mutants`` at 58dd2f8, 19 of 20 control mutants caught). In the
  mutated netlist it keeps ``entry_len`` of tag 4 from taking AWLEN when a
  write is given that tag. ``lookup_len`` has one load, ``head_last =
  lookup_write || (beat == lookup_len)`` in ``niu_axi_sub``, which reads it
  only for a read tag; tag 4 is a read tag again only after an AR
  allocation, which writes ``entry_len`` in both versions, and after a
  reset the response head reaches tag 4 only after it has been allocated
  again. By that reasoning the mutant changes no output, so no bench run
  can catch it; sign-off's proof did not decide it within its time, and no
  own proof was run.
- An asynchronous fresetn release can slip the router's credit rule by one
  fclk edge ("Integration notes", Resets).

Release 1.4
===========

Release 1.4 is commit e68e68b. It adds functional ECO 2 of the top
(``runs/eco2.rst``), an edit of ECO 1's routed database that enters the
clk_smp and clk_cfg resets in two steps, signed off as ``zone_trigger_eco2``
and ``zone_trigger_eco2_160`` beside the six configurations of release 1.3.
The released RTL, scripts and layouts are release 1.2's, and ECO 1's
database is release 1.3's. Against release 1.3 (d76a1ec) it adds ECO 2's
patches, flow and configurations, the extended reset-domain check, the bench
assertions of the check's rules, the project's checks of ECO 2's database,
ECO 2's hand-off views and CI steps, content-based make rules, and ECO 2's
specification and review rows.

The commit was cloned into an empty folder with an empty build folder and
an empty home folder, and built and judged there with eight threads. The
sign-off runs of ``make signoff`` ran with the release bars, so each of the
eight is the configuration's ``signoff run --release`` as well:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

``make signoff`` took 142 minutes (8,529 s): synthesis, layout and GDS of
both levels and of both ECOs, the eight sign-off runs one after the other,
and the project's checks of the three databases at both grades. It ended
with exit status 0: the two reset-domain checks that fail are the pending
rows of ``tb/pending`` and are reported as ``FAIL, pending``. ``make
handoff`` took 60 s and wrote the 48 hand-off files, twelve for each of
``zone_lane``, ``zone_trigger``, ``zone_trigger_eco1`` and
``zone_trigger_eco2``. ``make ci`` on a clean clone of the same commit,
with an empty home folder and six threads, ran beside it for its first 18
minutes and passed all 24 steps in 1,105 s.

Layouts
-------

The final DEF of each released level equals release 1.2's byte for byte,
ECO 1's equals release 1.3's, and ECO 2's equals the one that the working
build gave (SHA-256):

======== ================================================================
Level    final.def
======== ================================================================
lane     959ef66ceee7b17dcfe5bd25d287dfbc5a908425581a4bb1d7125252f0209a9f
top      bd98e4d2e3dee093ece2cec166ecb7acb042dd160f066cb0dd673d22418eea3c
ECO 1    4b8bcb676733c692c7a8a5dd29ee3e029781f711db09815808dd4c443d7bae53
ECO 2    af7234366673dbdac2315fce1d186de175800db93f2fa048e48e04e7f3294d1b
======== ================================================================

Verdicts
--------

``make signoff`` ended::

    zone_lane                SIGNOFF PASS zone_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger             SIGNOFF PASS zone_trigger: 30 passed; not applicable: lock, frozen, rebuilt, faults
    zone_lane_160            SIGNOFF PASS zone_lane_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger_160         SIGNOFF PASS zone_trigger_160: 30 passed; not applicable: lock, frozen, rebuilt, faults
    zone_trigger_eco1        SIGNOFF PASS zone_trigger_eco1: 31 passed; not applicable: lock, rebuilt, faults
    zone_trigger_eco1_160    SIGNOFF PASS zone_trigger_eco1_160: 31 passed; not applicable: lock, rebuilt, faults
    zone_trigger_eco2        SIGNOFF PASS zone_trigger_eco2: 31 passed; not applicable: lock, rebuilt, faults
    zone_trigger_eco2_160    SIGNOFF PASS zone_trigger_eco2_160: 31 passed; not applicable: lock, rebuilt, faults
    check-scan                     released           pass
    check-reset                    released           pass
    check-flat-timing              released           pass
    check-insertion                released           pass
    check-skew                     released           pass
    check-schedule                 released           pass
    check-hold                     released           pass
    check-utilization              released           pass
    check-ir                       released           pass
    check-reset-domains-released   released           FAIL, pending
    check-eco-scan                 zone_trigger_eco1  pass
    check-eco-reset                zone_trigger_eco1  pass
    check-eco-flat-timing          zone_trigger_eco1  pass
    check-eco-insertion            zone_trigger_eco1  pass
    check-eco-skew                 zone_trigger_eco1  pass
    check-eco-schedule             zone_trigger_eco1  pass
    check-eco-hold                 zone_trigger_eco1  pass
    check-eco-utilization          zone_trigger_eco1  pass
    check-eco-ir                   zone_trigger_eco1  pass
    check-reset-domains-eco1       zone_trigger_eco1  FAIL, pending
    check-eco2-scan                zone_trigger_eco2  pass
    check-eco2-reset               zone_trigger_eco2  pass
    check-eco2-flat-timing         zone_trigger_eco2  pass
    check-eco2-insertion           zone_trigger_eco2  pass
    check-eco2-skew                zone_trigger_eco2  pass
    check-eco2-schedule            zone_trigger_eco2  pass
    check-eco2-hold                zone_trigger_eco2  pass
    check-eco2-utilization         zone_trigger_eco2  pass
    check-eco2-ir                  zone_trigger_eco2  pass
    check-reset-domains            zone_trigger_eco2  pass
    check-eco2-assertions          zone_trigger_eco2  pass
    37 passed, 2 failed, 2 of them pending

The lock check is not applicable in a clone, which has no locked copies
beside it; ``signoff lock`` in the working checkout gave ``LOCK PASS`` (83
locked files equal, and no pending row outside the locked list). The
sign-off logs, less their line on the lock check and with the build
folder's path shortened to ``build``, and the project checks' log are in
``runs/reports/``.

Each report.json of the eight runs gives ``"release": true``: every run was
judged against the release bars, and passed them. The check ``record``
passed in each, so every figure equals its row in ``runs/signoff.csv``; the
released and ECO 1 figures equal release 1.3's.

======================== ========= ========= ======= ========= ============
Configuration            Setup     Hold      Power   Cells     Mutants
                         (ns)      (ns)      (mW)              (full,
                                                               control)
======================== ========= ========= ======= ========= ============
zone_lane                +0.800    +0.058    0.554   2,392     29/30, 18/20
zone_trigger             +1.121    +0.082    8.448   12,371    28/30, 20/20
zone_lane_160            +0.421    +0.058    0.645   2,392     29/30, 18/20
zone_trigger_160         +0.186    +0.082    9.731   12,371    28/30, 20/20
zone_trigger_eco1        +1.119    +0.084    8.488   12,480    28/30, 20/20
zone_trigger_eco1_160    +0.153    +0.084    9.777   12,480    28/30, 20/20
zone_trigger_eco2        +1.115    +0.084    8.557   12,502    27/30, 20/20
zone_trigger_eco2_160    +0.154    +0.084    9.858   12,502    27/30, 20/20
======================== ========= ========= ======= ========= ============

Cells are sign-off's ``synth_cells`` (all cells of the synthesized netlist).
ECO 2's goals passed at both grades (8 of 8 items): 123 cells added, 8
removed, none moved or resized, 281 nets rerouted; its frozen check passed
(7 of 7 items, with 8 placement and 8 clock-tree exceptions). ECO 2's third
surviving mutant is the record queue's FIFO reset synchronizer never reset
(``runs/eco2.rst``); the other two are ECO 1's.

ECO 2's database in the project's checks, at both grades where the grade
matters:

========================= ==================================================
Check                     Result
========================= ==================================================
scan shift                12 of 12 chains, 5,040 scan flops; chains 8 and 9
                          at 1,240 and 1,242
four-state reset          0 of 23 control output bits unknown in 300 cycles
flat timing               setup +1.007 ns at 7.272 ns, +0.015 ns at 6.25 ns;
                          hold +0.092 ns (fast corner)
insertion                 2.402 ns, limit 5.1 ns
hold cells                925 buffers, 2.42% of standard-cell area
starting utilization      54.1%, planned 54%
static drop, lane plus    0.09% at 137.5 MHz, 0.10% at 160 MHz, limit 3%
top
reset-domain check        PASS: 740 reads held by the stop (qualifier rule),
                          3,816 macro inputs idle at the clear, 96 read-port
                          inputs listed, 20 synchronizer first stages
bench assertions          ``test=reset_smp`` and ``test=reset_cfg`` pass at
                          both grades with the check's assertions
========================= ==================================================

The reset-domain check failed, as recorded in ``tb/pending``, on the
released netlist with 4,641 paths and on ECO 1's with 4,556 (the 740 of
E5, 3,664 into the lane SRAMs and 152 into the record SRAMs' write ports).
On both it also reports eight list errors: the qualifier and idle entries
name ECO 2's sequencer stops, which these netlists do not have. The check
does not judge the 1,812 flops without a reset; 1,778 of them read a
cleared flop of their own clock (design review E10).

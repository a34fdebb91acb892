Release 1.5
===========

Release 1.5 is commit 51bdfa2. It adds ECO 3 of the top (``runs/eco3.rst``).
ECO 3 puts 338 spare cells and ties into ECO 2's routed database, the spare
base, and then edits that base in metal and vias alone. The edit makes the
setting banks reload when the clk_cfg domain leaves reset, and gives the
clk_cfg stop and port flops the clock group's common edge. It is signed off
as ``zone_trigger_eco3`` and ``zone_trigger_eco3_160`` beside the eight
configurations of release 1.4. The spare base has a partial run of its own,
``zone_trigger_spares``.

The released RTL, scripts and layouts are release 1.2's. ECO 1's database
is release 1.3's and ECO 2's is release 1.4's. Against release 1.4 (e68e68b)
this release adds:

* ECO 3's patches, flow and configurations;
* the reset-domain check's rule for registers without a reset that read
  the other domain;
* the scan check's spare cases;
* the project's checks of ECO 3's database;
* ECO 3's hand-off views and CI steps;
* ECO 3's specification and review rows;
* a shorter README, with the ECO 1 and ECO 2 columns and the history moved
  into their records.

The commit was cloned into an empty folder, with an empty build folder
linked inside the checkout and an empty home folder. It was built and
judged there with eight threads. The ten sign-off runs of ``make signoff``
ran with the release bars, so each of the ten is also the configuration's
``signoff run --release``:

.. code-block:: sh

   env -i PATH="$PATH" HOME=<empty> TERM=dumb bash -c 'make signoff THREADS=8 SIGNOFF_FLAGS=--release'
   env -i PATH="$PATH" HOME=<empty> TERM=dumb bash -c 'make handoff THREADS=8'

``make signoff`` took 143 minutes (8,602 s). That covers:

* synthesis, layout and GDS of both levels and of all three ECOs, the spare
  base included;
* the ten sign-off runs and the spare base's partial run, one after the
  other;
* the project's checks of the four databases at both grades.

It ended with exit status 0. The three reset-domain checks that fail are
the pending rows of ``tb/pending``, and the run reports them as ``FAIL,
pending``.

``make handoff`` took 79 s. It wrote 60 hand-off files, twelve for each of
``zone_lane``, ``zone_trigger``, ``zone_trigger_eco1``,
``zone_trigger_eco2`` and ``zone_trigger_eco3``. ``make ci THREADS=6`` ran
on a second clean clone of the same commit, with an empty home folder,
beside the first 21 minutes of ``make signoff``. It passed all 28 steps in
1,291 s.

The spare base's run is partial
-------------------------------

The sign-off command refuses ``--only`` together with ``--release`` ("a
release runs every check: drop --only"). The spare base's run is therefore
made with every sign-off flag but ``--release``, and with ``--only
frozen,goals,placement,bench``. Only its frozen and goals items judge the
spare base. The placement and bench items are there because the top's
locked goals bound the bench's figures and the die area, which those items
measure. Its verdict is ``SIGNOFF PARTIAL``, its report gives ``"release":
false``, and it signs nothing off. The spare base itself is signed off only
through ECO 3's two configurations, whose frozen check starts from its DEF.

Layouts
-------

The final DEF of each released level equals release 1.2's byte for byte.
ECO 1's equals release 1.3's, and ECO 2's equals release 1.4's. ECO 3's and
the spare base's equal the ones that the working build of 1de6a66 gave
(SHA-256):

=========== ================================================================
Level       final.def
=========== ================================================================
lane        959ef66ceee7b17dcfe5bd25d287dfbc5a908425581a4bb1d7125252f0209a9f
top         bd98e4d2e3dee093ece2cec166ecb7acb042dd160f066cb0dd673d22418eea3c
ECO 1       4b8bcb676733c692c7a8a5dd29ee3e029781f711db09815808dd4c443d7bae53
ECO 2       af7234366673dbdac2315fce1d186de175800db93f2fa048e48e04e7f3294d1b
spare base  fdad0b1bc903eaf747153a12b883d07d59f7d260cbaf951097ff4a76476e339a
ECO 3       c531109a26d17c33988fb78e882a50b86dcef7f97e92fb5291385dff1dba4452
=========== ================================================================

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
    zone_trigger_eco3        SIGNOFF PASS zone_trigger_eco3: 31 passed; not applicable: lock, rebuilt, faults
    zone_trigger_eco3_160    SIGNOFF PASS zone_trigger_eco3_160: 31 passed; not applicable: lock, rebuilt, faults
    zone_trigger_spares      SIGNOFF PARTIAL zone_trigger_spares (not signed off): 4 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record; frozen goals placement bench: pass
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
    check-reset-domains-eco2       zone_trigger_eco2  FAIL, pending
    check-eco2-assertions          zone_trigger_eco2  pass
    check-eco3-scan                zone_trigger_eco3  pass
    check-eco3-reset               zone_trigger_eco3  pass
    check-eco3-flat-timing         zone_trigger_eco3  pass
    check-eco3-insertion           zone_trigger_eco3  pass
    check-eco3-skew                zone_trigger_eco3  pass
    check-eco3-schedule            zone_trigger_eco3  pass
    check-eco3-hold                zone_trigger_eco3  pass
    check-eco3-utilization         zone_trigger_eco3  pass
    check-eco3-ir                  zone_trigger_eco3  pass
    check-reset-domains            zone_trigger_eco3  pass
    check-eco3-assertions          zone_trigger_eco3  pass
    50 passed, 3 failed, 3 of them pending

The lock check is not applicable in a clone, which has no locked copies
beside it. ``signoff lock`` in the working checkout gave ``LOCK PASS``: 85
locked files equal, and no pending row outside the locked list.

``runs/reports/`` holds the eleven sign-off logs and the project checks'
log. Each sign-off log has its line on the lock check taken out, and the
build folder's path is shortened to ``build`` in all of them.

Each report.json of the ten sign-off runs gives ``"release": true``, so
every run was judged against the release bars and passed them. The check
``record`` passed in each, so every figure equals its row in
``runs/signoff.csv``. The released, ECO 1 and ECO 2 figures equal release
1.4's, and ECO 3's equal the recorded figures of the working build.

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
zone_trigger_eco3        +1.081    +0.083    8.562   12,444    27/30, 20/20
zone_trigger_eco3_160    +0.089    +0.083    9.863   12,444    27/30, 20/20
======================== ========= ========= ======= ========= ============

Cells are sign-off's ``synth_cells``, all cells of the synthesized
netlist. ECO 3's is the resynthesized patched netlist, which the edit maps
onto spare cells. ECO 3's setup slack at 137.5 MHz is 1.081462 ns in its
report.json. The working build's records gave it as +1.082 ns, a rounding
error, and now give +1.081 ns.

ECO 3's frozen and goals checks, at both grades:

* frozen passed, 7 of 7 items. It starts from the spare base's DEF and
  keeps ports, pins, pin_order, outline, base_layers and clock_tree. The
  clock-tree item allows 3 changes: the two moved flops and the spare delay
  cell.
* goals passed, 9 of 9 items: 0 cells added, 0 removed, 0 resized and
  0 moved, with 43 nets rerouted.

The spare base's frozen check passed 7 of 7 items. It starts from ECO 2's
DEF and keeps placement and clock_tree, and allows 13 clock-tree changes,
the spare flops. Its goals passed 7 of 7: 338 cells added, 0 moved and
370 nets rerouted.

ECO 3's three surviving mutants are ECO 2's, the same at both grades:

* two from ECO 1: number 13, a zone write that ends one clk_smp cycle late
  (``zone_access.v``, line 50), and number 32, ``output_data[52]`` stuck
  at 0;
* one from ECO 2: number 16, the record queue's FIFO reset synchronizer
  never reset.

ECO 3's database in the project's checks, at both grades where the grade
matters:

========================= ==================================================
Check                     Result
========================= ==================================================
scan shift                12 of 12 chains, 5,040 scan flops; 13 spare
                          flops with a tied clock pin left out, none
                          clocked
four-state reset          pass
flat timing               setup +1.003 ns at 7.272 ns, +0.011 ns at 6.25 ns;
                          hold +0.095 ns (fast corner)
insertion                 2.397 ns, limit 5.1 ns
unscheduled skew          core 0.213 ns, clk_disp 0.073 ns, shift 0.447 ns
                          (slow corner), limit 0.6 ns
scheduled offsets         lane macros -0.684 to -0.694 ns, record SRAMs
                          -0.580 ns, reset release -0.562 ns, all within
                          150 ps of plan
hold cells                926 buffers, 2.39% of standard-cell area (the
                          spare delay cell on the clk_cfg trunk counted
                          among them)
starting utilization      54.1%, planned 54%
static drop, lane plus    0.09% at 137.5 MHz, 0.10% at 160 MHz, limit 3%
top
reset-domain check        PASS: 4,794 reads held by the stop (qualifier
                          rule), 3,816 macro inputs idle at the clear, 96
                          read-port inputs listed, 20 synchronizer first
                          stages
bench assertions          ``test=reset_smp`` and ``test=reset_cfg`` pass at
                          both grades with the check's assertions,
                          ``bank0_idle_at_cfg_clear`` among them
========================= ==================================================

The reset-domain check failed as ``tb/pending`` records:

* on the released netlist, 8,927 paths;
* on ECO 1's, 8,610 paths;
* on ECO 2's, 770 paths, all in the setting bank group (E13).

On the released and ECO 1 netlists it also reports eight list errors.
Their qualifier and idle entries name ECO 2's sequencer stops, which those
netlists do not have.

The released layouts' check figures equal release 1.4's:

* flat setup +1.022 and +0.174 ns, flat hold +0.095 ns;
* insertion 2.391 ns;
* core skew 0.208 ns, clk_disp 0.068 ns and shift 0.437 ns;
* hold cells 0.35% in the lane and 2.44% at the top;
* starting utilization 51.9% and 53.8%.

ECO 2's skew is 0.452 ns in the core group and 0.581 ns in shift, the early
leaf that ECO 3 removes.

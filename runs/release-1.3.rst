Release 1.3
===========

Release 1.3 is commit d76a1ec. It adds functional ECO 1 of the top
(``runs/eco1.rst``), signed off as ``zone_trigger_eco1`` and
``zone_trigger_eco1_160`` beside the four released configurations, whose
RTL, scripts and layouts are those of release 1.2. Against release 1.2
(d005e0f) it adds the ECO's patches, flow and configurations, the
reset-domain check, the project's checks of the ECO database, the ECO's
hand-off views and CI steps, and the ECO's specification and review rows.

The commit was cloned into an empty folder with an empty build folder and
an empty home folder, and built and judged there with eight threads. The
sign-off runs of ``make signoff`` ran with the release bars, so each of the
six is the configuration's ``signoff run --release`` as well:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8

``make signoff`` took 97 minutes (5,841 s): synthesis, layout and GDS of both
levels and of ECO 1, the six sign-off runs one after the other, and the
project's checks of both databases at both grades. ``make ci`` on a clean
clone of the same commit, with an empty home folder and six threads, ran
beside it for its first 20 minutes and passed all 21 steps in 1,214 s.
``make handoff`` took 46 s and wrote the 36 hand-off files, twelve for
each of ``zone_lane``, ``zone_trigger`` and ``zone_trigger_eco1``.
``make signoff`` ended with exit status 2, because the reset-domain check
failed, as below.

Layouts
-------

The final DEF of each released level equals release 1.2's byte for byte,
and ECO 1's equals the one that the working build gave (SHA-256):

======== ================================================================
Level    final.def
======== ================================================================
lane     959ef66ceee7b17dcfe5bd25d287dfbc5a908425581a4bb1d7125252f0209a9f
top      bd98e4d2e3dee093ece2cec166ecb7acb042dd160f066cb0dd673d22418eea3c
ECO 1    4b8bcb676733c692c7a8a5dd29ee3e029781f711db09815808dd4c443d7bae53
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
    check-scan               released           pass
    check-reset              released           pass
    check-flat-timing        released           pass
    check-insertion          released           pass
    check-skew               released           pass
    check-schedule           released           pass
    check-hold               released           pass
    check-utilization        released           pass
    check-ir                 released           pass
    check-eco-scan           zone_trigger_eco1  pass
    check-eco-reset          zone_trigger_eco1  pass
    check-eco-flat-timing    zone_trigger_eco1  pass
    check-eco-insertion      zone_trigger_eco1  pass
    check-eco-skew           zone_trigger_eco1  pass
    check-eco-schedule       zone_trigger_eco1  pass
    check-eco-hold           zone_trigger_eco1  pass
    check-eco-utilization    zone_trigger_eco1  pass
    check-eco-ir             zone_trigger_eco1  pass
    check-reset-domains      zone_trigger_eco1  FAIL
    24 passed, 1 failed

The lock check is not applicable in a clone, which has no locked copies
beside it; ``signoff lock`` in the working checkout gave ``LOCK PASS`` (81
locked files equal, and no pending row outside the locked list). The
sign-off logs, less their line on the lock check, and the project checks'
log are in ``runs/reports/``.

Each report.json of the six runs gives ``"release": true``: every run was
judged against the release bars, and passed them. The released configurations'
figures equal release 1.2's in ``runs/signoff.csv`` (the check ``record``),
and the ECO's equal the rows recorded before the release from the same
layout.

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
======================== ========= ========= ======= ========= ============

Cells are sign-off's ``synth_cells`` (all cells of the synthesized netlist).
The two top survivors are the same in all four top configurations: a bit of
the waveform number (``output_data[52]``) and a zone write that ends one
cycle late (``zone_access.v``, line 50), each caught by a bench of the
project's own. No mutant of the draw fell in the logic that the ECO
changed.

The reset-domain check failed on ECO 1's netlist with 740 paths in 8
groups, all between the ``rst_cfg_n`` and ``rst_smp_n`` domains (design
review E5), and its recorded case on the released netlist failed, as it
must, with 825 paths, the record queue's reads of ``write_full`` among them.
That failure is the open row ``reset-domains`` of ``tb/pending``, so release
1.3 is not signed off by the requirements' definition. The ECO's scan check
shifted 5,032 flops through the twelve chains, chain 9 at 1,241.

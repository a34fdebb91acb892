Release 1.1
===========

Release 1.1 is commit ce0377b. It adds the 160 MHz grade, built from the
same layout as the 137.5 MHz grade. It was cloned into an empty folder with
an empty build folder, and built and judged there with eight threads:

.. code-block:: sh

   make signoff THREADS=8
   make handoff THREADS=8
   signoff run signoff/zone_lane.toml --release -D build=build -j 8 --out build/signoff/zone_lane.release
   signoff run signoff/zone_trigger.toml --release -D build=build -j 8 --out build/signoff/zone_trigger.release
   signoff run signoff/zone_lane_160.toml --release -D build=build -j 8 --out build/signoff/zone_lane_160.release
   signoff run signoff/zone_trigger_160.toml --release -D build=build -j 8 --out build/signoff/zone_trigger_160.release

``make signoff`` took 50 minutes (3,008 s): synthesis, layout and GDS of
both levels, the four sign-off runs one after the other, and the project's
checks at both grades. ``make handoff`` added 20 s and wrote 24 files. The
final DEF of each level has the same hash as that of the working build from
which the records of the grade were taken (lane ``959ef66ceee7``, top
``bd98e4d2e3de``), and every recorded figure of the four configurations was
within its bar (the check ``record``).

``make ci`` passed on a clean clone of 8be799c, which adds documents only,
with an empty home folder: 16 steps in 964 s, run with six threads.

Verdicts
--------

``make signoff`` ended::

    zone_lane                SIGNOFF PASS zone_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger             SIGNOFF PASS zone_trigger: 30 passed; not applicable: lock, frozen, rebuilt, faults
    zone_lane_160            SIGNOFF OPEN zone_lane_160 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger_160         SIGNOFF OPEN zone_trigger_160 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, rebuilt, faults
    check-scan               pass
    check-reset              pass
    check-flat-timing        pass
    check-insertion          pass
    check-skew               pass
    check-schedule           pass
    check-hold               pass
    check-utilization        pass
    check-ir                 pass
    11 passed, 2 failed

The two configurations of the 160 MHz grade count as failed there, since
only SIGNOFF PASS counts. Every item that stays open at 160 MHz comes from
the bench's run ``test=reset_cfg``, which fails at 6.25 ns in the bench
itself (run record of the 160 MHz grade). The lock check is not applicable
in a clone, which has no locked copies beside it. The sign-off logs are in
``runs/reports/``.

The release runs ended:

::

    zone_lane        SIGNOFF PASS zone_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger     SIGNOFF PASS zone_trigger: 30 passed; not applicable: lock, frozen, rebuilt, faults
    zone_lane_160    SIGNOFF FAIL zone_lane_160 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger_160 SIGNOFF FAIL zone_trigger_160 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, rebuilt, faults

A release allows no open item, so the items that ``make signoff`` left open
at 160 MHz count as failed there, each printed with its reason from
``tb/pending``. The four release runs took 46 minutes in all.

The figures of both grades are in the README's table of targets.

Release 1.2
===========

Release 1.2 is commit d005e0f. It signs off the 160 MHz grade beside the
137.5 MHz grade, on release 1.1's layouts, with the corrected bench. It
changes no RTL, constraint or flow file. Against release 1.1 (ce0377b) it
takes the bench that asserts its resets a quarter clk_smp period after a
falling clk_smp edge (review finding 20), drops that bench's race from
``tb/pending``, and adds the project's bench of zone accesses, the mutant
cases of the project's benches and their CI steps.

The commit was cloned into an empty folder with an empty build folder and
an empty home folder, and built and judged there with eight threads:

.. code-block:: sh

   make signoff THREADS=8
   make handoff THREADS=8
   signoff run signoff/zone_lane.toml --release -D build=build -j 8 --out build/signoff/zone_lane.release
   signoff run signoff/zone_trigger.toml --release -D build=build -j 8 --out build/signoff/zone_trigger.release
   signoff run signoff/zone_lane_160.toml --release -D build=build -j 8 --out build/signoff/zone_lane_160.release
   signoff run signoff/zone_trigger_160.toml --release -D build=build -j 8 --out build/signoff/zone_trigger_160.release

``make signoff`` took 62 minutes (3,717 s): synthesis, layout and GDS of
both levels, the four sign-off runs one after the other, and the project's
checks at both grades. ``make ci`` on a clean clone of the same commit ran
beside it for its first 17 minutes, with six threads. ``make handoff``
added 21 s and wrote the 24 hand-off files. The four release runs took
56 minutes in all (3,373 s).

Same layout
-----------

The final DEF of each level equals release 1.1's byte for byte (SHA-256):

======== ================================================================
Level    final.def
======== ================================================================
lane     959ef66ceee7b17dcfe5bd25d287dfbc5a908425581a4bb1d7125252f0209a9f
top      bd98e4d2e3dee093ece2cec166ecb7acb042dd160f066cb0dd673d22418eea3c
======== ================================================================

The GDS files differ from release 1.1's only in the dates that the stream
writes into the library and structure headers: with those fields zeroed,
a scratch comparison of the records gave equal hashes at both levels. Every
figure that ``runs/signoff.csv`` records is equal to release 1.1's in all
four configurations, power included (the check ``record``).

Verdicts
--------

``make signoff`` ended::

    zone_lane                SIGNOFF PASS zone_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger             SIGNOFF PASS zone_trigger: 30 passed; not applicable: lock, frozen, rebuilt, faults
    zone_lane_160            SIGNOFF PASS zone_lane_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger_160         SIGNOFF PASS zone_trigger_160: 30 passed; not applicable: lock, frozen, rebuilt, faults
    check-scan               pass
    check-reset              pass
    check-flat-timing        pass
    check-insertion          pass
    check-skew               pass
    check-schedule           pass
    check-hold               pass
    check-utilization        pass
    check-ir                 pass
    13 passed, 0 failed

The lock check is not applicable in a clone, which has no locked copies
beside it; ``signoff lock`` in the working checkout gave ``LOCK PASS`` (79
locked files equal, and no pending row outside the locked list). The
sign-off logs, less their line on the lock check, and the project checks'
log are in ``runs/reports/``.

The release runs ended::

    zone_lane        SIGNOFF PASS zone_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger     SIGNOFF PASS zone_trigger: 30 passed; not applicable: lock, frozen, rebuilt, faults
    zone_lane_160    SIGNOFF PASS zone_lane_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger_160 SIGNOFF PASS zone_trigger_160: 30 passed; not applicable: lock, frozen, rebuilt, faults

``make ci`` passed on clean clones with an empty home folder and six
threads: 18 steps in 1,010 s on d005e0f, and in 988 s on 22ba633, which
adds the records of this release.

Figures
-------

From the sign-off runs of release 1.2 (slow corner, mission mode; hold at
the worst corner):

================= ========== ========= ========= ============== ==============
Configuration     Setup (ns) Hold (ns) Power     Static drop    Mutants (full,
                                       (mW)      VDD / VSS      control)
================= ========== ========= ========= ============== ==============
zone_lane         +0.800     +0.058    0.554     0.041 / 0.024% 29/30, 18/20
zone_trigger      +1.121     +0.082    8.448     0.046 / 0.048% 28/30, 20/20
zone_lane_160     +0.421     +0.058    0.645     0.048 / 0.028% 29/30, 18/20
zone_trigger_160  +0.186     +0.082    9.731     0.053 / 0.054% 28/30, 20/20
================= ========== ========= ========= ============== ==============

The synthesized netlists hold 2,339 logic cells in the lane and 11,888 at
the top, buffers and ties aside, against the corrected plan of about 2,400
and 12,000 (``doc/plan.rst``) and the specification's ceiling of 24,000 at
each level. The project's checks gave the same figures as in release 1.1:
flat worst slack +1.022 ns at 7.272 ns and +0.174 ns at 6.25 ns, flat hold
+0.095 ns, insertion 2.391 ns, unscheduled skew 0.208 ns (core) and
0.068 ns (clk_disp), hold cells 0.35% and 2.44%, starting utilization 51.9%
and 53.8%, and summed static drop 0.09% and 0.10%.

Mutants
-------

The sign-off command draws the same mutants at both grades, and the
corrected bench catches the same ones at both:

* Lane, 29 of 30 and 18 of 20, as in release 1.1. The survivors are the
  three registers that are never reset and that no port shows
  (``zone_rdata``; ``read_req_valid`` and ``zone_valid_in`` in the control
  draw), described in the lane's route record.
* Top, 28 of 30 and 20 of 20; release 1.1 caught 29 of 30 at 137.5 MHz.
  ``output_data[52]`` stuck at 0 survives as before. The new survivor,
  number 12 of the full draw, inverts bit 0 of the constant in
  ``write_count == 3'd1`` in ``zone_access.v``, line 50, so that a zone
  write ends one clk_smp cycle later. The bench of release 1.1 caught it in
  ``test=reset_cfg``, whose resets then fell a quarter period earlier; the
  corrected bench does not.

The zone write's response reaches the AXI side at the same clk_cfg edge
either way, since clk_cfg runs at half the rate, so no run of normal
traffic shows the mutant. It shows only when a clk_cfg reset cuts a zone
write and the next access is taken at edge R1+2 after the release, which
the interface says is accepted normally. The project's bench
``tests/zone_access_tb.sv`` does that: it pulses ``rst_cfg_n`` at each of
16 half-period points of a zone write's passage, for a quarter to two
clk_smp periods, and reads another word at R1+2; it also checks the data of
64 zone words, each written in full and then one byte again, and the
response time of each zone write and read (5 clk_cfg cycles, now in the
interface). On the RTL it
passes at 7.272 and 6.25 ns. On a copy with the mutant it fails at both,
with the read at R1+2 after a reset at the fifth half period answered with
SLVERR. Sign-off counts only its own bench, which is locked, so the mutant
stays a survivor there.

``tests/run_mutant_cases.sh`` (``make own-bench-mutants``, a CI step) runs
each case in ``tests/cases/mutants`` on the project's bench that it names,
at both grades, and passes only when the bench builds and fails by a
mismatch. It passed both cases, this mutant on ``zone_access`` and
``output_data[52]`` on ``wave_number``, and it failed, as it must, on a
case whose script changes nothing and on one that changes only a comment.

The bench
---------

With the corrected bench, ``bash tests/run_bench.sh`` passed its twelve
runs and the project's two benches at 7.272 ns and, with
``BENCH_GRADE=160``, at 6.25 ns, and ``test=reset_cfg`` passed at each of 72
periods from 6.00 to 7.40 ns (the run record of the 160 MHz grade). The
model's cases did not move with the new reset time, and none was
regenerated.

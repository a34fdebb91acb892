Release 1.0
===========

Release 1.0 is commit 0436e6c. It was cloned into an empty
folder with an empty build folder, and built and judged there with eight
threads:

.. code-block:: sh

   make signoff THREADS=8
   make handoff THREADS=8
   signoff run signoff/zone_lane.toml --release -D build=build -j 8 --out build/signoff/zone_lane.release
   signoff run signoff/zone_trigger.toml --release -D build=build -j 8 --out build/signoff/zone_trigger.release

``make signoff`` took 29 minutes: synthesis, layout and GDS of both levels
in 4, the lane's sign-off in 11, the top's in 14 and the project's checks
in 1. Its layouts are the same files as those of the flow of commit
6d9f5f4, which the layout records describe: the final DEF of each level
has the same hash (lane ``254dd696c60c``, top ``62727bd71bc2``). The stages
gave the same databases at six and at eight threads.

``make signoff`` was repeated from a clean clone of fc21f4e, which moves
the record SRAM's corner views into one place and changes documents only,
and gave the same verdicts and the same figures in every report, and
``make ci`` passed there on a clean clone with an empty home folder
(11 steps in 759 s).

Verdicts
--------

``make signoff`` ended::

    zone_lane                SIGNOFF PASS zone_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    zone_trigger             SIGNOFF PASS zone_trigger: 30 passed; not applicable: lock, frozen, rebuilt, faults
    check-scan               pass
    check-reset              pass
    check-flat-timing        pass
    check-insertion          pass
    check-skew               pass
    check-schedule           pass
    check-hold               pass
    check-utilization        pass
    check-ir                 pass
    11 passed, 0 failed

and the release runs::

    SIGNOFF PASS zone_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS zone_trigger: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in the clone, which has no copy of
the locked limits beside it, and its line is left out of the excerpts; it
passes in the working checkout, whose ``signoff/*.limits.toml`` equal them. The record check compared each run
with ``runs/signoff.csv`` and passed. The top's rule deck ran without its
extra rules, as the configuration and a release of over 10,000 cells ask,
and density was not checked. Excerpts of both runs are in
``runs/reports/``.

Figures
-------

================================ ===================== =====================
Figure                           zone_lane             zone_trigger
================================ ===================== =====================
Setup, slow, func                1.020 ns              0.283 ns
Hold, worst corner               0.091 ns (fast)       0.097 ns (fast)
Setup, slow, shift               13.727 ns             6.505 ns
Die                              716.16 x 1,168.02 um  2,963.52 x 1,440.18 um
Die area                         836,489 um2           4,268,002 um2
Standard-cell area               64,830 um2            348,265 um2
Logic cells                      2,342                 11,979
Power, typical                   0.517 mW              8.068 mW
Static drop                      0.028%                0.047%
Wire length                      416,568 um            1,471,897 um
================================ ===================== =====================

The sign-off command takes a level's core from the extent of its rows, and
the top's channels have none, so its report gives the top a core of
736,944 um2, the strip under the lanes, and a utilization of 527%. The
floorplan's core is 4,209,513 um2, and the project's utilization check
measures the cells and SRAMs over it less the lanes.

The project's checks gave insertion 2.479 ns, skew 0.283 ns (core),
0.147 ns (clk_disp) and 0.398 ns (clk_scan), the lane macros' offset
-0.713 ns alone and -0.732 to -0.753 ns in the placements, hold cells 1.44%
and 3.80%, starting utilization 51.9% and 53.9%, and a summed drop of
0.07% (from the rounded 0.03% and 0.05%).

Hand-off
--------

``make handoff`` wrote 20 files in 16 seconds into ``build/handoff/``:
each level's routed database, GDS (the top's with the lanes' and the
SRAMs' layouts), abstract, Liberty at the slow, typical and fast corners,
final netlist, SPEF extracted with the kit's nominal rules, and the SDC of
the func and shift modes. None of it is committed.

Open
----

Two items stay in ``signoff/pending``: the few gcell edges that global
routing leaves one track over the adjusted capacity, with free tracks, in
the lane (2 in its trial, 3 in its route stage) and at the top (4). Detailed
routing leaves no violation at either level. The top's slow setup slack at
sign-off, 0.283 ns, lies on the enable of the record queue's copied clock
gates, where the flow and the flat check read 0.85 ns and 0.744 ns.

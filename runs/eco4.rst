Functional ECO 4
================

Functional ECO 4 edits ECO 3's routed top (``eco4.mk``,
``flow/zone_trigger/eco4.tcl``, patches in ``eco/eco4/``). It fixes two
faults of the ports at a clk_smp reset alone (*Design review*, E22 and E23),
and the hand-off views are now written on sign-off's wires (E24). The
released layouts and ECO 1's to ECO 3's DEFs stay byte-equal in the working
build (4b8bcb67..., af723436..., fdad0b1b..., c531109a...). The figures
below come from the working build of commit e848a16 (DEF SHA-256
224c3d73...04d1669), the sign-off runs and project checks on it, and the
hand-off written from it.

Function
--------

The patched RTL passes all twelve bench runs at both grades with the reset
assertions bound in. ``rec_valid_at_disp_edge`` fails on ECO 3's RTL
(rec_valid falls 7.768 ns after a clk_disp edge at 137.5 MHz, 4.825 ns at
160 MHz), and ``zone_event_at_smp_edge`` fails on ECO 4's RTL with the pin
gate put back (5.909 and 5.079 ns after a clk_smp edge). The reset-domain
check passes on ECO 4's netlist, with 11 reads of ``write_full`` accepted by
its masked rule: the queue's next state does not depend on ``write_full``
while the write side's reset is active, because one synchronizer both
resets the write side and puts the queue into drop mode.

Layout runs
-----------

All figures are the flow's final timing at 6.25 ns, slow corner.

=============================================== ============ =====================================
Run                                             Setup (ns)   Cause of the next change
=============================================== ============ =====================================
first edit                                      -0.784       spares removed as dead, port buffer
                                                             730 um away, scan stitch on the read
                                                             pointer
spares kept, strips only for cells inside them  -0.191       a far clock leaf slowed the read
                                                             pointer's clock
port gate on a copy of the stop                 -0.011       ten repeaters from the port flop
                                                             (flat timing check)
zone_event register gated, port copied          +0.085       display-reset hazard of the second
                                                             synchronizer (see below)
one synchronizer, FIFO shown full when stopped  -0.472       new OR at ``write_full``'s D, placed
                                                             280 um away, one more stage
same, gates on ECO 3's spares                   -0.422       at global route; the nearest spares
                                                             lie 38 to 194 um from their nets
AND-OR on the site of the compare's last AND    +0.085       closed (the design's worst path,
                                                             as in ECO 3)
=============================================== ============ =====================================

The run at +0.085 ns with two synchronizers passed every sign-off item at
both grades but record. Its write side followed the read side through a
synchronizer of its own, and the queue through another. At a display reset
the two can resolve one edge apart, and when the write side goes first with
the FIFO full, ``write_full`` is cleared while the queue still reads
``fifo_room``, through a clear-to-output arc that timing does not cover. The
committed RTL uses one synchronizer, as ECO 1 to ECO 3 do.

With one synchronizer the patched netlist shows the FIFO full while it is
stopped by a gate after the compare's last AND, ``_19172_`` (an AND of
three). That takes one more stage on the record queue's path into
``write_full``, the rows beside the AND have no free site, and the
legalizer put the gate 280 um west of ``write_full`` and 350 um west of the
AND. The AND itself then drove the
long wire (0.50 ns) and the new gate the wire back (0.49 ns)::

    7.30 ^ remap6582/X (sg13g2_and4_1)
    7.81 ^ _19172_/X (sg13g2_and3_2)
    8.30 ^ eco4_substitute_1/Y (sg13g2_nand2b_2)
    -0.47   slack (VIOLATED)

In ECO 3 this path had +0.261 ns at 6.25 ns through the AND's first
input, and +1.19 and +1.22 ns through its other two. The edit (``merge_full_gate`` in
``flow/zone_trigger/eco4.tcl``) therefore takes the AND out and puts an
AND-OR of the same width (``sg13g2_a21o_1``, 3.36 um) on its site: its AND
takes the latest input and a new AND of the two early ones, and its OR the
stop through a new inverter. The path keeps ECO 3's two stages after
``remap6582``, and the gate and its output net are kept from the repairs,
which would size it up off the site::

    7.31 ^ remap6582/X (sg13g2_and4_1)
    7.63 ^ eco4_full_or/X (sg13g2_a21o_1)
    0.234   slack (MET), at 6.25 ns

Sign-off's equivalence check compares the layout's netlist with the
synthesized one, so the hand edit is checked there. Of the two other routes
that the earlier record named, a metal-only edit on ECO 3's spares was run
(-0.422 ns at global route, above), and freeing sites beside the AND by
removing spares was not needed.

Edit
----

===================================================== ======
Item                                                   Cells
===================================================== ======
gates copied from the patched netlist                       6
gates of the AND-OR in place of the compare's AND          3
the patched netlist's OR gate, replaced by the AND-OR      -1
tap buffers on ECO 3's nets that the new logic reads        3
port buffer of ``zone_event``                               1
new flop, the FIFO's run flop                               1
buffers of the repairs on the new nets                      3
cells added, fill aside (sign-off ``cells_added``)         16
dead cells removed (``cells_removed``)                     28
start cells moved or resized                                0
nets rerouted (``nets_rerouted``)                         245
===================================================== ======

.. image:: ../doc/zone_trigger_eco4_region.png
   :width: 640
   :alt: The ECO's new cells in red among ECO 3's cells

The picture (``make eco4-picture``) shows the new cells in red: five gates
and the taps in the west of the strip, among the reset synchronizers, the
control registers and the register of ``zone_event``; the run flop, the
port buffer and two repair buffers of the run flop's output in the middle;
the stop's inverter 280 um west of ``write_full``; the AND-OR and its AND
at ``write_full``; and a repair buffer on ``zone_event``'s wire, 370 um
from the port on the east edge. The removed cells are
``zone_event``'s old port gate and its chain from ``rst_smp_n``, its output
buffer, the old write-side reset gate with its buffer tree, and
``_19172_``. The run flop joins chain 9 after
``u_trigger_back.u_result_align.result_valid[3]``, 44 um away, with
1.192 ns of setup slack. The worst paths through the new cells
(``make eco4-paths``, on the flow's scaled extraction)::

    eco paths: 16 new cells, 44 pins, clk_smp at 6.25 ns
    eco paths: slow setup slack 0.234 ns from u_trigger_back.u_record_queue.count[1]$_DFF_PP0_/Q to u_trigger_back.u_record_fifo.write_full$_DFF_PP0_/D
    eco paths: slow hold slack 0.950 ns from u_trigger_back.u_result_align.result_valid[3]$_DFF_PP0_/Q to u_trigger_back.u_record_queue.fifo_run_q$_DFF_P_/SCD
    eco paths: fast hold slack 0.305 ns from u_trigger_back.u_result_align.result_valid[3]$_DFF_PP0_/Q to u_trigger_back.u_record_queue.fifo_run_q$_DFF_P_/SCD

Sign-off
--------

Each configuration ran twice on the same build, one after the other: once
with ``--record``, which wrote its rows of ``runs/signoff.csv``, and once
with ``--release``, which compares the figures with those rows. The record
runs gave::

    SIGNOFF PASS zone_trigger_eco4: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS zone_trigger_eco4_160: 31 passed; not applicable: rebuilt, faults, record

and the release runs the verdicts in ``runs/reports/zone_trigger_eco4.signoff.txt``
and ``runs/reports/zone_trigger_eco4_160.signoff.txt``::

    SIGNOFF PASS zone_trigger_eco4: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS zone_trigger_eco4_160: 32 passed; not applicable: rebuilt, faults

========================== ================== ==================
Figure                     137.5 MHz          160 MHz
========================== ================== ==================
setup slack (slow, func)   +1.085 ns          +0.093 ns
hold slack (worst corner)  +0.085 ns          +0.085 ns
power (typ, workload)      8.574 mW           9.877 mW
static drop (VSS)          0.048%             0.055%
mutants, full draw         28 of 30           28 of 30
mutants, control draw      19 of 20           19 of 20
cells_added / removed      16 / 28            16 / 28
cells_moved / resized      0 / 0              0 / 0
========================== ================== ==================

The frozen check against ECO 3's DEF::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 28 changes
            note: clock_tree: frozen.except allows 1 changes

The full draw's two survivors are a bit of the waveform number stuck at 0
(``record_fifo.v``, ``output_data[52]``) and a zone write that ends one
cycle late (``zone_access.v``, line 50), the mutations that the project's
own benches catch on the released RTL. On ECO 4's RTL
(``BENCH_DESIGN=designs/zone_trigger_eco4.json tests/run_bench.sh
wave_number zone_access``) ``wave_number`` passes, and it fails at both
grades on ECO 4's RTL with the case ``tests/cases/mutants/record_fifo_output_52.sed``
applied to its ``record_fifo.v`` (``BENCH_RTL_DIR``, a run by hand that
``make own-bench-mutants`` does not repeat)::

    [cycle 648] MISMATCH record 2 is 0000000000f12c00, expected 0400000000f12c00

``zone_access`` fails unmutated, as it does on ECO 2's and
ECO 3's RTL, with 12 mismatches, two a clk_cfg reset offset::

    [cycle 3239] MISMATCH no response to the read of 8038 after a clk_cfg reset at offset 0
    [cycle 3266] MISMATCH read of 8038 not accepted at edge R1+2 after a clk_cfg reset at offset 1

The bench expects the read after a clk_cfg reset cut into a zone write to
be taken at edge R1+2; since ECO 2 a short pulse moves the first transfer
to E7, which is the likely cause, but the mismatches were not analysed one
by one. The control draw's survivor, ``column_split``'s ``extent_cut``
never reset, is caught by no bench. With clk_smp running through the reset,
as the chip must, that register takes 0 at the first clk_smp edge after the
clear, as it would by its reset. That no port shows the difference is
reasoned, not proved, and no test was added for it.

Project checks
--------------

``make`` of each ECO 4 target of ``make checks`` on the same build, at both
grades, one after the other (log in ``runs/reports/checks_eco4.txt``):

======================== ===============================================================
Check                    Result
======================== ===============================================================
check-eco4-scan          PASS, 12 of 12 chains shift through 5,041 scan flops (13 tied
                         spare flops left out)
check-eco4-reset         PASS, 0 of 23 control output bits unknown after reset
check-eco4-flat-timing   PASS, setup +1.024 ns at 7.272 ns and +0.085 ns at 6.25 ns
                         (func, slow), hold +0.095 ns (fast)
check-eco4-insertion     PASS, 2.409 ns, limit 5.1 ns
check-eco4-skew          PASS, core 0.213 ns, clk_disp 0.074 ns, clk_scan 0.447 ns
                         (slow)
check-eco4-schedule      PASS, lane macros -0.684 to -0.694 ns, record write clock
                         -0.580 ns, reset release -0.562 ns
check-eco4-hold          PASS, 926 hold buffers, 2.40% of cell area
check-eco4-utilization   PASS, 54.0% at the floorplan of the patched netlist
check-eco4-ir            PASS, lane plus top 0.09% at 137.5 MHz and 0.10% at 160 MHz
check-reset-domains      PASS, 4,851 reads by the qualifier rule, 3,792 idle, 96
                         listed, 19 synchronizer first stages, 11 masked
check-eco4-assertions    PASS, the reset runs with the port-edge assertions
======================== ===============================================================

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on the same build, at
commit 0eec756, ran all twelve configurations with the release bars and
the spare base's partial run, then ``make checks`` (95 minutes): SIGNOFF
PASS for the twelve, PARTIAL with frozen, goals, placement and bench
passing for the spare base, and 63 of 66 project checks passing, the three
failures being the reset-domain checks of the released, ECO 1 and ECO 2
netlists, which ``tb/pending`` lists. The verdicts are in
``runs/reports/signoff_working_eco4.txt``.

Hand-off
--------

``make handoff`` on the same build wrote 84 files in ``build/handoff/``,
ECO 4's views among them: its database, GDS, netlist and abstract, one
timing view and one SPEF a corner, each view written in a session of its
own, and the constraints of both modes at both grades. The lane's fast view
gives the first register-to-output arc 0.637 ns at its smallest load,
against 0.965 ns typical and 1.552 ns slow, so no view carries another
corner's delays.

What is open
------------

* The control draw's survivor ``extent_cut`` never reset, and the
  ``zone_access`` bench failing on ECO 2's to ECO 4's RTL (above).
* The edit's AND-OR is a hand change of the patched netlist's cone, proved
  by sign-off's equivalence check of the layout against the synthesized
  netlist, which compares with ``scan_en`` and ``scan_mode`` low only.

Functional ECO 1
================

ECO 1 changes the display reset of the record FIFO on the released top's
routed database. The released RTL, scripts and layouts stay as they are
and keep signing off. The change is ``flow/zone_trigger/eco.tcl`` on
``build/zone_trigger/final.odb``, rebuilt by make from the frozen scripts,
with the RTL, model, bench and case changes as patches in ``eco/`` that
make applies to copies under ``build/zone_trigger_eco1/src/``.

Cause
-----

In releases 1.0 to 1.2, ``rst_disp_n`` asserts the FIFO's write-side
reset asynchronously. With the FIFO and the queue full, ``write_full``
clears in mid-cycle, and the change runs through the queue's pop, free and
accept terms into its pointers, count and drop count, which can take it
inconsistently at the next clk_smp edge (design review, E1). The records
written in the two cycles before the queue sees the reset were lost
uncounted (finding 14), and the top kept an unused ``rst_disp_n``
synchronizer (finding 15).

The project's reset-domain check shows the fault on the released top's
synthesized netlist (``make case-reset-domains-write-full``)::

    group 8: 9 paths
      reader reset   u_rst_smp.stage2_q (from rst_smp_n)
      source reset   u_rst_fifo_wr.stage2_q (from rst_disp_n, rst_smp_n)
      sources        1: u_trigger_back.u_record_fifo.write_full
      example        u_trigger_back.u_record_fifo.write_full -> u_trigger_back.u_record_queue.count[0]
    reset_domains: FAIL (825 paths)

Change
------

The write side's reset is now ``rst_smp_n``'s synchronized reset ANDed with
the queue's synchronized copy of the FIFO reset, so a display reset reaches
the write side just after the clk_smp edge at which the queue starts to
drop, and ``rst_smp_n`` still clears it at once. The queue keeps its last
three FIFO writes and counts them as drops in the first cycle of the reset,
so CNT_DROPPED takes an increment of up to five. The unused synchronizer is
removed. The first form of the patch cleared the write side through its D
inputs. It behaved the same at the ports, but needed a gate in front of
each of 19 flops in the most crowded strip of the top (attempt 2 below).

On the ECO's netlist the check finds no ``write_full`` group. It still
fails on the crossings between the ``rst_cfg_n`` and ``rst_smp_n``
domains, which ECO 1 leaves as they are (design review, E5)::

    reset_domains: FAIL (740 paths)

The ECO's bench adds 56 trials to ``test=reset_disp`` and
``test=reset_disp_160``: a display reset with the FIFO full (258 records)
and the queue full, at cycle offsets -4 to +9 around the write that fills
the FIFO and at four sub-cycle delays, each followed by a read of
CNT_DROPPED and a check of every later record. On the released RTL every
record matched, but CNT_DROPPED fell short by 3 a trial at offsets -4 to +1
and by 2 from +2 on, at both grades; the first read failed with::

    fail run/test=reset_disp: BENCH FAIL, after: [cycle 17195] MISMATCH op 32 (kind 2, address 0054, before segment 2): RDATA 0000000c, expected 0000000f under mask ffffffff

On the ECO's RTL all twelve runs passed at both grades. The one expected
value that the ECO moves is the CNT_DROPPED read after the case's second
segment, 15 in place of 6 (6 drops before it, 3 writes lost at its display
reset and 6 records dropped in it), which the released bench masked.

The edit
--------

``flow/eco_cones.py`` compared the 9,998 register, clock gate, macro and
output pins of the patched netlist with the released layout's netlist over
256 random samples and asked the solver about the 2,455 pins in the patched
modules whose samples agreed. 52 pins changed: 37 reset pins of the write
side, the D pins of ``dropped_step[2]`` and ``dropped_count[1:0]``, and the
pins of four new flops (``dropped_count[2]`` and ``write_history[2:0]``).
The patched netlist has 12,037 logic cells against the released 11,894,
but only the logic behind the changed pins was taken from it:

===================================================== ======
Item                                                   Cells
===================================================== ======
logic cells copied from the patched netlist               27
new flops, scan flops on clk_smp leaves with room          4
tap buffers on released nets that the new logic reads     14
buffers of the repairs on the new nets                     8
cells added, fill aside (sign-off ``cells_added``)        53
dead cells removed (``cells_removed``)                     7
start cells moved or resized                               0
nets rerouted (``nets_rerouted``)                        272
===================================================== ======

.. image:: ../doc/zone_trigger_eco1_region.png
   :width: 640
   :alt: The ECO's new cells in red among the released cells

The picture (``make eco-picture``) shows the region of the new cells: the
record queue west of the western record SRAM, where most of them stand, and
the tap buffers beside the released drivers that the new logic reads.

The removed cells are the released drop count's gate, an inverter pair and
a tie cell, and three buffers of the write side's old reset net. The two
buffers that carry the write side's reset tree were moved, with the tree
below them, onto the new reset gate. The four flops sit on chain 9, which
grows from 1,237 to 1,241 flops. Sign-off's frozen check of both
configurations::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 7 changes
            note: clock_tree: frozen.except allows 4 changes
    figures: cells_added=53 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=272

Timing
------

Sign-off on the released and the ECO databases, slow corner, mission mode:

======================== ============ ============ ============ ============
Figure                   Released     ECO 1        Released     ECO 1
                         137.5 MHz    137.5 MHz    160 MHz      160 MHz
======================== ============ ============ ============ ============
Setup slack (ns)         +1.121       +1.119       +0.186       +0.153
Hold slack (ns)          +0.082       +0.084       +0.082       +0.084
======================== ============ ============ ============ ============

The worst setup path at 160 MHz is the released one, from ``write_full``
to the copied clock gate ``u_cell_copy7`` of ``queue_entry[0]``, which
lost 33 ps to the reroute of its nets. Through the new cells
(``make eco-paths``, the flow's extraction scaled as sign-off scales it),
the worst setup path is the recovery check of the write side's reset, from
the second stage of the queue's synchronizer to ``write_gray[4]``, with
3.187 ns at 7.272 ns and 2.195 ns at 6.25 ns; the worst hold path is the
removal check of ``dropped_count[2]``, with 0.659 ns at the fast corner.

Targets in release 1.4
----------------------

The figures come from release 1.4 (commit e68e68b), its sign-off runs and its
project checks on ECO 1's database, which is release 1.3's (DEF SHA-256
4b8bcb67...7bae53). Slack is at the slow corner (1.08 V, 125 C) and hold at
the worst of the slow, typical and fast corners, with 5% derates and the
specification's uncertainty, on extracted wires. The released layouts'
figures stand in *Masham-ZTE zone trigger engine*, section *Targets against
measured results*.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Target
     - Required
     - ECO 1
     - Run
   * - Sign-off at 137.5 MHz
     - SIGNOFF PASS
     - ``zone_trigger_eco1`` PASS (31 checks, frozen and goals among them)
     - ``make signoff``
   * - Sign-off at 160 MHz
     - SIGNOFF PASS
     - ``zone_trigger_eco1_160`` PASS (31 checks)
     - ``make signoff``
   * - Setup at 7.272 ns, func and shift
     - slack at least 0
     - top +1.119 ns (func), flat +1.022 ns
     - sign-off slack, ``make check-flat-timing``
   * - Setup at 6.25 ns, func and shift
     - slack at least 0
     - top +0.153 ns (func), flat +0.141 ns
     - sign-off slack, ``make check-flat-timing``
   * - Hold, func and shift
     - slack at least 0
     - top +0.084 ns, flat +0.095 ns
     - sign-off slack, ``make check-flat-timing``
   * - clk_smp insertion, offsets included
     - at most 5.1 ns
     - 2.394 ns
     - ``make check-insertion``
   * - Unscheduled skew within a group
     - at most 0.6 ns
     - core 0.210 ns, clk_disp 0.069 ns, clk_scan 0.438 ns
     - ``make check-skew``
   * - Scheduled offsets, within 150 ps of plan
     - lane macros -0.70 ns, record write clock -0.60 ns, reset release
       -0.50 ns
     - -0.683 to -0.692 ns, -0.579 ns, -0.561 ns
     - ``make check-schedule``
   * - Hold buffers
     - under 10% of cell area
     - top 2.43%
     - ``make check-hold``
   * - Static IR drop, lane plus top
     - at most 3% (1.5% each)
     - 137.5 MHz 0.09%, 160 MHz 0.10%
     - sign-off ir, ``make check-ir``
   * - Starting utilization
     - 54% top, within one point
     - 54.0% (the flow's floorplan script on the patched netlist)
     - ``make check-utilization``
   * - Reset-domain crossings
     - none unprotected
     - FAIL, 4,556 paths: the 740 crossings between ``rst_cfg_n`` and
       ``rst_smp_n`` (E5) and the SRAM inputs (E7)
     - ``make check-reset-domains-eco1``
   * - ECO 1's own goals
     - at most 200 cells added, none moved, at most 24 removed, fill aside
     - 53 added, 0 moved, 7 removed
     - sign-off goals and frozen
   * - Die area (goal)
     - top 4,185,000 to 4,350,000 um2
     - the top's
     - sign-off goals
   * - Aspect ratio
     - about 2:1, long edge south (1.8 to 2.2:1 accepted)
     - the top's
     - ``make ci-top-floorplan``
   * - Samples and columns per cycle
     - 4.0 each
     - 4.0 each, at both periods
     - bench, ``test=workload``
   * - Trigger latency
     - at most 14 cycles, constant
     - 14 in every run, at both periods
     - bench, all twelve runs
   * - Mutants caught (full and control draws)
     - the sign-off bars
     - at both grades 28 of 30 and 20 of 20, the released top's two
       survivors
     - sign-off mutants
   * - Cells
     - top about 12,000
     - 12,031 in the patched netlist
     - sign-off size

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Result
   * - 1. Copy the patched netlist's cones (107 cells) and place each new
       cell at the middle of its neighbours
     - The legalizer moved new cells up to 946 um: it keeps other cells out
       of the lanes' register strips, and some places fell on the record
       SRAMs. -12.45 ns after placement.
   * - 2. Keep the released logic and add one gate in front of each changed
       write-side pin (the clear through D)
     - Setup -1.12 ns after routing: the gate in front of ``write_full``
       found no free site within 685 um of it, since the strip between the
       lanes' register strips is full.
   * - 3. Reset the write side from the queue's synchronizer (the released
       form)
     - -0.19 ns after routing. The repairs' legalization moved 22 start
       cells, a reset buffer drove 12 loads, the new flops' bracketed names
       left 15 nets without parasitics in sign-off's extraction, and a clock
       leaf with a 175 um branch broke the 150 ps clock slew limit.
   * - 4. As 3, with a tap buffer on each released net that the new logic
       reads, start cells locked through the repairs, new flops beside a sink
       of a clock leaf with room, and escaped names
     - Flow +0.141 ns after routing, sign-off +0.153 ns at 160 MHz, every
       start cell in place.

What was not checked
--------------------

Zero-delay simulation cannot show the mid-cycle fault itself, nor a
synchronizer that resolves a cycle late; the bench places its resets at the
ordinary phase. The reset-domain check covers the fault's structure. The
bench keeps every display reset at 30 clk_smp cycles, so the interface's
least pulse width of one clk_disp cycle (design review, E6) is not
exercised.

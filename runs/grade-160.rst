160 MHz grade
=============

The 160 MHz grade runs clk_smp at 6.25 ns and clk_cfg at 12.5 ns, with every
other figure as released. It is closed on one layout per level, which the
137.5 MHz configurations judge too. This record gives the baseline on the
released layouts, what was changed and why, and the figures before and
after.

Baseline on the released layouts
--------------------------------

Sign-off's timing (``signoff run signoff/zone_trigger_160.toml --only
slack`` and the same for the lane) on the release 1.0 layouts, at the slow
corner in mission mode, with the constraints at 6.25 ns, found 22 failing
endpoints at the top and none in the lane. The top also failed its
minimum period at the four lane clock pins (-0.051 ns), because the lane's
Liberty view had been written with the released constraints. The endpoints,
by class (``TNS`` is the sum of the failing slacks):

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14

   * - Class
     - Failing
     - Worst (ns)
     - TNS (ns)
   * - Record queue, its gates and the record SRAM write
     - 12
     - -0.709
     - -4.760
   * - Result merge and rules (record B's copied clock gates, alignment)
     - 8
     - -0.527
     - -2.417
   * - Request crossbar
     - 1
     - -0.492
     - -0.492
   * - Reset release (lane 3's ``rst_smp_n``)
     - 1
     - -0.283
     - -0.283
   * - Lane encode
     - 0
     - +0.085
     - 0
   * - Top mapping
     - 0
     - +0.126
     - 0
   * - Ports
     - 0
     - +0.140
     - 0
   * - Column extent and split
     - 0
     - +0.442
     - 0
   * - clk_cfg to clk_smp commit
     - 0
     - +0.491
     - 0
   * - Lane macro read
     - 0
     - +0.536
     - 0
   * - Lane macro address and write
     - 0
     - +2.225
     - 0
   * - Crossings (Gray pointers)
     - 0
     - +4.713
     - 0

The worst path of each failing class was one of long nets driven by small
cells. The gate enable ran from ``write_full`` through an ``a21oi_1`` and a
``buf_2`` driving 0.34 pF to a ``nor2_2`` driving the six copies of the
gate with a 1.6 ns edge, whose gating setup alone took 0.50 ns. The crossbar
path ended in two ``buf_1`` stages with edges of 1.3 ns. The record write
path carried a chain of eight ``buf_1`` and ``buf_2`` cells on the queue's
read pointer and 1.0 ns of hold cells on ``A_DIN``, while the SRAM's write
clock was padded 0.69 ns to its registers' mean::

     1  339.5246    1.0481    0.7852    5.2603 ^ rebuffer2463/X (sg13g2_buf_2)
     4   28.1419    0.5484    1.2707    6.5310 v _10312_/Y (sg13g2_a22oi_1)
     6  248.0151    1.5995    1.4465    7.9774 ^ _10313_/Y (sg13g2_nor2_2)
                              -0.4983    7.3854   library setup time
                                         -0.7091   slack (VIOLATED)

    0.111    0.702    0.622    8.440 ^ rebuffer2371/X (sg13g2_buf_1)
    0.031    0.219    1.000    9.479 ^ hold4604/X (sg13g2_dlygate4sd3_1)
             0.292    0.005    9.483 ^ u_trigger_back.u_record_fifo.u_sram_high.u_macro/A_DIN[7]
                                         -0.447   slack (VIOLATED)

The one-cycle loops were timed on the released placement at 6.25 ns
(``tests/loop_timing.tcl``, ideal clocks, estimated wires), before anything
was changed. None needs restructuring.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18

   * - Loop
     - Registers
     - Released placement
     - Grade's placement
   * - Column extent accumulator
     - 14
     - +2.790 ns
     - +2.865 ns
   * - Phase accumulator
     - 41
     - +0.296 ns
     - +0.528 ns
   * - Holdoff counter A
     - 24
     - +1.037 ns
     - +1.282 ns
   * - Holdoff counter B
     - 24
     - +1.100 ns
     - +1.218 ns
   * - Record FIFO full flag
     - 1
     - +1.316 ns
     - +1.838 ns

What was changed
----------------

The flow was made to time as sign-off does (run record "Timing
correlation"). On the slowest top path of release 1.0 the flow read
+0.853 ns and sign-off +0.283 ns. The difference was sign-off's 12% more
capacitance at the slow corner (-0.455 ns), its via resistance (-0.194 ns)
and the cell Liberty (+0.080 ns). The flow now reads the platform's cell
Liberty, extracts with the LEF's via resistance and times scaled copies of
its extraction in the final stages.

The flow then places and routes at 6.25 ns, with synthesis kept at the
released period so that the netlist and the outline stay those of RTL
freeze. A first build at 6.25 ns with the released flow otherwise unchanged
left one endpoint at -0.032 ns, in the result alignment, behind an
``a22oi_1`` with a 1.62 ns edge. Every stage now keeps slews under 0.75 ns,
which sizes or buffers each of the drivers above at its cause, in its own
stage, with no change to the RTL.

Three clock groups are scheduled, each with its reason and its limit on the
other side (the plan's table of scheduled offsets gives the routed figures):

* The record SRAMs' write clock keeps the lead of about 0.6 ns with which
  the tree builder drives it, in place of the 0.69 ns of padding that took
  it to the registers' mean. ``A_DIN``'s hold time at the slow corner then
  needs no hold cells, and the write data's setup path loses them.
* The second stages of the ``rst_smp_n`` synchronizer, which releases the
  lanes, and of the record FIFO's write-side synchronizer are clocked
  0.50 ns early. Their resets cross the die through chains of repeaters, and
  both recovery into lane 3 and recovery into the FIFO's write pointers
  (-0.242 ns in the build with the slew limit and the early write clock)
  missed. Removal at the
  fast corner had 0.31 ns to spare.
* The lane macros keep their offset of -0.70 ns. The faster cell view made
  their two-inverter branch about 0.1 ns quicker, so the lane's clock stage now
  sizes the branch's first inverter to the plan.

The lane's encode stage kept +0.43 ns at sign-off without help, so the
lane's data registers are not scheduled.

One build went wrong on the way: with a setup margin of 0.25 ns in the
routed repair, its rounds could not reach the margin and moved a zone read
path's buffers across the die, and the final stage read -1.62 ns. The margin
now sits in the repair after the clock tree (0.3 ns), on the placement, and
the routed repair keeps 0.15 ns.

Hold
----

Hold is repaired at the slow and the fast corner, in both modes, with the
flow's usual margin of 0.1 ns. The hold cells of the top, each counted by the
start and end of the worst hold path through it at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Path
     - Release 1.0
     - Grade's layout
   * - clk_cfg holding registers to clk_smp setting banks
     - 284
     - 191
   * - Record SRAM ``A_DIN``
     - 94
     - 23
   * - Scan path (shift)
     - 369
     - 238
   * - Input ports
     - 240
     - 270

The commit path's hold cells do not come from the clk_cfg tree's arrival at
the launching registers. The holding registers' mean arrival is 2.197 ns at
the slow corner and the setting banks' 2.191 ns (0.940 and 0.959 ns at the
fast corner). clk_cfg and clk_smp enter at separate ports, so the two trees
share no path, and the 5% derates on two trees of 2.2 ns leave about 0.22 ns
that no common path gives back. Balancing cannot recover that, so the paths
keep their hold cells. Their share of the top's cell area is in the
hold-buffer report.

Result
------

``make signoff`` on the grade's layout, with the figures of each
configuration's sign-off (slack at the slow corner in mission mode, hold at
the worst corner). The verdicts are release 1.1's, with its bench, and
release 1.2's, with the corrected bench on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Released setup
     - Verdict
   * - zone_lane
     - +0.800
     - +0.058
     - +1.020
     - SIGNOFF PASS in both
   * - zone_trigger
     - +1.121
     - +0.082
     - +0.283
     - SIGNOFF PASS in both
   * - zone_lane_160
     - +0.421
     - +0.058
     - +0.085 (baseline)
     - 1.1 open on ``test=reset_cfg``; 1.2 SIGNOFF PASS
   * - zone_trigger_160
     - +0.186
     - +0.082
     - -0.709 (baseline)
     - 1.1 open on ``test=reset_cfg``; 1.2 SIGNOFF PASS

The lane gives up 0.22 ns at 137.5 MHz to its slowest input port, ``scan_en``
to the test enable of a data register, whose budget is a share of the
period. Its slowest path at both grades stays an input port. Every failing
class of the baseline now has time to spare at 6.25 ns: the worst record
queue endpoint +0.186 ns, the result merge +0.510 ns, the crossbar
+0.971 ns and the reset release +1.021 ns (``make signoff``'s
``zone_trigger_160`` run, by the classes above).

The bench at 6.25 ns
--------------------

In release 1.1 every run of the bench passed at 6.25 ns but
``test=reset_cfg``, which ended with ``MISMATCH AXI ready or valid high
during clk_cfg reset`` at cycle 266. After its scan-mode check, which is
timed in ns, the bench called ``reset_all``, which asserted the three resets
at a falling clk_smp edge. The checker, which runs at the same edge, sampled
``rst_cfg_n`` already low and the AXI ready outputs still high, since the
design's registers clear at the reset's own edge, in the same time step. The
checker looks only at edges where clk_cfg is low. How many clk_smp cycles
the scan check spans depends on the period, so that edge fell where clk_cfg
is high at 7.272 ns and where it is low at 6.25 ns. Of 72 periods from 6.00
to 7.40 ns that bench failed at the 38 where clk_cfg is low there, 7.24 and
7.30 ns among them. No case folder moves that edge, and the RTL was not
changed for it.

The bench of release 1.2 asserts the resets a quarter clk_smp period after
that edge, as its timed resets already did; nothing else in it changed
(review finding 20). With it, ``bash tests/run_bench.sh`` passed all twelve
runs and the waveform-number bench at 7.272 ns (23.8 s) and, with
``BENCH_GRADE=160``, at 6.25 ns (21.5 s), each run with latency 14 and
``test=workload`` at 4.000 samples and columns a cycle. The same sweep, the
bench built once and ``test=reset_cfg`` run with ``+period_ns`` at each of
the 72 periods from 6.00 to 7.40 ns in steps of 0.02 ns, passed at all 72,
the 38 that failed before among them. The model's cases do not depend on
when the bench asserts its resets: ``python3 model/make_cases.py``, at
7.272 ns and with ``--period-ns 6.25``, wrote every case folder byte for
byte as committed, so no case was regenerated.

Not done
--------

The lane's data registers were not scheduled, since the encode stage met
without them. The top's global route still leaves 9 gcell edges one track
over before detailed routing (4 in release 1.0), 7 of them at the western
record SRAM's north-west corner, where the wires from the north pass west of
the SRAM to the record and AXI4-Lite pins, and the lane's route stage 2 in
zone B's band (``tb/pending``). One trial put a partial placement blockage
over that corner, and stopped at placement, since the record FIFO's output
registers are fixed there over the SRAM's read pins. It was not taken
further, since detailed routing leaves no violation at either level.

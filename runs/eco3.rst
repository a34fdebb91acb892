ECO 3
=====

ECO 3 puts spare cells into ECO 2's routed top and then makes two fixes by an
edit that changes only metal and vias: the joint reset of the setting banks
(design review E13, E14, E19 and E20) and the early clock leaf of the clk_cfg
stop flop. The released RTL, scripts and layouts and ECO 1's and ECO 2's
databases stay as they are and keep signing off. The change is
``flow/zone_trigger/eco3.tcl`` on ``build/zone_trigger_eco2/final.odb``, in
make stages that each save a database (``eco3.mk``), with its RTL, model,
bench and case changes as patches in ``eco/eco3/`` that make applies after
ECO 1's and ECO 2's. The edit procedures of all three ECOs are in
``flow/eco_edit.tcl``, and ECO 1's and ECO 2's final DEFs stay byte-equal
(4b8bcb67...7bae53 and af723436...4f3294d1b) in the working build.

Cause
-----

Setting bank 0 and the start registers have no reset. In ECO 2 they reload
from the clk_cfg committed set at every clk_smp edge while ``loaded`` is low,
so with both resets asserted the reload can fall at the edge at which the
clk_cfg clear lands, and a short joint pulse leaves the engine with the set
committed before the reset. ECO 2 answered this with a requirement on the
chip (E13). The extended reset-domain check now judges registers without a
reset that read the other domain, and shows the fault on ECO 2's netlist
(``make check-reset-domains-eco2``)::

    group: 770 paths
      reader reset   none, clk_smp registers without a reset
      source reset   u_rst_cfg (from rst_cfg_n)
      example        u_control_regs.committed_gain_q[0] -> u_setting_banks.bank0[103]
    reset_domains: FAIL (770 paths)

The second weakness is skew. In ECO 2, ``u_rst_cfg.stop_q`` and the port flop
``u_rst_cfg.open_q`` share a clock leaf that arrives at 1.836 ns at the slow
corner, 0.25 ns ahead of every other unscheduled sink of the core group, so
the group's unscheduled skew is 0.452 ns and the shift group's 0.581 ns,
19 ps under the limit. The plan named only ``stop_q``, but ``open_q`` is on
the same leaf at the same arrival, so both had to move. The third is that ECO
2's database has no spare cells.

Change
------

The RTL patch takes ``loaded``'s next state from ``cfg_run`` in place of a
tie, and the reload enables of bank 0, bank 1 and the start registers from
``~loaded & cfg_run``. ``loaded`` falls at the edge after ``cfg_run`` falls
and rises at the first edge at which it is high again, where bank 0 and the
start registers reload from the committed set and bank 1 from the holding
set. Bank 1's reload (E19) and the outcome for a waveform in progress (E20)
were found by the bench's ``reset_cfg`` run, and the interface states both.
The check finds no other register without a reset that reads the other
domain: the 165 sample-map registers that read ENABLE are held by
``enable_held`` since ECO 2.

Spare base
----------

The spare stage takes the fill out of ECO 2's database, places 26 clusters of
ten spare cells and three ties, legalizes them with every start cell locked,
routes the ties and fills again. The count is 2% of the top's 13,089 logic
cells (buffers, delays, ties and antenna diodes left out). The clusters lie
on three lines across the standard-cell strip, 83 um apart, at a pitch of
342 um and 171 um over the control registers, the setting banks, the reset
sequencers and the record queue, with one more at ``zone_event``. The two
kinds of cluster and the tie scheme are in *Zone trigger engine integration*,
section *ECO 3*. 78 spares fall inside the lanes' register strips and join
the strips' regions for the legalization (E21). The partial run of
``zone_trigger_spares`` against ECO 2's final DEF::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 13 changes
    PASS  goals        7 of 7 items passed
    SIGNOFF PARTIAL zone_trigger_spares (not signed off): 4 passed
    cells_added=338 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=370

The goals of the top's limits bound the bench's figures and the die area, so
the partial run takes the bench and placement checks too, which measure them.
With ``--only frozen,goals`` alone the goals check errors on the figures that
no check of the run measured. The sign-off command refuses ``--only`` with
the release bars, so ``make signoff`` runs the spare base without them, and
its verdict stays PARTIAL.

.. image:: ../doc/zone_trigger_eco3_spares.png
   :width: 640
   :alt: The spare clusters in blue and the spares that ECO 3 used in red

The picture (``make eco3-picture``) shows the unused spares in blue and the
ten that the edit used in red, each drawn a few pixels wide.

The edit
--------

``flow/eco_cones.py`` compared 10,022 pins of the patched netlist with the
spare base's. Four changed: ``loaded``'s D and the enables of the three clock
gates. With ``--scope-cells`` the solver proves only the pins of the setting
banks' own cells, since the front's multipliers read the banks' registers and
kept the solver from an answer in ten minutes. With ``--helper-gates`` a pin
may take a rectifying gate whose other input is a new two-input gate of
released nets, which turned bank 1's enable from a copy of seven gates, one
of them a ``nand4_1`` that the spares lack, into two gates. With
``--fanout-room`` no net of the layout that has eight loads takes another.

================================================ ===============================
Gate of the patch                                 Spare
================================================ ===============================
``inv_1``, ``cfg_run`` for ``loaded``'s D          ``spare_10_8_inv_2``
``nor2b_1``, bank 0's enable                       ``spare_03_0_nor2b_1``
``nand2b_1``, the reload term                      ``spare_10_1_nand2b_1``
``nand2b_1``, bank 1's enable                      ``spare_02_1_nand2b_1``
``nor2b_1``, the start registers' enable           ``spare_02_3_nor2b_1``
buffer for bank 0's enable, 7 gate pins            ``spare_09_7_buf_8``
buffer for bank 1's enable, 8 gate pins            ``spare_03_7_buf_8``
buffer for the start registers' enable, 4 pins     ``spare_01_6_buf_2``
buffer that reads ``net8008`` for four spares      ``spare_09_6_buf_2``
clock leaf of ``stop_q`` and ``open_q``            ``spare_03_8_dlygate4sd3_1``
================================================ ===============================

The enables reach the clock gates and the tree's copies of them, 20 pins in
all. The first run drove 7 of them from the spare ``nor2b_1`` alone, with a
slew of 1.57 ns and -0.130 ns of setup at 6.25 ns, so each spare gate with
more than two loads now drives them through a spare buffer. Four spares read
``net8008`` (``cfg_run`` inverted), which had six loads, so they read it
through a spare buffer of their own. No buffer on any
net of the clk_cfg tree gave the two flops an arrival inside the group's
window without making other registers of the tree later, so the delay cell
from the tree's trunk takes them, at 2.249 ns against the window of 2.127 to
2.290 ns, and the latest register of the tree moves from 2.277 to 2.279 ns.
No instance is added, removed, moved or resized, and the fill stays. Sign-off's
frozen check of both configurations, with ``base_layers`` kept against the
spare base::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 3 changes
    PASS  goals        9 of 9 items passed
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43

The edit routed 28 nets again, and sign-off counts 43 rerouted with the
router's changes to neighbours, on Metal1 to Metal5 (one net on TopMetal1)
and Via1 to Via4. The supply nets are unchanged. The 13 clock_tree changes
of the spare base are the 13 spare flops, and the 3 of ECO 3 are the two
moved flops and the delay cell.

Timing
------

Sign-off on ECO 2's and ECO 3's databases, slow corner for setup, worst
corner for hold:

======================== ============ ============ ============ ============
Figure                   ECO 2        ECO 3        ECO 2        ECO 3
                         137.5 MHz    137.5 MHz    160 MHz      160 MHz
======================== ============ ============ ============ ============
Setup slack (ns)         +1.115       +1.081       +0.154       +0.089
Hold slack (ns)          +0.084       +0.083        +0.084       +0.083
======================== ============ ============ ============ ============

The worst setup path at 160 MHz runs from ``write_full`` to a copy of a
record queue clock gate, through no changed net and no spare, with
+0.089 ns against +0.154 ns on ECO 2's database.

The spare stage, not the edit, takes those 64 ps, as it takes the 34 ps at
137.5 MHz. ``make eco3-spares-timing`` runs sign-off's timing item alone on
ECO 2's configuration of each grade with the spare base's DEF in its place.
These runs are partial and sign nothing off. In the working build of the
commit that adds the target, they gave:

========================= ============ ============ ============
Spare base                Setup (ns)   Hold (ns)    Period (ns)
========================= ============ ============ ============
``spares_eco2``           +1.0815      +0.0834      7.272
``spares_eco2_160``       +0.0895      +0.0834      6.25
========================= ============ ============ ============

Those are ECO 3's figures to the picosecond. The path is the same one in all
three databases, with the same cells. ECO 2's path ends on the gate copy
``u_cell_copy7`` and the spare base's on ``u_cell_copy6``. Both copies are
on the same net and have the same clock arrival, 7.856 ns.

The data arrives 64 ps later on the spare base: 7.507 ns against
7.443 ns. The loads on the path grew:

* 73.8 to 77.2 fF at ``_10355_``, which gives 19 ps there and more
  slew at the next stage;
* 30.0 to 31.4 fF at ``fanout4606``;
* 29.9 to 30.9 fF at ``fanout7270``;
* 102.0 to 104.5 fF at ``write_full``'s output.

Detailed routing of the spare stage destroyed only the wires of the 78 tie
nets. It still changed the routes of 294 nets that were already routed, as
it cleared room for the spare cells' pins and the tie wires. A comparison
of the NETS sections of ECO 2's DEF and the spare base's DEF shows this.
Five of those nets lie on this path: ``net4604``, ``net3031``,
``net3032``, ``_00978_`` and ``net5063``. The edit on the spare base
changes none of them.

A later spare stage could lock the routes of nets near timing-critical
paths, or place the clusters away from them. That was not tried.

Through the spares (``make eco3-paths``, the flow's extraction scaled as
sign-off scales it) the worst setup path runs from ``u_rst_cfg.stop_q`` to
the start registers' clock gate, with 1.721 ns at 7.272 ns and
0.729 ns at 6.25 ns, and the worst hold path from ``stop_q`` to
``loaded``'s D, with 0.542 ns at the fast corner. The scan path from
``stop_q`` to the next flop of its chain, ``u_rst_cfg.delay_q[1]``, has
0.27 ns of hold at the fast corner in shift, against 0.09 ns in ECO 2
(E18). The path into ``open_q``'s scan input from the flop before it loses
0.19 ns, to 0.22 ns.

Skew (``make check-eco3-skew``, slow corner):

========================== ============ ============
Group                      ECO 2        ECO 3
========================== ============ ============
core, unscheduled          0.452 ns     0.213 ns
clk_disp, unscheduled      0.069 ns     0.073 ns
clk_scan, unscheduled      0.581 ns     0.447 ns
========================== ============ ============

The earliest unscheduled core sink is now a lane register at 2.070 ns. The
scheduled offsets stay within 10 ps of ECO 2's.

Drivers without parasitics
--------------------------

The flat timing check lists the drivers whose nets carry no parasitics. On
ECO 2's database they are 70, and on the released top 73:

* ``u_trigger_back.u_record_fifo.u_sram_low.u_macro/A_DOUT[31:0]`` and the
  same of ``u_sram_high`` (64). Port A of each record SRAM is its write
  port, and ``A_DOUT`` is open.
* ``u_sram_high.u_macro/B_DOUT[31:26]`` (6). The FIFO stores 58 bits of a
  record, so these outputs are open.
* On the released top only, ``load_slew7509``, ``load_slew7510`` and
  ``load_slew8016`` (3), buffers that repair left driving nothing and ECO 1
  removed.

On ECO 3's database they are 323: the same 70, the 251 open outputs of the
unused spares, and ``load_slew5252`` and ``load_slew5253``, which drove the
clock gates' enables before the edit moved their loads to the spares and now
drive nothing. Every one of them drives a net with no load, so no timing path
runs through it, and their inputs are on annotated nets. None appears in the
setup or hold reports of the flat timing check. The list is written by
``make check-eco3-flat-timing`` to
``build/checks/eco3/reports/flat_timing_func_slow_6.25.unannotated.rpt``.

Checks
------

Every project check on ECO 3's database, at both grades where the check has
grades (``make checks`` runs them all):

=============================== ================================ ================================
Check                           ECO 2 (release 1.4)              ECO 3 (working build)
=============================== ================================ ================================
scan shift                      12 chains, 5,040 flops           12 chains, 5,040 flops, 13 tied
                                                                 spare flops left out
four-state reset                0 of 23 outputs unknown          0 of 23 outputs unknown
flat timing, setup              +1.007 / +0.015 ns               +1.003 / +0.011 ns
flat timing, hold               +0.092 ns                        +0.095 ns
clk_smp insertion               2.402 ns                         2.397 ns
scheduled offsets               within 62 ps of plan             within 62 ps of plan
hold cells                      2.42%                            2.39%
static drop, lane plus top      0.09% / 0.10%                    0.09% / 0.10%
starting utilization            54.1%                            54.1%
reset-domain check              PASS                             PASS (and ECO 2's netlist FAIL,
                                                                 770 paths)
bench assertions                PASS                             PASS
=============================== ================================ ================================

Sign-off of both ECO 3 configurations gave SIGNOFF PASS with 31 checks, goals
and frozen among them, in the working build at commit 1de6a66. Its
mutants caught 27 of 30 in the full draw and 20 of 20 in the control draw at
both grades, with the three survivors of ECO 2's record and none in the
changed logic.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Result
   * - 1. The cone finder with the setting banks as scope, as ECO 2 ran it
     - The solver gave 13 answers for 955 pairs in ten minutes and the run
       failed: pins outside the scope that read the banks' registers took
       the front's multipliers to the solver. With ``--substitute`` and the
       narrow scope it looped one sample at a time on ``loaded``'s D.
   * - 2. ``--scope-cells``, first RTL patch
     - 4 changed pins, 2 rectified; bank 1's enable copied as 7 gates with
       a ``nand4_1``, which no spare covers.
   * - 3. A reload that waits for the pipeline to drain, with no waveform
       started meanwhile
     - 19 changed pins, 39 copied and 7 rectifying gates, one an ``and3``
       that the spares lack, and the bench's clk_cfg-alone trials moved.
       Left for the stated outcome of E20.
   * - 4. ``--helper-gates``; ``stop_q`` alone moved to an existing leaf
     - No leaf of the tree with room lay in the window; the nearest spare
       buffer on a tree net gave 2.159 ns. The bank 0 enable's ``nor2b_1``
       drove 7 gate pins at 1.57 ns slew: -0.130 ns at 6.25 ns.
   * - 5. Spare buffers after loaded spare gates
     - Flow +0.046 ns at 6.25 ns. The spare cluster meant for
       ``zone_event`` sat 360 um west of it, in lane 3's register strip
       (E21).
   * - 6. Spares outside the strips kept out of them; ``stop_q`` and
       ``open_q`` through a spare buffer on the leaf of ``u_gate_rule``
     - Core skew 0.340 ns: the leaf's clock gate, loaded by the buffer's
       wire, made ``holding_rule_q`` the latest sink at 2.410 ns. Shift
       skew 0.447 ns.
   * - 7. A leaf source that makes no register of the tree later, with the
       window from the group's unscheduled registers
     - The spare delay cell from the trunk: core skew 0.214 ns, shift
       0.447 ns, flow +0.043 ns at 6.25 ns, hold 0.104 ns at the fast
       corner. Sign-off's electrical check failed on fanout: ``load_slew8515``
       drove 10 loads and ``rebuffer6334`` 9, against 8.
   * - 8. ``--fanout-room``, and a spare buffer for spares' loads that take a
       net over eight
     - Electrical and frozen pass; flow +0.042 ns at 6.25 ns, hold
       0.104 ns at the fast corner.

What was not checked
--------------------

The delay cell that clocks ``stop_q`` and ``open_q`` is counted by the
hold-cell check as a hold cell, since it is a delay cell that the placement
did not have. No bench case observes which holdoffs the engine uses after a
clk_cfg reload, because the reset set's rules are off, and no case pins the
reload edge to the cycle, although a scratch sweep of the hit's column did.
The reset-domain check's proof covers one edge and the cone of a register,
so it passed the first patch, which left bank 1 in use (E19); only the bench
shows such an outcome. The check takes a register without a reset to belong
to the reset that most reset registers on its clock share, a heuristic.
Zero-delay simulation cannot show a mixed bank value, and the bench
assertion ``bank0_idle_at_cfg_clear`` stands for that. The spare plan was
not tried against a fix other than ECO 3's.

A probe mutant of ECO 3's RTL takes ``reload`` out of the enable of the
start registers' clock gate (``u_gate_start``). The start registers then
keep the gain and offset from before a reset. The twelve bench runs at
both grades all passed on it. They were run with ``tests/run_bench.sh`` and
``BENCH_RTL_DIR`` on a scratch copy, as ``case-eco3-assertions`` runs its
case, in the working build of the commit that records this.

The reasoning below is why no port may show the mutant after a clk_cfg
reset. It is not proved by a tool.

* Gain and offset change only the rows of samples. CNT_SAMPLES counts
  samples by phase, and rows are clamped to the raster.
* Rows reach the ports only through hits judged under a rule, as events
  and records.
* After a clk_cfg reset, RULE is 0, which is off, until the next commit.
* A commit's take rewrites the start registers from the holding set.

The case of a clk_smp reset alone was not analysed. The mutant is not
committed as a case.

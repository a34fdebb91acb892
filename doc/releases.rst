Zone trigger engine releases
============================

The zone trigger engine is built in IHP SG13G2 as a top level,
``zone_trigger``, with four placements of one lane partition,
``zone_lane``. It is offered at two grades from one layout a level,
137.5 MHz (550 MS/s), the first released, and 160 MHz (640 MS/s), with
clk_smp at 6.25 ns and clk_cfg at 12.5 ns. Each level has a sign-off
configuration for each grade (``zone_lane`` and ``zone_trigger``,
``zone_lane_160`` and ``zone_trigger_160``), and all four judge the same
GDS.

Later changes of the top are ECOs on the routed database of the release
before. The released RTL, scripts and layouts stay as they are, so that make
rebuilds them and they keep signing off, and each ECO has its own sign-off
configurations with the same limits.

Releases
--------

Each release is the ``make signoff`` run from a clean checkout of its
commit, with an empty build folder, followed by ``make handoff`` and
``signoff run --release`` on each configuration. The run record of each
release gives its commands, times, DEF hashes and verdicts.

.. list-table::
   :header-rows: 1
   :widths: 8 10 20 62

   * - Release
     - Commit
     - Grades
     - Result
   * - 1.0
     - 0436e6c
     - 137.5 MHz
     - SIGNOFF PASS at both levels, and every project check passed
       (run record *Release 1.0*).
   * - 1.1
     - ce0377b
     - 137.5 and 160 MHz
     - SIGNOFF PASS at both levels at 137.5 MHz. At 160 MHz every check
       passed except the bench's run ``test=reset_cfg`` and the checks that
       need it. Every project check passed at both grades (run record
       *Release 1.1*).
   * - 1.2
     - d005e0f
     - 137.5 and 160 MHz
     - SIGNOFF PASS at both levels and both grades, every project check
       passed at both grades, and the release bars passed on all four
       configurations (run record *Release 1.2*).
   * - 1.3
     - d76a1ec
     - 137.5 and 160 MHz, and ECO 1
     - SIGNOFF PASS and the release bars on all six configurations, the
       ECO's two among them. 24 of 25 project checks passed, and the
       reset-domain check failed on crossings that the release keeps (run
       record *Release 1.3*).
   * - 1.4
     - e68e68b
     - 137.5 and 160 MHz, ECO 1 and ECO 2
     - SIGNOFF PASS and the release bars on all eight configurations, ECO
       2's goals and frozen check among them. Every project check passed on
       ECO 2's database at both grades, the reset-domain check among them,
       and the reset-domain check failed on the released and ECO 1
       netlists, as recorded (run record *Release 1.4*).
   * - 1.5
     - 51bdfa2
     - 137.5 and 160 MHz, ECO 1, ECO 2 and ECO 3
     - SIGNOFF PASS and the release bars on all ten configurations, ECO
       3's goals and frozen check against the spare base among them. The
       spare base's partial run, frozen and goals, gave PARTIAL with its
       four checks passing. Every project check passed on ECO 3's database
       at both grades. The reset-domain check failed on the released, ECO 1
       and ECO 2 netlists, as recorded (run record *Release 1.5*).

Release 1.2 changes no RTL, constraint or flow file, and its layouts are
release 1.1's, byte for byte. It takes the corrected bench, which asserts
its resets a quarter clk_smp period after a falling clk_smp edge. The bench
of release 1.1 asserted them at that edge, in the same time step as its
check of the AXI outputs during the clk_cfg reset, and so failed at 6.25 ns
and at 38 of 72 periods from 6.00 to 7.40 ns, though not at 7.272 ns
(*Design review*, finding 20, and the run record *160 MHz grade*).

Release 1.3 adds functional ECO 1 of the top, which changes the display
reset of the record FIFO (run record *Functional ECO 1*). It is an edit of
the released top's routed database by ``flow/zone_trigger/eco.tcl``, with
its RTL, model, bench and case changes as patches in ``eco/``, and it is
signed off at both grades as ``zone_trigger_eco1`` and
``zone_trigger_eco1_160``.

Release 1.4 adds functional ECO 2, an edit of ECO 1's routed database by
``flow/zone_trigger/eco2.tcl`` with its patches in ``eco/eco2/``, which
enters the clk_smp and clk_cfg resets in two steps, a stop and a clear three
edges later (run record *Functional ECO 2*). It is signed off as
``zone_trigger_eco2`` and ``zone_trigger_eco2_160``, and release 1.4 handed
over its database. The released RTL, scripts and layouts and ECO 1's database
are unchanged and keep signing off.

Release 1.5 adds ECO 3 (run record *ECO 3*), in two steps on ECO 2's
routed database, by ``flow/zone_trigger/eco3.tcl`` with its patches in
``eco/eco3/``:

* A spare stage puts 26 clusters of ten spare cells and three ties into the
  top, 338 cells in all. Every spare input is tied and every output is
  open.
* An edit of that spare base in metal and vias alone:

  * makes setting bank 0, bank 1 and the start registers reload from the
    committed and holding sets at the first clk_smp edge at which
    ``cfg_run`` is high again, so that the chip needs no joint reset pulse
    (*Design review*, E13, E14, E19 and E20);
  * moves the clk_cfg stop and port flops from their early leaf to a spare
    delay cell on the clk_cfg trunk.

It is signed off as ``zone_trigger_eco3`` and ``zone_trigger_eco3_160``.
Their frozen check keeps the base layers against the spare base, and their
goals allow no cell added, removed, resized or moved. Release 1.5 handed
over its database. Its base layers differ from release 1.4's by the spare
cells and their ties.

Sign-off status
---------------

Release 1.5 was one ``make signoff`` run from a clean checkout, with the
release bars. It gave SIGNOFF PASS for all ten configurations. The spare
base's partial run of frozen and goals gave PARTIAL, with those checks
passing, and it signs nothing off.

Every project check passed on the four databases at both grades, but the
reset-domain check of the released, ECO 1 and ECO 2 netlists. On the
released and ECO 1 netlists that check fails on three faults, which those
releases keep (*Design review*, E5, E7 and E13):

* the crossings between the ``rst_cfg_n`` and ``rst_smp_n`` domains;
* the SRAM inputs that a clk_smp reset changes in mid-cycle;
* the setting bank group.

On ECO 2's netlist it fails on the setting bank group alone. It passes on
ECO 3's netlist, so ECO 3's database, which release 1.5 handed over, was
signed off by the project's definition at both grades.

After release 1.5, functional ECO 4 was signed off on the working build of
commit e848a16, not in a release: SIGNOFF PASS with the release bars for
``zone_trigger_eco4`` and ``zone_trigger_eco4_160``, after the run that
wrote their rows of ``runs/signoff.csv``, and every project check of its
database passed at both grades, the reset-domain check among them. A
whole ``make signoff`` with the release bars on that build then gave SIGNOFF
PASS for all twelve configurations and the same project-check verdicts as
release 1.5 plus ECO 4's (run record *Functional ECO 4*). Its database is
the one handed over.

The released, ECO 1 and ECO 2 configurations keep their rows in
``tb/pending``. The global-route rows in ``tb/pending`` are items of the
flow, not targets.

Hand-off views
--------------

``make handoff`` writes into ``build/handoff/zone_lane/``,
``build/handoff/zone_trigger/`` and, for the ECOs,
``build/handoff/zone_trigger_eco1/`` to ``build/handoff/zone_trigger_eco4/``
under the top's file names, and none of it is committed. The chip takes ECO
4's views. Each timing view and SPEF is written on the wires that sign-off
times:

=================================== =========================================
File                                View
=================================== =========================================
final.odb                           routed database
final.gds                           layout, in which the top's holds the
                                    lane's
LEVEL.lef                           abstract
LEVEL_slow.lib, _typ.lib, _fast.lib timing views, each written alone, which
                                    hold no period and serve both grades
final.v                             final netlist
LEVEL_slow.spef, _typ.spef,         wires, extracted with the LEF's via
_fast.spef                          resistance and scaled to each corner as
                                    sign-off scales them (capacitance 1.12,
                                    1.0 and 0.88 times)
LEVEL_func.sdc, LEVEL_shift.sdc     constraints of each mode at 137.5 MHz
LEVEL_func_160.sdc,                 constraints of each mode at 160 MHz
LEVEL_shift_160.sdc
=================================== =========================================

What is closed
--------------

* The RTL of both levels at full size, frozen, with its reference model and
  a self-checking testbench of twelve runs that sustains 4.0 samples and
  4.0 columns a cycle and holds the trigger latency at 14 cycles at both
  grades. The model takes the clk_smp period, and one case has a folder of
  its own at 160 MHz.
* Two benches of the project's own, run in CI at both grades. One preloads
  the waveform counter, and one checks the data and response time of zone
  accesses and a clk_cfg reset at each point of a zone write. Each fails on
  the sign-off draw's mutant that the testbench misses
  (``tests/cases/mutants``, ``make own-bench-mutants``).
* Both outlines derived from the netlists after the scan swap, within the
  die-area goals, with the lane's bands narrowed to 105 um so that the die
  is 2.06:1 (run record *Outline after the scan swap, and narrower lane
  bands*).
* One constraint file a level, in which every figure that follows the
  period derives from the clk_smp period of the mode, with a check at both
  grades that fails on a crossing bound longer than the period.
* The flow's timing agrees with sign-off's within 50 ps at the top (run
  record *Timing correlation*). It reads sign-off's cell Liberty, extracts
  with the vias' resistance, times copies of its extraction scaled as
  sign-off scales them, and keeps slews under 0.75 ns.
* One layout a level closed at 6.25 ns, with the record SRAMs' write clock
  and the reset release scheduled early in place of padding and hold cells
  (run record *160 MHz grade*).
* Sign-off of both levels at both grades, from one layout a level. SIGNOFF
  PASS for ``zone_lane``, ``zone_trigger``, ``zone_lane_160`` and
  ``zone_trigger_160``, and the release bars on all four (releases 1.2 to
  1.5).
* Every project check at both grades. These are scan shift through all
  twelve chains, the four-state reset check, flat timing with the four
  placements in both modes at the slow and fast corners and both periods,
  insertion delay, unscheduled skew in every group and mode, the scheduled
  offsets, the hold-buffer share, the starting utilization and the summed
  static drop.
* The hand-off views of both grades (``make handoff``), the skew schedule
  table, the hold-buffer report and the integration notes.
* Functional ECO 1 (release 1.3). The display reset of the record FIFO
  reaches its write side through the queue's clk_smp synchronizer, and the
  records lost in its window are counted (*Design review*, E1, E2 and
  findings 14 and 15). It is an edit of the released top's routed database
  with 53 cells added, 7 removed and none moved, signed off at both grades
  as ``zone_trigger_eco1`` and ``zone_trigger_eco1_160`` with its frozen
  table and goals, and every project check of the top runs on its database
  too (run record *Functional ECO 1*).
* Functional ECO 2 (release 1.4). The clk_smp and clk_cfg resets stop their
  domain at the edge after the synchronizer takes the pin and clear it three
  edges later, so that no register of the other domain and no SRAM reads a
  register that the clear changes in mid-cycle, and the gated readies,
  valids and ``zone_event`` fall at the pin (*Design review*, E5 and E7 to
  E13). It is an edit of ECO 1's routed database with 123 cells added, 8
  removed and none moved, signed off at both grades as
  ``zone_trigger_eco2`` and ``zone_trigger_eco2_160`` with the release bars
  in release 1.4, and every project check passes on its database, the
  reset-domain check among them (run records *Functional ECO 2* and
  *Release 1.4*).
* ECO 3 (release 1.5). 260 spare cells and 78 ties in 26 clusters over the
  top, and a metal-only edit on them.

  * The setting banks and the start registers reload when the clk_cfg
    domain leaves reset, so the chip needs no joint reset pulse (E13, E14,
    E19 and E20).
  * The clk_cfg stop and port flops take the clock group's common edge
    through a spare delay cell. Core skew went from 0.452 to 0.213 ns, and
    shift skew from 0.581 to 0.447 ns.

  It is signed off at both grades as ``zone_trigger_eco3`` and
  ``zone_trigger_eco3_160``, with the release bars and with the frozen
  check of the base layers against the spare base. Every project check
  passes on its database, the extended reset-domain check among them (run
  records *ECO 3* and *Release 1.5*).
* Functional ECO 4, an edit of ECO 3's routed database after release 1.5.
  At a clk_smp reset alone ``rec_valid`` changes only just after clk_disp
  edges and ``zone_event`` only just after clk_smp edges (*Design review*,
  E22 and E23), and the hand-off views are written on sign-off's wires
  (E24). It adds 16 cells, removes 28 and moves none, and is signed off at
  both grades as ``zone_trigger_eco4`` and ``zone_trigger_eco4_160`` with
  the release bars on the working build of commit e848a16, where every
  project check passes on its database (run record *Functional ECO 4*). Its
  database is the one handed over.
* Every stage's make rule redoes its work only when the content of its
  inputs changes (release 1.4).

What is open
------------

* Global routing starts detailed routing with gcell edges over the
  adjusted capacity, all with free tracks. There are 2 in the lane's route
  stage, in zone B's band, and 9 at the top, 7 of them at the western
  record SRAM's north-west corner, where wires from the north pass west of
  the SRAM to the pins. Detailed routing leaves no violation at either
  level. Both stay in ``tb/pending``.
* The lane's flow reads its worst setup path 57 ps below sign-off, because
  the flow's extractor gives the lane's short nets more capacitance.
* The commit path from the clk_cfg holding registers to the clk_smp setting
  banks keeps 191 hold cells (284 in release 1.0). The two trees arrive
  there within 20 ps of each other, and the cells pay for the derates on two
  trees that share no path.
* Two mutants of the top's draw survive the testbench that sign-off runs,
  at both grades, and are caught only by the project's own benches, which
  sign-off does not count. One is a bit of the waveform number
  (``output_data[52]``), which needs 2^26 waveforms unless the bench writes
  inside the design. The other is a zone write that ends one clk_smp cycle
  late (``zone_access.v``, line 50), which only a clk_cfg reset cut into
  that write followed by an access at edge R1+2 shows. The testbench of
  release 1.1 caught the second in ``test=reset_cfg``, whose reset then
  fell a quarter period earlier. The lane's three survivors (registers
  never reset that no port shows) are as in release 1.0.
* ECO 2's draw keeps one more surviving mutant than ECO 1's, the record
  queue's FIFO reset synchronizer never reset, which no port shows, since
  the stop loads its stages with the reset value before the clear lands.
  ECO 3's draw keeps the same three survivors and adds none. ECO 4's
  draws keep the first two, and its control draw one more, ``column_split``'s
  ``extent_cut`` never reset, which no bench catches (run record
  *Functional ECO 4*).
* The project's ``zone_access`` bench fails on ECO 2's, ECO 3's and ECO 4's
  RTL: after a clk_cfg reset cut into a zone write it expects the next read
  to be taken at edge R1+2, where since ECO 2 a short pulse moves the first
  transfer to E7. The mismatches were not analysed one by one, and the
  bench was not brought to the ECO 2 rule, so on those RTLs it catches no
  mutant.
* The static drop comes from grids fed at every supply pin of each level,
  not from the chip's bumps.
* Releases 1.0 to 1.2 have a reset-domain fault at the record FIFO
  (*Design review*, E1). With the FIFO and the queue full, a display reset
  clears ``write_full`` in mid-cycle under the queue's registers, which can
  leave the queue's count one below the records held, so that a record is
  then overwritten uncounted each time the queue fills, until a clk_smp
  reset. Records that leave the queue in the two cycles after a display
  reset are also lost uncounted (finding 14). The released configurations
  keep this RTL, which is frozen. ECO 1 fixes both in release 1.3.
* Releases 1.0 to 1.3 have the reset-domain fault of *Design review*, E5.
  ``rst_smp_n`` and ``rst_cfg_n`` are asserted asynchronously, so 740
  registers' reads cross between the two domains with nothing holding the
  reader, and the lane SRAMs' address and enables change in mid-cycle at a
  clk_smp reset, so that a zone write in flight can write another bitmap
  row (E7). The released and ECO 1 configurations keep it, and the
  reset-domain check fails on their netlists (rows
  ``reset-domains-zone_trigger`` and ``reset-domains-zone_trigger_eco1`` in
  ``tb/pending``). ECO 2 fixes it in release 1.4.
* Since ECO 1, ``rst_disp_n`` must stay low for at least one clk_disp cycle
  (*Design review*, E6). No bench run places a shorter pulse.
* Since ECO 2, clk_smp and clk_cfg must run while ``rst_smp_n`` or
  ``rst_cfg_n`` is low, each reset must stay low for one period of its clock
  plus the first stage's setup and hold to be certain, and every input must
  meet its input delay during a reset. Up to ECO 2, when both resets are
  asserted together, ``rst_smp_n`` must stay low until 12 clk_smp periods
  after ``rst_cfg_n`` fell (E13). ECO 3 drops that requirement.
* Since ECO 3 the reset-domain check judges registers without a reset that
  read a register that the other domain's clear changes (495 on ECO 3's
  netlist). The 1,283 that read only cleared registers of their own domain
  stay unjudged, and nothing proves that each is loaded again before it is
  read after a release (E10). The check gives each register without a reset
  to the reset that most reset registers on its clock share, which is a
  heuristic. Sign-off
  takes the reset pins' crossing scheme on its reason alone, since the first
  stage of each sequencer feeds the stop, the delay flops and the clear.
* A waveform in progress at a clk_cfg reset alone has its later columns
  judged with the reset set's rule and holdoffs after ECO 3's reload, a
  stated exception in the interface (E20).
* No bench case shows which holdoffs the engine uses after a clk_cfg
  reload, since the reset set's rules are off. No committed case pins the
  reload edge to the cycle.
* A probe mutant passes all twelve runs of ECO 3's bench at both grades.
  In it, the start registers' clock gate drops the reload term, so the
  start registers keep the gain and offset from before a reset. The record
  *ECO 3*, section *What was not checked*, gives the reasoning for why no
  port may show it after a clk_cfg reset. That reasoning is not proved by a
  tool, and the clk_smp-alone case was not analysed.
* The hold-cell check counts ECO 3's spare delay cell on the clk_cfg trunk
  as a hold cell (926 cells, 2.39%).
* ECO 3's spare stage moved 294 routed nets in detailed routing. Five of
  them lie on the worst setup path at 160 MHz, which lost 64 ps (+0.154 to
  +0.089 ns). The worst setup slack at 137.5 MHz fell by 34 ps. The edit
  changed none of those nets (``make eco3-spares-timing``).

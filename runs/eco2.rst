Functional ECO 2
================

ECO 2 changes how the clk_smp and clk_cfg resets are entered, on ECO 1's
routed database. The released RTL, scripts and layouts and ECO 1's database
stay as they are and keep signing off. The change is
``flow/zone_trigger/eco2.tcl`` on ``build/zone_trigger_eco1/final.odb``,
rebuilt by make, with its RTL, model, bench and case changes as patches in
``eco/eco2/`` that make applies after ECO 1's to copies under
``build/zone_trigger_eco2/src/``. The edit procedures of both ECOs are in
``flow/eco_edit.tcl``. Moving them there left ECO 1's final DEF byte-equal
(SHA-256 4b8bcb67...7bae53), in a scratch build and in the working build.

Cause
-----

In releases 1.0 to 1.3, ``rst_smp_n`` and ``rst_cfg_n`` clear both stages of
their synchronizer, and with them every register of the domain, at the
pin's fall. Registers of each domain read registers that the other reset
clears, with nothing holding the reader, and the lane SRAMs' address and
enables come from lane registers that the clk_smp reset clears in
mid-cycle, so a clk_smp reset during a zone write can write a row other than
the addressed one (design review E5 and E7). The extended reset-domain check
shows both on ECO 1's synthesized netlist, with the lanes' netlist read
through the top's reset pins (``make case-reset-domains-eco1``)::

    group: 1832 paths
      reader reset   none (storage macro)
      source reset   u_rst_smp.stage2_q (from rst_smp_n)
      readers in     u_lane*.u_sram_a*.u_macro
      example        u_lane0.req_addr_in[0] -> u_lane0.u_sram_a0.u_macro.A_ADDR[0]
    group: 244 paths
      reader reset   u_rst_cfg.stage2_q (from rst_cfg_n)
      source reset   u_rst_smp.stage2_q (from rst_smp_n)
      readers in     u_control_regs
      sources in     u_setting_banks
    reset_domains: FAIL (4556 paths, 8 list errors)

The 4,556 paths are the 740 of E5 in eight groups, 3,664 into the lane
SRAMs and 152 into the record SRAMs' write ports. The eight list errors are
the rules of ECO 2's sequencers, which find no sequencer in ECO 1's
netlist. The released netlist fails with 4,641 paths, the ``write_full``
group of E1 among them.

Change
------

Each of ``u_rst_smp`` and ``u_rst_cfg`` is now a sequencer on its domain's
clock, with flops that have no reset of their own. Its first stage samples
the pin. The stop (``stop_q``) falls just after E2, or E3 when the first
stage resolves late, and the clear, which keeps the released second stage's
register (``stage2_q``) with its early clock branch and its reset tree,
falls three edges later through two delay flops. Both rise just after R1+1,
as before, and the stop is held until the clear has acted, so that every
pulse that the first stage takes gives the whole sequence. From the edge
that sees the stop, the crossbar loads no lane request, the zone access
bridge issues no access, the record FIFO takes no write and the setting
banks decide no commit, and the other domain reads the values that the
reset will give. The five AXI4-Lite readies and valids and ``zone_event``
are ANDed at the port with their raw pin and with a port flop
(``open_q``), which samples the pin beside the ports and stays low until the
release. The record FIFO's two reset synchronizers take the clk_smp stop in
place of the pin.

The patch adds ``rtl/reset_sequencer.v`` and changes five modules. The
reset pins' paths through the port gates have constraints of their own
(``constraints/zone_trigger_eco2_ports.sdc``): they keep the reset ports'
bound of one clk_smp period inside the block, with the receivers' output
budgets on top, since the outputs fall asynchronously at the pin.

On ECO 2's netlist the reset-domain check of release 1.4 passes
(``make check-reset-domains``, which ran on ECO 2's netlist then; since ECO 3
it judges registers without a reset too, fails ECO 2's netlist with the
setting bank group, and runs on ECO 3's)::

    reset_domains: sequencer of rst_smp_n: 5 flops (...), 10 reachable states after the pin has been low
    reset_domains:   clear u_rst_smp.stage2_q falls at least 3 edges after the stop falls and drives 2826 reset pins
    reset_domains: 96 reads accepted as listed paths
    reset_domains: 740 reads accepted by the qualifier rule
    reset_domains: 3816 reads accepted by the idle rule
    reset_domains: PASS

The qualifier rule proves, on each reader's cone with the solver, that the
next state does not depend on the source while the source domain's stop is
low. The idle rule proves, over the clear's delay with the stop held, that
each SRAM's ``A_MEN`` is low at the edge at which the clear falls and the
two after it. The record SRAMs' read ports are listed, since their data are
discarded with the reset (E9). Each rule names a bench assertion, which
``make check-eco2-assertions`` runs in the reset runs of both grades, and
which a copy of the RTL without the lane requests' stop fails
(``make case-eco2-assertions``)::

    %Error: reset_assertions.sv:39: Assertion failed in zone_trigger_tb.u_reset_assertions.lane_sram_idle_at_smp_clear: a lane SRAM is enabled at a clk_smp edge at which the clear can land (edges 001)
    check-eco2-assertions case request_gate: failed as it must

The bench's reset runs of both grades now place, at every cycle offset and
four sub-cycle delays that the bench can give: a zone write and a zone read
in flight at each reset, with every row of the lane's bitmap read back
afterwards; a commit waiting at each reset; a counter read in each cycle
around the clk_smp stop; held responses cut by the clk_cfg reset; pulses of
2/16, 8/16 and 16/16 of a period and of one clk_cfg period; and an access at
edge R1+2 or at the first edge after a short pulse's sequence. The gated
outputs are sampled every sixteenth of a clk_smp period from the pin's
fall. On ECO 1's RTL the new checks fail, 72 mismatches in ``reset_smp``
and 22 in ``reset_cfg`` at both grades, for example::

    [cycle 52235] MISMATCH op 101 (kind 1, address 99c4, segment 2 cycle 1920): BRESP 2, expected 0
    [cycle 57283] MISMATCH op 275 (kind 2, address 004c, segment 4 cycle 1218): RDATA 00000000, expected 00000001 under mask ffffffff

On ECO 2's RTL all twelve runs pass at both grades. No expected value of an
existing case moves. The bench's own resets change in two places: the
power-up resets are held to cycle 16 (was 10), so that each clock runs five
edges with its pin low, and ``reset_all`` holds both resets for 12 cycles
(was 4). With 4, the clk_smp domain left reset and loaded its setting bank
from the committed set before the clk_cfg clear had reset that set, which
the interface now forbids (design review E13).

The edit
--------

``flow/eco_cones.py`` compared 10,022 register, clock gate, macro and output
pins of the patched netlist with ECO 1's netlist. 42 changed and 8 registers
are new. It puts one gate into an existing net where that gives the changed
pins their new logic, with the solver's samples, so that the read mux and
the setting banks' start registers are not copied whole (685 cells
without this). The patched netlist has 11,936 logic cells against ECO 1's
12,037, but only the logic behind the changed pins was taken from it:

===================================================== ======
Item                                                   Cells
===================================================== ======
logic cells copied from the patched netlist               29
gates put into ECO 1's nets                               21
port buffers                                               5
tap buffers on ECO 1's nets that the new logic reads      15
new flops, four in each sequencer                          8
buffers of the repairs on the new nets                    45
cells added, fill aside (sign-off ``cells_added``)      123
dead cells removed (``cells_removed``)                     8
start cells moved or resized                               0
nets rerouted (``nets_rerouted``)                        281
===================================================== ======

.. image:: ../doc/zone_trigger_eco2_region.png
   :width: 640
   :alt: The ECO's new cells in red among ECO 1's cells

The picture (``make eco2-picture``) shows the new cells in the strip under
the lanes, most of them in the west around the control registers and the
sequencers, a few at the record SRAMs and at the ``zone_event`` port on the
east edge. The removed cells are the old FIFO reset gate, five buffers whose
readers moved to new gates and ``s_axi_bvalid``'s output buffers. The new
flops sit beside a sink of a clock leaf with room, off the early branches
of the scheduled reset release, and join chains 8, 9 and 10 (1,240, 1,242
and 356 flops). Sign-off's frozen check of both configurations::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 8 changes
    figures: cells_added=123 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=281

Timing
------

Sign-off on ECO 1's and ECO 2's databases, slow corner, mission mode:

======================== ============ ============ ============ ============
Figure                   ECO 1        ECO 2        ECO 1        ECO 2
                         137.5 MHz    137.5 MHz    160 MHz      160 MHz
======================== ============ ============ ============ ============
Setup slack (ns)         +1.119       +1.115       +0.153       +0.154
Hold slack (ns)          +0.084       +0.084       +0.084       +0.084
======================== ============ ============ ============ ============

Through the new cells (``make eco2-paths``, the flow's extraction scaled as
sign-off scales it) the worst setup path runs from the ``zone_event``
register through its new port gate to the port, with 1.037 ns at 7.272 ns
and 0.045 ns at 6.25 ns, and the worst hold path is the scan path from
``u_rst_cfg.stop_q`` into ``delay_q[1]``, with 0.092 ns at the fast corner.
``tests/eco_paths.tcl`` now sorts the paths of every group by slack, where
it took the first group's; on ECO 1's database it reads 1.771 ns of setup
at 6.25 ns and 0.225 ns of hold, against 2.195 ns and 0.659 ns in ECO 1's
record.

Targets in release 1.4
----------------------

The figures come from release 1.4 (commit e68e68b), its sign-off runs and its
project checks on ECO 2's database (DEF SHA-256 af723436...294d1b). Slack is
at the slow corner (1.08 V, 125 C) and hold at the worst of the slow, typical
and fast corners, with 5% derates and the specification's uncertainty, on
extracted wires. The released layouts' figures stand in *Masham-ZTE zone
trigger engine*, section *Targets against measured results*, and ECO 1's in
the run record *Functional ECO 1*, section *Targets in release 1.4*.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Target
     - Required
     - ECO 2
     - Run
   * - Sign-off at 137.5 MHz
     - SIGNOFF PASS
     - ``zone_trigger_eco2`` PASS (31 checks, frozen and goals among them)
     - ``make signoff``
   * - Sign-off at 160 MHz
     - SIGNOFF PASS
     - ``zone_trigger_eco2_160`` PASS (31 checks)
     - ``make signoff``
   * - Setup at 7.272 ns, func and shift
     - slack at least 0
     - top +1.115 ns (func), flat +1.007 ns
     - sign-off slack, ``make check-flat-timing``
   * - Setup at 6.25 ns, func and shift
     - slack at least 0
     - top +0.154 ns (func), flat +0.015 ns
     - sign-off slack, ``make check-flat-timing``
   * - Hold, func and shift
     - slack at least 0
     - top +0.084 ns, flat +0.092 ns
     - sign-off slack, ``make check-flat-timing``
   * - clk_smp insertion, offsets included
     - at most 5.1 ns
     - 2.402 ns
     - ``make check-insertion``
   * - Unscheduled skew within a group
     - at most 0.6 ns
     - core 0.452 ns, clk_disp 0.069 ns, clk_scan 0.581 ns
     - ``make check-skew``
   * - Scheduled offsets, within 150 ps of plan
     - lane macros -0.70 ns, record write clock -0.60 ns, reset release
       -0.50 ns
     - -0.684 to -0.693 ns, -0.579 ns, -0.562 ns
     - ``make check-schedule``
   * - Hold buffers
     - under 10% of cell area
     - top 2.42%
     - ``make check-hold``
   * - Static IR drop, lane plus top
     - at most 3% (1.5% each)
     - 137.5 MHz 0.09%, 160 MHz 0.10%
     - sign-off ir, ``make check-ir``
   * - Starting utilization
     - 54% top, within one point
     - 54.1% (the flow's floorplan script on the patched netlist)
     - ``make check-utilization``
   * - Reset-domain crossings
     - none unprotected
     - PASS, with 740 reads held by the stop, 3,816 macro inputs idle at the
       clear and 96 read-port inputs listed
     - ``make check-reset-domains``
   * - ECO 2's own goals
     - at most 200 cells added, none moved, at most 16 removed, fill aside
     - 123 added, 0 moved, 8 removed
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
     - at both grades 27 of 30 and 20 of 20, ECO 1's two survivors and the
       record queue's FIFO reset synchronizer never reset, which no port
       shows
     - sign-off mutants
   * - Cells
     - top about 12,000
     - 11,936 in the patched netlist
     - sign-off size

Rebuilds by content
-------------------

Every stage's rule now redoes its work only when its inputs' content
changes: streams, pictures, view constraints, the rule deck, check
exports, cell models, hand-off copies and sign-off runs each have an inputs
stamp. ``tests/rebuild_check.sh`` copies the checkout and a build, runs the
stages with the tools replaced, touches every file without changing it, and
then adds a comment line to ``flow/stream_gds.py``::

    rebuild_check: touched: 0 recipes ran, 0 expected
    rebuild_check: stream_changed: 3 recipes ran, 3 expected
    rebuild_check: PASS

With the released date-based rule of the lane's stream put back, it fails::

    rebuild_check: touched: 1 recipes ran, 0 expected
      unexpected: build/zone_lane/final.gds
    rebuild_check: FAIL

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Result
   * - 1. The cone finder as ECO 1 left it
     - It stopped with no place near a port, and 1,242 pins differed,
       since the clear net's root function had changed. With the root's
       input moved, it copied 685 cells; from random samples only, 504, as
       no sample selected a counter word of the read mux; with the solver's
       samples but without undoing refuted gates, 451. With the gates
       chosen by the solver and refuted ones undone, 30 cells. Results
       changed from run to run until the solver's terms were ordered.
   * - 2. The clear as a new flop after the stop, and the port gates ANDed
       with the pin and the stop
     - Setup -1.16 ns at 6.25 ns from ``rst_cfg_n`` to the AXI outputs,
       whose 6.5 ns output budget took the reset ports' one-period bound;
       four ports without a buffer; ``stage2_q``, clocked early, in a port
       path (port skew 0.58 ns); and the bench found the ports open
       between a short pulse's end and the stop (E12).
   * - 3. Port gates with the first stage, the ECO's port constraints, and
       port buffers
     - Setup -0.71 ns at 6.25 ns from the first stage, in the west, to
       ``zone_event`` on the east edge; the clear, a new flop on an ordinary
       leaf, lost the early branch of the reset release (-0.39 ns into
       lane 1); a fanout of 9 on a released buffer.
   * - 4. The clear keeps ``stage2_q``, the stop is new, and the port flop
       ``open_q`` sits beside the ports
     - Flow +0.113 ns at 6.25 ns; sign-off passed at both grades but for
       the crossings entry of the reset pins, whose first stage feeds the
       stop, the delay flops and the clear. The reset pins take the scheme
       ``other`` with the reason. One delay flop took the early branch of
       the reset release, so the project's skew check read 0.666 ns of
       unscheduled skew.
   * - 5. As 4, with the new flops kept off the scheduled early branches
     - Flow +0.045 ns at 6.25 ns, every start cell in place.

What was not checked
--------------------

The reset-domain check does not judge registers without a reset. 1,778 of
them read a cleared register of their own clock, and the check does not
prove that each is loaded again before it is read after a release (E10).
The idle rule takes a cleared register to hold its reset value from the
edge after the clear falls, which assumes that the clear reaches every
register within one clock period, and the check does not time that. The
qualifier rule proves a reader's next state at one edge, so a qualifier
registered from the stop would be refused. Sign-off's crossings check takes
the reset pins' scheme on its reason alone and prints it as not verified.
No bench run places a joint reset shorter than the interface's 12 clk_smp
periods (E13), and zero-delay simulation cannot show a mixed value. One
mutant of the draw survives in ECO 2's copy and not in ECO 1's: the record
queue's FIFO reset synchronizer never reset. Under ECO 2 the stop loads
that synchronizer's stages with the reset value before the clear lands on
them, so no port shows the mutant.

Zone trigger engine integration
===============================

The zone trigger engine is delivered as one hard block, ``zone_trigger``, in
IHP SG13G2. Four placements (``u_lane0`` to ``u_lane3``) of one hardened
lane partition, ``zone_lane``, stand along its north edge, and the top's own
logic and its two record SRAMs fill the strip south of them. The ports and
their behaviour are given in *Zone trigger engine interface*, and the
pipeline, clocks and floorplan are derived in *Zone trigger engine plan*.

The block is offered at two speed grades built from one layout, 137.5 MHz
and 160 MHz. The grades differ only in the periods of clk_smp and clk_cfg
and in the constraints that follow them. The plan's section *Speed grades*
explains how one layout serves both.

Every figure here comes from release 1.1, the ``make signoff`` run from a
clean checkout, which signs off each level once for each grade on the same
layout. The check or report that gives each figure is named beside it.
Release 1.2 has the same layouts, byte for byte, and a corrected bench: in
it both levels passed sign-off at both grades, as `What was checked`_
explains.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 20 28 28 24

   * - Level
     - Die (um)
     - Core (um)
     - Core origin (um)
   * - zone_trigger
     - 2,963.52 x 1,440.18
     - 2,953.92 x 1,425.06
     - 4.80, 7.56
   * - zone_lane
     - 716.16 x 1,168.02
     - 706.56 x 1,152.90
     - 4.80, 7.56

The die is 2.06:1 with its long edge south, and its origin is the
south-west corner. The lanes stand in a row against the north edge of the
core, 29.76 um apart, and the top's logic fills the 257.04 um strip
below them. The outlines come from the floorplan stage of each level and
agree with the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 44 30 16 10

   * - Instance
     - Master
     - Origin x, y (um)
     - Orientation
   * - ``u_lane0``
     - zone_lane
     - 4.80, 264.60
     - R0
   * - ``u_lane1``
     - zone_lane
     - 750.72, 264.60
     - R0
   * - ``u_lane2``
     - zone_lane
     - 1,496.64, 264.60
     - R0
   * - ``u_lane3``
     - zone_lane
     - 2,242.56, 264.60
     - R0
   * - ``u_trigger_back.u_record_fifo.u_sram_low.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1,539.84, 15.19
     - MX
   * - ``u_trigger_back.u_record_fifo.u_sram_high.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2,252.67, 15.19
     - MX

The top routes its signals on Metal2 to TopMetal1 and lays its supply
straps on TopMetal2 over the whole core, so plan no chip routing over the
block. The lanes route on Metal2 to Metal5, with their supply pins on
TopMetal1.

Pins
----

Every signal pin except ``zone_event`` lies on the south edge, on Metal2,
0.30 um wide and 1.00 um deep from the die edge. The x given is the pin's
centre. Each interface keeps its port order from west to east, and each bus
runs from bit 0 in the west. The figures are from the top's final DEF.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 24 6 24 14

   * - Interface
     - Port
     - Dir
     - x (um)
     - Pitch (um)
   * - Samples (clk_smp)
     - ``smp_data[31:0]``
     - in
     - 183.84 to 510.24
     - 10.08, 10.56
   * -
     - ``smp_valid``
     - in
     - 520.80
     -
   * -
     - ``smp_start``
     - in
     - 531.36
     -
   * - Clocks, resets and test
     - ``clk_smp``
     - in
     - 938.40
     -
   * -
     - ``clk_cfg``
     - in
     - 940.80
     -
   * -
     - ``clk_disp``
     - in
     - 943.20
     -
   * -
     - ``clk_scan``
     - in
     - 945.60
     -
   * -
     - ``rst_smp_n``
     - in
     - 948.00
     -
   * -
     - ``rst_cfg_n``
     - in
     - 950.40
     -
   * -
     - ``rst_disp_n``
     - in
     - 952.80
     -
   * -
     - ``scan_mode``
     - in
     - 955.20
     -
   * -
     - ``scan_en``
     - in
     - 957.60
     -
   * -
     - ``scan_in[11:0]``
     - in
     - 960.00 to 986.40
     - 2.40
   * -
     - ``scan_out[11:0]``
     - out
     - 988.80 to 1,015.20
     - 2.40
   * - Control, AXI4-Lite (clk_cfg)
     - ``s_axi_awaddr[15:0]``
     - in
     - 1,037.76 to 1,073.76
     - 2.40
   * -
     - ``s_axi_awvalid``
     - in
     - 1,076.16
     -
   * -
     - ``s_axi_awready``
     - out
     - 1,078.56
     -
   * -
     - ``s_axi_wdata[31:0]``
     - in
     - 1,080.96 to 1,155.36
     - 2.40
   * -
     - ``s_axi_wstrb[3:0]``
     - in
     - 1,157.76 to 1,164.96
     - 2.40
   * -
     - ``s_axi_wvalid``
     - in
     - 1,167.36
     -
   * -
     - ``s_axi_wready``
     - out
     - 1,169.76
     -
   * -
     - ``s_axi_bresp[1:0]``
     - out
     - 1,172.16 to 1,174.56
     - 2.40
   * -
     - ``s_axi_bvalid``
     - out
     - 1,176.96
     -
   * -
     - ``s_axi_bready``
     - in
     - 1,179.36
     -
   * -
     - ``s_axi_araddr[15:0]``
     - in
     - 1,181.76 to 1,217.76
     - 2.40
   * -
     - ``s_axi_arvalid``
     - in
     - 1,220.16
     -
   * -
     - ``s_axi_arready``
     - out
     - 1,222.56
     -
   * -
     - ``s_axi_rdata[31:0]``
     - out
     - 1,224.96 to 1,299.36
     - 2.40
   * -
     - ``s_axi_rresp[1:0]``
     - out
     - 1,301.76 to 1,304.16
     - 2.40
   * -
     - ``s_axi_rvalid``
     - out
     - 1,306.56
     -
   * -
     - ``s_axi_rready``
     - in
     - 1,308.96
     -
   * - Records (clk_disp)
     - ``rec_data[63:0]``
     - out
     - 1,331.52 to 1,482.72
     - 2.40
   * -
     - ``rec_valid``
     - out
     - 1,485.12
     -
   * -
     - ``rec_ready``
     - in
     - 1,487.52
     -

The sample pins are spread under the middle half of ``u_lane0``, where
their input registers stand, at steps of 10.08 and 10.56 um on the 0.48 um track
grid. The record pins end about 50 um west of the record SRAMs, so that
their wires turn south clear of them.

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 30 30

   * - Port
     - Dir
     - Layer
     - x (um)
     - y (um)
   * - ``zone_event``
     - out
     - Metal3
     - 2,962.52 to 2,963.52
     - 208.17 to 208.47

``zone_event`` is a Metal3 pin 1.00 um deep from the east edge and 0.30 um
tall, halfway between the top of the record SRAMs and the bottom of the
lanes. Its register stands beside it. The supply pins are given under
`Power`_.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 16 34 16

   * - Clock (port)
     - Grade
     - Period (ns)
     - Rising, falling edge (ns)
     - Relation
     - Setup uncertainty (ns)
   * - clk_smp
     - 137.5 MHz
     - 7.272
     - 0, 3.636
     - core clock
     - 0.22
   * - clk_smp
     - 160 MHz
     - 6.25
     - 0, 3.125
     - core clock
     - 0.19
   * - clk_cfg
     - 137.5 MHz
     - 14.544
     - 0, 7.272
     - clk_smp divided by 2, rising edges aligned
     - 0.44
   * - clk_cfg
     - 160 MHz
     - 12.5
     - 0, 6.25
     - clk_smp divided by 2, rising edges aligned
     - 0.38
   * - clk_disp
     - both
     - 10.0
     - 0, 5.0
     - asynchronous to the others
     - 0.30
   * - clk_scan
     - both
     - 40.0
     - 0, 20.0
     - shift mode only
     - 1.20

Hold uncertainty is 50 ps on every clock, and every path is derated by 5%
early and late on cells and nets. The constraints take the grade from the
clk_smp period and derive every figure that follows it, as the plan's
section *Clocks* gives. The specification allows clk_cfg a period of up to
14.545 ns at 137.5 MHz. The constraints use exactly twice clk_smp's period
at each grade, so that the timer keeps the rising edges of the two clocks
aligned.

The constraints create each clock at its port with no source latency, so
every figure here assumes an ideal edge at every clock port at time 0. You
must deliver clk_smp and clk_cfg with their rising edges aligned at the two
ports, because the paths between the two domains are timed as synchronous,
with no skew between the ports beyond the uncertainty above. clk_disp may
have any phase, since only the record FIFO crosses to it, through
Gray-coded pointers and two-stage synchronizers. The constraints bound each
path across by one clk_smp period, 7.272 ns at 137.5 MHz or 6.25 ns at
160 MHz, so that no two bits of a pointer are in flight together.

In shift mode, ``scan_mode`` at 1 selects clk_scan at a clock multiplexer
ahead of each functional tree (``u_clk_smp_mux``, ``u_clk_cfg_mux`` and
``u_clk_disp_mux``), so clk_scan reaches every register of the block, the
lanes included, through the trees below.

Insertion delay
~~~~~~~~~~~~~~~

clk_smp runs from its multiplexer at the south centre through a balanced
trunk to the clock pin of each lane and to three leaf taps for the top's own
registers. The top's trees, clk_cfg's and clk_disp's included, are padded to
the arrival at the lane registers. Three groups are clocked early on
purpose: the lane SRAMs inside each lane, the record SRAMs' write clock, and
the second stages of the reset synchronizers ``u_rst_smp`` and
``u_rst_fifo_wr``. The table gives the delay from the port to the clock pins
at the slow corner (1.08 V, 125 C), midway between early and late, on
extracted wires. It is the arrivals report of the top's final stage
(``make top-final``). The figures hold at both grades, since no clock
arrival depends on the clk_smp period.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 26

   * - Group
     - Clock
     - Sinks
     - Mean (ns)
     - Range (ns)
   * - Lane clock pins
     - clk_smp
     - 4
     - 1.094
     - 1.091 to 1.099
   * - Lane SRAMs, earliest, by the lane view
     - clk_smp
     - 4
     - 1.423
     - 1.421 to 1.430
   * - Lane registers, latest, by the lane view
     - clk_smp
     - 4
     - 2.105
     - 2.102 to 2.111
   * - Top registers, west
     - clk_smp
     - 1,390
     - 2.174
     - 1.602 to 2.277
   * - Top registers, centre
     - clk_smp
     - 694
     - 2.169
     - 1.569 to 2.227
   * - Top registers, east
     - clk_smp
     - 390
     - 2.191
     - 2.118 to 2.269
   * - Record SRAMs, write port
     - clk_smp
     - 2
     -
     - 1.569 and 1.569
   * - Top registers
     - clk_cfg
     - 352
     - 2.210
     - 2.167 to 2.270
   * - Top registers
     - clk_disp
     - 98
     - 2.374
     - 2.340 to 2.408
   * - Record SRAMs, read port
     - clk_disp
     - 2
     -
     - 2.346 and 2.366

The lane rows add the lane's own insertion, from the lane's slow timing
view, to the arrival at each lane's clock pin. The four lane pins are
within 8.4 ps of each other. The lane SRAMs are scheduled 0.7 ns ahead of
the lane registers, the record SRAMs' write clock 0.6 ns ahead of the top's
registers, and the second stages of ``u_rst_smp`` and ``u_rst_fifo_wr``
0.5 ns ahead. Those two stages are the earliest sinks of the west and
centre groups, at 1.602 and 1.569 ns. Every other register of the block
arrives at 2.069 ns or later (``make check-skew``). The plan's sections
*Clock distribution* and *Scheduled offsets* give the reasons, and *Clock
skew schedule*, section *Scheduled offsets*, gives the measured offsets.

The sign-off of the top gives the mean arrival at the top's own registers at
each corner. The figures are the same at both grades:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - clk_smp
     - 2.192
     - 1.404
     - 0.955
   * - clk_cfg
     - 2.202
     - 1.396
     - 0.943
   * - clk_disp
     - 2.372
     - 1.517
     - 1.032
   * - clk_scan, shift mode
     - 2.426
     - 1.541
     - 1.046

The flat timing of both levels (``make check-insertion``) puts the latest
arrival of any of the 4,596 clk_smp sinks at 2.391 ns, with the 5% late
derate, against a limit of 5.1 ns. In shift mode, ``make check-skew`` finds
clk_scan at 2.281 to 2.718 ns on the 5,028 unscheduled sinks at the slow
corner, and at 1.656 to 1.814 ns on the 20 scheduled ones. Both checks ran
with the constraints at 6.25 ns.

Port budgets
------------

The constraints time every port against the mean arrival of its clock at the
block's own registers, not against the edge at the clock port. The delays
below count from the edge at the register nearest that mean, which comes
about 2.2 ns after the edge at the port at the slow corner and about
1.0 ns after it at the fast corner (sign-off of the top). The registers at
the ports lie within 0.05 ns of that mean at every corner in mission mode.

The budgets are the same in ns at both grades, except those of the scan
ports of the clk_smp and clk_cfg chains in mission mode, which are half the
period of their chain's clock.
Where an entry gives two figures, the first is for 137.5 MHz and the second
for 160 MHz.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Ports
     - Clock
     - Input max, min (ns)
     - Output max, min (ns)
   * - ``smp_data``, ``smp_valid``, ``smp_start``
     - clk_smp
     - 2.9, 0.0
     -
   * - ``zone_event``
     - clk_smp
     -
     - 4.0, 0.0
   * - ``s_axi_*``
     - clk_cfg
     - 6.5, 0.0
     - 6.5, 0.0
   * - ``rec_ready``
     - clk_disp
     - 5.0, 0.0
     -
   * - ``rec_data``, ``rec_valid``
     - clk_disp
     -
     - 5.0, 0.0
   * - ``scan_in``, ``scan_out`` bits 9 to 0, mission mode
     - clk_smp
     - 3.636 or 3.125, 0.0
     - 3.636 or 3.125, 0.0
   * - ``scan_in``, ``scan_out`` bit 10, mission mode
     - clk_cfg
     - 7.272 or 6.25, 0.0
     - 7.272 or 6.25, 0.0
   * - ``scan_in``, ``scan_out`` bit 11, mission mode
     - clk_disp
     - 5.0, 0.0
     - 5.0, 0.0
   * - the scan and functional data ports, shift mode
     - clk_scan
     - 20.0, 0.0
     - 20.0, 0.0

An input's maximum is the latest time at which your logic may present the
data at the pin, and the block keeps the rest of the period for its path to
the input register. An output's maximum is the time that your logic needs
from the pin to its capturing register, so the block delivers within the
period less that figure. The minimums are 0, so your inputs must hold until
the edge reaches the block's registers, and the block's outputs may change
right after that edge.

Clock your registers at these ports in step with the block's registers,
with a tree that arrives about as late as the insertion delay above. If they
are clocked at the port's edge instead, each input gains that delay for
setup and loses it for hold, and each output loses it for setup. Check those
paths flat at chip level.

Each input is driven in the constraints by an ``sg13g2_buf_4``, and each
output drives 10 fF, or 50 fF on ``zone_event``, whose taker is expected
farther away. The reset ports carry no input delay. Their paths to the
synchronizers' clear pins are bounded by one clk_smp period, 7.272 ns at
137.5 MHz or 6.25 ns at 160 MHz, and have no hold check.

Timing views
~~~~~~~~~~~~

``make handoff`` writes the views for the chip into ``build/handoff/``, in
one folder for each level. The layout is the GDS of the top's final stage
(``make top-gds``), merged with the lanes' and the kit SRAMs' layouts, on
which the sign-off of both grades ran.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level
     - View
     - Corners or modes
   * - zone_trigger
     - abstract (LEF)
     - one
   * - zone_trigger
     - Liberty timing model
     - slow, typical, fast
   * - zone_trigger
     - SPEF
     - slow, typical, fast
   * - zone_trigger
     - constraints (SDC)
     - func and shift at 137.5 MHz, func_160 and shift_160 at 160 MHz
   * - zone_lane
     - abstract (LEF) and Liberty timing model
     - one abstract; slow, typical, fast
   * - zone_lane
     - SPEF, constraints (SDC)
     - slow, typical, fast; func and shift at 137.5 MHz, func_160 and
       shift_160 at 160 MHz

The constraints of each level and mode are written once for each grade, as
``zone_trigger_func.sdc`` and ``zone_trigger_shift.sdc`` at 137.5 MHz and
``zone_trigger_func_160.sdc`` and ``zone_trigger_shift_160.sdc`` at
160 MHz, and the same for ``zone_lane``. Use the pair of your grade. The
abstracts, Liberty models and SPEF serve both grades. A timing view holds
arcs and checks but no clock period, and both grades share one layout.

Synthesis ran at 7.272 ns, so that the netlist and the outline stay those of
RTL freeze. Placement, the clock trees, repair and routing of both levels
ran at 6.25 ns, and the views were written from that build, the lane's by
the lane's flow and the top's with the 160 MHz constraints.

The corners are the kit's: slow at 1.08 V and 125 C, typical at 1.20 V and
25 C, fast at 1.32 V and -40 C. The SRAMs' fast views are at -55 C, because
the kit has none at -40 C. The kit's extraction rules are nominal only, so
the slow and fast parasitics take their capacitance 1.12 and 0.88 times.
Every timing view and SPEF of both levels, and of each ECO's database, is
written as sign-off times the layout: from one extraction with the via
resistance of the LEF, scaled to each corner, and each Liberty view from
its own corner's wires (``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``).

Each lane view was written in a session of its own corner, from
constraints without the neighbours' driving cell, which the timing model
would otherwise count into every arc. The top's synthesis and layout
stages, and those of every ECO, read the lane's views written on the
nominal wires, which the released layouts were made with and which keep
them rebuilding byte for byte (``build/zone_lane/layout/``). Against the
scaled views their clock-to-output at the slow corner is 33 to 58 ps
shorter. The top is signed off with the scaled views of all
three. Setup below is at the slow corner and hold at the worst corner. Hold
does not depend on the period, and each hold figure is the same at both
grades.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 14 24

   * - Timing
     - Setup slack, 137.5 MHz (ns)
     - Setup slack, 160 MHz (ns)
     - Hold slack (ns)
     - Run
   * - Top, mission mode
     - 1.121
     - 0.186
     - 0.082
     - sign-off of the top
   * - Top, shift mode
     - 6.444
     - 5.422
     - 0.082
     - sign-off of the top
   * - Lane, mission mode
     - 0.800
     - 0.421
     - 0.058
     - sign-off of the lane
   * - Lane, shift mode
     - 13.713
     - 13.713
     - 0.058
     - sign-off of the lane
   * - Both levels flat, mission mode
     - 1.022
     - 0.174
     - 0.095
     - ``make check-flat-timing``
   * - Both levels flat, shift mode
     - 6.436
     - 5.414
     - 0.095
     - ``make check-flat-timing``

The sign-off extracts the wires afresh. At 160 MHz its worst setup path at
the top is the enable of a clock gate in the record queue, the copy
``u_cell_copy7`` of the gate of ``queue_entry[0]``, from ``write_full`` of
the record FIFO, at 0.186 ns. The report of the top's final stage gives
the same path 0.174 ns. At 137.5 MHz
that path has 1.178 ns, and the worst is the idle scan input
``scan_in[7]`` into ``scan_in[1]`` of ``u_lane3`` in mission mode, at
1.121 ns, whose budget is half the period. The top's shift-mode figure is
the path from ``rst_smp_n`` to the clear pin of the second stage of
``u_rst_fifo_wr``, which is bounded by one clk_smp period in both modes.

In the lane the worst setup path at both grades runs from the input
``scan_en`` to the test enable of ``data_a1[12]``. The worst hold paths are
the same at both grades, from ``wave_number[9]`` of the rule stage to the
scan input of ``record_b_data[33]`` at the top, and from the input
``zone_wdata[20]`` to its input register in the lane, both at the fast
corner.

Resets
------

Each reset port is asserted asynchronously and released through a two-stage
synchronizer on its domain's clock, behind the clock multiplexer. Let R1 be
the first rising edge of the domain's clock after the port rises. The
domain's registers leave reset after edge R1+1, and the first transfer that
its ports accept is the one sampled at edge R1+2. Every ready and valid
output of a domain is low while the domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Port
     - Synchronizer and clock
     - Clears
   * - ``rst_smp_n``
     - ``u_rst_smp`` on clk_smp
     - the clk_smp domain of the top and of the four lanes, whose own ``rst_smp_n`` it drives
   * - ``rst_cfg_n``
     - ``u_rst_cfg`` on clk_cfg
     - the AXI4-Lite slave and the holding and committed settings
   * - ``rst_smp_n`` and ``rst_disp_n`` together
     - ``u_rst_fifo_wr`` on clk_smp and ``u_rst_fifo_rd`` on clk_disp, each fed by the two ports ANDed
     - the record FIFO's write and read sides

Either ``rst_smp_n`` or ``rst_disp_n`` therefore empties the record FIFO.
While ``scan_mode`` is 1, every synchronized reset is held inactive, so that
shift reaches every flop. Keep ``scan_mode`` at 0 in mission mode, and keep
the clocks running while you release the resets, since no domain leaves
reset without its clock's edges.

The interface requires no order of release. It gives the outcome of each
reset alone, in mid-traffic too, and a clk_smp reset keeps the configuration
and the zone bitmaps. Use this order at power-on:

1. Assert all three resets together.
2. Release ``rst_smp_n`` and ``rst_disp_n``, together or in either order.
3. Release ``rst_cfg_n`` with them or after them.
4. From software, wait until STATUS shows SMP_RESET and FIFO_RESET at 0 and
   STOPPED at 1 before you load the zone bitmaps, commit settings or set
   ENABLE.

Note that SMP_RESET and FIFO_RESET pass through synchronizers of the clk_cfg
domain, which leave reset at 0, so a read in the first clk_cfg cycles after
``rst_cfg_n`` is released can show them at 0 too early. STOPPED is a clk_smp
register that is 0 throughout a clk_smp reset, so wait for it as well.

If ``rst_cfg_n`` is released first, software can reach the registers while
the other domains are still in reset. A zone access then ends with SLVERR,
since the zone window is open only while STOPPED is 1, and a commit is
refused with SLVERR. If ENABLE is set before the FIFO's write side leaves
reset, every record that falls due is dropped and counted in CNT_DROPPED.
In releases 1.0 to 1.2 the queue sees ``rst_disp_n`` two clk_smp edges
after it is asserted, so a record that leaves the queue in those two cycles
is written into the FIFO and emptied with it, and is not counted. ECO 1
counts those records and resets the write side through the queue's
synchronizer (section `Functional ECO 1`_).

Functional ECO 2 enters ``rst_smp_n`` and ``rst_cfg_n`` in two steps on
their domain's clock, and needs both clocks running during either reset
(section `Functional ECO 2`_).

Scan
----

The block has twelve scan chains, two in each lane and four in the top.
Each chain stays within one functional clock tree, and the lane chains pass
through the top unchanged. The chains were stitched by location after the
first global placement. Neither level has a lock-up latch. The lane SRAMs
and the record SRAMs, which are clocked early, are on no chain. The two
reset synchronizer stages that are clocked early are on the top's clk_smp
chains, each right after its own first stage, and shift-mode hold around
them is met without a lock-up latch (sign-off of the top). The lengths are
from the stitch lines of each level's placement log, and ``make check-scan``
shifts the same lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 12 16

   * - Chain (scan_in, scan_out bit)
     - Level
     - Clock tree
     - Flops
     - Lock-up latches
   * - 0
     - ``u_lane0``
     - lane chain 0, on clk_smp from the top's trunk
     - 263
     - 0
   * - 1
     - ``u_lane0``
     - lane chain 1, on clk_smp from the top's trunk
     - 263
     - 0
   * - 2
     - ``u_lane1``
     - lane chain 0, on clk_smp from the top's trunk
     - 263
     - 0
   * - 3
     - ``u_lane1``
     - lane chain 1, on clk_smp from the top's trunk
     - 263
     - 0
   * - 4
     - ``u_lane2``
     - lane chain 0, on clk_smp from the top's trunk
     - 263
     - 0
   * - 5
     - ``u_lane2``
     - lane chain 1, on clk_smp from the top's trunk
     - 263
     - 0
   * - 6
     - ``u_lane3``
     - lane chain 0, on clk_smp from the top's trunk
     - 263
     - 0
   * - 7
     - ``u_lane3``
     - lane chain 1, on clk_smp from the top's trunk
     - 263
     - 0
   * - 8
     - top
     - clk_smp, behind ``u_clk_smp_mux``
     - 1,237
     - 0
   * - 9
     - top
     - clk_smp, behind ``u_clk_smp_mux``
     - 1,237
     - 0
   * - 10
     - top
     - clk_cfg, behind ``u_clk_cfg_mux``
     - 352
     - 0
   * - 11
     - top
     - clk_disp, behind ``u_clk_disp_mux``
     - 98
     - 0

Lane n takes ``scan_in[2n]`` and ``scan_in[2n+1]`` on its chains 0 and 1,
and returns them on ``scan_out[2n]`` and ``scan_out[2n+1]``. The block holds
5,028 scan flops (2,104 in the lanes and 2,924 in the top), and the longest
chain, 1,237 flops, sets the shift length.

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and run clk_scan with a
period of 40 ns or more. ``scan_mode`` selects clk_scan for all three trees
and holds every internal reset inactive. ``scan_en`` selects the scan input
of every flop and enables every clock gate. The constraints' shift mode
times the chains and the scan ports with 20 ns on each side of the pins. In
mission mode, hold both at 0.

Only the mission and shift modes are constrained. A capture cycle, with
``scan_mode`` at 1 and ``scan_en`` at 0, is not timed in this build, and no
test patterns were generated. The project's scan check
(``make check-scan``) shifts a pattern through all twelve chains of the
routed netlists in simulation.

Functional ECO 1
----------------

Release 1.3 carries functional ECO 1 of the top, ``zone_trigger_eco1``, an
edit of the released top's routed database. It changes the display reset of
the record FIFO as *Zone trigger engine interface* states: a display reset
reaches the FIFO's write side through the record queue's clk_smp
synchronizer, the records lost in its window are counted in CNT_DROPPED,
and ``rst_disp_n`` must stay low for at least one clk_disp cycle. The
ECO's views are written by ``make handoff`` into
``build/handoff/zone_trigger_eco1/``, under the top's file names.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - ECO 1 against release 1.2
   * - layout (GDS), database, netlist, SPEF
     - changed: 53 cells added and 7 removed in the strip of the record
       queue, 272 nets routed again; no other cell moved
   * - Liberty timing models of the top
     - written again from the ECO's database; the port arcs and checks
       follow the new routing
   * - scan chains
     - chain 9 (``scan_in[9]``) holds 1,241 flops, four more, and sets the
       shift length; the block holds 5,032 scan flops; the other eleven
       chains are unchanged
   * - resets
     - the write side of the record FIFO now takes ``rst_smp_n``'s
       synchronized reset ANDed with the queue's synchronized FIFO reset
       (held inactive in scan mode); the ports' reset behaviour is
       otherwise as above
   * - abstract (LEF)
     - the same pins, shapes and outline; the antenna areas of a few pins
       follow their nets' new routing
   * - constraints (SDC)
     - the same clocks, delays and exceptions; the register that each port
       budget refers to is chosen again from the ECO's arrivals
   * - outline, pins, supply straps, clock trees and their insertion
       delays, the lane and its views
     - unchanged; the frozen check of both ECO configurations found no
       change of ports, pins, pin order, outline or clock tree other than
       the four new sinks, and the latest clk_smp arrival is 2.394 ns
       against 2.391 ns

Functional ECO 2
----------------

Functional ECO 2 of the top, ``zone_trigger_eco2``, is an edit of ECO 1's
routed database. It changes how ``rst_smp_n`` and ``rst_cfg_n`` are
asserted, as *Zone trigger engine interface*, section *Resets of clk_smp and
clk_cfg since functional ECO 2*, states. Each domain is stopped on its own
clock and cleared three edges later, the AXI4-Lite readies and valids and
``zone_event`` are gated at the port by their reset pin and the sequencer's
first stage and stop, and the record FIFO
is reset from the clk_smp stop. Its configurations are ``zone_trigger_eco2``
and ``zone_trigger_eco2_160``. The figures that the table leaves out are in
the run record of functional ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - ECO 2 against release 1.3 (ECO 1)
   * - layout (GDS), database, netlist, SPEF
     - changed: the sequencers' new flops, the port gates and the gates that
       qualify the readers between the two domains; the cells added and
       removed and the nets routed again are in the run record
   * - Liberty timing models of the top
     - written again from ECO 2's database; the port arcs and checks follow
       the new logic and routing, and ``rst_cfg_n`` now reaches the five
       gated AXI4-Lite outputs and ``rst_smp_n`` reaches ``zone_event``
       through a gate
   * - scan chains
     - the three new flops of each sequencer join a chain of their own
       clock; the chain lengths and the shift length are in the run record
   * - resets
     - ``u_rst_smp`` and ``u_rst_cfg`` keep their names and become
       sequencers; their clears drive the same clear pins as before;
       ``rst_smp_n`` and ``rst_cfg_n`` reach only the first stage of their
       sequencer and the port gates; the record FIFO's two synchronizers
       take the clk_smp stop ANDed with ``rst_disp_n`` in place of
       ``rst_smp_n``
   * - constraints (SDC)
     - the same clocks, delays and exceptions; the register that each port
       budget refers to is chosen again from ECO 2's arrivals
   * - outline, pins, supply straps, clock trees and their insertion
       delays, the lane and its views
     - unchanged, but for the new flops on existing leaves of the clk_smp
       and clk_cfg trees, whose arrivals are in the run record

The chip must now provide the following:

* clk_smp and clk_cfg running while either ``rst_smp_n`` or ``rst_cfg_n``
  is low, and at power-on for at least five edges of each clock with both
  resets low, since the sequencers' flops have no reset of their own. Until
  then every output other than the six gated ones is unknown.
* Both resets held low together for at least 12 clk_smp periods after
  ``rst_cfg_n`` falls, at power-on and whenever the chip resets both, so that
  the clk_cfg clear acts before the clk_smp domain loads its setting bank.
* Each reset pulse as long as the interface's section *Pulse width* asks,
  one period of the reset's clock plus the first stage's setup and hold for
  a certain reset. A pulse shorter than four periods delays the first edge
  at which the ports accept a transfer or a sample block, and you must offer
  none before it.
* The input delays of `Port budgets`_ at a reset too, on ``smp_valid`` and
  the AXI4-Lite valids as on every other input, because the input registers
  run until the clear. A neighbour that clears its output registers
  asynchronously must take its reset through its own synchronizer.

ECO 3
-----

ECO 3 of the top, ``zone_trigger_eco3``, is built in two steps. The first
puts spare cells into ECO 2's routed database. The second makes the ECO's
two fixes in metal and vias alone, on spare cells. Release 1.5 therefore
differs from release 1.4 in its base layers by the spare cells and their
ties, and the metal-only edit is proved against the spare base, not against
release 1.4. The lane has no spare cells, so a fix of the lane still needs a
change of its base layers. Its configurations are ``zone_trigger_eco3`` and
``zone_trigger_eco3_160``, and the spare base is judged by
``zone_trigger_spares``.

The spare cells stand in 26 clusters, one per 500 logic cells of the top (2%
of its 13,089 logic cells, buffers, delays, ties and antenna diodes left
out). Each cluster has ten spare cells and three tie cells of its own. The
clusters lie on three lines across the top's standard-cell strip, 83 um
apart, at a pitch of 342 um, halved to 171 um over the control registers,
the setting banks, the reset sequencers and the record queue, where ECOs 1
and 2 landed. One more cluster stands at the ``zone_event`` port. The two
kinds of cluster alternate along the lines:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Cells
   * - 0
     - ``nand2_1``, ``nand2b_1``, ``nor2_1``, ``nor2b_1``, ``and2_1``,
       ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``inv_2``, ``mux2_1``
   * - 1
     - ``nor2b_1``, ``nand2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``inv_2``,
       ``buf_2``, ``buf_8``, ``dlygate4sd3_1``, ``sdfrbpq_1``

The mix follows the cells that ECOs 1 and 2 added: mostly two-input gates,
many of them with one inverted input, AOI and OAI gates, buffers for the
clock gates' enables and a few flops. Every spare's name starts with
``spare_`` and gives its cluster, its place in the cluster and its cell (for
example ``spare_03_7_buf_8``). The tie cells are ``spare_NN_tielo_0``,
``spare_NN_tielo_1`` and ``spare_NN_tiehi_2``. A flop's reset is tied high
and its clock, data and scan pins are tied low, so no spare flop loads a
clock tree. The other inputs fill the two low ties first, and the rest go to
the high tie, at most eight pins a tie. Every spare output is open.

A later metal-only fix uses the spares as ECO 3 did:

* Map each new gate onto the nearest free spare of its function, or onto a
  mux or a gate with one input tied, which covers it.
* Take the spare's used inputs off their ties and connect them, and connect
  its output. Tie any input left over to the level that the cover needs.
* Drive a net of more than two loads through a spare buffer, since the
  spare gates are of the weakest drive, and read a net that would pass
  eight loads through a spare buffer of its own.
* Give a register a later clock edge through a spare buffer or delay cell on
  a net of its tree, one that makes no other register of the tree later.
* Join a spare flop that a fix uses to a scan chain of its clock, so that the
  scan check finds it on a chain.

The figures of the spares that ECO 3 used are in its run record.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - ECO 3 against release 1.4 (ECO 2)
   * - layout (GDS), database, netlist, SPEF
     - changed: the spare clusters and their ties in the base layers, and
       in metal the spares that carry the fixes, the moved clock pin and
       the rerouted nets
   * - Liberty timing models of the top
     - written again from ECO 3's database
   * - scan chains
     - unchanged; the spare flops are on no chain and their clock pins are
       tied
   * - resets
     - as after functional ECO 2; the setting banks reload from the reset
       sets when the clk_cfg domain leaves reset, as *Zone trigger engine
       interface*, section *Resets of clk_smp and clk_cfg since ECO 3*,
       states
   * - constraints (SDC)
     - those of functional ECO 2
   * - clock trees
     - ``u_rst_cfg.stop_q`` and ``u_rst_cfg.open_q`` take their clock
       through the spare delay cell ``spare_03_8_dlygate4sd3_1`` from the
       clk_cfg trunk, and arrive with the rest of the core group

The chip's requirements are those of functional ECO 2 but one: ECO 3 needs
no joint reset pulse. You can assert and release ``rst_smp_n`` and
``rst_cfg_n`` in either order, apart or overlapping, and each needs only
the low time of the interface's section *Pulse width*.

Functional ECO 4
----------------

Functional ECO 4 of the top, ``zone_trigger_eco4``, edits ECO 3's routed
database and is the one handed over. At a clk_smp reset alone the record
FIFO's read side enters reset on clk_disp edges, so that ``rec_valid``
changes only just after a clk_disp edge, and the register of ``zone_event``
takes no event from the first edge that sees the clk_smp stop, with no gate
at the port, so that it changes only just after a clk_smp edge. *Zone trigger engine interface*, section *Resets of
clk_smp and clk_cfg since functional ECO 2*, gives the edges. Its
configurations are ``zone_trigger_eco4`` and ``zone_trigger_eco4_160``.

The edit adds one flop, the FIFO's run flop, and eight gates. Five gates
stand in the west of the standard-cell strip, among the reset
synchronizers, the control registers and the register of ``zone_event``
that they serve. The stop reaches
``write_full`` through an AND-OR on the site of the compare's AND that it
replaces, and the other two gates stand at the nearest free sites. The
spare cells of ECO 3 are kept.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - ECO 4 against release 1.5 (ECO 3)
   * - layout (GDS), database, netlist, SPEF
     - changed: the new cells in the base layers, the old write-side reset
       gate and its buffers and the compare's last AND removed, and the
       touched nets rerouted
   * - Liberty timing models of the top
     - written again from ECO 4's database, on sign-off's wires
   * - scan chains
     - the new flop joins a clk_smp chain after a flop with setup slack to
       spare
   * - resets
     - as after ECO 3, but for the record FIFO and ``zone_event`` at a
       clk_smp reset; ``rst_disp_n`` and ``rst_cfg_n`` are unchanged at the
       ports
   * - constraints (SDC)
     - those of functional ECO 2 without the bound from ``rst_smp_n`` to
       ``zone_event``, whose path is gone
   * - clock trees
     - the new flop is a new sink of the clk_smp tree

The chip's requirements are those of ECO 3, and one more: clk_disp must run
at a clk_smp reset for the record FIFO to be emptied and to run again
afterwards. While it stands still, the queue keeps four records and drops
and counts the rest.

Power
-----

The block has one supply, VDD at 1.2 V, and one ground, VSS. Its supply pins
are its TopMetal2 straps, which your grid joins from above. The straps of
each net are 60 um apart, and VDD and VSS alternate 30 um apart. The figures
are from the top's final DEF and the lane's abstract.

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - Net and level
     - Layer
     - Width (um)
     - Shapes
   * - VSS, top pins
     - TopMetal2
     - 4.00
     - 24 straps east to west at y 27.56 + 60 k, x 4.80 to 2,958.72
   * - VDD, top pins
     - TopMetal2
     - 4.00
     - 23 straps east to west at y 57.56 + 60 k, x 4.80 to 2,958.72
   * - VDD and VSS, top
     - TopMetal1
     - 2.20
     - north to south, 30 um apart for each net
   * - VDD and VSS, top
     - Metal5
     - 1.80
     - east to west, each net every 52.92 um, each strap over a rail of its own net
   * - VDD and VSS, top
     - Metal1
     - 0.44
     - cell rails
   * - VDD, lane pins
     - TopMetal1
     - 2.20
     - 23 straps north to south at x 23.80 + 30 k in the lane
   * - VSS, lane pins
     - TopMetal1
     - 2.20
     - 24 straps north to south at x 8.80 + 30 k in the lane

The top joins each lane's TopMetal1 supply pins from its TopMetal2 straps
with vias alone (437 on VDD and 456 on VSS for each lane, in the top's
floorplan log). Each record SRAM's upright Metal4 supply pins (VDD!,
VDDARRAY! and VSS!) are crossed by Metal5 stripes, 1.80 um wide at a 12 um
pitch, which the top's TopMetal1 straps join. In each lane the SRAMs are
turned a quarter, so that their Metal4 stripes run east to west, and the
lane's TopMetal1 straps reach them through via stacks. VDDARRAY! is tied to
VDD at both levels.

Static drop
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 28

   * - Level
     - Grade
     - VDD (%)
     - VSS (%)
     - Limit (%)
     - Run
   * - zone_lane
     - 137.5 MHz
     - 0.041
     - 0.024
     - 1.5
     - sign-off of the lane
   * - zone_trigger
     - 137.5 MHz
     - 0.046
     - 0.048
     - 1.5
     - sign-off of the top
   * - lane and top added
     - 137.5 MHz
     - 0.087
     - 0.072
     - 3.0
     - the two runs above
   * - zone_lane
     - 160 MHz
     - 0.048
     - 0.028
     - 1.5
     - sign-off of the lane
   * - zone_trigger
     - 160 MHz
     - 0.053
     - 0.054
     - 1.5
     - sign-off of the top
   * - lane and top added
     - 160 MHz
     - 0.101
     - 0.082
     - 3.0
     - the two runs above

The 3% limit on each rail is shared equally between the lane and the top,
because the two drops add. Each drop is static, at the power of the bench's
workload at the typical corner, which is 8.448 mW for the block at
137.5 MHz and 9.731 mW at 160 MHz, with each lane counted at the 0.554 or
0.645 mW of its own run. The sign-off feeds each net with ideal supplies at
its own pin shapes, over the whole length of every TopMetal2 strap at the
top and of every TopMetal1 pin in the lane. The figures therefore leave out
everything between your supply and the block's straps.

The project's check (``make check-ir``) adds the worst rail of each level,
0.041% and 0.048% at 137.5 MHz and 0.048% and 0.054% at 160 MHz, which it
prints rounded as 0.09% and 0.10% against the 3% limit.

Your grid must feed every TopMetal2 strap along its length. Add the drop of
your own grid, from the bumps or pads to the straps, to the block's 0.09%
at 137.5 MHz or 0.10% at 160 MHz, and keep the total within your rail's
limit. Current density was not checked.

What was checked
----------------

The table lists what the sign-off command of each level and the project's
own checks ran at each grade, and what they left out. The notes come from
the sign-off output of each level.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Check
     - What ran
     - What did not
   * - DRC, top
     - the kit's KLayout deck (590 rules) on the merged GDS; the lanes and the record SRAMs as black boxes, each lane's layout counted by the lane's own run on the same GDS; no marker
     - the kit's extra rules, left out as at a release because the top holds over 10,000 cells; density
   * - DRC, lane
     - the kit's deck with its extra rules (862 rules); the lane SRAMs as black boxes; no marker
     - density
   * - LVS, top
     - the extracted GDS against the routed database, 34,211 instances, 18,514 nets and 250 ports; lanes and record SRAMs compared at their pins; no open or short
     - the inside of the kit SRAMs
   * - LVS, lane
     - 30,183 instances, 4,451 nets and 145 ports; lane SRAMs compared at their pins
     - the inside of the kit SRAMs
   * - Antenna
     - the technology LEF's rules at each level; no violation
     - inside a lane as the top sees it, beyond what the lane's abstract states
   * - Static drop
     - typical-corner workload power at each grade, ideal supplies at every pin shape of each level
     - bumps or pads, your grid, dynamic drop, current density
   * - Timing, sign-off
     - extracted afresh, slow, typical and fast, mission and shift modes, at each grade's periods; the lanes by their Liberty views as given
     - paths inside the lanes; capture
   * - Timing, flat
     - both routed netlists with their extracted wires, slow and fast, mission and shift modes, at 7.272 and 6.25 ns (``make check-flat-timing``)
     - the typical corner
   * - Equivalence
     - the routed netlist against the synthesized one, and that against the RTL, with ``scan_en`` and ``scan_mode`` at 0; 68 of 9,803 compare points of the RTL comparison rest on random runs of 20,000 cycles rather than a proof
     - the scan outputs
   * - Crossings
     - the structure of each crossing into clk_disp and of the reset synchronizers; clk_smp and clk_cfg left to timing as related clocks
     - crossings inside the record SRAMs; Gray coding and data stability, left to the bench; shift mode
   * - Bench
     - the 12 runs on the RTL at each grade's periods, with ``reset_disp_160`` in place of ``reset_disp`` at 160 MHz
     - the project's own benches, which sign-off does not run (``wave_number``, ``zone_access``; run in CI at both grades)
   * - Gate simulation
     - the bench's 12 runs on the synthesized and on the routed netlist at each grade's periods, from three random starts and from all ones, cells from Liberty without delays, ``scan_en`` and ``scan_mode`` held at 0
     - timing simulation
   * - Power
     - the workload on the routed netlist at the typical corner at each grade, 63,333 pins annotated; each lane counted at its own run's figure
     - glitches; the slow and fast corners
   * - Scan
     - shift through all twelve chains of the routed netlists in simulation (``make check-scan``)
     - capture; test patterns

Several figures rest on a view rather than on layout. The top's sign-off
timing sees each lane through its Liberty views, and the lane rows of the
insertion table come from the lane's slow view. The flat timing check reads
both levels' routed netlists and covers the paths inside the lanes. Power
and the static drop rest on the typical corner alone, with each lane
counted at its own run's power. DRC and LVS of the top take each lane as a
black box, passed by the lane's own run on the same GDS.

Release 1.2 gave SIGNOFF PASS at both grades and both levels, the lane
with 29 checks and the top with 30 at each, and all nine project checks
passed at both grades; ``signoff run --release`` passed on all four
configurations. The flat timing and static drop checks ran at both grades.
The clock checks (insertion, skew and schedule) ran at 6.25 ns alone, since
no arrival depends on the period.

Release 1.1 left the 160 MHz grade open on the bench's ``reset_cfg`` run,
which asserted ``rst_cfg_n`` at a falling clk_smp edge and checked the AXI
outputs in the same time step, before the block's asynchronous reset had
acted. The bench of release 1.2 asserts its resets a quarter period after
that edge; the layouts are release 1.1's, byte for byte.

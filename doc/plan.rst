Zone trigger engine plan
========================

The zone trigger engine tests the displayed waveform of one channel against
two drawn zones, A and B, and raises ``zone_event`` when a zone's rule is
broken. It takes four 8-bit samples in every clk_smp cycle (550 MS/s at
137.5 MHz, 640 MS/s in the 160 MHz grade), draws them onto a raster of ROWS rows by 1,024 columns, and tests
up to four completed columns a cycle against the zone bitmaps. The bitmaps
are held in sixteen 256x64 SRAMs spread over four lane partitions. Violation
records go to two 256x32 two-port SRAMs that the display processor reads on
its own clock. The design is built in IHP SG13G2 as one top level,
``zone_trigger``, with four placements (``u_lane0`` to ``u_lane3``) of one
hardened partition, ``zone_lane``.

You find the ports, registers and the behaviour that software and the
neighbouring blocks see in ``doc/interface.rst``. This page covers the
pipeline, the clocks, the floorplan and the power grid, and how the design
is verified.

Units
-----

========================= ========== ==========================================
Unit                      Level      Work
========================= ========== ==========================================
sample_input              top        registers the sample block at the pins
sample_map                top        row of each sample, 42-bit phase, column
column_split              top        segment midpoints, column runs of a block
column_extent             top        open-column accumulator, completed columns
request_crossbar          top        column c to lane c mod 4, word c / 4
zone_lane                 partition  four 256x64 SRAMs, mask, hit, first, last
result_align              top        lane results, alignment of column 1,023
zone_rule                 top        column-order merge, rules, holdoff, event
record_queue              top        four records ahead of the FIFO
record_fifo               top        256 records across to clk_disp
control_regs              top        AXI4-Lite registers on clk_cfg
setting_banks             top        two setting banks, commit
zone_access               top        zone window into the lanes
event_counters            top        the six counters
========================= ========== ==========================================

Pipeline and latency
--------------------

The latency is counted from the edge that registers the sample block that
completes the violating column to the edge that drives ``zone_event``. A
column's extent is final only with that block, because the block holds the
first sample of the next column, or ends the waveform. For a must rule the
block is the waveform's last. The latency is 14 clk_smp cycles for every
event, at every step.

==== ========= ======= =================================================
Edge Stage     Level   Work
==== ========= ======= =================================================
0    input     top     sample block registered at the pins
1    map 1     top     gain products, phase of each sample
2    map 2     top     offset, clamp, column of each sample
3    split     top     segment midpoints, column runs within the block
4    extent    top     open-column accumulator, completed columns
5    request   top     crossbar, one request register beside each lane
6    lane in   lane    request registered inside the lane boundary
7    read      lane    macros capture the address
8    data      lane    macro outputs registered beside each macro
9    encode    lane    mask, per-macro hit, first and last
10   lane out  lane    zone combine, result register at the boundary
11   result    top     result register beside each lane
12   align     top     results wait a cycle, except column 1,023
13   rule      top     column-order merge, rules, holdoff
14   event     top     ``zone_event`` register beside the east pin
==== ========= ======= =================================================

Column 1,023 completes with the waveform's last block together with up to
four other columns, one of which is in lane 3. It is therefore issued in the
next cycle, when lane 3 is always free, because the first block of a new
waveform completes at most columns 0 to 2. Every other column waits one
cycle at edge 12, so that each rule-stage cycle holds exactly one block's
columns and every event keeps the same latency.

The open column is held in a one-cycle accumulator at edge 4, because the
next block can continue it. This is the tightest loop of the design. The
split stage prepares each sample's contribution and the column runs of the
block, so that edge 4 only merges.

The lane registers every input just inside its boundary and drives every
output from a register, so the four placements see the same boundary timing
whatever their distance from the crossbar. If a stage must be given up for
timing, the request register beside each lane is the one to drop.

Settings
~~~~~~~~

Each waveform is handled with one set of settings at every stage. Software
writes a holding set and commits it. The commit copies it into the spare one
of two banks in the clk_smp domain, and the start marker of the next
waveform selects that bank and carries the choice down the pipeline. The
switch comes at edge X+1, X being the edge that registers the start marker,
and the bank that the previous waveform used stays untouched at edges X+2 to
X+17. That window covers the 14-cycle pipeline and the late column 1,023, so
a commit in it is refused and software retries.

Clocks
------

============ ========== ========== ==================================== =========
Clock        137.5 MHz  160 MHz    Source                               Group
============ ========== ========== ==================================== =========
clk_smp      7.272 ns   6.25 ns    chip clock generator                 core
clk_cfg      14.544 ns  12.5 ns    clk_smp divided by 2, edges aligned  core
clk_disp     10.0 ns    10.0 ns    display processor                    display
clk_scan     40.0 ns    40.0 ns    test pin, shift only                 test
============ ========== ========== ==================================== =========

The constraints take the grade from the clk_smp period, which each sign-off
configuration gives its modes as ``CLK_SMP_PERIOD`` and the flow passes in
its environment. Every figure that follows the period is derived from it:
clk_cfg at exactly twice clk_smp, setup uncertainty at 3% of each period
rounded up to the next 10 ps, and the bounds on the Gray pointers and on the
reset ports at one clk_smp period, so that two bits of a pointer are never
in flight together at either grade. The specification's clk_cfg period is
14.545 ns at most at 137.5 MHz. The constraints use 14.544 ns, exactly twice
clk_smp, because the timer would otherwise see the two clocks drift apart by
1 ps a cycle and time the crossings against edges a picosecond apart.

Setup uncertainty is then 0.22 and 0.44 ns at 137.5 MHz, 0.19 and 0.38 ns at
160 MHz, 0.30 ns on clk_disp and 1.20 ns on clk_scan. Hold uncertainty is
50 ps. On-chip variation is 5% early and late on cells and
nets. clk_smp and clk_cfg are timed together. clk_disp is asynchronous to
both, and only the record FIFO crosses, by Gray-coded pointers and two-stage
synchronizers. The lanes take only clk_smp.

In ``shift`` mode, ``scan_mode`` selects clk_scan at a clock multiplexer
ahead of each functional clock tree, and ``scan_en`` is 1. Each scan chain
stays within one functional tree. There are two chains in each lane and four
in the top (two on clk_smp, one on clk_cfg and one on clk_disp), twelve in
all. The lane chains pass through the top unchanged.

Clock distribution
~~~~~~~~~~~~~~~~~~

The top's clk_smp is distributed in two levels, as the article "Optimizing
clock tree distribution in SoCs with multiple clock sinks" describes in its
sections "1st level clock tree" and "Top level clock planning". A balanced trunk
runs from the clk_smp multiplexer at the south centre, along the strip below
the lanes, to each lane's clock pin at the middle of its south edge, and to
three leaf points in the top strip. Local trees then reach the registers at
each level. The top's leaf trees are padded to the arrival at the lane
registers, so that paths across a lane boundary see only unscheduled skew.
clk_cfg and clk_disp are built to the same arrival, so that clk_scan, which
enters ahead of all three trees in ``shift``, reaches every register within
the skew limit.

clk_disp has a short trunk of its own, buffers at most 300 um apart from its
multiplexer to the middle of its sinks in the south-east, because a tree
built from the multiplexer alone arrived 0.45 ns after the clk_smp groups.
The trunk buffers are placed by script, and the trunk wires are double
width and double spacing.

The sinks of each clock gate are split into clusters at most 250 um across,
and each further cluster gets a copy of the gate at its middle, so that no
gated tree runs far from its gate. The tree builder drives the record SRAMs'
clock pins from near its root, about 0.6 ns ahead of their registers. The
read clock (B_CLK) is padded with delay cells to the mean arrival of the
clk_disp registers. The write clock (A_CLK) keeps its lead as a scheduled
group, and is padded only where it would arrive ahead of its plan. The
second stages of the two clk_smp reset synchronizers whose resets cross the
die, ``u_rst_smp`` (the lanes and the top) and ``u_rst_fifo_wr`` (the record
FIFO's write side), take their clock from the root of their leaf tree,
padded to their plan.

The budgets were planned with lanes of 12,000 cells. The lanes came out at
2,400 cells, so both halves of the path to a lane register are shorter than
planned, and every tree is built to the lanes' arrival instead of 3.2 ns.
The routed figures below are those of release 1.1, from the top's table of
arrivals at its final stage, and for the unscheduled registers from the flat
skew check, which leaves the scheduled groups out.

========================================== ================ ===================
Budget (slow corner, routed)               Plan             Routed
========================================== ================ ===================
Multiplexer and trunk to a lane clock pin  about 1.6 ns,    1.09 to 1.10 ns
                                           equal within
                                           50 ps
Lane pin to lane registers                 about 1.6 ns     1.01 ns
Unscheduled registers of every tree        3.2 ns           2.07 to 2.41 ns
Skew within a group                        at most 0.6 ns   see ``make
                                                            check-skew``
Any clk_smp sink, offsets included         at most 5.1 ns   see ``make
                                                            check-insertion``
========================================== ================ ===================

Scheduled offsets
~~~~~~~~~~~~~~~~~

An offset is a group's mean arrival minus the mean arrival of the
unscheduled registers of its clock, at the slow corner in the routed
database. Each is at most 1.5 ns and must lie within 150 ps of plan in every
placement. An early group takes time from the paths that its pins capture
and gives it to the paths that they launch, and the reverse for hold, so
each row names the path that pays for the offset and the group's hold cost,
the worst hold or removal slack of the paths that its pins capture or
launch. The routed figures are those of release 1.1 (``make check-schedule``
and ``make skew-table``).

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 30 18 18

   * - Group
     - Level
     - Plan
     - Reason
     - Limiting path, setup at 137.5 and 160 MHz
     - Routed offset; hold cost at slow and fast
   * - A_CLK of the lane macros
     - zone_lane
     - -0.70 ns
     - The macro's clock-to-output is 5.2 ns at the slow corner, which leaves about 1 ns on the read path to the data registers. The address path from the lane input register has more than 3 ns to spare.
     - address and write into the macros, +3.648 and +2.656 ns
     - -0.683 to -0.692 ns in the placements; +0.253 and +0.095 ns
   * - A_CLK of the record SRAMs (write clock)
     - zone_trigger
     - -0.60 ns
     - The write pins' hold time is 0.9 to 1.0 ns at the slow corner. Padded to its registers' mean, the write clock took about 0.9 ns of hold cells on the write data, which is on its setup path.
     - write data, address and enables into the SRAMs, +1.261 and +0.269 ns
     - -0.579 ns; +0.345 and +0.119 ns
   * - Reset release (``u_rst_smp``, ``u_rst_fifo_wr``)
     - zone_trigger
     - -0.50 ns
     - The second stages of the synchronizers that release the lanes and the record FIFO's write side drive the far lanes and the write pointers through long repeater chains. Recovery into lane 3 and the write pointers missed at 6.25 ns, while removal had 0.31 ns to spare.
     - removal of the released registers at the fast corner, +0.219 ns at both grades
     - -0.562 ns; +0.622 and +0.219 ns

One partition master serves all four placements, so its offsets are set
inside the lane against its own clock pin, and the trunk delivers the same
arrival to every lane pin. The lane's clock stage sizes the first inverter
of each macro branch so that the offset comes within about 60 ps later than
plan at the clock stage, since the routed wires and the placements take that
much off it. The scan chains take each group's flops where their place puts
them, and shift-mode hold is repaired on every chain, so a chain that passes
from an earlier group to a later one keeps its hold by repair, without a
lock-up latch.

Speed grades
~~~~~~~~~~~~

The block is offered at two grades from one layout: 137.5 MHz, the released
grade, and 160 MHz for a chip that runs its acquisition clock faster. The
faster grade keeps every other figure: the port budgets in ns, the latency
of 14 cycles, the outline, the hold-cell budget, the static drop, and the
skew and insertion limits. Each level has one sign-off configuration a grade
(``zone_lane`` and ``zone_trigger``, ``zone_lane_160`` and
``zone_trigger_160``), each with its own design file, whose clocks and
bench runs give the grade's period, and all four judge the same GDS.

Synthesis runs at the released period, so that the netlist and the outline
stay those of RTL freeze. Placement, the clock trees, repair and routing run
at 6.25 ns, and timing closed there holds at 7.272 ns, while hold does not
depend on the period. The bench runs at each grade's period. The model
counts the display reader's pace in ns, so that one case, ``reset_disp``,
has a folder of its own at 160 MHz (``tests/cases/reset_disp_160``), whose
clk_disp reset waits 14 cycles longer for the two records that the slowest
reader takes. The other eleven cases are the same at both periods.

The one-cycle loops (the column-extent accumulator, the phase accumulator,
the holdoff counters and the record FIFO's full flag) were timed at 6.25 ns
on the released placement before anything else, and each had time to spare
(``make loop-timing``), so no stage needed restructuring. The paths that
missed were long nets behind small drivers, which the stages now size by
keeping slews under 0.75 ns, and three clock groups are scheduled, as the
table above gives. The run record of the 160 MHz grade has the figures.

Floorplan
---------

Utilization is standard-cell area plus macro area over the area that the
level places them in: the lane's core, and at the top the core less the lane
outlines. The starting figures are 52% in the lane and 54% at the top.

No signal can cross a lane macro below Metal5, since Metal1 to Metal3 are
blocked over its whole area and its own supply stripes fill Metal4. Every
macro's pins must therefore face a band of logic. In each lane the four
macros are turned a quarter, each 118.78 um wide and 784.48 um tall with its
pins on a long side, and form two facing pairs across the north of the lane.
Zone A's pair faces one vertical band of 105 um, and zone B's pair
another. Each band holds its pair's data registers, masks and encoders, and
opens south into the lane's main region, which holds the boundary registers,
the zone combine and the rest of the logic. The zone read register, whose
word comes from all four macros, is held under the inner pair, between the
bands. Lane pins are on the south edge only.

The die is a rectangle with the four lanes in a row along the north, channels
of 29.76 um between them, and a strip south of them for the top's own logic.
The channels have no rows, because no wire needs to cross them and cells
placed there draw wires into their mouths.
In that strip, the input registers sit by the sample pins, the mapping and
extent pipeline west of centre, the crossbar at the centre, and the request
and result registers of each lane under that lane's pins. The trigger is
east of centre, the record SRAMs and their read logic in the south-east by
the record pins, and the ``zone_event`` register by the east pin.

.. image:: zone_lane.png
   :width: 300
   :alt: The routed lane

The routed lane: zone A's pair of macros on the west, zone B's on the east,
each around its band of data registers and encoders, and the boundary
logic in the south. Wires reach across the inner macros on Metal5.

Outline
~~~~~~~

The outline was fixed at RTL freeze from each level's netlist after the scan
swap, so that the scan flops' extra area is counted. The lane's width is set
by the four turned macros, two bands of 105 um and the 5 um keep-outs
beside them, each macro on the site grid. Its height then gives 52% over the core. The top's width is
set by the row of four lanes and three channels of 29.76 um (30 um rounded
down to the site grid), and its height gives 54% over the core less the lane
outlines. Heights are whole rows of 3.78 um, and the die adds margins of
4.80 um east and west and 7.56 um north and south.

============================== ============================== ===============================
Figure                         Lane                           Top
============================== ============================== ===============================
Standard cells after the swap  2,346 logic cells, 50,351 um2  11,985 logic cells, 272,612 um2
Macros                         4 x 93,180 um2 = 372,722 um2   2 x 96,267 um2 = 192,533 um2
Area to place at 52% / 54%     813,603 um2                    861,380 um2 besides the lanes
Core width                     706.56 um                      2,953.92 um = 4 lanes + 3 x 29.76 um
Core height                    1,152.90 um                    1,425.06 um, a strip of 257.04 um
Starting utilization           51.9%                          53.9%
Die                            716.16 x 1,168.02 um           2,963.52 x 1,440.18 um
Die area                       836,489 um2                    4,268,004 um2
============================== ============================== ===============================

The accepted band of the die's aspect ratio is 1.8 to 2.2:1 with the long
edge south, and the die is 2.06:1. The lane holds 2,346 logic cells against
the 12,000 first planned, because its work is four memories, their data
registers and encoders, and ROWS, which only sets the top's clamp, cannot
move it. The small lanes are therefore made narrow and tall, with bands as
narrow as their pins and wires allow, rather than padded. The bands were
narrowed from 140 um to 105 um once the band's contents were counted (the
run record of the outline has the figures).

The cell plan is corrected to match: the lane about 2,400 logic cells and
the top about 12,000, against which the netlists' counts are given. The
specification's ceiling of 24,000 cells at each level, twice the first
estimate, is unchanged.

On the south edge, from west to east, are the sample pins, the clocks,
resets and test pins, the AXI4-Lite pins and the record pins, each interface
in its neighbour's port order. ``zone_event`` is on the east edge. The record
SRAMs fill the south-east corner, so the record and AXI4-Lite pins lie west
of them, the record pins 50 um clear of their corner, and no wire has to
cross an SRAM. The test pins then sit just west of the AXI4-Lite pins. Each
SRAM's pin edge is set just above a boundary of the global router's 7.2 um
gcells, and the west edge of the western one just short of one, since a
gcell that such an edge cuts keeps too few tracks for the wires past it.

RTL freeze
----------

The RTL is frozen at the commit that fixed the outlines (its message says
so). Both levels were then routed and signed off from it, and the runs called
for no change to it: the two faults that the first sign-off runs found were
in the testbench and in the flow. A later change to the RTL needs a reason
from a report, a review or a failing test, and the floorplan scripts warn
when the netlist asks for another outline.

Power
-----

The lane grid is on Metal5 and TopMetal1, with its supply pins on TopMetal1.
Once a macro is turned, its Metal4 VDD, VDDARRAY and VSS stripes run east to
west, and TopMetal1 straps that cross them reach them through via stacks.
Lane signals stay on Metal1 to Metal5. The top routes signals up to
TopMetal1, and its TopMetal2 straps, the chip's power, join the lanes'
TopMetal1 pins and its own TopMetal1 and Metal5 straps. The static drop
limit of 3% per rail is shared equally, 1.5% in the lane and 1.5% at the
top, because the two drops add.

Verification
------------

The reference model (``model/zone_model.py``) computes, from the settings,
the bitmaps and the sample stream, every lane result, event, record and
counter. ``model/make_cases.py`` writes the stimulus and the expected results
into ``tests/cases/``, and the top-level testbench plays them and compares
at the ports. The lane is tested where it stands, as ``dut.u_lane0`` to
``dut.u_lane3``.

Top closure: outline, pins, global routing, clock gates and the display clock
=============================================================================

The top signed off on an outline that missed the specification and with
three fixes made away from their cause: a 0.15 ns hold margin on every
endpoint, a clk_disp group 0.969 ns wide, and 56 overflowing gcell edges
that only detailed routing cleared. Each item below was traced to its
cause and the top rebuilt from the stage that changed.

Outline and pins
----------------

The floorplan now swaps the flops before it sizes the core, so the top
starts at 53.9% against 54% (58.8% before), and it rounds the channels down
to the site grid, 29.76 um (30.24 um before). With the narrower lanes the
die is 2,963.52 x 1,440.18 um, 2.06:1 (``runs/lane-outline.rst``).

The narrower die broke the pin plan. The AXI4-Lite pins no longer fit
between the test pins and the record SRAMs, and the script's step between
them came out negative (about -0.1 um), so the router's pin placer spread
them among the test pins. The record pins had stood under the SRAMs, and
their wires crossed the SRAMs, which block Metal1 and Metal3 and most of
Metal2. The record pins and the AXI4-Lite pins now lie west of the SRAMs,
the record pins 50 um clear of their corner, and the test pins just west
of the AXI4-Lite pins. The top's floorplan check in CI now holds the
channels, the aspect ratio band (1.8 to 2.2:1), the pin edges and order,
the lane order and orientation and the starting utilization; it fails on
eleven damaged copies and on the earlier floorplan (30.24 um channels,
2.54:1, 58.8%).

Global routing
--------------

Each run below is the first global route of the top, Metal2 with 0.3 held
back, and counts overflowing gcell edges.

======================================================== ======== =========================
Change                                                   Overflow Where
======================================================== ======== =========================
Before (the signed-off layout)                           56       --
New outline, AXI4-Lite pins among the test pins          18       SRAM gap, lane channel
AXI4-Lite pins after the test pins, records under SRAMs  6        gap between the SRAMs
AXI4-Lite pins west of the SRAMs                         19       channel of lanes 2 and 3
No cells in the channels                                 4        gap between the SRAMs
Record pins west of the SRAMs as well                    4        SRAM's north-west corner
Record pins 50 um clear of the SRAM                      4        SRAM's north-west corner
SRAMs' pin edge just above a gcell boundary              0        --
======================================================== ======== =========================

Cells that spilled into the channels from the crowded strip over the SRAMs
drew wires into the channel mouths, so the channels now have no rows. The
gcell row that the SRAMs' pin edge cut kept 13 to 17 tracks where its
neighbours kept 21, and the wires to the SRAM pins and past them overflowed
there. With the pin edge 0.96 um above a gcell boundary that row is free,
and the first global route had no overflow. The lanes then became 3.78 um
shorter (``runs/lane-outline.rst``), and the edges near the western SRAM's
north-west corner came back, one track over each. The western SRAM's west
edge now lies just short of a gcell boundary as well, placement is
routability-driven, its density target is 0.65 instead of 0.75 (the
tightest area had read 124% of what detailed routing can fill), and each
top input pin has an antenna diode, after a 1,147:1 antenna ratio on
``rec_ready``'s wire from its pin to its buffer. On the final layout the
global route reports::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

so four edges stay one track over the adjusted capacity when detailed
routing starts, and it leaves no violation. This item is open.

Clock gates and hold
--------------------

The earlier fast-corner hold misses lay behind clock gates whose sinks were
spread over 750 to 2,000 um of wire. The clock script now splits each gate's
sinks into clusters at most 250 um across, halving the longer side, and
gives each further cluster a copy of the gate at its middle: 57 gates
gained 153 copies, the record clock gates of the zone rule 12 and 10
clusters. Hold on the routed wires is then repaired with the flow's usual
0.1 ns margin instead of 0.15 ns.

The record SRAMs' read clock ``B_CLK`` had arrived at 1.18 ns against up
to 2.15 ns at the clk_disp registers. The clock script now pads each SRAM
clock pin to the mean arrival of its group's registers (slow corner), with
one or two delay cells.

==================================== ======================= =========================
Figure                               Before                  After
==================================== ======================= =========================
clk_disp group skew, slow corner     0.969 ns                0.147 ns
Record SRAMs' B_CLK, slow corner     1.18 ns, registers      2.136 and 2.254 ns,
                                     up to 2.15 ns           registers at 2.190 ns
Hold margin on the routed wires      0.15 ns                 0.1 ns
Cells added after routing            9,600 um2 by the margin 6,439 um2 (788 hold
                                                             buffers, and setup)
Hold cells, ``make check-hold``      4.63% (15,766 um2)      3.80% (13,082 um2)
Setup, slow corner, sign-off         0.745 ns                0.283 ns
Hold, fast corner, sign-off          0.091 ns                0.097 ns
Global route, overflowing edges      56                      4 (one track each)
==================================== ======================= =========================

The hold cells fell from 4.63% to 3.80% of the cell area. The earlier
README gave 1.3% for the old layout, which the same check does not
reproduce on a rebuild of that layout (4.63%). Most hold cells now lie on the commit path from the clk_cfg holding
registers to the clk_smp setting banks (262 cells), on the record SRAMs'
write data now that their write clock is padded to the registers' arrival
(88 cells on ``A_DIN``), and on the AXI4-Lite inputs, whose minimum input
delay is 0 ns. The slow setup slack fell because the
worst paths now end at the copied clock gates of the record queue, whose
enable (``write_full``) now reaches copies placed at their clusters
(0.283 ns at sign-off, 0.85 ns in the flow's own estimate). Both are
inside their limits, and neither is the long gated tree behind the
earlier hold misses.

Before comes from the sign-off run of the earlier layout
(``runs/top-fix.rst``) and, for the hold cells, from a rebuild of it
(commit a1611c9); after comes from the build of this change.

Outline after the scan swap, and narrower lane bands
====================================================

The outlines had been derived from the synthesized area before the scan
swap, which adds 7,635 um2 in the lane and 42,096 um2 at the top, so the top
started at 58.8% against 54%. The lane was 784.80 um wide, set by four turned
macros and two bands of 140 um, and the die came out 2.54:1 against about
2:1. Both floorplan scripts now swap the flops before they size the core,
and the lane's bands are 105 um wide.

What fills a band
-----------------

The placed lane with 105 um bands was counted by band, north of the macros'
lower edge (standard cells only):

=========================== ================== ==================
Cells                       Band A (a0, a1)    Band B (b0, b1)
=========================== ================== ==================
Data registers              116 (a0, a1)       122 (b0, b1), 5 a1
Tie cells                   284, 2,061 um2     284, 2,061 um2
Other logic                 746, 6,922 um2     837, 7,864 um2
Buffers and inverters       229, 1,943 um2     371, 3,478 um2
=========================== ================== ==================

Each macro has 142 inputs tied off (the BIST data, masks and address, the
BIST controls and ``A_DLY``), and the placer puts a tie cell beside each, so
the ties are small and cannot leave the pins. The data registers feed the
encoders, whose outputs are a few bits, and leaving them in the south would
take 128 read-data wires down each band. What need not be in a band is the
zone read word: its 32 registers take bits from all four macros, so in band B
they drew zone A's read data across the inner macros and down band B. They
are now held in a region under the inner pair of macros, between the bands.

In band B the cells lie 45% to 52% dense from 350 to 800 um, next to the
lower data bits and the band's mouth, and below 7% further north.

Attempts
--------

Each attempt was judged at the trial global route (Metal2 to Metal5, 0.3 of
each layer held back) and at placement. Overflow is in gcell edges; every
overflow lay low in band B, 75 to 200 um above the macros' lower edge.

==================================== ======= ======== =========== ===========
Attempt                              Die     Setup    Overflow    Largest
                                     (um)    placed   (edges)     (tracks)
==================================== ======= ======== =========== ===========
140 um bands, before the swap        784.80  0.825    0           0
105 um bands                         714.72  0.977    2           1
110 um bands                         724.80  0.949    7           1
105 um, zone read region             714.72  0.868    4           1
Same, routability-driven placement   714.72  0.931    3           2
Same, TopMetal1 straps 60 um apart   714.72  0.928    35          --
Pin edges set off the gcell grid     725.28  0.903    36          --
Bands of 95 and 115 um               716.16  0.982    35          --
Read registers fixed by their pins   716.16  -0.337   52          --
==================================== ======= ======== =========== ===========

The figures move by tens of edges between placements that differ only a
little, so band B at about 105 um is at the edge of what global routing
accepts with 0.3 held back. Wider bands did not help, spreading the cells
or the straps did not help, and holding the read registers at their pins
drew the encoders up the band but lost 0.34 ns on their paths. The kept
layout is 105 um bands (105.38 um on the site grid) with the zone read
region and routability-driven placement.

The flow's route stage had held back 0.65, 0.5 and 0.15 of Metal2, Metal3
and the upper layers, a setting taken for its speed, which left about 160
edges over that capacity. It now holds back the trial's 0.3, and on the kept
layout reported::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

after which detailed routing left no violation and timing was met (slow
setup 0.971 ns, fast hold 0.066 ns). The trial's few edges over are a
miss against starting detailed routing with no overflow, and are listed as
open in the README.

Outlines
--------

========================= ======================== ===========================
Figure                    Before                   After
========================= ======================== ===========================
Lane die                  784.80 x 1,047.06 um     716.16 x 1,168.02 um
Lane die area             821,733 um2              836,489 um2
Lane start                52.9%                    51.9%
Top die                   3,239.52 x 1,277.64 um   2,963.52 x 1,440.18 um
Top die area              4,138,940 um2            4,268,004 um2
Aspect ratio              2.54:1                   2.06:1
Top start                 58.8%                    53.9%
Channels                  30.24 um                 29.76 um
========================= ======================== ===========================

Shift constraints
-----------------

The lane's shift constraints held ``rst_smp_n`` at 0, which would keep
every lane register in reset, while the top's synchronizer drives it high
whenever ``scan_mode`` is set. They now hold it at 1. Timed alone on the
first routed layout with 105 um bands, with both versions of the
constraints, in shift mode:

======================== ================= =================
Figure                   Held at 0         Held at 1
======================== ================= =================
Timed endpoints          1,761             1,761
Setup, slow corner       13.541 ns         13.541 ns
Hold, fast corner        0.098 ns          0.098 ns
======================== ================= =================

The timer carries no constant through a register's asynchronous reset, so
neither value changes a path. The flat check reads the top's constraints
with the lanes flattened, so the lane's value does not enter it; on this
layout it gives shift setup 6.508 ns (slow) and hold 0.102 ns (fast).

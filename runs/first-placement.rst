First placement of both levels
==============================

Both levels were synthesized, floorplanned and placed with scan flops,
stitched chains and the instantiated clock gates, at the slow corner with
5% derates, the specification's uncertainty and ideal clocks
(``make lane top``). The top read the lane's Liberty view written from the
placed lane, also with ideal clocks.

Lane
----

::

    outline: cells 42716 um2 + macros 372722 um2 = 415439 um2, at 52% a core of 798920 um2
    outline: core width 775.20 um = 2 x 5.0 side + 10.0 middle + 4 x 118.78 macros + 2 x 140.0 bands
    timing place: wns 0.000 ns, tns 0.000 ns (worst setup slack 0.825 ns), hold wns -0.391 ns
    area place: cells 61642 um2, macros 372722 um2, core 799960 um2, utilization 54.3%

The lane holds 2,346 logic cells against the 12,000 planned, because its
work is four memories, their data registers and encoders. ROWS does not
change the lane, which always holds 128 rows, so no setting of it brings
the count nearer the plan.

Top
---

::

    outline: cells 229939 um2 + SRAMs 192533 um2 = 422472 um2, at 54% a free area of 782356 um2
    outline: core width 3229.92 um = 4 x 784.80 lanes + 3 x 30.24 channels
    outline: core height 1262.52 um, a strip of 215.46 um under the lanes
    outline: die 3239.52 x 1277.64 um, core 3229.92 x 1262.52 um, aspect ratio 2.54:1
    timing place: wns 0.000 ns, tns 0.000 ns (worst setup slack 1.104 ns), hold wns -0.553 ns

The top holds 11,944 logic cells of its own against the 12,000 planned. The
worst clk_smp path is the first map stage
(``u_sample_front.u_input.data_q[11]`` to ``u_sample_front.u_map.map_row_sum[33]``,
about 34 cells, +1.10 ns). clk_cfg has +3.96 ns and clk_disp +2.80 ns.

Open points
-----------

The die is 2.54:1, against about 2:1 in the requirements. The lanes came
out 1,047 um tall rather than the 1,410 um of the first plan, because their
cell area is a fifth of the estimate, and the top's strip at 54% is 215 um.
The die is not padded to reach 2:1.

Hold is not repaired before the clock tree. Its worst figure is into the
record SRAM's data inputs (-0.553 ns at the slow corner).

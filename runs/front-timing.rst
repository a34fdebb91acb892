Front stages at synthesis
=========================

The first full synthesis of the top showed the front of the data path
(edges 0 to 3) as the longest logic. With ideal clocks, before repair, at
the slow corner, the worst paths were::

    u_sample_front.u_map.split_rising[1] -> u_sample_front.u_split.extent_tail_min[4]   -0.80 ns (edge 3)
    u_setting_banks.bank_next -> u_sample_front.u_map.step_triple                       -1.24 ns (edge 1)
    u_sample_front.u_input.marker_q -> u_sample_front.u_map.map_row_sum                 edge 1, about as long

Cause
-----

Edge 3 decided which samples enter or leave the open column, and then took
the minimum and maximum, in one cycle. Edge 1 chose the bank of a starting
waveform and computed three times its step after that choice, so a mux and
a 35-bit adder sat in front of the phase adders.

Fix
---

Each bank now stores three times the step, computed when the bank is
loaded, and the gain and offset that the next start will take are held in
registers. Edge 2 registers each sample's column slot and the enter and
leave selections (91 more flops), so edge 3 is plain muxes and two levels of
minimum and maximum. Latency and port behaviour are unchanged, and the
front's regression passed with the same count of checks.

Worst arrival by stage, in ns, in a synthesis of the front alone:

===== ================ ================ =================== ===================
Edge  Balanced, before Balanced, after  Speed goal, before  Speed goal, after
===== ================ ================ =================== ===================
0     7.23             1.75             3.83                1.61
1     7.83             7.45             4.77                4.43
2     7.45             6.84             4.14                3.82
3     7.21             6.47             4.78                4.08
4     2.65             2.73             3.18                3.04
5     2.96             3.19             3.26                2.52
===== ================ ================ =================== ===================

The balanced synthesis spends the spare time on area until its own
estimate just meets the period, so its figures sit near 7 ns either way.
In the project's synthesis of the whole top, the worst slack moved from
-1.30 to -1.43 ns while the total negative slack fell from -91.5 to
-58.9 ns. Placement then met the period (``first-placement.rst``). Edge 1,
the 8 x 16 product with the offset, is now the longest stage in every build.

Not done: an equivalence proof of the whole front against its earlier form
(the check ended with no answer after 1,366 s, because many registers have
no partner). Edge 3 alone was proved equal.

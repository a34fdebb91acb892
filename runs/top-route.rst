Top clock trunk, routing and first sign-off
===========================================

The top was taken from placement through its clock distribution, repair,
global and detailed routing, fill and a GDS merged with the lane's
(``make top-final top-gds``, about 30 minutes on four threads), and the
sign-off command was run on it in full with the lane's routed views.

Clock distribution
------------------

The trunk is 15 ``buf_16`` cells at fixed points, placed by script from the
clk_smp multiplexer at the south centre: a root, a spine, a branch buffer
under each inner lane pin, a split at each pair's midpoint and a driver for
each lane pin, on double-width, double-spacing wires, with three leaf taps
(west, centre, east) for the top's own trees. Arrivals at the slow corner,
from the flow's extraction, in ns:

============================== ====== ====== ====== ======
Group                          Mean   Least  Latest Spread
============================== ====== ====== ====== ======
Lane clock pins (4)            1.101  1.097  1.104  0.007
Lane registers, latest (view)  2.021  2.017  2.025  0.008
Top west (1,567 sinks)         2.099  2.031  2.164  0.133
Top centre (782)               2.062  1.993  2.149  0.156
Top east (125)                 2.234  2.154  2.293  0.139
clk_cfg (352)                  2.053  2.028  2.073  0.045
clk_disp (98)                  2.327  2.273  2.408  0.135
============================== ====== ====== ====== ======

The latest clk_smp sink is at 2.44 ns against the 5.1 ns limit. The lanes'
scheduled macro clocks sit 0.764 to 0.772 ns before the mean of the
unscheduled clk_smp registers, within 150 ps of the plan's -0.70 ns.

Sign-off
--------

Twenty checks passed, DRC and LVS among them (DRC took 30 minutes)::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.39489 hold_slack_ns=0.006906 synth_cells=12417 cell_area_um2=3.3941e+05

Every check that reads the final netlist failed to start, because cells
that the clock script places share their names with nets::

    ERROR rtl  yosys exited with 1: ... Cannot add cell `\clk_smp_leaf_centre' because a signal
               with the same name was already created

The same clash left 15 trunk and leaf nets without parasitics. Four read
data outputs of the record SRAMs drive more than their 64 fF limit (worst
``u_sram_low.u_macro/B_DOUT[9]``, 96.65 fF at the slow corner). A buffer
beside each pin made global routing overflow and detailed routing stall,
so it was taken out again. The levels check read the lane's first run,
which had failed on its record alone; the lane's second run passed.

The project's own checks on this layout (``make checks``) passed the scan
shift of all twelve chains, the four-state reset check, insertion delay,
the skew schedule and the hold-buffer share, and failed flat hold in shift
mode at the fast corner (-0.011 ns), the clk_disp group's skew (1.420 ns,
because the tree builder clocks the record SRAMs' read port at 0.99 ns) and
the top's starting utilization (58.8%). Each miss is listed in
``signoff/pending``.

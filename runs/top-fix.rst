Top sign-off faults and their fixes
===================================

The first full sign-off run of the top (``top-route.rst``) left four
faults. Each was traced to its cause in the flow, the top was rebuilt from
the first stage that changed, and the sign-off command was run again.

Netlist names
-------------

The trunk script gave each buffer the name of its output net, so the
final netlist could not be read (``Cannot add cell `\clk_smp_leaf_centre'
because a signal with the same name was already created``). Every cell that
the flow creates is now named ``NET_buffer``, and the final stage counts
cells named as nets::

    checks final: 0 cells named as nets       (15 on the first layout)

Record SRAM read loads
----------------------

Each ``B_DOUT`` pin of the record SRAMs drives one register of the FIFO's
read stage, but those registers had been pulled 150 to 270 um away, towards
the record pins under the SRAMs. A buffer beside each pin had made global
routing overflow. The 58 registers are now fixed beside their pins after the
first global placement, before the chains are stitched:

================================ ============ ===========
Figure                           Before       After
================================ ============ ===========
Worst B_DOUT load, slow corner   96.65 fF     6.2 fF
Global-route overflow (edges)    170          56
Detailed routing                 about 17 min 5 min
================================ ============ ===========

clk_disp arrival
----------------

The clk_disp tree was driven from its multiplexer over wires of 1,100 to
2,100 um, and arrived 0.45 ns after the clk_smp groups at sign-off. It now
has a trunk of four ``buf_16`` cells at most 300 um apart, to the middle of
its sinks, on double-width wires. Slow-corner arrivals on the sign-off
extraction, in ns:

=============================== ====== ====== ======
Group                           Mean   Least  Latest
=============================== ====== ====== ======
Lane registers (lane's view)    1.983  1.966  2.003
Top west                        2.047  1.987  2.130
Top centre                      2.066  1.992  2.264
Top east                        2.173  2.111  2.218
clk_cfg                         2.008  1.979  2.041
clk_disp                        2.143  2.112  2.200
=============================== ====== ====== ======

GDS merge
---------

The merged GDS held 97 cells renamed with a ``$1`` suffix and a second top
cell, because the lane's GDS and the SRAM GDS share cell names. The merge
now lays each cell name once, checks a repeated cell against the first
copy, and fails on a second top cell or a renamed cell: 352 cells and one
top cell, against 448 and two.

Hold margin
-----------

With the first margins, fast-corner hold failed in both modes at
-0.057 ns (9 endpoints, worst ``u_event_counters.dropped_step[1]`` to
``u_zone_rule.record_b_data[4]``), because the sign-off extraction reads
the record clock-gate tree, whose nets run 750 to 2,000 um, slower than the
flow's (0.333 against 0.19 ns on one stage). Hold is now repaired with a
0.15 ns margin after routing, at a cost of 9,600 um2 of hold cells
(utilization 66.2% to 67.4%) and of slow setup, 1.10 to 0.745 ns. Keeping
that tree compact is the better fix and is not done.

Result
------

A sign-off run of the logic, timing and layout groups then passed every
check::

    setup func slow 0.745 ns, fast 2.462 ns; shift slow 6.510 ns, fast 6.979 ns
    hold  func slow 0.446 ns, fast 0.091 ns; shift slow 0.446 ns, fast 0.091 ns
    electrical 19 of 19; clocks 16 of 16: latency 2.253 ns, skew 0.277 ns, slew 76.9 ps

A full run of the sign-off command on this layout, after the lane's own run
had passed on the same GDS, then ended ``SIGNOFF PASS zone_trigger: 30
passed`` (``runs/reports/zone_trigger.signoff.txt``), with the top's rule
deck run without its extra rules, as at a release of over 10,000 cells::

    figures: power_mw=6.2063 period_ns=7.272 setup_slack_ns=0.74491 hold_slack_ns=0.090575
    ir_drop_pct: lane 0.021, top 0.052

The project's own checks on it passed scan shift, reset, flat timing in
both modes at both corners, insertion delay (2.278 ns), the skew schedule,
hold buffers and the summed drop (0.07%), and still fail the clk_disp
group's skew (0.969 ns at the slow corner, from the record SRAMs' early
read clock) and the top's starting utilization (58.8%).

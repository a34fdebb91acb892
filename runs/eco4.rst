Functional ECO 4
================

Functional ECO 4 edits ECO 3's routed top (``eco4.mk``,
``flow/zone_trigger/eco4.tcl``, patches in ``eco/eco4/``). It fixes two
faults of the ports at a clk_smp reset alone (*Design review*, E22 and E23),
and the hand-off views are now written on sign-off's wires (E24). The
released layouts and ECO 1's to ECO 3's DEFs stay byte-equal in the working
build (4b8bcb67..., af723436..., fdad0b1b..., c531109a...).

Function
--------

The patched RTL passes all twelve bench runs at both grades with the reset
assertions bound in. ``rec_valid_at_disp_edge`` fails on ECO 3's RTL
(rec_valid falls 7.768 ns after a clk_disp edge at 137.5 MHz, 4.825 ns at
160 MHz), and ``zone_event_at_smp_edge`` fails on ECO 4's RTL with the pin
gate put back (5.909 and 5.079 ns after a clk_smp edge). The reset-domain
check passes on ECO 4's netlist, with 11 reads of ``write_full`` accepted by
its new masked rule: the queue's next state does not depend on
``write_full`` while the write side's reset is active, because one
synchronizer both resets the write side and puts the queue into drop mode.

Layout runs
-----------

All figures are the flow's final timing at 6.25 ns, slow corner.

=============================================== ============ =====================================
Run                                             Setup (ns)   Cause of the next change
=============================================== ============ =====================================
first edit                                      -0.784       spares removed as dead, port buffer
                                                             730 um away, scan stitch on the read
                                                             pointer
spares kept, strips only for cells inside them  -0.191       a far clock leaf slowed the read
                                                             pointer's clock
port gate on a copy of the stop                 -0.011       ten repeaters from the port flop
                                                             (flat timing check)
zone_event register gated, port copied          +0.085       sign-off PASS at both grades but
                                                             record; write side on a second
                                                             synchronizer (see below)
one synchronizer, FIFO shown full when stopped  -0.472       new OR at ``write_full``'s D, placed
                                                             200 um away on the critical path
same, gates on ECO 3's spares                   -0.422       at global route; the nearest spares
                                                             lie 38 to 194 um from their nets
=============================================== ============ =====================================

The run at +0.085 ns passed every sign-off item at both grades but record
(setup +1.080 ns at 137.5 MHz and +0.088 ns at 160 MHz, hold +0.084 ns).
Its write side followed the read side through a synchronizer of its own,
and the queue through another. At a display reset the two can resolve one
edge apart, and when the write side goes first with the FIFO full,
``write_full`` is cleared while the queue still reads ``fifo_room``, through
a clear-to-output arc that timing does not cover. The committed RTL uses
one synchronizer, as ECO 1 to ECO 3 do, and its layout is not closed.

What is open
------------

* ECO 4's layout misses 6.25 ns by 0.472 ns in the flow's final timing, and
  neither configuration of ECO 4 has been signed off on the committed RTL.
  The rows beside the record queue have no free site, so every new gate
  lands 100 to 200 um away. Removing spare clusters beside the queue to make
  room, or a metal-only edit on nearer spares, was not tried.
* The project's checks of ECO 4's database and its hand-off views were not
  run on the committed RTL.

Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty.
Clocks are ideal before the clock tree stage. Rows from a sign-off run give its figures, with hold at the worst corner. Area is placed standard-cell
area. Each record gives the paths or report lines behind its row.

Rows from the 160 MHz grade on give their slack at 6.25 ns.

.. csv-table::
   :header: Run, Level, Stage reached, WNS (ns), TNS (ns), Hold (ns), Overflow, DRC, Area (um2), Record

   lane trial, lane, global route, 0.000, 0.000, -0.462, 0, 0 [1], "61,642", lane-trial.rst
   lane place, lane, placement, 0.000, 0.000, -0.391, n/a, n/a, "61,642", first-placement.rst
   front stages, top, synthesis, -1.43, -58.9, n/a, n/a, n/a, n/a, front-timing.rst
   top place, top, placement, 0.000, 0.000, -0.553, n/a, n/a, "303,340", first-placement.rst
   lane routed, lane, sign-off (PASS), 0.945, 0.000, 0.123, 0, 0, "64,083", lane-route.rst
   top routed, top, sign-off (FAIL), 0.395, 0.000, 0.007, 0, 0, "339,410", top-route.rst
   top fixed, top, "sign-off of logic, timing, layout", 0.745, 0.000, 0.091, 56 [2], 0, "343,928", top-fix.rst
   top signed off, top, sign-off (PASS), 0.745, 0.000, 0.091, 56 [2], 0, "343,930", top-fix.rst
   lane outline, lane, global route, 0.000, 0.000, -0.468, 2 [3], n/a, "60,318", lane-outline.rst
   lane narrowed, lane, sign-off (FAIL: record), 1.020, 0.000, 0.091, 3 [3], 0, "64,830", lane-outline.rst
   top closed, top, sign-off (FAIL: record), 0.283, 0.000, 0.097, 4 [3], 0, "348,265", top-closure.rst
   release 1.0 lane, lane, sign-off (PASS) and release (PASS), 1.020, 0.000, 0.091, 3 [3], 0, "64,830", release-1.0.rst
   release 1.0 top, top, sign-off (PASS) and release (PASS), 0.283, 0.000, 0.097, 4 [3], 0, "348,265", release-1.0.rst
   release 1.0 at 6.25 ns, top, sign-off slack (FAIL), -0.709, -7.952, 0.097, 4 [3], n/a, "348,265", grade-160.rst
   release 1.0 lane at 6.25 ns, lane, sign-off slack (PASS), 0.085, 0.000, 0.091, 3 [3], n/a, "64,830", grade-160.rst
   released flow at 6.25 ns, top, sign-off slack (FAIL), -0.032, -0.032, 0.097, n/a, 0, "347,733", grade-160.rst
   "slew limit, early write clock", top, "sign-off slack (FAIL: recovery)", -0.242, -1.244, 0.069, n/a, 0, "353,783", grade-160.rst
   "timing as sign-off does, early reset release", top, sign-off slack (PASS), 0.115, 0.000, 0.061, n/a, 0, "346,792", timing-correlation.rst
   routed margin 0.25 ns, top, final stage of the flow, -1.621, -1.840, 0.096, n/a, 0, "351,828", grade-160.rst
   grade's layout lane, lane, "sign-off (PASS, and OPEN at 160 MHz)", 0.421, 0.000, 0.058, 2 [3], 0, "66,472", grade-160.rst
   grade's layout top, top, "sign-off (PASS, and OPEN at 160 MHz)", 0.186, 0.000, 0.082, 9 [3], 0, "351,689", grade-160.rst
   release 1.1 lane, lane, "sign-off and release PASS at 137.5 MHz, OPEN and FAIL at 160 MHz", 0.421, 0.000, 0.058, 2 [3], 0, "66,472", release-1.1.rst
   release 1.1 top, top, "sign-off and release PASS at 137.5 MHz, OPEN and FAIL at 160 MHz", 0.186, 0.000, 0.082, 9 [3], 0, "351,689", release-1.1.rst
   release 1.2 lane, lane, "sign-off and release PASS at both grades", 0.421, 0.000, 0.058, 2 [3], 0, "66,472", release-1.2.rst
   release 1.2 top, top, "sign-off and release PASS at both grades", 0.186, 0.000, 0.082, 9 [3], 0, "351,689", release-1.2.rst
   "ECO 1, cones copied", top, placement of the edit, -12.452, -43.134, n/a, n/a, n/a, n/a, eco1.rst
   "ECO 1, one gate a pin", top, final stage of the flow, -1.118, -5.734, n/a, n/a, 0, n/a, eco1.rst
   "ECO 1, reset from the queue's synchronizer", top, final stage of the flow, -0.193, -0.411, n/a, n/a, 0, n/a, eco1.rst
   "ECO 1, taps and locked start cells", top, "sign-off at 160 MHz (PASS but for the stale lane run and the record)", 0.153, 0.000, 0.084, n/a, 0, "356,296", eco1.rst
   release 1.3 levels, lane and top, "sign-off and release PASS at both grades, layouts of release 1.2", 0.186, 0.000, 0.082, 9 [3], 0, "351,689", release-1.3.rst
   release 1.3 ECO 1, top, "sign-off and release PASS at both grades", 0.153, 0.000, 0.084, n/a, 0, "356,296", release-1.3.rst
   "ECO 2, clear as a new flop, ports gated by the pin and the stop", top, final stage of the flow, -1.159, -6.114, 0.100, n/a, 0, n/a, eco2.rst
   "ECO 2, port gates with the first stage", top, final stage of the flow, -0.709, -1.198, 0.103, n/a, 0, n/a, eco2.rst
   "ECO 2, clear in the released register, port flop", top, "sign-off at 160 MHz (FAIL: crossings, and the scratch build's lane run)", 0.123, 0.000, 0.084, n/a, n/a, n/a, eco2.rst
   "ECO 2, new flops off the early branches", top, "sign-off at 137.5 MHz (PASS but for the working build's stale lane run), slack at 160 MHz", 0.154, 0.000, 0.084, n/a, n/a, "357,892", eco2.rst
   release 1.4 levels, lane and top, "sign-off and release PASS at both grades, layouts of release 1.2", 0.186, 0.000, 0.082, 9 [3], 0, "351,689", release-1.4.rst
   release 1.4 ECO 1, top, "sign-off and release PASS at both grades, database of release 1.3", 0.153, 0.000, 0.084, n/a, 0, "356,296", release-1.4.rst
   release 1.4 ECO 2, top, "sign-off and release PASS at both grades", 0.154, 0.000, 0.084, n/a, 0, "357,892", release-1.4.rst
   "ECO 3, spare base", top, "partial sign-off: frozen, goals, placement and bench (PARTIAL)", n/a, n/a, n/a, n/a, 0, "361,880", eco3.rst
   "ECO 3, a spare nor2b on seven clock gate pins", top, final stage of the flow, -0.130, -0.840, 0.098, n/a, 0, n/a, eco3.rst
   "ECO 3, stop_q and open_q from the rule gate's leaf", top, "final stage of the flow, core skew 0.340 ns", 0.042, 0.000, 0.104, n/a, 0, n/a, eco3.rst
   "ECO 3, spare delay cell on the clk_cfg trunk", top, "sign-off at 160 MHz (FAIL: electrical, fanout)", n/a, n/a, n/a, n/a, 0, n/a, eco3.rst
   "ECO 3, spare buffers for full nets", top, "sign-off PASS at both grades, working build", 0.089, 0.000, 0.083, n/a, 0, "361,880", eco3.rst
   "ECO 3, spare stage alone", top, "sign-off's timing item on the spare base (PARTIAL)", 0.089, 0.000, 0.083, n/a, n/a, "361,880", eco3.rst
   release 1.5 levels, lane and top, "sign-off and release PASS at both grades, layouts of release 1.2", 0.186, 0.000, 0.082, 9 [3], 0, "351,689", release-1.5.rst
   release 1.5 ECO 1, top, "sign-off and release PASS at both grades, database of release 1.3", 0.153, 0.000, 0.084, n/a, 0, "356,296", release-1.5.rst
   release 1.5 ECO 2, top, "sign-off and release PASS at both grades, database of release 1.4", 0.154, 0.000, 0.084, n/a, 0, "357,892", release-1.5.rst
   release 1.5 spare base, top, "partial sign-off: frozen, goals, placement and bench (PARTIAL)", n/a, n/a, n/a, n/a, 0, "361,880", release-1.5.rst
   release 1.5 ECO 3, top, "sign-off and release PASS at both grades", 0.089, 0.000, 0.083, n/a, 0, "361,880", release-1.5.rst
   "ECO 4, two synchronizers", top, "sign-off at both grades (PASS but record), since replaced", 0.088, 0.000, 0.084, n/a, 0, n/a, eco4.rst
   "ECO 4, one synchronizer, OR at write_full's D", top, final stage of the flow, -0.472, -0.472, 0.104, n/a, 0, n/a, eco4.rst
   "ECO 4, AND-OR on the compare's site", top, "sign-off and release PASS at both grades, working build", 0.093, 0.000, 0.085, n/a, 0, "361,777", eco4.rst

[1] No marker outside the kit macros; the 4,096 ``metal1_pin_Offgrid``
markers inside them come from the kit's SRAM layout.

[2] Global-route overflow, which detailed routing cleared to no violation.

[3] Gcell edges one track over the adjusted capacity, all with free
tracks; detailed routing left no violation.

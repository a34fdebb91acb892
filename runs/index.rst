Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty.
Clocks are ideal before the clock tree stage. Rows from a sign-off run give its figures, with hold at the worst corner. Area is placed standard-cell
area. Each record gives the paths or report lines behind its row.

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

[1] No marker outside the kit macros; the 4,096 ``metal1_pin_Offgrid``
markers inside them come from the kit's SRAM layout.

[2] Global-route overflow, which detailed routing cleared to no violation.

[3] Gcell edges one track over the adjusted capacity, all with free
tracks; detailed routing left no violation.

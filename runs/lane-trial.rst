Lane trial with turned macros
=============================

The plan puts the lane's four 256x64 SRAMs turned a quarter, in two facing
pairs around bands of logic, because no signal can cross a macro below
Metal5. The kit's LEF allows the turn (``SYMMETRY X Y R90``), but whether the
router reaches the turned pins and whether the kit's rule deck accepts the
turned layout had to be seen before the floorplan was built on.

The trial placed the lane from the first synthesis (2,346 logic cells,
42,716 um2) in a core of 775.20 x 1,031.94 um, with ``u_sram_a0`` and
``u_sram_b0`` at R90 and ``u_sram_a1`` and ``u_sram_b1`` at MXR90, and took
it through global routing (``make lane-trial``), then streamed the filled
trial and ran the kit's rule deck on it (``make lane-drc``, without density
and extra rules).

Results
-------

Global routing ended with no overflow after 1,011 tracks of first-pass
overflow, with 13.5% of the tracks used::

    Metal2           72830         11198           15.38%             0 /  0 /  0
    Metal4           72830         14244           19.56%             0 /  0 /  0
    Metal5          146620         16378           11.17%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (547.2, 374.4) (576.0, 403.2) um: 97% of what detailed routing can fill

The tightest spot is in band B at the pins of ``u_sram_b0``.

The rule deck found only ``metal1_pin_Offgrid``, 4,096 markers, all inside
the macros. One macro alone gives 1,024 of them both unturned (R0) and
turned (R90), so they come from the kit's SRAM layout, not from the turn::

    markers 0 outside the kit macros' own layout, 4096 inside it
    R0: {'metal1_pin_Offgrid': 1024}
    R90: {'metal1_pin_Offgrid': 1024}

A scratch detailed route of the same trial, outside the flow, ended with
no violations, so the router reaches the turned pins.

Decision
--------

The turned floorplan stands, and the fallback of one column of N-oriented
macros with 50 um side channels is not needed. The bands are 140 um rather
than 130 um, because the 5 um halos at the sides and between the pairs
leave no rows that a cell could reach.

Not checked here: the deck's density and extra rules, and antennas.

Lane clock tree, routing and sign-off
=====================================

The lane was taken from placement through its clock tree, repair at the slow
and fast corners, global and detailed routing, fill and GDS (``make lane``,
about 50 s on four threads), and the sign-off command was run on it in full.

Clock tree and scheduled offset
-------------------------------

The register tree is built from the lane's clk_smp pin with clusters of
eight. The four macros hang on their own branch, two inverters from the pin
for each band's pair, placed by script, so that A_CLK arrives 0.7 ns before
the registers, as the plan's skew schedule asks::

    tree slow: 526 registers, insertion delay 1.057 ns mean, 0.945 to 1.163 ns, skew 0.218 ns
    offset lane registers         slow       1.057 ns          -        -
    offset A_CLK of the macros    slow       0.349 ns  -0.708 ns -0.70 ns

On the sign-off command's slow parasitics, which carry 12% more
capacitance, the offset is -0.724 ns. At the fast corner it is -0.289 ns;
the plan sets only the slow corner.

Timing and repair
-----------------

::

    timing final slow: setup wns 0.863 ns, tns 0.000 ns, hold wns 0.285 ns, tns 0.000 ns
    timing final fast: setup wns 2.004 ns, tns 0.000 ns, hold wns 0.099 ns, tns 0.000 ns
    hold cells final: 92, 1139 um2 of 63664 um2 of standard cells, 1.8%
    checks: 0 router markers, 0 antenna nets, 0 wiring faults

Sign-off runs
-------------

The first full run failed on four things that the flow then mended. The
macro branches' inverters shared their names with their output nets, which
left four nets without parasitics (``sram_clk_a_0`` and three more), and
``u_sram_a1.u_macro/A_DOUT[10]`` carried 74.8 fF against its 64 fF limit.
The cells were renamed, and the design repair now keeps a 25% margin on
capacitance and 20% on slew::

    fail slow_1p08V_125C: 4 of 4203 loaded nets have no or partial parasitics: sram_clk_a_0, ...
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sram_a1.u_macro/A_DOUT[10] 74.8 fF (at most 64)

The third run passed every layout, timing and deck check, and failed
gatesim from the all-ones start, because the testbench took records that
the FIFO offered before its first reset, and mutants, because the lane was
tested by the workload run alone (9 of 30). The bench now takes nothing
before its first reset, and the lane is tested by all twelve runs: gatesim
then passed from every start, and 27 of 30 lane mutants were caught::

    figures: setup_slack_ns=0.94518 hold_slack_ns=0.12304 power_mw=0.51358
    FAIL  gatesim      0 of 2 items passed  (before the bench change)
    FAIL  mutants      9 of 30 caught       (before the bench change)

Surviving mutants
-----------------

Both bars are met, and these survivors are left with no test yet:

* lane, ``zone_rdata`` never reset: the top reads it only after a zone
  read, so no port shows its reset value.
* lane, ``read_select[2:1] == 2'd3`` stuck at 0 in the data-register load,
  and bit 6 of the write mask constant in ``sram_wmask``: the zone-window
  runs do not yet write single bytes of every macro half and read back the
  neighbours.
* top, the second stage of the FIFO write-reset synchronizer in the record
  queue never reset: it differs only in the cycle after a reset is
  asserted, where the model keeps records away.
* top, ``output_data[52]`` stuck at 0: a bit of the waveform number that
  2^26 waveforms would reach.

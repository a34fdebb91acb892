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

The survivors of the first runs (lane 27 of 30 in the full draw and 18 of
20 in the control draw, top 28 of 30 and 18 of 20) got better tests: byte
writes to each byte of both halves of every lane macro with the other half
read back (fill run), STATUS read across a clk_smp reset (reset_smp), an
abort followed by a clk_smp reset (reset_smp), commits swept across the end
of the busy window (control), and a record offered as ``rst_disp_n`` falls
(reset_disp). The sign-off command's mutation check (version 1.6d, ``--only
design,bench,mutants``) then caught lane 29 of 30 and 18 of 20, and top 29
of 30 and 20 of 20. These survive, and no port shows them:

* lane, ``zone_rdata`` never reset: it loads on the edge that raises
  ``zone_rvalid``, and the top reads it only then. The interface gives it
  no reset value.
* lane, ``read_req_valid`` and ``zone_valid_in`` never reset (control
  draw): the lane's reset always spans a clock edge, which reloads both from
  inputs already in reset, and every register they feed is held in reset
  until then. The only other effect is one macro read at address 0 during
  reset, which is read again before a data register loads it.
* top, ``output_data[52]`` stuck at 0: a bit of the waveform number that
  2^26 waveforms (about 67 million cycles) reach. The bench that sign-off
  runs may not write inside the design, so ``tests/wave_number_tb.sv``,
  run by ``tests/run_bench.sh``, preloads the waveform counter just below
  bit 26 and just below the wrap and checks the records: it catches a copy
  of this mutant made by hand, but sign-off does not count it.

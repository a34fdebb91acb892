Timing correlation
==================

The top's slowest setup path in release 1.0 runs from the record FIFO's
``write_full`` register to the enable (``GATE``) of the record queue's clock
gate for entry 1, ``queue_entry[1].u_clock_gate.u_cell``, and its copies.
The decoded enable passes a ``buf_2`` (``rebuffer2463``) that drives a 0.30
pF net and a ``nor2_2`` (``_10313_``) that drives the six copies of the gate
(0.23 pF), since each copy stands at the middle of its own cluster of
registers. At the slow corner in mission mode the flow's final timing reads
the path at +0.853 ns, the flat check at +0.853 ns and sign-off at +0.283
ns. The flat check's figure of +0.744 ns is its worst slack on another path,
from ``u_sample_front.u_extent.column_first[0]`` to
``u_sample_front.u_crossbar.lane[3].request_max[5]``, which the flow also
reads at +0.744 ns and sign-off at +0.500 ns.

The path was timed on the release 1.0 layouts (commit 0436e6c) with one
ingredient at a time moved from the flow's setting to the sign-off setting,
in the order of the table below, and its slack was read after each move. The
last session reads exactly what the sign-off timer reads (its libraries,
database, SPEF and the released constraints) in OpenROAD 26Q2 and gives
+0.2829 ns, the sign-off figure to the last digit. The terms add up to the
whole difference of 0.570 ns. Taking the Liberty before the parasitics
changes each term by less than 6 ps.

Two causes make up the difference. Sign-off extracts the routed wires again
with OpenRCX and the platform's rules, with each via cut at the LEF's
resistance (20 ohm for Via1 to Via4), and scales every capacitance by 1.12
at the slow corner (0.88 at the fast one) through the SPEF's capacitance
unit. Resistance is not scaled. Its SPEF is byte for byte an unscaled
OpenRCX extraction apart from its date and the line ``*C_UNIT 1.12 PF``. The
flow's own extractor gives about the same capacitance (median 4% more at the
top, 2% more in the lane) but far less resistance (a median of 3.5 to 4.5
times less summed resistance a net). On ``net2461`` (``rebuffer2463/X``) the
summed resistance is 807 ohm against 2,840 ohm, so that the wire delay to
``_10312_/A1`` grows from 0.127 ns to 0.480 ns and the slew there from 1.00
ns to 1.37 ns. The remaining term works the other way. The kit's cell
Liberty (0.1.4), which the flow and the flat check read, gives about 200
input pins a capacitance range (a median of 10% either side) where the
platform's copy (0.1.3), which sign-off reads, gives one value. The timer
takes the top of the range on late paths and the bottom on early ones. The
delay and constraint tables of the cells on this path agree within 0.5%.

Terms of the slowest top path
-----------------------------

Slack is in ns. The difference counts towards sign-off's reading, so a
negative figure makes the path slower.

.. list-table::
   :header-rows: 1
   :widths: 20 17 17 17 9 20

   * - Term
     - Flow
     - Flat check
     - Sign-off
     - Slack
     - Cause
   * - Corners in one session
     - slow and fast
     - slow
     - slow
     - 0.000
     - no effect at the slow corner
   * - Extraction
     - flow's extractor, in session
     - flow's extractor, exported SPEF
     - OpenRCX, LEF via resistance
     - -0.194
     - resistance, chiefly on ``net2461`` and ``_00896_``
   * - Capacitance scale
     - 1.0
     - 1.0
     - 1.12, resistance 1.0
     - -0.455
     - heavily loaded nets at 1.0 to 1.6 ns slew
   * - Cell Liberty
     - kit 0.1.4
     - kit 0.1.4
     - platform 0.1.3
     - +0.080
     - capacitance ranges in the kit's release
   * - SRAM Liberty, every corner
     - kit
     - kit
     - copy of the kit's
     - 0.000
     - identical files
   * - Lane views
     - release views
     - lane netlist and SPEF
     - release views
     - 0.000
     - the path crosses no lane
   * - Derates
     - 5%
     - 5%
     - 5%
     - 0.000
     - same constraints (cost 0.289 and 0.319 ns, inside the rows above)
   * - Session settings
     - defaults
     - defaults
     - corner variables, gated and recovery checks, SPEF read twice
     - 0.000
     - no effect on this path
   * - Timer and database
     - flow's timer
     - flow's timer
     - OpenROAD 26Q2, DEF read again
     - -0.001
     - launch and pessimism removal each 9 ps apart, cancelling
   * - Total
     - +0.853
     - +0.853
     - +0.283
     - -0.570
     -

Split along the path, the same difference reads as follows. Both timers
check the enable with the library's ``setup_rising`` arc of ``GATE`` against
the rising edge of ``CLK`` (a ``latch_posedge_precontrol`` gate), on the
``rise_constraint`` table, whose value grows with the enable's slew.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part of the path (ns)
     - Flow
     - Flat check
     - Sign-off
     - Slack
   * - Clock arrival at ``write_full/CLK``
     - 2.479
     - 2.479
     - 2.588
     - -0.109
   * - Data, ``Q`` to ``GATE``
     - 4.982
     - 4.982
     - 5.507
     - -0.525
   * - Clock arrival at the gate's ``CLK``, less the period
     - 1.563
     - 1.563
     - 1.661
     - +0.098
   * - Clock reconvergence pessimism
     - 0.181
     - 0.181
     - 0.163
     - -0.018
   * - Gating setup (``GATE`` slew 1.474 and 1.611 ns)
     - 0.481
     - 0.481
     - 0.498
     - -0.017

The flow's final report::

     1    0.31    0.98    0.91    5.25 ^ rebuffer2463/X (sg13g2_buf_2)
     4    0.03    0.48    0.82    6.07 v _10312_/Y (sg13g2_a22oi_1)
     6    0.23    1.47    1.35    7.42 ^ _10313_/Y (sg13g2_nor2_2)
                  1.47    0.04    7.46 ^ u_trigger_back.u_record_queue.queue_entry[1].u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)
                          0.18    8.80   clock reconvergence pessimism
                         -0.48    8.31   library setup time
                                  0.85   slack (MET)

The flat check's session, reporting this path with input pins::

   0.3074    0.9750    0.9077    5.2498 ^ rebuffer2463/X (sg13g2_buf_2)
             0.9987    0.1270    5.3768 ^ _10312_/A1 (sg13g2_a22oi_1)
   0.0285    0.4761    0.6893    6.0660 v _10312_/Y (sg13g2_a22oi_1)

The sign-off report, and the same wire in its session with input pins::

     1  339.5246    1.0481    0.7852    5.2603 ^ rebuffer2463/X (sg13g2_buf_2)
     4   28.1419    0.5484    1.2707    6.5310 v _10312_/Y (sg13g2_a22oi_1)
     6  248.0151    1.5995    1.4465    7.9774 ^ _10313_/Y (sg13g2_nor2_2)
                    1.6112    0.1170    8.0944 ^ u_trigger_back.u_record_queue.queue_entry[1].u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)
                              0.1628    8.8757   clock reconvergence pessimism
                             -0.4983    8.3774   library setup time
                                        0.2829   slack (MET)

             1.3682    0.4799    5.7402 ^ _10312_/A1 (sg13g2_a22oi_1)

Lane paths and hold
-------------------

The same moves were made on the worst path of each reading at each level.
The flat check times the lane inside the top on the lane's netlist and SPEF,
so its lane figures are the flow's at one corner. Hold is at the fast corner,
where sign-off scales capacitance by 0.88.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 9 9 9 12

   * - Path (ns)
     - Flow
     - Corners
     - Extraction
     - Scale
     - Liberty
     - Timer
     - Sign-off
   * - Lane setup, ``scan_en`` to ``u_gate_data_b0`` ``SCE`` (sign-off's worst)
     - 1.001
     - 0.000
     - -0.031
     - -0.039
     - +0.085
     - +0.004
     - 1.020
   * - Lane setup, ``data_half1_high[5]`` to ``encode_a1_first[1]`` (flow's worst)
     - 0.971
     - 0.000
     - +0.086
     - -0.176
     - +0.255
     - +0.000
     - 1.137
   * - Top hold, ``queue_entry[2].data[25]`` to the record SRAM's ``A_DIN[25]`` (sign-off's worst)
     - 0.125
     - 0.000
     - -0.007
     - -0.037
     - +0.017
     - 0.000
     - 0.097
   * - Top hold, ``wave_number[1]`` to ``tag_stage[0].tag[29]`` (flow's and flat check's worst)
     - 0.102
     - 0.000
     - -0.002
     - -0.004
     - +0.034
     - 0.000
     - 0.131
   * - Lane hold, ``scan_in[1]`` to ``zone_write_in`` (sign-off's worst)
     - 0.072
     - -0.010
     - +0.001
     - -0.008
     - +0.034
     - +0.003
     - 0.091
   * - Lane hold, ``scan_in[0]`` to ``req_addr_in[3]`` (flow's worst)
     - 0.066
     - -0.010
     - +0.007
     - -0.005
     - +0.032
     - +0.003
     - 0.092

The lane's logic paths run through many short nets, where the flow's
extractor reads more capacitance than OpenRCX, and their load is mostly pin
capacitance, where the kit's ranges weigh most. With the slow and the fast
corner loaded together, the port budgets of the lane's inputs count from a
reference arrival 10 ps later than with the fast corner alone. The lane's
worst setup path at sign-off ends on the test enable (``SCE``) of a clock
gate, checked with that pin's ``setup_rising`` arc.

Timing as sign-off does
-----------------------

Three changes bring the flow's final timing and the flat check to sign-off:
the platform's cell Liberty at every corner (the SRAM views stay the kit's),
extraction with the LEF's via resistance (``-lef_res``), and a copy of each
extraction read at each corner with its capacitance unit set to 1.12 or
0.88. On the slowest top path of release 1.0 they move the flow's reading
from +0.853 ns to +0.928 ns (Liberty), +0.781 ns (via resistance) and
+0.319 ns (scale). The changed final stages were first run on the release
route databases, and the changed flat check on the release final databases.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst slack (ns), release 1.0 layouts
     - Flow and flat check, before
     - Flow, changed
     - Flat check, changed
     - Sign-off
   * - Top setup, slow
     - +0.744
     - +0.319
     - +0.319
     - +0.283
   * - Top hold, fast
     - +0.102
     - +0.110
     - +0.110
     - +0.097
   * - Lane setup, slow
     - +0.971
     - +0.933
     - (inside the top)
     - +1.020
   * - Lane hold, fast
     - +0.066
     - +0.087
     - (inside the top)
     - +0.091

The changes went into the flow with the 160 MHz grade (commit 6831bc7),
together with a slew limit of 0.75 ns in every stage, which keeps long nets
from the 1.0 to 1.6 ns edges where the capacitance scale weighs most. The
route stage's repair extracts the wires itself, and the flow's tool has no
command that scales that extraction, so the placement repair keeps 0.3 ns of
setup in hand and the routed repair 0.15 ns. On the layout built at 6.25 ns
the readings agree as follows (flow: the final stage's log; sign-off:
``signoff run --only slack,electrical,clocks`` on the same DEF).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst slack at 6.25 ns (ns)
     - Flow
     - Sign-off
     - Difference
   * - Top setup, slow
     - +0.174
     - +0.186
     - 0.012
   * - Top hold, fast
     - +0.105
     - +0.082
     - 0.023
   * - Lane setup, slow
     - +0.364
     - +0.421
     - 0.057
   * - Lane hold, fast
     - +0.077
     - +0.058
     - 0.019

The top agrees within 50 ps. The lane's setup reading stays 57 ps
pessimistic in the flow, for the two causes named above: the flow's
extractor gives the lane's many short nets more capacitance than OpenRCX,
and with the slow and the fast corner loaded together the lane's input port
budgets count from a reference arrival about 10 ps later. Sign-off's worst
lane path at 6.25 ns is an input port, ``scan_en`` to the test enable of
``data_a1[12]``.

Reset chain
-----------

The recovery path from ``u_rst_fifo_wr.stage2_q`` to the record FIFO's write
pointers (+1.632 ns at sign-off) passes an ``or2`` and 25 buffers, 4.5 ns
in all. The synchronizer stands at x = 987 um near the reset pins and its
loads at x = 2,691 um, so the net crosses 1.7 mm of the strip. The stage
databases show where each buffer first appears: the seven ``rebuffer`` and
four ``max_length`` buffers and ``load_slew3611`` come from the placement
stage (setup rebuffering, and the repair of slew and long wires), and the
other thirteen
``load_slew`` buffers from the repair after the clock tree, which repairs
slew with a 20% margin.

Not checked
-----------

* The typical corner and shift mode.
* A rebuild with the changes, so their effect on what the repair stages
  build is not known. Synthesis also reads the cell Liberty.
* The lane's timing views, which stay on the nominal extraction. The top's
  sign-off reads them as they are.
* The repair after the clock tree, which times estimated wires.
* Which cell Liberty is the more accurate. Sign-off's is taken as the
  reference.
* The two databases could not be read by one timer, since their schemas
  differ. The sign-off SPEF annotates the flow's database with the same 70
  unconnected SRAM outputs left bare, and both timers agree within 1 ps on
  the same inputs.

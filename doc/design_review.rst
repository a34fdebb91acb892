Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
concrete case that the first plan failed, with the change that answers it
and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) in ``tb/zone_trigger_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - At step 0.25, 4,096 samples end at phase 1,023.75. If a waveform ended only when the phase passed column 1,023, that column would stay open until the next start, a must verdict would never come in single-shot, and zone accesses would wait forever.
     - A waveform ends with the block after which the phase reaches 1,024. Column 1,023 completes with that block and is issued a cycle later on lane 3, which is then always free. Every other column waits a cycle at edge 12, so the latency stays 14.
     - ``test=fill``: raster-filling waveforms back to back and single-shot, event at 14 cycles
   * - 2
     - high
     - Step 0.75, start after three blocks: old column 8 is open while the start block completes new columns 0 and 1, so columns 8 and 0 need lane 0 in one cycle.
     - A start that cuts a waveform drops its open column untested and counts the cut.
     - ``test=cuts``: cuts at every column mod 4, every column of the new waveform checked
   * - 3
     - high
     - A zone write issued when the front of the pipeline is idle meets a late column of the ending waveform at the macro; a zone read never returns while waveforms run back to back; rule settings copied at the start change the verdict of the waveform still in the rule stage.
     - Zone accesses are taken only while the engine is stopped (STOPPED), and otherwise end with SLVERR after 1 clk_cfg cycle. Settings are committed into one of two banks, and each waveform carries its bank down the pipeline.
     - ``test=control``: SLVERR while running, stop, edit, restart, a rule change between two waveforms
   * - 4
     - medium
     - Both zones must-not, overlapping at column 300: two records are due in one cycle and the FIFO port writes one, so a record is lost uncounted.
     - A four-entry queue ahead of the FIFO's write port. A record that finds it full is dropped and counted.
     - ``test=queue``: both zones broken in one column, queue full, drops counted
   * - 5
     - medium
     - With 16 fraction bits, a step of 1/300 rounds so that the waveform ends at phase 1,021.87 and columns 1,022 and 1,023 are never tested.
     - A 42-bit phase with 32 fraction bits.
     - ``test=fine``: 300 and 1,000 samples per column, column 1,023 reached where the model reaches it
   * - 6
     - high
     - Record FIFO with write pointer 40 and read pointer 37: a clk_smp reset alone clears the write pointer, the read side sees 475 entries and offers stale records.
     - Either reset empties the whole FIFO. Each is synchronized into the other domain and clears both pointers and their synchronizer stages. Records are dropped and counted until the write side leaves reset.
     - ``test=reset_smp``, ``test=reset_cfg`` and ``test=reset_disp``: each reset alone in mid-traffic with unequal, nonzero pointers, then an access in the first cycle after it
   * - 7
     - high
     - At step 1/16 a column spans four blocks, so counting from the block of the hit gives 17 cycles, and thousands at the smallest step.
     - Latency is counted from the block that completes the violating column, which makes it the same at every step.
     - ``test=latency``: steps 1.0, 0.5, 0.25, 0.125 and the smallest step that the run time allows
   * - 8
     - high
     - With four N-oriented macros stacked in an 840 um lane, about 267 nets must pass two 27.76 um side channels that hold about 137 tracks.
     - The macros are turned a quarter into two facing pairs with a vertical band of logic between each pair.
     - Trial lane placement through global routing, and a DRC run on the turned macros, recorded in ``runs/``
   * - 9
     - medium
     - The stacked floorplan gives a 3,490 x 1,520 um die, 2.3:1 against about 2:1.
     - The turned floorplan gives lanes of about 780 um and a die of about 2:1.
     - Outline derivation in the plan, held by the floorplan check in CI
   * - 10
     - medium
     - In shift, clk_scan enters ahead of three trees planned at 3.2, 3.2 and 1.5 ns, so its registers spread by 1.7 ns, beyond the 0.6 ns skew limit.
     - All trees are built to the same planned arrival of 3.2 ns.
     - ``make check-skew``, in both modes at every corner: the core group meets 0.6 ns, the clk_disp group does not yet (listed in ``signoff/pending``)

A further observation, that ``zone_event`` could not meet its 4.0 ns output
budget behind a 3.2 ns clock arrival, needs no change. Port budgets count
from the mean clock arrival at the registers.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 11
     - high
     - Gain changes from 1 to 2 and offset from 0 to -64 in two writes with a start between them, so a sample of 60 maps to 120 instead of 60 or 56. If each stage loaded its own settings at the start marker, a gain written at edge 3 and a rule at edge 9 would also mix in one waveform.
     - Settings are written to a holding set and act only when committed. The commit fills the spare bank, and the next start marker selects it for every stage of its waveform.
     - ``test=control``: two settings written with a start between them, a commit raced against starts, a refused commit retried
   * - 12
     - high
     - Samples cease at column 500. Clearing ENABLE stops the engine only at the end of the waveform, which never comes, so STOPPED never rises and every zone access fails.
     - Writing CTRL with ENABLE 0 and ABORT 1 cuts the waveform in progress at once, so the engine stops once the pipeline drains.
     - ``test=control``: abort with samples ceased, STOPPED reached, zone window opened
   * - 13
     - high
     - A must zone in column 40, and a start that cuts the waveform while column 40 is open: the column is dropped and the cut waveform gets a false must violation. Its event would also come after the next start, far beyond 14 cycles.
     - A cut waveform gets no must verdict. Its must-not violations in completed columns stand. The latency rule then never waits for a cut.
     - ``test=cuts``: cut waveform through a must zone, no violation; must-not hits before the cut stand

Found by the mutation tests and the integration notes
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 14
     - low
     - ``rst_disp_n`` falls while one record a cycle leaves the queue. The write side sees the reset two clk_smp edges later, so the records of those two cycles are written into the FIFO, emptied with it and not counted in CNT_DROPPED, which the interface did not say.
     - The interface now states it. The loss is bounded to two records at a display reset, which software already treats as a break in the record stream, so the RTL is left as frozen. Functional ECO 1 fixes it, and the records of that window are counted since then.
     - ``test=reset_disp``: records offered at the assertion, none delivered, only records queued after the release delivered
   * - 15
     - low
     - The top instantiates a reset synchronizer for ``rst_disp_n`` whose output drives nothing. The display reset acts only through the record FIFO's two synchronizers, which take ``rst_smp_n`` and ``rst_disp_n`` together, and synthesis removes the unused one.
     - None in the frozen RTL, since no cell is built from it. The next RTL change removes the instance. Functional ECO 1 removes the unused synchronizer.
     - the integration notes give the reset order that the FIFO's synchronizers need

Review of the 160 MHz grade
---------------------------

The plan of the 160 MHz grade was reviewed in the same way, with the
requirements, both grades' limits and the released figures, against the
budgets and at the limits and mode changes. Its estimates at 6.25 ns are the
released sign-off or flow slack less 0.99 ns, the shorter period less the
smaller uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 16
     - high
     - The record queue's full flag to the enables of its copied clock gates is +0.28 ns at sign-off, so about -0.71 ns at 6.25 ns, and the queue's read pointer to the record SRAM's ``A_DIN`` about -0.16 ns. The queue registers end one path and start the other. The SRAM's write clock is padded to the registers' mean, so ``A_DIN``'s hold time at the slow corner (0.96 to 1.03 ns) takes about 0.9 ns of hold cells on the write data, on its setup path.
     - The write clock is a scheduled group 0.60 ns early, in place of its padding, and the hold cells come off ``A_DIN``. The enable path is mended at its cause once the flow times as sign-off does: its drivers are sized for slews under 0.75 ns.
     - Sign-off of ``zone_trigger_160``, and the run record of the 160 MHz grade: the record write path, the gate enables, and the hold cells on ``A_DIN`` before and after
   * - 17
     - high
     - The constraints hold 7.272 ns by hand in the crossing and reset bounds, 14.544 ns and 0.22 and 0.44 ns of uncertainty. At 160 MHz a 7.272 ns bound on the Gray pointers is longer than the 6.25 ns write period, so two bits of a pointer could be in flight together. 3% taken exactly (0.1875 and 0.375 ns) falls under the specification's 0.19 and 0.38 ns.
     - Every figure that follows the period derives from the clk_smp period of the mode: clk_cfg at exactly twice it, uncertainty at 3% rounded up to 10 ps, the crossing and reset bounds at one clk_smp period. The grade has its own design files and configurations.
     - ``make ci-top-constraints`` at both grades and both modes; ``make top-constraints-cases``, whose copy with a 7.272 ns crossing bound and whose copy with exactly 3% must fail; the sign-off items ``sdc`` and ``exceptions`` at both grades
   * - 18
     - medium
     - The plan gave the lane's read path about 1.5 ns at 6.25 ns. It is +1.53 ns at 7.272 ns, so about +0.54 ns, and the lane's tightest path is the encode stage (+1.08 ns, so +0.09 ns), which no macro offset reaches. The macro clock is already two inverters from the lane's pin.
     - The macro offset stays at -0.70 ns. The data registers are scheduled early against the read path only if the encode stage needs the time.
     - Sign-off of ``zone_lane_160``, with the encode and read paths in the run record of the 160 MHz grade
   * - 19
     - medium
     - Dropping the request register beside each lane, the plan's fallback, would lengthen the top's slowest flow path at 6.25 ns (crossbar to the lane request register, about -0.25 ns), where two ``buf_1`` stages with 1.3 to 1.4 ns slews carry 2.46 ns. The latency uses all 14 cycles, and the one-cycle loops cannot be scheduled.
     - The fallback is dropped. Such a path is mended within its own stage or by sizing its drivers. The loops (column extent, phase accumulator, holdoff counters, FIFO full flag) are timed at 6.25 ns after placement first.
     - ``make loop-timing``, and the table of failing endpoints by class at 6.25 ns, before the grade's first routed run (run record of the 160 MHz grade)

The reviewer also found the reset release into lane 3 at about -0.18 ns at
6.25 ns, with about 0.31 ns of removal slack at the fast corner to spend. The
second stage of that synchronizer is now clocked 0.50 ns early, as is the
second stage that releases the record FIFO's write side, which missed too
once the grade was built (the run record of the 160 MHz grade).

Found in the runs of the 160 MHz grade
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 20
     - medium
     - After its scan-mode check, ``test=reset_cfg`` asserted the three resets at a falling clk_smp edge, the edge at which the bench's checker samples the AXI4-Lite readies during the clk_cfg reset. The checker saw ``rst_cfg_n`` low and the readies still high, since the design clears them at the reset's own edge in the same time step, and it looks only at edges where clk_cfg is low. How many clk_smp cycles the scan check spans follows the period, so the run failed at 6.25 ns and at 38 of 72 periods from 6.00 to 7.40 ns (7.24 and 7.30 ns among them), and passed at 7.272 ns only because clk_cfg was high at that edge. The design was not at fault, and the check was never made at that edge at the released period.
     - The bench asserts the resets a quarter clk_smp period after that edge, as its timed resets already did, clear of every check. Nothing else in the bench changed, and neither the RTL nor the model's cases.
     - ``test=reset_cfg`` at 6.25 and 7.272 ns (the bench, gatesim, coverage and mutants items of all four configurations), and the sweep of the same 72 periods, all passing (run record of the 160 MHz grade)

Review of functional ECO 1
--------------------------

The plan of functional ECO 1 was reviewed by a reviewer who had no part in
it, given the requirements, the released plan, the released RTL of the record
path, its interface, and the sign-off command's notes on ECOs and the frozen
table. The reviewer confirmed by reading that the plan holds with one record
a cycle, both zones, the queue full, short and repeated display resets, and
the counter's wrap, with at most five drops counted in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - ``rec_ready`` is held low until the FIFO holds 258 records, so the queue is full and a zone A record is due, and ``rst_disp_n`` is asserted a few ns before a clk_smp edge. The write side's reset clears ``write_full`` asynchronously, and ``fifo_room`` rises in mid-cycle. The change runs through pop, free and accept into the queue's pointers, count, drop count and entry clock gates (about 5 ns to the gates). At the edge some of these registers take it and some do not, and the count can stay one below the records held. From then on a record is overwritten uncounted each time the queue fills, until a clk_smp reset. Releases 1.0 to 1.2 have this fault, and zero-delay simulation never shows it.
     - The write side's reset is now the synchronized ``rst_smp_n`` ANDed with the queue's synchronized copy of the FIFO reset. A display reset then reaches it just after a clk_smp edge, the edge at which the queue starts to drop. ``rst_smp_n`` still resets it at once.
     - The reset-domain check (``tests/reset_domains.py``), which fails on the released netlist with the queue's registers reading ``write_full`` and shows no such group on the ECO's netlist. ``test=reset_disp`` and ``test=reset_disp_160`` of the ECO's bench, whose 56 trials assert the display reset with the FIFO full (258 records) and the queue full, at cycle offsets -4 to +9 around the write that fills the FIFO and at four sub-cycle delays, then read CNT_DROPPED and compare every later record with the model. They fail on the released RTL (CNT_DROPPED 2 or 3 short in each trial) and pass on the ECO's at both grades.
   * - E2
     - medium
     - One record a cycle, the FIFO not full. The reset reaches the write pointers just before an edge but the queue's synchronizer just after it (through branch delay or metastability), so three writes are lost and a history of two writes counts two. A history of three counts, at an ordinary phase, one record that was already in the FIFO. No exact window exists.
     - The interface states the bound (Transactions and their order), and the queue keeps its last three writes.
     - The same bench runs, which read CNT_DROPPED after each reset and compare it with the model. The model counts the three writes at the bench's phase, which is an ordinary one.
   * - E3
     - medium
     - The routed start database is filled, so with every start cell locked the ECO has no free row. Deleting the fill breaks the rule that no start cell is removed, and the refill counts against the cell goal.
     - The ECO script removes the fill first and fills again at the end. Sign-off's frozen check reads no filler cell as a change, and the ECO's goals count cells without fill.
     - The frozen check and the goals of both ECO configurations (``zone_trigger_eco1``, ``zone_trigger_eco1_160``)
   * - E4
     - medium
     - The frozen keep list holds ``clock_tree`` (its cells, places and sinks), and every added flop is a new sink, so the frozen check fails at both grades on the first ECO run.
     - The except list names each added flop as the check prints it, with its reason.
     - The frozen check of both ECO configurations

Found while building ECO 1
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E5
     - medium
     - Found by the reset-domain check. Flops of the clk_cfg domain read flops that ``rst_smp_n`` clears, and the reverse, with nothing holding the reader while the other reset acts. For example, with ``rst_smp_n`` alone while a commit waits, ``control_acknowledge`` clears in mid-cycle and the clk_cfg registers that read it, the enable of the committed set's clock gate among them, can take it inconsistently. A counter read started in the cycle of a clk_smp reset captures a changing value, and ``rst_cfg_n`` alone while a zone access is in flight changes the request and address that ``zone_access`` captures. The interface allows either reset alone in mid-traffic. Once the check reads the lanes' netlist and judges the inputs of the storage macros, it also finds the lane SRAMs, whose inputs come from lane registers that the clk_smp reset clears, so a clk_smp reset during a zone write can write a wrong bitmap row (E7). Releases 1.0 to 1.2 have these paths, and ECO 1, whose scope is the display reset, does not change them.
     - Functional ECO 2. The clk_smp and clk_cfg resets are entered in two steps, a stop on the domain's clock and a clear three edges later. Every register that reads the other domain reads it through a qualifier of that domain's stop, so from the first edge of its own clock after the stop it sees the value that the reset will give: an acknowledge as 0, a refusal and COMMIT_BUSY as 1, the counters as 0. The clk_smp side takes no request, enable or counter clear from the clk_cfg side from the first clk_smp edge after the clk_cfg stop. The lane SRAMs are idle at the edges at which the clear can land (E7).
     - The reset-domain check on both netlists, with 740 paths in ECO 1's netlist: setting banks to control registers, counters to the register read data, control registers to the zone access bridge and back, and a few single paths. On ECO 1's netlist, with the lanes read, it must also fail on the lane SRAM inputs. On ECO 2's netlist its qualifier rule accepts a reader only by a proof on the reader's cone with the source domain's stop at 0, and names the bench's assertions that the clk_cfg readers see the masked values from the clk_smp stop and that the clk_smp readers of clk_cfg registers are held from the clk_cfg stop. The bench's reset runs, at both grades and every phase that the bench can place: a commit waiting at each reset, a counter read in each cycle around the clk_smp stop, and a zone access in flight at each reset.
   * - E6
     - low
     - Found by reasoning while building ECO 1. The display reset now reaches the write side up to three clk_smp edges after the read side, so a display reset pulse of a few ns could let the read side leave reset and sample the write side's old pointer before the write side clears it.
     - The interface requires ``rst_disp_n`` low for at least one clk_disp cycle. The read side then samples the pointer no earlier than 30 ns after the assertion, against at most about 22 ns for the write side to enter reset at 137.5 MHz.
     - The interface's requirement. The bench's display resets last 30 clk_smp cycles, and no run places a shorter pulse.

Functional ECO 2
----------------

Functional ECO 2 fixes E5. The rows below are the further cases that its
two-step entry of the clk_smp and clk_cfg resets answers or has to avoid.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E7
     - high
     - A zone write is loaded into lane 3's input registers at edge E2 and the lane SRAM writes at E3, while ``u_rst_smp``'s last stage falls just after E2. The clear reaches the lane registers about 5.3 ns after its edge at 160 MHz (recovery slack +1.021 ns with that stage clocked 0.50 ns early), the lane SRAMs are clocked about 0.65 ns before the lane registers, and a lane register reaches the SRAM's address and enables in about 3.2 ns. The clear's effect therefore reaches ``A_ADDR`` 1.6 to 2.6 ns after E3's edge, inside its window at some corner while ``A_MEN`` and ``A_WEN`` are high, and a row other than the addressed one is written. A synchronous assertion alone leaves this fault, and the frozen tree, the locked cells and the full lane strip rule out a faster tree. Releases 1.0 to 1.3 have it, since their assertion is asynchronous.
     - Two steps. From the edge that sees the stop (E3), the crossbar loads no lane request and ``zone_access`` issues no lane access, so the last request, loaded at E2, reaches the lane registers at E3 and the SRAMs at E4. The clear falls three edges after the stop, just after E5, and the SRAMs are disabled at E5, E6 and E7, the edges at which it can land on their inputs. An access issued by E2 completes, and one not issued is not started.
     - The reset-domain check's macro-input rule, which reads the lane netlist and judges every synchronous input of the lane SRAMs, failing on ECO 1's netlist and passing on ECO 2's by its idle-macro rule. The bench's assertion that every macro enable is low at each edge at which the clear can land. The bench's reset runs, which put a zone write in flight at a clk_smp reset at every phase and then read back every bitmap row and compare it with the model.
   * - E8
     - medium
     - An AR is taken at clk_cfg edge C0 and ``rst_cfg_n`` falls 2 ns later. At C1 ``s_axi_rvalid`` rises while ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay high, so an AW and W offered at C1 would be accepted, and the internal reset falls only after C2 or C3, 27 to 42 ns after the pin. AXI requires a slave's RVALID and BVALID low while ARESETn is low, the interface forbids a port accepting a transfer while its logic is in reset, and the bench already fails a ready or valid high during the clk_cfg reset. ``zone_event`` can pulse in the same way after ``rst_smp_n`` falls.
     - Each ready and valid output of the two domains is ANDed at the port with its raw reset pin, and with the sequencer's first stage and stop, so that it stays low from the pin's fall until the release, also after a pulse that ends before the stop falls. No register reads the gated copies. The interface states that the master holds its valids low while ``rst_cfg_n`` is low.
     - The bench's check of the AXI4-Lite outputs during the clk_cfg reset, and its check that ``zone_event`` is low while ``rst_smp_n`` is low, at every phase that the bench places.
   * - E9
     - medium
     - The record SRAMs' read-port inputs (enables from the read enable, address from the read pointer) come from registers that ``u_rst_fifo_rd`` clears asynchronously. ``rst_disp_n`` falling 0.3 ns before a clk_disp edge with a read enabled changes the address inside the setup window. The read is discarded, because the fetch and output valids clear with it, but a check that judges every macro input fails on it. Sign-off's crossings entry of ``rst_smp_n`` must also follow its new structure.
     - Read-only ports whose data are discarded with the reset are listed in the reset-domain check with that reason and a bench assertion. The FIFO's clk_smp side takes its reset from the clk_smp stop, so ``rst_smp_n`` no longer reaches the FIFO's clear pins, and its crossings entry follows.
     - The reset-domain check on ECO 2's netlist with the listed read ports. Sign-off's crossings check of both ECO 2 configurations.
   * - E10
     - medium
     - Timing the clear through the registers' clear-to-output arcs, to every register that they reach, fails on hundreds of harmless lane paths. The clear reaches ``data_a0`` about 5.3 ns after its edge and the encode stage behind it takes about 5.6 ns, so ``data_a0`` to ``encode_a0_first`` fails by about 4 ns, although ``encode_a0_first`` is cleared in the same cycle. Hundreds of listed exceptions would hide the paths of E7.
     - Only readers whose value outlives the reset count: macro inputs, registers of the other domain, registers that the reset does not clear and the clock-gate enables of those. With the stop and the delayed clear these are held or idle when the clear lands, which the reset-domain check judges by structure, so no timing through the clear arcs is needed.
     - The reset-domain check's case netlists, each rule seen failing and passing. Until ECO 3 the check judges no register without a reset. Since ECO 3 it judges those that read a register of the other domain with the qualifier rule, and it still counts those that read a cleared register of their own clock and prints the count as a note, without proving that each is loaded again before it is read.
   * - E11
     - low
     - A 4 ns ``rst_smp_n`` pulse between two clk_smp edges is never sampled by ``u_rst_smp``, but the FIFO's reset, ``rst_smp_n`` ANDed with ``rst_disp_n``, still clears both sides of the record FIFO. ``rec_valid`` falls, the FIFO empties and its write side is held for about four cycles and counts drops, while the counters and the pipeline run on. That is a third outcome, which the interface did not give.
     - The FIFO's clk_smp side takes its reset from the clk_smp stop, so a missed pulse changes nothing. The interface states the least pulse widths and that ``rec_valid`` falls a few edges after the pin.
     - A bench case of a short ``rst_smp_n`` pulse, checking that it has one of the stated outcomes.

Found while building ECO 2
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E12
     - medium
     - Found by the bench's reset runs. A pulse that the first stage takes at E1 and that ends before E2 leaves the pin high and the stop not yet low, so a port gated by the pin and the stop alone opens between E1 and E2: the slave takes a transfer that the clear then cuts without a response, and ``zone_event`` shows an event of the reset's first cycle.
     - The port gates also take the first stage, so each gated output is low from the edge that takes the low pin until the release.
     - The bench's reset runs, whose pulses of half a clk_smp period, one clk_smp period and one clk_cfg period sample the gated outputs every sixteenth of a clk_smp period.
   * - E13
     - medium
     - Found by the bench's reset runs. Both resets are asserted together for 4 clk_smp periods. The clk_smp domain leaves reset and loads setting bank 0 from the committed set before the clk_cfg clear, up to six clk_cfg periods after the fall, resets that set, so the engine starts with the settings committed before the reset. If the clk_smp domain's last load of the bank falls at the edge at which the clk_cfg clear lands, the bank can take a mixed value, a crossing of a register without a reset that the reset-domain check does not judge (E10).
     - The interface requires ``rst_smp_n`` to stay low until at least 12 clk_smp periods after ``rst_cfg_n`` falls when both are asserted, and the integration notes ask the chip for it. The bench holds both resets low together for 12 or more clk_smp periods. ECO 3 fixes it. The reload of bank 0 also follows the clk_cfg domain's stop (E14), and the interface drops the requirement for ECO 3.
     - The interface's requirement and the bench's joint resets. No run places a shorter joint pulse, and no check finds the mixed value.

ECO 3
-----

ECO 3 puts spare cells into ECO 2's routed top and then makes two fixes by
a metal-only edit on them. One is E13. The other is the early clock leaf of
``u_rst_cfg.stop_q``, which in ECO 2 takes the core group's unscheduled skew
to 0.452 ns and the clk_scan group's to 0.581 ns (release 1.4). Its plan was
reviewed by a reviewer who had no part in it, given the requirements, the
whole plan and the released project, against ordinary operation, resets and
mode changes, and the timing, skew and spare budgets. The reviewer found by
reading that a reload qualified by ``cfg_run`` takes no mixed value for short
pulses, late first stages, power-up and each reset alone, that the extended
reset-domain check's rule as planned fails on ECO 2's netlist and passes on
ECO 3's, and that moving the clock pin of ``stop_q`` to a later leaf helps
hold on the design's worst hold path. No shortfall of the spare count or
mix, and no failure of the spares' placement or of the metal-only route,
could be shown from the records. The cases below were worked from the RTL,
the project's scripts and the sign-off command's notes, not from runs.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E14
     - medium
     - Staggered pins at 160 MHz, with a reload of bank 0 allowed only while ``cfg_run`` is high. ``rst_smp_n`` has been low long enough for ``loaded`` to be 0. ``rst_cfg_n`` falls at 38 ns and ``rst_smp_n`` rises at 49 ns. The clk_smp clear rises just after clk_smp edge 9, and the clk_cfg stop falls just after edge 10. At edge 10 ``cfg_run`` is still high, so bank 0 reloads the set committed before the reset and ``loaded`` rises. The clk_cfg clear lands after edge 16 and returns the committed set and ENABLE to their reset values, but bank 0 is not reloaded again. Software reads the reset values, sets ENABLE, and the engine runs with the old settings. This is E13's symptom in a case that the rule does not cover.
     - ``loaded`` also falls at the clk_smp edge after ``cfg_run`` falls, and bank 0 and the start registers reload at the first edge at which ``cfg_run`` is high again. After a reset of either domain, alone, together, staggered or overlapping, bank 0 then holds the committed set as it stands once clk_cfg runs. A clk_cfg reset alone now returns the engine's settings to their reset values, which the interface states (Resets of clk_smp and clk_cfg since ECO 3).
     - The reset runs of ECO 3's bench at both grades, with joint pulses of 1 to 12 clk_smp periods and staggered pins in both orders at every phase that the bench places, each followed by waveform runs with ENABLE set and no commit. A bench assertion that bank 0 never reloads at an edge at which the clk_cfg clear can land.
   * - E15
     - medium
     - The project's scan check counts every scan flop of the netlist and passes only when the chains' lengths add up to that count. Spare scan flops, with their scan input and scan enable tied low and their clock pin tied, are on no chain, so on ECO 3's database the check would compare the 5,040 chained flops with 5,040 plus the spares and fail, although it must pass there.
     - Every spare's instance name starts with ``spare_``. The scan check leaves out spare flops whose clock pin is tied, and fails on a spare flop with a clocked pin that is on no chain. Each spare flop that a fix uses joins a chain of its own clock by a metal change.
     - The scan check on ECO 3's database at both grades, and a case with a used spare flop left off its chain, which the check must fail.
   * - E16
     - medium
     - ECO 3 was planned as a metal-only change, but its layout adds about 250 spare and tie cells to release 1.4's, so release 1.5 needs every mask. A frozen check with ``base_layers`` kept against ECO 2's DEF would list every spare as new.
     - The change is named as spare cells in the base layers followed by a metal-only edit, which is proved against the spare base. *Masham-ZTE zone trigger engine* and *Zone trigger engine integration* must say that release 1.5 differs from release 1.4 in its base layers. A fix that the spares cannot build sends the designers back to the spare plan, never to a new cell in the edit, so that the edit shows what a later metal-only fix can do.
     - Sign-off's frozen check of both ECO 3 configurations, with ``base_layers`` kept, against the spare base's DEF. The partial run ``zone_trigger_spares`` against ECO 2's final DEF.
   * - E17
     - low
     - Sign-off's ``clock_tree`` item lists every instance with a clock pin, whatever drives the pin, so each spare flop, whose clock pin is on a tie cell, reads as an added sink, and the spare base's frozen run fails with ``clock_tree`` kept and no exception.
     - The spare flops stand in the spare base's ``clock_tree`` exceptions by their prefix, with that reason.
     - The partial run of ``zone_trigger_spares`` on frozen and goals, with the spare flops as ``clock_tree`` exceptions by their prefix ``spare_``.
   * - E18
     - low
     - If ``u_rst_cfg.stop_q`` keeps its early leaf as a scheduled offset (about -0.32 ns against the group's mean), its chain passes from it to ``delay_q[1]``, which is clocked later by that offset, and that scan path is already ECO 2's worst hold path (0.092 ns at the fast corner). The spare mix has no latch for a lock-up.
     - The fallback keeps the scan hold from ``stop_q`` to the next flop of its chain met and recorded, or restitches ``stop_q`` at the end of its chain. Moving the clock pin to a later leaf, the first choice, improves that hold.
     - The sign-off hold figures of both ECO 3 configurations, and ECO 3's run record of the scan path from ``u_rst_cfg.stop_q`` to the next flop of its chain.

Found while building ECO 3
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E19
     - medium
     - Found by the bench's ``reset_cfg`` run on the first ECO 3 RTL, which reloaded only bank 0 and the start registers. After a commit and the waveform start that takes it, bank 1 is the active bank. A clk_cfg reset alone then reloads the start registers with the reset gain and offset, but the next waveform reads its step, rule and holdoffs from bank 1, which still holds the set committed before the reset.
     - Bank 1 reloads from the holding set at the same edge as bank 0. After a clk_cfg reset the holding set holds the reset values, so the engine runs on them whichever bank is active. After a clk_smp reset alone bank 1 is inactive, and the next commit writes it before it is used.
     - The eight clk_cfg-alone trials of ECO 3's ``reset_cfg`` run at both grades, which cover either bank active and a commit taken or waiting.
   * - E20
     - medium
     - Found by the same run. A waveform in progress at a clk_cfg reset alone runs to its end, and its rule and holdoffs are read from its bank at the rule stage. Columns that reach the rule stage after the reload are judged with the reset values, so a violation in them raises no event, against the interface's rule that a whole waveform uses the set in force at its start.
     - The interface states the outcome as the one exception to that rule: a clk_cfg reset returns the settings to their reset values at once, for the waveform in progress too. A reload that waits for the pipeline to drain, with no waveform started meanwhile, was tried. Its patch changed 19 pins and needed 39 copied gates and 7 rectifying gates, one of them an ``and3`` that the spares do not have, and by its RTL a commit or ABORT is refused until the waveform ends.
     - The two trials of ECO 3's ``reset_cfg`` run with a waveform on bank 0 across a clk_cfg reset, at both grades.
   * - E21
     - low
     - The first spare base put the cluster meant for the ``zone_event`` port 360 um west of it, inside lane 3's register strip. The ECOs' shared legalization joins every new cell in the strips' band to the nearest strip's region.
     - The spare stage joins a strip's region only for spares that lie inside the strip, and the others are legalized outside the strips.
     - The spare stage's log and the picture of the spare clusters in ECO 3's run record.

Functional ECO 4
----------------

Functional ECO 4 edits ECO 3's routed top. It fixes two faults of the ports
at a clk_smp reset alone and one of the hand-off views, and E25 and E26 are
faults of its own edit.

.. list-table::
   :header-rows: 1
   :widths: 3 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E22
     - high
     - In ECO 2 and ECO 3 the clk_smp stop clears the record FIFO's clk_disp reset synchronizer asynchronously, and its output clears ``output_valid`` at once. At 160 MHz, with ``rec_ready`` low and a record waiting, ``rec_valid`` falls 3.70 ns after a clk_disp edge and 6.30 ns before the next, and with another clk_disp phase anywhere in the cycle. The display processor, which ``rst_smp_n`` does not reset, can take the record in its count but not in its data register. The constraints bound the path only by one clk_smp period.
     - The record queue stops the FIFO from the stop with a run flop, and the read side takes it through its two-stage synchronizer on clk_disp, so it enters reset just after a clk_disp edge. The write side keeps its pointer until the read side is in reset and follows it, with the queue at the same edge, through the queue's two-stage clk_smp synchronizer, which the clk_smp clear no longer resets. The run flop rises again only once the write side has followed. While the FIFO is stopped it shows itself full, so the queue keeps its records and drops and counts those that find it full.
     - The assertion ``rec_valid_at_disp_edge`` of ECO 4's bench in its reset runs at both grades, which fails on ECO 3's RTL (``make case-eco4-assertions``). The bench's twelve runs with the model's read of ``rec_valid`` 12 edges after the pin's fall.
   * - E23
     - high
     - In ECO 2 and ECO 3 ``zone_event`` is gated at the port by the raw ``rst_smp_n``. A must-not violation raises it for a cycle, and the pin falls 2.32 ns before the clk_smp edge at which the trigger block samples it, leaving a short pulse at that register. The constraints' reason, that no receiver samples the fall, does not hold for the trigger block, which ``rst_smp_n`` does not reset.
     - The port gate is removed, and the register of ``zone_event`` takes no event from the first edge that sees the clk_smp stop, so the port falls just after that edge. The AXI4-Lite readies and valids keep their pin gate, since ``rst_cfg_n`` resets the master too.
     - The assertion ``zone_event_at_smp_edge``, which fails on ECO 4's RTL with the pin gate put back. The bench's check that ``zone_event`` is low from the first edge that sees the stop to the release, and the model's events up to the stop's edge.
   * - E24
     - medium
     - The hand-off's Liberty views and SPEF of both levels were written from an extraction without the LEF's via resistance and without the slow and fast capacitance scaling that sign-off uses. The lane's slow views were up to 58 ps optimistic in clock-to-output, and the fast views slower than the layout, which hides chip-level hold misses.
     - Every view of both levels and of each handed-over database is written from the extraction with via resistance, each corner from its own scaled wires, and the SPEFs go out one per corner. The layout stages keep the nominal views that the released layouts were made with, so that those rebuild byte for byte.
     - Sign-off's timing of ECO 3 with the corrected lane views, which gives the same figures as before. The DEF hashes of the rebuilt layouts.
   * - E25
     - medium
     - Found by the first layout run of ECO 4. The shared ECO edit removed the 322 spare cells and ties as dead logic, legalized the new port buffer 730 um from ``zone_event`` in the nearest lane strip's region (as in E21), and stitched a new flop after the record queue's read pointer 200 um away, which put -0.784 ns on the path into the record SRAM at 6.25 ns.
     - The edit keeps every cell named ``spare_``, legalizes new cells outside the strips unless they lie in one, joins new registers where the legalizer put them, and stitches each after the nearest chain flop of its tree with 1 ns of setup slack.
     - The sign-off of both ECO 4 configurations, its frozen check against ECO 3's DEF, and ECO 4's run record.
   * - E26
     - medium
     - Found by the layout runs of ECO 4. The patched netlist adds the FIFO's stop to ``write_full``'s D in a gate of its own after the compare's last AND, one more stage on the record queue's path into ``write_full``. The rows beside that AND have no free site, so the legalizer put the gate 280 um west of ``write_full``, and the path missed 6.25 ns by 0.472 ns in the flow's final timing.
     - The edit takes the AND of three out and puts an AND-OR of the same width on its site: its AND takes the latest input and an AND of the two early ones, and its OR the stop. The path keeps ECO 3's number of stages and meets 6.25 ns with 0.234 ns to spare. The new gate and its output net are kept from the repairs, which would move a larger gate off the site.
     - Sign-off's equivalence of ECO 4's layout netlist with its synthesized netlist, its timing at both grades, and the worst paths through the new cells (``make eco4-paths``).

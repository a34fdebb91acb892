Zone trigger engine interface
=============================

The engine takes the display-decimated sample stream of one channel, draws
it onto a raster of ROWS rows by 1,024 columns, and tests every column
against two zone bitmaps, A and B. This page gives what you see at the ports
and in the registers, and the outcome wherever two requests can meet on one
address or resource. The plan (``doc/plan.rst``) gives the pipeline, clocks
and floorplan.

ROWS is 128 in this build. Rows are numbered from 0. All counts and
addresses are unsigned unless a field says otherwise.

Top-level ports
---------------

Samples (clk_smp)
~~~~~~~~~~~~~~~~~

================ ===== =========================================================
Port             Dir   Meaning
================ ===== =========================================================
smp_data[31:0]   in    Four 8-bit samples, sample k in bits 8k+7 to 8k. Sample 0
                       is first in time.
smp_valid        in    The four samples are valid this cycle. No backpressure.
smp_start        in    With smp_valid, sample 0 is the first of a waveform.
                       Ignored while smp_valid is low.
================ ===== =========================================================

Control (clk_cfg)
~~~~~~~~~~~~~~~~~

An AXI4-Lite slave with 16-bit byte addresses and 32-bit data: ``s_axi_awaddr[15:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. There is no PROT channel.

Records (clk_disp)
~~~~~~~~~~~~~~~~~~

================ ===== =========================================================
Port             Dir   Meaning
================ ===== =========================================================
rec_data[63:0]   out   Oldest violation record in the FIFO.
rec_valid        out   rec_data holds a record.
rec_ready        in    The record is taken on a clk_disp edge with both high.
================ ===== =========================================================

Zone event (clk_smp)
~~~~~~~~~~~~~~~~~~~~

``zone_event`` is high for one clk_smp cycle for each cycle in which at least
one zone raises an event. It leaves a register.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== =========================================================
Port             Dir   Meaning
================ ===== =========================================================
clk_smp          in    Core clock, 137.5 MHz or 160 MHz by grade.
clk_cfg          in    clk_smp divided by 2 (68.75 or 80 MHz), rising edges
                       aligned.
clk_disp         in    100 MHz display clock, asynchronous to the others.
clk_scan         in    25 MHz scan shift clock.
rst_smp_n        in    Reset of the clk_smp domain, active low.
rst_cfg_n        in    Reset of the clk_cfg domain, active low.
rst_disp_n       in    Reset of the clk_disp domain, active low.
scan_mode        in    1 selects clk_scan for every clock tree and holds every
                       internal reset inactive. 0 in mission mode.
scan_en          in    1 shifts the scan chains and enables every clock gate.
scan_in[11:0]    in    Chain inputs. Bits 7 to 0 go to the lanes, two a lane
                       (lane n takes bits 2n+1 and 2n).
scan_out[11:0]   out   Chain outputs, in the same order.
================ ===== =========================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. Let R1 be the first rising edge of a domain's
clock after its reset input rises. The domain's registers leave reset after
edge R1+1, so the first transfer that a port of that domain accepts is the one
sampled at edge R1+2. Every ready and valid output of the domain is low while
the domain is in reset.

Functional ECO 2 asserts ``rst_smp_n`` and ``rst_cfg_n`` in two steps on the
domain's own clock, and changes what you must provide during those resets
(see Resets of clk_smp and clk_cfg since functional ECO 2). ECO 3 changes the
settings that the engine holds after a clk_cfg reset, alone or with a clk_smp
reset (see Resets of clk_smp and clk_cfg since ECO 3).

Data path
---------

Mapping
~~~~~~~

For a sample value s, the row is ``floor(s * GAIN / 4096) + OFFSET``, clamped
to 0 and ROWS-1. GAIN is unsigned with 12 fraction bits, OFFSET a signed
number of rows.

The phase is a 42-bit number, 10 integer and 32 fraction bits. The first
sample of a waveform has phase 0, and each following sample has the phase of
the one before plus the step. The step is STEP_FRAC times 2^-32, or exactly
1.0 when STEP_INT is 1. A sample's column is the integer part of its phase.

A waveform ends with the block after which the phase reaches 1,024, that is,
the block whose last sample, plus one step, has a phase of 1,024 or more.
Samples of that block whose own phase is 1,024 or more lie off the raster
and are dropped, and the segment towards them adds nothing to column 1,023.
Blocks that follow, up to the next start, are ignored.

A block with smp_start begins a new waveform if ENABLE is 1 at the clk_smp
edge after the one that registers it, and is ignored if it is 0. Either way
it ends the waveform in progress, if any, which is then cut (see below). A
block with smp_valid low is no sample. It does not advance the phase and
leaves the waveform open.

Column extent
~~~~~~~~~~~~~

Each column takes the rows of its own samples. Between two consecutive
samples of a waveform, n and n+1, in columns c and c+1 with rows r0 and r1,
the segment is split at the mean m = (r0 + r1) / 2. Column c takes the rows
from r0 towards r1 up to m, and column c+1 the rows from r1 towards r0 up to
m. Where m is not a whole row, each column rounds it towards its own sample:

* r1 >= r0: column c takes [r0, floor(m)], column c+1 takes [ceil(m), r1].
* r1 < r0: column c takes [ceil(m), r0], column c+1 takes [r1, floor(m)].

Samples in one column add nothing beyond their own rows, since the segment
between them lies within the range of their rows. A column's extent is the
lowest and the highest row that it takes. Since the step is at most 1.0,
every column from 0 to 1,023 holds at least one sample.

A column is complete when the first sample of the next column arrives, so its
extent is final with the block that holds that sample. Column 1,023 is
complete with the waveform's last block. At most four columns complete in one
block, and column 1,023 can be a fifth.

Cut waveforms
~~~~~~~~~~~~~

A waveform is cut when a block with smp_start arrives before it has ended,
or when software aborts it. Its open column, the one not yet complete, is
dropped untested. Its completed columns are tested as usual, so a must-not
violation found in them stands. A cut waveform gets no must verdict, so it
never raises a must violation. It is counted in CNT_CUTS.

Lane test
~~~~~~~~~

Column c is tested in lane c mod 4, at word c/4. For each zone, the lane
returns whether any bit of the column's bitmap lies within the extent (hit),
and the lowest and highest such rows (first and last). With no hit, first and
last are 0.

Rules, holdoff and events
~~~~~~~~~~~~~~~~~~~~~~~~~

Each zone has a rule:

===== ================= ======================================================
RULE  Name              Violation
===== ================= ======================================================
0, 3  off               none
1     must intersect    a waveform that ends, not cut, with no hit column
2     must not          the first hit column of a waveform
===== ================= ======================================================

A zone has at most one violation per waveform. A must-not violation is
decided at the waveform's first hit column, and later hit columns of that
waveform are not violations, whatever the holdoff did with the first. A must
violation is decided with column 1,023.

A violation raises an event unless the zone is in holdoff. When a zone raises
an event at rule-stage cycle t, its violations at cycles t+1 to t+HOLDOFF are
ignored, HOLDOFF being that of the waveform that raised the event. They raise
no event, write no record and are not counted. A violation at cycle
t+HOLDOFF+1 raises an event. HOLDOFF = 0 ignores nothing.
Each zone has its own holdoff counter, which runs across waveforms.

``zone_event`` is high exactly 14 clk_smp cycles after the edge that
registers the block that completes the violating column (for a must
violation, the waveform's last block). The delay is the same at every step,
cut or not. Two zones violating in one cycle give one cycle of
``zone_event``, and two records.

Records
~~~~~~~

Each event writes one 64-bit record:

======== ================================================================
Bits     Field
======== ================================================================
9:0      column: the hit column (must not), or 1,023 (must)
16:10    first hit row in that column (must not), else 0
23:17    last hit row in that column (must not), else 0
24       zone: 0 for A, 1 for B
25       kind: 0 must not was hit, 1 must was missed
31:26    0
63:32    waveform number: waveforms begun since the clk_smp reset, the
         first being 0, modulo 2^32
======== ================================================================

Records of one rule-stage cycle are queued zone A first. The queue holds four
records and writes one a cycle into the FIFO. The FIFO holds 258 records:
256 in its SRAMs and two in its read stage, which fetches ahead while
clk_disp runs so that ``rec_data`` is ready with ``rec_valid``. clk_disp may
stop at any time, and the records then wait. A record is
dropped, and counted in CNT_DROPPED, when it falls due with the queue full,
or when it leaves the queue while the FIFO's write side is held in reset.
Since functional ECO 1 (release 1.3), a record is also counted when it was
written into the FIFO in the window of a display reset (see Transactions and
their order).
Records leave ``rec_data`` in the order in which they were queued.

Registers
---------

Registers are 32 bits wide at word addresses. The two low address bits are
ignored. A register write takes all 32 bits and ignores WSTRB. A read of an
unlisted address in 0x0000 to 0x7FFF returns 0, and a write there is
ignored. A read of CNT_CLEAR returns 0, and a write to a ro register is
ignored. All of these end with OKAY.

====== ============ ====== ===================================================
Offset Name         Access Fields
====== ============ ====== ===================================================
0x0000 CTRL         rw     [0] ENABLE. [1] ABORT and [2] COMMIT are actions
                           that read as 0.
0x0004 STATUS       ro     [0] STOPPED, [1] ACTIVE, [2] COMMIT_BUSY,
                           [3] SMP_RESET, [4] FIFO_RESET
0x0008 INFO         ro     [7:0] ROWS, [15:8] version (1)
0x0010 GAIN         rw     [15:0] gain, 12 fraction bits (reset 0x1000)
0x0014 OFFSET       rw     [15:0] offset in rows, two's complement (reset 0)
0x0018 STEP_FRAC    rw     [31:0] step fraction (reset 0)
0x001C STEP_INT     rw     [0] step is 1.0 (reset 1)
0x0020 RULE         rw     [1:0] zone A rule, [5:4] zone B rule (reset 0)
0x0024 HOLDOFF_A    rw     [23:0] zone A holdoff in clk_smp cycles (reset 0)
0x0028 HOLDOFF_B    rw     [23:0] zone B holdoff in clk_smp cycles (reset 0)
0x0040 CNT_SAMPLES  ro     samples of tested waveforms that landed on the
                           raster
0x0044 CNT_COLUMNS  ro     columns tested
0x0048 CNT_WAVES    ro     tested waveforms that ended, not cut
0x004C CNT_CUTS     ro     tested waveforms that were cut
0x0050 CNT_EVENTS   ro     cycles with zone_event high
0x0054 CNT_DROPPED  ro     records dropped
0x0060 CNT_CLEAR    wo     any write clears all six counters
====== ============ ====== ===================================================

Unlisted bits read as 0. The counters are 32 bits, wrap, and lie in the
clk_smp domain. A clk_smp reset clears them, and they read 0 during it
(since functional ECO 2, from the stop). A counter counts an item when it
reaches the rule stage, except CNT_SAMPLES, which counts at the mapping
stage.

STATUS bits:

* STOPPED: ENABLE is 0, no waveform is open and no column is in the
  pipeline, and the clk_smp domain is out of reset. STOPPED falls at the
  first clk_smp edge after ENABLE rises, and rises at most 16 clk_smp cycles
  after the last of these conditions is met. The zone window is open only
  while STOPPED is 1.
* ACTIVE: a tested waveform is open.
* COMMIT_BUSY: a commit would be refused now (see Settings).
* SMP_RESET: the clk_smp domain is in reset.
* FIFO_RESET: the record FIFO's write side is held in reset or, since ECO 4,
  the FIFO is stopped at a clk_smp reset.

Settings
~~~~~~~~

GAIN, OFFSET, STEP_FRAC, STEP_INT, RULE, HOLDOFF_A and HOLDOFF_B are written
to a holding set, which reads back as written and acts on nothing. Writing
CTRL with COMMIT set commits the holding set. A whole waveform, at every
stage, uses the set that was in force when its start marker was registered.

The engine keeps two banks. The start marker of a waveform selects the bank,
and carries the choice along the pipeline, so that a commit never changes a
waveform in flight. A commit is taken, or refused, at one clk_smp edge S
between the W handshake and the rise of BVALID:

* It is refused with SLVERR, and changes nothing (ENABLE included), if the
  spare bank is still used by a waveform in the pipeline (at edges X+2 to
  X+17, X being the edge that registered the start marker of a waveform that
  took a new set), or if a start marker that was registered at the input
  stage at edge S-1 takes a committed set that was waiting at edge S.
  Software can retry.
* Otherwise the set is copied into the spare bank and BRESP is OKAY. Every
  waveform whose start marker is registered at the input stage at edge S or
  later uses it, and every earlier one the set before it.

Reset gives the values in the table. After a clk_smp reset, the engine reloads
the last committed set, so a clk_smp reset keeps the configuration. A clk_cfg
reset returns the holding and committed sets to their reset values. The banks
keep what they hold until the next commit, or until a clk_smp reset reloads
them. Since ECO 3, both banks are also reloaded when the clk_cfg domain
leaves reset, so a clk_cfg reset returns the engine's settings to their reset
values as well, for the waveform in progress too.

Enable and abort
~~~~~~~~~~~~~~~~

With ENABLE set, testing begins at the next start marker. Clearing ENABLE lets
the waveform in progress run to its end, and no new waveform begins. A start
marker that arrives meanwhile cuts the waveform. Writing CTRL with ENABLE 0
and ABORT 1 cuts the waveform in progress at once, so the engine stops even
when samples have ceased. ABORT with ENABLE 1 has no effect. STOPPED rises
once the pipeline has drained.

Zone window
~~~~~~~~~~~

Addresses 0x8000 to 0xFFFF hold the zone bitmaps. For an offset o = address -
0x8000, o[14:5] is the column, o[4] the zone (0 for A), and o[3:2] a group of
32 rows: bit i of the word is row 32 * o[3:2] + i. A set bit marks the row as
part of the zone. Writes honour WSTRB. Bits of rows at or above ROWS are
stored and never tested. The bitmaps are not reset, and keep their contents
through every reset.

With clk_cfg as given above, a zone write's BVALID, or a zone read's RVALID,
rises 5 clk_cfg cycles after the edge that takes the last of its address and
data (for a read, its address), or the edge at which the response of the
transaction before it is taken, whichever is later. A zone access while
STOPPED is 0 ends with SLVERR 1 clk_cfg cycle after that edge, and has no
effect. A zone access that is under way when the clk_smp domain enters reset
ends with SLVERR, and its effect on the bitmap is undefined. Since
functional ECO 2, such an access has either completed or not started, and no
other word changes.

A zone write that a clk_cfg reset cuts gets no response, and its effect on the
bitmap is undefined. A zone access taken at edge R1+2 after that reset's
release is served with its own data and OKAY, however short the reset.
Since functional ECO 2, a zone write cut by a clk_cfg reset has either
completed or not started, and a short reset can delay the first edge that
takes an access (see Resets of clk_smp and clk_cfg since functional ECO 2).

Transactions and their order
----------------------------

The slave serves one transaction at a time. AW and W may arrive in either
order, and a write starts once both have. When a read and a write are both
waiting, the write goes first, so a read of the word being written returns
the new data. A write's effect is complete before its BVALID rises.

============================================ ================================
Case                                         Outcome
============================================ ================================
Zone access while running                    SLVERR after 1 clk_cfg cycle,
                                             no effect
Zone write and read of one word, waiting     write first; read returns new
together                                     data
Setting written as a start passes            no effect on any waveform until
                                             the commit
Commit as a start passes                     the start uses the old set, or
                                             the commit is refused
Two zones violating in one cycle             one zone_event cycle, records A
                                             then B
Four columns violating in one cycle          one violation, at the lowest
                                             column
Holdoff expiring with a violation            the violation at t+HOLDOFF+1
                                             raises an event
Record due with the queue full               dropped and counted
FIFO full                                    queue fills, then drops
FIFO empty                                   rec_valid low
rst_smp_n alone, mid-traffic                 pipeline, open waveform, holdoff,
                                             queue and counters are cleared;
                                             the FIFO empties; configuration
                                             and bitmaps kept; rec_valid
                                             falls just after a clk_disp
                                             edge and zone_event just after
                                             a clk_smp edge (see Resets of
                                             clk_smp and clk_cfg since
                                             functional ECO 2)
rst_cfg_n alone, mid-traffic                 AXI interface and settings reset;
                                             ENABLE falls, so the waveform in
                                             progress runs to its end; a
                                             transaction in flight gets no
                                             response; since ECO 2, ENABLE
                                             falls at the stop; since ECO 3,
                                             the engine takes the settings'
                                             reset values once clk_cfg runs
                                             again (see below)
rst_smp_n and rst_cfg_n together,            both domains reset; the engine
staggered or overlapping                     takes the settings' reset values
                                             only if the clk_smp domain leaves
                                             reset after the clk_cfg clear;
                                             since ECO 3, in every order and
                                             overlap (see below)
rst_disp_n alone, mid-traffic                the FIFO empties; records are
                                             dropped and counted until the
                                             write side leaves reset; since
                                             ECO 1, records written into the
                                             FIFO in the reset's window are
                                             counted too
Sample block at edge R1+2 after rst_smp_n    accepted, tested if ENABLE is
                                             1; since ECO 2, a short pulse
                                             can delay that edge (see below)
AXI request at edge R1+2 after rst_cfg_n     accepted normally; since ECO 2,
                                             a short pulse can delay that
                                             edge (see below)
rec_ready at edge R1+2 after rst_disp_n      no effect, the FIFO is empty
============================================ ================================

Either reset of the record FIFO empties it. Each is synchronized into the other
domain, where it clears that side's pointer and synchronizer stages. The read
side holds rec_valid low until it leaves reset, and the write side drops
records until it leaves reset.

Releases 1.0 to 1.2 behave as follows at a display reset. The write side is
reset at once, but the queue sees ``rst_disp_n`` two clk_smp edges after it
is asserted, so a record that leaves the queue in those two cycles is written
into the FIFO and emptied with it, and is not counted in CNT_DROPPED.

Functional ECO 1 (release 1.3) changes the display reset. ``rst_disp_n`` still
resets the read side asynchronously. Its assertion reaches the write side and
the record queue through the queue's two-stage clk_smp synchronizer. Let E1 be
the first rising clk_smp edge after ``rst_disp_n`` falls. The synchronizer's
output normally falls at edge E2, or at E3 when its first stage resolves a
cycle late. The write side enters reset just after that edge, at the same edge
as the queue, so the write side (its pointers, full flag and the read
pointer's synchronizer stages) changes only just after clk_smp edges. From
the next cycle the queue drops every record that leaves it and counts it in
CNT_DROPPED, as before. ``rst_smp_n`` still resets everything at once.

The records written into the FIFO at the last three clk_smp edges up to that
edge are lost with the FIFO. At an ordinary phase these are the edges E0 (the
last edge before the assertion), E1 and E2. The queue keeps a history of its
last three writes and adds their number to CNT_DROPPED in the first cycle of
the reset. At most five drops are counted in one clk_smp cycle. No exact
window can be given, because the synchronizer can resolve a cycle late. The
specification bounds the loss instead. Every record that leaves the queue
after the assertion is either delivered or counted in CNT_DROPPED, and one
record that left the queue in the cycle before the assertion can be counted
as well (at an ordinary phase it is, when one left at E0). Other records held
in the FIFO at the assertion are emptied with it and not counted, as in
releases 1.0 to 1.2.

Since ECO 1 you must hold ``rst_disp_n`` low for at least one clk_disp cycle
(10 ns). The read side can leave reset only after two clk_disp edges that
follow the release, by which time the write side has entered reset and
cleared its pointer, whereas a shorter pulse could let the read side see the
write side's old pointer. Releases 1.0 to 1.2 need no such width.

The release of ``rst_disp_n`` is unchanged at the ports. The read side leaves
reset after edge R1+1 of clk_disp, and the queue drops records until its
synchronizer releases. The write side now leaves reset at that same edge
instead of earlier, which no port shows.

Resets of clk_smp and clk_cfg since functional ECO 2
----------------------------------------------------

Releases 1.0 to 1.3 assert ``rst_smp_n`` and ``rst_cfg_n`` asynchronously.
The pin clears both stages of the domain's synchronizer, and with them every
register of the domain, at once. A register that reads the other domain, and
a lane SRAM whose inputs come from registers that the clk_smp reset clears,
can then see its inputs change in mid-cycle.

Functional ECO 2 asserts each of the two resets in two steps on the domain's
own clock. From the first step, the stop, the domain starts nothing new and
the other domain reads the values that the reset will give. The second, the
clear, follows three edges later and resets the same registers as before.
The release is unchanged. ``scan_mode`` at 1 holds both steps inactive, and
``rst_disp_n`` is unchanged.

Let E1 be the first rising edge of the domain's clock after the pin falls,
and R1 the first after it rises.

======== ==================================================================
Edge     Step
======== ==================================================================
E1       The first stage of the domain's sequencer takes the low pin.
E2       The stop falls just after this edge, or just after E3 when the
         first stage resolves a cycle late.
E3       The first edge that sees the stop.
E5       The clear falls just after this edge, three edges after the
         stop, and resets the domain.
R1       The first stage takes the high pin.
R1+1     The stop and the clear rise together just after this edge, as in
         releases 1.0 to 1.3.
======== ==================================================================

The edges below are those of the ordinary case, and each moves one edge
later when the first stage resolves late. From E3 the domain starts nothing
new:

* At a clk_smp reset, no column request reaches the lanes, no record is
  written into the FIFO, no commit is decided and no zone access is issued.
* At a clk_cfg reset, the clk_smp domain reads ENABLE, the counter clear and
  the commit and zone requests as 0 from the first clk_smp edge after the
  stop. ENABLE therefore falls at the stop, and the waveform in progress runs
  to its end.

Ports until the clear
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 36

   * - Reset
     - Port
     - Release 1.3
     - Functional ECO 2 and later
   * - clk_cfg
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - low from the pin's fall, with the slave cleared
     - low from the pin's fall until the release, gated at the port by
       ``rst_cfg_n`` and by the sequencer's first stage and stop, while the
       slave runs until the clear
   * - clk_cfg
     - ``s_axi_bresp``, ``s_axi_rresp``, ``s_axi_rdata``
     - 0 from the pin's fall
     - can change until the clear, then 0, and mean nothing while their
       valid is low
   * - clk_cfg
     - the AXI4-Lite inputs
     - ignored from the pin's fall
     - taken by the slave until the clear, although the port shows no
       ready (see below)
   * - clk_smp
     - ``zone_event``
     - low from the pin's fall
     - low from just after the first edge that sees the stop (E3, or E4 when
       the first stage resolves late) until the release, since its register
       takes no event from that edge, so that it changes only just after
       clk_smp edges; in ECO 2 and ECO 3 gated at the port by ``rst_smp_n``
       and a sample of it, so that it falls with the pin
   * - clk_smp
     - ``smp_data``, ``smp_valid``, ``smp_start``
     - ignored from the pin's fall
     - registered until the clear, with no event, record or count that
       outlasts the reset
   * - clk_smp
     - ``rec_valid``
     - low from the pin's fall, since the FIFO's read side is reset at once
     - low from just after the second clk_disp edge after E3 of clk_smp (the
       third when the read side's first stage resolves late), when the read
       side enters reset (see The record FIFO); in ECO 2 and ECO 3 low from
       the stop, just after E2 of clk_smp
   * - clk_smp
     - ``rec_ready``
     - no effect from the pin's fall
     - takes records until the read side enters reset; in ECO 2 and ECO 3
       until the stop
   * - clk_smp
     - the AXI4-Lite responses
     - a commit or zone access that waits ends with SLVERR once the slave
       sees the reset through its synchronizer, and a counter read at the
       start of the reset can return a changing value
     - from the stop, a commit or zone access that waits ends with SLVERR,
       and the counters read 0

``rec_valid`` falls asynchronously to clk_disp in release 1.3, ECO 2 and
ECO 3, and just after a clk_disp edge since ECO 4. The slave keeps its
own readies until the clear, so a transfer that is offered after
``rst_cfg_n`` falls can be taken inside the block although the port shows no
handshake. What it writes into clk_cfg registers is lost with the clear. It
reaches the clk_smp domain only when it is taken at E1 and the stop falls
late, just after E3, and it then acts as a transfer taken just before the
reset.

Transfers cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~

A zone access that the clk_smp side has issued by E2 of the resetting
domain completes. Its write reaches the lane SRAM two clk_smp edges after
its issue (by E4 at a clk_smp reset), and a read returns its data. An access
not issued by E2 is not started. Either way every bitmap word keeps its
contents, except the word that a completed write was addressed to.

At a clk_smp reset the slave reads the clk_smp side's acknowledge as 0 from
the stop, and ends an access that still waits with SLVERR, so that a read
returns no bitmap data. A zone write that ends with SLVERR at a clk_smp
reset has therefore written its word, with its strobes, or nothing. Write it
again once the domain runs. At a clk_cfg reset the access gets no response,
as before.

A commit that waits for the clk_smp side at its stop is refused with SLVERR
and changes nothing, ENABLE included. The setting banks decide nothing from
the stop, so a commit written later in the reset is refused at once. At a
clk_cfg reset, a commit that the setting banks have not decided by E2 of
clk_cfg is not taken, and the transaction gets no response.

A counter read returns 0 once the slave sees the clk_smp stop, and the
counter's value before it, never a value that the clear is changing. From
the stop, STATUS reads STOPPED 0, ACTIVE 0 and COMMIT_BUSY 1. SMP_RESET
still follows the clear through its synchronizer.

The record FIFO
~~~~~~~~~~~~~~~

A clk_smp reset resets the record FIFO from the stop rather than from the
pin, and the FIFO empties as before. A ``rst_smp_n`` pulse that the first
stage misses leaves the FIFO alone.

Since ECO 4 the record queue stops the FIFO just after E3 of clk_smp, and the
read side takes that request through its two-stage synchronizer on clk_disp.
It enters reset just after the second clk_disp edge that follows E3, or the
third when its first stage resolves late, and ``rec_valid`` falls there.
Until then the read side can deliver the records that it holds. The write
side writes nothing from E3, keeps its pointer, and follows the read side
into reset through the queue's two-stage clk_smp synchronizer, so that the
read side never sees the write pointer cleared while it runs. Once the domain runs
again and the write side is in reset, the queue lets the FIFO run. The read
side leaves reset two clk_disp edges later and the write side two or three
clk_smp edges after that, at most 13 clk_smp edges after the release with
clk_disp at 100 MHz, before the first record of a waveform started at R1+2
can reach the queue. While the FIFO is stopped it shows itself full, so the
queue keeps up to four records and drops the ones that find it full, and
while the write side is in reset the queue drops every record. Each drop is
counted in CNT_DROPPED.

The read side enters and leaves reset only on clk_disp edges. If clk_disp
stands still at a clk_smp reset, the FIFO keeps its records, and from the
release the queue keeps four records and drops and counts the rest until
clk_disp runs again. The read side then enters reset at its second edge, and
the FIFO runs again as above.

The display reset is unchanged at the ports. ``rst_disp_n`` still resets the
read side at once, and the write side and the queue follow it at one edge
through the queue's synchronizer, as since functional ECO 1. That
synchronizer no longer takes the clk_smp clear.

In ECO 2 and ECO 3 the stop clears the read side's synchronizer
asynchronously, so ``rec_valid`` falls just after E2 of clk_smp and
asynchronously to clk_disp.

Pulse width
~~~~~~~~~~~

================ ======================================= =========================
Reset            Least low time for a certain reset      Least low time that keeps
                                                         the release at R1+1
================ ======================================= =========================
``rst_smp_n``    one clk_smp period (7.272 or 6.25 ns)   four clk_smp periods plus
                 plus the first stage's setup and hold   the same
``rst_cfg_n``    one clk_cfg period (14.544 or 12.5 ns)  four clk_cfg periods plus
                 plus the first stage's setup and hold   the same
================ ======================================= =========================

A shorter pulse can be missed by the first stage, and then resets nothing.
The gated AXI4-Lite outputs still fall while the pin is low, and so does
``zone_event`` in ECO 2 and ECO 3.

Every pulse that the first stage catches gives the whole sequence. The stop
stays low until the clear has been low at one edge, and the two then rise
together. After a one-cycle pulse, for example, the stop is low from E2 to
E6 and the clear from E5 to E6, each from just after the first edge to just
after the second. No pulse clears part of a domain, such as the record FIFO
without the counters.

The domain leaves reset just after R1+1 or just after E6, whichever is
later, and it is R1+1 whenever the first stage has taken the low pin at E1
to E4. The first transfer or sample block that the ports accept is the one
sampled at the next edge, R1+2 as before, or E7 after a shorter pulse. The
gated readies and valids stay low from the edge that takes the low pin until
then, so no AXI4-Lite transfer is taken at the port between the pin's rise
and the release, even after a pulse that ends before the stop falls. A
sample block offered in that time is lost with the clear.

In functional ECO 2, when you assert both resets together, keep
``rst_smp_n`` low until at least 12 clk_smp periods after ``rst_cfg_n`` fell.
The clk_smp domain loads its setting bank from the committed set in the edges
after its release, and the clk_cfg clear, up to six clk_cfg periods after the
fall, must have reset that set before then. After a shorter joint pulse the
clk_smp domain can start with the committed set from before the reset. ECO 3
drops this requirement (see Resets of clk_smp and clk_cfg since ECO 3).

Clocks and inputs during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keep clk_smp and clk_cfg running while either ``rst_smp_n`` or ``rst_cfg_n``
is low. Each sequencer steps only on its own clock, so a domain whose clock
stands still is neither stopped nor cleared, and each domain ends the other's
waits on its own clock.

The input registers of both domains run until the clear, so every input of
the two domains must meet its input delay at a reset too, ``smp_valid`` and
the AXI4-Lite valids among them (*Zone trigger engine integration*, section
*Port budgets*). A neighbour that clears its output registers asynchronously
would change them in mid-cycle. Give such a neighbour its reset through its
own synchronizer, so that its outputs change just after its clock edges.

Power-up
~~~~~~~~

The sequencers' registers have no reset. From power-up, every output except
the gated ones is unknown until clk_smp and clk_cfg have run with
``rst_smp_n`` and ``rst_cfg_n`` low for at least five edges of each clock,
the edges that the sequence needs to reach the clear. The five AXI4-Lite
readies and valids are low while ``rst_cfg_n`` is low, and ``zone_event``
from the first clk_smp edge that sees the stop (in ECO 2 and ECO 3 while
``rst_smp_n`` is low). Each
stays low until the domain's sequence has reached the release. Since ECO 4
the FIFO's write side is reset only once the read side is, so clk_disp must
run, or ``rst_disp_n`` be low, for two clk_disp edges within that time.

Nothing else at the ports changes. The ports and their widths, the registers
and their reset values, the record format, the throughput and the 14-cycle
latency are those of release 1.3.

Resets of clk_smp and clk_cfg since ECO 3
-----------------------------------------

The setting banks and the start registers, which hold the gain and offset
that the front reads for the next waveform, have no reset. In functional ECO 2
they reload from the committed set at the first clk_smp edge after the
clk_smp domain leaves reset, whatever the clk_cfg domain is doing. When both resets are
asserted, that reload can come before the clk_cfg clear has reset the
committed set, or at the edge at which the clear lands on it. ECO 3 makes
the reload follow the clk_cfg domain too. The stop, the clear, the release,
the pulse widths and the ports of both resets are those of functional
ECO 2.

The reload is controlled by the clk_smp register ``loaded`` and by
``cfg_run``, the clk_cfg domain's stop as the clk_smp domain reads it.
``cfg_run`` is high while clk_cfg runs, falls just after E2 of clk_cfg (E3
when the first stage resolves late) and rises just after R1+1 of clk_cfg.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Event
     - ``loaded``
     - Banks and start registers
   * - The clk_smp clear falls
     - cleared to 0
     - kept
   * - The first clk_smp edge after ``cfg_run`` falls
     - falls to 0
     - kept
   * - The first clk_smp edge at which the clk_smp domain is out of reset,
       ``loaded`` is 0 and ``cfg_run`` is high
     - rises to 1
     - bank 0 and the start registers reloaded from the committed set, bank
       1 from the holding set
   * - Any other edge
     - kept
     - written only by a commit, as Settings gives

``cfg_run`` falls three clk_cfg edges before the clk_cfg clear and rises
with its release, so no reload falls at an edge at which that clear can land,
and a reload after a clk_cfg reset takes both sets at their reset values.
Bank 1 is reloaded from the holding set so that the engine runs on the reset
values whichever bank is active. After a clk_smp reset alone bank 1 is
inactive, and the next commit writes it again before it is used.

A waveform in progress at a clk_cfg reset alone runs to its end. It keeps the
gain, offset and step taken at its start, but its columns that reach the rule
stage after the reload are judged with the reset values of RULE, HOLDOFF_A
and HOLDOFF_B, so their violations raise no event. This is the one exception
to the rule of Settings that a whole waveform uses the set in force at its
start. While the clk_smp domain runs, a commit that you write at edge R1+2
of clk_cfg, the first that the slave accepts, reaches the setting banks after
the reload and is taken or refused as Settings gives. A commit that waits for
a start at a clk_cfg reset still waits after the reload, so the next start
switches banks and opens the window in which Settings refuses commits.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Resets
     - Functional ECO 2
     - ECO 3
   * - ``rst_smp_n`` alone
     - Bank 0 reloads the committed set at the first clk_smp edge after the
       domain leaves reset (R1+2 after a pulse of four periods or more), so
       the configuration is kept.
     - The same.
   * - ``rst_cfg_n`` alone
     - The holding set, the committed set and ENABLE take their reset
       values. The banks keep the set committed before the reset, and the
       engine uses it once you set ENABLE again.
     - The holding set, the committed set and ENABLE take their reset
       values, and both banks reload at the first clk_smp edge after
       ``cfg_run`` rises. Once you set ENABLE again, the engine uses the
       reset values.
   * - Both pins fall together
     - The reset values, if ``rst_smp_n`` stays low until at least 12
       clk_smp periods after ``rst_cfg_n`` fell. After a shorter joint
       pulse, the set committed before the reset, or a mix of that set and
       the reset values.
     - The reset values, for every pulse that both sequencers take.
   * - Staggered or overlapping pins, ``rst_cfg_n`` falls first
     - The reset values, if the clk_smp domain leaves reset after the
       clk_cfg clear, as it does when ``rst_smp_n`` rises 12 clk_smp periods
       or more after ``rst_cfg_n`` fell. Otherwise, as after a short joint
       pulse.
     - The reset values.
   * - Staggered or overlapping pins, ``rst_smp_n`` falls first
     - The set committed before the reset, if the clk_smp domain leaves
       reset before the clk_cfg clear, and a mix when its reload falls at
       the edge at which the clear lands. The reset values, if it leaves
       reset after the clear.
     - The reset values.

The reset values are those of GAIN, OFFSET, STEP_FRAC, STEP_INT, RULE,
HOLDOFF_A and HOLDOFF_B in the register table. In ECO 3, after every reset
that includes a clk_cfg reset, the reload comes at the first clk_smp edge
after both domains have left reset. The engine stays disabled until you set
ENABLE again, because the clk_smp domain reads ENABLE as 0 through
``cfg_run`` from the stop and the clk_cfg clear then clears ENABLE. The first
waveform that begins after you set ENABLE uses the reset values, unless you
have committed another set before it.

ECO 3 needs no joint pulse width. Each reset needs only the least low time
of Pulse width, and you can assert and release ``rst_smp_n`` and
``rst_cfg_n`` in either order, apart or overlapping. The other requirements
of functional ECO 2 stay as they are (see Clocks and inputs during a reset,
and Power-up).

Lane partition ports
--------------------

Every lane input except clocks, reset and scan is registered just inside the
lane, and every output leaves a register.

================== ===== =====================================================
Port               Dir   Meaning
================== ===== =====================================================
clk_smp            in    clock (the top's clk_smp tree, or clk_scan in shift)
rst_smp_n          in    reset, active low, synchronized at the top
req_valid          in    a column request
req_addr[7:0]      in    word, column / 4
req_row_min[6:0]   in    lowest row of the extent
req_row_max[6:0]   in    highest row of the extent
res_valid          out   result of the request registered four cycles before
res_a_hit          out   zone A has a row within the extent
res_a_first[6:0]   out   lowest such row
res_a_last[6:0]    out   highest such row
res_b_hit          out   the same for zone B
res_b_first[6:0]   out
res_b_last[6:0]    out
zone_valid         in    a zone access (never with req_valid)
zone_write         in    1 write, 0 read
zone_addr[10:0]    in    {word[7:0], zone, row[6], row[5]}
zone_wdata[31:0]   in    write data, bit i for row 32 * zone_addr[1:0] + i
zone_wstrb[3:0]    in    byte enables of a write
zone_rvalid        out   read data of the read registered four cycles before
zone_rdata[31:0]   out
scan_en            in    shift enable, and test enable of the clock gates
scan_in[1:0]       in    chain inputs
scan_out[1:0]      out   chain outputs
================== ===== =====================================================

A request registered at lane edge L is read from the macros at L+1, its data
registered at L+2, encoded at L+3, and its result leaves at L+4. A zone
access follows the same timing, so a read that follows a write to the same
word returns the new data.

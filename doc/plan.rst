Motion decision unit: plan
==========================

The motion decision unit takes one frame-picture macroblock at a time and
decides how the encoder core predicts it. It searches each of the two
current fields at integer pel against both reference fields around a center
vector from the coarse search, builds frame costs from the field SADs, tries
dual-prime in P pictures without B pictures, and sends one 128-bit decision
record per macroblock. It is one flat block (level ``mdu``) in IHP SG13G2,
clocked at 140 MHz, with eleven single-port SRAMs. Ports, formats, registers
and the exact arithmetic are in the interface specification. This note
covers the architecture, the clocking and the floorplan, and derives the
main sizes and margins.

Throughput
----------

SD 4:2:2 at 720 x 576 and 25 frames a second carries 40,500 macroblocks a
second. At 140 MHz that leaves 3,457 cycles a macroblock for one program.

A pass searches one current field (16 pels by 8 lines) against one reference
field over 33 horizontal and 9 vertical offsets. Four passes cover every
field pairing, 1,188 candidates or 9,504 row SADs. A SAD lane computes one
16-pel row a cycle, so a candidate takes 8 cycles. ``LANES`` lanes take
neighbouring horizontal offsets of one vertical offset, and a group of
candidates is one 8-line sweep.

.. list-table::
   :header-rows: 1

   * - 
     - LANES = 4
     - LANES = 5
     - LANES = 6
   * - groups per vertical offset
     - 9
     - 7
     - 6
   * - cycles per pass (9 x groups x 8)
     - 648
     - 504
     - 432
   * - four passes
     - 2,592
     - 2,016
     - 1,728
   * - overhead (cache loads, dual-prime, decision)
     - 250
     - 250
     - 250
   * - cycles per macroblock
     - 2,842
     - 2,266
     - 1,978
   * - hold-memory words (2 passes x 9 x groups x ceil(LANES/4))
     - 162
     - 252
     - 216

The overhead covers three 16-read loads of the current-field cache, six
dual-prime sweeps of 9 lines, the pipeline drain and the decision. ``LANES``
may be 4 to 6. Each value is accepted by the architects and each extra lane
buys throughput margin, so the count was set after the first synthesis to
come nearest the statement of work's estimate of 31,000 placed instances
without adding logic that does not serve the function. Four lanes, the
lowest value, came nearest.

Size
----

The statement of work estimated about 31,000 placed instances. The first
synthesis (run r01) gave 42,187 cells at four lanes, and the routed block
places 52,052 instances without fill (run r03c), so the planned size is
corrected to the measured one: about 42,000 synthesized cells and 52,000
placed instances. The specification's ceiling stays at 62,000 cells (its size
check allows synthesized cells up to 1.5 times that), about 1.5 times the
corrected size. The die area is held to the outline at RTL freeze, 2,064.00
x 1,474.20 um (3,042,749 um2).

The estimate was low for three reasons, all given in run r01:

* Every register is kept under its own name, so that the sign-off check can
  compare the netlist with the RTL register by register.
* The kit has no flip-flop with an enable, so every enabled register costs a
  multiplexer in front of its D input.
* Dual-prime needs its own interpolation and averaging datapath, about 8,600
  cells of mostly small adders.

Layout then adds the port buffers, the clock tree, hold buffers and ties, about
10,000 instances.

Each unit was also synthesized alone with the project's settings but without
timing constraints (run r04u, commit b0a11d9), which builds for area, so the
units add up to a little less than the whole:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - loader
     - 1,485
     - 336
   * - search sequencer
     - 1,000
     - 256
   * - window store
     - 1,546
     - 832
   * - current store and cache
     - 2,407
     - 1,230
   * - alignment network
     - 1,955
     - 280
   * - SAD lanes (4 x 1,489)
     - 5,956
     - 416
   * - field-to-frame combiner
     - 1,137
     - 245
   * - dual-prime refinement
     - 8,596
     - 1,143
   * - search unit logic outside its sub-units
     - 1,936
     - 0
   * - cost and trackers
     - 12,200
     - 1,767
   * - decision and predictors
     - 2,385
     - 592
   * - configuration and status (APB and core side)
     - 545
     - 221
   * - sum of the units
     - 41,148
     - 7,318
   * - whole block, timed (run r01)
     - 42,187
     - 7,321

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - contents
   * - loader
     - ``mdu_loader``, ``mdu_skid``
     - input registers with two-entry skid buffers for fill, current block and
       hint, fill sequencing, window ping-pong and field arbitration
   * - window store
     - ``mdu_window``
     - eight 64x64 SRAMs, read registers at the macro edge
   * - current store
     - ``mdu_current``
     - two 64x64 SRAMs, read registers at the macro edge, the 8-line
       current-field cache (8 x 128 flops)
   * - alignment network
     - ``mdu_align``
     - 256-bit bank word to 15 + LANES aligned pels, broadcast register with
       the 128-bit current row
   * - SAD lanes
     - ``mdu_lane``
     - 16 absolute differences, a two-stage adder tree, the 8-line accumulator
   * - field-to-frame combiner
     - ``mdu_combine``
     - writes top-field SADs to the 256x64 hold SRAM, reads them back and adds
       them to bottom-field SADs
   * - dual-prime refinement
     - ``mdu_dual_prime``
     - second pel shifter for the opposite field, line register, half-pel
       interpolation and averaging, sums for the nine differentials
   * - cost and trackers
     - ``mdu_cost``, ``mdu_tracker``
     - validity, motion-code bits, lambda times bits, best of the lanes,
       running minimum
   * - decision and predictors
     - ``mdu_decide``
     - mode choice, predictor update, macroblock position, two-entry record
       buffer
   * - search sequencer
     - ``mdu_sequencer``
     - pass, offset, group and line counters, macroblock start and end
   * - configuration and status
     - ``mdu_apb``, ``mdu_config``
     - APB3 register file in the APB domain, four-phase handshakes both ways
   * - wrappers
     - ``mdu_sram_64x64``, ``mdu_sram_256x64``, ``mdu_clock_gate``,
       ``mdu_sync``, ``mdu_reset_sync``
     - the only modules that instantiate a kit macro or cell

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - holds
     - address
   * - window, field top and bottom, banks 0 to 3 (8)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - a 48 x 16 pel window of each reference field, twice (ping-pong)
     - {buffer, line[3:0], word >> 2}
   * - current, buffers 0 and 1 (2)
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - one 16 x 16 macroblock each
     - {line[3:0], half}
   * - SAD hold (1)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - top-field SADs of passes 1 and 2, 16 bits each, 4 to a word
     - group index

A window line is six 8-pel words. Word ``w`` lives in bank ``w mod 4``, so
banks 0 and 1 hold two words a line (32 words a buffer, the whole macro) and
banks 2 and 3 one (16 words a buffer, half the macro). Any 32-pel span that
starts on an 8-pel boundary is one read of the four banks of one field. A
group needs 15 + LANES pels from any start column, at most 7 + 21 = 28 pels
of such a span. Words past the window edge belong only to lanes whose valid
bit is clear.

Every macro has its own address and controls, because a fill of one field
and a read of the other, or the two reads of dual-prime, fall in one cycle.
The wrappers tie the BIST inputs inactive, the bit mask to all ones and
A_DLY high.

Search schedule
---------------

.. list-table::
   :header-rows: 1

   * - pass
     - current field
     - reference field
     - SADs go to
   * - 1
     - top
     - top
     - top field tracker, hold memory
   * - 2
     - top
     - bottom
     - top field tracker, hold memory
   * - 3
     - bottom
     - top
     - bottom field tracker, combiner with pass 2
   * - 4
     - bottom
     - bottom
     - bottom field tracker, combiner with pass 1
   * - dual-prime
     - both
     - both
     - dual-prime sums, when enabled

Within a pass the vertical offset runs from -4 to 4 and the groups from left
to right. Frame offset ``2k`` is pass 4 at ``k`` plus pass 1 at ``k``, and
frame offset ``2k + 1`` is pass 3 at ``k + 1`` plus pass 2 at ``k``. That gives
33 x 17 frame candidates centered on an even frame displacement, since the
hint's vertical center is in field lines.

Dual-prime starts from the best even frame candidate, kept by the
same-parity tracker. The bottom field's three sweeps run first from the cache
as pass 4 leaves it, into nine partial sums. The cache is then loaded with
the top field, and its sweeps complete the sums. The opposite-parity vector
scales the whole base vector by 1/2 or 3/2 depending on the field order, so
with a zero hint all nine differentials fit the window only for horizontal
offsets up to 10 pels and vertical offsets from -2 to 2 field lines. The
interface specification gives the rule.

Cost, trackers and decision
---------------------------

The cost is the SAD plus lambda times the motion-code bits of the vector
difference from the MPEG-2 predictor, rescaled between field and frame units.
A candidate is invalid outside the ``f_code`` range or when it predicts from
outside the reference picture, whose size is a register and whose
macroblock position the unit counts from the picture start. Five trackers
(top field, bottom field, frame, same parity, dual-prime) each fold the best
of their lane costs into a running minimum in one cycle. The trackers'
inputs are registered so that the compare has slack for one more level of
logic.

At the end of a macroblock the decision compares the frame, field and
dual-prime costs, writes the record and updates the predictors. The sequencer
starts the next macroblock only after that, which is the interlock on the
predictor update, and only when the record buffer has a slot for its record.
A low ``dec_ready`` therefore stops the search at a macroblock boundary and
then, through the stores, ``win_ready``, ``cur_ready`` and ``hint_ready``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - shift and capture
   * - ``clk``
     - 140 MHz (7.1428 ns), core
     - 25 MHz (40 ns)
   * - ``pclk``
     - 50 MHz (20 ns), APB, asynchronous to ``clk``
     - 25 MHz (40 ns)

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - timed
   * - func
     - 0
     - 0
     - both clocks at speed, port budgets
   * - shift
     - 1
     - 1
     - scan chains at 25 MHz
   * - capture
     - 0
     - 1
     - functional paths and reset bypass at 25 MHz

Setup uncertainty is 3% of each period (0.2143 ns on ``clk``, 0.6 ns on
``pclk``, 1.2 ns in the test modes), hold uncertainty 50 ps. Timing uses 5%
OCV and is closed for setup and hold at the slow corner (1.08 V, 125 C) and
the fast corner (1.32 V, -40 C). The block is flat, so its flat timing is its
sign-off timing.

The two domains cross only through the configuration handshake (APB to core)
and the status handshake (core to APB). Both are four-phase request and
acknowledge on levels through two-flop synchronizers, and the data buses are
held stable by the sender while the request is high. Each receiver commits
only after the request has stayed high for four further cycles, so a reset
of the sender during a transfer drops the transfer. The resets and their
minimum lengths are in the interface specification.

In func mode the crossing paths are bounded to one ``clk`` period and have
no hold check, since the clocks have no phase relation. In the sixth
stepping's shift and capture modes the tester drives both clocks with one
waveform and a capture can pulse both, so these paths are timed as paths
within one clock, for setup and hold, and the layout repairs their hold in
both modes.

Port budgets
------------

Every input goes straight into a flop and every output comes straight from
one, except ``dec_ready``, which enables the output register directly.

.. list-table::
   :header-rows: 1

   * - interface
     - side
     - external delay
     - left inside the block (7.1428 ns less 3% less the delay)
   * - window fill
     - west
     - 3.9 ns in, 3.9 ns on ``win_ready``
     - 3.03 ns
   * - current macroblock
     - west
     - 2.5 ns in and on ``cur_ready``
     - 4.43 ns
   * - center hint
     - north
     - 3.2 ns in and on ``hint_ready``
     - 3.73 ns
   * - decision record
     - east
     - 2.9 ns out and on ``dec_ready``
     - 4.03 ns
   * - APB3
     - south
     - 9 ns each way on ``pclk``
     - 10.4 ns

The budgets count from the mean clock arrival at the port registers. A ready
output carries its interface's budget because the partner sits as far away
as the source. ``dec_ready`` fans out to the 129 enables of the output
register, which is why the record register sits against the east pins.

SRAM paths
----------

The SRAMs give read data 5.2 ns after their clock at the slow corner and need
up to 1.05 ns of input hold there (0.41 ns at the fast corner), against about
0.4 ns of flop clock to output. Their clock pins therefore hang on a branch
about 0.7 ns earlier than the flop leaves. That covers the hold instead of
some 900 delay cells in the pin channels, and on the read side leaves
7.14 + 0.7 - 5.2 - 0.21 = 2.4 ns for the wire and setup of the read register
within 150 um of the macro edge. Setup and hold are repaired and signed off
at both corners in every mode.

Floorplan
---------

Utilization counts standard cells plus macros over the core less the
keep-out, since the keep-out has no rows. The macros take 598,072 um2 (ten
64x64 at 50,489 um2 and one 256x64 at 93,182 um2). With the estimated
600,000 um2 of cells, 46% needs 2.60 mm2 of rows, which gives the first
outline of 1,995 x 1,425 um (1.40:1) with a 15 um core margin: a core of
2.74 mm2 less a keep-out of 0.14 mm2. The final outline follows the cell area
at RTL freeze by the same rule, and the floorplan script computes it.

* Keep-out: the north-east corner, a fifth of the width by a quarter of the
  height (x from 1,596 to 1,995 um, y from 1,069 to 1,425 um in the first
  outline). It has no rows, cells or wires on Metal1 to Metal5, so the Metal5
  straps stop at it and TopMetal1 crosses it. It reserves room for the chip's
  process and temperature monitor beside the analog supply.
* West macro column, x from 60 to 844 um: the 64x64 macros are 784 x 64 um
  with every pin on one long edge, so the top and bottom field macros of a
  bank face each other across a 56 um pin channel (the lower one mirrored,
  the upper one upright). The channel holds their shared write data, an
  address and controls for each, and their 128 read registers. The current
  store's pair is built the same way. South to north: bank 0, bank 1, current
  store, bank 2, bank 3, then the hold SRAM with its pins down into its own
  channel. Pairs stand back to back with a blocked gap.
* A 45 um strip west of the column carries the fill and current-block input
  registers beside the west pins.
* East of the column: the alignment network and current-field cache at the
  column's middle, where bank data and the current row meet, then the lanes,
  then the combiner and trackers, with the decision and output registers
  against the east edge below the keep-out. The hint registers sit at the
  north edge west of the keep-out and the APB block near the south pins.
* Metal5 is the only signal layer over the macros and shares it with the
  grid. TopMetal2 belongs to the top level.

Power grid
----------

Metal1 follow-pins, Metal5 horizontal straps and TopMetal1 vertical straps,
which are the block's supply pins. Over the SRAMs the Metal5 straps cross
their Metal4 VDD!, VDDARRAY! and VSS! pins. The strap width and pitch are
derived in the power grid script for 3% static drop on each rail, with the
Metal5 straps taking at most a fifth of the layer's tracks.

Clock tree
----------

One tree for ``clk`` from the south pin and one for ``pclk``. Leaves drive at
most 8 sinks (the kit's fanout limit), and at most 6 in the cost, tracker,
decision and APB regions, so that the flops of the late changes can join
existing leaves. We aim at 150 ps of skew between flops and 2 ns of insertion
delay at the slow corner, measured by our own script. Clock gates
(sg13g2_slgcp_1 with ``scan_en`` on the test enable) gate each lane, the
alignment network, the current-field cache, the hold-memory interface, the
trackers and the APB configuration registers.

Scan
----

Full mux-D scan with sg13g2_sdfrbpq cells, swapped after the floorplan and
stitched by location after the first global placement: eight chains in
``clk`` and one in ``pclk``. No chain crosses a domain, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage.

Late changes
------------

Both changes are scripts on the routed database, each proved equivalent to
its patched RTL and signed off again. The base design keeps the chosen
offsets in the record, leaves STATUS bit 19 free, keeps placement density
under 55% around the trackers, the decision unit and the APB block, and
leaves free sinks on the clock leaves there. The review of these changes
against the RTL (Design review, Review of the late changes, rows LC1 to
LC4) reshaped both.

* Change 1 (fewer vector bits on equal cost). Ties between lanes are settled
  inside the tracker before its fold, so cost and then bits decide every
  compare, of the lane selection and of the fold, in all five trackers. The
  cost unit keeps each lane's field and frame bit count for one more stage
  (48 flops), and the field and frame trackers carry it in the candidate id
  (24 input flops and 6 held flops each). The same-parity tracker's id
  already holds its bits, and the dual-prime tracker's three bits follow
  from ``dmx`` and ``dmy``. The cost compare stays as it was, with an equality
  and a bit compare beside it, one gate deep in front of the fold.
* Change 2 (sticky boundary bit). The core sets a pending flop when a record
  on the window boundary is taken at the port, copies it into the next status
  report and clears it when that report loads. The report grows by one bit,
  and a committed report with the bit sets STATUS bit 19, which is write one
  to clear, a set winning over a clear on the same edge. Boundary and reset
  windows are stated in the interface specification.

Spare cells and metal-only changes
----------------------------------

The second stepping is not yet taped out, so it gets spare cells now, and
its later fixes can be made on the metal masks alone. Both steps are
scripts on routed databases, like the late changes, and the base revision
and the release 1.0 ECO revision still build as they are.

Spare cells are sized by what a typical fix takes in each region:

* a tracker compare (a changed tie or bound): an XOR2 or two for the new
  condition, a NAND2 and a NOR2 to merge it into the select, an inverter;
* a register field: a scan flop, a MUX2 to hold or load it, a NAND2 or NOR2
  for its write decode, an AND-OR into the read mux;
* a record bit: a scan flop, an AND-OR into the output mux, a buffer for a
  longer wire.

One group covers any one of these: two NAND2, two NOR2, two inverters, a
MUX2, an AND-OR (a21o), an XOR2, a buffer and one scan flop of the design's
type (sg13g2_sdfrbpq_1). Its 24 inputs are tied low, and a tie cell may
drive at most 8 of them (the kit's fanout limit), so each group has three
tie cells of its own: 14 cells and 178 um2. Spare flops have clock, data,
scan data, scan enable and reset tied, and stay off the clock tree and the
scan chains. Every spare cell is named ``spare_gNN_*``, has its outputs
open, and is dont_touch.

Groups stand on a 150 um grid over the core. A grid point keeps its group
where at least five registers of the cost unit (trackers included), the
decision unit, the APB block or the configuration receiver lie within
100 um of it, and otherwise only every second point in each direction does,
which gives 300 um elsewhere. No point lies on the macro column with its
pin channels (the macros' span, widened by 10 um) or in the keep-out. On the
routed database of change 2 the cells take 50% of the area around the
trackers, 43% around the cost unit and 53% around the decision unit and the
APB block (the box of each unit's registers between their 10th and 90th
percentiles), so every 150 um square there still has about 10,000 um2 free,
over 50 times a group.

The script finds the unit regions from the registers' names, since gates
are named flat by synthesis. It places each group's flop first, since a free
gap of its width (16.8 um) is the hardest to find, legalizes it with every
start cell locked, and then places the rest of the group around the flop.
The result on change 2's database is 57 groups (44 on the 150 um grid),
798 cells, 10,135 um2 (1.4% of the 55,602 placed instances and 1.1% of the
cell area). The box around each group measures at most 55 um in width plus
height, and no start cell moved or removed.
Fill is placed again after the stage.

A metal-only fix rewires spares and tie cells and touches no cell, fill
included. Only the nets whose pins change are routed again, up to Metal3
where they can be, and every other net is held as a fixed wire for the
route. The routed nets are spliced into the layout's DEF, so every other
wire stays as it was. The router takes up any net with an open pin from the
start, so a net that only gains pins keeps its wires: its new pins are
routed as a branch from its nearest old pin, and the splice adds the branch
to the net. A fix then changes only the layers that its new wires use.

The first such fix is the revision field. ID reads 0x4D445502 on the second
stepping, so that software can tell it from the first (0x4D445501). The
read data register loads the read mux only on a mapped read and 0
otherwise, and the D input of ``apb_prdata`` bit 30 is high exactly on a
mapped ID read, since ID bit 30 is 1 and no other register drives bits 20 to
31. The fix uses three spares of the group nearest to ``apb_prdata`` bit 0:
its MUX2 makes bit 0 D0 and not D30 (A1 stays tied low), and a NOR2 and an
inverter make bit 1 D1 or D30. D30 already drives six pins, so it can take
only two more gate inputs within the fanout limit of 8, which rules out the
AND-OR with both AND inputs on D30. A later fix that joins a spare flop to a
clock leaf takes the leaf with a free sink nearest to it and stitches the
flop into its domain's chain by metal.

Third stepping: power recovery
------------------------------

The chip's power budget needs the unit to draw 15% less at full rate, so the
third stepping (release 1.2) is a full-layer revision built from RTL. Its
RTL is the base RTL with changes 1 and 2, the ID 0x4D445503 and the power
changes below, applied by make to a copy as patches, like the late changes.
It is laid out in its own build folder by the base's scripts, with the same
outline, pins, keep-out, macro column and power grid. Settings that differ
for it are selected by the revision, and the five earlier layouts still
build and sign off as they are.

The targets are the base's, plus three goals: power at most 49.4 mW (the
second stepping's 58.16 mW less 15%), energy per macroblock at most
962.6 nJ (49.4 mW over 2,728 cycles at 7.1428 ns, so that running slower
earns nothing) and at most 2,755 cycles a macroblock. Power is taken in
``func`` at the typical corner on the bench's workload run.

Power of the second stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured first. The sign-off run of the metal fix from a clean checkout
(run r09e) gives each instance's power on the workload, 472 us or 66,088
cycles of ``clk`` and 24 macroblocks. ``make power-breakdown`` splits it
by group, register bank, clock subtree and SRAM function, and runs the
workload on the RTL copy with a counter on each register's load to give
each bank's enable duty. Every figure in this section is from run r09e.

.. list-table:: Power by group, run r09e (mW)
   :header-rows: 1

   * - group
     - internal
     - switching
     - leakage
     - total
   * - clock network (buffers, inverters, gates)
     - 7.700
     - 7.081
     - 0.001
     - 14.782
   * - sequential (7,533 flops)
     - 25.607
     - 1.674
     - 0.005
     - 27.287
   * - combinational
     - 1.897
     - 4.885
     - 0.006
     - 6.788
   * - macro (11 SRAMs)
     - 9.215
     - 0.083
     - 0.001
     - 9.299
   * - total
     - 44.419
     - 13.724
     - 0.013
     - 58.156

Flops and their clock draw 72% of the power, and most of it is clock-pin
power of flops whose data does not change. A flop whose clock runs on every
edge draws 5 to 6 uW even when its value never changes (``u_decide.dec_data``,
128 flops, 0.66 mW), and a stopped one about 0.6 uW. The ungated part of
the ``clk`` tree, 818 cells over 3,456 sinks, draws 11.3 mW of the 14.8.

.. list-table:: Largest register banks, run r09e
   :header-rows: 1

   * - bank
     - flops
     - mW
     - clock
     - Q changes a cycle
     - enable duty
   * - ``u_cost``, registers under 16 flops
     - 649
     - 3.56
     - free
     - 0.002
     - 0.98 (most have no enable)
   * - ``u_window.top_data``, ``bottom_data``
     - 512
     - 3.62
     - free
     - 0.107
     - 1 (no enable)
   * - ``u_sequencer``, registers under 16 flops
     - 234
     - 1.36
     - free
     - 0.043
     - 0.55
   * - ``u_window.write_data``
     - 256
     - 1.31
     - free
     - 0.006
     - 0.017
   * - ``u_align.aligned``, ``current``
     - 280
     - 2.20
     - gated
     - 0.26
     - 0.96
   * - ``u_decide``, registers under 16 flops
     - 212
     - 1.08
     - free
     - 0.001
     - 0.70
   * - ``u_decide.spare_data``, ``dec_data``
     - 256
     - 1.43
     - free
     - 0.000
     - 0.000
   * - four lanes' ``pair_sum``
     - 288
     - 2.24
     - gated
     - 0.24
     - 0.86 to 0.96
   * - ``u_cost.g_lane[*]`` stage registers
     - 236
     - 1.30
     - free
     - 0.018
     - 1 (no enable)
   * - loader skids (window, current)
     - 256
     - 1.25
     - free
     - 0.007
     - 0.006 to 0.035
   * - ``u_current.read_data0/1``, ``write_data``
     - 192
     - 0.94
     - free
     - 0.003
     - 0.012 to 1
   * - ``u_dual_prime`` stages
     - 1,142
     - 0.73
     - gated
     - 0.005
     - 0.022

Of the combinational 6.8 mW, the cones into the aligner, the lanes and the
dual-prime stages take 4.6 mW. The dual-prime pel shifter's cones into
``u_dual_prime.line`` and ``prediction`` take 0.96 mW, though those stages
load on 2.2% of the cycles, because the shifter sits on the window read
registers and follows every search read.

The window store is the largest single load by access count: 9,623 search
reads a macroblock at 39.05 pJ are 19.1 mW of the 20.7 mW that the eleven
SRAMs draw by the kit's read and write energies. The sign-off power figure
counts them at 9.3 mW, because the timer weighs each macro clock condition
by the product of the enable and read enable probabilities as if they were
independent, while the read enable is high only with the enable. It counts
about P(enable) of the reads, P being near 0.5, so a cut of a share r of
the reads shows in it as about 2r of the timer's macro power rather than r
of the counted energy. We keep both figures. The limit judges the sign-off
figure, and the counted one is the physical estimate.

Levers and expected savings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown puts the power in free-running clock pins, so clock gates come
first. The expected savings below were derived from run r09e before the
first layout.

* Clock gates on free-running banks. The scan flop has no enable, so
  synthesis builds an enabled register as a flop with a mux on D that clocks
  on every edge. About 2,250 free-running ``clk`` flops that load rarely,
  the decision unit's configuration, position, stage and output registers,
  the loader skids, the current store's read and write registers, the cost
  unit's per-macroblock constants, stage registers and dual-prime set-up,
  and the combine unit's indices, get gates of their own, and the trackers'
  input registers get gates inside the present tracker gates. At 4.7 uW
  saved per stopped flop and duties of 0.1% to 12%, the flops save about
  10 mW, and the leaf buffers and wires below the gates, about 60% of the
  ungated tree's 11.3 mW in proportion to the sinks they drive, about 4 mW
  more. The APB block's ``pclk`` registers gain about 0.2 mW.
* Window registers. The read registers (512 flops) load on an edge after a
  read of their bank, and the fill data registers (256) on a fill of their
  bank. Gating each bank's 64 bits by a flop that marks the read, or by the
  fill enable, saves about 1.4 mW on the read registers (read duty 0.33 to
  0.49) and 1.2 mW on the fill data, with about 1 mW more in the tree.
* Window reads (review finding PR2). With four lanes a group's 19 pels start
  on a 4-pel boundary and lie in three 8-pel words, so only the banks that
  hold them are read. A same-parity row takes 16 pels, and an opposite
  line 18, which need the fourth word only when the line starts on the last
  pel of a word, so the sequencer tells the window when to read it. That
  removes about 1,700 of the 9,623 reads a macroblock, 3.4 mW of counted
  energy and, by the timer's model, about 2.9 mW of the sign-off figure.
  Data of a bank that was not read reaches only pels that no valid lane
  uses.
* Dual-prime shifter. Its input ring takes the read registers only on an
  opposite read and is zero otherwise, so it is held outside the dual-prime
  sweeps and not per picture, since the workload has dual prime on in every
  picture. That saves most of its 0.96 mW.
* Sizing after routing. Cells off the critical paths are downsized where
  setup and hold allow, and repair buffers are held to what timing needs,
  for a few tenths of a milliwatt.

Together that is about 21 mW, or about 37 mW for the stepping, with the
gate estimates the least certain by perhaps a third. The macro enables, the
row broadcast's gate and the lanes' valid gating are in the base already
and stay.

Each new gate is an sg13g2_slgcp_1 behind ``mdu_clock_gate`` with
``scan_en`` on its test enable, so shift opens every gate. Its enable comes
from a flop or one or two levels of logic, because the gate's latch closes
at the gate's own clock, which runs ahead of the leaves by the delay of the
subtree below it. A register whose loads become rarer holds a value that
no output reads until its next load, so the outputs stay bit-exact while
the register values between macroblocks may differ from the second
stepping's. The gated registers keep their resets, and each gate over reset
registers also opens while its reset is low.

Clock tree and spare sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate drives its subtree's top, so a stopped bank also stops the leaf
buffers below it, and the flops of one gate are clustered so that its
leaves are full. Leaves keep at most 8 sinks, and 6 in the cost, tracker,
decision and APB regions. The SRAM branch, the skew aim of 150 ps and the
insertion aim of 2 ns stay.

The stepping carries spares by the second stepping's rule, placed in its
own flow after placement and before the tree. Most free sinks in the cost,
tracker, decision and APB regions then sit under gates, and a flop on a
gated leaf is clocked only while its gate is open (review finding PR4). A
metal-only fix therefore joins a spare flop to a free sink on an ungated
leaf, or under a gate whose enable covers every load of the new flop, and
beside each spare group in those four regions an ungated leaf keeps two
free sinks within about 100 um. The flow makes sure of it after the tree,
and the clock report lists those sinks.

Layout of the third stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stepping keeps the base's die and places its cells with the router's
layers and adjustments in view, since the base's placement left 73 tracks
of global-route overflow below the south end of the macro column. The spare
groups (63 groups, 882 cells) go in after placement, so the tree and the
router see them. Near most spare groups in the four regions every register
is now gated, so each such group gets a reserve leaf of its own, a buffer on
the ungated tree beside it with its 6 sinks free, which the tree builder
balances with the spare flop as its only sink before the tie is restored.

With 79 gates the tree is deeper. A gate whose flops all lie in one pin
channel stands at the channel's opening and roots that channel's tree, in
place of a zone root buffer below it, which took about 0.2 ns off the
latest branches. The routed tree still spread 0.24 ns, so the ECO stage
trims it in four rounds on the middle 90% of the arrivals and then puts a
buffer ahead of each leaf whose flops all come more than 140 ps before the
latest. After that, cells off the critical paths are sized down with 50 ps
of setup and hold kept, and hold repair mends misses only. Run r12 gives
147 ps of skew, 1.83 to 1.98 ns of insertion and 34.05 mW, against about
37 mW expected.

Fourth stepping: a 160 MHz speed grade
--------------------------------------

The next chip clocks the encoder core and this unit from one 160 MHz clock,
so the fourth stepping (release 1.3) closes ``clk`` at 6.25 ns at the slow
corner with 5% OCV and a setup uncertainty of 0.1875 ns, 3% of the period.
Everything else of the statement of work stands, and so do the third
stepping's power goals: at most 49.4 mW on the workload at 160 MHz and at
most 730 nJ a macroblock, the third stepping's 664 nJ plus 10%. The
stepping is a full-layer revision built from the third stepping's RTL with
the timing changes below and the ID 0x4D445504, laid out in its own build
folder by the base's scripts with the same outline, pins, keep-out, macro
column, power grid and spare rules. Its func constraints are the base's
with the new period and uncertainty, and every port budget in ns is
unchanged.

Timing of the third stepping at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured first. Run r15 (``make step3-timing-160``) times the third
stepping's routed layout of run r12 with the sign-off command's extraction,
propagated clocks and the fourth stepping's limits and func SDC. It gives a
worst setup slack of -0.516 ns, with 351 of 15,803 setup endpoints and 29
of 1,439 recovery endpoints failing, 51.8 ns in all. Hold is unchanged
(+0.001 ns at the fast corner). The script then times the worst endpoint of
each of the 63 groups (start register family, end register family) again
and reads its path: the logic levels, the buffers among them and the placed
length from cell to cell. A group's cause is the SRAM read where the path
starts at a macro, the port budget where it starts at a port, the reset
fanout where it starts at the core reset synchronizer, fanout where
buffers make up two fifths or more of at least five levels, and a wire
across the die where the path runs over 1.5 mm. Everything else is logic
depth. The table below folds the groups by the lever that answers them. The
full table is in the run record (``runs/r15_step3_at_160.rst``, generated).

.. list-table:: Failing endpoints of the third stepping at 6.25 ns, run r15
   :header-rows: 1

   * - paths
     - cause
     - ends
     - worst (ns)
     - total (ns)
   * - core reset synchronizer into the gate enables and reset pins of every
       unit (15 to 32 buffers, 2.1 to 3.2 mm)
     - reset fanout
     - 36
     - -0.516
     - -8.03
   * - sequencer's opposite-line selects and shift into the dual-prime line
       register (a 256-bit AND ring and a five-level rotator)
     - wire across the die, fanout
     - 91
     - -0.426
     - -10.30
   * - trackers' fold, input registers into the running minimum (30 to 35
       levels)
     - wire, logic depth
     - 44
     - -0.403
     - -7.60
   * - cost unit's motion-code bits, group offsets into ``hbits`` and
       ``vbits`` (33 to 36 levels)
     - logic depth
     - 33
     - -0.392
     - -5.64
   * - sequencer's span selects and window data into the aligner
     - fanout
     - 74
     - -0.326
     - -11.27
   * - sequencer state into the window's write words
     - fanout (22 buffers)
     - 13
     - -0.287
     - -2.84
   * - dual-prime sums and interpolation
     - logic depth
     - 5
     - -0.261
     - -0.53
   * - window SRAMs into their read registers
     - SRAM read
     - 4
     - -0.224
     - -0.69
   * - dual-prime row select into the lanes' first adder stage
     - logic depth
     - 16
     - -0.177
     - -0.94
   * - hold memory into ``hold_low`` through its load enable
     - SRAM read
     - 17
     - -0.171
     - -1.36
   * - decision's second stage and the trackers into the decision
     - logic depth
     - 34
     - -0.130
     - -2.03
   * - combiner's add of the held top-field SAD
     - logic depth
     - 2
     - -0.121
     - -0.16
   * - ``win_valid`` into the window skid's entry gate
     - port budget
     - 1
     - -0.103
     - -0.10
   * - cost unit's ranges and products, the combine gate
     - logic depth
     - 10
     - -0.055
     - -0.28

The record counter behind ``dec_ready`` does not fail: at 6.25 ns its gate
enable keeps +0.95 ns, and ``dec_ready`` into the output and spare
registers keeps +0.21 ns, so the expectation for it was too pessimistic.
Of the port budgets, only the window fill's ``win_valid`` misses.

Levers and expected gains
~~~~~~~~~~~~~~~~~~~~~~~~~

The levers follow the table. Each figure is the gain we expect on the
group's worst path, derived from the r15 paths before the first layout.

* Regional reset flops (review finding SG2). The reset wrapper gets one
  flop per region after its two-stage synchronizer: loader and current
  store, window, sequencer with aligner and dual-prime datapath, lanes with
  combiner, cost unit, decision unit and configuration receiver. Each has
  the same ``test_mode`` bypass to ``rst_n``, so test mode still releases at
  once. The release reaches the readies one cycle later than before, which
  the bench's reset checks still accept within the specification's four
  cycles. A region's
  reset net then starts from a flop placed among its loads with a full
  cycle, so the 36 endpoints gain well over their 0.52 ns.
* Select copies. The last stage of the sequencer's span and opposite-line
  pipes is kept in copies, one for each 32-bit slice of the ring: eight
  copies of the field select, and of the two opposite-read selects that
  replace the dual-prime ring's ``opposite_load`` term, and four of each
  shift. Each of lanes 0 to 2 gets its own copy of the dual-prime row
  select. Latency is unchanged. Three to four buffer levels of 0.15 to
  0.2 ns come off each path, about 0.4 to 0.6 ns on the 181 endpoints of the
  dual-prime, aligner and lane groups.
* Tracker pick stage. Each tracker registers the lane winner of a group and
  compares it with the running minimum a cycle later. The pairwise lane
  compare and the compare with the minimum were one path of about 6.5 ns
  and become two of about 3.5 and 3 ns. Groups come at least eight cycles
  apart, and back-to-back groups would still fold correctly, since the
  minimum takes each pick in turn.
* Cost stage 0. The cost unit registers each group's differences (offset
  plus base, per lane and per row) in a new stage ahead of the motion-code
  bits, so the adder and the bits function are no longer one path of 33 to
  36 levels. We expect the 33 endpoints to gain about 1.5 ns.
* Hold read registers (SG3). ``hold_low`` and ``hold_high`` become plain
  flops under gates enabled by the capture flags, which takes the load
  mux off the read path, about 0.2 ns on the 17 endpoints.
* Record counters (SG1). A flop at the east edge captures ``dec_valid`` and
  ``dec_ready``, and the counters and the boundary flag follow it one cycle
  late. No path in the table needs it, but it keeps ``dec_ready`` to the
  output stage's enable alone.
* Left to the flow. The window's write words, the window read registers,
  the dual-prime sums, the decision's second stage, the combiner's add and
  ``win_valid`` miss by 0.10 to 0.29 ns. The third stepping's flow stopped
  repairing at +0.35 ns against 7.14 ns, so none of these was ever
  pushed, and repair at 6.25 ns (sizing and rebuffering, the read registers
  placed against the macro pins) should take them.

Stage control (review finding SG4). The pick stage and the cost stage 0 add
two cycles between a group and the trackers' minimum. Each new stage carries
its own valid flop, each new register bank sits behind a gate enabled by
the previous stage's valid flop, and the control's delay lines grow by the
stages on their path: the last frame group (``frame_last``, now six stages
to the dual-prime base) and the end of the macroblock (``mb_end``, now five
stages to ``costs_final``). A macroblock then takes 2,733 cycles on the
workload, against 2,728 and a goal of at most 2,810. No multicycle or false
path is added inside ``clk``.

Fifth stepping: area recovery
-----------------------------

The next chip gives the unit a slot of at most 2,738,474 um2, 90% of the
released die. The fifth stepping (release 1.4) lays out the third stepping,
the signed-off 140 MHz part, in that slot. It is a full-layer revision from
the third stepping's RTL with the ID 0x4D445505, built in its own folder by
the base's scripts. Clocks, corners, port budgets, pins, macros, layers,
scan, clock gates and spares stay as the statement of work gives them. The
power goals hold the third stepping's figures: at most 35.75 mW on the
workload (its 34.05 mW plus 5%), at most 696.6 nJ a macroblock (35.75 mW
over 2,728 cycles at 7.1428 ns) and at most 2,755 cycles.

Measurements of the third stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured first (run r20, ``make step3-measure``, tables generated by
``scripts/measure_layout.py``). Routing demand comes from the guides of the
route stage's global route after spares, tree and repair, at the pinned
seed. A cut line counts the wires that cross it on each layer against the
free tracks after the router's held-back share (Metal2 20%, the others 5%).
Guide boxes of a single global-routing cell (pin access and vias) are left
out, so the counts follow the router's own totals to within a few points on
Metal4 and Metal5 and read somewhat high on Metal2 and Metal3.

.. list-table:: Routing demand of the third stepping at the route stage's global route (r20)
   :header-rows: 1

   * - region and cut
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - bank 0 channel, east mouth (56 um)
     - 
     - 119 of 126 (94%)
     - 
     - 123 of 122 (100%)
   * - bank 1 channel, east mouth
     - 
     - 101 of 127 (79%)
     - 
     - 106 of 120 (89%)
   * - current-store channel, east mouth
     - 
     - 112 of 126 (89%)
     - 
     - 112 of 119 (94%)
   * - bank 2 channel, east mouth
     - 
     - 95 of 126 (75%)
     - 
     - 110 of 119 (93%)
   * - bank 3 channel, east mouth
     - 
     - 88 of 127 (69%)
     - 
     - 95 of 120 (79%)
   * - hold channel, east mouth (66 um with the gap)
     - 
     - 70 of 149 (47%)
     - 
     - 79 of 142 (56%)
   * - below the column (147 um), at its east edge
     - 
     - 301 of 333 (91%)
     - 
     - 269 of 314 (86%)
   * - below the column, at its middle
     - 
     - 184 of 333 (55%)
     - 
     - 187 of 314 (60%)
   * - above the column (148 um), at its east edge
     - 
     - 228 of 334 (68%)
     - 
     - 199 of 315 (63%)
   * - west strip (60 um), fullest cut
     - 106 of 99 (107%)
     - 
     - 117 of 118 (99%)
     - 
   * - whole core, through the middle
     - 778 of 3,368 (23%)
     - 1,070 of 3,265 (33%)
     - 877 of 4,000 (22%)
     - 653 of 3,083 (21%)

The block is not short of tracks as a whole: a quarter of them carry
wires. It is short at four places, all at the macro column: the channel
mouths on both horizontal layers, the room below the column where the
routes of the west strip, of the bank 0 channel and of the cells placed
there pass the column's south-east corner, the west strip's vertical
layers, and the grid cells that a side of the column splits. The congestion
map (``runs/images/r20_step3_congestion.png``) shows the same.

.. list-table:: Wire length of the third stepping's routed layout by net class (r20)
   :header-rows: 1

   * - class
     - nets
     - length (mm)
     - share
   * - clock
     - 2,248
     - 320
     - 7.2%
   * - scan (chain only)
     - 638
     - 116
     - 2.6%
   * - reset
     - 1,352
     - 202
     - 4.5%
   * - fill data into the column (data and byte masks)
     - 403
     - 29.5
     - 0.7%
   * - address and control into the column
     - 82
     - 4.2
     - 0.1%
   * - macro test inputs tied off
     - 2,248
     - 17.1
     - 0.4%
   * - read data of the banks to the aligner
     - 512
     - 31.2
     - 0.7%
   * - read data of the current store
     - 128
     - 6.8
     - 0.2%
   * - read data of the hold memory
     - 64
     - 3.0
     - 0.1%
   * - other signals (28% of all on nets that the scan chain also uses)
     - 48,453
     - 3,741
     - 83.7%
   * - total
     - 56,128
     - 4,471
     - 100%

.. list-table:: Placed standard-cell area of the third stepping by kind (r20)
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
     - share
   * - registers
     - 7,490
     - 475,812
     - 50.0%
   * - logic
     - 34,720
     - 332,483
     - 35.0%
   * - repair buffers
     - 7,731
     - 53,356
     - 5.6%
   * - clock tree
     - 2,167
     - 52,113
     - 5.5%
   * - ties
     - 2,250
     - 16,330
     - 1.7%
   * - spares
     - 882
     - 11,202
     - 1.2%
   * - hold buffers
     - 572
     - 7,042
     - 0.7%
   * - clock gates and antenna diodes
     - 83
     - 2,459
     - 0.3%
   * - total without fill
     - 55,895
     - 950,796
     - 100%

The registers by unit are the cost unit (121,897 um2), the current store's
read registers (78,273), the dual-prime unit (72,585), the window (53,465),
the decision unit (37,533), the loader (21,339), the aligner (17,785), the
sequencer (16,350), the combiner (15,558), the APB block (10,415), the four
lanes (6,604 each) and the rest 4,195. Synthesis names the logic flat, so
its split by unit is not measured.

Robustness baseline
~~~~~~~~~~~~~~~~~~~

The route must close with no overflow at the pinned placer seed, and the
route stage's global route, after spares, tree and repair, must show none
at seeds 2 and 3 either (review finding AR3). The trial stage
(``make step3-trial SEED=N``) runs the route stage up to that global route
and stops. On the released die the third stepping's netlist gives 0, 5 and
7 tracks of overflow at seeds 1, 2 and 3 (run r20): seed 2 at the bank 0
channel's mouth and in the west strip, seed 3 on Metal5 at the bank 0
channel's mouth, where its read data turn east. The released die already
fails the rule, so the fifth stepping must find tracks, not only keep them.

Budget
~~~~~~

Utilization counts standard cells plus macros over the core less the
keep-out, on one basis for every figure (review finding AR2). On the chosen
die of 1,926.72 x 1,421.28 um with the 15 um core margin, the core less the
keep-out is 2,496,194 um2. The third stepping's synthesized cells (716,762
um2) with the macros (598,072 um2) fill 52.7% of it, and its placed cells
(950,796 um2) with the macros 62.0%. The slot replaces the 46% starting
utilization for this stepping alone, and the stepping's floorplan check
takes these figures as its bars (52.7% and 62.1%): the stepping may not be
fuller than the third stepping's netlist on the same die. The block is
wire-bound, so the outline is reached by finding tracks where the
measurements show them short, not by a higher placement density. The
stepping's layout gives 52.60% at synthesis and 61.16% placed (run r22).

Outline, keep-out and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Die: 1,926.72 x 1,421.28 um (2,738,411 um2, 1.356:1, 368 rows of 3,950
  sites inside the 15 um margins). At 1.40:1 the die would be 1,957.92 x 1,398.60
  um; the squarer outline gives the same area with 23 um more core height,
  all of which goes to the macro column's end rooms.
* Keep-out: one box of 412.80 x 370.44 um of die from the north-east corner,
  its released size (review finding AR5). The floorplan, the placement
  guides and the floorplan check read the same setting, and the pin ranges
  of the north and east edges end 20 um short of it.
* Pins: each edge keeps the released order (``flow/pins_step3.txt``,
  generated by ``scripts/pin_order.py`` from the third stepping's
  floorplan). Each pin keeps its share of its edge, or of the stretch west
  of or below the keep-out, and moves on by at least two tracks from the
  pin before it. On the released die the file gives every pin exactly where
  it was. The floorplan check compares each edge's order with the file.

Macro column and end rooms
~~~~~~~~~~~~~~~~~~~~~~~~~~

The released column is 1,148.38 um tall: ten 64x64 macros of 64.36 um, the
hold macro of 118.78 um, six 56 um channels and five 10 um gaps. A 1.40:1
core on the grid is 1,368.36 um tall, and the floorplan script's floor of
four channels would raise the die over the limit, so the end rooms are
sized from the measured demand instead (review finding AR1).

* Grid: each macro's lower edge stands on a row and a site, which the
  released column's did not. With 64.36 um macros, a channel of 52.82 um (or
  56.60, 60.38) and a blocked gap of 3.68 um bring each pair back to a whole
  number of rows, and the hold channel, after a gap, is whole rows
  (52.92 um).
* Channels: a 52.82 um mouth offers about 119 Metal3 and 113 Metal5 tracks.
  The third stepping's mouths used 183 to 242 tracks of both layers, so
  bank 0's mouth would run at 104% of that and the current store's at 97%,
  the others at 79 to 89%. Taller channels for the fullest mouths were tried
  and took more from the end rooms than they gave (run r21). Bank 3's
  channel is 56.60 um, since its mouth overflowed by one track at seed 3 at
  52.82 um. The column is 1,101.58 um tall.
* Gaps: the back-to-back edges of two pairs carry no pins, and Metal3 and
  Metal5 pass over the macros, so a gap needs no tracks of its own. 3.68 um
  is the least that keeps the grid.
* End rooms: 289.46 um are left, shared about in proportion to the tracks
  that crossed below (570) and above (427) the column: 170.10 um below and
  119.36 um above, against 147 and 148 um on the released die.
* West strip: the fullest cut used 107% of Metal2 and 99% of Metal4 at
  60 um. The column moves east to x 86.40 (a strip of 71 um), which is also
  on the global router's 7.2 um grid, as is its east side at 870.88 um. With
  a side splitting a grid cell, single tracks overflowed in that cell.

Power grid
~~~~~~~~~~

The grid is derived again for 3% static drop (36 mV) on each rail at the
base's 120 mW allowance over the smaller core.

* The core's Metal5 straps only join TopMetal1 straps to each other: the
  Metal1 rails are fed by via stacks from TopMetal1 directly. They go, which
  frees the 7% of Metal5 that they held across the core, where the channel
  mouths and the rooms at the column's ends are short of horizontal tracks.
* TopMetal1 pairs every 201.6 um instead of 100.8 um halve the via stacks
  that close Metal2 to Metal4 tracks. A strap of 4 um then carries a
  column of 201.6 x 1,391 um (10.5 mA) fed at both ends and drops
  10.5e-3 x 0.021 / 4 x 1,391 / 8 = 9.6 mV; a rail between two stacks drops
  0.29e-6 x 0.31 x 201.6^2 / 8 = 0.5 mV; the SRAM grid is unchanged
  (0.4 mV). The sum, about 11 mV, is under a third of the budget.
* Over the macros the Metal5 straps of the base's SRAM grid stay, and the
  first TopMetal1 pair still lands in the west strip.

The sign-off run of the stepping (run r22) reads 8.73 mV (0.73%) on the
worst rail, against the estimate of about 11 mV and the third stepping's
0.35%.

Clock tree
~~~~~~~~~~

The tree keeps the third stepping's rules: leaves of at most 6 sinks (under
the kit's limit of 8, and the cost, tracker, decision and APB regions' 6),
zone trees for the pin channels and the west strip with their gates at the
channel mouths, the early SRAM branch, the reserve leaves beside the spare
groups, and the ECO stage's trim on wires extracted as the sign-off run
extracts them. The aims are 150 ps of skew and 2 ns of insertion at slow.
The fourth stepping reached 148 ps at 2.01 to 2.16 ns, and the review
(finding AR4) took the trim's padding of every leaf to the latest zone,
the window channels, as the cause.

We shortened the latest zone first. Each zone was hung on the register tree
at the net that brings its flops in at the mean of the others, rather than
given to the tree builder as a sink (run r21, trial C). The placement
estimate then put the zones at 1.98 to 2.21 ns, but the latest flops were
the sequencer's and loader's ungated registers on the register tree itself,
at 2.49 ns, with a median of 2.15 ns: the register tree is about 2.1 ns
deep at slow on its own, and the zones are not what makes the insertion.
The change was taken back. The clock pin needs no move: it already stands
on the south edge 36 um east of the channel mouths.

On the sign-off run's wires the first laid-out tree of the final floorplan
(run r22's first layout, commit ef8dadc) reached 154 ps of skew at 1.810 to
1.964 ns. The latest flops were the cost unit's gated zone, within 6 ps of
each other, but the earliest was one flop of the current store next to its
leaf's driver, 11 ps before every other flop: the trim moves whole leaves
and cannot reach it. The ECO stage now gives each ``clk`` flop that is
clocked more than 140 ps before the latest, on its own extracted wires, a
buffer of its own (seven flops). The stepping then meets both aims: 146 ps
of skew and 1.820 to 1.966 ns of insertion at slow (run r22).

Cells
~~~~~

The third stepping's netlist fills 62.0% of the core less the keep-out once
placed, and the bar is 62.1%, so the tree, repair and ECO stages have almost
no room to grow. The first layout that routed (run r21, candidate K) placed
62.12%: its clock tree and hold buffers took 7,600 um2 more than the third
stepping's, and its smaller die took 3,200 um2 fewer spares. The repair
step gives each tied SRAM pin (test inputs and byte masks, 2,248 pins) a
tie cell of its own, 16,330 um2 in all. The stepping lets one tie cell serve
up to 8 neighbouring pins of one macro and value. In the first layout with
it (run r21, candidate M) the tree stage's repair gave every tied pin its
own cell again, 2,382 ties in the final layout; the kept tie cells and their
nets are now untouchable (candidate P). The stepping's layout has 299 tie
cells of 2,170 um2 outside the spare groups (run r22), 14,160 um2 or 0.6
points of utilization fewer than the third stepping's. The power recovery of
the third stepping stays (cells off the critical paths sized down while 50
ps of setup and hold remain), hold repair mends misses only, and the ECO
stage now also mends capacitance and slew limits with a 5% margin, since
one repair buffer of candidate K ended 1.7 fF over its 600 fF limit in the
sign-off run's extraction.

Levers and expected gains
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - lever
     - expected gain
     - taken
   * - squarer die (1.356:1)
     - 23 um more core height for the column's end rooms
     - yes
   * - column on the row grid with 52.82 and 56.60 um channels and 3.68 um
       gaps
     - 46.6 um of column height for the end rooms
     - yes
   * - end rooms in proportion to the measured demand
     - below the column 84%, above it 76% of the tracks the third stepping
       used, against 91% and 68%
     - yes
   * - wider west strip, column sides on the global router's grid
     - a fifth more vertical tracks in the strip, no split grid cells
     - yes
   * - no core Metal5 straps, TopMetal1 pairs every 201.6 um
     - 7% of Metal5 and half the via stacks across the core
     - yes
   * - shared tie cells
     - 14,200 um2 of cells
     - yes
   * - taller channels at the fullest mouths
     - 7 to 15 more tracks a mouth
     - tried, took more from the end rooms than it gave
   * - cells held to 45% below and above the column, or kept out while
       spreading
     - fewer nets from cells in the end rooms
     - tried, drove the logic into the channels and overflowed
   * - core margin of 7.5 um
     - 15 um more core height
     - tried with taller channels, overflowed below the column at the
       pinned seed
   * - zones hung on the register tree
     - shorter insertion
     - tried, no gain (see Clock tree)

Setup margin of the fifth stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth stepping's worst setup slack is +0.127 ns against the third
stepping's +0.350 ns (sign-off runs r22 and r14, func mode, slow corner).
Both worst paths start at the core reset's release, ``u_core_reset.stage2``,
and run through the buffered reset tree, but they end at different clock
gates:

.. list-table::
   :header-rows: 1

   * - 
     - third stepping
     - fifth stepping
   * - end point
     - GATE of ``u_search.u_combine.u_index_gate``
     - GATE of ``u_decide.u_count_gate``
   * - reset tree, stage2 Q to the last buffer
     - 2.41 to 5.92 ns, 15 buffers
     - 2.33 to 6.75 ns, 15 buffers
   * - last stage
     - nand2_2, inv_1 and nand2_1, 1.91 ns
     - one nand2_1 driving 110 fF, 0.93 ns at a slew of 1.02 ns
   * - setup time of the gate
     - 0.239 ns
     - 0.477 ns
   * - slack
     - +0.350 ns
     - +0.127 ns

The count gate clocks the decision unit's record counters, which sit beside
the APB block at the south edge, and the placer put the gate with them
(1,564 / 64 um). Its enable is a NAND of the decision unit (``_37124_``,
1,830 / 737 um), 940 um away on a net that repair left with a nand2_1
driver, because the path met timing. The long wire costs about 0.6 ns over
a local net, and its slew doubles the gate's setup time. On the third
stepping the count gate's path is not among the worst, and the reset tree's
last buffer on the worst path is reached at 5.92 ns against 6.75 ns. We did
not trace why the tree is longer on the smaller die. The base layers are
frozen, so
change 4 leaves the path as it is. A later full-layer stepping should
place the count gate's enable logic beside the gate, or size its driver.

Reserved pins
~~~~~~~~~~~~~

The pin order puts the reserved hint bits 31 to 22 at the north edge's west
end, 1.4 mm from the live hint pins, and the reserved APB bits at the south
edge's ends. Change 4 made one of them live, and its net now crosses the
room above the macro column through a spare buffer 1.1 mm from the pin. A
later full-layer stepping places reserved bits with their interface, beside
the live bits of the same bus, so that a metal-only fix that uses them stays
short.

Change 4: frame-only prediction (release 1.5)
---------------------------------------------

The next chip's encoder core codes progressive frames with
``frame_pred_frame_dct`` set and then uses frame prediction only. The
coarse-search neighbor marks every hint of such a picture with hint bit 22,
``frame_only``. With the bit set the decision takes frame whenever the frame
tracker holds a valid candidate and none (mode 3) otherwise, whatever the
field and dual-prime costs. The search, the trackers and the cost fields
stay as without the bit, and the predictors follow the chosen mode. The
fifth stepping's base layers are made, so change 4 goes onto its routed
database as a metal-only fix (level ``mdu_eco4``, ID 0x4D445506), as change 3
went onto the second stepping. Every limit of the fifth stepping holds.

RTL
~~~

The change's RTL is the fifth stepping's with ``eco/7_frame_only/rtl.patch``,
written to mirror the netlist that the spares can build:

* the hint skid keeps bit 22 in two registers of the free-running clock,
  each loaded on its entry's load enable (the enable of that entry's clock
  gate) and read through the skid's read pointer. Like the entries, they
  have no reset.
* the sequencer keeps the macroblock's bit 22 in a register of the
  free-running clock loaded on ``hint_take``. It has no reset: the decision
  reads it only for a macroblock whose hint was taken, so it is loaded
  before it is read, and the four-state check shows no unknown control
  output after reset.
* the decision forces frame to win under ``frame_only`` and forces none
  where the frame cost is not valid. A valid frame cost is at most
  256 x 255 + 255 x 36 = 74,460, below 98,304, so validity is tested on
  bits 16 and 15 alone. The bench asserts that bound on the frame cost of
  every record.
* the ID register reads 0x4D445506, revision field 6 in bits 2:0.

Measurements
~~~~~~~~~~~~

``make eco4-measure`` (``scripts/measure_change4.py``) measured the fifth
stepping's final layout before any routing: the load points, the four
nearest spare groups of each with their free cells and reserve leaves, the
free sinks on ungated leaves, every new net with its length and an estimate
of its delay at slow (the driver's table delay at the net's load plus the
Elmore delay of the wire), the fanout of every net that gains a load, and
the route stage's demand above the macro column from the trial route of
``make step5-trial SEED=1``. The table is run r25's first part. The main
results:

* The hint pin is at (29.3, 1,420.9) um and the skid at (1,424, 1,385) um.
  The nearest group to the pin, g08, is 1,097 um away. Driven straight from
  the pin to the two entry muxes, the net is 1,528 um and 0.30 pF, 1.79 ns
  to the entry flop's D, against about 3.1 ns left inside the block after
  the 3.2 ns outside, the uncertainty and the setup time.
  Through g08's buffer it is 2.05 ns, and sign-off wants a buffer between
  an input pin and logic, so the buffer is used.
* Above the column the router's guides use 23% of the Metal3 and Metal5
  tracks at the west edge, 57% in the middle and 56% to 60% at the east
  edge, so the 1.1 mm wire has room.
* No existing net names frame as valid. ``frame_wins`` and ``none_found``
  are single nets in the netlist (``_01371_``, not frame wins, from an
  a21o_2, and ``_01269_``, not none found, from a nand2), and every mode,
  vector and predictor select of the record derives from them. A test of
  bits 16 and 15 costs one NAND2 and one load on each bit.
* The ordinary ungated leaves near the skid and the sequencer are full
  (``clknet_leaf_93_clk`` has no free sink at 63 um), so the three flops
  take the reserve leaves of their groups, 6 to 8 um away with 6 free sinks
  each.
* Every net that gains a load stays within the fanout limit of 8. D30 of
  ``apb_prdata`` goes from 6 to 8, the limit.
* The mux on not frame wins adds an estimated 0.29 ns to each path through
  it, and the mux on not none found 0.36 ns; those paths had 0.81 and
  1.00 ns of slack at slow in the fifth stepping's sign-off run.

Netlist
~~~~~~~

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
     - connections
   * - pin buffer
     - g08 buf
     - ``hint_data[22]`` to A
   * - entry 0 bit 22
     - g26 flop, mux, inv_0
     - clock from ``clk_reserve_g26_net``, D from the mux (S the entry 0
       gate's enable, A0 its own Q, A1 the pin buffer), reset pin from the
       inverter
   * - entry 1 bit 22
     - g19 flop, mux, inv_0
     - as entry 0, with the entry 1 gate's enable
   * - skid read
     - g18 mux
     - S the read pointer, A0 and A1 the two entries
   * - macroblock bit 22 (``frame_only``)
     - g25 flop, mux, inv_0
     - D from the mux (S ``hint_take``, A0 its own Q, A1 the skid read)
   * - frame valid
     - g32 nand2_0
     - ``frame_cost_1`` bits 16 and 15
   * - frame wins
     - g37 mux
     - A0 not frame wins, A1 tied low, S ``frame_only``, output to its two
       loads
   * - none found
     - g36 mux
     - A0 not none found, A1 frame valid, S ``frame_only``, output to its
       five loads
   * - ID bits 0 and 1
     - g20 mux, nor2_0, inv_0
     - as change 3: bit 0 is D0 and not D30, bit 1 is D1 or D30

Each joined flop's scan data and scan enable take those of the nearest clk
flop, which then takes the spare's Q, so the spare stands in that flop's
chain just ahead of it. The 17 cells come from 9 groups. The frozen table
excepts the three joined flops and their three reserve buffers: a reserve
buffer drove no sink in the start, so the frozen clock tree did not count
it, and with its first sink the check reads it as added.

Routes
~~~~~~

The fix came to its netlist in three routes (run r25):

* The first kept the wires of every net that only gained pins and spliced
  the new branches onto them. It left three real markers: shorts of two
  branches with held wires beside g43's mux and D30's flop, and a spacing
  fault in g24, whose mux abuts its reserve leaf's buffer.
* The second routed every touched net whole, with the none-found mux moved
  from g43 to g36. One marker stayed in g24.
* The third put the macroblock's flop in g25 and the skid read mux in g18,
  which leaves g24's reserve buffer without a sink. All 49 nets routed on
  Metal1 to Metal3 with no marker and no antenna fault. Sign-off then
  wanted a buffer between the hint pin and logic, which g08 gave (the
  table's other choice), and the final route of 51 nets was again clean on
  Metal1 to Metal3.

The router took the hint pin's net along the die's north edge, in the 15 um
between the core and the die edge, on Metal2 for 797 um against that
layer's preferred direction, then on Metal3 to g08. It is clean in the
sign-off run's DRC and routing checks, and its delay is inside the budget
(+1.72 ns of setup slack at slow), but a chip that routes close to the
block's north edge sees it in the block's abstract.

Sixth stepping: memory test and stuck-at coverage (release 1.6)
---------------------------------------------------------------

The next chip's production test needs every bit cell of the eleven SRAMs
tested at speed and a stuck-at coverage figure for the logic. The fifth
stepping gives neither: the SRAM wrappers tie the macros' BIST inputs
inactive, and no fault has been graded on the scan design. The sixth
stepping is a full-layer revision for the fifth stepping's slot (level
``mdu_step6``, ID 0x4D445507, build folder ``build/step6``). Its RTL is the
fifth stepping's with change 4's ``frame_only`` and a memory built-in
self-test, on the fifth stepping's die, keep-out and locked limits.

Stuck-at baseline
~~~~~~~~~~~~~~~~~

The fifth stepping's final netlist was graded before any RTL of the
stepping landed, though the memory test's RTL was being written beside it
(run r29, ``make grade-step5``):

.. list-table::
   :header-rows: 1

   * - 
     - uncollapsed
     - collapsed
   * - faults
     - 381,514
     - 251,082
   * - detected
     - 359,114
     - 235,292
   * - tied / unused / redundant
     - 10,364 / 1,872 / 1,824
     - 8,789 / 1,356 / 1,242
   * - blocked by the memories
     - 8,340
     - 4,403
   * - aborted
     - 0
     - 0
   * - test coverage
     - 97.73%
     - 98.16%
   * - fault coverage
     - 94.13%
     - 93.71%

Every unit outside the memories' neighbourhood has 100% test coverage. The
window (73.9%), the current store (93.2%), the combiner (88.7%) and the clock
tree (90.8%) hold the blocked faults, and 8,284 of the 8,340 lie between
the SRAMs' read data outputs and their read registers or on the SRAM clock
branch. The run record has the table by unit.

We add no test points. Making the SRAM outputs known in the capture cycle
needs a gate or a mux on each of the 704 read data bits, on the path that
binds the SRAMs' timing, and observation points on the SRAM inputs would
reach only 56 faults. The memory test reads every word through those hold
buffers and read registers at speed and compares their output, so the
read side that the stuck-at grade cannot see is exercised by the memory
test. The 98% aim is judged on the sixth stepping's own grade.

Memory test
~~~~~~~~~~~

One controller (``u_memory_test``) in the clk domain runs March C- over a
256-address sweep, first with a solid and then with a checkerboard
background, one operation a cycle. Beside each macro's read register stands
a local stage (``u_*_test``) of 19 to 21 registers: one register stage for
the address, the controls and two pattern nets (even and odd data bits),
the ``A_BIST_EN`` flop, the expected pattern piped beside the read, and a
sticky fail flop behind a compare of the read register's output. Each stage
has a clock gate of its own and its compare inputs are gated by the test's
enable, so neither toggles in function. The wrappers take ``A_BIST_CLK`` from
the clock net and tie ``A_BIST_BM`` high. The tree stage sets each macro's
``A_BIST_CLK`` aside with its ``A_CLK`` and puts both on the same branch
leaf; left on ``clk``, the test clocks were balanced with the flops, 0.6 ns
after ``A_CLK``, and cost 1.1 mW of workload power (runs r31 and r32).

The request travels as bit 28 of the configuration transfer and the results
as bits 18 to 31 of the status transfer (running, done, refused and the
eleven flags). The timeline counts from the cycle in which the core commits
the request:

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - commit; the three ready flops load 0
   * - 1
     - readies low; the core takes the request if idle, or refuses it and
       raises the readies in cycle 2
   * - 2
     - the function is held in reset
   * - 3
     - running rises, done, refused and the flags clear, ``A_BIST_EN`` rises
   * - 5 to 5,124
     - 5,120 accesses at the macros, solid then checkerboard
   * - 5,126
     - last compare
   * - 5,128
     - ``A_BIST_EN`` low
   * - 5,131
     - running low, done set, the function leaves reset
   * - 5,132
     - readies high

The function is held by a reset that is the core reset ANDed with the
controller's hold flop and bypassed in test mode, so scan capture never sees
it. It drives the search, cost and decision units. The configuration (held,
pending and applied), the handshakes, the status reporting and its boundary
flag, the controller and the stages stay on the core reset. The core is idle
when no test runs, no macroblock is in flight, the decision holds no spare
record and ``dec_valid`` is low, the three input buffers are empty, and no
window or current buffer is loaded or being filled.

The test adds about 1,110 cells and 283 registers before scan, 34,664 um2 of
synthesized area. By the kit's SRAM energies its macros draw 34.7 mW on
average and 52.3 mW in the worst cycle, above the plan's 28 mW, because
every stage loads its address and pattern on every cycle, selected or not,
and the kit charges a data pin's toggle almost as much with the macro
disabled. Holding the unselected stages would bring it to about 27 mW (an
estimate in a copy of the power script, not built). The static drop stays
under the 3% limit (run r31).

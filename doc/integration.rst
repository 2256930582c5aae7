Integration notes
=================

The unit is one hard block, ``mdu``, delivered as GDS, LEF, Liberty for the
slow, typical and fast corners, the final netlist, SPEF and the SDC of each
mode. This note says what the chip level has to provide.

Revisions
---------

The base revision is the first stepping. The ECO revision is the base with
change 1 and then change 2 made as scripts on the routed database, and was
the second stepping at release 1.0. From release 1.1 the second stepping is
the ECO revision with spare cells added on its routed database and with
change 3, its revision field, made on the metal layers alone by rewiring
spares. All have the same ports, pins, outline, power grid, SRAM placement
and clock tree, so one set of chip-level connections serves every one.

The third stepping (release 1.2) is a full-layer revision laid out again from
RTL: changes 1 and 2 with clock gates on the quiet register banks, window
reads of only the banks that hold a group's pels and held inputs of the
dual-prime pel shifter, to draw less power at the same throughput. It keeps
the ports, pins, outline, keep-out, macro column and power grid, so the same
chip-level connections serve it. Its clock tree, cells and timing views are
its own.

The fourth stepping (release 1.3) is the third stepping laid out again from
RTL with ``clk`` at 160 MHz. Its ports, pins, outline, keep-out, macro column
and power grid are the same, and so are the records and the timing budgets
in ns. Two things move by one ``clk`` cycle: the readies rise one cycle later
after a core reset (still within four cycles of the release), and the record
counts and the boundary bit in STATUS follow a taken record one cycle later.
A macroblock takes 2,733 cycles on the bench's workload against 2,728.

The fifth stepping (release 1.4) is the third stepping laid out again from
RTL on a die 10% smaller, 1,926.72 x 1,421.28 um against 2,064.00 x
1,474.20 um. Its function, clocks and budgets are the third stepping's, but
its outline, pin positions, power grid, feed points, macro column and clock
tree are its own, so the chip-level connections of the earlier steppings do
not serve it (see Physical). Change 4 (release 1.5) is the fifth stepping
with frame-only prediction, made on its metal layers alone by rewiring
spare cells: it has the fifth stepping's outline, pins, power grid and cells
in the same places.

The sixth stepping (release 1.6) is a full-layer revision for the same
slot: the fifth stepping's RTL with change 4's ``frame_only`` and a memory
built-in self-test, laid out again on the fifth stepping's die, keep-out and
grid. Its cells, clock tree and timing views are its own, and hint pins 31
to 22 have moved (see Physical), so change 4's chip-level connection of
those ten pins does not serve it. Every other pin keeps the fifth stepping's
place, except ``hint_data[21]`` and ``hint_data[20]``, which move 4.3 and
3.8 um east.

Hint bit 22, ``frame_only``, is read by change 4 and the sixth stepping. The hint source sets
it on every hint of a picture coded with ``frame_pred_frame_dct`` set, and
clears ``dual_prime`` there. The decision then takes frame whenever the
frame tracker holds a valid candidate and none (mode 3) otherwise, while the
record still reports the field and dual-prime costs that were found. The
earlier revisions ignore the bit, so software reads the ID register before
it lets the source set the bit: only 0x4D445506 and 0x4D445507 take it.
Change 4 changes nothing in the register map. The sixth stepping adds the
MBIST register at 0x010 (see Memory test).

.. list-table::
   :header-rows: 1

   * - 
     - base revision
     - ECO revision (release 1.0)
     - second stepping (release 1.1)
     - third stepping (release 1.2)
     - fourth stepping (release 1.3)
     - fifth stepping (release 1.4)
     - change 4 (release 1.5)
     - sixth stepping (release 1.6)
   * - ``clk``
     - 140 MHz
     - 140 MHz
     - 140 MHz
     - 140 MHz
     - 160 MHz
     - 140 MHz
     - 140 MHz
     - 140 MHz
   * - tie rule of the trackers
     - on equal cost the earlier candidate
     - on equal cost the candidate with fewer vector bits, then the earlier
     - as the ECO revision
     - as the ECO revision
     - as the ECO revision
     - as the ECO revision
     - as the ECO revision
     - as the ECO revision
   * - motion-code length L(m) for m of 11 to 13 (interface specification,
       Motion-code bits)
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - 11, as ISO/IEC 13818-2 table B.10
   * - STATUS bit 19
     - reads 0, writes to STATUS are ignored
     - boundary bit, write one to clear (interface specification, Window
       boundary)
     - as the ECO revision
     - as the ECO revision
     - as the ECO revision, one cycle after the record is taken
     - as the ECO revision
     - as the ECO revision
     - as the ECO revision
   * - hint bit 22
     - reserved, ignored
     - reserved, ignored
     - reserved, ignored
     - reserved, ignored
     - reserved, ignored
     - reserved, ignored
     - ``frame_only``
     - ``frame_only``
   * - MBIST register (0x010)
     - unmapped
     - unmapped
     - unmapped
     - unmapped
     - unmapped
     - unmapped
     - unmapped
     - memory test request and results
   * - ID register
     - 0x4D445501
     - 0x4D445501
     - 0x4D445502, so that software can tell it from the first stepping
     - 0x4D445503
     - 0x4D445504 (revision field in bits 2:0)
     - 0x4D445505
     - 0x4D445506
     - 0x4D445507
   * - outline
     - 2,064.00 x 1,474.20 um
     - as the base
     - as the base
     - as the base
     - as the base
     - 1,926.72 x 1,421.28 um
     - as the fifth stepping
     - as the fifth stepping
   * - spare cells
     - none
     - none
     - 57 groups of 14 cells named ``spare_g*`` (see the plan, Spare cells
       and metal-only changes)
     - groups of 14 cells named ``spare_g*`` by the same rule, placed
       before the clock tree
     - as the third stepping
     - 44 groups by the same rule
     - the fifth stepping's, 17 cells of 9 groups in use
     - 62 groups on the 150 um grid over every unit, spare flops' RESET_B
       from a tie-high
   * - views
     - ``build/flow/views``
     - ``build/eco2/flow/views``
     - ``build/eco3/flow/views``
     - ``build/step3/flow/views``
     - ``build/step4/flow/views``
     - ``build/step5/flow/views``
     - ``build/eco4/flow/views``
     - ``build/step6/flow/views``

Ports, timing budgets and every other register are the same. A program
whose trackers never see equal costs, whose hints keep bit 22 clear and
whose vector differences never have a motion code of 11 to 13 gets the same
records from all eight. The first seven give such a difference one bit too
few, so their costs are lambda lower for each such component, and their
choice can differ.

Later metal-only fixes of the second and fifth steppings rewire spare cells
and leave every other wire in place. A fix that joins a spare flop to a clock leaf and
a scan chain excepts exactly those flops in its frozen table (under
``except``, with the reason), because the frozen clock tree records each
clocked instance with its clock driver, and joining the flop changes that
driver from its tie cell to the leaf buffer. No other name is excepted. Change 4 joins three spare flops this way
(``spare_g26_flop``, ``spare_g19_flop`` and ``spare_g25_flop``).

In the third, fourth and fifth steppings most free sinks in the cost, tracker, decision and APB
regions lie under clock gates, and a flop on a gated leaf is clocked only
while that gate is open. A later fix therefore joins a spare flop only to a
free sink on an ungated leaf, or to one under a gate whose enable covers
every load of the flop. Beside each spare group in those regions an ungated
leaf keeps two free sinks within about 100 um, and the clock report of the
stepping lists them.

Clocks and resets
-----------------

* ``clk`` at 140 MHz (160 MHz in the fourth stepping) and ``pclk`` at 50 MHz, asynchronous to each other. In
  the shift and capture modes both run at 25 MHz. The sixth stepping's test
  constraints time the paths between them as paths within one clock, so the
  tester must pulse both clock pins on the same edge.
* ``rst_n`` and ``presetn`` are asynchronous, active low, and each is released
  inside the block through its own synchronizer. Hold ``rst_n`` low for at
  least 60 ns and ``presetn`` for at least 40 ns. With ``test_mode`` high the
  synchronizers are bypassed so that the tester controls the resets directly.
* After a core reset the three sources restart at a macroblock boundary. The
  first window, current block and hint after the reset belong to the same
  macroblock.
* After an APB reset, software rewrites SEARCH and PICTURE. The core keeps
  working meanwhile, and the reset values apply from the next picture start
  unless they are overwritten first.

Software
--------

Write PICTURE and SEARCH before the first hint, and again during a picture
for the next one. STATUS bit 18 reads 1 until the core has received the last
write. The unit applies the new values at the next hint with
``picture_start``. STATUS bits 15 to 0 count records, which gives a simple
progress check.

Memory test
-----------

The sixth stepping tests every bit cell of its eleven SRAMs at 140 MHz by
March C- with a solid and a checkerboard background (Interface
specification, Memory test). The tester or the chip's software runs it
through APB in func mode, with ``clk`` at 140 MHz and ``test_mode`` and
``scan_en`` low:

1. Stop the three input streams at a macroblock boundary and wait until
   every record has been taken.
2. Write MBIST (0x010) with bit 0 high.
3. Poll MBIST. Refused (bit 3) means that a macroblock was still in flight;
   request again. Running (bit 1) follows the request within a few status
   reports.
4. Done (bit 2) is set 5,130 ``clk`` cycles (36.6 us) after the test was
   taken, and reaches the APB side about 12 ``pclk`` cycles later.
5. Bits 26 to 16 hold one fail flag for each macro, named in the interface
   specification; any set flag fails the part.
6. Restart the streams with a hint that has ``picture_start`` set.

A core reset stops the test and clears its results; an APB reset alone does
not, and the results reach MBIST again after it. By the kit's SRAM energies
the test's macros draw about 34.7 mW on average and 52.3 mW in the worst
cycle, where the workload's draw 6.2 mW, and the static drop stays under the
3% limit (1.17% in the worst cycle, run r37). The chip's supply must carry that for the test's 36.6 us.

The scan design's stuck-at grade (``make grade-step6`` on the layout of run
r37) is 97.65% test coverage and 93.56% fault coverage on the uncollapsed
list of 403,988 faults (98.12% and 93.14% collapsed), with one capture cycle
in which the clocks that pulse do so on the same edge, and the SRAMs as black
boxes. Not covered by scan: the paths between the SRAM outputs and their
read registers, the read registers' clock, data and scan enable pins and the
SRAM clock branch (9,013 faults blocked by the memories, which the memory
test exercises at speed instead), the SRAM inputs' last stages (101), tied
and redundant faults (14,045), and the unused spares' outputs (2,858).

Data streams
------------

The window source must place each reference field window as the interface
specification says, relative to the hint of the same macroblock, and fill
pels outside the picture with any value (edge repetition is usual). The unit
never chooses a vector that reads them. Dual-prime is only useful with small
hints, since its opposite-parity vectors scale the whole vector.

Fills wait while the search reads their field and during dual-prime, so the
window source must catch up after a wait. One that keeps its next words
ready while ``win_ready`` is low keeps the rate with one window in each
3,457 cycles. One that offers each word a fixed k cycles after the last was
taken needs k of at most 8 with four lanes (12 with six).

Port timing
-----------

The budgets of the interface specification assume the partners' flops sit
beside the named sides, with ``sg13g2_buf_2`` drivers and 20 fF loads. The
block's port timing counts from the mean clock arrival at its port
registers, so the chip's clock tree should deliver ``clk`` to the block pin
with the insertion delay that the block's Liberty states.

Physical
--------

* Pins: window fill and current macroblocks west, hints north, decision
  records east, APB, scan, clocks and resets south. Each interface keeps its
  edge and order in every revision, but the fifth stepping and change 4 place
  them on their own die, as the table below gives.
* The fifth stepping and change 4 have a die of 1,926.72 x 1,421.28 um, so
  the west and east edges are the shorter ones. The monitor's keep-out is
  one box of 412.80 x 370.44 um of die at the north-east corner (x from
  1,513.92 um, y from 1,050.84 um), its released size. Their TopMetal1
  straps end at y = 16.90 um and 1,404.38 um, and the supply is fed at both
  ends of each of the 20 straps, 40 points as signoff/mdu_step5_power.toml
  lists them.

.. list-table:: Pin positions of the fifth stepping and change 4 (um, along the edge)
   :header-rows: 1

   * - pins
     - edge
     - from
     - to
   * - ``cur_data``, ``cur_valid``, ``cur_ready``
     - west
     - 516.18
     - 715.68
   * - ``win_data``, ``win_ready``, ``win_valid``
     - west
     - 791.70
     - 886.62
   * - ``dec_data``, ``dec_ready``, ``dec_valid``
     - east
     - 783.72
     - 1,021.02
   * - ``hint_data[21:0]``, ``hint_valid``, ``hint_ready``
     - north
     - 1,452.96
     - 1,494.72
   * - ``hint_data[31:22]``
     - north
     - 20.64
     - 29.28
   * - APB bits in use, ``pclk``, ``presetn``, ``rst_n``, ``test_mode``
     - south
     - 1,388.64
     - 1,497.12
   * - ``clk``, ``scan_en``
     - south
     - 907.20
     - 978.24
   * - ``scan_out``, ``scan_in``
     - south
     - 752.16 and 1,900.32
     - 764.64 and 1,908.00

The ``apb_paddr`` and ``apb_pwdata`` bits that the register map ignores
sit at the south edge's ends (x 19.20 to 22.08 um and 1,886.88 to
1,899.36 um), and ``hint_data[22]``, which change 4 reads, stays at the
north edge's west end (x 29.28 um) with the reserved bits.

* The sixth stepping has the fifth stepping's die, keep-out, grid and feed
  points, and its pins, except the hint's: ``hint_ready`` and ``hint_valid``
  at x 1,452.96 and 1,453.92 um, then ``hint_data[31]`` to ``hint_data[22]``
  in that order from 1,454.88 to 1,463.52 um, then ``hint_data[21]`` at
  1,464.48 um, ``hint_data[20]`` at 1,465.44 um and the other bits where the
  fifth stepping has them, up to 1,494.72 um. The chip routes the ten moved
  bits to these places, not to the west end.
* Signal routing stays on Metal1 to Metal5. The block's supply pins are its
  TopMetal1 straps (VDD and VSS alternating, 4 um wide, a pair every
  100.8 um), and TopMetal2 is left to the chip.
* The static drop budget of 3% per rail is the block's own share. It is
  measured with the supply fed at both ends of every TopMetal1 strap, 2 um
  inside the strap's ends (y = 16.9 um and 1,457.3 um, the straps ending at
  the core's edge), 42 points in all, as signoff/mdu_power.toml lists them.
  The chip's grid must reach each strap at least there, and its own drop adds
  to the block's.
* The north-east corner (a fifth of the width by a quarter of the height) is
  empty below TopMetal1 and holds the chip's process and temperature monitor.
  The block's TopMetal1 straps cross it, so the monitor's own wiring must stay
  on Metal1 to Metal5 inside the corner, or use TopMetal2.
* The chip connects VDD and VSS from its TopMetal2 grid down to the block's
  TopMetal1 straps with TopVia2, at least at the feed points above. The block
  has no TopMetal2 of its own.

Views
-----

``make views`` writes the views of the base layout to ``build/flow/views``.
A later revision of the layout gets its own with ``VIEWS_FROM`` set to its
build folder (``make layout-views VIEWS_FROM=build/eco2/flow``), and ``VIEWS_DIR``
moves the output.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made from
   * - layout
     - ``mdu.gds``
     - the flow's GDS
   * - abstract
     - ``mdu.lef``
     - the final database
   * - timing model
     - ``mdu_slow.lib``, ``mdu_typical.lib``, ``mdu_fast.lib``
     - the final database, that corner's SPEF and the functional SDC view
   * - netlist
     - ``mdu.v``
     - the final database, without fill cells
   * - parasitics
     - ``mdu_slow.spef``, ``mdu_typical.spef``, ``mdu_fast.spef``
     - the flow's extraction
   * - constraints
     - ``mdu_func.sdc``, ``mdu_shift.sdc``, ``mdu_capture.sdc``
     - the project's constraints, resolved on the final database

Constraints
~~~~~~~~~~~

Each SDC view is one self-contained file per mode. ``scripts/sdc_view.tcl``
runs the mode's constraints in the layout tool on the final database, with
all three corners loaded, and writes every timing command as it was run.
Variables and sourced files are resolved, and the comments of the
constraints are kept. The first line of each file says that it is generated
and by what.

The port budgets are plain numbers counted from the clock pin of one
register (``-reference_pin``), the one nearest the clock's mean arrival at
every corner. A comment above the budgets names it and gives the means. Its
own arrival lies within 2 ps of the mean at each corner. The sign-off run
chooses a register for each corner separately, and with the SPEF views its
choices arrive 4 to 13 ps away from ours. The views also propagate the
clocks, since the trees are routed.

The views target reads every SDC view back at each corner in a fresh timer
session (OpenSTA's ``sta``), which holds only the netlist, SPEF and SDC
views and the kit's Liberty. The session starts in the views folder with
the sign-off tool's installation hidden, so a view that sources a project
file or the sign-off helper cannot pass. Any warning fails the target, an
unmatched pin or port included. A view with a misspelled reference pin, one
with a misspelled port and the former copy of the functional constraints
each fail it.

Timing model
~~~~~~~~~~~~

Each Liberty view is written in a session that holds only its own corner,
from the functional SDC view without driving cells on ``clk`` and
``pclk``, which the chip's clock tree drives. Every arc starts at the
block's pins. The input checks already contain the block's 5% derates, but
the clock-to-output arcs do not, so the chip must time the block with the
derates of the functional constraints. The model leaves out exceptions that
end at a port, so ``scan_out`` has clock-to-output arcs although the
functional constraints make those false paths.

We compared the views with flat timing of the block (the netlist and the
same corner's SPEF) in one chip-like setting: data pins driven by
``sg13g2_buf_2``, clock pins undriven, 20 fF on every output, the 5%
derates, no uncertainty, and input and output delays of zero against the
clock at the block pin. Setup is how long before the clock edge the data
must reach the pin (negative when it may come after the edge), and hold is
how long after the edge it must stay. Each figure is the worst bit of its
bus. The views agree with flat timing within 6 ps.

.. list-table:: Arcs of the views of the run r04 layout against flat timing (ns)
   :header-rows: 1

   * - arc
     - slow, view
     - slow, flat
     - typical, view
     - typical, flat
     - fast, view
     - fast, flat
   * - ``win_data`` setup to ``clk``
     - -0.285
     - -0.285
     - -0.226
     - -0.227
     - -0.181
     - -0.181
   * - ``win_data`` hold to ``clk``
     - 1.065
     - 1.059
     - 0.680
     - 0.680
     - 0.457
     - 0.455
   * - ``hint_data`` setup to ``clk``
     - -0.508
     - -0.509
     - -0.333
     - -0.334
     - -0.244
     - -0.245
   * - ``apb_pwdata`` setup to ``pclk``
     - 0.235
     - 0.233
     - 0.105
     - 0.104
     - 0.046
     - 0.045
   * - ``apb_pwdata`` hold to ``pclk``
     - 0.113
     - 0.114
     - 0.091
     - 0.092
     - 0.079
     - 0.079
   * - ``clk`` to ``dec_data``
     - 2.554
     - 2.555
     - 1.566
     - 1.566
     - 1.010
     - 1.010
   * - ``pclk`` to ``apb_prdata``
     - 1.384
     - 1.384
     - 0.856
     - 0.855
     - 0.555
     - 0.555

Parasitics
~~~~~~~~~~

The SPEF views are the flow's own extraction of the final layout, with the
platform's nominal rules and the cut resistances of the kit's technology
LEF. The slow and fast files are the typical one with its capacitance unit
scaled by 1.12 and 0.88, so resistance is the same at every corner.

Timed with the views, one corner a session, the worst slack at register
data pins is lower than the sign-off run's setup and hold figures in every
mode and corner, except fast hold in the func and capture modes, where both
read 0.066 ns. Outputs and resets are left out of both.

.. list-table:: Worst slack of the run r04 layout, views against the sign-off run r04 (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - func
     - slow
     - 0.728
     - 0.757
     - 0.264
     - 0.288
   * - func
     - typical
     - 1.836
     - 1.909
     - 0.136
     - 0.145
   * - func
     - fast
     - 2.244
     - 2.304
     - 0.066
     - 0.066
   * - shift
     - slow
     - 6.079
     - 6.093
     - 0.165
     - 0.224
   * - shift
     - typical
     - 6.487
     - 6.495
     - 0.082
     - 0.128
   * - shift
     - fast
     - 6.727
     - 6.733
     - 0.031
     - 0.066
   * - capture
     - slow
     - 6.079
     - 6.093
     - 0.264
     - 0.288
   * - capture
     - typical
     - 6.487
     - 6.495
     - 0.136
     - 0.145
   * - capture
     - fast
     - 6.727
     - 6.733
     - 0.066
     - 0.066

The sign-off run extracts the layout again with its own rules, and its
clock trees come out slower on the early side. In shift mode at slow, the
scan inputs' reference register has an early arrival of 1.627 ns in the
sign-off run and the view's one of 1.556 ns with the SPEF views, while the
capturing register differs by 15 ps. That accounts for most of the 59 ps of hold
that shift mode loses there with the views.

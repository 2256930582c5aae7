Verification
============

Top-level testbench
-------------------

The testbench ``tb/mdu_tb.sv`` (module ``mdu_tb``) holds one instance of
``mdu``, feeds it the cases in ``tests/cases/`` and compares every decision
record with the record that the reference model wrote for that macroblock.
It reads the cases with ``$readmemh`` from ``tests/cases`` below the
repository root, or from the folder that ``+cases`` names, and checks the
length of every file before it starts.

The three sources, the record sink and the APB master drive and sample on the
falling edge of their clock, so the bench never depends on the order in which
a simulator runs processes at a rising edge. A source keeps valid and data
steady until the word moves, puts random data on the bus while valid is low,
and restarts all three streams at a macroblock boundary after a core reset.
Before a case starts, the bench writes its configuration, waits for STATUS
bit 18 to clear and then resets the core, so that the core takes the
configuration at once. When a later picture needs another configuration, the
bench writes it only after the record of the previous picture start has
arrived, and holds back the hint of the new picture until STATUS bit 18 reads
0.

Every run also checks the interface rules on the unit's outputs. ``dec_valid``
and ``dec_data`` must hold while a record waits, ``win_ready``, ``cur_ready``,
``hint_ready`` and ``dec_valid`` must be low while ``rst_n`` is low, the three
ready outputs must rise within four cycles of the release, ``apb_pready`` must
be low while ``presetn`` is low and high in the first access cycle of every
access (an access sampled while the APB logic is still leaving reset must
wait, and may wait up to two cycles), and no control output may be unknown once its reset has acted. A
record after the last expected one fails the run. A run fails when it waits
40,000 cycles for a record, and a watchdog ends it after 10 ms of simulated
time.

A run ends with ``BENCH PASS`` only if all its checks passed. On a mismatch it
prints the position and the case macroblock, both records in hex, the fields
that differ and all fields of both records, and it stops after four errors.

Running
-------

``scripts/run_bench.sh`` builds the bench with Verilator (``--binary
--timing``) as the sign-off does, from the files and runs listed in
``design.json``, and runs every run from the repository root with
``+period_ns=7.1428`` added last. It prints one line per run with its
time, stops at the first failure and ends with a ``N passed, M failed`` line.
Test names given as arguments select runs. Logs go to ``build/bench/logs``.

.. list-table::
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - ``workload``
     - the run, one of the names below
   * - ``+seed=N``
     - from the test name
     - random stalls, rates, offsets and the starting phase of ``pclk``
   * - ``+period_ns=T``
     - 7.1428
     - ``clk`` period
   * - ``+pclk_ns=T``
     - 20.0
     - ``pclk`` period
   * - ``+pclk_phase_ns=T``
     - from the seed
     - delay of the first ``pclk`` edge
   * - ``+watchdog_us=T``
     - 10000
     - simulated time after which a run fails
   * - ``+cases=DIR``
     - ``tests/cases``
     - folder of the case files, relative to the repository root

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - run
     - what it covers
     - requirement
   * - ``workload``
     - Case workload with all sources at full rate and ``dec_ready`` always
       high. Prints ``FIGURE mb_cycles N``, the mean number of ``clk``
       cycles between records after the first two, and fails above 3,457.
     - throughput, DR1, DR8, DR9
   * - ``backpressure``
     - Case backpressure with random valid on all three inputs, random
       reserved hint bits and random ``dec_ready``. After two records
       ``dec_ready`` stays low for more than three macroblock times, then
       stays high to the end. A second pass runs at low rates on both sides.
       Record count and order, STATUS count.
     - DR1, DR7
   * - ``resets``
     - Core reset in mid-traffic: case reset_a is abandoned, reset_b runs
       from its start with valid already high when ``rst_n`` rises, STATUS
       bit 16 reads 0 during a long reset. APB reset in mid-macroblock
       while the core runs on, with an access attempt during the reset,
       reset values read back from the first pclk cycle after the release,
       and the next case's configuration rewritten before its picture start.
       Both resets at their minimum lengths, alone and together, from random
       traffic. A core reset 0 to 4 pclk cycles after one write of SEARCH,
       and after writes of SEARCH and PICTURE, followed by macroblocks whose
       first hint has no ``picture_start``, so the core must already hold the
       values that APB reads back. Last, both resets with ``test_mode`` high:
       the readies must be up one ``clk`` edge after ``rst_n`` rises, and an
       access in the first ``pclk`` cycle after ``presetn`` rises must take no
       wait state, because both synchronizers are bypassed.
     - DR2, resets
   * - ``cdc``
     - A core reset started in each of the 40 ``clk`` cycles from the start
       of writes of SEARCH and PICTURE that change ``lambda``, both
       ``f_code`` fields and the picture size, and a second core reset in
       every third cycle of the 60 after a first one, across the
       configuration transfer and status report that follow it. Each is
       followed by a macroblock whose first hint has no ``picture_start``
       and which must match the new configuration. An APB reset started in
       each of 15 ``pclk`` cycles across a rewrite of the pending
       configuration, with the next picture started while ``presetn`` is
       still low, so its record shows whether the core committed a whole
       configuration. An APB reset swept in the same steps across the status
       report after a taken record, with STATUS read back to back until the
       reset, every value a whole report.
     - DR17, DR2, shared resources
   * - ``config``
     - Register tests: ID, address bits 1:0 ignored, reset values, read-back
       of SEARCH and PICTURE with their unused bits, STATUS bit 18 set by a
       write and cleared by its transfer, writes to ID and STATUS ignored,
       ``apb_pslverr`` and zero data on unmapped addresses, including
       aliases of SEARCH and PICTURE. Then case config with random
       ``dec_ready`` and the window stream starved, so that the core idles
       between macroblocks and the writes land in those gaps.
     - DR6, DR15, registers
   * - ``edges``
     - Case edges: picture boundaries, ``f_code`` limits, mode 3. Then case
       extremes with random source rates: hints of 100 pels with dual-prime
       on, whose opposite spans lie wholly outside the window on both sides,
       and frame and field records won at offset (-16, -4) after macroblocks
       of random content.
     - DR14
   * - ``slices``
     - Case slices with random source rates and ``dec_ready``.
     - DR5
   * - ``dualprime``
     - Cases dualprime_tff at full rate and dualprime_bff with random
       stalls; in the sixth stepping also case dualprime_range at full rate
       (section One-line faults at the ports).
     - DR8, DR13, DR16
   * - ``ties``
     - Case ties with random reserved hint bits.
     - tie order of the trackers and the decision
   * - ``overlap``
     - Case backpressure with all sources at full rate and bursts of low
       ``dec_ready``, then again with the window stream at full rate running
       ahead of slow current and hint streams.
     - DR9

Four-state check
----------------

``tb/mdu_xcheck_tb.sv`` runs in the four-state simulator from
``scripts/xcheck.sh``, which takes the simulator command from
``tools/tools.mk``. It starts with every register unknown, asserts both
resets, releases them, idles for 300 cycles, reads ID and STATUS, sends one
window, one current macroblock and one hint, and waits for the record. It
fails if ``win_ready``, ``cur_ready``, ``hint_ready``, ``dec_valid``,
``apb_pready`` or ``apb_pslverr`` is X or Z at any edge of its clock after the
reset has acted, if a record carries unknown bits, if a read returns unknown
data or if no record arrives. The log is ``build/bench/xcheck.log``.

Coverage and mutants
--------------------

The sign-off tool measures both on the RTL with all ten runs. The figures
below come from its function checks (lock, design, bench, mutants and
coverage), once with the bench as it stood at run r03c and once with the bench
of this document.

.. list-table::
   :header-rows: 1

   * - figure
     - bench of run r03c
     - this bench
   * - lines
     - 964 of 968 (99.6%)
     - 968 of 968 (100%)
   * - branches
     - 385 of 388 (99.2%)
     - 388 of 388 (100%)
   * - mutants over all modules
     - 26 of 30
     - 26 of 30
   * - mutants in control logic
     - 18 of 20
     - 19 of 20
   * - CPU time of all runs
     - 10.1 s
     - 12.5 s

Two places were not reached at run r03c, and both are reached now:

* Lines 300 to 303 of the sequencer clamp the first column of an opposite
  span that starts left of window column -32 or at column 64 or beyond.
  That takes dual-prime on a hint about 100 pels from zero, which needs an
  ``f_code`` of 5 or more, and no case had one. Case extremes has two
  such macroblocks, one for each field order, and each reaches both arms
  because its two fields scale the base by 1 and by 3.
* The bypass arm of the reset synchronizer is chosen by ``test_mode`` alone.
  The resets run now applies both resets with ``test_mode`` high and checks
  that the bypass acts, which reaches the arm in both instances. A copy of the
  RTL without the bypass failed both checks.

Two mutants of the first draw and one of the control draw were proved to
change no output and were replaced. One more was set aside without a proof:

* Mutant 22 holds the read enable of the hold memory high during its writes
  (``~write`` stuck at 1 in the SRAM wrapper), so the macro also drives the
  word being written onto its output. The combiner captures that output only
  two cycles after a fetch, so the extra data reaches no output. The tool sets
  aside, and replaces by another draw, a mutant whose only effect is on a
  RAM's pins while it idles or on reads that no output uses.

Six mutants survived at run r03c. Mutant 105 is now caught, and we judge that
the other five change no output that the specification defines. We also ran
the ten runs on the tool's mutated design with each of the five switched on,
and every output port matched the design's at every ``clk`` and ``pclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - outcome
   * - 105: the line counter starts a macroblock at 1 instead of 0
       (``mdu_sequencer.v`` line 230)
     - Caught by the edges run. The first group of each macroblock (top field
       against top field, ``dy`` -4, ``dx`` -16 to -13) then sums rows 1 to 7
       only, on top of what the lanes last held, so only a record won there
       shows it, and no case had one. Case extremes has a frame record won at
       (-16, -8) and a field record whose top vector is at (-14, -4), each
       after a macroblock of random content.
   * - 6: read enable of bank 1 of the bottom field stuck at 1
       (``mdu_window.v`` line 69)
     - Survives. The bank is read in every cycle that does not write it. The
       read registers take the macro's output in every cycle, and the
       alignment network and the dual-prime shifter use it only in the cycle
       that follows a real read of the bank. A bank outside the span keeps a
       stale word in either design, and that word feeds only lanes beyond
       column 32 or differentials that are invalid.
   * - 8: the status receiver keeps its busy flag through the acknowledge
       phase (``count == 3`` stuck at 0, ``mdu_handshake_receive.v`` line 56)
     - Survives. Commit and acknowledge still come on time. The flag then
       clears one ``pclk`` cycle after the acknowledge falls, unless the
       synchronized request is already high again in that cycle, which would
       stall the reports. The core raises its next request only after its own
       synchronizer has seen the acknowledge fall, and the receiver's
       synchronizer adds two ``pclk`` edges, so the request still reads low
       there. A core reset drops the request early, but its 60 ns minimum
       keeps the request low past that cycle too. Only a shorter ``rst_n``
       pulse, which the specification does not allow, shows the mutant.
   * - 19: bit 4 of ``low_gap`` stuck at 1 in ``low_gap >= 0`` of a
       dual-prime span check (``mdu_dual_span.v`` line 21)
     - Survives, though equivalent. The comparison with zero reads only the
       sign bit, which the mutant leaves alone, but the tool did not prove
       it.
   * - 31: ``~phase`` stuck at 1 in the loader's view of the top field's
       reads (``mdu_sequencer.v`` line 164)
     - Survives. During the sweeps of the top field the top reference field
       is read for the same-parity rows in all but four cycles of the 27, and
       the mutant makes a fill of the top field wait in those four as well.
       Only the cycle in which a window word is taken moves, and the
       specification leaves the timing of readies free.
   * - 93: lane 1's clock gate loses the enable of its first pipeline stage
       (``mdu_lane.v`` line 41)
     - Survives. The stage's enable matters only for a single row with no row
       before or after it, and the sequencer sends rows in runs of eight, with
       at most one idle cycle between runs during dual-prime.

An earlier mutant, the APB reset synchronizer bypassed in functional mode,
survived the first mutant run. The bench now requires a wait state for an
access sampled while the APB logic is still in reset, and catches it.

Late changes
------------

Each of the two late changes has a bench patch beside its RTL and model
patches, ``eco/1_tie_bits/bench.patch`` and ``eco/2_boundary/bench.patch``.
LC1 to LC4 below are the rows of the late-change review in the design review.
``make eco1-src`` and ``make eco2-src`` (from ``eco/eco.mk``) copy ``rtl/``,
``model/``, ``tb/``, ``tests/``, the bench script, ``design.json`` and the
interface specification into ``build/ecoN/src``, apply the model, RTL and
bench patches of changes 1 to N in that order, and stop if a hunk needs fuzz
or an offset or fails. They then write ``build/ecoN/design.json``, whose
paths name the copies and whose runs all get ``+cases`` for the copied cases,
so that the sign-off run from the repository root takes the patched sources.
A copy is redone only when a source or a patch changes. ``make eco1-bench``
and ``make eco2-bench`` run each copy's bench from the copy's root. In both
copies ``python3 model/test_model.py`` and ``python3 model/gen_cases.py
--check`` pass, and the generator writes the new cases itself.

Change 1: ties on bits
~~~~~~~~~~~~~~~~~~~~~~

The ties run also runs case tie_bits. Each test of its first picture is a
macroblock with ``slice_start``, so the predictors are 0, after a random block
at column 0 of a picture 2 macroblocks wide with ``f_code`` 1 and lambda 4.
The windows are built for the purpose. Every line is constant along the line,
so SADs do not change with ``dx``, and steps that start at chosen columns add
chosen amounts to the offsets that reach them. Two candidates then meet at one
cost, the earlier one with more bits, and the generator checks that the base
rule (earlier candidate kept) gives another record.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - tracker
     - tie
     - field of the record that shows it
   * - top field (LC1)
     - ``dy`` 0 against the top field, lane 2 (``dx`` -2, SAD 88, 9 bits)
       and lane 3 (``dx`` -1, SAD 100, 6 bits), both 124
     - ``off0x``, field mode
   * - bottom field
     - ``dy`` -1 against the bottom field, ``dx`` -1 (last lane of a group)
       and 0 (first lane of the next)
     - ``off1x``, field mode
   * - frame and same parity
     - ``fy`` 0, lanes 1 and 2 (``dx`` -3 and -2), with dual-prime on
     - ``off0x``, frame mode, and ``dp_cost`` through the base
   * - frame
     - ``fy`` 0, ``dx`` -1 and 0 in neighbouring groups
     - ``off0x``, frame mode
   * - dual-prime
     - base (0, 0) on fields with texture along the lines only, differentials
       (0, -1) and (0, 0), both 20
     - ``dmy``, dual-prime mode

On the base RTL the first picture fails the ties run on these five records
and on no other (LC1 keeps ``dx`` -2), which a copy of the bench with a higher
error limit showed before the second picture was added.

These tests reach few lanes. A tracker compares the lanes of a group with each
other and the winning lane with the candidate it holds, and every lane has
compares of its own, so a tie reaches only the lanes that its candidates sit
in. The first function checks of change 2 left mutant 5 alive, the fewer-bits
compare of the bottom-field tracker's fold held at 0 in one lane. The bottom
field's tie above is folded in lane 0. With the mutant built into one lane of
a copy of the RTL of change 1, lane 0 failed the ties run at record 3 and
lanes 1 to 3 passed it.

The second picture of case tie_bits is 40 macroblocks wide and 3 high, with
lambda 4 and ``f_code`` 2 in both directions. Each test has ``slice_start``,
and a random block fills each end of a picture row, so that every ``dx`` is
inside.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - trackers
     - tests
     - set-up and the fields that show the picks
   * - top and bottom field
     - 18
     - ``hy`` 4. The top field meets its row on the top reference field at
       ``dy`` 0 and the bottom field the same row on the bottom reference
       field at ``dy`` -1. Field mode wins, with ``off0x`` and ``off1x``.
   * - frame and same parity
     - 20
     - ``hy`` 4, dual-prime on. The top field meets its row at ``fy`` 0 and
       the bottom field matches its reference field there. The same-parity
       tracker sees that row at ``k`` 0 with other constant bits, so it meets
       the same tie. Frame mode wins, with ``off0x``, and ``dp_cost`` shows
       the base.
   * - dual-prime
     - 9
     - ``hy`` 0 on picture row 1, base (0, 0). Dual-prime wins, with ``dmx``
       and ``dmy``.

In a row test every window line has one level across the window and the
current field repeats eight of those levels, so only the planned row matches.
Small deviations on those eight lines, spread over the columns, make the SAD of
each ``dx`` a sum of column penalties. The penalties are set so that two to
four tied offsets share the lowest cost and every other offset costs 1 to 30
more, drawn from a seed given with the tie. A dual-prime tie across ``dmx``
takes flat fields with a few bumps. A tie within one ``dmx`` takes texture
along the lines, with the current block the prediction of the tied
differential that has the most bits.

The ties and seeds were chosen with a model of the lanes and the fold: groups
of four neighbouring ``dx`` (three ``dmx`` for dual-prime), the compares of
every lane with every other lane of its group and with the held candidate,
and two winning lanes ORed together as the RTL does. In that model the
equal-cost compare and the fewer-bits compare of every lane's fold and of
every pair of lanes, each held at 0 and at 1, change a record of the case.
These are 64 mutants in each four-lane tracker and 36 in the dual-prime
tracker, of which 13 cannot change any record. Lanes 0 and 2 of a dual-prime
group always have equal bits and lane 1 fewer, and lanes 0 and 2 ORed together
give lane 0's candidate. The generator checks every test: the tracker's
lowest cost lies at exactly the tied candidates, a record with another of them
picked differs, and the mode and offsets are as planned. When two bases
happen to give the same ``dp_cost``, which would hide the same-parity pick, it
draws other line levels.

Sixteen of these mutants were built into copies of the RTL of change 1 and run
in the ties run with the bench before and after the second picture. The table
gives the first record of case tie_bits that failed.

.. list-table::
   :header-rows: 1
   :widths: 20 48 16 16

   * - tracker
     - compare held
     - bench before
     - this bench
   * - bottom field
     - fold, fewer bits at 0, lane 0
     - record 3
     - record 3
   * - bottom field
     - fold, fewer bits at 0, lane 1, 2 or 3
     - passes
     - records 12, 15, 14
   * - top field
     - fold, fewer bits at 0, lane 2
     - passes
     - record 15
   * - frame
     - fold, fewer bits at 1, lane 3
     - passes
     - record 31
   * - same parity
     - fold, fewer bits at 0, lane 1
     - passes
     - record 30
   * - dual-prime
     - fold, fewer bits at 0, lane 2
     - passes
     - record 52
   * - top field
     - lane 3 against lane 1, fewer bits at 0
     - passes
     - record 16
   * - bottom field
     - lane 0 against lane 2, fewer bits at 1
     - passes
     - record 20
   * - same parity
     - lane 2 against lane 0, fewer bits at 1
     - passes
     - record 36
   * - dual-prime
     - lane 1 against lane 2, fewer bits at 1
     - passes
     - record 57
   * - frame
     - fold, equal cost at 1, lane 1
     - record 2
     - record 2
   * - dual-prime
     - fold, equal cost at 1, lane 2
     - passes
     - record 59
   * - bottom field
     - lane 2 against lane 1, equal cost at 1
     - passes
     - record 23
   * - same parity
     - lane 3 against lane 0, equal cost at 1
     - passes
     - record 45

On the RTL of change 1 all ten runs pass, and on the base RTL the ties run
still fails first at records 1, 3, 5 and 7.

Change 2: boundary bit
~~~~~~~~~~~~~~~~~~~~~~

Every STATUS read of the bench now checks bit 19. The bench keeps each
boundary record taken since bit 19 was last cleared, with its take time,
deciding from the record itself whether it lies on the window boundary. A
record must have set the bit once it is 128 ``clk`` cycles old. The outcome
is free for a record taken while ``presetn`` is low or less than 128 cycles
before a core reset, an APB reset or a clear falls, and an APB reset or a
clear that comes later than that forgets the record. With no record kept the
bit must read 0. All earlier runs keep their checks, now with this rule.
Case boundary adds macroblocks on the boundary in every mode and off it
(inside, at ``dx`` -5 where the picture ends, and with no valid candidate).
Each is a picture of its own with the reset-value configuration, so the bench
can queue them in any order and across an APB reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it covers
   * - ``boundary_apb``
     - LC3: after each of 20 boundary records, clears of bit 19 alternate
       with STATUS reads back to back, so each clear takes effect at the edge
       before the next read samples. The read that first shows the new count
       places the report's commit. If it shows bit 19 set, the commit came at
       its clear's own edge and the set won, and one commit in four lands
       there. A commit after the last clear of a train must set the bit. Four
       more trains follow records off the boundary. The run fails if no trial
       put a clear and a commit in one cycle (5 of 20 did). Then LC4 for
       ``presetn``: a record taken every ``clk`` cycle from 130 cycles before
       ``presetn`` falls to 45 after, with the reset 40 ns long, each followed
       by a read, a clear and a read. The 40 records after the release are
       LC2: the receiver starts the reports again a fixed distance after the
       release, and they meet every phase of the first report period (11 or
       12 ``pclk`` cycles, 31 to 34 ``clk`` cycles), each setting bit 19
       within 128 cycles. Four records off the boundary close the sweep.
   * - ``boundary_core``
     - LC4 for ``rst_n``: the core reset falls 0 to 129 ``clk`` cycles after a
       boundary record is taken, then the core restarts, STATUS is read, bit
       19 cleared and read again. Four records off the boundary close it.

Each check was seen to fail on a copy of the RTL of change 2 with one line
changed, or on the RTL of change 1:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - RTL
     - first failures
   * - the report carries the one-cycle event instead of the pending flag
     - ``boundary_apb``: an event after the last clear lost, no clear and
       commit in one cycle, bit 19 not set 128 cycles after a record taken
       after the ``presetn`` release
   * - the report carries whether the record on the port lies on the
       boundary
     - ``boundary_apb``: bit 19 still set after its clear
   * - a clear wins over a commit in the same cycle
     - ``boundary_apb``: no clear and commit in one cycle, and nothing else
   * - the core reset clears bit 19
     - ``boundary_core``: bit 19 clear after resets 128 and 129 cycles after
       the record
   * - the APB reset leaves bit 19 alone
     - ``boundary_apb``: bit 19 set after resets 129 and 130 cycles after the
       record
   * - every record taken counts as a boundary event
     - ``config``: bit 19 set with no boundary record
   * - change 1, which has no bit 19
     - ``workload``: bit 19 clear 128 cycles after a boundary record

On the RTL of change 2 all twelve runs pass.

Change 3: revision field
~~~~~~~~~~~~~~~~~~~~~~~~

Change 3 makes the second stepping's ID read 0x4D445502 by rewiring spare
cells on the metal layers, so its bench patch checks the reads that a wrong
fix would spoil. The model holds no register file and has no patch. The
bench expects the new ID, and a new rule checks that ``apb_prdata`` is 0
after every ``pclk`` edge that served no read. The register test then reads
16 unmapped addresses with ``paddr[3:2]`` at 0 (0x010 to 0x800 and eight
random ones) back to back with the bus, each right after an ID read and
right after an ID write, writes ID and those addresses and reads SEARCH,
PICTURE, STATUS or ID after each, and holds the bus idle on those addresses.
Every read is checked in all 32 bits.

Four wrong fixes, each in a copy of the RTL, fail the config run of the
patched bench and pass the bench of change 2 with only the ID value changed:
bit 1 set on writes with ``paddr[3:2]`` at 0, on idle cycles with that
address, on the edge that ends an ID read, and on an unmapped read right
after an ID access. A fix that sets bit 1 on every read with ``paddr[3:2]``
at 0 fails the existing check of unmapped reads as well. On the RTL of
change 3 all twelve runs pass; the sign-off tool runs the same bench on the
metal fix's final netlist.

The spare stage keeps change 2's RTL and bench. Its spare cells drive
nothing, so its equivalence check leaves them out, and the own ECO check
holds their pins tied.

Mutants of the late changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function checks of both changes draw the same 30 mutants over all modules
and the same 20 in control logic. The figures below come from the sign-off
tool's function checks (lock, design, bench, mutants and coverage) of each
change, with the bench before and after the second picture of case tie_bits.

.. list-table::
   :header-rows: 1

   * - figure
     - change 1, before
     - change 1, now
     - change 2, before
     - change 2, now
   * - mutants over all modules
     - 25 of 30
     - 26 of 30
     - 25 of 30
     - 26 of 30
   * - mutants in control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lines
     - 974 of 974
     - 974 of 974
     - 990 of 990
     - 990 of 990
   * - branches
     - 388 of 388
     - 388 of 388
     - 396 of 396
     - 396 of 396
   * - CPU time of all runs
     - 10.9 s
     - 16.2 s
     - 27.2 s
     - 32.2 s

The one new survivor of both changes, the fewer-bits compare of the
bottom-field tracker's fold held at 0 in one lane, is now caught by the ties
run. The four that remain are the base revision's survivors 7, 8,
19 and 31, explained under Coverage and mutants, and no other mutant of the
draw survives. The ties run took 0.6 to 0.7 s before and 2.4 to 2.5 s now. The
rest of the rise in CPU time came from other jobs on the machine: the same
runs of change 2 took 1.5 and 2.5 s (resets) and 5.5 and 7.3 s
(boundary_core) in the two checks.

Third stepping
~~~~~~~~~~~~~~

The third stepping's bench patch, ``eco/4_power/bench.patch``, comes after
the bench patches of changes 1 to 3 (``make step3-src``). It expects the ID
0x4D445503 and adds one case to the ``cdc`` run. The workload run and its
cases are unchanged, so the workload that sets the power figure is the
second stepping's. After the APB reset sweep, the core is reset 26 times,
each reset falling 80 to 105 ``pclk`` cycles after the release of the one
before, with no record in flight. Reports follow each other every 11 or 12
``pclk`` cycles, so the resets meet every phase of a report twice. STATUS
read 300 ns into each reset must still give the last whole report, with bit
16 clear. A reset in the last ``pclk`` cycle before a commit clears the
core's holding register while the receiver still sees the request, so a
receiver that stages its data in every cycle of the request commits zeros.
A copy of the RTL with that fault failed the ``cdc`` run at three points of
the sweep and passed the bench without the new case.

On the stepping's RTL the runs catch 26 of 30 mutants over all modules and
19 of 20 in control logic, and cover 1,036 of 1,036 lines and 405 of 405
branches (sign-off tool, mutants and coverage checks, before the layout).
One mutant of the control draw lies on a new enable. It holds the fill wait
of the window's write registers open (``mdu_window.v`` line 119) and was
proved to change no output. The five survivors are the base revision's,
now numbered 7 (``mdu_window.v`` line 83), 8 (``mdu_handshake_receive.v``
line 57), 19, 29 (``mdu_sequencer.v`` line 170) and 93. With three banks read
per group, bank 1 of the bottom field held enabled only refreshes its read
register. Those pels still reach only idle lanes or invalid differentials,
and the dual-prime shifter takes no window data outside the reads of the
opposite field.

We also ran 43 mutants of our own on the new gate enables (each switched on
by a plusarg in a scratch copy of the RTL). Most were caught. Twelve change
no output. Six reach an output but no run catches them, and the new case
answers one of them (the status receiver restaging while busy). The other
five are listed under Weaknesses.

Fourth stepping
~~~~~~~~~~~~~~~

The fourth stepping's bench patch, ``eco/5_speed/bench.patch``, comes after
the stepping's RTL patch (``make step4-src``). It expects the ID 0x4D445504,
adds two cases to the ``edges`` and ``dualprime`` runs and one sweep to the
``cdc`` run, and leaves the workload run and its cases as they were.

The stages that the stepping may add to the trackers, the cost unit, the
combiner and the sequencer must not lose the last group of a search pass. In
the two new cases the best candidate lies in such a group: the frame vector at
(16, 8), which ends the fourth pass, the frame vector at (16, 7), which ends
the third, and both field vectors at (16, 4), once from the top reference
field and once from the bottom one, which end all four field passes. Case
pass_ends has dual-prime off and follows case extremes in the ``edges`` run.
Case pass_ends_dp has dual-prime on and follows case dualprime_bff in the
``dualprime`` run. Both run at full rate.

Each case is one picture of 2 x 4 macroblocks with lambda 4 and ``f_code`` 4.
Row 0 holds random blocks, and every macroblock of rows 1 to 3 is a slice of
its own with the hint (-16, -5). In column 0 that hint leaves dx 16 as the
only valid offset, and in column 1 it allows dx 0 to 16. It also keeps the
same-parity base (16, 4) inside the window, so dual-prime is evaluated on that
base with two or four valid differentials, and one record of pass_ends_dp is
won by dual-prime there. The generator checks that each record changes when
the tracker that shows it ignores dx 16 in the last row of every pass, and in
pass_ends_dp also when only the same-parity tracker does, which moves the
base.

The ``cdc`` run now ends with the APB reset sweep across a SEARCH write once
more, in steps of two ``clk`` cycles over the same span (22 points). A
configuration receiver that restages its data while busy commits cleared data
only for an APB reset in the two cycles before its commit. The first sweep
steps by three cycles and misses that window with the run's seed.

We built a scratch copy of the stepping's RTL for each fault below and ran
all twelve runs with this bench and with the bench that only expects the new
ID.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - fault in the RTL
     - this bench
     - new ID only
   * - the trackers ignore dx 16 in the last row of every pass
     - ``edges`` from record 0 of pass_ends, ``dualprime`` from record 2 of
       pass_ends_dp (every test record of both cases differs)
     - passes
   * - one more register stage in every tracker, with the delay lines left
       as they were
     - ``dualprime`` from record 2 of pass_ends_dp. The base loads one group
       early, so all six test records differ in ``dp_cost`` or in the mode.
       Case pass_ends has no dual-prime and passes.
     - passes
   * - configuration receiver restaging while busy
     - ``cdc``, one point of the new sweep (a mode 3 record from a cleared
       configuration). With four other seeds the new sweep failed every time
       and the first sweep three times.
     - passes
   * - APB access gate without its ``apb_pready`` term
     - passes
     - passes
   * - second entry of the current skid loading on every push
     - passes
     - passes
   * - configuration sender loading its holding register during a transfer,
       with the gate enabled by the start alone or without its request term
     - passes
     - passes

Four of the five enable faults listed under Weaknesses, counting both sender
forms, therefore stay listed:

* The APB access gate differs only in a cycle where ``apb_pready`` is high
  and ``apb_psel`` is low. ``apb_pready`` is high only in an access phase, and
  the APB protocol keeps ``apb_psel`` high until that phase ends.
* The current store stalls only when both of its buffers are full, which
  happens at a macroblock boundary. A macroblock is 32 words and a core reset
  restarts the stream with the skid, so the word that waits there is always
  in the first entry. A word in the second entry always leaves in the cycle
  that pushes into the first.
* Legal traffic does reach the sender faults. A write whose register update
  comes one ``pclk`` cycle after the restart transfer of a core reset has
  started makes that transfer carry the new values when the receiver stages
  after the next ``pclk`` edge (one clock phase in five). The first macroblock
  after the reset then uses the new values. A scratch sweep of 200 write
  times with three seeds showed this for both forms. A write a little earlier
  gives the same record on the correct RTL, and the specification does not
  tell when the restart transfer starts, so no check in the bench can tell the
  two apart.

On the stepping's RTL all twelve runs pass. Measured one after the other with
other jobs on the machine (load average about 12), they took 42.3 s of CPU
time, against 38.2 s with the bench that only expects the new ID. In repeated
runs the new sweep added about 2 s to the ``cdc`` run and the two cases about
0.8 s together. Both totals move by several seconds with the load, and the
third stepping's runs were already above the 40 s that the sign-off tool
allows.

The bench patch also adds a core reset in test mode to the ``resets`` run.
After the bypass test, case reset_a runs with ``test_mode`` high and is
abandoned 200 to 2,500 cycles after its first record. STATUS bit 16 is read
300 ns into the reset, and case reset_b then runs from its start. The bypass
test before it resets an idle core, so it shows only the regions that drive
the readies, the records or STATUS. With traffic in flight, a region that
misses its test-mode bypass keeps a search or a transfer going through the
reset. We held the bypass of one region high in copies of the stepping's RTL
and ran the ``resets`` run with both benches.

.. list-table::
   :header-rows: 1

   * - region held out of reset in test mode
     - bench before
     - this bench
   * - loader and current store, decision, configuration receiver
     - fails
     - fails
   * - sequencer
     - passes
     - fails (records 1 and 2 of reset_b)
   * - window, lanes and combiner, cost unit
     - passes
     - passes

Run r16 caught 25 of the 30 mutants over all modules, one short of the bar.
We built each of the five survivors into a copy of the stepping's RTL and
compared every output port with the design's at each falling edge of its
clock, in all twelve runs. We judge that no legal traffic makes any of them
change an output that the specification defines.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - 7: bank 1 of the bottom field enabled in every cycle
       (``mdu_window.v`` line 83)
     - Ports equal in all runs. The bank is read in every cycle that does not
       write it, which only refreshes its read register. A valid lane or
       differential takes only pels read for its own row, as the lane check
       confirms.
   * - 9: the status receiver keeps its busy flag through the acknowledge
       phase (``mdu_handshake_receive.v`` line 57)
     - Ports equal in all runs. The receiver commits early only if the
       request reads low at a single ``pclk`` edge after a commit. The
       request falls with ``rst_n`` and rises at the first ``clk`` edge after
       the configuration region leaves reset, so a reset of 60 ns keeps it
       low across at least two edges. In a scratch sweep of 64 resets in test
       mode across two report periods, STATUS differed for pulses of 14 to
       26 ns (the first report after the reset came one report late) and was
       equal for 40 and 60 ns.
   * - 18: the window region left out of reset in test mode
       (``mdu_reset_sync.v`` line 42, bit 1)
     - Ports equal in all runs, the new case included, and in a scratch
       sweep of 130 resets in test mode, in steps of 23 cycles across a
       dual-prime macroblock. The window's reset flops load only from the
       loader and the sequencer, which hold their reset values during the
       reset, so they reach their own reset values by the second ``clk``
       edge. Before that the mutant can make one macro access and one
       read-register load. A fill write lands in a buffer that is filled
       again before it is searched, and a valid lane or differential takes
       a read register's word only after a read for its own row.
   * - 19: bit 4 of ``low_gap`` stuck at 1 in ``low_gap >= 0``
       (``mdu_dual_span.v`` line 21)
     - Equivalent. A signed comparison with zero reads only the sign bit. A
       SAT proof with Yosys on the module gives equal ``in_bounds`` for every
       input with bit 4 held at 0 or 1 in each of its seven comparisons with
       zero, and a counterexample for bit 13.
   * - 28: ``~phase`` stuck at 1 in the top field's read flag
       (``mdu_sequencer.v`` line 172)
     - Records equal in all runs. A fill of the top field also waits in the
       four cycles of each top-field sweep that have no same-parity read,
       which the rule that all fills wait during dual-prime allows. Only the
       ``config`` run, whose window stream is starved, shows a difference:
       ``win_ready`` stays low for 17 cycles, and the timing of readies is
       free.

Mutant 93 of the control draw survives as before, and that draw passes with
19 of 20. On the stepping's RTL all twelve runs pass. The ``resets`` run took
2.4 s of CPU time against 1.9 to 2.0 s with the previous bench patch. All
twelve runs took 39.4 and 40.4 s against 39.4 and 38.4 s, measured in turns
with other jobs on the machine (load average 7 to 10).

Survivor 19 keeps the mutants check one short of its bar, so the check
fails with 25 of 30 although the tool's own proofs set three other mutants
aside as equivalent. Our own proof of survivor 19 stands in for it:
``make span-sign`` proves every comparison of a span's gap with zero equal
with bit 4 stuck at 0 or at 1 (14 proofs), and ``make checks-bad`` shows it
failing with the sign bit stuck (14 differences). Counted as equivalent, the
draw gives 25 of 29 (86%). The item stands in ``signoff/pending`` as a tool
row.

Run r18 ran the mutants check alone again on the sources of commit 866b51f,
with the sign-off command's version 1.6d, to try the tool row once more. It
gave the counts of r16: 25 of 30 caught, three proved equivalent, two set
aside by rule (mutants 12 and 23), the same five survivors (7, 9, 18, 19 and
28) with survivor 19 still unsettled by the check's proof, and 19 of 20 in
the control draw (survivor 93). The row stays.

Own checks of the fourth stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two checks of our own answer two of the weaknesses listed below: the clock
gate enables that the four-state check cannot see, and the three-bank read
rule at 5 and 6 lanes. Both run every bench run of ``design.json`` in the
four-state simulator that ``tools/tools.mk`` names. The locked bench is
instantiated unchanged in a wrapper and the monitors are bound into the
design, so neither the bench nor the RTL is edited. The RTL folder is
``CHECKS_RTL``, by default ``build/step4/src/rtl`` after ``make step4-src``.
The bench, its cases and the runs come from the folder above it, so that the
bench expects the ID of the same stepping. Logs go to ``build/checks``, and
every simulation is held to four cores and 300 s.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - target
     - files
     - passes when
   * - ``gate-enables``
     - ``checks/gate_enables.sh``, ``checks/gate_enables.sv``
     - every enable of every ``mdu_clock_gate`` is 0 or 1 at every rising
       edge of its clock
   * - ``lanes-check``
     - ``checks/lanes_check.sh``, ``checks/window_reads.sv``
     - every run passes at each lane count of ``CHECKS_LANES`` (5 and 6), and
       every pel that a lane takes was read for its row
   * - ``checks-bad``
     - ``checks/bad_inputs.sh``, ``checks/bad/*.patch``
     - both checks fail on copies of the third stepping's RTL with one fault
       each

A run passes only when the simulator exits 0, the bench prints ``BENCH
PASS`` and every monitor summary is there and parses. A missing simulator, a
compile error, a time-out, an unparsed line and a design with no gates each
failed the check once when we tried them. Each target ends with an ``N
passed, M failed`` line and a ``PASS`` or ``FAIL`` line.

Clock gate enables
^^^^^^^^^^^^^^^^^^

A monitor is bound to every instance of ``mdu_clock_gate`` and a counter to
every ``sg13g2_slgcp_1`` cell, so the gates are found by module and not from
a list. The two counts must match, which catches a cell placed outside the
wrapper. The monitor samples ``enable`` and ``test_enable`` at each rising
edge of the gate's own clock, where the latch closes, and counts every X or
Z. It arms as soon as both ``rst_n`` and ``presetn`` have been driven low
(2 ns into a run), so the reset windows are checked as well. The third
stepping's enables are all known there, as the results below show.
``CHECKS_GATE_ARM=release`` leaves out the first reset window, for a design
that needs a clock edge to clear its enables.

On the third stepping's RTL all twelve runs pass. They check 79 gates (73 on
``clk`` and 6 on ``pclk``, against 79 cells) over 144,037,883 enable samples,
3,594,022 of them while a reset port was low, and none is unknown. The target
took 9.4 s.

The bad input, ``checks/bad/gate_enable_no_reset.patch``, takes the reset off
``last_line``, the enable of the sequencer's tag gate, and loads it only while
the sequencer searches or while it is set. The enable is then unknown from
power-on to the first search, and again in every later core reset until a
search. All twelve runs fail, the workload run with 324 unknown samples, 32 of
them in reset:

.. code-block:: text

   GATE UNKNOWN at 3.571 ns in reset: gate_check_top.bench.dut.u_search.u_sequencer.u_tag_gate.u_enable_monitor enable x test_enable 0
   GATE UNKNOWN at 132.127 ns after reset: gate_check_top.bench.dut.u_search.u_sequencer.u_tag_gate.u_enable_monitor enable x test_enable 0

The bench and ``make xcheck`` both pass on this copy, because the cell model
turns the X into clock edges and the tag registers have a reset of their own.

Three-bank reads at 5 and 6 lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench instantiates ``mdu`` without parameters, so the wrapper sets
``LANES`` by ``defparam`` from a define, and a run fails unless the design
reports 15 + ``LANES`` broadcast pels. The bench compares every record with
the model's as usual. The model has no lane count and ties are broken by
candidate order, not by lane, so the expected records are the same at every
lane count.

A monitor bound into ``mdu_search`` follows each window read from the
sequencer's command to its use. For each read register it keeps the cycle of
its last load and the word, line and buffer of the macro address behind it.
A run fails when:

* a pel of a valid search lane does not come from a read register loaded in
  the cycle before the broadcast load, at the word, line and buffer of its
  row,
* one of the 16 same-parity pels behind a dual-prime prediction does not,
* a pel of an opposite line inside the window does not (pels outside it are
  only counted, since their differentials are invalid),
* a read command is not followed three cycles later by its load, with the
  same field and shift in every copy of the selects, or
* a control signal that the monitor follows is unknown.

The monitor reads internal signals of ``mdu_window`` and ``mdu_sequencer``.
An RTL that drives the broadcast and opposite selects as copies (it names the
lane select ``lane_select``) is recognized, and every copy is checked. A
renamed signal or an added stage makes the check fail until the monitor is
brought up to date.

On the third stepping's RTL all twelve runs pass at each lane count. With
``CHECKS_LANES="4 5 6"`` the target took 30.7 s, and 20.7 s for 5 and 6 alone.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES 4
     - LANES 5
     - LANES 6
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``FIGURE mb_cycles``, workload
     - 2,728
     - 2,152
     - 1,864
   * - search reads of 2, 3 and 4 banks
     - 186,376, 1,491,100, 0
     - 0, 932,412, 372,968
     - 0, 746,194, 373,102
   * - rows whose lanes reach a fourth word
     - 0
     - 372,968
     - 373,099
   * - pels traced
     - 98,844,167
     - 98,894,951
     - 98,929,863
   * - pels not read for their row
     - 0
     - 0
     - 0
   * - boundary_apb trials with a clear and a report in one cycle
     - 5 of 20
     - 2 of 20
     - 7 of 20

The reads of four banks match the rows that need a fourth word, apart from
three rows at 6 lanes that a core reset cut short, so no fourth bank is read
that a lane does not use. A Verilator build of the bench, with the lane count
written into a copy of the RTL, also passed all 24 runs at 5 and 6 lanes with
the same figures.

Some expectations of the bench depend on the lane count and are not compared:

* The workload's only cycle limit is its ceiling of 3,457 cycles a
  macroblock, which more lanes only lower. The sign-off bars on
  ``bench_mb_cycles`` (2,755 for the third stepping, 2,810 for the fourth)
  hold for four lanes, so the figures at 5 and 6 lanes are compared with
  nothing.
* The boundary_apb run needs one trial in which a clear and a report meet in a
  cycle. The count moves with the macroblock length, and a lane count that
  left none would fail the run.
* The second picture of case tie_bits was chosen for four lanes. At 5 and 6
  lanes its records still match, but the ties reach other lanes than intended.
* Coverage, mutants, the equivalence check and the layout were not run at 5
  or 6 lanes.

The bad input, ``checks/bad/window_late_start.patch``, sets ``LAST_START`` to
10 - ``LANES``, one pel past the last start whose group fits three words. No
group starts there with four lanes, and all twelve runs pass at ``LANES`` 4,
monitor included. At 5 and 6 lanes every run fails on the monitor (186,488
and 171,859 pels), first with:

.. code-block:: text

   WINDOW FAULT at 2392.570 ns: lane 4 pel 15: column 24 of line 0, top field, buffer 0: bank 3 was not read for it

The bench alone fails only 4 of the 12 runs at 5 lanes (edges, slices,
dualprime and ties) and 7 at 6 lanes, and the workload run passes at 5 lanes,
so the record compare is a weak test of this rule. ``make checks-bad`` repeats
both bad inputs on the workload run in about 3 s.

Neither check sees everything:

* Enables are sampled only at the rising edge and in zero delay, so a glitch
  or a late enable is not seen, and a known but wrong enable is left to the
  bench. Only the traffic of the twelve runs is seen, at the RTL's own lane
  count, and ``scan_en`` stays low.
* The lane check traces where each pel comes from, not its value, which the
  records cover. Pels of opposite lines outside the window are not traced.

Fifth stepping
~~~~~~~~~~~~~~

The fifth stepping is the third stepping's RTL with the ID 0x4D445505, so
its bench patch (``eco/6_area/bench.patch``) changes only the ID that the
configuration run expects. It adds no case, since the stepping's draw of
mutants meets the bars without one, and it removes or weakens no check. The
workload run and its cases are unchanged.

The sign-off run of the stepping (run r22) catches 26 of 30 mutants
(86.7%) and 19 of 20 in the control draw, with three proved equivalent and
two set aside by the check's rule. The survivors are the third stepping's
(7, 8, 19 and 29, and 93 in control), and the reasons given above for each
stand, since the RTL is the same but for the ID. Coverage is 100% of lines
and branches. The bench's runs took 52 s in that run, with other jobs on
the machine, over the 40 s above which the sign-off tool notes slow gate
simulation and mutants.

Change 4
~~~~~~~~

Change 4 reads hint bit 22, ``frame_only``, so the locked bench's noise on
the reserved hint bits, which covered bit 22 in the backpressure and ties
runs, would fail a correct design. The change's bench patch
(``eco/7_frame_only/bench.patch``) keeps the noise on bits 31 to 23 and takes
bit 22 from the case. With the unpatched noise on the change's RTL, the
backpressure run failed on records 1, 2, 4 and 5 of its case (record 1
expected field and received frame, and the predictors moved the costs of the
others) and the ties run on four records of ties and tie_bits, all expected
field and received frame. The other runs passed, since they add no noise.

The patch expects the ID 0x4D445506 and adds the ``frame_only`` case, 17
macroblocks inside the backpressure run, generated by the model with its
frame-only rule (``eco/7_frame_only/model.patch``). The generator refuses to
write the case unless each of these holds:

* frame taken under ``frame_only`` beside a cheaper field record and beside
  a cheaper dual-prime record;
* ``frame_only`` with ``dual_prime`` set, where dual-prime is searched with
  its cycles and its cost is reported, but never chosen;
* mode 3 where only field offsets are valid (vertical f_code 1 with hy of
  8) and where only dual-prime is valid;
* four records after forced decisions whose costs show the predictors that
  the forced mode left;
* valid frame costs of 51,600 (bit 15 alone set) and 65,680 (bit 16 alone
  set) under ``frame_only``;
* every other record of the case changes when its own bit 22 is inverted.

The bench holds the first two records, so that the hints of macroblocks 2
and 3 fill both skid entries and macroblock 4's hint waits at the port, and
checks that this state was reached before it releases the records into
random backpressure. ``frame_only`` changes between those macroblocks.

The decision tells a valid frame cost from all ones by bits 16 and 15
alone. The bench checks on every record it takes that the frame cost field
(bits 72 to 56) is 0x1FFFF or at most 74,460. The check failed with its
limit set to 1,000 (workload, records 5, 6, 8 and 19) and with the frame
cost forced to 74,461 in the RTL (edges run), and passes on every run of the
change's RTL and final netlist. The workload run and its cases are
unchanged, and no check was removed or weakened.

Faults seen caught by the new case, each in a throwaway copy of the RTL:
bit 22 read through the wrong skid pointer, the macroblock's bit loaded on
every cycle instead of on ``hint_take``, ``||`` made ``^`` in the
frame-wins term, and validity tested on bit 15 or on bit 16 alone.

The sign-off run of the change (run r25) catches 26 of 30 mutants (86.7%)
and 19 of 20 in control, with the fifth stepping's survivors (7, 8, 19 and
29, and 93 in control), and coverage is 100% of lines and branches. Its draw
holds no mutant of the change's own logic, so the faults above stand in for
one. The bench's runs took 48 s in that run, over the 40 s note, and only
the backpressure run sets bit 22. The bench is two-state, so an unknown
value of the unreset bit 22 registers is left to the four-state check, whose
bench drives the bit low.

Sixth stepping
~~~~~~~~~~~~~~

The sixth stepping carries change 4's function and adds the memory test
(Interface specification, Memory test). Its bench patch
(``eco/8_memory_test/bench.patch``) expects the ID 0x4D445507, keeps change
4's cases and adds the memory test cases inside the existing runs. The
workload run and its cases are unchanged, and no check is removed or
weakened.

The stepping counts the motion-code lengths of ISO/IEC 13818-2 table B.10,
11 bits for ``|motion_code|`` of 11 to 13. Its bench patch carries the
cases that these lengths change (the records of edges, extremes, reset_b,
slices, frame_only and dualprime_range, and case tie_bits), and the edges run starts with
case code_lengths: right after the power-on resets, three macroblocks with
lambda 1, horizontal ``f_code`` 2 and vertical ``f_code`` 4 whose current
block copies the window at frame offset 3, 4 and 5 across, so that the
frame candidate there has SAD 0 and horizontal differences of 22, 24 and 26
(``m`` of 11, 12 and 13). Each record must be frame with a frame cost of 19.
The case fails on the bit-count unit with 10 bits for those codes (frame
cost 18). The field ties of tie_bits were chosen again under these lengths,
with a model of the tracker compares in Python, so that
each stuck equal-cost and fewer-bits compare of every tracker but
dual-prime changes a record.

Memory test plan
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - case
     - what it shows
   * - clean test
     - requested through APB while idle, the test ends with done, not
       running, not refused and no fail flag within 5,130 ``clk`` cycles, and
       the three readies stay low while it runs
   * - stuck bit, each macro in turn
     - one bit cell held at 0 or 1 in one macro raises exactly that macro's
       flag
   * - coupling, each macro in turn
     - a write to one cell that flips the same bit of the neighbouring word
       raises exactly that macro's flag
   * - request in flight
     - a request while a macroblock is in flight is refused, and every record
       is as without it
   * - word at the readies' fall
     - a window, current or hint word pushed in the cycle that the readies
       fall makes the core refuse, and no word is lost
   * - core reset in a write element
     - ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` of every macro are
       low after the reset, and no second test starts when the core sends
       its configuration again
   * - APB reset during the test
     - the test runs on, and done reaches the APB side after the release
   * - SEARCH or PICTURE write after a test
     - starts no second test
   * - function after a test
     - a committed case run after a test gives the records it gives after a
       reset

The sign-off bench may not reach inside the design, so it sees the test
only through the ports and APB: the readies low for 5,130 to 5,135 cycles,
``dec_valid`` low, the MBIST and STATUS reads during and after the test,
the refused requests, the core reset in element 0 followed by no second
test, the APB reset, and the records afterwards. The stuck bits, the
couplings and everything that needs the macros' pins run in an own bench,
``tests/mbist_faults_tb.sv`` (``make step6-mbist-faults`` on the RTL and
``make step6-mbist-faults-netlist`` on the final netlist). A probe bound to
the kit's behavioural SRAM model finds its macro from its instance path and
acts on its array between clock edges. Its 27 tests are a clean test, two
core resets while a macro is written (``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` of every macro low after them, and no second test), a clean
test after them, a stuck bit in each of the eleven macros, a neighbour-word
coupling in each (six kinds in turn), and an APB reset during a test with a
coupling fault. Every test also checks each macro's March C- counts, at most
four macros accessed a cycle, idle BIST pins outside tests and
``A_BIST_EN`` changing only with no access in the cycles around it.

Each check was seen to fail on a bad input: ``make step6-mbist-faults-bad``
fails the own bench on ten (compare off, flags swapped, every group at
once, ``A_BIST_EN`` early or left high, MEN kept through a core reset, the
request flag never cleared, element 3 run upwards, a netlist with one
macro's ``A_BIST_EN`` tied low, a missing netlist), and the main bench's
cases failed on the RTL copies and wrong expectations listed in their
patches' development (change 4's RTL, a request on every MBIST write, the
flag never cleared, running never reported, the record count kept, a
configuration dropped, a readies delay, a wrong cycle bound). The bench
patch also takes 0x010 out of the unmapped-address lists, since it is now
MBIST, and makes the APB master wait on one shared event, which halves the
runs' instructions without changing any run's output.

In run r37 every bench run passes on the RTL and the final netlist, with
99.83% of lines and 99.78% of branches. The uncovered line and branch set
a stage's fail flag on a mismatch, which only a faulty bit cell reaches, so
only the own bench covers them. The mutants check catches 25 of 30
(survivors in signoff/pending, ``mdu_step6:mutants:all``) and 18 of 20 in
control. Survivor 19 inverts a macro's ``A_BIST_WEN``, which write-through
reads hide unless a bit cell is faulty; the own bench fails on it in all 27
tests. Survivor 25 sets the hold macro's read enable on writes, which loads
its read register in write cycles that nothing samples; every output port
matched the design's in all twelve runs with it built in. The slices run
takes a second memory test right after the first, with no core reset
between, which catches a controller that keeps its count through WAIT.

Stuck-at grading method
^^^^^^^^^^^^^^^^^^^^^^^

The project's own grader (``scripts/grade``) reads a final netlist and the
kit's Liberty functions. It places a stuck-at 0 and a stuck-at 1 fault on
every pin of every standard cell and reports the list uncollapsed and
collapsed by equivalence. It models one capture cycle as the capture mode
holds it (``test_mode`` 1, ``scan_en`` 0). Scan flop outputs and input ports
are controlled, the values that the flops capture and the output ports are
observed, and the SRAMs are black boxes with unknown outputs and
unobserved inputs. The clock gates are modelled, so a gated flop's D pin is
observed only in a pattern whose gate enable is 1, and a clock pin fault
shows as a flop that captures when it should not, or fails to.

A chain test with ``scan_en`` held at 1 is credited only with the scan data
pins, the flop outputs along each chain and scan enable stuck at 0. Scan
enable stuck at 1 is graded in the capture cycle, where the faulty flop
loads its scan input or the faulty clock gate opens.

Random patterns go first, with fault dropping, 64 patterns to a word in
three values. Each fault left over then gets a SAT problem on its cone. A
solution is simulated as a new pattern; a proof that none exists, with the
SRAM outputs free and their inputs observed, makes the fault redundant; a
pattern that exists only through an SRAM's pins makes it blocked by the
memories. A fault undecided within its limit is aborted and counts as
undetected. The other classes are tied (held by ``test_mode`` or a tie
cell) and unused (no path to an observed point by construction).

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - test coverage
     - detected / (all - tied - unused - redundant)
   * - fault coverage
     - detected / all

At least 32 of the grader's patterns are simulated through all nine chains
on the final netlist (shift in, one capture, shift out) and must give the
unloaded values that the grader expects. A sample of faults that it reports
detected, with scan enable and gated-flop faults among them, is forced into
that simulation, and each must change the unloaded values. The grader fails
on a time-out, an unread cell, an undecided fault or a chain that it cannot
trace, and it is seen to fail on a small circuit with a known redundant
fault and on a netlist copy with one chain broken.

Bench time
~~~~~~~~~~

The sign-off tool adds up the CPU time of all runs, which varies with the
other jobs on the machine (the cdc run alone took 4.1 s in one run and 5.9 s
in another). The figures below come from the sign-off tool's bench check of
each revision.

.. list-table::
   :header-rows: 1

   * - revision
     - runs
     - CPU time of all runs
   * - base
     - 10
     - 12.5 s
   * - change 1
     - 10
     - 16.2 s
   * - change 2
     - 12
     - 32.2 s
   * - third stepping
     - 12
     - 39.7 s before its bench patch and 49.8 s with it, with other jobs
       on the machine (the new case adds about 0.2 s)

One-line faults at the ports
----------------------------

Case dualprime_range holds the same-parity tracker to the lower end of the
vertical range of a dual-prime base. At a vertical ``f_code`` of 1 the
base's field-unit vector ``2(hy + k)`` may reach -16 field half-lines
(Interface specification, Trackers), so a base whose vertical vector
``hy + by`` lies down to -8 field lines is valid. The case is one picture
of 2 x 4 macroblocks with ``f_code`` 2 across and 1 down and lambda 4. Two
frame macroblocks fill row 0. Rows 1 to 3 hold six dual-prime macroblocks,
three in each field order, whose bases lie at -5, -5, -8, -7, -6 and -8
field lines, with hints of -4 to -8 lines and horizontal offsets that keep
the opposite spans inside the picture. The generator checks that each of
the six wins with the base it was built from and that the bases reach -8.
The case is written with the others by ``model/gen_cases.py``. Its records
are the base model's in every revision but the sixth stepping, whose
lengths of table B.10 add one bit at lambda 4 to three of its costs; the
stepping's bench patch carries those records, and its dualprime run takes
the case after dualprime_bff at full rate. The benches of the base and the
released revisions are locked and name no such case.

``make bench-faults`` (``checks/bench_faults.sh``) builds each fault of
``checks/bench_faults.txt`` into a copy of the base RTL and of the patched
RTL of each revision (changes 1 and 2, the metal fix, the third to sixth
steppings and change 4), and runs the bench run that the fault names in the
simulator, on the RTL as it stands and with the fault. A bench that names
the fault's case runs it from its own cases. A locked bench gets a copy of
its cases in which the case's files stand under the name of one that the
run loads (dualprime_bff, with random stalls). A source passes when the run
passes as it stands and fails with the fault, first on a record of that
case. The list holds one fault, the lower bound at half the range:
``-(range_v <<< 0) - (prep_hint_y <<< 1)`` for ``-(range_v <<< 1) -
(prep_hint_y <<< 1)`` in ``ky_low_range`` (line 171 of the base's
``mdu_cost.v``). ``make bench-faults-bad`` runs the check on the same line
with only a comment added, where it must fail. CI runs both.

.. list-table::
   :header-rows: 1

   * - source
     - dualprime run as it stands
     - with the fault
   * - base, changes 1 and 2, the metal fix, the third, fourth and fifth
       steppings, change 4
     - passes, with case dualprime_range in place of dualprime_bff
     - fails, first on record 2 of the case (the first dual-prime
       macroblock, base at -5 lines), four mismatches before the bench stops
   * - sixth stepping
     - passes, with the case after dualprime_bff
     - fails, first on record 2 of the case, four mismatches before the
       bench stops

These are the results of ``make bench-faults`` at commit 6823b61. The
check failed, as it should, on the comment-only fault
(``bench-faults-bad``, the same run), and when tried on a fault list that
does not parse, a fault whose new line is its old, an old line that the RTL
does not hold, a stand-in that the run does not load and a missing
``PDK_ROOT``. Two probes were run and not added to the list. The same fault
in a copy of the model changes all six dual-prime records of the case. The
lower bound two field half-lines higher (``+ 14'sd2``) fails the run first
on record 4, the base at -8 lines, in the base and in the sixth stepping,
so the case reaches the end of the range.

Weaknesses
----------

* Zero-delay simulation cannot show a partly cleared word on a crossing, so
  the rule that a receiver never commits a mix rests on the structure: the
  receiver samples only under the synchronized request and commits four
  cycles later. The ``cdc`` run shows the protocol outcome for a reset in each
  cycle of a transfer.
* Status record counts in the cases stay below 25, so a mix of two counts in
  STATUS is a weak check.
* The ``overlap`` run checks the records, not that fills actually meet the
  search in the same cycle.
* The reference model and the second implementation used to check it share
  one reading of the specification.
* The sign-off run's comparison of the netlist with the RTL proves all but 29
  of its 25,301 compare points; the 29 (bits of the cost unit's base
  product) rest on 20,000 random cycles (run r03c).
* Five mutants survive that we judge to change no output the specification
  defines; the proof of that is the reasoning above and equal outputs in the
  ten runs, not a formal proof.
* The ties and seeds of the second picture of case tie_bits were chosen with
  our own model of four lanes. The generator checks the ties and that the
  records show them, not which lanes they reach, so with another ``LANES``
  its checks still pass while the tests miss lanes, and the sets must be
  chosen again. Sixteen of the compare mutants were run in the simulator, the
  others only in the model.
* Case code_lengths reaches codes 11 to 13 with positive horizontal
  differences in frame mode only. Negative differences, the vertical
  component and field candidates with those codes are reached only through
  the regenerated records of the other cases.
* The sixth stepping's tie_bits coverage rests on the model of the tracker
  compares, and of its compare faults only the one that the new lengths had
  let through (lanes 0 and 2, fewer bits, stuck at 1, in both field
  trackers) was built into the RTL, where the ties run fails on it. The
  generator checks the ties, not the compares that they reach, so a later
  change of lengths can lose a compare again without a failing check.
* The memory-test checks accept a readies-low time of 5,130 to 5,135
  cycles, so a test one cycle shorter than the design's 5,131 passes, and
  the kit's Liberty has no timing check on ``A_BIST_EN``, so an access in
  the cycle after it rises is not caught by timing. The sign-off mutants
  check does not run the own memory-test bench.
* With change 2 the runs take 32.2 s of the 40 s that the sign-off tool allows
  (run with other jobs on the machine), and the ties run 2.5 s of that. With
  change 3 three checks of the bench alone took 33.5, 38.1 and 41.4 s with
  other jobs on the machine, so the tool's note on slow gate simulation and
  mutants can appear; the new reads add well under a second.
* Five faults on the third stepping's new enables change outputs only
  outside the APB protocol or in windows that no run reaches, and the runs
  do not catch them: the configuration receiver restaging while busy (an
  APB reset in one ``clk`` cycle before a commit), the APB access gate
  without its ``apb_pready`` term (it needs ``apb_psel`` dropped in an
  access phase), the second entry of the current skid loading on every push
  (the current store never stalls within a macroblock), and the
  configuration sender loading its holding register during a transfer, in
  two forms (a write between the request and the receiver's staging).
* The third stepping's window reads skip the fourth word of a span by a rule
  written for ``LANES`` of 4 to 6, and only 4 was simulated.
* The upper bound of the same range has the mirror fault:
  ``(range_v <<< 0)`` for ``(range_v <<< 1)`` in ``ky_high_range``
  (line 172 of the base's ``mdu_cost.v``). In a probe in the simulator it
  passed all ten runs of the base bench and the base's dualprime run with
  case dualprime_range, and change 4's and the sixth stepping's
  backpressure run failed on it (case frame_only, record 10). The benches
  of changes 1 and 2, the metal fix and the third to fifth steppings were
  not run with it. It is not in the fault list. Case dualprime_range
  reaches the lower bound at a vertical ``f_code`` of 1 only.
* The four-state check cannot see an unknown gate enable: the clock gate's
  cell model turns an X on the enable into a clock edge, and the outputs
  stayed known with an X forced onto the new enables.
* The boundary sweeps take one record for each point, and inside the windows
  of the resets and clears the specification allows either outcome, so the
  checks there are that bit 19 clears and stays clear, that records off the
  boundary never set it and that the reports go on. The definite checks sit
  at the ends of the windows.
* The check that a set wins over a clear in one cycle needs a commit to land
  on a clear's edge, which happens in one trial in four (5 of 20 in the run).
  A change of timing could leave none, and the run then fails rather than
  passing unchecked.
* LC2's phases are counted from the release of ``presetn``, after which the
  receiver starts the reports again; this rests on the design's handshake,
  which we measured at 11 or 12 ``pclk`` cycles a report.
* The boundary checks read the interface specification in places it leaves
  open. We propose these sentences for the ECO revision:

  * Window boundary: "A report carries the record count and the pending flag
    of one cycle, so the report that first counts a boundary record also
    carries its event." The LC3 checks use the count to place the commit.
  * Shared resources, STATUS write with bit 19 high: "A report that commits
    at or after the edge that ends the write's access phase sets bit 19
    again; one that commits earlier is cleared with it. Software that clears
    bit 19 only after reading it as 1 loses no event." As written, a clear
    after a read of 0 may lose an event whose report commits between the two
    accesses, and the specification allows it.
  * Resets, both columns: "may set bit 19 within 128 ``clk`` cycles after the
    release, or be lost". No bound is given now, and the bench reads the bit
    128 cycles after the later of the record and the release.
  * Window boundary: "A STATUS read whose access starts 128 ``clk`` cycles or
    more after a boundary record is taken returns bit 19 set, unless a reset
    or a clear intervened." The text does not say which read must see it.
  * Window boundary: "Reports follow each other every 11 or 12 ``pclk``
    cycles." The report period is not given, so a test of every phase of it
    cannot be derived from the specification alone.

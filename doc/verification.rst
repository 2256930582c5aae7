Verification
============

Top-level testbench
-------------------

The testbench ``tb/mdu_tb.sv`` (module ``mdu_tb``) holds one instance of
``mdu``, feeds it the cases in ``tests/cases/`` and compares every decision
record with the record that the reference model wrote for that macroblock.
It reads the cases with ``$readmemh`` from the repository root and checks the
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
       values that APB reads back.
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
     - Case edges: picture boundaries, ``f_code`` limits, mode 3.
     - DR14
   * - ``slices``
     - Case slices with random source rates and ``dec_ready``.
     - DR5
   * - ``dualprime``
     - Cases dualprime_tff at full rate and dualprime_bff with random
       stalls.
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

The sign-off tool measures both on the RTL with all ten runs. At commit
29aa206 coverage reached 99.6% of lines (964 of 968) and 99.2% of branches
(385 of 388). The lines not reached are a branch of the sequencer's
dual-prime sweep control and the reset synchronizer's bypass arm, which only
``test_mode`` selects.

The mutant run caught 26 of 30 drawn over all modules and passed the control
draw. Four survivors were read and judged to change no output that the
specification defines, so no test can catch them:

* ``u_window.bottom_enable[1]`` stuck at 1 only adds reads of bank 1 bottom,
  whose output register takes the macro's data only in the cycles it needs.
* ``count == 3`` stuck at 0 in the logic of the status receiver's busy flag
  leaves that flag set through the acknowledge phase, where the acknowledge
  branch decides anyway.
* ``low_gap[4]`` stuck at 1 in ``low_gap >= 0`` of a dual-prime span check
  can only raise a negative value by 16, and a negative value with bit 4
  clear is at most -17, so the sign never changes.
* ``~phase`` stuck at 1 in the loader's view of the top field's reads only
  makes fills wait during dual-prime, when both fields are read and fills
  wait anyway.

An earlier mutant, the APB reset synchronizer bypassed in functional mode,
survived the first mutant run. The bench now requires a wait state for an
access sampled while the APB logic is still in reset, and catches it.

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

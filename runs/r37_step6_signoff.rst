Runs r35 and r37: the sixth stepping laid out again with the mended lengths and test constraints
================================================================================================

Two faults of the sixth stepping change what is laid out. The bit-count
unit gave ``|motion_code|`` of 11 to 13 ten bits where ISO/IEC 13818-2 table
B.10 gives eleven, and the test modes' constraints switched hold off between
``clk`` and ``pclk`` although a capture pulses both (run r34 shows 31
endpoints missing hold on the old layout once the exception is narrowed).
The stepping's RTL and model patches now carry the lengths (commit 359612a),
its bench patch the regenerated cases and case code_lengths (da8d6a5,
50f69e2), and its own test constraints time the crossings in shift and
capture, where the repair and ECO stages now repair hold as well (82aff18).

Run r35: first layout (commit 82aff18)
--------------------------------------

``signoff run -j 8 --record signoff/mdu_step6.toml`` ended ``SIGNOFF FAIL
mdu_step6: 26 passed; failed: design, goals; open: mutants`` (excerpt
r35_signoff.txt). Every layout, timing, DRC, LVS and IR check passed, and
hold in shift and capture now includes the crossings. Two failures:

::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    FAIL  goals        3 of 5 items passed
            fail power_mw: 36.818 (at most 35.75)
            fail mb_energy_nj: 717.42 (at most 696.6)

The bench had been given case code_lengths as a run of its own. The case now
opens the edges run, right after the power-on resets, and still fails on the
unmended RTL with a frame cost of 18 against 19 on all three records.

The power came from the clock network. ``make power-breakdown`` on r35 and
on the layout of commit d0ecf40 timed by run r34 (``--only power,slack``)
gives 12.21 mW against 10.49 mW for the clock network, and the rest of the
block within 0.2 mW. The ungated ``clk`` tree rose from 236 to 364 cells
(+1.18 mW) and the alignment gate's subtree from 82 to 119 (+0.37 mW). The
final netlist held 1,381 ``clk_trim`` buffers against 607. The ECO stage's
log shows why:

::

    ECO: clk flops at 2.277 to 2.463 ns at the slow corner, middle 98% 2.307 to 2.430 ns
    ECO: clk flops at 2.268 to 2.485 ns at the slow corner, middle 98% 2.326 to 2.431 ns
    ECO: clk flops at 2.273 to 2.578 ns at the slow corner, middle 98% 2.324 to 2.450 ns
    ECO: clk flops at 2.316 to 2.585 ns at the slow corner, middle 98% 2.346 to 2.465 ns
    ECO: clk flops at 2.276 to 2.692 ns, 1377 early leaves padded

Each round of the subtree trim widened the spread on this tree: weakening a
buffer of a heavily loaded gated subtree (``clkbuf_0__000832_``, buf_16 to
buf_4, 0.34 ns) made its flops the latest. The early-leaf pads then measure
their window from the single latest flop, 2.692 ns, so 1,377 leaves got a
buffer. The new netlist placed differently from the old one, whose rounds
ended at 2.303 ns and padded 604 leaves.

We ran the ECO and finish stages again from r35's route stage database in
three trial folders and read the clock report on the sign-off wires:

.. list-table::
   :header-rows: 1

   * - trial
     - clk skew, insertion at slow
     - ``clk_trim`` buffers
   * - r35 as built: four rounds, pads from the latest flop
     - 262 ps, 2.277 to 2.539 ns
     - 1,381
   * - four rounds, pads from the 95th percentile
     - 329 ps, 2.194 to 2.523 ns
     - 16
   * - four rounds, no pads
     - 374 ps, 2.151 to 2.525 ns
     - 4
   * - no rounds, pads from the 95th percentile
     - 167 ps, 2.149 to 2.316 ns
     - 10

The stepping now runs no trim rounds and measures the pads' window from the
95th percentile (``trim_leaf_share``, commit 82e3434). The other revisions
set no share and keep their rounds, so their stage is unchanged: the fifth
stepping rebuilt after these commits gives a byte-identical final DEF.

The mutants check caught 24 of 30 in r35, with the survivors of run r32.
Survivor 31, the controller's count kept through WAIT, leaves a second test
taken without a core reset without running and with the first test's done
and refused; the slices run now takes such a second test (commit d462cdc),
which fails on that mutant and passes on the design.

Run r37: the layout of commit 82e3434
-------------------------------------

.. image:: images/r37_step6_routed.png
   :width: 480

``signoff run -j 8 --record signoff/mdu_step6.toml`` took 21 minutes and
ended ``SIGNOFF OPEN mdu_step6: 28 passed; open: mutants`` (excerpt
r37_signoff.txt). The mutants check catches 25 of 30, one short of 85%, on
its tool row. The survivors are 9, 10, 19, 22 and 25. Survivor 25 sets the
hold macro's read enable on writes, which loads its read register in a write
cycle that nothing samples: every output port matched the design's in all
twelve runs, and the own memory-test bench passes on it.

::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    PASS  goals        5 of 5 items passed
    SIGNOFF OPEN mdu_step6 (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - 
     - run r32 (d0ecf40)
     - run r35 (82aff18)
     - run r37 (82e3434)
   * - power, energy a macroblock (workload)
     - 35.19 mW, 685.6 nJ
     - 36.82 mW, 717.4 nJ
     - **35.08 mW, 683.6 nJ** (goals 35.75 mW, 696.6 nJ)
   * - clock network (sign-off power)
     - 10.49 mW (r34)
     - 12.21 mW
     - 10.48 mW
   * - setup, recovery at slow (func)
     - +0.399, +0.202 ns
     - +0.309, +0.616 ns
     - +0.270, +0.733 ns
   * - hold, removal, every mode and corner
     - +0.057, +0.044 ns
     - +0.060, +0.070 ns
     - +0.049, +0.070 ns
   * - hold between ``clk`` and ``pclk`` in shift and capture
     - not timed (-0.474 ns at slow, -0.257 ns at fast, r34)
     - timed, met
     - timed, met (+0.049 ns at fast)
   * - placed cells, cell area
     - 57,394, 988,436 um2
     - 58,423, 1,002,581 um2
     - 57,003, 981,494 um2
   * - static IR drop (workload)
     - 0.68%
     - 0.65%
     - 0.60%
   * - clk skew, insertion at slow (sign-off run's wires)
     - 180 ps, 2.015 to 2.195 ns
     - 262 ps, 2.277 to 2.539 ns
     - 167 ps, 2.149 to 2.316 ns
   * - global route overflow at seed 1
     - 75 tracks
     - 27 tracks
     - 27 tracks (same route)
   * - mutants, all and control
     - 24 of 30, 18 of 20
     - 24 of 30, 18 of 20
     - 25 of 30, 18 of 20

The tree's insertion is 0.3 ns later than run r32's because the latest flops
sit behind clock gates with four to five stages below the gate on this
placement, and the tree builder balances the ungated leaves to them.

``make step6-crossing-hold`` on r37 reports the 31 ``pclk`` to ``clk``
endpoints at +0.374 ns at slow and +0.049 ns at fast, and the 35 ``clk`` to
``pclk`` endpoints at +1.576 and +0.628 ns, the same in shift and capture;
``step6-crossing-hold-bad`` fails with the released test constraints, under
which no such path is timed. The route stage's global route of this netlist
overflows by 27, 64 and 12 tracks at placer seeds 1, 2 and 3 (26, 31 and 9
after its repair); the layout goes on at seed 1 and the router leaves no
violation and no antenna fault.

Own scripts (``make step6-own`` on r37's layout): equivalence exit 0, scan
shift of 7,776 registers on nine chains, floorplan check, four-state check
(12 runs), gate enables, and the own memory-test bench on the RTL and the
final netlist (27 of 27 each) pass. The clock report misses both aims
(167 ps against 150 ps, 2.316 ns against 2 ns).

``make grade-step6`` on r37's netlist: 403,988 faults, test coverage 97.65%
and fault coverage 93.56% (98.12% and 93.14% collapsed); detected 377,971,
tied 11,295, unused 2,858, redundant 2,750, blocked by the memories 9,114
(9,013 on the read side by ``scripts/grade/blocked_side.py``), aborted 0.
Its 32 patterns through the nine chains match the grader, and 25 of 25
forced faults change the unloaded values.

``make test-power LAYOUT=build/step6/flow`` on r37: the macros draw 34.71 mW
on average and 52.31 mW in the worst cycle, and the worst static drop is
1.17%.

Not run: the release bars, detailed routing at seeds 2 and 3, and ``make
signoff`` with all ten layouts.

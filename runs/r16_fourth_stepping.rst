r16: the fourth stepping at 160 MHz
===================================

Run r16 is ``signoff run -j 8 --record signoff/mdu_step4.toml`` on the layout
that ``make step4`` built from commit 73bf616 (RTL patch of commit 546578c,
flow settings of commit 73bf616). It took 21.5 minutes and wrote the
stepping's figures to ``runs/signoff.csv``. Every check passes but one:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   figures: bench_mb_cycles=2733 synth_cells=42494 power_mw=40.849 period_ns=6.25 setup_slack_ns=0.18221
            hold_slack_ns=0.066963 mb_energy_nj=697.75
   SIGNOFF FAIL mdu_step4 (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The excerpt is ``r16_signoff.txt``. The failing-path groups of the third
stepping at 160 MHz (run r15) with the worst slack at the same endpoints in
r16 are ``r16_step4_timing.rst``, and the power by group, bank, gate, clock
subtree and SRAM function is ``r16_power_fourth_stepping.rst``, both
generated.

.. image:: images/r16_step4_routed.png
   :width: 600

Layout
------

The first layout of the same RTL closed with the final stage's own
extraction and reached +0.095 ns of setup and +0.050 ns of hold at sign-off,
but its clock report read 153 ps of skew on the router's wires, and more on
the sign-off run's (run r14 gives the cause). The ECO and final stages of the
stepping now extract in a fresh OpenROAD session on a DEF of the layout as
it stands, as the sign-off run does. The trim then works on the real spread,
and the second layout (this run) gives 148 ps of skew and better slack
(+0.182 ns setup, +0.067 ns hold). The ECO stage takes about four minutes
longer for the seven extractions.

Global routing first overflowed by 7 tracks in the strip west of the macro
column, where placement had seen 119% of what detailed routing can fill. The
spares, the tree and repair add about 3,600 cells after placement. The
stepping's placement aims the cell swelling at 90% of the routing capacity,
which routes with no overflow. This is a margin rather than a cure: with
placer seeds 2 and 3 the route still overflowed by 6 and 46 tracks.

The placed cells take 56.3% of the core less the keep-out, over the base's
bar of 56%, because the stages, pick registers and select copies add about
520 registers to a die that stays the base's. The floorplan check holds the
stepping to 58% with that reason.

Third stepping against fourth
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - third stepping (r12, r14)
     - fourth stepping (r16)
   * - ``clk`` period
     - 7.1428 ns
     - 6.25 ns
   * - worst setup
     - +0.350 ns, core reset synchronizer into the combine index gate's
       enable
     - +0.182 ns, recovery from regional reset flop 2 into
       ``u_sequencer.opposite_shift[12]``; on data paths +0.204 ns,
       ``win_valid`` into the window skid's first entry gate
   * - worst hold (fast)
     - +0.001 ns, a window read register into ``bottom_address[10]`` SCD
     - +0.067 ns, ``win_data[60]`` into the window skid's second entry
   * - worst removal (fast)
     - +0.054 ns, ``rst_n`` into ``u_core_reset.stage2`` (shift)
     - +0.096 ns, ``rst_n`` into ``u_core_reset.stage1`` (shift and
       capture)
   * - worst groups at 6.25 ns (r15 against r16)
     - core reset into gate enables -0.516, dual-prime line -0.426, tracker
       fold -0.403, cost bits -0.392, aligner -0.326
     - +0.874, +0.408, +1.552, +0.554 (field) and +0.687 (frame), +0.660
   * - power (typical, workload)
     - 34.05 mW at 140 MHz
     - 40.85 mW at 160 MHz (goal at most 49.4)
   * - clock network / sequential / combinational / macro
     - 9.80 / 11.55 / 6.51 / 6.20 mW
     - 12.68 / 13.73 / 7.39 / 7.05 mW
   * - SRAMs by the kit's energies (sign-off figure)
     - 17.1 mW (6.20)
     - 19.5 mW (7.05), 7,809 window reads a macroblock in both
   * - energy per macroblock
     - 664 nJ
     - 698 nJ (goal at most 730)
   * - bench cycles a macroblock
     - 2,728
     - 2,733 (goal at most 2,810)
   * - cells synthesized, placed without fill
     - 43,974, 55,895 (882 spare)
     - 42,494, 55,277 (826 spare, 59 groups)
   * - registers
     - 7,490
     - 8,010
   * - utilization routed
     - 52.8%
     - 53.6%
   * - clock skew, insertion at slow (sign-off run's wires)
     - 257 ps, 1.87 to 2.13 ns
     - 148 ps, 2.01 to 2.16 ns
   * - IR drop
     - 0.35%
     - 0.42% (5.1 mV)
   * - coverage, mutants
     - 100%, 100%; 26 of 30, 19 of 20
     - 100%, 100%; 25 of 30 (fails), 19 of 20

Power at 160 MHz would be 38.9 mW for the third stepping's netlist by its
clock ratio alone. The remaining 1.9 mW come from the new registers, mostly
on free-running clocks: the sequencer's select copies (1.48 mW against 1.02
for the sequencer's registers), the cost unit's stage 0 and the trackers'
pick registers (1.57 against 1.03). Registers and macros by unit, from the
two runs' instance power:

.. list-table::
   :header-rows: 1

   * - unit (registers, and the SRAMs)
     - third stepping (r12), mW
     - fourth stepping (r16), mW
   * - SRAMs
     - 6.20
     - 7.05
   * - lanes
     - 3.27
     - 3.67
   * - window
     - 2.24
     - 2.47
   * - aligner
     - 2.24
     - 2.56
   * - cost unit and trackers
     - 1.03
     - 1.57
   * - sequencer
     - 1.02
     - 1.48
   * - dual-prime datapath
     - 0.67
     - 0.77
   * - loader, combiner, current store
     - 0.87
     - 0.90
   * - decision, configuration, APB, resets
     - 0.22
     - 0.31

Own scripts
-----------

* Equivalence of the final netlist with the stepping's RTL: exit 0
  (EQUIVALENT, 826 unloaded spares left out).
* Scan shift: all 8,010 scan registers on nine chains, 59 spare flops off
  them.
* Floorplan check: all checks pass (placed 56.28%, bar 58%).
* Four-state check: XCHECK PASS.
* Clock report: leaves within their limits, skew 148 ps, insertion 2.013
  to 2.161 ns at slow on the sign-off run's wires, SRAM clock pins 0.794 ns
  before the flops' mean. The insertion misses the 2 ns aim, and the report
  holds this stepping to 2.2 ns with the reason in ``flow/step4.mk``.
* Gate enables (``make gate-enables``): 87 gates, all twelve runs,
  169,282,209 enable samples (9,194,967 of them in reset), none unknown.
* Three-bank reads at 5 and 6 lanes (``make lanes-check``): 24 of 24 runs
  pass, no pel taken from a bank that was not read for its row.

What is open
------------

The mutants check fails with 25 of 30. Four survivors are the earlier
steppings' (window bank 1 held enabled, the status receiver's busy flag, a
bit of a dual-prime span's gap that no compare with 0 reads, the loader's
fill hold during opposite reads). The fifth is new: the test-mode bypass of
the window region's reset stuck high. The window's reset registers follow
their inputs, which are all in reset, within a cycle, so the mutant differs
only in the cycle after a test-mode reset asserts. The release bars and the
clean-checkout ``make signoff`` with seven layouts have not been run.

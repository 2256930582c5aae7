r14: release 1.2
================

Run r14 is ``make signoff`` from a clean clone of commit 6dbe115 with an
empty build folder, with the thread counts of r09 (four for each layout
stage, eight for each sign-off run). It built the base, change 1, change 2,
the spare stage, the metal fix and the third stepping to GDS, wrote the
views of the base, the ECO revision, the metal fix and the third stepping,
ran the sign-off command on each of the six layouts in turn and then the own
scripts. It took 156 minutes (9,363 s) and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS mdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mdu_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mdu_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mdu_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mdu_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mdu_step3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   equivalence: exit 0 (change 1, change 2, spare stage, metal fix, third stepping)
   scan shift: every chain of each layout returns its pattern
   check_eco: all checks passed (four times)
   route_diff: 8 nets changed, layers Metal1 Metal2 Metal3 Via1 Via2, 0 components, pins or groups differ
   clock report: all clock targets met (every layout, every mode)
   check_floorplan: all checks passed; XCHECK PASS

The lock check reads N/A in a clone outside the project's folder, since the
locked copy is not beside it; ``signoff lock`` passes in the project. Every
record check passed. Every recorded figure of the six layouts repeats that
of runs r09 (base to metal fix) and r12 (third stepping) to the precision of
``runs/signoff.csv``, so no figure of the README moved. The excerpts are
``r14a_signoff.txt`` (base) to ``r14f_signoff.txt`` (third stepping).

The views step rebuilt change 1, change 2, the spare stage and the metal
fix a second time: inside ``make layout-views VIEWS_FROM=build/eco2/flow``
make took change 1's synthesis to be older than its copied sources. The
rebuilt layouts are the same, as the sign-off figures show, but the repeat
cost about 25 minutes. The side-by-side ``make signoff`` of release 1.3
builds each copy of the sources before its layout.

Clock skew of the third stepping
--------------------------------

The sign-off command gives the third stepping a clock skew of 257 ps, and our
clock report of r12 and r14 gave 147 ps. Both take the same 7,324 ``clk``
flops and the same arrival, the middle of each clock pin's early and late
arrival at the slow corner. The difference is in the wires. The report read
the final stage's own extraction (``9_final_slow.spef``), made by the router
in its own session, while the sign-off run extracts the final DEF again in a
fresh OpenROAD session. With the same rules file and the same cut
resistances, the router's extraction holds 2.85 MOhm of resistance over all
nets in 249,518 resistors, and the fresh one 10.67 MOhm in 335,144, 3.7 times
as much. A fresh extraction of our own from the same DEF gave exactly the
sign-off run's resistance. On the clock nets the sum rises from 0.20 to
0.76 MOhm.

The extra resistance delays long clock wires most. The window's address,
enable and write flops in the pin channels and the sequencer's read pipes
beside the column arrive 77 to 153 ps later on the sign-off wires, and
the other flops 30 to 110 ps later. The earliest flops (the window skid's first
entry) move from 1.834 to 1.870 ns and the latest (the window's top and
bottom addresses) from 1.980 to 2.128 ns. No clock gate pin, SRAM clock
pin or reserve leaf is among the sinks of either figure, and OCV does not
enter, since both take the middle of early and late. The spread is real
skew between flops, which our report missed.

The clock report now reads an extraction of its own in a fresh session on
the final DEF (``scripts/final_extract.tcl``, commit 85eb230) and prints
which wires it used. On the third stepping it gives 257 ps and 1.870 to
2.128 ns at slow, equal to the sign-off figure, 213 ps at typical and 201
ps at fast. That is over the plan's aims of 150 ps and 2 ns. The stepping is
released, so its report is held to those figures (``flow/step3.mk``), and
the README lists the miss. The base reads 126 ps and 1.659 to 1.785 ns on
the same wires, again equal to its sign-off figure. The second stepping's
sign-off figure is 134 ps, under the aim. The fourth stepping's ECO and final stages extract the same way,
so its tree is trimmed on the wires that sign-off sees.

Hold and setup are judged by the sign-off run on its own extraction, so no
sign-off result of any layout depends on this correction.

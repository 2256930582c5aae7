r04 base revision against the outline goal
==========================================

The locked limits gained the outline at RTL freeze as a goal
(``die_area_um2`` at most 3,042,749 um2). We copied them into signoff/ and ran
the whole sign-off on the layout of commit b0a11d9, whose flow is that of run
r03c, with the limits of commit 43a1c6b (``signoff run -j 8
signoff/mdu.toml``, about 18 minutes on a loaded machine).

The run gives ``SIGNOFF PASS mdu: 30 passed``. Its figures equal those of
r03c to the last digit, and its ``record`` check found all 16 main figures
within 2% of runs/signoff.csv, so the flow repeats exactly from the same
sources at the pinned thread counts.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=3.0427e+06 ... setup_slack_ns=0.75708 hold_slack_ns=0.049655
   SIGNOFF PASS mdu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpt is r04_signoff.txt. The self-contained SDC views and the SPEF
views were timed against this run's slack (doc/integration.rst, section
Views). Its coverage and mutant figures are those of the bench of r03c; the
bench of commit 0405664 reaches every line and branch (doc/verification.rst).

Also under r04, the per-unit synthesis of commit b0a11d9 (r04u): each unit of
the RTL synthesized alone with the project's script and no timing
constraints, which gives the size breakdown in the plan (section Size).

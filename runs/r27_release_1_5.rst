r27: release 1.5
================

Run r27 is ``make signoff`` from a clean clone of commit 90f2db5 with an
empty build folder (a link to a new cache folder), with the thread counts
that the Makefile pins: four for each layout stage, views and own-script
part, eight for each sign-off run, at most 15 at once
(``scripts/run_parts.py``). It built all nine layouts to GDS (base, change
1, change 2, spare stage, metal fix, third, fourth and fifth steppings and
change 4), wrote the views of the base, the ECO revision, the metal fix, the
three steppings and change 4, ran the sign-off command on each of the nine
layouts, one run at a time, and the own scripts of each beside them. It
took 2 hours 54 minutes 49 seconds (10,489 s) and ended with exit 0. Nothing else ran on the machine. From
the run's summary (the layout, sign-off and change 4's own-script parts):

.. code-block:: text

   PASS layout-base            start 0:00:00 took 0:01:38
   PASS layout-eco1            start 0:01:39 took 0:01:08
   PASS layout-eco2            start 0:02:48 took 0:01:33
   PASS layout-spare           start 0:04:22 took 0:00:54
   PASS layout-eco3            start 0:05:17 took 0:00:54
   PASS layout-step3           start 0:00:00 took 0:02:51
   PASS layout-step4           start 0:00:00 took 0:05:48
   PASS layout-step5           start 0:02:52 took 0:07:13
   PASS layout-eco4            start 0:10:06 took 0:01:19
   PASS signoff-base           start 0:06:12 took 0:12:58  SIGNOFF PASS mdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-eco1           start 0:19:11 took 0:13:14  SIGNOFF PASS mdu_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-eco2           start 0:32:27 took 0:18:41  SIGNOFF PASS mdu_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-spare          start 0:51:09 took 0:19:35  SIGNOFF PASS mdu_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-eco3           start 1:10:45 took 0:19:11  SIGNOFF PASS mdu_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-step3          start 1:29:58 took 0:22:50  SIGNOFF PASS mdu_step3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-step4          start 1:52:49 took 0:23:31  SIGNOFF OPEN mdu_step4 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-step5          start 2:16:22 took 0:19:22  SIGNOFF PASS mdu_step5: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-eco4           start 2:35:45 took 0:19:03  SIGNOFF PASS mdu_eco4: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS eco4-own               start 1:14:42 took 0:11:43
   39 passed, 0 failed
   elapsed 2:54:49 on a budget of 15 threads

The layouts took 11 minutes 25 seconds (change 4's 1 minute 19 seconds,
after the fifth stepping's) and the sign-off runs, one at a time, the rest:
13 to 24 minutes each, 19 minutes for change 4. The 39 parts are the nine
layouts, the two power feeds, the nine sign-off runs, seven view folders
and twelve own-script parts. Change 4's
final DEF is byte for byte the one of run r25, and so is the fifth
stepping's that of the release 1.4 build.

Verdicts
--------

Eight layouts give ``SIGNOFF PASS``: the base, change 1, the ECO revision,
the spare stage, the metal fix, the third and fifth steppings and change 4.
The fourth stepping gives ``SIGNOFF OPEN`` on its tool row alone: the
mutants check, tried again here, still catches 25 of 30 against a bar of
85%. Our proof ``make span-sign`` passed inside the stepping's own scripts.
Every own script of the nine layouts passes, change 4's joined-spare bad
inputs included.

The lock check reads N/A in a clone outside the project's folder, since the
locked copy is not beside it; ``signoff lock`` passes in the project. Every
record check passed (16 or 17 figures a layout), change 4's included,
against the rows that run r25 recorded.

Figures
-------

Every figure that ``runs/signoff.csv`` records for the nine layouts repeats
here to the file's six significant digits. No figure of the README moved.

Change 4's own scripts, from the run's part log:

.. code-block:: text

   equivalence: exit 0 (golden_x dont_care)
   func slow clk: 7327 flops, insertion 1.819 to 1.967 ns (mean 1.876), skew 0.148 ns, SRAM clock pins 1.125 to 1.152 ns, 0.737 ns before the flops' mean
   scan shift: all 7493 scan registers on 9 chains (3 of them joined spare flops), 41 tied spare flops off them
   check_eco: all checks passed
   route_diff: 51 nets changed, layers Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4, 0 components, pins or groups differ
   layer_diff: 33 layers compared, 9 differ, 97 s
   XCHECK PASS
   joined_spare_bad: 11 of 11 runs as expected

Release 1.5
-----------

Release 1.5 is commit 90f2db5, released with the one item of release 1.3
still open. Change 4, the release's new layout, is signed off: ``SIGNOFF
PASS`` in the whole run (r25, r27) and with the release bars (r26), and its
own scripts pass. The seven earlier layouts of releases 1.0 to 1.4 pass
sign-off in the same run as before, with every recorded figure repeated,
and the fourth stepping stays open on its mutants tool row. The commits
after 90f2db5 change only documents and run records. The excerpts are
``r27a_signoff.txt`` (base) to ``r27i_signoff.txt`` (change 4).

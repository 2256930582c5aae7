r23 and r24: release 1.4
========================

Run r23 is ``make signoff`` from a clean clone of commit a9f9eb1 with an
empty build folder (a link to a new cache folder), with the thread counts
that the Makefile pins: four for each layout stage, views and own-script
part, eight for each sign-off run, at most 15 at once
(``scripts/run_parts.py``). It built all eight layouts to GDS (base, change
1, change 2, spare stage, metal fix, third, fourth and fifth stepping),
wrote the views of the base, the ECO revision, the metal fix and the third,
fourth and fifth steppings, ran the sign-off command on each of the eight
layouts, one run at a time, and the own scripts of each beside them. It
took 2 hours 51 minutes 52 seconds (10,312 s) and ended with exit 0. For
part of its third hour two trial layouts of the fifth stepping (placer
seeds 2 and 3, four threads) ran beside it in another folder. From the
run's summary (the layout, sign-off and fifth stepping's own-script parts):

.. code-block:: text

   PASS layout-base            start 0:00:00 took 0:01:50
   PASS layout-step3           start 0:00:00 took 0:03:14
   PASS layout-step4           start 0:00:00 took 0:06:22
   PASS layout-step5           start 0:03:15 took 0:07:51
   PASS signoff-base           start 0:07:01 took 0:13:41  SIGNOFF PASS mdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-eco1           start 0:20:43 took 0:16:27  SIGNOFF PASS mdu_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-eco2           start 0:37:12 took 0:20:47  SIGNOFF PASS mdu_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-spare          start 0:58:00 took 0:19:17  SIGNOFF PASS mdu_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-eco3           start 1:17:19 took 0:19:57  SIGNOFF PASS mdu_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-step3          start 1:37:17 took 0:24:46  SIGNOFF PASS mdu_step3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-step4          start 2:02:04 took 0:27:00  SIGNOFF OPEN mdu_step4 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-step5          start 2:29:06 took 0:22:45  SIGNOFF PASS mdu_step5: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS step5-own              start 1:10:53 took 0:06:16
   35 passed, 0 failed
   elapsed 2:51:52 on a budget of 15 threads

The 35 parts are the eight layouts (1 to 8 minutes each), the two power
feeds, the eight sign-off runs, six view folders and eleven own-script
parts: the base's clock report, scan shift, floorplan check and four-state
check, the ECO checks of change 1, change 2, the spare stage and the metal
fix, and the third, fourth and fifth steppings' own scripts. The summary of
every part is in ``build/signoff/parts/summary.txt`` of the run; the
excerpts are ``r23a_signoff.txt`` (base) to ``r23h_signoff.txt`` (fifth
stepping).

The layouts took 11 minutes and the sign-off runs, one at a time as the
machine allows, the rest. Each sign-off run took 14 to 27 minutes against
14 to 18 in r17; the fourth stepping's mutants check alone took 27 minutes.

Verdicts
--------

Seven layouts give ``SIGNOFF PASS``: the base, change 1, the ECO revision,
the spare stage, the metal fix and the third and fifth steppings. The fourth
stepping gives ``SIGNOFF OPEN`` on its tool row alone: the mutants check,
tried again here as the sign-off command's version 1.6d, still catches 25
of 30 against a bar of 85%, and counts survivor 19, which is equal at every
output. Our proof ``make span-sign`` passed inside the stepping's own
scripts of this run. Every own script of the eight layouts passes.

The lock check reads N/A in a clone outside the project's folder, since the
locked copy is not beside it; ``signoff lock`` passes in the project. Every
record check passed (16 or 17 figures a layout), the fifth stepping's
included, against the rows that run r22 recorded.

Figures
-------

Every figure that ``runs/signoff.csv`` records for the eight layouts repeats
here to the file's six significant digits: those of r09 (base to metal fix),
r12 (third stepping), r16 (fourth stepping) and r22 (fifth stepping). No
figure of the README moved. The fourth stepping now takes its 160 MHz
constraints from the stage scripts' ``func_sdc`` setting, in place of the
renamed constraint reader of releases 1.3 and earlier, and its figures
repeat those of r16 and r17.

The fifth stepping's own scripts, from the run's part log:

.. code-block:: text

   equivalence: exit 0 (golden_x dont_care)
   func slow clk: 7324 flops, insertion 1.820 to 1.966 ns (mean 1.876), skew 0.146 ns, SRAM clock pins 1.125 to 1.152 ns, 0.737 ns before the flops' mean
   scan shift: all 7490 scan registers on 9 chains, 44 spare flops off them
   Placed cells and macros: 61.16% of the core less the keep-out
   check_floorplan: all checks passed
   XCHECK PASS
   PASS gate-enables

The third stepping's floorplan check in the same run gives 55.41% of the
core less the keep-out on the released die, the figure that the
before-and-after table of run r22 uses.

r24: the fifth stepping with the release bars
---------------------------------------------

Run r24 is ``signoff run -j 8 --release signoff/mdu_step5.toml`` in the
clone of r23 after r23 ended, on the layout that r23 built, with an output
folder of its own. It took 23 minutes (1,378 s) and ended in ``SIGNOFF
PASS`` with exit 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mdu_step5: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passes with the release bars, the kit's main DRC rules
included (the extra rules are left out of a release of over 10,000 cells,
as the run notes), and the record check finds every figure of run r22. The
excerpt is ``r24_release_step5.txt``.

Release 1.4
-----------

Release 1.4 is commit a9f9eb1, released with the one item of release 1.3
still open. The fifth stepping, the release's new layout, is signed off:
``SIGNOFF PASS`` in the whole run (r22, r23) and with the release bars
(r24), and its own scripts pass. The six earlier layouts of releases 1.0 to
1.2 pass sign-off in the same run as before, with every recorded figure
repeated. The fourth stepping is still not signed off: its run ends in
``SIGNOFF OPEN`` on the mutants check, a tool row in ``signoff/pending``
with our proof ``make span-sign`` in its place.

r17 and r19: release 1.3
========================

Run r17 is ``make signoff`` from a clean clone of commit 866b51f with an
empty build folder (a link to a new cache folder), with the thread counts
that the Makefile pins: four for each layout stage, views and own-script
part, eight for each sign-off run, at most 15 at once
(``scripts/run_parts.py``). It built all seven layouts to GDS (base, change
1, change 2, spare stage, metal fix, third and fourth stepping), wrote the
views of the base, the ECO revision, the metal fix and the third and fourth
steppings, ran the sign-off command on each of the seven layouts, one run at
a time, and the own scripts of each beside them. It took 1 hour 59 minutes
31 seconds (7,171 s) and ended with exit 0; the machine ran at 7.8 cores on
average (54,286 s of user time) and at most 7.3 GB in one process.

.. code-block:: text

   PASS signoff-base   start 0:05:11 took 0:17:23  SIGNOFF PASS mdu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-eco1   start 0:22:36 took 0:17:06  SIGNOFF PASS mdu_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-eco2   start 0:39:43 took 0:13:56  SIGNOFF PASS mdu_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-spare  start 0:53:40 took 0:15:34  SIGNOFF PASS mdu_spare: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-eco3   start 1:09:14 took 0:15:18  SIGNOFF PASS mdu_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS signoff-step3  start 1:24:34 took 0:16:40  SIGNOFF PASS mdu_step3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS signoff-step4  start 1:41:15 took 0:18:14  SIGNOFF OPEN mdu_step4 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   30 passed, 0 failed
   elapsed 1:59:31 on a budget of 15 threads

The 30 parts are the seven layouts (1 to 5 minutes each), the power feed,
the seven sign-off runs, five view folders and ten own-script parts: the
base's clock report, scan shift, floorplan check and four-state check, the
ECO checks of change 1, change 2, the spare stage and the metal fix, and the
third and fourth steppings' own scripts. The summary of every part is in
``build/signoff/parts/summary.txt`` of the run; the excerpts are
``r17a_signoff.txt`` (base) to ``r17g_signoff.txt`` (fourth stepping).

The layouts took 8 minutes and the sign-off runs, one at a time as the
machine allows, the remaining 112. Against r14 (156 minutes for six
layouts, one part after another) the run covers one layout more in 37
minutes less. The views step rebuilt no layout this time: each part calls
make for a layout that the parts before it had built, and make found them
current.

Verdicts
--------

Six layouts give ``SIGNOFF PASS``. The fourth stepping gives ``SIGNOFF
OPEN``: all that fails is the mutants check, 25 of 30 caught against a bar
of 85%, which stands in ``signoff/pending`` as a tool row. The check still
counts survivor 19, which is equal at every output; our proof ``make
span-sign`` stands in for it and passed inside the stepping's own scripts of
this run. Counted as equivalent, the draw gives 25 of 29 (86%).

The lock check reads N/A in a clone outside the project's folder, since the
locked copy is not beside it; ``signoff lock`` passes in the project. Every
record check passed (16 or 17 figures a layout).

Figures
-------

Every figure that ``runs/signoff.csv`` records for the seven layouts repeats
here to the file's six significant digits: those of r09 (base to metal fix),
r12 (third stepping) and r16 (fourth stepping). No figure of the README
moved. The fourth stepping's, from the excerpt ``r17g_signoff.txt``:

.. code-block:: text

   bench_mb_cycles=2733 synth_cells=42494 registers=8010 placed_cells=55277 utilisation_pct=53.585
   setup +0.182 ns (func, slow), hold +0.067 ns (fast), removal +0.096 ns (fast)
   power_mw=40.849 mb_energy_nj=697.75

Own scripts of the fourth stepping, from the run's part log:

.. code-block:: text

   equivalence: 826 of 826 spare_ cells drive nothing and stay outside the compare
   equivalence: exit 0 (golden_x dont_care)
   func slow clk: 7844 flops, insertion 2.013 to 2.161 ns (mean 2.079), skew 0.148 ns, SRAM clock pins 1.277 to 1.292 ns, 0.794 ns before the flops' mean
   func fast clk: 7844 flops, insertion 0.849 to 0.946 ns (mean 0.895), skew 0.097 ns, SRAM clock pins 0.544 to 0.557 ns, 0.344 ns before the flops' mean
   scan shift: all 8010 scan registers on 9 chains, 59 spare flops off them
   XCHECK PASS
   PASS test=workload  gates 87 (clk 81, pclk 6, other 0)  samples 5504787 (2658 in reset)

The clock report's 7,844 flops are the ``clk`` flops that it counts as
sinks; the registers figure of the sign-off run (8,010) counts both clocks.
The insertion still misses the plan's 2 ns aim, as in r16.

The sign-off run notes that the design's ``flow.sdc`` names
``constraints/mdu_func.sdc``, which the stepping's main mode does not list.
The stage scripts read the constraints by that name, and the stepping's
settings (``flow/settings_step4.tcl``) give them the stepping's 160 MHz file
in its place when they read it, so that the earlier layouts' stage scripts
stay as they were. The note is left as it stands.

r19: the fourth stepping with the release bars
----------------------------------------------

Run r19 is ``signoff run -j 8 --release signoff/mdu_step4.toml`` in the
clone of r17 after r17 ended, on the layout that r17 built, with an output
folder of its own. It took 20 minutes (1,200 s) and ended in ``SIGNOFF
FAIL`` with exit 1: the release bars allow nothing open, and the mutants
item is open.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL mdu_step4 (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passes with the release bars, the kit's main DRC rules
included (the extra rules are left out of a release of over 10,000 cells, as
the run notes). The excerpt is ``r19_release_step4.txt``.

Release 1.3
-----------

Release 1.3 is commit 866b51f, released with one item open. The fourth
stepping is not signed off: its whole run ends in ``SIGNOFF OPEN`` (r17) and
its release run in ``SIGNOFF FAIL`` (r19), on the mutants check alone. The
item stands in ``signoff/pending`` as a tool row, because the check counts a
mutant that is equal at every output, and our proof ``make span-sign``
stands in for that one mutant. The four other survivors are real survivors;
doc/verification.rst (Fourth stepping) gives for each why no legal traffic
shows it. The six earlier layouts pass sign-off in the same run as before.

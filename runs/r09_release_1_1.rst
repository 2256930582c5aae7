r09 and r10: release 1.1
========================

Run r09 is ``make signoff`` from a clean checkout of commit 4a16f01 with an
empty build folder, on eight threads for each sign-off run. It built the
base, change 1, change 2, the spare stage and the metal fix to GDS, wrote the
views of the base, the ECO revision and the metal fix, and ran the sign-off
command on each of the five in turn and then the own scripts. It took 132
minutes and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS mdu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mdu_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mdu_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mdu_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mdu_eco3: 31 passed; not applicable: rebuilt, levels, faults
   equivalence: exit 0 (change 1, change 2, spare stage, metal fix)
   scan shift: all 7476 scan registers on 9 chains, 57 spare flops off them (spare stage, metal fix)
   check_eco: all checks passed (four times)
   route_diff: 8 nets changed, layers Metal1 Metal2 Metal3 Via1 Via2, 0 components, pins or groups differ
   layer_diff: 34 layers compared, 5 differ, 104 s

Every lock and record check passed, so each figure lies within 2% of the
recorded one, and the figures repeat those of runs r06 and r08 exactly. Run
r10 is ``signoff run -j 8 signoff/mdu_eco3.toml --release`` on the metal
fix's layout of r09: ``SIGNOFF PASS mdu_eco3: 31 passed`` in 20 minutes.

.. list-table::
   :header-rows: 1

   * - layout (run)
     - setup (ns)
     - hold (ns)
     - removal (ns)
     - cells added, removed, moved, resized
     - nets rerouted
   * - base (r09a)
     - +0.757
     - +0.066
     - +0.050
     - 
     - 
   * - change 1 (r09b)
     - +0.277
     - +0.066
     - +0.222
     - 3,653 added against the base, 150 removed
     - 
   * - ECO revision (r09c)
     - +0.268
     - +0.066
     - +0.273
     - 47 added against change 1
     - 
   * - spare stage (r09d)
     - +0.267
     - +0.066
     - +0.273
     - 798, 0, 0, 0
     - 345
   * - metal fix (r09e, r10)
     - +0.267
     - +0.066
     - +0.273
     - 0, 0, 0, 0
     - 8

The spare stage holds 57 groups of 14 cells: 114 NAND2, 114 NOR2, 114
inverters, 57 MUX2, 57 AND-OR, 57 XOR2, 57 buffers, 57 scan flops and 171
tie cells, 44 groups on the 150 um grid around the trackers, the cost unit,
the decision unit and the APB block and 13 on the 300 um grid elsewhere.
The metal fix uses the MUX2, the first NOR2 and the first inverter of group
33, beside the APB block, and changes Metal1, Metal2, Metal3, Via1 and Via2.

Release 1.1 is commit 4a16f01. The commits after it change only documents
and run records.

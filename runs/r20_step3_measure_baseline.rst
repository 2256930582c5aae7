r20: the third stepping measured, and its robustness baseline
==============================================================

Run r20 measures the third stepping's layout for the fifth stepping's plan
(commit 4cd56be). ``make step3-measure`` runs the trial stage at the pinned
seed (``make step3-trial SEED=1``: every stage of the layout up to the route
stage's global route after spares, tree and repair) and then
``scripts/measure_layout.py`` on its guides and on the routed layout. The
generated tables are ``r20_step3_measure.rst`` and the congestion map is
``images/r20_step3_congestion.png``. The plan (Fifth stepping) quotes them.

.. image:: images/r20_step3_congestion.png
   :width: 600

The map shows each global-routing cell's fuller direction against its
capacity (green under 50%, yellow to 80%, orange to 100%, red over). The
fullest places are the west strip, the column's east side where the channels
open, and the room below the column's south-east corner.

Robustness baseline
-------------------

The same netlist on the released die at placer seeds 1, 2 and 3 (``make
step3-trial SEED=N``), each judged at the route stage's global route after
its repair:

.. list-table::
   :header-rows: 1

   * - seed
     - overflow (tracks)
     - where
     - slow setup at the global route
   * - 1 (pinned)
     - 0
     - 
     - +0.104 ns
   * - 2
     - 5
     - bank 0's channel mouth (x 821 to 842, y 230 to 238) and the west strip
       at y 410
     - 0.000 ns
   * - 3
     - 7
     - bank 0's channel mouth on Metal5 (x 821 to 842, y 238 to 266)
     - -0.484 ns (73 ends)

.. code-block:: text

   seed 2: Total  2611097  627750  24.04%  1 /  1 /  5
   seed 3: Total  2611097  616067  23.59%  1 /  0 /  7

The released die fails the robustness rule already, at the same channel
mouth that the measurements show full.

Not measured: the split of the logic by unit, since synthesis names the
logic flat, and demand per layer at the router's own resolution (the cut
lines count guide boxes, see the plan).

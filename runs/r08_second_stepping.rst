r08: spare cells and the metal-only revision field
==================================================

Run r08 is the first sign-off of the two new stages of the second stepping:
the spare stage on change 2's routed database before fill, and change 3,
the revision field, as a metal-only fix on the spare stage's final database
with fill. Both stages were built by ``make spare eco3`` on the ECO
revision's layout of run r06, and each was signed off with a whole run of
its own configuration on eight threads.

.. image:: images/r08_spare_cells.png
   :width: 600

The picture shows the spare cells and the macros alone: 57 groups over the
logic area, none on the macro column with its pin channels or in the
keep-out, closer together around the trackers, the cost unit, the decision
unit and the APB block.

Spare stage (r08a)
------------------

``flow/spare_cells.tcl`` placed 57 groups (44 on the 150 um grid, 13 on the
300 um grid), 798 cells and 10,135 um2, with no start cell moved or removed.
A first trial legalized each group as one row of cells and moved a flop up
to 144 um, since no free gap of 16.8 um lay nearer; placing each group's
flop first and the rest around it kept every group's box under 55 um in
width plus height.

The sign-off run failed one item:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed
         fail clock_tree: 57 changes: spare_g00_flop (added), spare_g01_flop (added), ... and 52 more

The frozen clock tree counts every new register as an added sink, tied clock
or not. The configuration now excepts ``spare_g*_flop`` with that reason, and
``signoff run --only frozen,goals`` then passed frozen (9 of 9 items, "except
allows 57 changes"), with cells added 798, removed 0, moved 0 and resized 0,
and 345 nets rerouted (the 171 tie nets and wires that the router moved
around the new cells). Every other check of r08a passed, mutants and coverage included.
The excerpt is r08a_spare.txt. The own scripts passed: equivalence with
change 2's RTL (798 unloaded spare cells left out, exit 0), clock report,
scan shift (7,476 registers on 9 chains, 57 spare flops off them), ECO
check (57 spare flops passed with CLK, SCD, SCE, D and RESET_B tied) and the
four-state check. The scan shift script first failed here, since it counted
the spare flops as scan registers off the chains; it now counts them apart.

Metal fix (r08b, r08c)
----------------------

The first metal fix made bit 1 with the spare AND-OR, both AND inputs on
D30. Its sign-off run (r08b, stopped once the result was known) failed
electrical in every mode and corner:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst _35869_/Y 9 (at most 8)

D30 (net ``_01053_``) already fed six pins. Bit 1 is now D1 or D30 through a
NOR2 and an inverter, so D30 takes two more gate inputs. That fix also
changed Metal4, Metal5, Via3 and Via4, because the router took D30 up whole
for its open pins (measured on the GDS: 4.5 um2 of Metal4 and 14.6 um2 of
Metal5 where D30's old wire ran). A net that only gains pins now keeps its
wires, and its new pins are routed as a branch from its nearest old pin
(``_35870_/B1``) and spliced onto it.

Run r08c on that layout (commit 04c2f1a): ``SIGNOFF PASS mdu_eco3: 30
passed``, excerpt r08c_metal.txt. The figures of its frozen table are all
zero where the change requires it:

.. list-table::
   :header-rows: 1

   * - figure
     - spare stage (r08a)
     - metal fix (r08c)
   * - cells added
     - 798
     - 0
   * - cells removed, moved, resized
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - 345
     - 8
   * - worst setup (func, slow)
     - +0.267 ns
     - +0.267 ns
   * - worst hold (capture, fast)
     - +0.066 ns
     - +0.066 ns
   * - worst removal (func, fast)
     - +0.273 ns
     - +0.273 ns
   * - power, IR drop
     - 58.16 mW, 0.42%
     - 58.16 mW, 0.42%

The own scripts passed on the metal fix: equivalence with change 3's RTL
(794 of 798 spares unloaded and left out; the MUX2, NOR2 and inverter of
group 33 and their tie cells stay in the compare), clock report, scan shift,
ECO check and four-state check. Against the spare stage, on the DEF
(``scripts/route_diff.py``) and on the GDS (``scripts/layer_diff.py``):

.. code-block:: text

   net _00983_: connections, wiring; layers Metal1 Metal2 Metal3 Via1 Via2
   net _00992_: connections, wiring; layers Metal1 Metal2 Metal3 Via1 Via2
   net _01053_: connections, wiring; layers Metal1 Metal2 Metal3 Via1 Via2
   net spare_g33_inv_0_y: added; layers Metal1 Metal2 Metal3 Via1 Via2
   net spare_g33_low_0: connections, wiring; layers Metal1 Metal2 Metal3 Via1 Via2
   net spare_g33_low_1: connections, wiring; layers Metal1 Metal2 Metal3 Via1 Via2
   net spare_g33_mux2_x: added; layers Metal1 Metal2 Metal3 Via1 Via2
   net spare_g33_nor2_0_y: added; layers Metal1 Metal2 Metal3 Via1 Via2
   route_diff: 8 nets changed, layers Metal1 Metal2 Metal3 Via1 Via2, 0 components, pins or groups differ
   Metal1 (8/0): 5.378 um2 in 12 pieces
   Metal2 (10/0): 104.997 um2 in 31 pieces
   Via1 (19/0): 0.591 um2 in 18 pieces
   Via2 (29/0): 1.516 um2 in 42 pieces
   Metal3 (30/0): 61.595 um2 in 19 pieces
   layer_diff: 34 layers compared, 5 differ, 110 s

So the fix is on five masks: Metal1, Metal2, Metal3, Via1 and Via2.

Not checked
-----------

* The route of the touched nets ignores the router's markers between a
  joined net and its branch inside the cell of the branch's old pin, where
  the old wires touch the branch in that session; the finish stage's rule
  check on the spliced layout and the sign-off run then found none.
* Holding the other wires rests on the router leaving fixed wires in place,
  which is observed, not documented; the route is compared with its input
  every time and fails on any other change.

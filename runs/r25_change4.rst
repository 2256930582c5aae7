r25: change 4, frame-only prediction on the fifth stepping
==========================================================

Change 4 reads hint bit 22, ``frame_only``, and is made on the fifth
stepping's final database by rewiring 17 spare cells of 9 groups, with every
other cell, fill included, where it was. Run r25 is the layout of commit
a7fd04f in the build folder of the release 1.4 clone (the fifth stepping
built at a9f9eb1), its own scripts, and ``signoff run -j 8 --record
signoff/mdu_eco4.toml``, which gave ``SIGNOFF PASS mdu_eco4: 30 passed`` in
22 minutes and wrote the level's rows to ``runs/signoff.csv``. Run r26 is
the same configuration with the release bars.

.. image:: images/r25_change4_fix.png
   :width: 640

The picture shows the fix's 51 nets with their wires (Metal1 blue, Metal2
red, Metal3 green), each drawn 3 um wide, and the 143 cells on them, among
them the 17 spares; the macros are grey. The hint pin's net leaves the north
edge's west end, runs east along the edge to g08's buffer, and the rest
stays beside the skid, the sequencer, the decision unit and the APB block.

Measurements
------------

``make eco4-measure`` gave the table before any routing
(``r25_change4_measure.rst``, generated). Its figures are in the plan's
change 4 section. The table named g24 for the macroblock's flop and g25 for
the skid's read mux; the routes below moved them.

Routes
------

.. list-table::
   :header-rows: 1

   * - route
     - netlist
     - result
   * - 1
     - nets that only gained pins keep their wires and get a spliced branch;
       g24 flop, g25 read mux, g43 none-found mux
     - 7 markers counted, 3 of them real: shorts of branches with held wires
       beside g43's mux and apb_prdata bit 30's D, and Metal1 spacing in g24,
       whose mux abuts its reserve leaf's buffer
   * - 2
     - every touched net routed whole; none-found mux in g36
     - 1 marker, the spacing in g24
   * - 3
     - macroblock flop in g25, read mux in g18, so g24's reserve buffer keeps
       no sink
     - 49 nets on Metal1 to Metal3, no marker, no antenna fault
   * - 3 with the pin buffer
     - sign-off's electrical check failed on ``hint_data[22]`` meeting logic
       with no buffer, so g08's buffer takes the pin
     - 51 nets on Metal1 to Metal3, no marker, no antenna fault

The sign-off configuration first excepted only the three joined flops, and
its frozen clock tree then failed on ``clk_reserve_g19``, ``g25`` and
``g26`` as added: a reserve leaf's buffer drove no sink in the start, so the
check did not count it in the tree. The exception now names the three flops
and their three buffers, which is more than the plan's "exactly the joined
spare flops".

Routing every touched net whole removed the old Metal4 and Metal5 wires of
the nets that only gained pins (``frame_cost_1`` bits 16 and 15, the read
pointer, the hint_take copy and others), so the fix changes nine mask
layers, Metal1 to Metal5 and Via1 to Via4, against three for its new wires
(``make eco4-layers``):

.. code-block:: text

   route_diff: 51 nets changed, layers Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4, 0 components, pins or groups differ
   Metal4 (50/0): 175.063 um2 in 23 pieces, within (1210.45 28.41) (1761.22 1368.09)
   Metal5 (67/0): 153.610 um2 in 7 pieces, within (1210.41 28.46) (1724.79 1357.54)
   layer_diff: 33 layers compared, 9 differ, 92 s

Before and after
----------------

The fifth stepping's figures come from run r22 (and r23, which repeated
them), change 4's from r25. Skew and insertion are our clock report's, on
wires extracted as the sign-off run extracts them.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth stepping (r22)
     - change 4 (r25)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets routed again
     - 
     - 51
   * - layers changed
     - 
     - Metal1 to Metal3 and Via1 to Via2 for new wires; Metal4, Metal5, Via3
       and Via4 lose old wires
   * - wire length
     - 4,145.1 mm
     - 4,149.8 mm
   * - setup (worst, all modes and corners)
     - +0.127 ns
     - +0.127 ns, the same path
   * - hold
     - +0.074 ns
     - +0.074 ns
   * - removal
     - +0.070 ns
     - +0.071 ns
   * - clk skew and insertion at slow
     - 146 ps, 1.820 to 1.966 ns
     - 148 ps, 1.819 to 1.967 ns
   * - power on the workload
     - 34.44 mW
     - 34.47 mW (goal at most 35.75 mW)
   * - energy a macroblock
     - 671.1 nJ
     - 671.6 nJ (goal at most 696.6 nJ)
   * - static IR drop
     - 0.73%
     - 0.73% (8.7 mV on VSS)
   * - cycles a macroblock
     - 2,728
     - 2,728

The paths through the fix's cells (``make eco4-paths``, on r25's wires)
have at least +0.45 ns of setup at slow, through the frame-wins mux into
``dec_data[9]`` (+0.81 ns before the mux was there), and at least +0.21 ns of
hold at fast, into ``spare_g26_flop/SCD`` in shift mode. The path from
``hint_data[22]`` has +1.716 ns of setup at slow and +0.403 ns of hold at
fast, inside the hint pins' 3.2 ns budget.

Own scripts
-----------

.. code-block:: text

   equivalence: exit 0 (golden_x dont_care)
   func slow clk: 7327 flops, insertion 1.819 to 1.967 ns (mean 1.876), skew 0.148 ns, SRAM clock pins 1.125 to 1.152 ns, 0.737 ns before the flops' mean
   scan shift: all 7493 scan registers on 9 chains (3 of them joined spare flops), 41 tied spare flops off them
   Joined spare flops: 3, spare_g19_flop on clk_reserve_g19_net, spare_g25_flop on clk_reserve_g25_net, spare_g26_flop on clk_reserve_g26_net, exceptions read from signoff/mdu_eco4.toml
   check_eco: all checks passed
   XCHECK PASS
   joined_spare_bad: 11 of 11 runs as expected

The equivalence check proves the final netlist equal to change 4's RTL with
the spares that drive nothing outside the compare. Every leaf keeps at most
6 sinks, and the reserve leaves of g19, g25 and g26 went from 0 to 1.

Sign-off
--------

From ``r25_signoff.txt``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS mdu_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

The mutants check caught 26 of 30 (86.7%) and 19 of 20 in control. The
survivors are the fifth stepping's 7, 8, 19 and 29, and 93 in control,
whose reasons stand in the verification plan. No mutant of the draw lies in
the change's own logic, so the five faults of that logic that the new case
catches in throwaway copies of the RTL (verification plan, Change 4) stand
in for them. Coverage is 100% of lines and branches. The bench runs
took 48 s in all, over the 40 s above which the tool notes slow gate
simulation and mutants.

What is open or weak
--------------------

* The hint pin's net runs 797 um on Metal2 along the die's north edge,
  against the layer's preferred direction, 0.84 um inside the die. It is
  clean in DRC and routing, but a chip that routes near the block's north
  edge sees it.
* Nine mask layers change, since nets that only gained pins were routed
  whole after spliced branches failed.
* The frozen exception names the three reserve buffers besides the three
  flops.
* Commit a7fd04f's message gives 20 spare cells and 49 nets; the layout it
  built uses 17 cells and routes 51 nets.
* The bench took 48 s, over the tool's 40 s note.
* Only the backpressure run (seed 1) sets bit 22; the four-state check's
  bench drives it low.
* The sign-off command's mutant draw has no mutant in the change's logic.

r26: change 4 with the release bars
-----------------------------------

Run r26 is ``signoff run -j 8 --release signoff/mdu_eco4.toml`` with an
output folder of its own, on the layout of r25 after r25 ended. It took 22
minutes and ended in ``SIGNOFF PASS`` with exit 0; the record check found
every figure that r25 recorded (excerpt ``r26_release_eco4.txt``).

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mdu_eco4: 31 passed; not applicable: rebuilt, levels, faults

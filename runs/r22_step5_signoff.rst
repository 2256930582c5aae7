r22: the fifth stepping laid out and signed off
===============================================

Run r22 lays out the fifth stepping (release 1.4), the third stepping's RTL
with the ID 0x4D445505, on the die of 1,926.72 x 1,421.28 um, and signs it
off. The layout is that of commit bf4ac9e (``make step5``, flow stages at
4 threads), candidate R of run r21.

What was run
------------

* ``signoff run -j 8 --record signoff/mdu_step5.toml``: ``SIGNOFF PASS
  mdu_step5: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record``. The run wrote the stepping's rows of ``runs/signoff.csv``
  (commit a9f9eb1); the record check was not applicable since the stepping
  had no row before. Excerpt: ``r22_signoff.txt``.
* ``make step5-own``: equivalence of the final netlist with the stepping's
  RTL (exit 0, 616 spare cells that drive nothing outside the compare), the
  clock report, the scan shift through all nine chains, the floorplan
  check, the four-state check after reset and the gate-enable check, all
  passing.
* ``make step5-check-bad``: the floorplan check on the final layout with
  its rows stretched into a keep-out taken from the base's shares fails, as
  it should, with 145 rows in the keep-out.
* ``make step5-measure``: the routing demand at the route stage's global
  route at the pinned seed, the congestion map, the wire length by net
  class and the cell area by kind, generated into
  ``r22_step5_measure.rst`` and ``images/r22_step5_congestion.png``.
* ``make power-breakdown POWER_RUN=build/signoff/mdu_step5
  POWER_NETLIST=build/step5/flow/9_final.v POWER_SRC=build/step5/src``,
  generated into ``r22_power_fifth_stepping.rst``.

The first layout of this run, commit ef8dadc (candidate Q), also passed the
whole sign-off run (``SIGNOFF PASS mdu_step5: 29 passed``), but its own
clock report failed: 154 ps of skew at slow on the sign-off run's wires,
over the 150 ps aim (``MISS: func slow clk: skew 0.154 ns over 0.150 ns``).
One flop of the current store next to its leaf's driver came 11 ps before
every other flop. Commit bf4ac9e gives each ``clk`` flop clocked over
140 ps before the latest a buffer of its own in the ECO stage; the ECO stage
found seven such flops, and the skew fell to 146 ps. Every figure below is
the second layout's.

The robustness rule is judged at the route stage's global route, after
spares, tree and repair, which commits ef8dadc and bf4ac9e do not change.
The trials were run again on commit bf4ac9e: ``make step5-trial SEED=2``
and ``SEED=3`` each end with ``Route: trial ends at the global route with
an overflow of 0 tracks``, and the pinned seed's trial inside ``make
step5-measure`` shows none either, as for candidate P in run r21.

.. image:: images/r22_step5_routed.png
   :width: 600

Third stepping against fifth
----------------------------

The third stepping's figures are those of its released layout: sign-off
run r12 (repeated by r14 and r17), its clock report on the sign-off run's
wires (commit 85eb230), and its measurements and trials of run r20. The
fifth stepping's are this run's. Utilization is given on both bases: the
sign-off command's figure (standard cells and macros over the core) and the
plan's basis for this stepping (the same over the core less the keep-out).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - third stepping, released die
     - fifth stepping
   * - die
     - 2,064.00 x 1,474.20 um, 3,042,749 um2
     - 1,926.72 x 1,421.28 um, 2,738,409 um2 (90.0%)
   * - utilization, over the core
     - 52.8%
     - 57.9%
   * - utilization, over the core less the keep-out
     - 55.4%
     - 61.2% (bar 62.1%); 52.60% at synthesis (bar 52.7%)
   * - overflow at the route stage's global route, seeds 1 (pinned), 2, 3
     - 0, 5, 7 tracks
     - 0, 0, 0
   * - wire length
     - 4,471 mm
     - 4,145 mm (-7.3%)
   * - registers
     - 7,490 cells, 475,812 um2
     - 7,490 cells, 475,776 um2
   * - logic
     - 34,720 cells, 332,483 um2
     - 34,563 cells, 331,640 um2
   * - repair buffers
     - 7,731 cells, 53,356 um2
     - 7,445 cells, 51,299 um2
   * - clock tree (clock gates apart)
     - 2,167 cells, 52,113 um2
     - 2,182 cells, 49,377 um2
   * - hold buffers
     - 572 cells, 7,042 um2
     - 680 cells, 8,174 um2
   * - spares
     - 882 cells in 63 groups, 11,202 um2
     - 616 cells in 44 groups, 7,824 um2
   * - ties
     - 2,250 cells, 16,330 um2
     - 299 cells, 2,170 um2
   * - clock gates and antenna diodes
     - 83 cells, 2,459 um2
     - 79 clock gates, 2,437 um2; no diodes
   * - standard cells without fill
     - 55,895 cells, 950,796 um2
     - 53,354 cells, 928,695 um2 (-2.3%)
   * - setup, worst over modes and corners
     - +0.350 ns (func, slow)
     - +0.127 ns (func, slow), the core reset into the decision unit's
       count gate
   * - hold
     - +0.001 ns (func, fast)
     - +0.074 ns (func, shift and capture, fast), a current-store word
       into the aligner's scan input
   * - removal
     - +0.054 ns (shift, fast)
     - +0.070 ns (shift and capture, fast), ``rst_n`` into
       ``u_core_reset.stage1``
   * - clock skew at slow, sign-off run's wires
     - 257 ps
     - 146 ps (aim 150 ps)
   * - insertion at slow, sign-off run's wires
     - 1.87 to 2.13 ns
     - 1.820 to 1.966 ns (aim 2 ns)
   * - power on the workload, typical corner
     - 34.05 mW, 664 nJ a macroblock
     - 34.44 mW, 671.1 nJ a macroblock (limits 35.75 mW and 696.6 nJ)
   * - SRAMs by the kit's energies (not judged)
     - 17.1 mW against 6.20 mW in the sign-off figure
     - 17.1 mW against 6.20 mW in the sign-off figure
   * - static IR drop, worst rail
     - 0.35%
     - 0.73% (8.73 mV, VSS), with the grid derived again for 3%
   * - cycles a macroblock
     - 2,728
     - 2,728 (at most 2,755)

Where the room came from
------------------------

The die lost 304,340 um2. The placed cells shrank by 22,101 um2, most of it
from the shared tie cells (14,160 um2) and the spares (3,378 um2, fewer
groups by the same rule), and the wire by 7%. The rest is the core's utilization: the placed cells and macros
fill 61.2% of the core less the keep-out against 55.4%. Routing demand fell
at every place that the third stepping's measurements found short: the bank
0 channel's mouth used 92 of 119 Metal3 tracks (77%) against 119 of 126
(94%), the room below the column's east edge 184 of 384 (48%) against 301
of 333 (91%), and the west strip's fullest Metal2 cut 98 of 118 (83%)
against 106 of 99 (107%) (``r22_step5_measure.rst``, ``r20_step3_measure.rst``).

Weaknesses
----------

* The spare rule of the third stepping keeps a group on each 150 um grid
  point with at least 5 of the units' 2,736 registers within 100 um, and
  every second point elsewhere. On the smaller die 35 points meet the
  first condition against 52, so the stepping has 44 groups (44 spare
  flops) against 63. A metal-only fix has that much less to draw on. The
  rule was not changed.
* The IR drop doubled to 0.73%, since the core's Metal5 straps went and the
  TopMetal1 pairs stand twice as far apart. It stays under a quarter of
  the limit.
* The bench took 52 s in this run, with the own scripts and the measurement
  running beside it, over the 40 s above which the sign-off tool notes slow
  gate simulation and mutants.
* Setup margin fell from +0.350 to +0.127 ns. The worst path is the core
  reset's release into a clock gate of the decision unit; why it lost the
  margin was not analysed.

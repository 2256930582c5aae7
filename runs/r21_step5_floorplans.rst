r21: floorplans of the fifth stepping
=====================================

Each candidate was judged at the route stage's global route, after spares,
tree and repair (``make step5-trial SEED=N``, ``make step5`` for the pinned
seed), before any detailed route. The figure is the overflow in tracks
after the route stage's repair, at the pinned seed and at seeds 2 and 3.
Every candidate has the die of 1,926.72 x 1,421.28 um, the keep-out box of
412.80 x 370.44 um, the released pin order and the derived power grid.
The baseline, the third stepping's netlist on the released die (run r20),
gives 0, 5 and 7. Candidates A, K, L, M, O, P, Q and R were committed (commits c6594ad,
a10e273, 7e2d319, 4cd56be, ca8a988, dbeae6e, ef8dadc and bf4ac9e); the
others were settings tried between them. Candidates O, Q and R change only the
ECO stage, after the route stage's global route, so their figures there are
M's (O) and P's (Q and R).

.. list-table::
   :header-rows: 1
   :widths: 6 50 14 30

   * - candidate
     - floorplan
     - overflow (pinned, 2, 3)
     - where, and what followed
   * - A
     - column at x 75.36, channels of 52.82 um, hold channel 52.82 um
       (its macro off the row grid), 170.10 um below the column
     - 0, 0, 0
     - the floorplan check found the hold macro off the grid; with its
       channel at 52.92 um the pinned seed overflowed by 4 tracks in the
       west strip beside the current pins
   * - B
     - A with the hold channel on the grid and the column at x 90.24 (a 75 um
       strip)
     - 1, 0, 0
     - one track in the grid cell that the column's east side splits, at
       bank 0's mouth
   * - C
     - B with a 6 um halo at the column's sides and the zones hung on the
       register tree
     - 8, 0, 10
     - channel mouths of banks 0 and 3; the zone taps did not shorten the
       insertion and were taken back (plan, Fifth stepping, Clock tree)
   * - D
     - taller channels for the fullest mouths (60.38 um at bank 0 and the
       current store, 56.60 um at banks 1 and 2), 151.20 um below
     - 18, 0, 0
     - the room below the column, at its east end
   * - E
     - D with the cells below and above the column held to 45% density
     - thousands
     - the partial blockages drove cells into the channels; dropped
   * - F
     - channels 60.38, 52.82, 60.38, 52.82, 52.82 and 41.58 um, 162.54 um
       below, 6 um halo
     - 2, 0, 0
     - single tracks in the grid cells that the column's sides split
   * - G
     - F with the column at x 86.40, its sides on the global router's grid
     - 1, 0, 1
     - bank 2's mouth (52.82 um)
   * - H
     - G with a core margin of 7.5 um and banks 1 and 2 at 56.60 um
     - 28, 0, 0
     - the pinned seed spread the dual-prime datapath into the room below
       the column
   * - I
     - H with 173.88 um below
     - 130, 0, 1
     - the same room, fuller
   * - J
     - H with the rooms at the column's ends closed while cells are spread
     - 153, 663, 510
     - every mouth; dropped
   * - K
     - B's channels (52.82 um) and room (170.10 um) with G's column at x
       86.40
     - 0, 0, 1
     - bank 3's mouth at seed 3; laid out and signed off as a check (below)
   * - L
     - K with bank 3's channel at 56.60 um (119.36 um above the column)
     - 0, 0, 0
     - laid out; 62.12% placed, over the bar
   * - M
     - L with one tie cell for up to 8 neighbouring tied SRAM pins
     - 0, 0, 0
     - laid out and signed off: the kit's rule NW.b1 failed 260 times
       above the hold macro, where the row is flipped (below), and the tree
       stage had given every tied pin its own cell again
   * - N
     - M with a hold channel of 49.14 um, so that an upright row lies above
       the hold macro
     - 0, 0, 4
     - bank 3's mouth at seed 3; dropped for a fix in the ECO stage
   * - O
     - M, with the ECO stage cutting the flipped row above the hold macro
       (the global route is M's)
     - 0, 0, 0
     - laid out and signed off: DRC clean, every check passed
   * - P
     - O with the kept tie cells and their nets untouchable
     - 0, 0, 0
     - laid out: one recovery end at -0.031 ns in the final stage, since
       the ECO stage's electrical repair added three buffers after its
       timing repair had run
   * - Q
     - P with the ECO stage's electrical repair in a round of its own
       ahead of its timing repair (the global route is P's)
     - 0, 0, 0
     - laid out and signed off (SIGNOFF PASS, run r22's first layout):
       +0.074 ns setup and +0.049 ns hold in the final stage, but 154 ps of
       clock skew on the sign-off run's wires, over the 150 ps aim
   * - R
     - Q with each clk flop clocked over 140 ps before the latest given a
       buffer of its own in the ECO stage (seven flops; the global route is
       P's)
     - 0, 0, 0
     - the stepping's layout (commit bf4ac9e, run r22): 146 ps of skew

Candidate K as a check
----------------------

Candidate K's layout (commit a10e273) ran the whole sign-off once. It
passed every check but two: ``electrical``, with one repair buffer 1.7 fF
over its 600 fF limit at slow (``rebuffer6167/Y 601.7 fF``), and
``record``, since the stepping had no row yet. It drew 34.94 mW and 680.9
nJ a macroblock, with setup +0.459 ns and hold +0.063 ns, and its floorplan
check found 62.12% placed against the bar of 62.1%. The ECO stage now mends
capacitance and slew limits with a 5% margin, and the ties are shared
(candidate M).

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer6167/Y 601.7 fF (at most 600)
   FAULT: placed utilization 62.12% exceeds 62.1%

The trial stage repeats the pinned layout exactly: ``make step5-trial
SEED=1`` wrote the same placement as ``make step5`` (equal DEF checksums),
so the seed-1 trial stands for the pinned seed.

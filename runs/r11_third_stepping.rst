r11 and r12: the third stepping
===============================

Runs r11 and r12 are the first whole sign-off runs of the third stepping
(``signoff run -j 8 --record signoff/mdu_step3.toml``), on the layout that
``make step3`` builds from the patched RTL of ``eco/4_power``. The power
figures of the second stepping come from run r09e, the metal fix's sign-off
run from a clean checkout of 4a16f01, split by ``make power-breakdown``
(runs/r11_power_second_stepping.rst). Those of the third stepping come from
r12 (runs/r12_power_third_stepping.rst, excerpt r12_signoff.txt).

Run r11 (commit 3386a5c, layout with four trim rounds) failed one item: the
structure check found that the allowed unread inputs still named
``apb_pwdata[19]``, which change 2 reads. The configuration took change 2's
list. Every other check passed, at 33.97 mW. The own clock report read
154 ps of skew against the aim of 150 ps. The trim's latest branches were
the window's channel zone, whose buffers are already the largest, and its
earliest the cost unit's gated leaves. The ECO stage now pads leaves whose
flops all come more than 140 ps before the latest with a buffer ahead of
them (63 leaves). Run r12 (commit 9963682) on that layout:

.. code-block:: text

   SIGNOFF PASS mdu_step3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_mb_cycles=2728 power_mw=34.054 mb_energy_nj=663.56 setup_slack_ns=0.3501 hold_slack_ns=0.001334
   func slow clk: 7324 flops, insertion 1.834 to 1.980 ns (mean 1.894), skew 0.147 ns, SRAM clock pins 1.122 to 1.140 ns
   func spare groups: 51 in the cost, tracker, decision and APB regions of 63
   equivalence: exit 0, 882 of 882 spare_ cells drive nothing and stay outside the compare
   scan shift: all 7490 scan registers on 9 chains, 63 spare flops off them
   check_floorplan: all checks passed
   XCHECK PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - second stepping (r09e)
     - third stepping (r12)
   * - power, typical corner, workload (mW)
     - 58.16
     - 34.05 (-41%; goal at most 49.4)
   * - energy per macroblock (nJ)
     - 1,133
     - 664 (goal at most 962.6)
   * - clock network / sequential / combinational / macro (mW)
     - 14.78 / 27.29 / 6.79 / 9.30
     - 9.80 / 11.55 / 6.51 / 6.20
   * - internal / switching / leakage (mW)
     - 44.42 / 13.72 / 0.013
     - 23.74 / 10.30 / 0.013
   * - ungated ``clk`` tree: cells, sinks, mW
     - 818, 3,456, 11.34
     - 257, 357, 4.54
   * - clock gates
     - 30
     - 79
   * - window reads a macroblock; SRAMs by the kit's energies (mW)
     - 9,623; 20.69
     - 7,809; 17.09
   * - worst setup
     - +0.267 ns (func, slow)
     - +0.350 ns (func, slow), reset synchronizer into the combine index gate's enable
   * - worst hold
     - +0.066 ns (func and capture, fast)
     - +0.001 ns (func, fast), a window read register into ``bottom_address[10]`` SCD
   * - worst removal
     - +0.273 ns (func, fast)
     - +0.054 ns (shift, fast), ``rst_n`` into ``u_core_reset.stage2``
   * - synthesized cells; placed cells without fill (spares)
     - 44,930; 56,400 (798)
     - 43,974; 55,895 (882)
   * - utilization
     - 52.6%
     - 52.8%
   * - clock skew, slow (own report; sign-off figure)
     - 128 ps; 134 ps
     - 147 ps; 257 ps
   * - clock insertion, slow
     - 1.62 to 1.75 ns
     - 1.834 to 1.980 ns
   * - static IR drop, worst rail
     - 0.42%
     - 0.35% (4.2 mV)
   * - bench cycles a macroblock
     - 2,728
     - 2,728
   * - mutants; coverage
     - 26 of 30, 20 of 20; 100%, 100%
     - 26 of 30, 19 of 20; 100%, 100%

Largest register banks, by power (mW):

.. list-table::
   :header-rows: 1

   * - bank
     - r09e
     - r12
   * - window read registers (512 flops)
     - 3.62 (free)
     - 1.73 (gated, open 33% to 38%)
   * - cost unit, registers under 16 flops (649)
     - 3.56 (free)
     - 0.27 (gated, open 5.5%)
   * - decision unit output and spare records (256)
     - 1.43
     - under 0.1
   * - window fill data (256)
     - 1.31
     - under 0.1
   * - loader skids and current-store registers (448)
     - 2.19
     - under 0.2
   * - aligner (280, gated before)
     - 2.20
     - 2.24
   * - lanes' ``pair_sum`` (288, gated before)
     - 2.24
     - 2.24

Which lever gave what
---------------------

The breakdowns of r09e and r12 differ by 24.1 mW. The clock gates on the
quiet banks and the window registers took 15.7 mW off the flops and 5.0 mW
off the clock network, where the ungated tree shrank from 3,456 sinks to
357 and the gates' own subtrees added back 1.8 mW. The three-bank reads took
1,814 reads a macroblock away, 3.1 mW of the sign-off figure and 3.6 mW by
the kit's energies. Combinational power fell 0.28 mW: the cones into the
dual-prime stages lost 0.21 mW with the held shifter input, while the cones
into the aligner gained 0.31 mW. Sizing after routing resized 1,773 cells and
took 0.5% of cell area (955,494 to 950,796 um2); its share of the power was
not separated. The expected savings of the plan were about 21 mW in all.

Pictures
--------

.. image:: images/r12_step3_routed.png
   :width: 480

.. image:: images/r12_gated_flops.png
   :width: 480

The second picture keeps only the macros, the 79 clock gates and the 7,110
flops whose clock passes a gate (``make step3-gated-image``).

Not checked or weak
-------------------

* Hold closes by 1.3 ps at the fast corner, on a scan data path between two
  window registers, and removal by 54 ps on the test-mode reset bypass.
* The sign-off figure of clock skew reads 257 ps, against 147 ps in our own
  report, which takes the middle of each flop's early and late arrival. We
  have not traced which pins make the difference; no sign-off limit judges
  that figure.
* The sign-off power figure counts the SRAM reads at about half of the kit's
  energies (plan, Power of the second stepping). By the kit's energies the
  macros draw 20.7 mW in r09e and 17.1 mW in r12, and the totals are about
  69.5 and 44.9 mW, which is still a cut of 35%.
* The window reads skip the fourth word by a rule written for ``LANES`` 4 to
  6; only 4 was simulated.
* The sign-off ``rtl`` check rests 84 of 25,797 compare points on 20,000
  random cycles.
* Each spare group in the four regions gets a reserve leaf of its own (51
  buffers that drive nothing), since most registers near the groups are
  gated.
* No ``make signoff`` from a clean checkout was made for the stepping. Run
  r13, ``signoff run -j 8 --release signoff/mdu_step3.toml`` on the layout
  of r12, gave ``SIGNOFF PASS mdu_step3: 30 passed`` with its record check
  within 2% (excerpt r13_release_step3.txt).

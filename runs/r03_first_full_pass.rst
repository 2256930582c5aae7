r03 first full pass to GDS and sign-off
=======================================

The placed design of the current RTL taken through scan, the clock tree,
timing repair, routing, the ECO stage, fill and the GDS merge, and the whole
sign-off run in every mode (func, shift, capture) at every corner (slow
1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C), three times:

* r03a: the layout of commit 8f1dd12 (pin-channel fences, a 75 um strip west
  of the macro column, two-column rail stacks), signed off with the
  configuration of commit ea2eb1a (eight cores, the main rule decks).
* r03b: commit ea2eb1a, with input buffers on every non-clock port and zone
  roots for gated flops in the pin channels (commit d226d31).
* r03c: commit 2fdec82, with the port buffers kept through repair and the
  route-stage repair held to the failing paths.

Each ran ``make signoff`` from a build folder that the earlier stages had
filled: the flow to GDS, the hand-off views, the feed points, the sign-off
run, then the own clock report, scan shift, floorplan check and four-state
check. The flow takes about 1.5 minutes to GDS and the sign-off run about
13 minutes on eight cores. This is a flat block, so its flat timing is the
sign-off timing.

.. image:: images/r03_routed.png
   :width: 600

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failing items by class
   * - r03a
     - SIGNOFF FAIL
     - electrical: ``port_buffers``, 6 scan inputs met their chains' first
       flops with no buffer. clocks: ``slew`` at the typical corner in all
       three modes, 228.37 ps against 150 at two clock pins of the
       combiner's hold-SRAM input registers. Own clock report: slow-corner
       insertion 2.002 ns against the plan's 2.0 ns.
   * - r03b
     - SIGNOFF FAIL
     - electrical: ``port_buffers``, 5 scan inputs. Setup repair had taken
       the new buffers out again as needless.
   * - r03c
     - SIGNOFF PASS
     - none. Own clock report, scan shift, floorplan check and four-state
       check pass.

Causes and fixes
----------------

* Port buffers: ``buffer_ports`` passes over the scan inputs, whose nets the
  stitching made. Placement now buffers every non-clock input that still
  reaches a cell other than a buffer, and keeps those buffers as placed.
* Clock slew: the register tree may not enter the macro column, so the
  combiner's gated flops in the top pin channel hung on leaves north of the
  hold SRAM, and their wires went round it. Gated flops in a zone now get a
  zone root on the gate's output, as the ungated ones did. Insertion at the
  slow corner fell from 1.86-2.00 ns to 1.60-1.71 ns and skew from 144 to
  about 100 ps.
* Route-stage repair: at global route three failing endpoints made the
  repair resize 2,498 cells and add 667 buffers. Held to the failing paths
  it added two cells, and setup after finish rose from +0.566 to +0.728 ns.

Figures before and after
------------------------

From the sign-off reports (excerpts: r03a_signoff.txt, r03b_signoff.txt,
r03c_signoff.txt, made by scripts/signoff_excerpt.py) and, for overflow and
the flow's own counts, the flow logs of the same layouts.

.. list-table::
   :header-rows: 1

   * - 
     - r03a
     - r03c
   * - worst setup, func slow
     - +0.747 ns, hold SRAM ``A_DOUT[39]`` to ``hold_low[39]``
     - +0.757 ns, hold SRAM ``A_DOUT[38]`` to ``hold_low[38]``
   * - worst hold, any mode and corner
     - +0.024 ns, shift fast, ``scan_in[5]`` to a configuration receive flop
     - +0.050 ns, shift and capture fast
   * - worst hold, func fast
     - +0.079 ns
     - +0.066 ns, a lane's field SAD to its scan neighbour
   * - global route overflow
     - 0
     - 0
   * - router violations, DRC markers, antenna nets
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - clean, 166,236 instances
     - clean, 166,630 instances
   * - clock latency, skew, worst clock slew (slow)
     - 1.967 ns, 131 ps, 228 ps
     - 1.713 ns, 126 ps, 62 ps
   * - placed cells (no fill), cell area
     - 52,140, 900,744 um2
     - 52,052, 892,705 um2
   * - utilization with macros
     - 51.1%
     - 50.8%
   * - power, workload, typical corner
     - 60.5 mW
     - 57.5 mW
   * - static IR drop, worst rail
     - 0.60% (7.2 mV)
     - 0.42% (5.0 mV)

Both runs passed the gate-level simulations (ten runs each on the
synthesized and the final netlist), LVS, DRC with the kit's main rules,
coverage (99.6% of lines, 99.2% of branches) and mutants (26 of 30, 18 of
20 in control).

Own checks on the r03c layout
-----------------------------

.. code-block:: text

   func leaves: cost 389 free sinks on 194 leaves (least 2), tracker 278 free sinks on 119 leaves (least 2),
     decision 221 free sinks on 107 leaves (least 2), apb 121 free sinks on 43 leaves (least 2)
   func slow clk: 7158 flops, insertion 1.614 to 1.713 ns (mean 1.664), skew 0.099 ns,
     SRAM clock pins 0.970 to 0.998 ns, 0.678 ns before the flops' mean
   func typical clk: insertion 0.997 to 1.071 ns, skew 0.074 ns
   func fast clk: insertion 0.641 to 0.702 ns, skew 0.061 ns
   func slow pclk: 163 flops, insertion 0.699 to 0.728 ns, skew 0.029 ns
   scan shift: all 7321 scan registers on 9 chains
   check_floorplan: all checks passed
   XCHECK PASS

Every leaf of the cost, tracker, decision and APB regions drives at most six
flops (two or more free sinks of eight), and the SRAM clock pins come about
0.68 ns before the flops at the slow corner (DR3, DR4).

Release run
-----------

``signoff run -j 8 --release signoff/mdu.toml`` on the same layout (run r03d,
excerpt r03d_release.txt) applies the release bars, under which an open item
fails: ``SIGNOFF PASS mdu: 30 passed``.

Strict antenna check
--------------------

The kit's antenna deck, edited at run time so that a protection diode counts
only where the net itself has one (``make antenna``, scripts/antenna_strict.sh),
ran on the r03c GDS after the sign-off run, from commit 2fdec82's layout:

.. code-block:: text

   antenna-strict: 0 markers over 31 rules

It took 11 minutes on one core. Its own test (``make antenna-selftest``) puts
a 60 x 60 um Metal2 plate on an inverter's input and sees it fail with
Ant.b markers on Metal2 and above.

This check and its test were removed after r03 (commit 4b8b52d): antennas are
a check of the sign-off command, and a home-made copy of one is out of scope.
Antennas are judged by the sign-off run alone from then on.

Not run, or left out
--------------------

* The kit's extra DRC rules, which the sign-off configuration leaves out as
  a release does for a design of over 10,000 cells; the density rules.
* The sign-off ``rtl`` check proved all but 29 of 25,301 compare points; those
  29 (the cost unit's base product bits) rest on 20,000 random cycles.

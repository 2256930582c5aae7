r01 first synthesis and the lane count
======================================

Synthesis of the whole RTL at four lanes, from a clean clone of commit
29aa206 with ``make synth`` (slow corner, technology LEF, functional
constraints, every register kept).

.. code-block:: text

   [FLOW-040] 42187 cells, 7321 of them registers, area 1285742.4; the clock of
   7.14 ns is met with 0.001 ns to spare, by an estimate of the layout

The area includes the eleven macros (598,072 um2), so the standard cells take
687,870 um2. The placed design of r02 holds 49,904 instances before the clock
tree and fill.

The plan sets LANES within 4 to 6 to come nearest 31,000 placed instances.
Four lanes already give about 42,000 cells and 50,000 placed instances, and
each further lane adds about 2,000 cells, so LANES stays at 4, the nearest
value. The search side alone took 25,274 cells at four lanes, 27,584 at five
and 29,312 at six in its own synthesis runs. Dual-prime is the largest single
unit (about 8,100 cells, mostly its 116 small adders for the interpolation,
averaging and the nine sums).

The count is over the plan's estimate because every register is kept under
its own name (so that sign-off can compare the netlist with the RTL), the
kit has no enable flip-flop (every enabled register costs a multiplexer), and
dual-prime needs its own interpolation datapath. The locked planned size of
62,000 cells allows 93,000 synthesized cells, so the size check is not at
risk. That planned size is itself twice the statement of work's 31,000, which
is listed in signoff/pending.

Figures before and after:

.. list-table::
   :header-rows: 1

   * - 
     - plan
     - r01
   * - LANES
     - 4 to 6
     - 4
   * - synthesized cells
     - not stated
     - 42,187
   * - standard-cell area (um2)
     - 600,000
     - 687,870
   * - placed instances
     - about 31,000
     - 49,904 (r02)

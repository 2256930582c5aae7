r02 trial placement
===================

The first placement of the full design on the designed floorplan, from a
clean clone of commit 29aa206 with ``make place``, ``make check``, ``make
equiv`` and ``make early``. The outline follows the 46% rule from the
synthesized area.

.. image:: images/r02_placed.png
   :width: 600

Results:

.. code-block:: text

   Die 2064.00 x 1474.20 um, synthesized cells 687870 um2, macros 598072 um2, utilization 46.00% (target 46%)
   Placed cells and macros: 51.79% of the core less the keep-out
   Keep-out: x 1651.20 to 2064.00, y 1105.65 to 1474.20
   Scan: 9 chains, lengths [894, 895, 895, 895, 894, 895, 895, 895, 163]
   worst slack max 0.015
   tns max 0.000
   place: all checks passed

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5%
OCV and 3% uncertainty, so it is within the 5% of the period that the trial
asked for (no worse than -0.36 ns). The worst path runs from ``dec_ready``
through the 16-bit record counter of the decision unit:

.. code-block:: text

                            2.900    2.900 ^ input external delay
     1    0.058    0.191    0.134    3.034 ^ dec_ready (in)
     2    0.055    0.353    0.423    3.457 ^ input7376/X (sg13g2_buf_1)
     ...  ten levels of the incrementer's carry chain ...
     1    0.003    0.073    0.169    6.546 v _36030_/Y (sg13g2_xnor2_1)
                   0.073    0.000    6.546 v u_decide.records_taken[15]$_DFFE_PP0P_/D
                           -0.367    6.562   library setup time
                                     0.015   slack (MET)

The counter feeds only the status report, so a later RTL change can count a
registered copy of the take and free this port path. The next paths (0.11
to 0.16 ns) start at the sequencer's dual-prime select and end in the lanes'
first adder stage.

A quick global route on Metal1 to Metal5 of the placed design shows where
the wires go. The pin channels between the facing SRAM pairs and the strip
east of the column, where 256 bits of bank data and the current row meet the
alignment network, are the congested regions:

.. image:: images/r02_congestion.png
   :width: 600

An earlier placement, with the alignment network, cache and lanes held at
the column's middle by regions, lost 1.0 to 2.7 ns of slack and added 30% of
wire length, so those units are placed freely and only the hint, record and
APB registers are held beside their pins.

Equivalence of the placed netlist, with its stitched chains and
``scan_en`` at 0, with the RTL passed. The early sign-off run passed its
lock, sdc, constrained and exceptions checks in all three modes (SIGNOFF
PARTIAL). Not run here: the clock tree, routing and anything after them.

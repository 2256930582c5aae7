Runs
====

One row per run that decided something. Setup and hold are the worst slack
at the slow corner in the functional mode unless the row says otherwise.
Area is standard cells without fill, in um2. Before the clock tree the clocks
are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis
     - 29aa206
     - synthesis
     - 0.001 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 687,870
   * - r02 trial placement
     - 29aa206
     - global and detailed placement
     - 0.015
     - 0
     - not timed
     - congested, see r02
     - not run
     - 772,608 (after scan swap and repair)

Records
-------

* r01 first synthesis and the lane count (r01_first_synthesis.rst)
* r02 trial placement (r02_trial_placement.rst)

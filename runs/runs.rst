====
Runs
====

One row for each run that decided something. Slack is in ns at the slow corner
(1.08 V, 125 C) in the functional mode, with scan flops, 5% derates and 3%
setup uncertainty. Hold is before the clock tree. Area is the standard-cell area
that the floorplan check counts, without macros. DRC is not reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `first_synthesis`_ at 16 lanes
     - acb2571
     - synthesis
     - -1.09 (estimate)
     - -148.4 (estimate)
     - n/a
     - n/a
     - n/a
     - 1,465,000 (synthesis, no scan)
   * - `first_synthesis`_ at 8 lanes
     - acb2571
     - synthesis
     - -1.20 (estimate)
     - -58.2 (estimate)
     - n/a
     - n/a
     - n/a
     - 1,295,000 (synthesis, no scan)
   * - `placement`_ 16 lanes, core 3,060 x 1,020
     - acb2571
     - detailed placement
     - -1.288
     - -5.056
     - -0.489
     - 0.0999
     - n/a
     - 968,331
   * - `placement`_ 8 lanes, core 3,060 x 1,020
     - acb2571
     - detailed placement
     - -0.239
     - -1.075
     - -0.484
     - n/a
     - n/a
     - 788,025
   * - `placement`_ 8 lanes, core 2,884 x 961
     - this commit
     - detailed placement
     - -0.121
     - -0.121
     - -0.505
     - 0.0995
     - n/a
     - 788,056

.. _first_synthesis: first_synthesis.rst
.. _placement: placement.rst

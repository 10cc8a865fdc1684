====
Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) for setup and at the fast corner for hold, in ps.
Placement figures use ideal clocks. The record of each run is in the file
named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``r01_synthesis.rst``
     - a317f22
     - synthesis, 32 lanes
     - +2 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 5,559 + 545 macros
   * - ``r02_placement.rst``
     - a317f22
     - detailed placement
     - +131.0
     - 0
     - +3.2
     - not routed
     - not routed
     - 6,705 with macros

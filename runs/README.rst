Runs
====

One row for each run that decided something. Slack is at the slow corner with the 5%
derates and the setup uncertainty, in ns. Area is the standard-cell area. The record
named in the last column gives the commands, the report lines and what the run changed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis, ASAP7, 32 bins
     - aaf2208 + RTL of 5da4cdb
     - synthesis
     - met (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 3,167
     - trial_synthesis.rst
   * - trial synthesis, IHP, 32 bins
     - aaf2208 + RTL of 5da4cdb
     - synthesis
     - met (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 460,260
     - trial_synthesis.rst
   * - first placement, IHP
     - RTL of 5da4cdb
     - detailed placement
     - -1.458
     - -470.9
     - not timed
     - not run
     - not run
     -
     - placement.rst
   * - placement, ASAP7
     - 3f5864e
     - detailed placement
     - +0.024
     - 0
     - 0.000 (ideal clocks)
     - trial route clean
     - not run
     - 3,752
     - placement.rst
   * - placement, IHP
     - 3f5864e
     - detailed placement
     - +0.740
     - 0
     - +0.069 (ideal clocks)
     - trial route clean
     - not run
     - 576,713
     - placement.rst

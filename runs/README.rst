Runs
====

Each row is one run of a flow stage or of sign-off. A record (``.rst`` beside
this file) exists for each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area

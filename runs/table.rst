Runs
====

One row for each run that decided something. Figures are at the SS corner
with 5% OCV unless the record says otherwise, and the record names the
commit.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - :doc:`001_first_synthesis`
     - ``e330074``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 32,403
     - 269,098

Runs
====

One row per run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) unless the record says otherwise. WNS and TNS are setup slack in ns, hold is the worst hold slack, overflow is the global router's, DRC the router's violation count, and area the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record

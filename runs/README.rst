Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - grant_model
     - cycle model only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

No synthesis, placement or routing run of either level has been recorded yet.

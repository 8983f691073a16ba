Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS, ps
     - Setup TNS, ps
     - Hold WNS, ps
     - Overflow
     - DRC
     - Cell area, um²
   * - trial synthesis, two butterflies
     - 578c4a5
     - synthesis
     -
     -
     -
     -
     -
     - 8,235
   * - trial synthesis, one butterfly
     - 578c4a5
     - synthesis
     -
     -
     -
     -
     -
     - 7,071
   * - first placement
     - b6a285e
     - detailed placement
     - 0 (+5.2)
     - 0
     - -9.6 (ideal clocks)
     -
     -
     - 7,857

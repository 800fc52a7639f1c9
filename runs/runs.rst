Runs
====

One row per run of the physical flow, newest last. Setup slack is at
ss_100C_1v60 with the long-life derates, hold at ff_n40C_1v95 unless noted.
Area is the standard-cell area without taps and fill. Each run that decided
something has a record of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - place_1
     - fca36ab
     - detailed placement, ideal clocks
     - +0.170
     - 0
     - +0.33 (ss, ideal clocks)
     - not routed
     - not routed
     - 0.318 synthesized
     - place_1.rst

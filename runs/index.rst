Runs
====

Each row is one flow run that decided something. Timing is at SS with the
functional constraints, 5% derates and the specification's uncertainty; hold,
overflow and DRC are given once the run reaches the stage that measures them
("-" before that). Area is the placed standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `tile-place-rf16 <tile-place-rf16.rst>`_
     - cgra_tile
     - placement, ideal clocks
     - +2.0
     - 0
     - -
     - -
     - -
     - 27,139
     - 3,767
   * - `tile-place-rf24 <tile-place-rf24.rst>`_
     - cgra_tile
     - placement, ideal clocks
     - +1.3
     - 0
     - -
     - -
     - -
     - 29,245
     - 4,023

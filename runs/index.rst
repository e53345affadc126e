====
Runs
====

Each run that decided something has a record beside this table. Layout
figures are the flow's own extracted timing unless the row says sign-off.
Times are in ps; the clock period is 1000 ps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - synth-words-per-cycle (8 and 4)
     - 40be890
     - synthesis
     - -223 (8), -340 (4), ideal clocks before repair
     - -
     - -
     - -
     - -
     - 35,524 cells (8), 35,112 (4)
   * - flow-first-pass
     - bab2a6d
     - fill (detailed route)
     - +13.5
     - 0
     - +7.7 (FF)
     - 0
     - 0 (router)
     - 40,399 cells, 75,256 die
   * - signoff-first (sign-off, stopped at its 90-minute bound)
     - bc1b8a1, final stage c61b909
     - sign-off on the routed layout
     - +15.3 (sign-off, all modes and corners)
     - 0
     - passed (sign-off)
     - 0
     - 281 markers of M6.W.2 (deck)
     - 40,399 cells
   * - grid-fix (flow, then sign-off slack on func only)
     - 7d102f4
     - fill (detailed route)
     - +22.8 (flow), +31.7 (sign-off, func SS)
     - 0
     - +8.7 (flow), +7.8 (sign-off, func FF)
     - 0
     - 0 (router), deck passed on 154 windows
     - 40,254 cells
   * - power-grid (denser M8 and M9; trial IR analyses)
     - b6a99da
     - fill (detailed route)
     - +8.6 (flow)
     - 0
     - +2.3 (flow)
     - 0
     - 0 (router)
     - 19,940 cell area
   * - signoff-whole (sign-off, whole run with record)
     - b6a99da
     - sign-off on the routed layout
     - +14.4 (sign-off, all modes and corners)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - deck passed
     - 19,940 cell area
   * - port-buffer fix (flow only)
     - detail.tcl after b6a99da, this record's commit
     - fill (detailed route)
     - +3.2 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0 (router)
     - not measured
   * - eco-first-pass (ECO layout; sign-off checks run alone)
     - aeb3bef
     - ECO fill, final
     - -24.9 (flow), -17.7 (sign-off, func SS)
     - -22.2 (sign-off, func SS)
     - +10.9 (flow), +8.1 (sign-off, FF)
     - not measured
     - not measured
     - 15,428 cells added, 5,094 removed

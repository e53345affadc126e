==========
Power grid
==========

The first complete static IR analysis (sign-off's ``ir`` check on the layout
of 7d102f4) read 27.8 mV on VDD, 3.97% of 0.70 V, against the
specification's 3%. The grid then had 1.6 um M8 and M9 straps with each rail
at a 21.6 um pitch, and the bumps fed one strap each. The drop was spread over
the whole block (15 to 28 mV in every 20 um tile), so no single hot spot
caused it.

Trial analyses on the same layout with some layers made ideal showed where
the drop sat. They used the solver that sign-off runs, with the same cell
powers, and are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - trial (VDD)
     - worst drop
   * - as built
     - 27.8 mV, 3.97%
   * - M1 and M2 ideal
     - 26.3 mV, 3.75%
   * - M5 to M7 and their vias ideal
     - 7.8 mV, 1.12%
   * - M8 and M9 and their vias ideal
     - 9.1 mV, 1.29%

Both the top meshes and the stacks from M5 to M8 carried most of it. M8 and
M9 carry no signals, so their straps were widened to 2.0 um (the deck's
largest width) and each rail's pitch halved to 10.8 um. The bumps are now
modeled as 16 um squares on a 50 um chessboard centered on the die, and each
feeds every strap of its rail that lies wholly under it, at three points
(scripts/bump_sources.py writes the list from the DEF and fails where a bump
covers no whole strap, as every second bump did on the old grid). Denser M8
also doubles the stacks from M5, which lowers the drop below it.

.. list-table::
   :header-rows: 1

   * - trial layout
     - VDD
     - VSS
     - setup, hold (router's estimate)
   * - M9 at 10.8 um, M8 at 21.6 um, straps 2.0 um
     - 2.74%
     - 3.82%
     - +14.9 ps, +10.5 ps
   * - M8 and M9 at 10.8 um, straps 2.0 um (kept)
     - 1.75%
     - 2.07%
     - +8.6 ps, +2.3 ps

Both trial layouts routed without violations. The kept grid is committed in
b6a99da; sign-off's figures for it are in the record of the whole run.

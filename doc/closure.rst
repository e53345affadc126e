=======================
Gavle-L2 closure note
=======================

This note gives the routing congestion and the threshold-voltage mix of the
routed layouts of ``gavle_l2``. Every figure comes from ``make closure``,
which runs ``flow/closure_report.tcl`` on the final database of each
revision and ``scripts/closure_figures.py`` on its reports. The base figures
are of the layout of 07ba79e (``build/flow``, the layout with the port-buffer
fix). The revision's figures are of the first pass of the late changes
(``build/eco/flow``, layout of aeb3bef), which is not signed off. Timing
figures in this note are the flow's own, at SS with the flow's extracted
parasitics and the 5% derates of the constraints, not sign-off's.

Congestion
==========

The global route of the final placement is run again without the detailed
wires, with the layers and the 25% layer adjustment of the global route
stage (signals on M2 to M7, clocks on M4 to M7). A second route with every
net left out gives the tracks that blockages and the adjustment take in each
gcell. Free tracks are what remains of the capacity, and a gcell edge
overflows when its demand exceeds them. Demand found this way adds up to
within 0.1% of the router's own total. In 797 of the 1.4 million gcell
layers of the base the full route uses fewer tracks than the empty route
blocks, and the map shows these as free. The router reports that every
overflowing edge still has free tracks under its full capacity, so the
overflow is against the adjustment only. The detailed router reported no
violations on the base. On the revision's first pass it reported none too,
but that layout has 30 nets without wires, a known fault of its script
(run record Functional ECO, first pass).

.. list-table:: Global route by layer, base layout of 07ba79e (``make closure``)
   :header-rows: 1

   * - layer
     - free tracks
     - demand
     - usage
     - overflow (tracks)
   * - M2
     - 1,328,600
     - 254,987
     - 19.2%
     - 1
   * - M3
     - 1,956,070
     - 692,765
     - 35.4%
     - 15
   * - M4
     - 1,450,004
     - 490,180
     - 33.8%
     - 6
   * - M5
     - 1,885,640
     - 564,086
     - 29.9%
     - 6
   * - M6
     - 1,168,236
     - 454,150
     - 38.9%
     - 336
   * - M7
     - 1,398,972
     - 515,002
     - 36.8%
     - 11
   * - all
     - 9,187,522
     - 2,971,170
     - 32.3%
     - 375

The 375 overflowing tracks lie on 364 gcell edges, and 0.2% of the die is
fuller than detailed routing can fill. The global route stage of the flow
reported 295 edges over by 300 tracks for its own route after its repair.
The total global wire length is 2.01 m on 126,248 nets.

M6 holds 336 of the 375 tracks. The macros block M1 to M4 and M8 carries
power only, so M6 is the one horizontal layer on which signals can cross a
macro, and its straps and the adjustment take 32% of its tracks. The east
and west wiring of each bank row crosses the tag macro and the stacks on M6,
and the hot spots lie there.

.. figure:: ../runs/congestion.png
   :width: 400

   Demand over free tracks on the fullest layer of each gcell (0.57 um),
   base layout of 07ba79e, ``make closure``. Gcells over 100% are drawn
   1 um larger so that they show.

.. list-table:: Windows of 10 um with the most overflow, base layout of 07ba79e
   :header-rows: 1

   * - x (um)
     - y (um)
     - place
     - tracks over
     - by layer
   * - 50 to 60
     - 220 to 230
     - over the east part of ``u_bank0.u_tag``
     - 30
     - M6 26, M7 2, M4 1, M3 1
   * - 50 to 60
     - 240 to 250
     - over the east part of ``u_bank0.u_tag``
     - 30
     - M6 30
   * - 50 to 60
     - 230 to 240
     - over the east part of ``u_bank0.u_tag``
     - 18
     - M6 18
   * - 50 to 60
     - 80 to 90
     - over the east part of ``u_bank1.u_tag``
     - 16
     - M6 14, M3 1, M7 1
   * - 60 to 70
     - 220 to 230
     - between ``u_bank0.u_tag`` and ``u_bank0.u_check0``
     - 13
     - M3 5, M7 5, M5 3
   * - 170 to 180
     - 260 to 270
     - between ``u_bank0.u_data2`` and ``u_bank0.u_data3``
     - 12
     - M6 12

The fullest single area, at 105% of what detailed routing can fill, is at
(100.3, 220.0) um, where the first corrector channel of bank 0 opens into the
middle band. A row of M6 overflows also runs across the south half of the
middle band (y 140 to 160 um), about one gcell every 5.4 um, which is the
pitch of the M5 and M6 straps.

Threshold-voltage mix
=====================

The specification (section Timing budgets) keeps SLVT under 35% of all
cells. The counts below
cover the standard cells of the routed netlist without taps, fillers and
decoupling cells, and each cell is counted in the unit of its instance name.
Logic that synthesis left without a hierarchical name counts in the unit of
the registers, macros and ports that drive it where they all belong to one
unit, and otherwise in the unit that most of its loads belong to.

.. list-table:: Standard cells by threshold voltage, base layout of 07ba79e
   :header-rows: 1

   * - Vt
     - cells
     - share
   * - RVT
     - 91,947
     - 74.4%
   * - LVT
     - 21,167
     - 17.1%
   * - SLVT
     - 10,486
     - 8.5%
   * - all
     - 123,600
     - 100%

.. list-table:: SLVT share by unit, base layout of 07ba79e
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share
   * - ``u_bank0``
     - 31,630
     - 2,518
     - 8.0%
   * - ``u_bank1``
     - 31,888
     - 2,170
     - 6.8%
   * - ``u_fill``
     - 26,240
     - 3,110
     - 11.9%
   * - ``u_port``
     - 24,781
     - 2,197
     - 8.9%
   * - ``u_hazard``
     - 4,346
     - 325
     - 7.5%
   * - ``u_ring``
     - 1,696
     - 90
     - 5.3%
   * - ``u_scrub``
     - 558
     - 70
     - 12.5%
   * - clock tree, reset synchronizers
     - 2,461
     - 6
     - 0.2%

The layout flow chooses the threshold voltage of each cell as it sizes cells
to repair setup after placement, after the clock tree and after global
routing, so SLVT sits mostly on the paths that missed setup during repair.
The 100 worst setup paths at SS (one per endpoint, slack 3.1 to 29.0 ps) pass 773 cells, of which 292 (37.8%)
are SLVT, against 8.3% of the other 122,827 cells. Of those 292, 133 are in
``u_fill``, 62 in ``u_bank1``, 50 in ``u_bank0``, 41 in ``u_port``, 5 in
``u_hazard`` and 1 in ``u_scrub``.

.. list-table:: The 100 worst setup paths at SS, base layout of 07ba79e
   :header-rows: 1

   * - from
     - to
     - paths
   * - ``u_bank1.u_rcw.s5_tracker``
     - ``u_fill.mem_req_wdata``, ``mem_req_line``, ``mem_req_victim_line``
     - 67
   * - ``u_bank*.u_lookup.s3_flipped``
     - the tag macros' write data
     - 13
   * - ``mem_fill_valid``
     - ``u_fill.beat_data``
     - 4
   * - ``u_bank1.u_lookup.s3_flipped``, ``mem_req_ready``
     - clock-gate enables ``u_fill.g_miss[*].u_gate``, ``u_fill.u_wdata_gate``
     - 4
   * - ``u_bank*.u_rcw.g_line[*].flipped_q``
     - ``u_scrub.uncorr_count``
     - 3
   * - others (port skid and head, tag lookup, hazard state)
     -
     - 9

The largest group runs from the S5 tracker register of bank 1, in the south
half, to the memory request registers of ``u_fill`` at the east port, which
select the victim line and its data. The next runs from the S3 registers of
the tag lookup into the tag macro's write data. The fill beat register takes
``mem_fill_valid`` with 500 ps of input delay, and a clock gate's enable is
due early because the gate sits higher in the clock tree than the registers
behind it.

Late-change revision
====================

The first pass of the late changes adds about 10,300 cells and 10,100 nets
to the base, which raises routing demand by 3.4% and SLVT use.

.. list-table:: Base and revision, ``make closure``
   :header-rows: 1

   * - figure
     - base (07ba79e)
     - revision, first pass (aeb3bef)
   * - standard cells
     - 123,600
     - 133,934
   * - SLVT share
     - 8.5%
     - 10.0%
   * - global route demand, usage of free tracks
     - 2,971,170, 32.3%
     - 3,071,432, 33.4%
   * - overflow, tracks (edges)
     - 375 (364)
     - 457 (436)
   * - of it on M6
     - 336
     - 415
   * - slack of the 100 worst setup paths at SS
     - 3.1 to 29.0 ps
     - -24.9 to 3.8 ps
   * - SLVT share on those paths
     - 37.8%
     - 47.0%

The revision's hot spots are the same places, over the east parts of both
tag macros and between ``u_bank0.u_tag`` and ``u_bank0.u_check0``. Its worst
paths start mostly at ``u_fill.victim_owner`` (49 of 100) and end at the
memory request registers, followed by the tag write data of bank 0 (16) and
``mem_req_ready`` into ``u_hazard.state`` (8).

.. figure:: ../runs/congestion-eco.png
   :width: 400

   Demand over free tracks on the fullest layer of each gcell, revision
   first pass (layout of aeb3bef), ``make closure``.

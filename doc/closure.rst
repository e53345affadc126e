=======================
Gavle-L2 closure note
=======================

This note gives the routing congestion and the threshold-voltage mix of the
routed layouts of ``gavle_l2``. Every figure comes from ``make closure``,
which runs ``flow/closure_report.tcl`` on the final database of each
revision and ``scripts/closure_figures.py`` on its reports. The base figures
are of the base layout of 3c68df8 (``build/flow``), made by
``make closure-base`` at de1c3d5. That layout has the fixed outline, a copy of each
clock gate with more than 64 registers for every group of nearby registers
(450 copies), repairs that aim at +25 ps setup and +20 ps hold, and
decoupling cells in the fill. The revision's figures are of the first pass
of the late changes on the old base (``build/eco/flow``, layout of
aeb3bef), which is not signed off. Timing figures in this note are the
flow's own, at SS with the flow's extracted parasitics and the 5% derates of
the constraints, not sign-off's.

Congestion
==========

The global route of the final placement is run again without the detailed
wires, with the layers and the 25% layer adjustment of the global route
stage (signals on M2 to M7, clocks on M4 to M7). A second route with every
net left out gives the tracks that blockages and the adjustment take in each
gcell. Free tracks are what remains of the capacity, and a gcell edge
overflows when its demand exceeds them. Demand found this way adds up to
within 0.1% of the router's own total (2,949,135 against 2,952,043). In 810
of the 1.4 million gcell layers of the base the full route uses fewer tracks
than the empty route blocks, and the map shows these as free. The router
reports that every overflowing edge still has free tracks under its full
capacity, so the overflow is against the adjustment only. The detailed
router reported no violations on the base. On the revision's first pass it
reported none too, but that layout has 30 nets without wires, a known fault
of its script (run record Functional ECO, first pass).

.. list-table:: Global route by layer, base layout of 3c68df8 (``make closure-base`` at de1c3d5)
   :header-rows: 1

   * - layer
     - free tracks
     - demand
     - usage
     - overflow (tracks)
     - gcells over
   * - M2
     - 1,326,267
     - 246,147
     - 18.6%
     - 2
     - 2
   * - M3
     - 1,956,070
     - 686,042
     - 35.1%
     - 13
     - 12
   * - M4
     - 1,450,004
     - 490,980
     - 33.9%
     - 4
     - 7
   * - M5
     - 1,885,640
     - 564,504
     - 29.9%
     - 11
     - 11
   * - M6
     - 1,168,236
     - 452,135
     - 38.7%
     - 345
     - 322
   * - M7
     - 1,398,972
     - 512,235
     - 36.6%
     - 10
     - 10
   * - all
     - 9,185,189
     - 2,952,043
     - 32.1%
     - 385
     - 364

The router puts the 385 overflowing tracks on 361 gcell edges. Counted by
gcell and layer from the same route, 364 gcell layers are over by 389
tracks in all. About 0.2% of the die is fuller than detailed routing can
fill. The global route stage of the flow reported 300 edges over by 311
tracks for its own route after its repair. The total global wire length is
2.00 m on 135,088 nets.

M6 holds 345 of the 385 tracks. The macros block M1 to M4 and M8 carries
power only, so M6 is the one horizontal layer on which signals can cross a
macro, and its straps and the adjustment take 32% of its tracks. The east
and west wiring of each bank row crosses the tag macro and the stacks on M6,
and the hot spots lie there. Bank 0, in the north half, carries most of it
(233 of the 345 M6 tracks lie between y 220 and 290 um).

.. figure:: ../runs/congestion.png
   :width: 400

   Demand over free tracks on the fullest layer of each gcell (0.57 um),
   base layout of 3c68df8, ``make closure-base`` at de1c3d5. Gcells over
   100% are drawn 1 um larger so that they show.

.. list-table:: Windows of 10 um with the most overflow, base layout of 3c68df8
   :header-rows: 1

   * - x (um)
     - y (um)
     - place
     - tracks over
     - by layer
     - cells placed there
   * - 50 to 60
     - 220 to 230
     - over the east part of ``u_bank0.u_tag``
     - 33
     - M6 30, M3 3
     - none
   * - 50 to 60
     - 230 to 240
     - over the east part of ``u_bank0.u_tag``
     - 32
     - M6 32
     - none
   * - 50 to 60
     - 240 to 250
     - over the east part of ``u_bank0.u_tag``
     - 25
     - M6 24, M4 1
     - none
   * - 60 to 70
     - 220 to 230
     - between ``u_bank0.u_tag`` and ``u_bank0.u_check0``
     - 16
     - M5 7, M7 6, M3 3
     - ``u_bank0``, ``u_fill``
   * - 50 to 60
     - 80 to 90
     - over the east part of ``u_bank1.u_tag``
     - 14
     - M6 12, M3 1, M7 1
     - none
   * - 140 to 150
     - 250 to 260
     - over ``u_bank0.u_check2``
     - 14
     - M6 14
     - none

The fullest single area, at 106% of what detailed routing can fill, is at
(99.2, 225.7) to (101.5, 228.0) um, in the first corrector channel of bank 0
about 5 um above the point where it opens into the middle band. A row of M6
overflows also runs across the south half of the middle band (y 140 to
160 um), about one gcell every 5.4 um, which is the pitch of the M5 and M6
straps.

Threshold-voltage mix
=====================

The specification (section Timing budgets) keeps SLVT under 35% of all
cells. The counts below cover the standard cells of the routed netlist
without taps, fillers and decoupling cells, and each cell is counted in the
unit of its instance name. Logic that synthesis left without a hierarchical
name counts in the unit of the registers, macros and ports that drive it
where they all belong to one unit, and otherwise in the unit that most of
its loads belong to.

.. list-table:: Standard cells by threshold voltage, base layout of 3c68df8
   :header-rows: 1

   * - Vt
     - cells
     - share
   * - RVT
     - 94,301
     - 71.2%
   * - LVT
     - 23,361
     - 17.6%
   * - SLVT
     - 14,778
     - 11.2%
   * - all
     - 132,440
     - 100%

.. list-table:: SLVT share by unit, base layout of 3c68df8
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share
   * - ``u_bank0``
     - 34,025
     - 4,014
     - 11.8%
   * - ``u_bank1``
     - 33,467
     - 3,287
     - 9.8%
   * - ``u_fill``
     - 30,182
     - 4,825
     - 16.0%
   * - ``u_port``
     - 24,387
     - 2,032
     - 8.3%
   * - ``u_hazard``
     - 4,670
     - 459
     - 9.8%
   * - clock tree
     - 3,247
     - 0
     - 0.0%
   * - ``u_ring``
     - 1,852
     - 83
     - 4.5%
   * - ``u_scrub``
     - 553
     - 69
     - 12.5%
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - 57
     - 9
     - 15.8%

The layout flow chooses the threshold voltage of each cell as it sizes cells
to repair setup after placement, after the clock tree and after global
routing. Each repair works to a setup margin of 25 ps, so SLVT sits mostly
on the paths that were short of that margin while the repairs ran. The 100
worst setup paths at SS (one per endpoint, slack 37.3 to 54.8 ps) pass 825
standard cells, of which 439 (53.2%) are SLVT, against 10.9% of the other
131,615. Of those 439, 359 are in ``u_fill``, 31 in ``u_port``, 26 in
``u_bank1`` and 23 in ``u_bank0``.

.. list-table:: The 100 worst setup paths at SS, base layout of 3c68df8
   :header-rows: 1

   * - from
     - to
     - paths
     - slack (ps)
     - cells
     - SLVT
   * - ``u_fill.current_tracker``
     - ``u_fill.mem_req_wdata``
     - 39
     - 40.6 to 54.8
     - 320
     - 189
   * - ``u_fill.victim_state``
     - ``u_fill.mem_req_wdata``
     - 29
     - 42.4 to 54.1
     - 237
     - 142
   * - ``mem_fill_valid``
     - ``u_fill.beat_data``
     - 11
     - 48.4 to 54.4
     - 71
     - 15
   * - ``u_bank0.u_lookup.s3_flipped``
     - write data of ``u_bank0.u_tag.u_macro``
     - 8
     - 37.3 to 47.9
     - 69
     - 23
   * - ``u_bank1.u_lookup.s3_flipped``
     - write data of ``u_bank1.u_tag.u_macro``
     - 6
     - 47.7 to 52.5
     - 59
     - 26
   * - ``xbar_req_valid``
     - ``u_port.skid``
     - 6
     - 49.5 to 54.8
     - 55
     - 31
   * - ``u_fill.victim_state``
     - enable of ``u_fill.u_wdata_gate`` (copy ``u_icg_leaf2``)
     - 1
     - 52.7
     - 14
     - 13

Paths share cells, and each cell is counted once, in the row of the
worst-ranked path that passes it. The cells were read from the worst-path
list of the same run and their threshold voltage from the routed netlist.

Of the 439 SLVT cells on these paths, 344 are in the memory request cone
of ``u_fill``. The fill tracker being filled (``current_tracker``) and
the state of the victim buffers (``victim_state``) decide, in one cycle,
which tracker sends the next memory command and which victim entry it
reads, and that choice then selects 256 bits of victim data into
``mem_req_wdata`` and enables ``u_wdata_gate``. The select reaches 256
multiplexer bits across the east zone, so the repairs built wide buffer
trees on it. Of the 439 SLVT cells on all 100 paths, 195 are buffers and
inverters that the repairs inserted, 82 are cells of logic that they
rebuilt, 159 are cells of synthesis that they resized, and 3 are port and
slew buffers of the design repair. The 90 registers and 146 hold buffers on
the paths are all LVT or RVT. The flow's log of the clock-tree stage of the
same build shows why this cone took SLVT. Its setup repair started with
2,211 endpoints short of the margin, the worst an enable of a copy of
``u_fill.g_miss[4].u_gate``. From its second pass on, the worst endpoints
were the ``u_fill.mem_req_wdata`` registers, 211 ps short of the margin
after the first pass of rebuilt logic and 59 ps short after the third, and
then the enables of the copies of ``u_fill.u_wdata_gate``. Every endpoint
met the margin at the end of that repair.

The other groups are short on budget by construction. The fill beat
register takes ``mem_fill_valid`` with 500 ps of input delay, and the skid
registers of the crossbar port take ``xbar_req_valid`` with 400 ps, each
as the load enable of a 256-bit or wider register. The tag write data
runs from the S3 registers of the tag lookup (``s3_flipped``, the bits that
its correction flipped) through the uncorrectable flags, the hit or miss
outcome and the re-encode of the tag row into the tag macro. The macro's
setup rests on the kit's typical-only timing, so that path's figures are
estimates.

Compared with the base layout of 07ba79e, the worst setup paths moved from
3.1 to 29.0 ps of slack to 37.3 to 54.8 ps, the standard cells from 123,600
to 132,440 and the SLVT share from 8.5% to 11.2%. The paths from the S5
tracker register of bank 1 and those into the enables of the fill trackers' clock
gates are no longer among the worst 100. The enables gained from the
copies of the clock gates (run record Closure of the base with room for
the ECO).

Late-change revision, first pass on the old base
================================================

This section is the first pass of the late changes on the old base
(layout of aeb3bef), not a revision of the base above, and its base column
is the old base layout of 07ba79e. It will be replaced when the revision is
rebuilt on the base of 3c68df8.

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

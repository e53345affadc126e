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
decoupling cells in the fill. The revision's figures are of the layout that
``make eco`` builds on that base at commit 2944d95 (``build/eco/flow``),
made by ``make closure-eco`` at 571fb03. The revision is not signed off.
Timing figures in this note are the flow's own, at SS with the flow's
extracted parasitics and the 5% derates of the constraints, not sign-off's.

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
router reported no violations on the base, and the one routing round of
each of the revision's two ECO stages ended with none.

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

Late-change revision
====================

The revision is the base of 3c68df8 with both late changes built as an ECO
on its routed database, in the layout that ``make eco`` builds at 2944d95
(``build/eco/flow``). Its figures come from ``make closure-eco`` at
571fb03, which runs the same scripts with the same settings as the base's.
The ECO's first stage (the write-back cancel) added 7,407 cells, removed
182 dead gates, moved 23 base cells, resized 188 and routed 14,014 nets
again. The second stage (the scrub flags) added 97 cells with 11
flip-flops, removed 34 dead gates, resized 3 base cells and routed 254 nets
again (the ECO script's change report of each stage). The revision has
139,725 standard cells, 7,285 more than the base.

Congestion
----------

.. list-table:: Global route by layer, base of 3c68df8 (``make closure-base`` at de1c3d5) and revision (``make closure-eco`` at 571fb03)
   :header-rows: 1

   * - layer
     - demand, base
     - demand, revision
     - change
     - overflow, base (gcells over)
     - overflow, revision (gcells over)
   * - M2
     - 246,147
     - 256,204
     - +4.1%
     - 2 (2)
     - 1 (1)
   * - M3
     - 686,042
     - 701,673
     - +2.3%
     - 13 (12)
     - 12 (12)
   * - M4
     - 490,980
     - 502,263
     - +2.3%
     - 4 (7)
     - 2 (4)
   * - M5
     - 564,504
     - 577,171
     - +2.2%
     - 11 (11)
     - 6 (6)
   * - M6
     - 452,135
     - 461,055
     - +2.0%
     - 345 (322)
     - 327 (312)
   * - M7
     - 512,235
     - 521,374
     - +1.8%
     - 10 (10)
     - 13 (13)
   * - all
     - 2,952,043
     - 3,019,740
     - +2.3%
     - 385 (364)
     - 361 (348)

Overflow is in tracks. The free tracks are those of the base to within 71
tracks on M2 (9,185,118 in all), so usage rises from 32.1% to 32.9%. The
router puts the 361 overflowing tracks on 346 gcell edges, all of them with
free tracks under the full capacity. Counted by gcell and layer, 348 gcell
layers are over by 364 tracks, against 364 by 389 on the base. Demand
counted by gcell adds up to 3,016,840 against the router's 3,019,740, and
in 822 gcell layers the full route uses fewer tracks than the empty route
blocks (810 on the base). The total global wire length is 2.06 m on
142,373 nets, against 2.00 m on 135,088.

The added demand did not add overflow. Overflow stays where it is on the
base, on M6 over the tag macros, and M6 holds 327 of the 361 tracks. Bank
0 carries 210 of them between y 220 and 290 um (233 on the base), and the
row of M6 overflows across the south half of the middle band (y 140 to
160 um) carries 39 (37 on the base). The fullest single area is the same
as on the base, (99.2, 225.7) to (101.5, 228.0) um at 106% of what
detailed routing can fill, and 0.3% of the die is fuller than that limit
(0.2% on the base). The map counts 341 gcells over 100% on their fullest
layer, against 359 on the base.

.. list-table:: Windows of 10 um with the most overflow, revision
   :header-rows: 1

   * - x (um)
     - y (um)
     - place
     - tracks over (base)
     - by layer
     - cells placed there
   * - 50 to 60
     - 220 to 230
     - over the east part of ``u_bank0.u_tag``
     - 31 (33)
     - M6 28, M7 2, M3 1
     - none
   * - 50 to 60
     - 240 to 250
     - over the east part of ``u_bank0.u_tag``
     - 24 (25)
     - M6 24
     - none
   * - 50 to 60
     - 230 to 240
     - over the east part of ``u_bank0.u_tag``
     - 23 (32)
     - M6 23
     - none
   * - 60 to 70
     - 220 to 230
     - between ``u_bank0.u_tag`` and ``u_bank0.u_check0``
     - 15 (16)
     - M7 7, M3 4, M5 4
     - ``u_bank0``, ``u_fill``
   * - 50 to 60
     - 80 to 90
     - over the east part of ``u_bank1.u_tag``
     - 14 (14)
     - M6 11, M7 2, M3 1
     - none
   * - 50 to 60
     - 90 to 100
     - over the east part of ``u_bank1.u_tag``
     - 13 (not among the base's six)
     - M6 10, M4 3
     - none

The window over ``u_bank0.u_check2`` (x 140 to 150, y 250 to 260 um, 14
tracks on the base) is no longer among the six.

.. figure:: ../runs/congestion-eco.png
   :width: 400

   Demand over free tracks on the fullest layer of each gcell (0.57 um),
   revision built by ``make eco`` at 2944d95, ``make closure-eco`` at
   571fb03. Gcells over 100% are drawn 1 um larger so that they show.

Threshold-voltage mix
---------------------

.. list-table:: Standard cells by threshold voltage, base and revision
   :header-rows: 1

   * - Vt
     - base
     - share
     - revision
     - share
   * - RVT
     - 94,301
     - 71.2%
     - 97,742
     - 70.0%
   * - LVT
     - 23,361
     - 17.6%
     - 25,345
     - 18.1%
   * - SLVT
     - 14,778
     - 11.2%
     - 16,638
     - 11.9%
   * - all
     - 132,440
     - 100%
     - 139,725
     - 100%

The SLVT share stays far under the 35% of the specification (section
Timing budgets). The cells are counted and given a unit as for the base.

.. list-table:: SLVT share by unit, base and revision
   :header-rows: 1

   * - unit
     - cells, base
     - cells, revision
     - SLVT, base
     - SLVT, revision
     - share, revision
   * - ``u_bank0``
     - 34,025
     - 36,558
     - 4,014
     - 5,072
     - 13.9%
   * - ``u_bank1``
     - 33,467
     - 36,157
     - 3,287
     - 3,796
     - 10.5%
   * - ``u_fill``
     - 30,182
     - 30,441
     - 4,825
     - 5,021
     - 16.5%
   * - ``u_port``
     - 24,387
     - 24,491
     - 2,032
     - 2,082
     - 8.5%
   * - ``u_hazard``
     - 4,670
     - 6,302
     - 459
     - 507
     - 8.0%
   * - clock tree
     - 3,247
     - 3,247
     - 0
     - 0
     - 0.0%
   * - ``u_ring``
     - 1,852
     - 1,913
     - 83
     - 83
     - 4.3%
   * - ``u_scrub``
     - 553
     - 556
     - 69
     - 68
     - 12.2%
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - 57
     - 60
     - 9
     - 9
     - 15.0%

The net gain of 1,860 SLVT cells lies in new cells. This paragraph and the
new cells and start-register loads of the worst paths below were counted by
matching instance names between the routed netlists of both layouts
(``build/flow/final.v``, ``build/eco/flow/final.v``), which no make target
repeats. The revision has 7,504 cells that the base does not have, of which
1,902 (25.3%) are SLVT. The patch of the first stage accounts for 6,437 of
them and 1,345 of their SLVT cells, and the buffers and rebuilt logic of the
ECO's setup repairs for 946 and 557. The 24 hold buffers and the 97 cells of
the second stage are all RVT. Of the base's cells, 73 were changed to SLVT
and 13 from SLVT, and 102 SLVT cells were removed. Most of the gain is in
the banks (1,058 SLVT cells in ``u_bank0`` and 509 in ``u_bank1``). The
setup repair of the first stage, as its log in the same build shows, started
with 1,657 endpoints short of its margin, the worst an enable of a copy of
``u_bank0.u_rcw.g_write_entry[1].u_gate`` at 448 ps short, followed by
``u_hazard.scrub_state`` and then ``u_fill.mem_req_wdata``. It changed the
threshold voltage of 6,071 cells, almost all of them new. The ECO script
reports a worst setup slack of +4.65 ps and a worst hold slack of +20.86 ps
at the end of the first stage, and +4.68 ps and +20.86 ps at the end of the
second.

The 100 worst setup paths at SS (one per endpoint, slack 4.6 to 34.5 ps,
against 37.3 to 54.8 ps on the base) pass 744 standard cells, of which 389
(52.3%) are SLVT, against 11.7% of the other 138,981. Of those 389, 310 are
in ``u_fill``, 30 in ``u_port``, 25 in ``u_bank0``, 14 in ``u_bank1`` and
10 in ``u_hazard``.

.. list-table:: The 100 worst setup paths at SS, revision
   :header-rows: 1

   * - from
     - to
     - paths
     - slack (ps)
     - cells
     - SLVT
   * - ``u_bank1.u_rcw.s5_tracker``
     - enable of ``u_fill.u_wdata_gate`` (the gate and copies
       ``u_icg_leaf1`` to ``u_icg_leaf3``)
     - 4
     - 4.6 to 31.3
     - 38
     - 33
   * - ``u_bank1.u_rcw.s5_tracker``
     - ``u_fill.mem_req_wdata``
     - 50
     - 14.0 to 34.5
     - 388
     - 241
   * - ``u_bank1.u_rcw.s5_tracker``
     - ``u_fill.mem_req_line``, ``u_fill.mem_req_victim_line``
     - 29
     - 20.2 to 34.4
     - 150
     - 26
   * - ``u_fill.beat_last``
     - ``u_hazard.scrub_tag_valid``, ``u_hazard.scrub_state``
     - 2
     - 22.4, 32.2
     - 32
     - 12
   * - ``u_fill.victim_owner``
     - ``u_fill.mem_req_wdata``
     - 7
     - 28.9 to 34.3
     - 48
     - 13
   * - ``u_port.head_addr``
     - ``u_port.head_data_upper``, ``u_port.skid``
     - 4
     - 29.3 to 33.6
     - 53
     - 36
   * - ``u_port.head_addr``
     - enables of ``u_bank*.u_rcw.g_write_entry[*].u_gate`` (four copies)
     - 4
     - 32.5 to 34.5
     - 35
     - 28

Paths share cells, and each cell is counted once, in the row of the
worst-ranked path that passes it. The cells were read from the worst-path
list of ``make closure-eco`` and their threshold voltage from the routed
netlists of both layouts.

The revision's worst paths did not take much new SLVT. Of the 389 SLVT cells
on them, 351 were SLVT in the base already, 35 are new (25 buffers and
inverters and 4 rebuilt cells of the ECO's setup repairs, 6 cells of the
patch) and 3 are base cells that the repairs changed to SLVT. These are
cones that the base's repairs had already built with SLVT, and the ECO made
them slower. Every memory request register among the endpoints had at least
40.6 ps of slack on the base, and the enable of the copy ``u_icg_leaf2`` of
``u_fill.u_wdata_gate`` had 52.7 ps (4.6 ps on the revision). The paths from
the S5 tracker register of bank 1, which the base had taken out of the worst
100, are back as 83 of them. The ``current_tracker`` and ``victim_state``
groups of the base are no longer among them. The start registers of the
paths now drive cells of the patch as well. The output of
``u_bank1.u_rcw.s5_tracker[0]`` has 3 loads against 1 on the base, and those
of ``u_port.head_addr[35]``, ``u_port.head_addr[14]`` and
``u_fill.victim_owner[4]`` have 25, 8 and 2 against 1. Every one of the 100
paths passes at least one cell that the base does not have. The two paths
into ``u_hazard.scrub_state`` and ``u_hazard.scrub_tag_valid`` end at points
that the patch changes, and 15 of the 18 cells on each are new. The delay
that each new load and cell adds was not measured.

These figures are the flow's own. The sign-off command's ``slack`` check
of the revision's whole run, which was in progress at 571fb03, gave
+16.4 ps of setup at func SS.

A first pass of the late changes on the old base of 07ba79e (layout of
aeb3bef) had 457 overflowing tracks and its 100 worst setup paths at -24.9
to 3.8 ps, with 30 nets left without wires by its script (run record
Functional ECO, first pass). The revision above replaces it.

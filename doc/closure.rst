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
decoupling cells in the fill. The revision's figures are of the layout of
release 1.1 (section Late-change revision of release 1.1), made by ``make
closure-eco`` on the build of its release run; the revision of release 1.0
(``make closure-eco`` at 18ba718) stays in a section of its own as history.
The release runs of 9e11cf5 and a44c4d1 built the base again byte for byte
(final DEF ``c8006a7b``) and signed it off.
Timing figures in this note are the flow's own, at SS with the flow's
extracted parasitics and the 5% derates of the constraints, not sign-off's,
except in the table of section Timing of both revisions by mode and
corner, which is the sign-off command's.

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

Late-change revision of release 1.1
===================================

The revision of release 1.1 is the base with both late changes built as an
ECO on its routed database by the ECO script of a44c4d1 (record *Late
changes without lost setup: cause and fix*). Its layout is the one that the
release 1.1 run built (``make signoff`` in a clean checkout of a44c4d1,
record *Release 1.1 run: sign-off of both revisions from one checkout*), on
a base whose final DEF is byte for byte that of 3c68df8, so the base
figures of this note hold for it. Each stage times its start on its own
extracted wires and repairs, after each route, only the paths that miss
the start's worst slack.

.. list-table:: ECO stages of release 1.1 (the ECO script's change reports, ``reports/eco_changes.rpt`` of each stage)
   :header-rows: 1

   * - stage
     - cells added
     - base cells moved, resized
     - dead gates removed
     - taps isolated
     - nets routed again
     - setup, hold at the end (start), flow
   * - first (write-back cancel)
     - 100 (68 of the patch, 30 tap buffers, 2 of repair)
     - 3, 6
     - 9
     - 30
     - 181
     - +37.79, +21.42 ps (+37.25, +20.96)
   * - second (scrub flags)
     - 149, 13 of them flip-flops
     - 0, 1
     - 33
     - 17
     - 329
     - +37.79, +21.45 ps (+37.41, +21.43)

``make eco-targets`` in the same run counted 3 base instances moved
against the limit of 500, 7 resized, 46 removed and 249 added, and the
revision has 132,643 standard cells, 203 more than the base (release 1.0's
revision: 11 moved, 38 resized, 360 added, 132,755 cells). The detailed
router of every routing round of both stages ended with no violations.

Timing of both revisions by mode and corner
-------------------------------------------

The sign-off command's worst setup and hold slack of each mode and corner,
from the whole run of each revision in the release 1.1 run (the figures
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of each
run's report, in ps). The revision's goals, at least the base's +44.408 ps
of setup and +19.752 ps of hold, passed in its ``goals`` check.

.. list-table:: Worst slack by mode and corner, release 1.1 run
   :header-rows: 1

   * - mode
     - corner
     - setup, base
     - setup, revision
     - hold, base
     - hold, revision
   * - ``func``
     - SS
     - +44.408
     - +47.152
     - +43.853
     - +44.616
   * - ``func``
     - TT
     - +168.489
     - +168.392
     - +30.830
     - +30.790
   * - ``func``
     - FF
     - +228.762
     - +229.036
     - +19.752
     - +19.757
   * - ``shift``
     - SS
     - +449.178
     - +449.265
     - +43.853
     - +44.616
   * - ``shift``
     - TT
     - +465.808
     - +465.809
     - +30.830
     - +30.790
   * - ``shift``
     - FF
     - +472.427
     - +472.506
     - +19.752
     - +19.757

The base's worst setup path runs from ``mem_fill_valid`` to
``u_fill.beat_data[194]``; the revision's from
``u_bank0.u_lookup.s3_flipped[70]`` to the write data of
``u_bank0.u_tag.u_macro``, and its paths from ``mem_fill_valid`` to
``u_fill.beat_data`` start at +48.0 ps. The worst hold path of both runs is
``u_bank1.u_rcw.scrub_data[36]`` to ``u_bank1.u_data0.u_macro`` at FF,
which neither ECO stage touched; the revision's figure there is 0.005 ps
above the base's, so its hold goal is met by the base's own path. Release
1.0's revision had +26.6 ps of
setup at func SS and +19.8 ps of hold in its whole run (per-corner figures
of that run are not in the records).

Congestion and threshold-voltage mix
------------------------------------

``make closure-eco`` on the build of the release 1.1 run (at a44c4d1) ran
the same scripts with the same settings as for the base. The global route
of the revision's final placement puts 450 overflowing tracks on 430 gcell
edges (434 gcell layers), all of them with free tracks under the full
capacity, against 385 on 361 for the base; M6 holds 400 of them. The
tightest area is the base's, (99.2, 225.7) to (101.5, 228.0) um, at 106%
of what detailed routing can fill, and the six windows of 10 um with most
overflow lie over and beside ``u_bank0.u_tag`` and over ``u_bank0``'s
check and data macros. The total global wire length is
2,006,428 um on 135,291 nets, against 2,003,757 um on 135,088. The detailed
router of every routing round of both ECO stages ended with no violations.

.. list-table:: Standard cells by threshold voltage, base and release 1.1 revision
   :header-rows: 1

   * - Vt
     - base
     - revision
   * - RVT
     - 94,301 (71.2%)
     - 94,420 (71.2%)
   * - LVT
     - 23,361 (17.6%)
     - 23,432 (17.7%)
   * - SLVT
     - 14,778 (11.2%)
     - 14,791 (11.2%)
   * - all
     - 132,440
     - 132,643

The revision has 13 SLVT cells more than the base, where release 1.0's
revision had 163 more.
Its 100 worst setup paths at SS (one per endpoint) lie at 37.4 to 54.8 ps
in the flow's timing, against 37.3 to 54.8 ps on the base and 15.7 to
45.7 ps for release 1.0's revision, and pass 851 standard cells, of which
454 (53.3%) are SLVT, against 10.9% of the other 131,792.

.. list-table:: Start and end of the 100 worst setup paths at SS, release 1.1 revision
   :header-rows: 1

   * - from
     - to
     - paths
   * - ``u_fill.current_tracker``
     - ``u_fill.mem_req_wdata``
     - 44
   * - ``u_fill.victim_state``
     - ``u_fill.mem_req_wdata``
     - 28
   * - ``u_bank0.u_lookup.s3_flipped``
     - write data of ``u_bank0.u_tag.u_macro``
     - 8
   * - ``mem_fill_valid``
     - ``u_fill.beat_data``
     - 7
   * - ``u_bank1.u_lookup.s3_flipped``
     - write data of ``u_bank1.u_tag.u_macro``
     - 6
   * - ``xbar_req_valid``
     - ``u_port.skid``
     - 4
   * - ``u_bank0.u_tag.u_macro``
     - ``u_hazard.scrub_tag_valid``
     - 1
   * - ``u_fill.victim_state``
     - enable of ``u_fill.u_wdata_gate`` (copy ``u_icg_leaf2``)
     - 1
   * - ``u_bank0.u_rcw.g_line.flipped_q``
     - ``u_hazard.scrub_state``
     - 1

These are the base's kinds of worst path, with two single paths more; the
paths from the S5 tracker register of
bank 1 to the copies of ``u_fill.u_wdata_gate``, which were the three worst
of release 1.0's revision, are not among them.

.. figure:: ../runs/congestion-eco.png
   :width: 400

   Demand over free tracks on the fullest layer of each gcell (0.57 um),
   revision of release 1.1 (``make closure-eco`` on the build of the
   release 1.1 run at a44c4d1). Gcells over 100% are drawn 1 um larger so
   that they show.

``make eco-loads`` on the same build (sign-off's SS parasitics of both
whole runs) lists 205 base nets that gain pins of new cells, 167 of them
pins of patch cells or their tap buffers. The worst setup slack at their
drivers is 47.1 ps on the base and 47.2 ps on the revision. The slack at a
driver counts every path through it, the patch's new paths included, so 15
of these nets end under 80 ps, none under the base's worst.

Late-change revision of release 1.0
===================================

This section is kept as history: it describes the revision of release
1.0, which release 1.1 replaces.

The revision is the base with both late changes built as an ECO on its
routed database. Its layout is the one that ``make eco`` builds at 18ba718
(``build/eco/flow``), on a base whose final DEF and closure reports are
byte for byte those of the base of 3c68df8 above, so the base figures of
this note hold for it. The revision's figures come from ``make closure-eco``
at 18ba718, which runs the same scripts with the same settings as the
base's. The release run at 9e11cf5 built the same revision byte for byte
and signed it off.

The ECO script now proves a changed net equal to a base net over both whole
cones where its proof over cut nets fails (run record *Functional ECO with
proofs over both whole cones*), so the patch of the first stage (the
write-back cancel) has 39 cells. The ECO script's change report of that
stage counts 269 cells added: the 68 cells that it placed for the patch,
179 cells of its setup repair (its log counts 174 inserted buffers) and 22
hold buffers. It removed 9 dead gates, moved 11 base cells, resized 38 and
routed 600 nets again. The
second stage (the scrub flags) added 91 cells with 11 flip-flops, removed
33 dead gates, moved and resized no base cell and routed 231 nets again.
``make eco-targets`` counts 11 base instances moved and 38 resized against
the limit of 500, 360 added and 45 removed. The revision has 132,755
standard cells, 315 more than the base. The ECO script reports a worst setup
slack of +15.74 ps and a worst hold slack of +20.94 ps at the end of the
first stage, and +15.72 ps and +20.94 ps at the end of the second. The
detailed router of each stage's routing round ended with no violations.

Congestion
----------

.. list-table:: Global route by layer, base (``make closure-base`` at de1c3d5) and revision (``make closure-eco`` at 18ba718)
   :header-rows: 1

   * - layer
     - demand, base
     - demand, revision
     - change
     - overflow, base (gcells over)
     - overflow, revision (gcells over)
   * - M2
     - 246,147
     - 246,729
     - +0.24%
     - 2 (2)
     - 1 (1)
   * - M3
     - 686,042
     - 687,903
     - +0.27%
     - 13 (12)
     - 14 (13)
   * - M4
     - 490,980
     - 491,019
     - +0.01%
     - 4 (7)
     - 1 (6)
   * - M5
     - 564,504
     - 565,646
     - +0.20%
     - 11 (11)
     - 8 (8)
   * - M6
     - 452,135
     - 452,793
     - +0.15%
     - 345 (322)
     - 348 (331)
   * - M7
     - 512,235
     - 512,326
     - +0.02%
     - 10 (10)
     - 14 (14)
   * - all
     - 2,952,043
     - 2,956,416
     - +0.15%
     - 385 (364)
     - 386 (373)

Overflow is in tracks. The free tracks are those of the base less 88 tracks
on M2 (9,185,101 in all), so usage rises from 32.14% to 32.19%. The router puts the 386 overflowing tracks on 368 gcell
edges, all of them with free tracks under the full capacity, against 385
on 361 for the base. The total global wire length is 2,006,785 um on 135,403
nets, against 2,003,757 um on 135,088.

The following figures were counted from the gcell table of each closure run
(``gcells.tsv``) by a short script that is not part of the project and that
gave the base figures above again. Counted by gcell and layer, 373 gcell
layers are over by 392 tracks, against 364 by 389 on the base. Demand
counted by gcell adds up to 2,953,504 against the router's 2,956,416, and in
802 gcell layers the full route uses fewer tracks than the empty route
blocks (810 on the base). M6 holds 348 of the 392 tracks. Bank 0 carries 237
of them between y 220 and 290 um (233 on the base), and the row of M6
overflows across the south half of the middle band (y 140 to 160 um)
carries 38 (37 on the base). The map counts 365 gcells over 100% on their
fullest layer, against 359 on the base.

The overflow stays where it is on the base. The six windows with the most
overflow are the base's six, and each holds between 2 tracks fewer and 5
more. The fullest single area has moved to (61.6, 220.0) to (63.8, 222.3)
um, in the window between ``u_bank0.u_tag`` and ``u_bank0.u_check0``, at
106% of what detailed routing can fill, the same as the base's fullest area.
As on the base, 0.2% of the die is fuller than that limit.

.. list-table:: Windows of 10 um with the most overflow, revision
   :header-rows: 1

   * - x (um)
     - y (um)
     - place
     - tracks over (base)
     - by layer
     - cells placed there
   * - 50 to 60
     - 230 to 240
     - over the east part of ``u_bank0.u_tag``
     - 33 (32)
     - M6 33
     - none
   * - 50 to 60
     - 220 to 230
     - over the east part of ``u_bank0.u_tag``
     - 31 (33)
     - M6 28, M3 2, M7 1
     - none
   * - 50 to 60
     - 240 to 250
     - over the east part of ``u_bank0.u_tag``
     - 29 (25)
     - M6 28, M4 1
     - none
   * - 60 to 70
     - 220 to 230
     - between ``u_bank0.u_tag`` and ``u_bank0.u_check0``
     - 21 (16)
     - M7 9, M3 7, M5 5
     - ``u_bank0``, ``u_fill``
   * - 140 to 150
     - 250 to 260
     - over ``u_bank0.u_check2``
     - 18 (14)
     - M6 18
     - none
   * - 50 to 60
     - 80 to 90
     - over the east part of ``u_bank1.u_tag``
     - 16 (14)
     - M6 14, M3 1, M7 1
     - none

The congestion map of this revision (``make closure-eco`` at 18ba718) is
no longer in ``runs/``; ``runs/congestion-eco.png`` now shows the revision
of release 1.1.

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
     - 94,425
     - 71.1%
   * - LVT
     - 23,361
     - 17.6%
     - 23,389
     - 17.6%
   * - SLVT
     - 14,778
     - 11.2%
     - 14,941
     - 11.3%
   * - all
     - 132,440
     - 100%
     - 132,755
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
     - 33,975
     - 4,014
     - 4,013
     - 11.8%
   * - ``u_bank1``
     - 33,467
     - 33,504
     - 3,287
     - 3,307
     - 9.9%
   * - ``u_fill``
     - 30,182
     - 30,300
     - 4,825
     - 4,934
     - 16.3%
   * - ``u_port``
     - 24,387
     - 24,346
     - 2,032
     - 1,991
     - 8.2%
   * - ``u_hazard``
     - 4,670
     - 4,864
     - 459
     - 533
     - 11.0%
   * - clock tree
     - 3,247
     - 3,247
     - 0
     - 0
     - 0.0%
   * - ``u_ring``
     - 1,852
     - 1,903
     - 83
     - 83
     - 4.4%
   * - ``u_scrub``
     - 553
     - 558
     - 69
     - 71
     - 12.7%
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - 57
     - 58
     - 9
     - 9
     - 15.5%

A cell without a hierarchical name takes its unit from its drivers and
loads, so where the ECO changed those, a base cell can count in another unit
on the revision. This is why ``u_bank0`` and ``u_port`` show fewer cells
than on the base: 91 of the base's ``u_bank0`` cells and 61 of its
``u_port`` cells now count in ``u_hazard``, and 2 more base cells changed
unit elsewhere.

The net gain of 163 SLVT cells lies in the first stage's setup repair. This
paragraph and the paths below were counted by matching instance names
between the routed netlists of the base, of stage 1 and of the revision
(``build/flow/final.v``, ``build/eco/stage1/flow/final.v``,
``build/eco/flow/final.v``) with the same short script, which no make
target repeats. Of the 360 cells that the revision adds, 170 are SLVT: 161
of the 179 setup repair cells of stage 1 and 9 of the 68 patch cells of that
stage. The 22 hold buffers and the 91 cells of the second stage are all
RVT. Of the base's cells, 6 were changed to SLVT and 8 from SLVT, and 5 SLVT
cells were removed. The setup repair of stage 1, as its log in the same
build shows, started with 7 endpoints short of its margin of 25 ps, the
worst ``u_hazard.scrub_tag_valid[0]`` at 28.0 ps short, which is one of the
registers that the patch reconnects. Its first sizing pass left 428
endpoints short, the worst at the output ``mem_req_wdata[28]``. Its
buffering passes then took the worst endpoint to 5.9 ps short of the
margin, at the enable of the copy ``u_icg_leaf3`` of
``u_fill.u_wdata_gate``, and it stopped there at +17.8 ps of slack with 482
endpoints still under the margin. A second setup repair after the hold
repair resized 40 cells and ended at +19.4 ps. The two repairs changed the
threshold voltage of 46 cells. The first repair of the earlier revision's
first stage changed 6,071.

The 100 worst setup paths at SS (one per endpoint, slack 15.7 to 45.7 ps,
against 37.3 to 54.8 ps on the base) pass 742 standard cells, of which 419
(56.5%) are SLVT, against 11.0% of the other 132,013. Of those 419, 393 are
in ``u_fill``, 20 in ``u_bank0`` and 6 in ``u_bank1``.

.. list-table:: The 100 worst setup paths at SS, revision
   :header-rows: 1

   * - from
     - to
     - paths
     - slack (ps)
     - cells
     - SLVT
   * - ``u_bank1.u_rcw.s5_tracker``
     - enable of ``u_fill.u_wdata_gate`` (copies ``u_icg_leaf1`` to
       ``u_icg_leaf3``)
     - 3
     - 15.7 to 23.3
     - 37
     - 33
   * - ``u_fill.victim_state``
     - ``u_fill.mem_req_wdata``
     - 53
     - 26.8 to 45.7
     - 348
     - 171
   * - ``u_bank1.u_rcw.s5_tracker``
     - ``u_fill.mem_req_wdata``
     - 36
     - 27.7 to 45.3
     - 292
     - 194
   * - ``u_bank0.u_lookup.s3_flipped``
     - write data of ``u_bank0.u_tag.u_macro``
     - 6
     - 37.4 to 45.6
     - 57
     - 20
   * - ``u_bank0.u_rcw.s6_scrub_wb``
     - enable of ``u_bank0.u_rcw.u_scrub_gate`` (copy ``u_icg_leaf3``)
     - 1
     - 44.0
     - 6
     - 0
   * - ``u_bank1.u_rcw.s5_tracker``
     - enable of ``u_fill.u_wdata_gate`` (the gate itself)
     - 1
     - 44.8
     - 2
     - 1

Paths share cells, and each cell is counted once, in the row of the
worst-ranked path that passes it. The cells were read from the worst-path
list of ``make closure-eco`` and their threshold voltage from the routed
netlists.

The worst paths took little new SLVT. Of the 419 SLVT cells on them, 397
were SLVT in the base already, 2 are base cells that the repairs changed to
SLVT, and 20 are repair buffers of stage 1, all in ``u_fill``. The 20
buffers are the only new cells on the paths, and 93 of the 100 paths pass at
least one of them. These are the memory request cones that the base's
repairs had already built with SLVT (section Threshold-voltage mix above).
The paths from the S5 tracker register of bank 1, which the base had taken
out of the worst 100, are back as 40 of them, and the enables of the
copies of ``u_fill.u_wdata_gate`` are the three worst endpoints. 63 of the
100 endpoints are also among the base's worst 100. The delay that the
patch's new loads on base nets add to these paths was measured later, on
this revision's layouts: it cost none of the lost setup (record *Late
changes without lost setup: cause and fix*).

These figures are the flow's own. The sign-off command's timing of this
revision, from its whole run in the release 1.0 run, is +26.6 ps of setup
at func SS and +19.8 ps of hold at FF; that run ended SIGNOFF PASS.

The earlier revision, the layout of ``make eco`` at 2944d95, copied 6,268
cells in its first stage, because the ECO script then proved nets over cut
nets alone. Its first stage added 7,407 cells, moved 23 base cells and
resized 188, and the revision had 139,725 standard cells (11.9% SLVT), 361
overflowing tracks and its 100 worst setup paths at 4.6 to 34.5 ps
(``make closure-eco`` at 571fb03). Sign-off's ``slack`` check in its whole
run gave +16.4 ps of setup at func SS. An earlier release run of ddc80a9
rebuilt that revision with the same cell counts and clock trees. A first pass of the late
changes on the old base of 07ba79e (run record *Functional ECO, first pass*)
had 457 overflowing tracks and its worst setup paths at -24.9 to 3.8 ps.


Speed grade 1.1 GHz
===================

The grade ``gavle_l2-1100`` is the base's synthesized netlist laid out
again at 909 ps in the base's outline, pins and grid (*Gavle-L2
specification*, section Speed grade 1.1 GHz). Its figures below come from
the layout built by ``make flow-1100`` at commit 5128e41
(``build/gavle_l2-1100/flow``, final DEF sha256 37caff41d94e...), with
``make closure-1100`` and ``make stage-slack-1100 SLACK_STAGE=final`` run
on it; the steps of its closure are in the run records *Speed grade 1.1
GHz: the first placed run at 909 ps* and *Speed grade 1.1 GHz: closure at
909 ps*.

What bought the speed
---------------------

The first placed run at 909 ps was 62.9 ps short (total -7.99 ns), with
the tag write of S3 and the victim line select into ``mem_req_wdata`` the
two worst classes. Three changes, all in the grade's layout settings
(``flow/gavle_l2-1100.tcl``), closed it; no RTL change was made.

- Each memory-port output register (``u_fill.mem_req_*``, 342) is held
  beside its own pin during global placement and freed for legalization
  and repair. The victim select's chain of eleven inverters and buffers to
  registers spread over the middle band went away; this took the placed
  worst from -62.9 to -25.2 ps, together with the next item. A region over
  the whole east side zone, tried first, left the registers at the
  region's ends and cost the outputs 49 ps.
- Registers and clock gates on paths within 60 ps of zero take SLVT
  before the placed and the post-tree repairs (3,677 in all). The repairs
  may not change them, as scan flip-flops and clock gates are on the
  dont-use list, and in the first run the worst paths started at 65 to
  118 ps of clock to output in RVT and LVT.
- After the post-tree and the global-route repairs every cell on a path
  within 25 ps of zero takes SLVT and the repairs run again (2,371 cells).
  At global route this took the worst setup from -27.0 to -1.6 ps and the
  total from -3.95 ns to -8 ps; the routed repair then left +25.5 ps in the
  flow's timing.

Turning the tag macros so that their pins face the lookup logic (west) was
tried and dropped: the tag read into ``s3_tag_write`` lost more than the
tag write gained.

Congestion
----------

.. list-table:: Global route by layer, speed grade (``make closure-1100``)
   :header-rows: 1

   * - layer
     - free tracks
     - demand
     - usage
     - overflow (tracks)
     - gcells over
   * - M2
     - 1,326,121
     - 252,037
     - 19.0%
     - 2
     - 2
   * - M3
     - 1,956,070
     - 696,884
     - 35.6%
     - 8
     - 8
   * - M4
     - 1,450,004
     - 488,009
     - 33.7%
     - 1
     - 5
   * - M5
     - 1,885,640
     - 564,564
     - 29.9%
     - 2
     - 2
   * - M6
     - 1,168,236
     - 461,784
     - 39.5%
     - 370
     - 363
   * - M7
     - 1,398,972
     - 521,321
     - 37.3%
     - 6
     - 6
   * - all
     - 9,185,043
     - 2,984,599
     - 32.5%
     - 389
     - 386

Demand is 1.1% above the base's (2,984,599 against 2,952,043 tracks) and
the overflow 389 tracks against 385, again almost all on M6 over the tag
macros and between the stacks of bank 0; the router reports that every
overflowing edge still has free tracks. The global wire length is 2.02 m on
141,122 nets (base 2.00 m on 135,088). The detailed router ended with no
violation.

.. figure:: ../runs/grade-1100-congestion.png
   :width: 400

   Demand over free tracks on the fullest layer of each gcell, speed grade,
   ``make closure-1100``.

Threshold-voltage mix
---------------------

.. list-table:: Standard cells by threshold voltage, speed grade and base
   :header-rows: 1

   * - Vt
     - grade: cells
     - grade: share
     - base: cells
     - base: share
   * - RVT
     - 87,378
     - 63.1%
     - 94,301
     - 71.2%
   * - LVT
     - 26,601
     - 19.2%
     - 23,361
     - 17.6%
   * - SLVT
     - 24,495
     - 17.7%
     - 14,778
     - 11.2%
   * - all
     - 138,474
     - 100%
     - 132,440
     - 100%

SLVT is at half the 35% that the specification allows. By unit it is
highest in ``u_fill`` (23.3%) and ``u_scrub`` (29.7% of 599 cells), and 901
of the 1,017 cells on the 100 worst setup paths at SS (slack +25.2 to
+33.6 ps in the flow's timing) are SLVT.

Worst paths by stage
--------------------

Worst setup at SS on the final database, extracted wires, one path per
endpoint (``make stage-slack-1100 SLACK_STAGE=final``), against the first
placed run:

.. list-table::
   :header-rows: 1

   * - class
     - first placed run (ps)
     - grade, final (ps)
   * - S1
     - +35.6
     - +94.9
   * - S2
     - +4.4
     - +45.7
   * - S3 tag write and tag read (tag macro paths)
     - -62.9
     - +25.2
   * - S3, other
     - +8.8
     - +36.5
   * - S5, with the ``g_line`` flags
     - -4.5
     - +28.1
   * - S6
     - +113.0
     - +65.0
   * - victim line select into ``mem_req_wdata``
     - -62.0
     - +25.8
   * - other fill and victim paths
     - -28.4
     - +32.7
   * - inputs
     - -0.9
     - +25.5
   * - outputs
     - +57.0
     - +87.3
   * - clock-gate enables
     - not within 150 ps (ideal clocks)
     - +27.4

The 100 worst paths run mostly from the victim choice (``victim_state``,
``victim_owner``, ``pointer``) into ``mem_req_wdata`` (68 of 100), then
from ``mem_req_ready`` into the hazard trackers, from ``xbar_req_valid``
into the port's skid register and the S3 tag write.

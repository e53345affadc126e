=======================
Gavle-L2 closure note
=======================

This note gives the routing congestion and the threshold-voltage mix of the
routed layouts of ``gavle_l2`` and its speed grade ``gavle_l2-1100``, both
built from the RTL, constraints and layout scripts of a16b06b, which are
unchanged at f95dab6, and how the late-change revision ``gavle_l2-eco``
was built on that base by the ECO scripts.
Every congestion and threshold figure comes from the closure target of its
level, which runs ``flow/closure_report.tcl`` on the final database and
``scripts/closure_figures.py`` on its reports.

.. list-table:: Layouts of this note
   :header-rows: 1

   * - level
     - layout
     - built by
     - closure figures
   * - base
     - ``build/flow``
     - ``make flow-final``, inputs of a16b06b
     - ``make closure-base`` at ba08f90
   * - speed grade
     - ``build/gavle_l2-1100/flow``
     - ``make flow-1100``, inputs of a16b06b
     - ``make closure-1100`` at ba08f90

Timing figures in this note are the flow's own, at SS with the flow's
extracted parasitics and the derates of the constraints (5% on cells and
wires, 10% on the typical-only macros' arcs and on their setup and hold
checks, which gives 55 ps of macro setup and hold). They are not
sign-off's, except in the table of section Timing of the base and the speed
grade by mode and corner. Every figure of a path that starts or ends at a macro pin rests
on the kit's typical-only macro timing and is marked as an estimate.

.. list-table:: Routed timing at SS in the flow, and standard cells as placed (closure figures)
   :header-rows: 1

   * - level
     - clock (ps)
     - setup (ps)
     - hold (ps)
     - standard cells
     - timing from
   * - base
     - 1000
     - +38.31
     - +21.99
     - 132,161
     - route stage of ``make flow-final``
   * - speed grade
     - 909
     - +15.71
     - +21.36
     - 140,510
     - route stage of ``make flow-1100``

Base and speed grade are laid out from the same synthesized netlist of
98,931 cells, and the worst setup endpoint of each is a register.

Congestion
==========

The global route of the final placement is run again without the detailed
wires, with the layers and the 25% layer adjustment of the global route
stage (signals on M2 to M7, clocks on M4 to M7). A second route with every
net left out gives the tracks that blockages and the adjustment take in each
gcell. Free tracks are what remains of the capacity, and a gcell edge
overflows when its demand exceeds them. On every layout of this note the
router reports that each overflowing edge still has free tracks under its
full capacity, so the overflow is against the adjustment only, and the
detailed router ended with no violations.

.. list-table:: Global route by layer, base layout of a16b06b (``make closure-base`` at ba08f90)
   :header-rows: 1

   * - layer
     - free tracks
     - demand
     - usage
     - overflow (tracks)
     - gcells over
   * - M2
     - 1,327,483
     - 242,202
     - 18.25%
     - 3
     - 3
   * - M3
     - 1,956,070
     - 690,384
     - 35.29%
     - 9
     - 9
   * - M4
     - 1,450,004
     - 485,808
     - 33.50%
     - 5
     - 8
   * - M5
     - 1,885,640
     - 571,059
     - 30.28%
     - 4
     - 4
   * - M6
     - 1,168,236
     - 446,117
     - 38.19%
     - 296
     - 286
   * - M7
     - 1,398,972
     - 517,874
     - 37.02%
     - 8
     - 8
   * - all
     - 9,186,405
     - 2,953,444
     - 32.15%
     - 325
     - 318

The router puts the 325 overflowing tracks on 315 gcell edges. Counted by
gcell and layer from the same route, 318 gcell layers are over by 329
tracks in all. About 0.4% of the die is fuller than detailed routing can
fill. The global route stage of the flow reported 314 edges over by 319
tracks for its own route after its repair. The total global wire length is
2.00 m on 134,809 nets.

M6 holds 296 of the 325 tracks. The macros block M1 to M4 and M8 carries
power only, so M6 is the one horizontal layer on which signals can cross a
macro, and blockages and the adjustment take 44% of its tracks. The east
and west wiring of each bank row crosses the tag macro and the stacks on
M6, and the hot spots lie there. Bank 0, in the north half, carries most of
it (190 of the 296 M6 tracks lie between y 220 and 290 um). Demand counted
by gcell adds up to 2,950,540 tracks, within 0.1% of the router's total.
The 44%, the 190 tracks, this sum and the row of M6 overflows below were
counted from the gcell table of the same closure run by a short script
outside the project.

.. figure:: ../runs/congestion.png
   :width: 400

   Demand over free tracks on the fullest layer of each gcell (0.57 um),
   base layout of a16b06b, ``make closure-base`` at ba08f90. The 313 gcells
   over 100% are drawn 1 um larger so that they show.

.. list-table:: Windows of 10 um with the most overflow, base layout of a16b06b (``make closure-base`` at ba08f90)
   :header-rows: 1

   * - x (um)
     - y (um)
     - place
     - tracks over
     - by layer
     - cells placed there
   * - 50 to 60
     - 230 to 240
     - over ``u_bank0.u_tag``
     - 38
     - M6 38
     - none
   * - 50 to 60
     - 240 to 250
     - over ``u_bank0.u_tag``
     - 37
     - M6 37
     - none
   * - 50 to 60
     - 220 to 230
     - over ``u_bank0.u_tag``
     - 31
     - M6 27, M7 2, M3 1, M5 1
     - none
   * - 60 to 70
     - 220 to 230
     - between ``u_bank0.u_tag`` and ``u_bank0.u_check0``
     - 9
     - M3 5, M7 4
     - ``u_port``, ``u_fill``
   * - 50 to 60
     - 80 to 90
     - over ``u_bank1.u_tag``
     - 8
     - M6 5, M4 2, M3 1
     - none
   * - 50 to 60
     - 250 to 260
     - over ``u_bank0.u_tag``
     - 7
     - M6 7
     - none

The fullest single area, at 106% of what detailed routing can fill, is at
(63.8, 220.0) to (66.1, 222.3) um, between ``u_bank0.u_tag`` and
``u_bank0.u_check0`` at the south edge of bank 0's macros. A row of M6
overflows also runs across the south half of the middle band (y 140 to
160 um, 30 gcells over by one track each), about one gcell every 5.4 um,
which is the pitch of the M5 and M6 straps.

Threshold-voltage mix
=====================

The specification (section Timing budgets) keeps SLVT under 35% of all
cells. The counts below cover the standard cells of the routed netlist
without taps, fillers and decoupling cells, and each cell is counted in the
unit of its instance name. Logic that synthesis left without a hierarchical
name counts in the unit of the registers, macros and ports that drive it
where they all belong to one unit, and otherwise in the unit that most of
its loads belong to.

.. list-table:: Standard cells by threshold voltage, base layout of a16b06b (``make closure-base`` at ba08f90)
   :header-rows: 1

   * - Vt
     - cells
     - share
   * - RVT
     - 95,659
     - 72.4%
   * - LVT
     - 22,234
     - 16.8%
   * - SLVT
     - 14,268
     - 10.8%
   * - all
     - 132,161
     - 100%

.. list-table:: SLVT share by unit, base layout of a16b06b (``make closure-base`` at ba08f90)
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share
   * - ``u_bank1``
     - 33,844
     - 3,501
     - 10.3%
   * - ``u_bank0``
     - 33,191
     - 3,656
     - 11.0%
   * - ``u_fill``
     - 29,653
     - 4,195
     - 14.1%
   * - ``u_port``
     - 25,417
     - 2,339
     - 9.2%
   * - ``u_hazard``
     - 4,544
     - 353
     - 7.8%
   * - clock tree
     - 2,986
     - 0
     - 0.0%
   * - ``u_ring``
     - 1,891
     - 115
     - 6.1%
   * - ``u_scrub``
     - 567
     - 102
     - 18.0%
   * - ``u_core_reset_sync``
     - 55
     - 5
     - 9.1%
   * - ``u_ring_reset_sync``
     - 13
     - 2
     - 15.4%

Synthesis gives 1,577 of its 98,931 cells SLVT. The rest is chosen by the
layout flow as it sizes cells in its setup repairs after placement, after
the clock tree, after global routing and after routing. Each repair works
to a setup margin of 25 ps, so SLVT sits mostly on the paths that were
short of that margin while the repairs ran. The 100 worst setup paths at SS
(one per endpoint, slack 38.2 to 52.0 ps) pass 925 standard cells, of which
404 (43.7%) are SLVT, against 10.6% of the other 131,236. Of those 404, 251
are in ``u_fill``, 76 in ``u_bank0``, 61 in ``u_bank1``, 14 in ``u_port``
and 2 in ``u_hazard``.

.. list-table:: The 100 worst setup paths at SS, base layout of a16b06b (``make closure-base`` at ba08f90)
   :header-rows: 1

   * - from
     - to
     - paths
     - slack (ps)
   * - ``u_fill.victim_owner``
     - ``u_fill.mem_req_wdata``
     - 60
     - 38.2 to 52.0
   * - ``u_bank1.u_lookup.s3_flipped``
     - write data of ``u_bank1.u_tag.u_macro``
     - 16
     - 43.2 to 51.8 (estimate: ends at a macro pin)
   * - ``mem_fill_valid``
     - ``u_fill.beat_data``
     - 10
     - 43.4 to 51.8
   * - ``u_bank0.u_lookup.s3_flipped``
     - write data of ``u_bank0.u_tag.u_macro``
     - 11
     - 45.1 to 51.0 (estimate: ends at a macro pin)
   * - ``xbar_req_valid``
     - ``u_port.skid``
     - 1
     - 47.1
   * - ``u_hazard.state``
     - ``u_port.skid``
     - 2
     - 47.3 to 52.0

The start and end of each path and its slack were read from the worst-path
list of the same run (``worst_paths.tsv``).

The victim line select is the worst group. The owners of the victim buffer
entries (``victim_owner``) decide, in one cycle, which entry the next memory
command reads, and that choice selects 256 bits of victim data into
``mem_req_wdata``. The other groups are short on budget by construction.
The fill beat register takes ``mem_fill_valid`` with 500 ps of input delay
as the load enable of its 256 data bits. The skid registers of the crossbar
port load on ``xbar_req_valid`` with 400 ps of input delay and on the S1
stall, which the hazard check computes from the trackers' state
(``u_hazard.state``). The tag write data runs from the S3 registers of the
tag lookup (``s3_flipped``, the bits that its correction flipped) through
the uncorrectable flags, the hit or miss outcome and the re-encode of the
tag row into the tag macro. The macro's setup check (55 ps with the
derate) rests on typical-only timing, so these 27 paths are estimates.

Late-change revision
====================

``make eco`` builds the two late changes as ECO stages on the base's routed
database. On the base of a16b06b the first three builds failed and the
ECO scripts were mended twice (record *A fill before its command is sent,
and the derate of the macros' checks*, section Late-change revision):

.. list-table:: ECO builds of the revision on the base of a16b06b (each stage's ``reports/eco_changes.rpt`` and ``patch.txt``)
   :header-rows: 1

   * - build (patch options)
     - stage 1 patch
     - setup at the end of stage 1, stage 2 (flow)
     - result
   * - 1 (``--union-proof``, 60 s a reference proof)
     - not finished
     - -
     - stopped after 92 minutes in the patch script, whose proofs of the
       tracker state points each ran to their 60 s limit
   * - 2 (``--reference-seconds 5``, fd552b7)
     - 1,015 cells and 376 gates of the changed RTL for 23 points
     - -107.80 ps, -107.55 ps
     - chains of up to twelve AND gates behind ``mem_req_ready``
   * - 3 (``--reference-seconds 0``, aae22d1)
     - 1,151 cells
     - -95.67 ps, -95.69 ps
     - each stage not equal to its RTL's netlist, a scan chain broken
       (own checks)
   * - 5 (``fill_blocked`` as a held term, af76280)
     - 51 cells
     - +38.22 ps, +38.27 ps
     - a new flip-flop drove no scan input (own check of the ECO targets)
   * - 6 (scan inputs found through inverter pairs, 9c6090c)
     - 51 cells
     - +38.22 ps, +38.37 ps
     - own checks passed, SIGNOFF PASS

(Build 4, by hand with the stall term patched at its readers' inputs, left
1,296 route violations and stopped at extraction.) In builds 1 to 3 the
patch script moved the loads of the nets that compute ``fill_blocked``
whole, but synthesis had merged that term into some of its readers (the
fill request and, through the bank arbitration, the S1 stall), which kept
its old function: 521 registers that the change does not touch then
differed from the changed netlist, and the script rebuilt each from the
changed netlist's cone. Their patches hung on the stall term and the
crossbar port's enables, which is where builds 2 and 3 lost their setup.
Build 6 holds the scrub-location compare inside ``fill_blocked`` at 0
instead, so that every reader of the compare computes its new function;
stage 1 then needs 51 patch cells and changes 6 register inputs, stage 2
adds 13 flip-flops, and the revision moves no base instance. Its worst
setup in the flow, +38.37 ps, is the base's flow figure (+38.31 ps); in
sign-off it is +46.398 ps (``u_fill.victim_owner[4]`` to
``u_fill.mem_req_wdata[224]``) and its worst hold +21.519 ps, the base's
path, so both goals of ``signoff/gavle_l2-eco.toml`` hold.

Timing of the base and the speed grade by mode and corner
=========================================================

The table holds the sign-off command's worst setup and hold slack of each
mode and corner, from the whole run of each level (the figures
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of each
run's report, in ps). The base's figures come from its whole run
(``signoff/gavle_l2.toml``) and the speed grade's from ``make
signoff-1100-run``, both with the RTL, bench and constraints of 5a87bb6.
Each report lists the final DEF of its layout in this note among its inputs
and gives the verdict PASS. The speed grade's setup is at 909 ps. The
revision's whole run (``signoff/gavle_l2-eco.toml``, the ECO build of
9c6090c) gave, in ps: setup +46.398, +158.155 and +221.404 in ``func`` at
SS, TT and FF, +446.765, +462.621 and +471.123 in ``shift``; hold +52.296,
+34.608 and +21.519 at SS, TT and FF in both modes.

.. list-table:: Worst slack by mode and corner, sign-off runs of the layouts of this note
   :header-rows: 1

   * - mode
     - corner
     - setup, base
     - setup, speed grade
     - hold, base
     - hold, speed grade
   * - ``func``
     - SS
     - +46.185
     - +19.646
     - +53.649
     - +48.010
   * - ``func``
     - TT
     - +158.121
     - +118.664
     - +34.608
     - +31.716
   * - ``func``
     - FF
     - +222.339
     - +168.577
     - +21.519
     - +20.717
   * - ``shift``
     - SS
     - +446.767
     - +448.539
     - +53.649
     - +48.010
   * - ``shift``
     - TT
     - +462.622
     - +464.703
     - +34.608
     - +31.716
   * - ``shift``
     - FF
     - +471.145
     - +471.963
     - +21.519
     - +20.717

In ``func`` mode the base's worst setup path runs from ``mem_fill_valid``
to ``u_fill.beat_data[207]`` at SS, and from ``mem_req_ready`` to the
enable of the copy ``u_icg_leaf1`` of ``u_fill.u_wdata_gate`` at TT and
FF. The speed grade's runs from ``u_fill.victim_owner[0]`` to the enable of
``u_fill.u_wdata_gate`` at SS, and from ``mem_req_ready`` to the same
enable at TT and FF. In ``shift`` mode the worst setup path of both runs
from a reset pin into its synchronizer. Their worst hold path is a scan
connection between two registers in every mode and at every corner. None
of these paths starts or ends at a macro pin.

Speed grade 1.1 GHz
===================

The grade ``gavle_l2-1100`` is the base's synthesized netlist laid out
again at 909 ps in the base's outline, pins and grid (*Gavle-L2
specification*, section Speed grade 1.1 GHz). Its macros stand where the
base's do. Its figures below come from the layout of ``make flow-1100``
(``build/gavle_l2-1100/flow``), with ``make closure-1100`` at ba08f90 and
``make stage-slack-1100`` at 5a87bb6 run on it.

What bought the speed
---------------------

The grade's layout settings (``flow/gavle_l2-1100.tcl``) add three steps to
the base's stages. The counts are those of the logs of this build.

- Each memory-port output register (``u_fill.mem_req_*``, 342 registers) is
  held beside its own pin during global placement, and freed for
  legalization and repair.
- Registers and clock gates on paths within 60 ps of zero take SLVT before
  the placed repair, again after it, and before the post-tree repair
  (2,795, 27 and 728, so 3,550 in all). The repairs cannot change them,
  because scan flip-flops and clock gates are on the dont-use list.
- After the post-tree and the global-route repairs every cell on a path
  within 25 ps of zero takes SLVT, and the setup and hold repairs run again
  (1,848 and 728 cells).

Both threshold steps stop at 30% SLVT, and neither reached it. The worst
setup slack at SS in each stage's timing report is -45.9 ps after
placement (ideal clocks), -38.8 ps after the clock tree, +2.1 ps after
global routing and +15.7 ps after routing, every one at a register. The
routed figure is under the flow's repair margin of 25 ps, which 59
endpoints of the victim line select still miss.

Congestion
----------

.. list-table:: Global route by layer, speed grade layout of a16b06b (``make closure-1100`` at ba08f90)
   :header-rows: 1

   * - layer
     - free tracks
     - demand
     - usage
     - overflow (tracks)
     - gcells over
   * - M2
     - 1,327,323
     - 255,476
     - 19.25%
     - 5
     - 5
   * - M3
     - 1,956,070
     - 702,462
     - 35.91%
     - 10
     - 10
   * - M4
     - 1,450,004
     - 489,472
     - 33.76%
     - 17
     - 19
   * - M5
     - 1,885,640
     - 574,473
     - 30.47%
     - 7
     - 7
   * - M6
     - 1,168,236
     - 462,754
     - 39.61%
     - 405
     - 386
   * - M7
     - 1,398,972
     - 528,386
     - 37.77%
     - 13
     - 13
   * - all
     - 9,186,245
     - 3,013,023
     - 32.80%
     - 457
     - 440

Demand is 2.0% above the base's (3,013,023 against 2,953,444 tracks) and
the overflow 457 tracks on 438 gcell edges against 325 on 315. Counted by
gcell and layer, 440 gcell layers are over by 459 tracks. M6 holds 405 of
the 457, and 282 of them lie between y 220 and 290 um in bank 0 (counted
as for the base). Five of the six windows with the most overflow lie over
``u_bank0.u_tag`` (55, 49, 43, 12 and 10 tracks) and the sixth between it
and ``u_bank0.u_check0`` (10). The fullest single area, at 105% of what
detailed routing can fill, is at (93.5, 150.5) to (95.8, 152.8) um in the
south half of the middle band, and 0.3% of the die is fuller than that
limit. The global route stage reported 341 edges over by 347 tracks for its
own route after its repair. The global wire length is 2.04 m on 143,158
nets (base 2.00 m on 134,809).

.. figure:: ../runs/grade-1100-congestion.png
   :width: 400

   Demand over free tracks on the fullest layer of each gcell (0.57 um),
   speed grade layout of a16b06b, ``make closure-1100`` at ba08f90. The 434
   gcells over 100% are drawn 1 um larger so that they show.

Threshold-voltage mix
---------------------

.. list-table:: Standard cells by threshold voltage, speed grade and base (``make closure-1100`` and ``make closure-base`` at ba08f90)
   :header-rows: 1

   * - Vt
     - grade: cells
     - grade: share
     - base: cells
     - base: share
   * - RVT
     - 89,119
     - 63.4%
     - 95,659
     - 72.4%
   * - LVT
     - 27,543
     - 19.6%
     - 22,234
     - 16.8%
   * - SLVT
     - 23,848
     - 17.0%
     - 14,268
     - 10.8%
   * - all
     - 140,510
     - 100%
     - 132,161
     - 100%

SLVT is under half the 35% that the specification allows. By unit it is
highest in ``u_scrub`` (29.7% of 627 cells), ``u_core_reset_sync`` (28.3%
of 53) and ``u_fill`` (22.9% of 32,117). The 100 worst setup paths at SS
(slack 15.7 to 26.4 ps) pass 807 standard cells, of which 747 (92.6%) are
SLVT, against 16.5% of the other 139,703, and 617 of those 747 are in
``u_fill``.

Worst paths by stage
--------------------

Worst setup slack at SS by path class, one path per endpoint, on the placed
database (``detail``, placement parasitics and ideal clocks) and on the
final one (extracted wires). Each path takes the first class that fits:
a clock-gate enable, the victim line select, an output, an input, a path
that starts or ends at a tag macro, the pipeline stage of its start
register, or else the unit of its start. Only endpoints within 150 ps of
zero are classed.

.. list-table:: Setup slack by path class at SS, speed grade layout of a16b06b (``make stage-slack-1100`` at 5a87bb6, ``SLACK_STAGE=detail`` and ``final``)
   :header-rows: 1

   * - class
     - placed (ps)
     - final (ps)
     - final: endpoints under 25 ps
   * - S1
     - +45.3
     - none within 150 ps
     - 0
   * - S2
     - -14.7
     - +122.4
     - 0
   * - S3, other than the tag macro paths
     - +20.9
     - +30.0
     - 0
   * - tag macro paths (S3 tag write and tag read)
     - -28.9 (estimate: ends at a macro pin)
     - +23.6 (estimate: ends at a macro pin)
     - 4
   * - S5
     - -8.4
     - +27.4
     - 0
   * - S6
     - +109.8 (estimate: ends at a macro pin)
     - +33.7 (estimate: ends at a macro pin)
     - 0
   * - victim line select into ``mem_req_wdata``
     - -45.9
     - +15.7
     - 59
   * - other fill and victim paths (``u_fill``)
     - -11.2
     - +21.2
     - 4
   * - other ``u_bank0`` paths
     - +72.1 (estimate: starts at a macro pin)
     - +75.9 (estimate: ends at a macro pin)
     - 0
   * - other ``u_bank1`` paths
     - +79.7 (estimate: starts at a macro pin)
     - +74.2 (estimate: starts at a macro pin)
     - 0
   * - other ``u_hazard`` paths
     - +39.0
     - +65.1
     - 0
   * - other ``u_port`` paths
     - +100.6
     - +95.2
     - 0
   * - other ``u_ring`` paths
     - +91.3
     - +72.6
     - 0
   * - other ``u_scrub`` paths
     - +135.3
     - +147.8
     - 0
   * - other ``u_core_reset_sync`` paths
     - +117.5
     - +149.7
     - 0
   * - inputs
     - +16.6
     - +29.8
     - 0
   * - outputs
     - +84.3
     - +88.4
     - 0
   * - clock-gate enables
     - none within 150 ps
     - +17.2
     - 7

The 100 worst paths of the final database run mostly from the fill tracker
being filled (``u_fill.current_tracker``) into ``mem_req_wdata`` (79 of
100) and into ``mem_req_line`` and ``mem_req_victim_line`` (5). The owners
of the victim buffer entries (``u_fill.victim_owner``) reach the enables of
``u_fill.u_wdata_gate`` and three of its copies (4) and
``mem_req_victim_line`` (1). The last fill beat (``u_fill.beat_last``)
reaches the enables of three copies of bank 0's write-entry clock gate and
``u_bank0.u_lookup.s2_write_slot`` (4). The other 7 start or end at a tag
macro, the S3 tag write of both banks and the tag read into
``s3_tag_write`` and ``s3_read``, at 23.6 to 26.1 ps (estimate: starts or
ends at a macro pin). The figures were read from the worst-path list of
``make closure-1100``.

==============================================
Late changes without lost setup: cause and fix
==============================================

The revision of release 1.0 (``make signoff`` from a clean checkout of
9e11cf5) signed off at +26.6 ps setup (func SS) against the base's +44.4 ps
from the same run; hold was +19.8 ps in both. The requirements sign each
ECO off again without losing setup or hold. This record gives the cause,
read from the layouts and logs of that run, and the change of the ECO
script that removes it, with the figures of each layout before and after.

Where the setup went
====================

The revision's worst paths in the release run's sign-off report run from
``u_bank1.u_rcw.s5_tracker[1]`` to the enables of the copies of
``u_fill.u_wdata_gate`` (+26.6, +28.5 and +30.6 ps to ``u_icg_leaf1`` to
``u_icg_leaf3``) and on to ``u_fill.mem_req_wdata`` (+35.8 ps). On the
worst one, the net of ``_165225_`` (OR2x6) now reaches ``_165237_``
through two buffers in series, ``rebuffer49461`` and ``rebuffer49539``
(BUFx6f, 19.8 and 16.7 ps), which the first ECO stage's setup repair
inserted. No cell of the patch sits on these paths.

Loads on the base's nets
------------------------

``make eco-loads`` lists every net of the base that gains pins of new
cells (``scripts/eco_taps.py`` on the two final DEFs) and measures each on
both layouts with sign-off's own parasitics of the release run
(``flow/eco_loads.tcl``, joined by ``scripts/eco_loads.py``): pin and wire
capacitance at SS and the worst setup slack at the net's driver.

.. list-table:: Base nets that the release revision loads, by the kind of new pin
   :header-rows: 1

   * - new pins on the net
     - nets
     - lowest slack before
     - lowest slack after
   * - patch cells (the patch's taps)
     - 142
     - 73.8 ps
     - 74.0 ps
   * - repair buffers only
     - 185
     - 47.6 ps
     - 26.2 ps

Every tap of the patch lay on a net with 73.8 ps or more of slack in the
base, and no tapped net fell under 74.0 ps, so the patch's own loads cost
none of the lost setup (the patch's taps on the stall and fill-blocked
terms even gained, since the change moved their loads to constants). The nets that lost it are the ones that the repair buffered:
``_092875_`` (driver ``_165225_``) went from 52.0 to 26.2 ps with its pin
capacitance down from 6.93 to 5.60 fF, since the repair moved loads behind
the two buffers; ``_064490_`` from 55.8 to 30.5 ps and ``_089555_`` from
52.5 to 32.3 ps the same way.

The repair log
--------------

The first stage repaired the patch on placement estimates before its first
route, with a 25 ps margin: first with every base cell held
(``repair_patch``), then over the whole design (``repair_failing``). Its log
shows what the estimates did:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |  WNS    |   TNS   | Viol | Worst
      0 |       0 |       0 |        0 | ... | -28.008 |   -73.7 |    7 | u_hazard.scrub_tag_valid[0]
     1s |       0 |      17 |        0 | ... | -51.835 | -7142.9 |  428 | mem_req_wdata[28]
    21b |       0 |      44 |      174 | ... |  -8.139 | -6820.9 |  481 | u_fill.u_wdata_gate.u_icg_leaf3/ENA
  final |       0 |      49 |      174 | ... |  17.822 |     0.0 |    0 | u_fill.u_wdata_gate.u_icg_leaf3/ENA

A run of the same script stopped after ``repair_patch`` (at the state of
row 0, then after the repair) shows the cause. On placement estimates the
base's routed nets read far slower than routed: the output path to
``mem_req_wdata[28]`` reads +19.3 ps there, against +120.9 ps on the base's
extracted wires (``rebuffer42852`` 106.4 ps against 74.0, ``rebuffer19068``
128.9 ps against 66.3). So 428 endpoints of the base, in the memory request
data cones and behind the write-data gate, stood under the margin at once,
though none was short on the routed layout. The sizing pass of row 1s
changed 17 patch cells' thresholds (the base was held) and the estimates
counted the change against all 428. The whole-design pass then sized base
cells and put 174 buffers on base nets to mend paths that only the
estimates showed short. Routed and extracted, those buffers cost the real
paths 20 to 26 ps.

The fix
=======

``flow/eco.tcl`` now works from the start's routed wires:

- At the start it extracts the start layout and takes its worst setup and
  hold slack on those wires as the stage's targets (first stage: +37.25 ps
  and +20.96 ps in the flow's extraction, which reads about 7 to 11 ps
  lower than sign-off's).
- Taps on timing-critical nets are isolated: where the base pin that the
  patch reads has under 150 ps of setup slack at the start, a buffer
  (``BUFx2``, LVT) placed at the net's driver takes over every new pin on
  the net (30 taps in the first stage, 17 in the second; the others have
  150 ps or more).
- Patch cells are placed beside the nets they read, at the centre of the
  drivers of their inputs, before the incremental placement legalises
  them.
- Before the first route only the new cells' nets get their slew,
  capacitance and fan-out limits; nothing is timed on estimates.
- After each route the layout is extracted, and a path that misses the
  start's worst slack is repaired, with every cell and net outside the
  failing paths held by do-not-touch marks: setup by sizing and buffering
  the cells of those paths, hold by buffers on their nets. An endpoint that
  the hold repair leaves (RSZ-0064) gets one buffer of its own before its
  pin where its setup slack has room. The target is the start's worst
  slack, so every path that misses it is one that the change made.
- The paths from and to the data ports (``mem_*``, ``xbar_*``) aim at
  their start's worst slack plus 2 ps, and the constraints are read again
  after each route. Their budgets follow the clock's mean arrival at the
  registers, for which the constraints take the register nearest the mean.
  New flip-flops and rerouted nets move the mean by a fraction of a
  picosecond, and another register then stands for it: in a sign-off run
  limited to the timing checks (``--only corners,parasitics,slack,goals``,
  stopped once its timing reports were written) of the revision built
  without this step, the worst path of
  the base, ``mem_fill_valid`` to ``u_fill.beat_data[194]``, was the same
  cell for cell and wire for wire, but its input delay was taken from a
  register whose clock arrives 0.6 ps later, so its slack read +43.9 ps
  against the base's +44.4 ps. The flow's own timing of that revision had
  the path at +47.56 ps against +47.55 ps on the base.
- A round that changes nothing ends the repairs.

.. list-table:: ECO stages, release 1.0 and release 1.1 (the ECO script's change report and its own timing at the end of each stage, on its extracted wires)
   :header-rows: 1

   * - stage
     - release 1.0 (9e11cf5)
     - release 1.1 (a44c4d1)
   * - first: cells added
     - 269 (68 patch, 179 setup repair, 22 hold)
     - 100 (68 patch, 30 tap buffers, 2 repair)
   * - first: base cells moved, resized
     - 11, 38
     - 3, 6
   * - first: setup, hold at the end (start)
     - +15.74, +20.94 ps (no start figure)
     - +37.79, +21.42 ps (+37.25, +20.96)
   * - first: data ports' paths at the end (start)
     - not reported
     - +48.45 ps (+48.37)
   * - second: cells added, flip-flops
     - 91, 11
     - 149, 13
   * - second: base cells moved, resized
     - 0, 0
     - 0, 1
   * - second: setup, hold at the end (start)
     - +15.72, +20.94 ps
     - +37.79, +21.45 ps (+37.41, +21.43)
   * - second: data ports' paths at the end (start)
     - not reported
     - +48.12 ps (+51.41)

The release 1.1 figures are those of the release run of a44c4d1
(``make signoff`` from a clean checkout; ``build/eco/stage1/flow`` and
``build/eco/flow``, ``reports/eco_changes.rpt`` and ``logs/eco.log``).
``make eco-targets`` in the same run counted 3 base instances moved (limit
500), 7 resized, 46 removed and 249 added, with the 13 new flip-flops on
existing clock leaves and in existing chains.

The data ports' paths of the second stage ended 3.3 ps under their start.
That start (+51.41 ps) was read on the first stage's final, filled layout,
extracted again, with the constraints read again, where the first stage had
ended at +48.45 ps on its routed layout before fill; the first round of the
second stage then read +48.12 ps. Which register the constraints took for
the clock's mean arrival in each of these readings was not traced, so the
cause of the 3 ps steps is not known. Both repair rounds of the second stage
found 19 and 20 data-port paths under its aim of +53.41 ps; the first
resized 5 cells and neither moved the worst from +48.12 ps. Against the
base's own figure (+48.37 ps at the first stage's start) the revision ends
0.25 ps lower in the flow's timing.

Sign-off of the release 1.1 revision
====================================

The revision's whole sign-off run in the release 1.1 run timed it at
+47.2 ps of setup (func SS, ``u_bank0.u_lookup.s3_flipped[70]`` to the
write data of ``u_bank0.u_tag.u_macro``) and +19.8 ps of hold (func FF,
``u_bank1.u_rcw.scrub_data[36]`` to ``u_bank1.u_data0.u_macro``, the
base's own worst hold path), against the base's +44.4 ps and +19.8 ps in
the same run. Its paths from ``mem_fill_valid`` to ``u_fill.beat_data``
start at +48.0 ps, against +44.4 ps on the base. The per-corner figures of
both revisions stand in the closure note, section Timing of both revisions
by mode and corner.

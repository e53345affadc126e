=====================================
Functional ECO in two stages, signals
=====================================

``make eco`` now builds the revision in two stages on the routed base. Stage 1
applies the write-back cancel (the first patch in ``eco/``) to the base's
final database and keeps its own database in ``build/eco/stage1/flow``.
Stage 2 applies the scrub flags on top of stage 1's database and writes the
revision to ``build/eco/flow``. Each stage has its own patched RTL, its own
synthesis, its own elaborated reference and its own logic patch, and each
stage's routed netlist is proved equal to the netlist synthesized from its
own RTL (``make eco-equiv1``, ``make eco-equiv2``). All figures below come
from the routed base of 07ba79e (the lead's ``build/flow``, copied), built
from the working tree of this change.

Method
======

The patch is first made at named signals whose definition a stage rewrites
(``ECO_CUTS_1``, ``ECO_CUTS_2`` in ``flow/eco.mk``). ``scripts/eco_points.py``
takes these signals as leaves of both elaborated references, lists each bit
whose own logic changed, and lists separately the registers that read it.
``scripts/eco_patch.py`` then, for each changed signal bit:

- makes samples with a SAT solver on the two references (``scripts/eco_reference.py``
  splits their word-level cells into gates): samples where old and new
  functions differ, and samples of both old values,
- finds base nets whose simulated values agree with the old function where the
  reference bit is not x, and proves each by SAT against the elaborated
  frozen RTL (with sweeping of internal equal nets where the direct proof gives
  no answer in 10 s),
- finds a net of the stage's synthesized netlist with the new function, proves it
  against the changed RTL likewise, builds it from base nets, and moves every
  load of each old net to it (a tie cell where the new function is a constant).

A signal without such a pair of nets leaves its registers to the earlier
method: the cones of those registers are copied from the changed netlist.

Results
=======

Stage 1, write-back cancel (``build/eco/stage1``):

.. list-table::
   :header-rows: 1

   * - signal
     - result
   * - ``u_hazard.fill_blocked[0]``, ``[1]``
     - one base net each proved equal to the old term; the new term is the
       constant 0, so its 4 loads moved to two tie cells
   * - ``u_hazard.stall_head``
     - **not matched**: one base net (``_095007_``) agrees with the old stall
       term in all 2,336 simulated samples, but the SAT proof against the
       elaborated RTL finds an input where they differ, and no net of the
       changed netlist was proved equal to the new term. The cause is not
       found yet. The 1,301 registers that read the stall term were therefore
       patched at their own inputs, as in the first pass.

.. list-table::
   :header-rows: 1

   * - figure (stage 1)
     - value
   * - patch cells, base gates kept with new inputs, inputs rewired
     - 12,414, 31, 150
   * - cells added, dead gates removed (layout script)
     - 15,947, 6,379
   * - base cells moved, resized
     - 3, 38
   * - nets routed again, by round
     - 25,368, 1,213, 137 (26,436 in all)
   * - setup WNS after each round, SS, extracted (script's report)
     - -39.5, -20.5, -19.7 ps
   * - hold WNS
     - +10.7 ps
   * - equivalence with the netlist of the RTL with the first patch
     - equivalent (the equivalence tool's exit status 0, register by register)

The worst setup path still ends at the enable of ``u_fill.u_wdata_gate``
(-19.7 ps), as in the first pass, because the copied cones load the same
base nets. Setup is therefore not met by stage 1.

Layout script
=============

Two faults of ``flow/eco.tcl`` are mended. An input port is read behind the
buffer that the base holds at it (``eco_port_net`` returns the buffer's
output). Each routing round now destroys and routes again exactly the nets
that it touched, taken from the cells that are new, resized or moved since
the round before, and the script fails if any signal net with two or more
pins is left without wires (``check_wires``). In stage 1 the second and
third rounds took up 1,213 and 137 nets, where the first pass took up all
26,000 nets of every earlier round again, and no net was left without wires.

Not run or not met
==================

- The stall term is not matched to a base net, so the patch of stage 1 is
  still thousands of cells and setup misses by about 20 ps at SS.
- A later call of make began stage 1's layout again after ``flow/eco.tcl``
  changed and was stopped, so ``build/eco/stage1/flow/logs/eco.log`` holds
  that partial run. The stage 1 figures above come from the complete run,
  whose reports and databases were kept.

Stage 2, scrub flags (``build/eco``)
====================================

The flag change touches two clock-gate enables of the error counters, eleven
new flip-flops and the ring read value. Bits 2 to 15 of
``u_ring.read_value`` are written anew by the change with the same function
(proved by SAT), so they need nothing. For bit 0 no base net agrees with the
old read value in simulation, and for bit 1 no net of the changed netlist
was proved equal to the new one, so the 32 read snapshot registers behind
them were patched at their inputs.

.. list-table::
   :header-rows: 1

   * - figure (stage 2, on stage 1's database)
     - value
   * - patch cells
     - 58
   * - cells added (flip-flops included), dead gates removed
     - 98 (11 flip-flops), 352
   * - base cells moved, resized
     - 0, 0
   * - nets routed again, by round
     - 414, 46, 0 (459 in all)
   * - setup WNS, hold WNS at the end (script's report)
     - -19.9 ps, +10.7 ps
   * - equivalence with the netlist of the RTL with both patches
     - equivalent (the equivalence tool's exit status 0, register by register)

``make eco-targets`` on the revision against the base, checks alone:

.. code-block:: text

   base instances moved: 3 (limit 500), resized: 38, removed: 6727, instances added: 16045
   new flip-flops: 11, each checked for its clock leaf and its chain
   FAIL new flip-flop u_ring.flag_clear_toggle$_DFFE_PP_ is in no scan chain
   FAIL new flip-flop u_ring.status_hold[111]$_DFF_P_ does not take its scan input from u_ring.status_hold[99]$_DFF_P_

Every new flip-flop is on a leaf net that clocks flip-flops of the base.
The chain table of the layout script is wrong where two new flip-flops
chose the same neighbour (the second one is wired nearer to it than the
table says) and where a new flip-flop chose another new one as its
neighbour (it is left out of the table). ``flow/eco.tcl`` now takes only
flip-flops of the stage's start as neighbours and lists later insertions
nearer to the neighbour, but that change has not been run yet.

The sign-off command (``--only equiv,slack,electrical,parasitics,frozen``)
was not run on this revision, and neither were the revision's scan shift and
four-state reset simulations. Setup at SS is not met (-19.9 ps by the
script's own report).

On the routed base of 3c68df8
=============================

The base of 3c68df8 copies each clock gate once for every group of 64
registers before the clock tree, and its route stage repairs timing with
restructured logic. Its synthesis and layout results were copied from a
clean build of that commit. ``make -n eco`` wanted to build the base again,
because the stamps of synthesis and of every layout stage hash
``tools/tools.mk``, which the move of the ECO rules into ``tools/eco.mk``
changed after that build. No other input of synthesis or layout differs
between 3c68df8 and the commit of this record, so every run below was made
with ``-o`` on ``build/synth/synth.stamp`` and on the 13 stamps of
``build/flow``. Make does not pass ``-o`` on to a make that a recipe calls,
so the steps of ``make eco-checks`` were run one by one with the same flags.

Three revisions were built:

- Run A: the method of the sections above, with the first two faults
  below mended.
- Run B: stage 1 made small (see below), with the layout script mended.
- Run C: the stage 1 patch of run A with the mended layout script, and
  stage 2 made again on it. This is the revision left in ``build/eco``.

Faults found on the new base
----------------------------

- The patch listed the 450 clock-gate copies (``*_leaf<N>``) as registers
  that the changed netlist no longer has, and the layout script failed on
  removing them. ``scripts/eco_patch.py`` now takes each copy as part of
  its gate: a change of the gate's enable is made at every copy too, and
  the patch fails where a copy does not read what its gate reads
  (simulated values at ``ENA`` and ``SE``).
- The chain table fault of stage 2 came from the chain links, not from
  the choice of neighbour: repairs put buffers between a flop's ``QN`` and
  the next ``SI``, so the new flop found no scan input on its neighbour's
  output net and fed nothing (``make eco-targets``: "does not feed the scan
  input of" for 4 flops). ``flow/eco.tcl`` now follows the scan path
  through such buffers, hands every scan input and scan output that it
  reaches to the new flop, and removes buffers left without loads.
- The new flops were named without the escaped brackets that the database
  keeps for the base's flops, and sign-off's ``parasitics`` counted the 31
  nets at their pins as partly extracted. The names are now escaped.
- An input port of the new base may sit behind a hold buffer, and the
  database that stage 1 writes keeps no do-not-touch mark on the port
  buffers, so ``eco_port_net`` found no port buffer and 11 ports met patch
  logic directly (sign-off's ``port_buffers``). It now follows the port's
  buffer by name and through a lone buffer.
- ``make eco-equiv1`` and ``make eco-equiv2`` end with exit 2 (no answer)
  on every run: a proof register by register finds no partner for the
  clock-gate copies. A trial with free registers in settled mode also
  ended with exit 2. Sign-off's ``equiv`` check, which compares the layout
  with the synthesized netlist of the changed RTL, is the proof that stands.

Stage 1 made small
------------------

The synthesized base computes the old stall term in ``_095007_``, but the
routed base of 3c68df8 does not: the route stage's restructuring folded
that gate into its loads, and no net of the base agrees with the old term
in simulation. The earlier verdict that ``_095007_`` differs from the term
came from the proof over pairs of equal nodes, in which each pair is a free
value, so a satisfying answer there need not be an input of the design.
The direct proof of ``_095007_`` against the elaborated RTL ran for 600 s
on the synthesized netlist without an answer, so its equality is neither
shown nor refuted. The findings of the reference writer for this RTL name
three x sources and reads past the end of 12- and 6-entry arrays, which the
splitter marks as x, and no full or parallel case. A difference over pairs
now counts only where the inputs of the solver's answer, simulated, show
it, and otherwise the proof has no answer.

Run B patched stage 1 as follows (``scripts/eco_patch.py``):

- The new stall term is the old one with ``u_hazard.scrub_line_match``
  held at 0, and that term reaches nothing but the stall term (proved by
  SAT on both references built into one graph). The two base nets of the
  term (``_089184_``, ``_087237_``, proved) give their loads tie cells, so
  every net behind them computes its new function.
- A point that the change marks as changed is left alone where its new
  function equals its old one once the moved signals have their new
  functions (SAT on the references). This left 6 of 237 points.
- The 6 points (``u_hazard.scrub_state[3:0]``,
  ``u_hazard.scrub_tag_valid[1:0]``) were built from the changed RTL as
  elaborated, from the top down to the highest nodes that nets of the
  patched base compute, with 220 new gates between.

Sign-off's ``equiv`` failed on run B at four of these points
(``u_hazard.scrub_state[1]``, ``[3]``, ``u_hazard.scrub_tag_valid[0]``,
``[1]``). Their functions read the stall term, which the RTL leaves x where
an index passes the end of a tracker array, and the new gates were checked
against the changed netlist only where the RTL value is not x, while
synthesis chose its own values there. The script now builds a point from
the RTL only where its function equals the changed netlist's on every
sample and is proved equal to it by SAT, with the base nets proved on every
input. With that rule the script builds 2 of the 6 points from base nets
and copies the cones of the other 4 (6,268 cells, against 12,286 in run A).
That patch was written but not laid out or signed off.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (layout script's reports)
     - run A
     - run B
     - run C
   * - stage 1 patch
     - 12,286 copied cells
     - 220 gates for 6 points, 6 loads moved
     - as run A
   * - stage 1 cells added, dead gates removed
     - 16,148, 6,443
     - 1,065, 38
     - 15,139, 6,397
   * - stage 1 base cells moved, resized
     - 15, 80
     - 18, 116
     - 55, 129
   * - stage 1 nets routed again
     - 26,414
     - 2,088
     - 25,425
   * - stage 1 setup, hold WNS (SS, FF)
     - +1.8, +1.6 ps
     - +1.1, +20.9 ps
     - +5.1, +19.0 ps
   * - stage 2 patch
     - 58 cells, 11 flops
     - 56 cells, 8 gates, 11 flops
     - 56 cells, 8 gates, 11 flops
   * - stage 2 cells added, nets routed again
     - 388, 1,001
     - 97, 245
     - 97, 271
   * - stage 2 setup, hold WNS (SS, FF)
     - -3.2, +18.6 ps
     - +1.3, +20.3 ps
     - +5.5, +18.9 ps

Stage 2 of run A was made before the points built from the RTL were added
to the script. Stage 1 of run B was routed with a layout script whose port
procedure still had a syntax fault; stage 1 calls neither that procedure
nor the one that adds flops, so its databases were kept (``-o`` on them)
when stage 2 was made again. Run C kept run A's stage 1 patch (``-o`` on
``build/eco/stage1/patch.tcl``), since the script's own stage 1 patch of
that time was run B's.

Sign-off checks alone, ``signoff run signoff/gavle_l2-eco.toml --only
equiv,slack,electrical,parasitics,frozen,structure -j 2``:

.. list-table::
   :header-rows: 1

   * - check
     - run A (``build/signoff/eco-new``)
     - run B (``build/signoff/eco-small``)
     - run C (``build/signoff/eco-final``)
   * - structure, frozen
     - pass
     - pass
     - pass
   * - equiv
     - pass (27,149 registers)
     - **fail** (4 registers)
     - pass (6 of 6 items)
   * - slack
     - met: setup +7.3 ps func SS, hold +4.9 ps func FF
     - met: setup +19.5 ps, hold +19.8 ps
     - met: setup +16.8 ps func SS, hold +19.9 ps func FF
   * - electrical
     - **fail**: ``port_buffers``, 11 ports
     - **fail**: slew at SS, 4 pins, worst 0.3218 ns against 0.32
       (``eco2_cell_34/A3``)
     - pass: 0 pins over slew (worst 0.2715 ns), 0 ports without a buffer
   * - parasitics
     - **fail**: 31 nets partly extracted
     - pass
     - pass: 0 of 143,874 loaded nets

On run C every item of these six checks passes. ``slack``,
``electrical`` and ``parasitics`` still end as failed, because the pending
rows ``gavle_l2-eco:slack``, ``gavle_l2-eco:electrical`` and
``gavle_l2-eco:parasitics`` match nothing any more, and sign-off asks for
their removal. Sign-off's ``frozen`` check counts 15,236 cells added, 6,450
removed, 132 resized, 55 moved and 33,780 nets routed again on run C. Run
A's sign-off was once stopped for lack of memory and run again whole.

Own checks, run step by step as ``make eco-checks`` lists them:

.. list-table::
   :header-rows: 1

   * - check
     - run A
     - run B
     - run C
   * - ``eco-targets``
     - pass after the chain fix: 15 base instances moved, 93 resized
     - pass: 18 moved, 116 resized
     - pass: 55 moved, 132 resized
   * - ``eco-targets-bad``
     - fails on each bad layout, as it must
     - as run A
     - as run A
   * - ``eco-equiv1``, ``eco-equiv2``
     - **exit 2** (clock-gate copies)
     - **exit 2**
     - **exit 2**
   * - reset-x, scan shift (16 chains), scan shift on a short table
     - pass, pass, fails as it must
     - as run A
     - as run A
   * - clock trees (SS skew), targets (cells, SLVT share)
     - pass (49.5 ps), pass (142,243 cells, 11.7%)
     - pass (51.4 ps), pass (133,527 cells, 11.4%)
     - pass (50.5 ps), pass (141,226 cells, 12.4%)

Not run or not met
------------------

- Run B's stage 1 with the stricter rule for points built from the RTL
  (6,268 cells) has not been laid out, and ``make eco`` from these scripts
  now writes that patch, not run C's.
- ``make eco-equiv1`` and ``make eco-equiv2`` give no answer on any run.
- drc, lvs, routing, power, ir, timing audits, bench, coverage and mutants
  were not run on any of the three revisions.

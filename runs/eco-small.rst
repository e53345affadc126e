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
     - EQUIVALENT (eqcheck exit 0, register by register)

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
     - EQUIVALENT (eqcheck exit 0, register by register)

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

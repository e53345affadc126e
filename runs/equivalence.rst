=====================================
Equivalence of both routed databases
=====================================

The routed netlists that the hand-off views carry are those of the base
layout of commit 3c68df8 (``build/flow``) and of the late-change layout that
``make eco`` builds on it at commit 2944d95, whose ECO scripts are unchanged up to 37e7572 (``build/eco/flow``). Each is
compared with its RTL by two routes:

- Sign-off's ``equiv`` (final netlist against the synthesized one) and
  ``rtl`` (final netlist against the RTL) checks, within the whole sign-off
  run of each revision.
- The equivalence tool's own proof of each routed netlist against its
  synthesized netlist, register by register. For the late change this is
  ``make eco-equiv1`` and ``make eco-equiv2``, which ``make eco-checks``
  runs, one for each of the two stages of the change.

The base is proved by the first route. For the late change, sign-off's
checks were still running when this record was written, and the second
route ended inconclusive on both stages. The late change is therefore not
yet proved equal to its RTL.

Base of 3c68df8
===============

The whole sign-off run of a clean checkout of commit 3c68df8
(``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``, record *Whole
sign-off run of the base, SIGNOFF PASS*) passed both checks, each on 6 of 6
items. Lines as printed:

.. code-block:: text

   signoff 1.6d: gavle_l2 (block, asap7)
   PASS  equiv        6 of 6 items passed, 947 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          6 of 6 items passed, 1378 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   SIGNOFF PASS gavle_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items from the run's ``report.json``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``equiv`` (against the synthesized netlist)
     - ``rtl`` (against the RTL)
   * - port bits
     - the same
     - the same
   * - outputs proved equal
     - 618 of 618
     - 618 of 618
   * - registers' next states, clocks and edges, resets and sets
     - 27,138 of 27,138 each
     - 27,138 of 27,138 each
   * - macro inputs
     - 2,242 of 2,242
     - 2,242 of 2,242

The equivalence tool's own proof was not run on the routed netlist of this
base. Its register-by-register proof would meet the same 450 clock-gate
copies as the late change below, which the synthesized netlist does not
have. This was not tried.

Late change of 37e7572
======================

Sign-off's ``equiv`` and ``rtl`` checks run within the late change's whole
sign-off run (``signoff/gavle_l2-eco.toml``, output in
``build/signoff/gavle_l2-eco``). When this record was written that run had
passed ``lock``, ``size``, ``placement``, ``structure``, ``design``,
``grid``, ``bench`` and ``crossings``, and ``equiv`` and ``rtl`` were still
running, with no result. Their outcome belongs in the record of that run.

The equivalence tool's own proofs of the two stages, run by
``make eco-checks``, both ended with the verdict inconclusive (exit status
2), so neither proved the stage and ``make eco-checks`` failed. Neither
found a difference. The proof pairs every register of the routed netlist
with one of the synthesized netlist, and 450 registers of the routed
netlist have no partner. That is the number of clock-gate copies that the
layout flow of the base makes before the clock tree, one per group of
nearby registers behind a gate: the routed netlist has 504 gate cells and
the synthesized netlist only the 54 of the RTL. The registers that the
tool names are all such copies (``*_leaf<N>``, the first being
``u_bank0.u_rcw.g_line[0].u_line_gate.u_icg_leaf1``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - state elements, synthesized
     - state elements, routed
     - compare points
     - wall time
   * - 1 (``make eco-equiv1``)
     - 27,192
     - 27,642
     - 618 outputs, 2,242 macro inputs
     - 50 s
   * - 2 (``make eco-equiv2``)
     - 27,203
     - 27,653
     - 618 outputs, 2,242 macro inputs
     - 73 s

The state elements are the flip-flops and the gate latches: 27,138
flip-flops and 54 latches in stage 1, which adds no flip-flop, and the
eleven flip-flops of the second change on top of them in stage 2. In each
routed netlist the 450 latches of the copies come on top. The miss stands
in ``signoff/pending`` (``eco_equiv_own``), where sign-off's ``equiv`` check
is named as the proof that stands. That check has not yet given its
result on this layout.

What this does not cover
========================

- Both routes hold ``scan_en`` and ``scan_mode`` at 0 and leave the 16
  ``scan_out`` ports out, because the chains are stitched in the layout
  and the RTL drives ``scan_out`` with 0. The shift path is covered by the
  scan shift simulation instead. It passed on the base's routed netlist in
  the own checks of its whole run (16 chains, lengths 235 to 1,794), and on
  the late change's in ``make eco-checks`` with the chain list that
  ``make eco`` writes (16 chains, lengths 240 to 1,797). The fault of the
  earlier chain list, described below, is mended.
- Glitches on clocks and resets are not looked for, and the clock-domain
  crossings are judged by sign-off's ``crossings`` check, not by these
  proofs.
- These runs prove netlists. Whether the GDS matches the routed netlist is
  sign-off's ``lvs`` check. It passed on the base in its whole run, which
  traced the GDS's metal and vias to the cells' pins and extracted no
  device, because the kit has no LVS deck. On the late change it is part of
  its whole run.

Earlier layouts of 07ba79e (history)
====================================

This section is kept as the record of the layouts of commit 07ba79e. Those
layouts are no longer delivered, and its figures do not describe the
current databases.

The routed netlists of the earlier layouts were proved equal to their RTL
for both revisions: the base layout of commit 07ba79e (``build/flow``)
and the late-change layout that ``make eco`` builds on it at the same commit
(``build/eco/flow``). The layout scripts are unchanged from aeb3bef to
07ba79e, so these are the layouts that the first ECO record describes. Each
database went through two independent routes to its RTL, and every check
passed.

- Sign-off's ``equiv`` (final netlist against the synthesized one) and
  ``rtl`` (final netlist against the RTL) checks, run alone with their own
  output folder:
  ``signoff run signoff/gavle_l2.toml --only equiv,rtl -j 2 --out DIR``, and
  the same with ``signoff/gavle_l2-eco.toml``.
- The equivalence tool, in two steps: the RTL against the synthesized
  netlist, guided by the stages of synthesis, then the synthesized netlist
  against the routed one, register by register. For the base this is
  ``make equiv EQUIV_NETLIST=build/flow/final.v``. The Makefile has no such
  target for the revision, so the same two jobs (``tools/equiv_rtl.job`` and
  ``tools/equiv_layout.job``) were filled in by hand with the revision's
  elaborated RTL, its synthesized netlist and stages, and its routed
  netlist.

Sign-off runs, 07ba79e
----------------------

The DEFs that sign-off read were the ones the views came from (SHA-256 of
``final.def``: base ``9940cfb9``, revision ``2f21e313``). Lines as printed:

.. code-block:: text

   signoff 1.6d: gavle_l2 (block, asap7)
   PASS  equiv        6 of 6 items passed, 262 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          6 of 6 items passed, 394 s
   SIGNOFF PARTIAL gavle_l2 (not signed off): 2 passed; not run: lock, design, bench, ...

   signoff 1.6d: gavle_l2-eco (block, asap7)
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  rtl          6 of 6 items passed, 356 s
   SIGNOFF PARTIAL gavle_l2-eco (not signed off): 2 passed; not run: lock, design, bench, ...

Items from ``report.json``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``gavle_l2``
     - ``gavle_l2-eco``
   * - port bits
     - the same as the synthesized netlist and the RTL
     - the same as the synthesized netlist and the RTL
   * - outputs proved equal
     - 618 of 618
     - 618 of 618
   * - registers' next states, clocks and edges, resets and sets
     - 27,138 of 27,138 each
     - 27,149 of 27,149 each
   * - macro inputs
     - 2,242 of 2,242
     - 2,242 of 2,242

The revision's 27,149 registers are the base's 27,138 and the eleven
flip-flops of the second change.

Equivalence tool, 07ba79e
-------------------------

Both steps ended with the verdict equivalent and exit status 0, with a
checked certificate, and found no difference.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - step
     - base, compare points
     - base, wall time
     - revision, compare points
     - revision, wall time
   * - RTL against synthesized netlist, from reset, state elements free
     - 3,022
     - 106 s
     - 3,022
     - 86 s
   * - synthesized against routed netlist, state elements paired
     - 57,298
     - 15 s
     - 57,320
     - 22 s

The state elements are the flip-flops and the latches of the 54 clock gates
(27,192 in the base, 27,203 in the revision), and every one was paired in the
second step. The compare points include the 618 outputs and the 2,242
macro input pins.

What those runs did not cover
-----------------------------

- Both routes hold ``scan_en`` and ``scan_mode`` at 0 and leave the 16
  ``scan_out`` ports out, because the chains are stitched in the layout
  and the RTL drives ``scan_out`` with 0. The shift path is covered by the
  scan shift simulation instead. It passed on the base's routed netlist. On
  the revision's it failed on chains 1 and 15 with the chain list of
  ``make eco``, which lacks two of the new flip-flops, and passed with them
  added (lengths 240 to 1,797).
- Glitches on clocks and resets are not looked for, and the clock-domain
  crossings are judged by sign-off's ``crossings`` check, not by these
  proofs.
- These runs prove netlists. Whether the GDS matches the routed netlist is
  sign-off's ``lvs`` check, which was not run on these layouts.
- The revision's steps by hand are not reproduced by a make target.

The whole sign-off run on the layout of b6a99da (record *Whole sign-off
run, b6a99da*) had passed ``equiv`` and ``rtl`` on that earlier base
layout, with the same counts as the base of 07ba79e.

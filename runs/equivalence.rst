=====================================
Equivalence of both routed databases
=====================================

The two routed databases of release 1.1 are those that the release 1.1 run
built: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit a44c4d1 with an empty build folder (record *Release 1.1 run:
sign-off of both revisions from one checkout*). The base is
``build/flow``; its final DEF is byte for byte that of the base of commit
3c68df8 and of release 1.0 (SHA-256 ``c8006a7b``). The revision is
``build/eco/flow``, which ``make eco`` builds on it with the ECO script of
a44c4d1 (record *Late changes without lost setup: cause and fix*); its
first stage has the patch of 39 cells of release 1.0 (run record
*Functional ECO with proofs over both whole cones*), and its second stage
sets the scrub flags as release 1.1 states them. Each is
compared with its RTL by two routes:

- Sign-off's ``equiv`` (final netlist against the synthesized one) and
  ``rtl`` (final netlist against the RTL) checks, within the whole sign-off
  run of each revision.
- The equivalence tool's own proof, register by register, of each routed
  netlist against the netlist synthesized from its RTL. For the base this
  is ``make equiv-routed``, which the base's own checks run. For the
  revision it is ``make eco-equiv1`` and ``make eco-equiv2``, one for each
  stage of the change, which ``make eco-checks`` runs together with ``make
  eco-equiv-bad``.

Every proof by the second route below ended with the verdict equivalent
(exit status 0) and a certificate that the tool's checker accepted. The
tool states with each pass the conditions under which it holds:

- A library clock gate is read as the enable of its flip-flops, so the 450
  clock-gate copies of the layout need no partner of their own.
- ``scan_en`` and ``scan_mode`` are held at 0.
- The control rule is off, so glitches on clocks and resets are not looked
  for.
- The 18 macros are compared at their pins alone.

The tool's setup is described in *Tools*, section Equivalence.

``make eco-equiv-bad`` runs the same job on two faulty copies of the
revision's routed netlist and passes only if each ends not equivalent: one
with its first XOR2x2 made an XNOR2x2, and one with the first clock-gate
copy (``u_bank0.u_rcw.g_line[0].u_line_gate.u_icg_leaf1``) given the enable
of a gate of another group.

Base
====

Sign-off's checks in the base's whole run of the release 1.1 run, as
printed:

.. code-block:: text

   signoff 1.6d: gavle_l2 (block, asap7)
   PASS  rtl          6 of 6 items passed, 1922 s
   PASS  equiv        6 of 6 items passed, 2252 s

Both compared only with ``scan_en`` and ``scan_mode`` at 0, and left the 16
``scan_out`` outputs out. Their items: port bits the same; 618 of 618
outputs proved equal; the next states, clocks, edges, resets and sets of
27,138 of 27,138 registers; 2,242 of 2,242 macro inputs.

The equivalence tool's own proof of the routed base (``make
equiv-routed``, in the base's own checks of the release 1.1 run) ended
equivalent. It compared 57,298 points, among them the 618 outputs and the
2,242 macro input pins, and paired every one of the 27,138 flip-flops. The
54 clock gates of the synthesized netlist and the 504 of the routed one
(the originals and their 450 copies) were read as enables.

Revision
========

.. list-table:: Proofs of the equivalence tool in the release 1.1 run's ``make eco-checks``
   :header-rows: 1
   :widths: 34 22 22

   * - proof
     - result
     - compare points, registers paired
   * - stage 1 (``make eco-equiv1``)
     - equivalent
     - 57,298, 27,138
   * - stage 2 (``make eco-equiv2``)
     - equivalent
     - 57,324, 27,151
   * - first XOR2x2 made an XNOR2x2 (``make eco-equiv-bad``)
     - not equivalent (exit status 1), differs at
       ``u_scrub.corr_data_count[0]``
     - 618 outputs, 2,242 macro inputs
   * - clock-gate copy with another enable (``make eco-equiv-bad``)
     - not equivalent (exit status 1), points differ from
       ``u_bank0.u_rcw.g_line[0].data_q[256]`` on
     - 618 outputs, 2,242 macro inputs

Stage 2's 27,151 registers are the base's 27,138 and the thirteen
flip-flops of the second change. Each proof took under a minute. In
release 1.0 the second stage had eleven new flip-flops (57,320 points,
27,149 registers), and the first bad case differed at
``u_scrub.error_word[0]``; in release 1.1 the changed cell is
``_101355_``.

Sign-off's checks in the revision's whole run of the release 1.1 run, as
printed:

.. code-block:: text

   signoff 1.6d: gavle_l2-eco (block, asap7)
   PASS  equiv        6 of 6 items passed, 963 s
   PASS  rtl          6 of 6 items passed, 1020 s

The first ECO stage of 6,268 copied cells (``make eco`` at ddc80a9) was
proved in the same way by an earlier release run of ddc80a9: both stages
equivalent, each bad case not equivalent, and sign-off's ``equiv`` and
``rtl`` checks passed in that revision's whole run, which the machine's
shutdown then cut off before its end.

What this does not cover
========================

- Both routes hold ``scan_en`` and ``scan_mode`` at 0 and leave the 16
  ``scan_out`` ports out, because the chains are stitched in the layout
  and the RTL drives ``scan_out`` with 0. The shift path is covered by the
  scan shift simulation instead. It passed on both routed netlists in the
  own checks of the release 1.1 run: the base's 16 chains, lengths 235 to
  1,794, and the revision's with the chain list that ``make eco`` writes,
  16 chains, 2,054 shift cycles, lengths 240 to 1,798.
- Glitches on clocks and resets are not looked for, and the clock-domain
  crossings are judged by sign-off's ``crossings`` check, not by these
  proofs.
- With clock gates read as enables, a gate stands for the enable of its
  flip-flops, so these proofs do not judge where each clock-gate copy sits
  in the clock tree. The clock tree check and sign-off's timing cover
  that.
- These runs prove netlists. Whether the GDS matches the routed netlist is
  sign-off's ``lvs`` check, which passed in both whole runs of the release
  1.1 run. It traced the GDS's metal and vias to the cells' pins and extracted
  no device, because the kit has no LVS deck.

Late change of 2944d95, before clock gates were read as enables (history)
=========================================================================

The equivalence tool's first proofs of the two stages of the layout of
2944d95 paired registers one to one, and both ended with the verdict
inconclusive (exit status 2), so neither proved the stage. Neither found a
difference. The 450 clock-gate copies that the base's layout makes before
the clock tree had no partner in the synthesized netlist, which has only the
54 gates of the RTL (27,192 and 27,203 state elements synthesized, 27,642
and 27,653 routed). Reading library clock gates as enables, as described at
the top of this record, mended this, and the same layout was then proved
equivalent in each stage.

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

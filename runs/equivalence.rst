=====================================
Equivalence of both routed databases
=====================================

The routed netlists that the hand-off views carry were proved equal to their
RTL for both revisions: the base layout of commit 07ba79e (``build/flow``)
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

Sign-off runs
=============

The DEFs that sign-off read are the ones the views come from (SHA-256 of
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

Equivalence tool
================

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

What this does not cover
========================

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

The whole sign-off run on the layout of b6a99da (``runs/signoff-whole.rst``)
had passed ``equiv`` and ``rtl`` on that earlier base layout, with the same
counts as the base here.

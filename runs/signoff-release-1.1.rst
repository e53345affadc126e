=====================================================================
Release 1.1 run: sign-off of both revisions from one checkout
=====================================================================

Command, in a clean clone of commit a44c4d1 with an empty build folder
(a link to an empty folder on the scratch disk)::

    make signoff SIGNOFF_FLAGS=--record

It started at 00:37 UTC on 2026-12-22 on this machine's 15 cores and
47 GB, with nothing else running on the machine from its start to its end.
What it ran, in order:

1. Synthesis, the base layout to GDS, the base's hand-off views at SS, TT
   and FF, and the pictures (``make views pictures``), 00:37 to 00:56. The
   base's final DEF is byte for byte that of release 1.0 and of 3c68df8
   (SHA-256 ``c8006a7b``).
2. Side by side: the revision's two ECO stages and own checks (``make -k
   eco-checks``, 00:56 to 01:16, exit 0), and the base's own checks and its
   whole sign-off run at six jobs (``make -k signoff-base
   SIGNOFF_JOBS=6``, 00:56 to 03:18).
3. The revision's whole sign-off run at eight jobs (``signoff run
   signoff/gavle_l2-eco.toml -j 8 --out build/signoff/gavle_l2-eco
   --record``), 03:18 to 05:49.

``make signoff`` then printed (``build/signoff-logs/summary.txt``)::

    make signoff: base 0, revision own checks 0, revision sign-off 0; ended 2026-12-22 05:49 UTC, wall 5 h 12 min; machine memory in use at most 38827 MB (at 03:35:48 UTC)

The two audits of the constraints in the base's run (modes func and shift
at SS, one thread each) ran from 01:40 to 03:17 (97 min) and from 01:41 to
03:13 (92 min); the DRC windows ran from 01:17 to 03:12 and the gate-level
simulations ended at 02:54. In the revision's run the audits ran from 03:42
and 03:53 to 05:49 (127 and 116 min), and the DRC windows ended at 05:28.
The audits set the end of both steps (``runs/signoff-time.rst``).

Verdicts
========

- ``gavle_l2``: **SIGNOFF PASS**, 28 checks passed; ``frozen``,
  ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had
  nothing to judge (the base freezes nothing, the kit has no antenna rules,
  no view is rebuilt, no macro is a hardened block, no fault is listed, and
  the figures were written rather than compared).
- Own checks of the base (``make own-checks``): all passed, and each bad
  case failed as it must.
- Own checks of the revision (``make eco-checks``): all passed, and each bad
  case failed as it must.
- ``gavle_l2-eco``: **SIGNOFF PASS**, 29 checks passed
  (``SIGNOFF PASS gavle_l2-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``),
  its goals among them: setup 0.047152 ns (at least 0.044408) and hold
  0.019757 ns (at least 0.019752).

The check lines are in ``runs/signoff-release-1.1.txt``. The figures that
the runs wrote are in ``runs/signoff.csv``. The base's are those of release
1.0 but for the power on the workload run, 158.347 mW against 158.346 mW.

Base
====

Every figure of the base's run equals that of release 1.0
(``runs/signoff-release.rst``): setup +44.4 ps (func SS, 0.044408 ns),
hold +19.8 ps (func and shift FF, 0.019752 ns), IR drop, DRC markers
(92,891 in 14 rules not judged), coverage, the mutant draw with its
survivors 13, 20, 23, 29 and control survivor 95, and the bench goals. Its
own checks gave the same figures as in release 1.0: scan shift of 16
chains (lengths 235 to 1,794), 132,440 cells as placed (SLVT 11.2%), cell
plan 99,576 cells and 27,138 registers, ``clk`` 353.2 to 404.6 ps at SS
(skew 51.3 ps) and 206.3 to 236.3 ps at FF (skew 30.0 ps).

Revision
========

Own checks of the revision (``make eco-checks``): the first stage added 100
cells (68 of the patch, 30 tap buffers, 2 of repair), the second 149 (13
flip-flops); 3 base instances moved (limit 500), 7 resized, 46 removed,
249 added; each new flip-flop on an existing leaf of its clock tree and in
an existing chain; both stages proved equivalent by the equivalence tool,
and both bad cases not equivalent; the four-state reset and the scan shift
of the routed netlist (16 chains, 2,054 shift cycles, lengths 240 to
1,798); 132,643 cells as placed, SLVT 11.2%; ``clk`` 353.2 to 404.6 ps at
SS (skew 51.4 ps) and 206.3 to 236.4 ps at FF (skew 30.0 ps).

.. list-table:: Figures of the revision's run, with the base's of the same run
   :header-rows: 1

   * - figure
     - revision
     - base
   * - setup, worst over modes and corners
     - +47.2 ps (func SS, ``u_bank0.u_lookup.s3_flipped[70]`` to
       ``u_bank0.u_tag.u_macro``)
     - +44.4 ps (func SS, ``mem_fill_valid`` to
       ``u_fill.beat_data[194]``)
   * - hold, worst over modes and corners
     - +19.757 ps (func and shift FF)
     - +19.752 ps (func and shift FF)
   * - goals
     - 9 of 9 passed, setup and hold at least the base's of release 1.0
     - 7 of 7 passed
   * - frozen
     - 9 of 9 items: outline, pins, macros, M8, M9 and the clock tree
       unchanged but for the 13 new flip-flops
     - nothing frozen
   * - static IR drop
     - VDD 1.78%, VSS 2.03%, limit 3%
     - VDD 1.78%, VSS 2.03%
   * - power on the workload run, TT
     - 158.37 mW
     - 158.35 mW
   * - DRC, LVS, routing, equivalence
     - passed; 92,978 markers of 14 rules that stock blocks break too are
       not judged
     - passed; 92,891 such markers
   * - cells as placed, cell area, wire
     - 132,643, 20,914 um2, 1.697 m
     - 132,440, 20,896 um2, 1.694 m
   * - coverage
     - 99.8% of lines (1,255 of 1,257), 99.3% of branches (438 of 441)
     - 99.8% of lines, 99.5% of branches
   * - mutants
     - 27 of 30 over all modules and 19 of 20 in control logic caught
       (survivors 20, 23, 29 and control survivor 96)
     - 26 of 30 and 19 of 20 (survivors 13, 20, 23, 29 and control
       survivor 95)
   * - bench goals
     - read-hit latency 7 cycles; crossbar reads and writes 1000 beats per
       1000 cycles; fill 1000, victim 999
     - the same, victim 998
   * - timed endpoints, exceptions
     - 115,248; 16 exceptions covering 568 endpoints
     - 115,196; 16 covering 556

The worst setup and hold of every mode and corner of both runs stand side
by side in the closure note (section Timing of both revisions by mode and
corner). The machine's memory in use peaked at 38.8 GB at 03:35, while the
revision's run had its timing sessions of the six modes and corners
running (03:22 to 03:40) beside its other checks at eight jobs; it was
above 30 GB from 03:30 to 03:38 and in four samples later.

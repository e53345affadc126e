=========================================================
Release run: sign-off of both revisions from one checkout
=========================================================

Command, in a clean clone of commit 9e11cf5 with an empty build folder
(a link to an empty folder on the scratch disk)::

    make signoff SIGNOFF_FLAGS=--record

It started at 12:24 UTC on 2026-12-21 on this machine's 15 cores and 47 GB.
What it ran, in order:

1. Synthesis, the base layout to GDS, the base's hand-off views at SS, TT
   and FF, and the pictures (``make views pictures``), 12:24 to 12:51. The
   base's final DEF is byte for byte that of 3c68df8 (SHA-256 ``c8006a7b``),
   and ``runs/layout.png`` came out unchanged.
2. Side by side: the revision's layout and own checks (``make -k
   eco-checks``, 12:52 to 13:18, exit 0), and the base's own checks and its
   whole sign-off run at six jobs (``make -k signoff-base
   SIGNOFF_JOBS=6``, 12:52 to 16:08). The revision's final DEF is byte for
   byte the one that ``make eco-checks`` built at c3884b4 and 18ba718
   (SHA-256 ``368ee69d``).
3. The revision's whole sign-off run at eight jobs (``signoff run
   signoff/gavle_l2-eco.toml -j 8 --out build/signoff/gavle_l2-eco
   --record``), 16:08 to 19:08.

``make signoff`` then printed (``build/signoff-logs/summary.txt``)::

    make signoff: base 0, revision own checks 0, revision sign-off 0; ended 2026-12-21 19:08 UTC, wall 6 h 43 min

Other runs shared the machine during step 2: the function checks of both
revisions at later commits (three jobs each, 13:20 to 15:15) and a run of
``.ci/run`` (15:17 to 15:34). The sign-off command's two audits of the
constraints (modes func and shift at SS, one thread each) ran from 13:33
and 13:56 and took about 2 h 15 min each, against about an hour in earlier
whole runs (``runs/signoff-time.rst``); they set the end of step 2.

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
  (``SIGNOFF PASS gavle_l2-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``).

The check lines are in ``runs/signoff-release.txt``. The figures that the
runs wrote are in ``runs/signoff.csv``; the base's are the same as those of
the whole run of 3c68df8, so the file did not change.

Base
====

.. list-table:: Figures of the base's run
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +44.4 ps (func SS, ``mem_fill_valid`` to ``u_fill.beat_data[194]``);
       func FF +228.8 ps; shift SS +449.2 ps
   * - hold, worst over modes and corners
     - +19.8 ps (func and shift FF); +43.9 ps at SS
   * - clocks
     - port skew of ``clk`` 14.0 ps at SS (at most 50); clock slew 28.4 ps
       at TT (at most 60)
   * - static IR drop
     - VDD 1.78% (12.5 mV at ``u_bank0.u_check0``), VSS 2.03% (14.2 mV at
       ``u_bank0.u_check1``), limit 3%
   * - power on the workload run, TT
     - 158.3 mW
   * - DRC, LVS, routing
     - passed; 92,891 markers of 14 rules that stock blocks break too are
       not judged, and the deck ran on 154 of 770 windows
   * - die, core, cells
     - 76,098 um2, core 74,878 um2; 99,558 cells synthesized, cell area
       20,896 um2; 1.69 m of wire
   * - gate-level simulation
     - every bench run passes on the synthesized and the final netlist
       from three random start states and from all ones
   * - coverage, mutants
     - 99.8% of lines (1,226 of 1,228), 99.5% of branches (426 of 428); 26
       of 30 mutants over all modules and 19 of 20 in control logic caught
   * - bench goals
     - read-hit latency 7 cycles; crossbar reads and writes 1000 beats per
       1000 cycles; fill 1000, victim 998
   * - timed endpoints, exceptions
     - about 115,200 endpoints (printed as 1.152e+05); 16 exceptions
       covering 556 endpoints

Mutant survivors of this draw: 13, 20, 23 and 29 over all modules, and
control survivor 95 (the reset value of ``u_hazard.scrub_wait``), which
``runs/mutants.rst`` describes; the draw is not that of 18ba718 and holds
no mutant of ``reserve_entry``.

Own checks of the base: the four-state reset and the scan shift of the
routed netlist (16 chains, lengths 235 to 1,794), the equivalence tool's
proof of the routed netlist against the synthesized one (equivalent), the
floorplan and scan check, cells as placed (132,440; SLVT 11.2%), the cell
plan (99,576 cells, 27,138 registers) and the clock trees (``clk`` 353.2 to
404.6 ps at SS, skew 51.3 ps; 206.3 to 236.3 ps at FF, skew 30.0 ps).

Revision
========

Own checks of the revision (``make eco-checks``): first stage patch 39
cells, second 49 (11 flip-flops); 11 base instances moved (limit 500), 38
resized, 45 removed, 360 added; each new flip-flop on an existing leaf of
its clock tree and in an existing chain; both stages proved equivalent by
the equivalence tool, and both bad cases not equivalent; the four-state
reset and the scan shift of the routed netlist (16 chains, 2,053 shift
cycles, lengths 240 to 1,797); 132,755 cells as placed, SLVT 11.3%; ``clk``
353.2 to 404.7 ps at SS (skew 51.5 ps) and 206.3 to 236.3 ps at FF (skew
30.0 ps).

.. list-table:: Figures of the revision's run
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +26.6 ps (func SS)
   * - hold, worst over modes and corners
     - +19.8 ps (func and shift FF)
   * - frozen
     - 9 of 9 items: outline, pins, macros, M8, M9 and the clock tree
       unchanged but for the 11 new flip-flops
   * - static IR drop
     - VDD 1.78%, VSS 2.04%, limit 3%
   * - power on the workload run, TT
     - 158.4 mW
   * - DRC, LVS, routing, equivalence
     - passed; 93,084 markers of 14 rules that stock blocks break too are
       not judged
   * - cell area
     - 20,924 um2
   * - coverage, mutants
     - 99.8% (1,252 of 1,254) of lines, 99.3% (436 of 439) of branches; 27 of 30 mutants over all modules
       and 19 of 20 in control logic caught (survivors 20, 23, 29 and
       control survivor 96, ``runs/mutants.rst``)
   * - bench goals
     - read-hit latency 7 cycles; crossbar reads and writes 1000 beats per
       1000 cycles; fill 1000, victim 999


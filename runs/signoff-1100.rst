==================================================
Speed grade 1.1 GHz: whole sign-off run and record
==================================================

Command, from the working tree of commit 5128e41 plus the make and
documentation changes up to 95824e6 (none of which the sign-off command
reads but the grade's design description, regenerated from
``design.json``), on the layout of ``make flow-1100`` at 5128e41
(``build/gavle_l2-1100/flow``, final DEF sha256 37caff41d94e...)::

    make SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff-1100-run

that is ``signoff run signoff/gavle_l2-1100.toml -j 6 --out
build/signoff/gavle_l2-1100 --record``. It ran 19:57 to 22:40 UTC on
2026-12-22 (2 h 43 min), beside other work on the machine: the grade's
own checks, pictures and closure figures, a hand-off read-back and a
clean-clone run of ``.ci/run``. The audits of the constraints, modes func
and shift at SS, took about two hours of it, one thread each. Its rows of
``runs/signoff.csv`` were committed in 2ca47e1. The lines of its verdict
are in ``runs/signoff-1100.txt``; the last reads::

    SIGNOFF PASS gavle_l2-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of the report (``build/signoff/gavle_l2-1100/report.json``):

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade
     - base, release 1.2 run
   * - period of ``clk``
     - 909 ps
     - 1,000 ps
   * - worst setup (func SS)
     - +25.6 ps
     - +44.4 ps
   * - worst hold (func and shift FF)
     - +21.2 ps
     - +19.8 ps
   * - static IR drop, VDD and VSS (limit 3%)
     - 2.17% and 2.24%
     - 1.78% and 2.03%
   * - power on the workload run
     - 175.1 mW (macros 137.7, leakage 2.7)
     - 158.3 mW
   * - cells as placed
     - 138,474
     - 132,440
   * - global wire length (sign-off's)
     - 1.714 m
     - 1.694 m
   * - clock skew and mean latency of ``clk`` (sign-off's, SS)
     - 46.3 ps, 357.7 ps
     - not among the recorded figures
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - mutants, all and control
     - 26 of 30, 19 of 20 (survivors 13, 20, 23, 29; control 95)
     - the same
   * - bench goals: read-hit latency, beats per 1,000 cycles
     - 7 cycles; 1000, 1000, 1000, 998
     - the same
   * - die, outline and frozen items
     - 76,098 um2, 218.484 x 348.300 um; ``frozen`` 7 of 7 against the
       base's final DEF
     - 76,098 um2

The base's column is from the release 1.2 record (*Release 1.2 run: the
release bars of both revisions from one checkout*) and the base's rows of
``runs/signoff.csv``.

The grade's own checks passed on the same layout (``make THREADS=4
own-checks-1100``, 20:10 to 20:15): floorplan and scan (48.00% starting
utilization, 16 chains of 27,138 flops), cells as placed 138,474 and SLVT
17.7%, clock trees (``clk`` 331.5 to 390.7 ps, skew 59.2 ps at SS; 193.9
to 227.8 ps, 33.8 ps at FF; limits 424 and 90.9 ps), the shift through
every chain, the four-state reset and the routed netlist's equivalence,
each beside its bad case.

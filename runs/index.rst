====
Runs
====

Each run that decided something has a record beside this table. Setup and
hold are the worst slack in ps (the clock period is 1000 ps, 909 ps in the speed grade's rows); the column
says whose timing it is: the flow's own extracted timing, or the sign-off
command's (all modes and corners unless the row says otherwise). Cells are
standard cells as placed, without macros and fill; cell area is theirs in
um2; die area is in um2. A dash means that the run's record does not give
the figure.

.. list-table::
   :header-rows: 1

   * - run (record)
     - commit
     - stage reached
     - setup (ps)
     - hold (ps)
     - timing by
     - cells
     - cell area (um2)
     - die area (um2)
   * - synthesis at 8 and 4 words a cycle (synth-words-per-cycle)
     - 40be890
     - synthesis
     - -223 (8), -340 (4)
     - -
     - synthesis, ideal clocks
     - 99,576 (8), 94,556 (4)
     - 35,524 (8), 35,112 (4), macros included
     - -
   * - first layout (flow-first-pass)
     - bab2a6d
     - fill
     - +13.5
     - +7.7
     - flow
     - -
     - -
     - 75,256
   * - first sign-off run, stopped at its bound (signoff-first)
     - bc1b8a1
     - sign-off
     - +15.3
     - passed
     - sign-off
     - -
     - -
     - -
   * - power grid (power-grid)
     - b6a99da
     - fill
     - +8.6
     - +2.3
     - flow
     - 122,755
     - 19,940
     - 76,098
   * - whole sign-off run (signoff-whole)
     - b6a99da
     - sign-off
     - +14.4
     - +5.4
     - sign-off
     - 122,755
     - 19,940
     - 76,098
   * - port buffers held (signoff-whole, last section)
     - 9957b01
     - fill
     - +3.2
     - +9.7
     - flow
     - 123,600
     - 20,017
     - 76,098
   * - ECO first pass (eco-first-pass)
     - aeb3bef
     - ECO, final
     - -17.7 (func SS)
     - +8.1
     - sign-off, checks alone
     - 133,934
     - -
     - 76,098
   * - ECO in two stages, base of 07ba79e (eco-small)
     - 05f4716
     - ECO stage 2, final
     - -19.9
     - +10.7
     - flow
     - -
     - -
     - 76,098
   * - trial flow-c1 (closure-base)
     - f20eb4a without the gate copies
     - fill
     - +30.3 (func SS), +31.3 (flow)
     - +21.1 (func FF), +22.2 (flow)
     - sign-off, checks alone; flow
     - 132,014
     - 20,682
     - 76,098
   * - trial flow-c2 (closure-base)
     - f20eb4a
     - fill
     - +44.4 (func SS), +37.6 (flow)
     - +19.8 (func FF), +20.9 (flow)
     - sign-off, checks alone; flow
     - 132,440
     - 20,896
     - 76,098
   * - whole sign-off run of the base (signoff-base)
     - 3c68df8
     - sign-off, SIGNOFF PASS
     - +44.4
     - +19.8
     - sign-off, whole run
     - 132,440
     - 20,896
     - 76,098
   * - ECO run A on the new base (eco-small)
     - 05f4716 with the fixes of 2944d95 in progress
     - ECO stage 2, final
     - +7.3 (func SS)
     - +4.9 (func FF)
     - sign-off, checks alone
     - -
     - -
     - 76,098
   * - ECO run B, small stage 1 (eco-small)
     - as above
     - ECO stage 2, final
     - +19.5 (func SS)
     - +19.8
     - sign-off, checks alone (equiv failed)
     - -
     - -
     - 76,098
   * - ECO run C (eco-small)
     - as above
     - ECO stage 2, final
     - +16.8 (func SS)
     - +19.9
     - sign-off, checks alone
     - -
     - -
     - 76,098
   * - revision by make eco on the new base, whole run (signoff-eco.txt)
     - 2944d95
     - sign-off, SIGNOFF PASS
     - +16.4
     - +19.2
     - sign-off, whole run
     - 139,725
     - 21,754
     - 76,098
   * - ECO with proofs over both whole cones (eco-union)
     - c3884b4
     - ECO stage 2, final
     - +15.7
     - +20.9
     - flow
     - 132,755
     - -
     - 76,098
   * - release run, base (signoff-release)
     - 9e11cf5
     - sign-off, SIGNOFF PASS
     - +44.4
     - +19.8
     - sign-off, whole run
     - 132,440
     - 20,896
     - 76,098
   * - release run, revision (signoff-release)
     - 9e11cf5
     - sign-off, SIGNOFF PASS
     - +26.6
     - +19.8
     - sign-off, whole run
     - 132,755
     - 20,924
     - 76,098
   * - ECO with start targets, tap isolation and confined repair (eco-setup)
     - a44c4d1
     - ECO stage 2, final
     - +37.8
     - +21.5
     - flow
     - 132,643
     - -
     - 76,098
   * - release 1.1 run, base (signoff-release-1.1)
     - a44c4d1
     - sign-off, SIGNOFF PASS
     - +44.4
     - +19.8
     - sign-off, whole run
     - 132,440
     - 20,896
     - 76,098
   * - release 1.1 run, revision (signoff-release-1.1)
     - a44c4d1
     - sign-off, SIGNOFF PASS
     - +47.2
     - +19.8
     - sign-off, whole run
     - 132,643
     - 20,914
     - 76,098
   * - release 1.2 run with the release bars, base (signoff-release-1.2)
     - f53d422
     - sign-off, SIGNOFF PASS (--release)
     - +44.4
     - +19.8
     - sign-off, whole run
     - 132,440
     - 20,896
     - 76,098
   * - release 1.2 run with the release bars, revision (signoff-release-1.2)
     - f53d422
     - sign-off, SIGNOFF PASS (--release)
     - +47.2
     - +19.8
     - sign-off, whole run
     - 132,643
     - 20,914
     - 76,098
   * - speed grade, first placed run at 909 ps (grade-1100-first-place)
     - 661372e
     - detailed placement
     - -62.9 (at 909 ps)
     - +3.4
     - flow, placed, ideal clocks
     - 118,699
     - -
     - -
   * - speed grade, closure attempts 1 to 3 and trial B (grade-1100-closure)
     - 73a0710, c6ba220, 5128e41
     - placement to routing
     - -48.8, -25.2, +25.5 (at 909 ps; run 3 routed)
     - +21.3 (run 3 routed)
     - flow
     - 138,474 (run 3)
     - -
     - -
   * - speed grade, whole sign-off run with --record (signoff-1100)
     - 5128e41 (layout)
     - sign-off, SIGNOFF PASS (--record)
     - +25.6 (at 909 ps)
     - +21.2
     - sign-off, whole run
     - 138,474
     - 21,316
     - 76,098
   * - base laid out again from the mended RTL and derated macro checks,
       whole sign-off run with --record (fill-derate)
     - a16b06b (layout), 602f7e2 (constraints)
     - sign-off, SIGNOFF PASS (--record)
     - +46.2 (flow +38.3)
     - +21.5 (flow +22.0)
     - sign-off, whole run
     - 132,161
     - 20,810
     - 76,098
   * - speed grade laid out again from the same netlist and constraints,
       whole sign-off run with --record (fill-derate)
     - a16b06b (layout), 602f7e2 (constraints)
     - sign-off, SIGNOFF PASS (--record)
     - +19.6 at 909 ps (flow +15.7)
     - +20.7 (flow +21.4)
     - sign-off, whole run
     - 140,510
     - 21,505
     - 76,098
   * - late-change revision on that base, ECO builds 2 and 3 of 3
       (fill-derate; build 1 stopped in its patch script)
     - fd552b7, aae22d1
     - ECO stage 2 routed; own checks failed (build 3)
     - -107.6, -95.7
     - +22.0, +22.0
     - flow, each stage's change report
     - 133,365 (build 3)
     - -
     - 76,098
   * - late-change revision on that base, ECO build 6 with the held
       fill_blocked term and scan inputs found through inverter pairs,
       whole sign-off run with --record (fill-derate)
     - 9c6090c (ECO scripts), c0e8191 (GDS merge)
     - sign-off, SIGNOFF PASS (--record)
     - +46.4 (flow +38.4)
     - +21.5 (flow +22.0)
     - sign-off, whole run
     - 132,437
     - 20,835
     - 76,098
   * - release run of the three levels from one checkout, make signoff
       SIGNOFF_FLAGS=--release (signoff-release-1.3); hand-off read-back
       failed on one tolerance
     - 4cff80b
     - sign-off, SIGNOFF PASS for each level (--release)
     - +46.2, +46.4, +19.6 at 909 ps
     - +21.5, +21.5, +20.7
     - sign-off, whole runs
     - 132,161, 132,437, 140,510
     - 20,810, 20,835, 21,505
     - 76,098
   * - second release run, clean (signoff-release-1.3): release 1.3
     - 90c087c
     - sign-off, SIGNOFF PASS for each level (--release); own checks and
       hand-off read-back passed
     - +46.2, +46.4, +19.6 at 909 ps
     - +21.5, +21.5, +20.7
     - sign-off, whole runs
     - 132,161, 132,437, 140,510
     - 20,810, 20,835, 21,505
     - 76,098


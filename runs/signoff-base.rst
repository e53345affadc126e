===========================================
Whole sign-off run of the base, SIGNOFF PASS
===========================================

Command, in a clean clone of commit 3c68df8 with an empty build folder::

    make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4

It built every stage from synthesis to GDS, the hand-off views and the
pictures, ran the own checks (all passed, each bad case failed as it must)
and then the sign-off command on every check. It took 1 h 53 min of wall
time (06:07 to 08:00 on 2026-12-21), at four jobs because other runs shared
the machine (``runs/signoff-time.rst``). The layout is byte for byte the
trial layout ``flow-c2`` of ``runs/closure-base.rst``.

Verdict: **SIGNOFF PASS** ``gavle_l2``: 28 checks passed; ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing
to judge (the base freezes nothing, the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block, no fault is listed, and the figures
were written rather than compared). The log's check lines are in
``runs/signoff-base.txt``, and the figures in ``runs/signoff.csv``.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +44.4 ps (func SS; func TT +168.5, func FF +228.8)
   * - hold, worst over modes and corners
     - +19.8 ps (func and shift FF)
   * - clock latency and skew of ``clk``
     - 378 ps at SS, skew 31 ps; port skew 14 ps; clock slew 28 ps
   * - static IR drop
     - VDD 1.78% (12.5 mV at ``u_bank0.u_check0``), VSS 2.03% (14.2 mV at
       ``u_bank0.u_check1``), limit 3%
   * - power on the workload run, TT
     - 158.3 mW, 125.4 mW of it in the macros; 7.7 mW clock
   * - DRC, LVS, routing
     - no violation (92,891 markers of 14 rules that stock blocks break too
       are not judged; 154 of 770 windows drawn); LVS traced; router clean
   * - die, core, utilisation
     - 218.484 x 348.300 um (76,098 um2), core 216.324 x 346.140 um; 55.0%
       placed
   * - cells
     - 99,558 synthesized, 132,440 placed, cell area 20,896 um2; 27,138
       registers
   * - coverage, mutants
     - 99.8% of lines, 99.5% of branches; 26 of 30 mutants of all modules
       and 16 of 20 of the control logic killed
   * - bench goals
     - read-hit latency 7 cycles; crossbar read and write 1000 beats per
       1000 cycles; fill 1000, victim 998
   * - timed endpoints, exceptions
     - 115,196 endpoints; 16 exceptions covering 556 endpoints

Mutant survivors of this draw (the command's notes): 13 (the echo of a core
reset, which zero-delay simulation cannot show), 20, 23, 29 (all modules),
91, 95, 105 and 108 (control logic). ``runs/mutants.rst`` lists the earlier
draws' survivors and what was done for each; the survivors of this draw
that are new there are not analysed yet.

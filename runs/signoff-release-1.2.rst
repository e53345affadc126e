=====================================================================
Release 1.2 run: the release bars of both revisions from one checkout
=====================================================================

Command, in a clean clone of commit f53d422 with an empty build folder
(a link to an empty folder on the scratch disk)::

    make signoff SIGNOFF_FLAGS=--release

It started at 12:24 UTC on 2026-12-22 on this machine's 15 cores and 47 GB,
with nothing else running on the machine. ``signoff/pending`` was empty.
What it ran, in order:

1. Synthesis, the base layout to GDS, its views and pictures, 12:24 to
   12:30. The base's final DEF is byte for byte that of releases 1.0 and
   1.1 (SHA-256 ``c8006a7b``).
2. Side by side: the revision's ECO stages and own checks (``make -k
   eco-checks``, 12:30 to 12:40, exit 0) and the base's own checks and
   whole sign-off run at six jobs, 12:30 to 13:25.
3. The revision's whole sign-off run at eight jobs, 13:25 to 14:27.
4. ``make -k handoff handoff-readback-bad``: both revisions' hand-off views
   read back on their layouts, and each read-back's bad input, exit 0.

``make signoff`` printed (``build/signoff-logs/summary.txt``)::

    make signoff: base 0, revision own checks 0, revision sign-off 0, hand-off read-back 0; ended 2026-12-22 14:27 UTC, wall 2 h 3 min; machine memory in use at most 35881 MB (at 13:32:03 UTC)

Verdicts
========

- ``gavle_l2``: ``SIGNOFF PASS gavle_l2: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults``. With ``--release`` the
  ``record`` check compared the run's figures with ``runs/signoff.csv``
  (20 of 20 items passed).
- ``gavle_l2-eco``: ``SIGNOFF PASS gavle_l2-eco: 30 passed; not applicable:
  antenna, rebuilt, levels, faults``, its goals among them (9 of 9: setup
  0.047152 ns and hold 0.019757 ns, at least the base's 0.044408 and
  0.019752 ns), and ``record`` 20 of 20.
- Own checks of both revisions: passed, each bad case failing as it must.
- Hand-off read-back: ``read-back: every figure within its tolerance and
  every port group within its budget``; every bad input failed.

Every figure that both reports give equals that of the release 1.1 run:
setup, hold, power on the workload run (158.347 and 158.372 mW), cells as
placed (132,440 and 132,643), IR drop (VSS 2.03%), DRC markers not judged
(92,891 and 92,978), coverage (99.8% of lines; 99.5% and 99.3% of
branches), mutants (26 of 30 and 27 of 30; control 19 of 20) with the same
survivors. The bench's victim arrival case added since 1.1 moved none of
the bench's figures. The read-back figures equal those of the release 1.1
build (*Gavle-L2 integration notes*, section Read-back of the views).

Time
====

The base's audits of the constraints (modes func and shift at SS, one
thread each) ran 12:42 to 13:23, 40 to 41 minutes, against 92 to 97 in the
release 1.1 run of the same layout; the revision's ran 13:38 to
14:27. The layout build took 6 minutes, against 19. Nothing in the
project's inputs that these steps read changed between the two runs; why
the same steps took under half the time on this machine was not examined.
The check lines of both runs are in ``runs/signoff-release-1.2.txt``.

==================================
Why a whole sign-off run took 4 h
==================================

The whole sign-off run of the layout of b6a99da (``make signoff
SIGNOFF_FLAGS=--record`` at four jobs, ``runs/signoff-whole.rst``) took
4 h 2 min, against about 20 minutes that this machine's notes give for a
whole run of a 90,000-cell ASAP7 block. This record reads the logs and
scripts that the run left in its build folder, names the causes, and gives
the run times before and after the change that the project could make.

Where the time went
===================

Each tool call of the run leaves its command line beside its log, so the
start and end of every call can be read from the two files' times. Of the
478 calls, those that ran side by side ended at 23:41, 1 h 15 min into the
run, with the last DRC window. From then on exactly one call ran at a time
for 2 h 47 min:

.. list-table::
   :header-rows: 1

   * - call (from the run's logs)
     - start
     - minutes
   * - power, then timing of func at FF
     - 23:42
     - 17
   * - static IR drop of VDD
     - 23:59
     - 3
   * - audit of the constraints, mode shift at SS
     - 00:03
     - 61
   * - macros and two routing tiles
     - 01:04
     - 2
   * - audit of the constraints, mode func at SS
     - 01:06
     - 67
   * - static IR drop of VSS, five routing tiles
     - 02:13
     - 15

Cause 1: the size of the routed database
========================================

The sign-off command lets two sessions on the layout run side by side only
while its memory estimate fits 80% of the machine's memory (37.6 GB here).
It estimates 22 bytes for each byte of the routed database for each
session and 60 bytes for each byte for itself. The database that it wrote
from the layout's DEF was 390 MB, so it expected 23.4 GB for itself and
8.6 GB for each session: one session fits, two do not. Every timing, power,
IR and audit session therefore ran alone.

The database was large because of its fill: the DEF held 1,189,667
components, 1,055,956 of them one- and two-site fillers (``FILLER`` and
``FILLERxp5`` of the three thresholds). Without them the same layout's
database is 158 MB (a trial export of the DEF with the fillers left out).
The fill stage now places the kit's decoupling cells first, widest first
(``DECAPx10`` to ``DECAPx1``, 22 to 4 sites), and the narrow fillers only
in the gaps that remain (``fill_cells`` in the layout settings), as the
kit's own flow configuration lists them.

Cause 2: the audit's search from each input port
================================================

The audit of each mode (the ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` checks read its results) searches the paths from each input
port in turn, once before and once after the path exceptions are applied.
The design has 641 inputs, 639 of them not clock sources. A copy of the
run's own audit script, timed per call on the run's database at one
thread, took 2.2 to 3.1 s for each search from an input, whether the port
reached 0 or 276 endpoints, and under 0.4 s for each search to an output:
about 2 x 639 x 2.5 s = 53 minutes a mode. The command groups a bus's bits
into one search only in its early runs. This cause is the command's own:
the port count is the specification's, and no SDC construct, exception or
net of the project's changes it. With the database small enough for
sessions to run side by side, the two modes' audits run at the same time
instead of one after the other.

DRC
===

The ``drc`` check ran 154 windows of the kit's deck, 186 minutes of single
threads in all, 47 minutes of wall time at four jobs. Its time follows the
die's area and the layout's shapes; the fill change removes most filler
instances, whose shapes the deck reads too.

After the change
================

The whole run of the base of 3c68df8 (``runs/signoff-base.rst``) wrote a
routed database of 206 MB from the layout's DEF (337,367 components), and
the command ran up to five timing sessions side by side. The figures below
are read from its logs the same way.

.. list-table::
   :header-rows: 1

   * - part
     - b6a99da, 4 jobs
     - 3c68df8, 4 jobs
   * - whole sign-off run
     - 4 h 2 min
     - 1 h 53 min
   * - six timing sessions (func and shift, SS, TT, FF)
     - one after another, 8 to 10 min each
     - side by side, 06:10 to 06:36
   * - audits of both modes
     - one after another, 61 and 67 min
     - side by side, 56 and 61 min (06:36 to 07:38)
   * - DRC, 154 windows
     - 186 min of single threads, 47 min of wall time
     - 405 min of single threads, 102 min of wall time

Other runs shared the machine during the first 90 minutes of the new run,
at load averages up to 30 on 15 cores, which slowed each call: the DRC
windows took 3.8 min on average then and 0.86 min after 07:40, when the load
fell to about 5. An earlier attempt of the same run at eight jobs was ended
by the kernel's out-of-memory killer while those runs shared the machine;
``make signoff`` therefore still defaults to eight jobs, for a machine that
the run has to itself, and this run was made at four.

What remains is the audits' search from each input port (cause 2), about an
hour for each mode, now side by side, and the DRC windows. Neither is a cause
that the project's inputs can mend. On a machine of its own, the command's
own estimate of this run is the hour of the audits, with DRC and the
mutants beside them.

The release 1.0 run
===================

The release run of 9e11cf5 (``runs/signoff-release.rst``) took 6 h 43 min,
and its base's audits of the constraints took about 2 h 15 min for each
mode. That record put the long audits down to the command. It was not the
command: the same ``make signoff`` from a clean checkout of e355dda, on an
otherwise idle 15-core machine, took 2 h 34 min in all, with the base's
whole sign-off run in 81 min and the revision's in 62 min, and ended with
the same verdicts, figures and final DEFs. During the release run other
runs shared the machine (a continuous-integration run, function checks and
layout runs of later commits), and the audits, which run one thread each,
took the longest of their calls then. The release 1.1 run below was made
with nothing else on the machine.

The release 1.1 run
===================

The release run of a44c4d1 (``runs/signoff-release-1.1.rst``) had the
machine to itself from its start at 00:37 UTC to its end at 05:49 UTC,
5 h 12 min in all. Its parts,
read from its logs and from the times of each call's files:

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - minutes
   * - synthesis, the base layout to GDS, views and pictures
     - 00:37
     - 00:56
     - 19
   * - the revision's ECO stages and own checks, beside the base's run
     - 00:56
     - 01:16
     - 20
   * - the base's own checks and whole sign-off run, six jobs
     - 00:56
     - 03:18
     - 142
   * - in it: audits of the constraints, func and shift at SS
     - 01:40, 01:41
     - 03:17, 03:13
     - 97, 92
   * - in it: DRC, 154 windows
     - 01:17
     - 03:12
     - 115
   * - the revision's whole sign-off run, eight jobs
     - 03:18
     - 05:49
     - 151
   * - in it: audits of the constraints, func and shift at SS
     - 03:42, 03:53
     - 05:49, 05:49
     - 127, 116
   * - in it: DRC, 154 windows
     - 03:38
     - 05:28
     - 110

The machine's memory in use peaked at 38.8 GB of its 47 GB at 03:35
(``memory.txt`` of the run, sampled every 30 s), while the revision's six
timing sessions ran; during the base's run, with the revision's ECO and
own checks beside it, the peak was 29.1 GB.

With nothing else on the machine, each audit took 92 to 127 minutes, not
the 2 h 15 min of the release 1.0 run, so the long audits of that run came
from the other runs that shared the machine, as the repeat of e355dda
showed. They still set the end of each whole run: each starts about 25
minutes into its run, after the timing sessions, and runs on one thread
for one and a half to two hours while the other checks end beside it. The
revision's audits took longer than the base's; its DRC windows and
gate-level simulations ran beside them at eight jobs, against six in the
base's run, which was not measured as a cause. The two whole runs still
run one after the other: the revision's run alone reached 38.8 GB, the
base's 29.1 GB, and a whole run beside a timing run of the other revision
had reached 36.9 GB, so two whole runs side by side would not be expected
to fit in the machine's 47 GB. That was not tried.
The 5 h 12 min are therefore two audits in a row plus the build, about
five hours as aimed at.

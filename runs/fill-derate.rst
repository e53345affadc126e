=======================================================================
A fill before its command is sent, and the derate of the macros' checks
=======================================================================

Two faults of release 1.2 (*Gavle-L2 design review*, rows F1 and F2) were
mended in the RTL and in the constraints that the base, the late-change
revision and the speed grade share. The base and the speed grade were laid
out again by the unchanged layout scripts, the revision's two late changes
were built again as ECOs on the new routed base, and each level was signed
off again with ``--record``. This record gives the faults, the mends, the
runs and their figures, and the runs that failed on the way.

The fault at the memory port (F1)
=================================

With ``mem_req_ready`` low, a read miss of bank 0 takes tracker 0 and its
command waits at the port. A fill with ``mem_fill_id`` = 0 sent then was
taken in both beats and used as the tracker's fill: the read was answered
with its data before its command had been transferred, the line was stored
with it, and the real fill, 16 cycles after the command, found the tracker
free and was dropped. The *Gavle-L2 interface* (section Fills) promises to
drop a fill for a tracker whose command has not been sent.

Cause: the fill path took a first beat for a tracker in the state sent,
and the command port moved a tracker to that state when its command was
loaded into the ``mem_req_*`` registers, not when its last beat was
transferred, so a tracker counted as sent for as long as its command (or
the second beat of a write-back-and-read) waited at the port.

Mend (commit a16b06b): the state is now called issued (command loaded),
and a tracker counts as sent once it is issued and the port registers no
longer hold its number, which is when the command's last beat has been
transferred, since an issued tracker is never chosen again. Only a sent
tracker takes a first fill beat. The *Gavle-L2 microarchitecture* (Fill
trackers, Fill path) and the interface (Fills, and the row of a fill for a
tracker that a core reset cleared) state this.

A first form of the mend (commit c0f7915) moved each tracker to sent on
the transfer of its command's last beat, through a new state and a compare
of ``mem_req_id`` for every tracker. Its netlist had 99,663 cells and
filled 48.01% of the fixed core, and the floorplan's check (at most 48%)
stopped the layout. The form of a16b06b adds one compare of the fill
beat's id with ``mem_req_id``; synthesis then gave 98,931 cells (98,913
read by the floorplan) and 47.95%, against 99,558 and 48.00% before.

The bench case
--------------

The bench run ``backpressure`` ends with four stray fill cases: each bank,
with a clean miss whose command waits, and with a write-back-and-read whose
first beat is taken while its second beat waits. 20 and 21 cycles after the
read's acceptance the memory sends a fill naming the read's tracker, with
other data, which must be taken in both beats; 40 cycles later the command
is taken and the real fill follows 16 cycles after it. The read must be
answered after the real fill with the memory's data, and the line must read
back the same. The case adds about 730 cycles to the run.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``WORDS_PER_CYCLE`` = 8
     - ``WORDS_PER_CYCLE`` = 4 (``make sim-words4``)
   * - before the mend (bfcea9d)
     - fails: every case answered before its own fill, with the stray
       data, and the reference model's data checks fail
     - fails in the same way (21 failure lines)
   * - c0f7915, a16b06b
     - ``BENCH PASS``
     - ``BENCH PASS``
   * - late-change revision (``eco/`` patches on a16b06b)
     - ``BENCH PASS``
     - ``BENCH PASS``

``make stray-fill-bad`` (in ``make ci``) runs ``backpressure`` on an RTL
copy whose fill path takes a first beat as soon as the command is issued
(``tests/cases/stray_fill_bad.patch``) and requires the failure messages
of the clean and of the write-back-and-read case. A copy of c0f7915 that
counted the first beat of a write-back-and-read as its last passed the
clean cases and failed the write-back-and-read ones.

Not covered by the case: a stray fill in the cycle in which the command's
last beat is transferred (the documents leave that cycle open), a poisoned
stray fill, and a stray fill that arrives while another fill is under way.
The case requires the stray beats to be taken at exactly 20 and 21 cycles
after the read, which holds only while nothing else keeps
``mem_fill_ready`` low.

The first whole run of the base with the case (07:12 UTC) was stopped
after 10 minutes: the bench then handed its own ``WORDS_PER_CYCLE`` to the
slice as a parameter, which sign-off's design check refuses (``bench/
parameters``) and with which its gate-level and mutant benches do not
build. The bench now instantiates the slice with its defaults, and a run at
four words a cycle takes an RTL copy with that default.

The derate of the macros' checks (F2)
=====================================

The *Gavle-L2 specification* (section Memories) adds 10% to the
typical-only macros' timing: 55 ps of setup and hold for their 50. The
constraints derated the macros' clock-to-output arcs with ``-cell_delay``
only, which leaves the setup and hold checks at 50 ps. Every mode of the
base and of the speed grade (``constraints/`` and
``constraints/gavle_l2-1100/``; the revision uses the base's) now derates
the check arcs of the three typical-only masters by 1.10 early and late
(commit 602f7e2). The flow's detailed-placement report of the base shows
the write-data pins of ``u_bank0.u_tag.u_macro`` required at 915 ps: 1,000
less 30 ps of uncertainty and 55 of setup.

Every figure of a path that ends at a macro pin rests on the macros'
typical-only views and is an estimate, as the sign-off command's notes
say. No worst setup or hold figure of the three levels below ends at a
macro pin.

Layouts
=======

The layout scripts and settings are those of release 1.2 and of the speed
grade's sign-off; the netlist and the constraints changed. ``make THREADS=8
flow-final`` and ``make THREADS=8 flow-1100`` ran side by side, 06:13 to
06:37 UTC; later calls of make built both again after a change to the
tools' make include, byte for byte the same (the base's final DEF
``546acd68`` in each build and in its sign-off run).

.. list-table::
   :header-rows: 1

   * - figure
     - base, release 1.2
     - base, a16b06b
     - speed grade, 5128e41
     - speed grade, a16b06b
   * - synthesized cells
     - 99,558
     - 98,913 (sign-off's count)
     - 99,558
     - 98,913
   * - flow's routed setup, hold (ps)
     - -
     - +38.31, +21.99
     - +25.5, +21.3
     - +15.71, +21.36
   * - sign-off setup, hold (ps)
     - +44.408, +19.752
     - +46.185, +21.519
     - +25.6, +21.2
     - +19.646, +20.717
   * - cells as placed, SLVT share (own check)
     - 132,440, 11.2%
     - 132,161, 10.8%
     - 138,474, 17.7%
     - 140,510, 17.0%
   * - ``clk`` tree at SS, insertion and skew (own check)
     - 353.2 to 404.6 ps, 51.3 ps
     - 336.5 to 388.4 ps, 51.9 ps
     - 331.5 to 390.7 ps, 59.2 ps
     - 358.3 to 414.3 ps, 56.0 ps (limit 424 ps)
   * - ``clk`` tree at FF (own check)
     - 206.3 to 236.3 ps, 30.0 ps
     - 195.5 to 227.3 ps, 31.9 ps
     - 193.9 to 227.8 ps, 33.8 ps
     - 217.4 to 251.4 ps, 34.0 ps
   * - final DEF (SHA-256)
     - ``c8006a7b``
     - ``546acd68``
     - ``37caff41``
     - ``b2c557a8``

The base's own checks (``make -k own-checks``) and the grade's (``make -k
own-checks-1100``) passed, each bad case failing as it must.

Late-change revision
====================

The revision's two late changes are ECO stages on the base's routed
database (``make eco``). On the base of a16b06b the first four builds
failed; the fifth found the cause, and the sixth built a revision that
passes its own checks and signs off.

1. ``--union-proof``, as for release 1.2 (06:27 to 07:59 UTC): stopped in
   the patch script of stage 1 after 92 minutes. Its proofs that a changed
   point's net computes the changed RTL's function ran into their 60 s
   limit one after another on the tracker state points (``u_hazard.state``,
   36 of the 237 changed points); one such miter, 6,716 variables and
   52,492 clauses, had no answer after 5 minutes when run alone.
2. ``--reference-seconds 5`` (fd552b7), 08:00 to 08:53: stage 1's patch had
   1,015 cells and 376 gates of the changed RTL for 23 points; those gates
   are the RTL's own AND and XOR graph, and put chains of up to twelve AND
   gates between ``mem_req_ready`` and ``u_hazard.state``. The repairs
   ended stage 1 at -107.80 ps (start +38.25 ps), stage 2 at -107.55 ps.
3. ``--reference-seconds 0`` (aae22d1, every changed point patched from
   the changed netlist's cone), 08:58 to 09:09: stage 1's patch had 1,151
   cells; stage 1 added 2,059 cells, moved 9 base cells, resized 89 and
   ended at -95.67 ps, stage 2 at -95.69 ps. ``make eco-checks`` failed:
   neither stage equal to its RTL's netlist (a difference at
   ``u_bank1.u_lookup.s2_id[0]``), one new flip-flop of stage 2 not feeding
   the scan input it should, and the shift through chain 0 failing.
4. By hand in its own folder (``ECO_CUTS_1=u_hazard.fill_blocked``), 09:32
   to 09:45: the stall term patched at every reader's inputs, 2,376 patch
   cells; the router left 1,296 violations and the layout stage stopped at
   extraction on 391 layout faults (RCX-0577).

Cause. Builds 1 to 3 patched 521 registers that the change does not touch
but whose netlists differed in simulation (0 on release 1.2's base). The
guess of the earlier record, that the two syntheses chose differently
where the RTL leaves a value open, is wrong: a copy of the patch script
(outside the repository) compared both netlists with the changed RTL's
elaborated reference on the same samples, and all 520 register points
differed where the reference's value is defined, and in each of them the
patched base was wrong and the changed netlist right. On one such sample
the old stall term was 1, both scrub line matches 0 and ``fill_blocked[1]``
1, and the new stall term 0: the stall term changes through
``fill_blocked`` as well, which reaches it through the fill request and
the bank arbitration. The patch script moved the loads of the four base
nets that compute ``fill_blocked`` whole, but synthesis had merged the
term into some of its readers, which kept its old function.

Mend (af76280). The patch script takes ``--held-term`` for signal bits that
are patched only by holding a term of their old cone at a constant, and its
search for such a term now tries the outputs of the cone's unnamed cells
after its named signals. Stage 1 names both ``fill_blocked`` bits
(``ECO_HELD_1`` in ``flow/eco.mk``); the script holds, for each bank, the
RTL's compare of the scrub location with the fill location (``_36626_``
and ``_36647_`` of the reference) at 0, after a proof that
``fill_blocked`` is then its new function (0), and every reader of the
compare computes its new function. The stall term keeps the held term of
the earlier builds (``scrub_line_match`` at 0).

5. af76280, 12:30 to 12:40 UTC: stage 1's patch had 51 cells, 6 changed
   inputs (the scrub state and tag-valid registers) and 0 untouched
   registers that differ; stage 1 ended at +38.22 ps setup and +22.03 ps
   hold in the flow (start +38.25 and +21.99 ps), stage 2 (83 patch
   cells, 13 new flip-flops) at +38.27 ps. ``make eco-targets`` failed:
   the new flip-flop ``u_ring.flag_toggle_applied``, inserted behind
   ``u_scrub.timer[17]``, drove no scan input, since the repairs of the
   base had put an inverter pair between ``timer[17]`` and the scan input
   of ``u_scrub.corr_tag_count[4]`` and the ECO layout script followed
   only buffers. This is the fault of build 3's scan chain as well.
6. 9c6090c (the script follows buffers and inverters with their parity,
   and stops on a scan input reached through an odd number), 12:47 to
   12:54 UTC: stage 1 at +38.22 ps and +22.03 ps, stage 2 at +38.37 ps
   and +22.03 ps in the flow. ``make eco-targets``: 0 base instances
   moved (limit 500), 10 resized, 39 removed, 315 added, 13 new
   flip-flops each on a leaf of its clock's tree and in its chain.

The own checks of build 6 (``make -k eco-checks``, 12:55 to 12:56) passed:
each stage proved equal to its RTL's netlist by the equivalence tool, and
both faulty copies found not equal; no control output unknown after reset;
the shift through all 16 chains (lengths 240 to 1,797) with its bad case
failing; ``clk`` insertion 336.5 to 388.4 ps and skew 51.9 ps at SS, 195.5
to 227.3 ps and 31.9 ps at FF, the base's; 132,437 cells as placed (RVT
95,783, LVT 22,369, SLVT 14,285), SLVT 10.8%.

Its whole sign-off run (``signoff run signoff/gavle_l2-eco.toml -j 8
--record``, 12:55 to 13:31 UTC, the GDS written by the merge of c0e8191,
which writes no time stamps) ended SIGNOFF PASS with 29 checks passed and
both goals met (below).

The GDS merge now writes no time stamps (c0e8191), so that a rebuild of the
same DEF gives the same file: two merges of the revision's DEF gave the
same SHA-256 (``19a47bbd``).

Sign-off runs
=============

The base's and the grade's runs each had the machine to itself but for the
revision's layout build beside them; the revision's ran beside its own
checks. The check lines of each are in ``runs/fill-derate.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
     - speed grade
   * - command
     - ``signoff run signoff/gavle_l2.toml -j 8 --record``
     - ``signoff run signoff/gavle_l2-eco.toml -j 8 --record`` (``--out build/signoff/gavle_l2-eco``)
     - ``make signoff-1100-run SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
   * - time (UTC)
     - 07:12 to 07:50
     - 12:55 to 13:31
     - 08:00 to 08:34
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``frozen`` 9 of 9, ``goals`` 9 of 9)
     - SIGNOFF PASS, 29 passed (``frozen`` 7 of 7)
   * - worst setup (func SS)
     - +46.185 ps, ``mem_fill_valid`` to ``u_fill.beat_data[207]``
     - +46.398 ps (goal at least +46.185), ``u_fill.victim_owner[4]`` to
       ``u_fill.mem_req_wdata[224]``
     - +19.646 ps at 909 ps, ``u_fill.victim_owner[0]`` to the enable of
       ``u_fill.u_wdata_gate``
   * - worst hold (func and shift FF)
     - +21.519 ps, a scan path in ``u_fill.g_miss[7]``
     - +21.519 ps (goal at least +21.519), the same path
     - +20.717 ps, a scan path in ``u_port.head_data_lower``
   * - static IR drop, VDD and VSS
     - 1.80%, 2.04%
     - 1.80%, 2.04%
     - 2.25%, 2.25%
   * - power on the workload run
     - 157.6 mW
     - 157.6 mW
     - 175.5 mW
   * - synthesized cells (sign-off's count)
     - 98,913
     - 99,161
     - 98,913
   * - coverage, lines and branches
     - 99.8%, 99.5%
     - 99.8%, 99.3%
     - 99.8%, 99.5%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 27 of 30 (one proved equivalent), 19 of 20
     - 26 of 30, 19 of 20

The mutant survivors of the base and of the grade are those of release
1.2: 13, 20, 23 and 29 of all modules and 95 of control logic, with 17 set
aside (*Gavle-L2*, section Open). The revision's draw, on its own RTL,
left 20, 23 and 29 and 96 of control logic, with 17 set aside and 22
(``sweep_done`` of bank 1 stuck at 1) proved equivalent by the sign-off
command.

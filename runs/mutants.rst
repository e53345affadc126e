=======================
Mutants and coverage
=======================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic; the bars are 26 and 14 caught. Three rounds were run, each
followed by better tests (the RTL was not changed for any mutant).

.. list-table::
   :header-rows: 1

   * - round
     - bench commit
     - all modules
     - control logic
     - what changed before it
   * - 1
     - e258b6c
     - 16 of 30
     - passed
     - first bench
   * - 2
     - 162e833
     - 25 of 30
     - 16 of 20
     - every bit of every data word and tag entry in both banks with one,
       two and three errors; dirty victims from every way; write hits
       meeting fills
   * - 3
     - 0d40304
     - 26 of 30
     - 16 of 20
     - a fifth miss to a set with one tracker freed, so the reserved-way
       stall alone must hold it

The first round's survivors were mostly in the correctors, encoders and flag
logic of single instances (for example the flag encoder of word 2 in bank
1), which the bench reached only with errors in a few words. Four survivors
of the last round have no effect that the ports can show:

- a poisoned check word with seven of its eight row checks inverted decodes
  as uncorrectable exactly like the correct one, unless more upsets land in
  that word of the second fill buffer;
- ``fill_free_bank`` bit 0 forced low only in cycles in which every reader is
  gated off;
- the command pointer's order between ready trackers, which the interface
  manual leaves free;
- the ring's echo of a core reset. Its loss is not confined to one copy
  delay. An RTL copy whose core running flag rises without the echo passes
  ``reset_core``, its twelve 4-cycle resets with status reads included, but
  traced in that run the status handshake fell one step out of phase at the
  first short reset and stayed so for thousands of cycles, until a later
  reset happened to put it back in step.
  The ring then took the held bus less than one ``ring_clk`` period after
  the core had reloaded it, 1,767 times in the run (never with the echo). A
  zero-delay simulation still captures one whole value, so no read shows it.
  The project's simulator now checks that rule itself in every bench run
  (specification, section Register ring and clock-domain crossings). A
  checker bound to the four clock gates that load and sample the held buses
  fails any sample within one ``ring_clk`` period of the last load. On an
  RTL copy with the echo synchronizer's output held at 0, ``make sim
  TEST=reset_core`` fails with "ring crossing: the ring side sampled the
  held status bus (u_ring.status_hold) 5.800 ns after the core side loaded
  it, less than one ring_clk period (10.000 ns), at 3628.300 ns", 1,708 such
  samples in the run. The checker starts once both resets have acted and
  counts each sample once; the difference from the trace's 1,767 was not
  traced. The RTL passes all twelve runs with the checker, and so does the
  revision (both ``eco/`` patches applied to copies). Counters added to a
  copy of the checker found no status sample closer than 21.8 ns to its load
  and no configuration sample closer than 12.2 ns in any of the RTL's runs.
  Sign-off's design check refuses a bench that binds into the design
  (``bench/inside``), so the checker is not among the bench files of
  ``design.json``, and 13 stays a survivor of sign-off's mutant check. With
  the three checker files added to those bench files, the function checks
  on the bench files of a104472 (``signoff run signoff/gavle_l2.toml --only
  lock,design,bench,coverage,mutants -j 4``) caught 13 in ``reset_core``
  with the same message and 27 of 30 and 19 of 20 in all (survivors 20, 23,
  29 and control survivor 95), but failed the design check on the two bind
  statements.
  Weaknesses of the checker: its bound of one ``ring_clk`` period is looser
  than the handshake gives (the samples above); it checks a sample after a
  load, not a load after a sample; it keeps its own copy of the ring's
  reset path to know when both resets have acted; and it is bound to the
  clock gate cell that the RTL's gates use (``ICGx1_ASAP7_75t_R``), so a
  netlist with another cell there would not be checked.

Coverage over all twelve runs (sign-off's coverage check, bench commit
162e833): lines 99.8% (1226 of 1228), branches 99.5% (426 of 428).

Draws of the new base and of the revision
=========================================

The whole run of the base from a clean checkout of ddc80a9 (``make signoff
SIGNOFF_FLAGS=--record``, record *Sign-off of both revisions from one
checkout*) caught 26 of 30 mutants over all modules and 16 of 20 in control
logic. The whole run of the revision at 2944d95 (``runs/signoff-eco.txt``)
caught 27 of 30 and 17 of 20. The survivors over all modules are the ones
described above (20, 23 and 29 in both draws; 13, the echo of a core reset,
in the base's). Three control survivors were new in both draws (numbers of
the revision's draw, the base's in brackets), and one more in the base's:

- Survivor 96 (95) sets bit 1 of the reset value of
  ``u_hazard.scrub_wait``, so the wait count of bank 0's scrub tracker
  resets to 2. It has no effect that the ports can show. The count is read
  only by its own increment and by ``scrub_wb_urgent``, which compares it
  with 16. The same reset puts the tracker in its idle state, and in that
  state the first edge without reset loads 0. The two designs therefore
  differ only during a reset and in the cycle after it, where the urgent
  flag is 0 with either value. The equivalence tool proved this on
  ``l2_hazard`` of the revision's RTL (ddc80a9 with both late changes
  applied) in its reset mode, with two ticks of ``rst_n`` low and then every
  input free, ``rst_n`` included: the unchanged module equals a synthesized
  netlist of the mutated one, and that netlist equals the mutated RTL. The
  same job with the reset value 16 failed at ``scrub_wb_urgent[0]``. These
  proof runs are not part of the project's make targets.
- Survivor 106 (105) enables the clock gate of the core's copy of the
  ring configuration always. ``reset_core`` now resets the core inside a
  long ring reset while the ring holds scrubbing off, and expects one scrub
  pass at the default configuration (interface manual, section Core
  reset): with the mutant, ``CORR_TAG_B0`` reads 1 where 64 is expected.
- Survivor 91 of the base's control draw takes the allocation condition
  off the victim flag of fill tracker 11, the last of bank 1 (read from the
  mutated netlist of that draw), so that the flag follows every later tag
  lookup of the bank. A dirty miss on that tracker whose command has not
  yet left then loses its write-back when a later lookup finds an invalid
  victim way, and a read of its victim line is no longer held until the
  fill is written (specification, sections Pipeline and Hazards and stalls;
  interface manual, section Memory port). ``backpressure`` now puts a dirty
  miss on the last free tracker of each bank, holds its command behind
  ``mem_req_ready`` while a miss with no victim is allocated, and then checks
  the command with its write-back and the wait of a read of the victim
  line. An RTL copy with this mutant fails it at cycle 1551 ("commands for
  it 1, write-backs of its set's four dirty lines 0, expected 1 and 1"). The
  earlier bench also failed that copy in the simulator, but only through
  its random traffic; the cause of the difference from sign-off's
  simulator, in which it survived, was not found.
- Survivor 109 (108) inverts ``u_fill.entry_empty[2]``, so bank 1 uses
  one of its two victim buffer entries. ``backpressure`` now holds two
  dirty misses of each bank with ``mem_req_ready`` low and expects their
  four command beats in consecutive cycles, which follows from the two
  victim buffer entries of each bank (specification, section Pipeline) and
  the round robin over ready trackers (microarchitecture, section Fill
  trackers); the interface manual itself sets no spacing between commands.
  With the mutant the beats came at cycles 486, 487, 493 and 494.

Each new case was run with the simulator on the RTL and on a copy with the
mutant applied by hand: the RTL passed and each mutant failed with the
message above. The same bench also removes an ordering race at a core reset
edge: the count of reset edges is now cleared on every clock out of reset,
as the ring's count is. Without that, ``reset_core`` failed on the earlier
bench in a Verilator build of the simulator at one of its short resets,
whose falling edge lands on a clock edge.

The revision's function checks alone on the bench of 2fa54d9
(``signoff run signoff/gavle_l2-eco.toml --only
lock,design,bench,coverage,mutants -j 4``) passed: 27 of 30 and 19 of 20
caught, with survivor 96 left; lines 99.8% (1252 of 1254), branches 99.3%
(436 of 439).

A control survivor of the base's draw at 18ba718
================================================

The base's function checks alone on the bench of 18ba718 (``signoff run
signoff/gavle_l2.toml --only lock,design,bench,coverage,mutants -j 4``)
caught 26 of 30 and 18 of 20. Beside survivors 13, 20, 23, 29 and 95
(above), control survivor 109 of that draw held ``u_fill.entry_empty[2]``
(entry 0 of bank 1's victim buffer empty) at 1 in the choice of the entry
that a granted victim read reserves when no victim arrives in that cycle
(``rtl/l2_fill_victim.sv``, ``reserve_entry``). With it, bank 1 reserves
entry 0 even while entry 0 holds a line and entry 1 is free, and the line
in entry 0 loses its state.

``backpressure`` now ends with a case for each bank (bench commit
8922d53): four dirty misses of one set wait behind ``mem_req_ready`` held
low, so that the first two victims fill both entries and the last two must
be read again; the memory then pauses 12 cycles after each command, so the
third victim sits in entry 0 while the second command waits, and the
fourth victim's read is granted once that command has freed entry 1. Each
dirty line must reach memory once with its own data (the reference model
judges the data) and each miss must be sent once. The case runs last so
that the random traffic before it stays as it was in the project's
simulator.

An RTL copy with this mutant applied by hand failed the new bench in the
project's simulator (a victim line whose data matches no value the line
held, and the RTL's assertion at ``rtl/l2_fill_victim.sv`` line 722) and
in a Verilator build made by hand with the sign-off command's options
(the same assertion at cycle 56,680, inside bank 1's case). The earlier
bench failed that copy in the project's simulator through its random
traffic only, and passed it in that Verilator build, which is how it
survived in sign-off. The RTL passed the new bench in both simulators, and
the revision's bench with both ``eco/`` patches applied passed sign-off's
``bench`` check.

The base's function checks alone at commit 5cc69b8 (``signoff run
signoff/gavle_l2.toml --only lock,design,bench,coverage,mutants -j 3``)
passed: 26 of 30 and 19 of 20 caught, lines 99.8% (1,226 of 1,228),
branches 99.5% (426 of 428). Their draw is not the draw of 18ba718 and
does not hold this mutant, so that run does not show it caught; the
survivors were 13, 20, 23, 29 and control survivor 95 (``scrub_wait``'s
reset value, without effect, above). The revision's function checks alone
at the same commit (``signoff/gavle_l2-eco.toml``, same checks, ``-j 3``)
passed too: 27 of 30 and 19 of 20 caught, survivors 20, 23, 29 and control
survivor 96 (the same ``scrub_wait`` reset value), lines 99.8% (1,252 of
1,254), branches 99.3% (436 of 439).

The bench's random traffic took other paths in the project's simulator
and in sign-off's Verilator build, although its random source is
deterministic: at 5cc69b8, ``backpressure`` ran 84,279 cycles in the one and
53,665 in the other, ``random`` 31,748 and 12,308, and four more runs
differed by up to 260 cycles. A mutant that one simulator's traffic caught
could therefore survive in the other's, as survivors 91 and 109 did. The
causes, all in the bench, found by tracing both simulators cycle by cycle
to the first difference:

- Several calls drew random numbers in more than one argument, and the
  language leaves the order of argument evaluation free (the two simulators
  take opposite orders).
- A 512-bit conditional operator drew a random line for writes as well as
  reads in Verilator, which evaluates both operands.
- The back-pressure stretch count was an ``inout`` argument of a function,
  whose copy back Verilator lost, so no long stretch of ``xbar_rsp_ready``
  or ``mem_req_ready`` low ever started in sign-off's runs.
- The ring driver and the tests that fill its queue acted at the same
  rising edge of ``ring_clk``, a race, and two delays ended exactly on a
  clock edge.

The bench of f315ac9 draws each number in a statement of its own, uses an
if statement for the read's data, passes the count by reference, moves the
ring's queue and inject flag to a falling edge and shortens the two delays.
All twelve runs then took the same number of cycles in both simulators
(``backpressure`` 84,279 and ``random`` 31,748 in both), and the accept,
response, command and fill events of ``backpressure`` and ``random`` traced
in both were the same (16,148 in ``backpressure``). The project's
simulator kept its own cycle counts in every run. The revision's bench
patch follows the same rules from f3a16b2.

The function checks alone at commit f3a16b2 (``signoff run
signoff/gavle_l2.toml --only lock,design,bench,coverage,mutants -j 3``,
and the same with ``signoff/gavle_l2-eco.toml``), with the bench on one path
in both simulators, passed with the same draws and the same survivors as at
5cc69b8: the base caught 26 of 30 and 19 of 20 (survivors 13, 20, 23, 29 and
95), lines 99.8% (1,226 of 1,228) and branches 99.5% (426 of 428); the
revision caught 27 of 30 and 19 of 20 (survivors 20, 23, 29 and 96), lines
99.8% (1,252 of 1,254) and branches 99.3% (436 of 439). The bench's goals
stayed: read-hit latency 7 cycles, crossbar reads and writes 1000 beats per
1000 cycles, fill 1000, victim 998 (base) and 999 (revision).

Weaknesses that stay: concatenations such as ``{random32(), random32()}``
still rely on left-to-right evaluation, which both simulators follow but
the language does not promise; a few resets still change on a falling
``clk`` edge, where nothing samples them; and the bench was traced at the
1.0 ns clock period only.

Release 1.1 run
===============

The release 1.1 run (``make signoff`` from a clean checkout of a44c4d1,
record *Release 1.1 run: sign-off of both revisions from one checkout*)
ran sign-off's mutant check in both whole runs. The base's draw caught 26
of 30 over all modules and 19 of 20 in control logic, with survivors 13,
20, 23, 29 and control survivor 95, as in release 1.0. The revision's draw,
on the RTL with both late changes as release 1.1 states them, caught 27 of
30 and 19 of 20, with survivors 20, 23, 29 and control survivor 96, the
ones described above; no mutant of that draw lies in the scrub flag's new
logic. Coverage of the revision: lines 99.8% (1,255 of 1,257), branches
99.3% (438 of 441).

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

Coverage over all twelve runs (sign-off's coverage check, bench commit
162e833): lines 99.8% (1226 of 1228), branches 99.5% (426 of 428).

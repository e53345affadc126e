==============================
Revision testbench and mutants
==============================

The revision ``gavle_l2-eco`` has its own testbench, the frozen bench with
the bench hunks of the patches in ``eco/`` applied. These runs check that
it covers both late changes and that its new cases fail on RTL with the
rule they test broken. They were made on commit 07ba79e with the patches
of this record, after ``make build/eco/design.json``:

.. code-block:: text

   signoff run signoff/gavle_l2-eco.toml --only lock,design,bench --out build/signoff/eco-bench
   signoff run signoff/gavle_l2-eco.toml --only mutants -j 4 --out build/signoff/eco-mutants-final

The RTL copies named below (with a rule broken, or printing events) were
built and run with the same bench outside sign-off, and are not kept.

New cases
=========

Four cases were added to the revision's bench. The first three cover the
scrub flags where the bench had no case, and the fourth answers a
surviving mutant.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - run
     - case
     - RTL copy with a rule broken
   * - ``reset_core``
     - 26 core resets. After each, bank 1 holds one corrected line at
       location 0, which the scrubber writes back at a time set by
       SCRUB_INTERVAL (120 to 145), while an ERR_CLEAR of both bits is
       written at the eighth ``ring_clk`` edge. STATUS[1] must be set
       exactly when CORR_DATA_B1 is not 0, and both outcomes must occur.
       10 write-backs were kept and 16 cleared, and at interval 136 the
       set and the clear fell in one ``clk`` cycle (seen in a copy that
       printed the event).
     - the clear wins over a set in the same cycle: fails at interval 136
   * - ``reset_ring``
     - ERR_CLEAR[1], a new STATUS[1], then a ring reset alone. STATUS read
       in the first frame after the reset gives 0 or 2, and 2 once the
       copy delay has passed.
     - the flag clear without the rule that the first transfer after a
       reset only sets the reference: fails, STATUS reads 0
   * - ``reset_ring``
     - a second ring reset, and ERR_CLEAR[1] in the first frame after it
       clears STATUS.
     - an ERR_CLEAR[1] written before the transfers agree is ignored:
       fails, STATUS reads 2. A copy that drops a pending clear at any
       load before agreement passes, because the first frame is committed
       after the first load, so that rule is not covered.
   * - ``evict``
     - a dirty miss takes the last tracker of bank 1, and its command waits
       behind a clean one held by ``mem_req_ready`` low. Once another
       tracker of the bank is freed, a miss to a set with an invalid way is
       looked up. The victim must leave with its command and read back from
       memory.
     - tracker 11 reloads its victim-valid bit at every lookup of its bank
       (survivor 91 of the mutant runs): see Mutants

Cases that the bench had already
================================

The patches came with cases for the cancel by a write (``scrub``, 240
writes stepped one cycle at a time across the scrub reads) and by a fill
(``hazard``, ten misses whose fill meets a scrub write-back of the
victim's location). A copy of the revision's RTL that printed each event
was run with the bench to count what these cases meet, and copies with one
rule broken were run to see them fail.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event, in the printing copy
     - count
   * - a write cancels a tracker whose check is still in S3 to S5
     - 7 (``scrub``)
   * - a write cancels a tracker waiting for its write-back
     - 1 (``scrub``)
   * - a write passes S1 one to four cycles after its line's write-back
       was granted
     - 4 (``scrub``), one at each distance
   * - a fill cancels a tracker waiting for its write-back
     - 8 (``hazard``)
   * - a fill cancels a tracker whose check is still running
     - 1 (``hazard``), 1 (``scrub``)
   * - a fill asks four cycles after its location's write-back was granted
     - 2 (``hazard``)

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - RTL copy
     - result
   * - ``scrub_cancel`` without the write term
     - ``scrub`` fails, stale data read after the sweep; ``hazard`` passes
   * - ``scrub_cancel`` without the fill term
     - ``hazard`` fails, the evicted line's data read from the missed
       line; ``scrub`` passes
   * - the scrub write-back granted whatever S1 does
     - ``scrub`` and ``hazard`` fail on the one-access assertion of the
       bank arbiter

Bench run
=========

The bench passes on the revision in Verilator. The lock check fails
because the committed limits file lacks the ``die_area_um2`` goal that the
locked copy holds, which does not depend on these changes.

.. code-block:: text

   FAIL  lock         0 of 1 items passed, 0 s
           fail files: 1 of 1 locked files are missing or changed: signoff/gavle_l2.limits.toml
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 120 s
   figures: bench_read_hit_latency_cycles=7 bench_xbar_read_beats_per_kcycle=1000 bench_xbar_write_beats_per_kcycle=1000 bench_mem_fill_beats_per_kcycle=1000 bench_mem_victim_beats_per_kcycle=999

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - ``reset_core``
     - 63,678
     - 89,678
   * - ``reset_ring``
     - 13,239
     - 24,688
   * - ``evict``
     - 15,970
     - 16,280
   * - the other nine runs
     - unchanged
     - unchanged

The twelve runs took 20.3 s of wall time together (17.1 s of processor
time) on a loaded machine, against the bench's bound of 40 s.

Mutants
=======

Each run draws the same 50 mutants, since the draw follows the RTL, which
the patches of this record do not change. The first run used the bench as
the patches first held it, the second added the flag cases, and the third
the ``evict`` case.

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - survivors
   * - ``build/signoff/eco-mutants-before``
     - 26 of 30
     - 16 of 20
     - 13, 20, 23, 29, 91, 96, 106, 109
   * - ``build/signoff/eco-mutants``
     - 27 of 30
     - 16 of 20
     - 20, 23, 29, 91, 96, 106, 109
   * - ``build/signoff/eco-mutants-final``
     - 27 of 30
     - 17 of 20
     - 20, 23, 29, 96, 106, 109

One mutant of the draw lies in the logic that the late changes add (93,
the fill term of ``scrub_cancel`` held at 0), and ``hazard`` catches it in
every run. Mutant 13 (the ring's echo of a core reset held low) is caught
from the second run on by the set-against-clear trials of ``reset_core``,
but only because without the echo the clear takes effect at another cycle
and the write-backs no longer cross it. No register reads a wrong value,
so this does not test the echo itself (review row C6).

Mutant 91 reloads the victim-valid bit of tracker 11, the last tracker of
bank 1, from every lookup of the bank. A dirty command held in that tracker
while the bank looks up a set with an invalid way then leaves without its
victim, so the dirty line is lost. The bench had no case in which the last
tracker held a dirty command across another lookup. The new ``evict`` case
makes one, with the dirty command waiting behind a held clean one so that
it is formed after the lookup, and catches mutant 91 in the third run. An
RTL copy with the same change fails it: no victim is sent and the dirty
line reads back stale.

The other survivors have no effect that the ports show, or none that a
short test reaches:

- 20, 23 and 29 are the poisoned check word, ``fill_free_bank`` and the
  command pointer's order, as in the base (*Mutants and coverage*).
- 96 sets bit 1 of ``scrub_wait`` during reset. The tracker is idle after
  reset, which clears the count in the first cycle, before any use.
- 106 holds the enable of the core's configuration registers high, so they
  follow the held bus at every cycle instead of at the capture. The core
  then takes each configuration as soon as the ring loads the bus, before
  its request has crossed. That is a fault of the crossing, which a
  zero-delay simulation does not show as a wrong value.
- 109 inverts one bit of the victim buffer's empty vector in the base's
  fill and victim unit, which the late changes do not touch. It was not
  analyzed further here.

What was not run
================

The revision's bench was not run at ``WORDS_PER_CYCLE`` = 4, nor on the
revision's netlists (gate-level check), nor for coverage. The flow of the
revision was not rebuilt for these patches, whose RTL hunks are unchanged.

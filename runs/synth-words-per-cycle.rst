======================================
Synthesis size against WORDS_PER_CYCLE
======================================

The first synthesis of the full RTL gave about twice the planned 50,000
cells, so both accepted settings of ``WORDS_PER_CYCLE`` were synthesized with
the project's script (SS libraries, LVT, RVT and SLVT) and run through the
testbench. The RTL for both settings is commit 40be890; the run at 4 used a
copy with only the default changed.

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - registers
     - area (um2)
     - worst slack before repair (ps)
     - bench
   * - 8
     - 99,576
     - 27,138
     - 35,524
     - -223
     - 12 of 12 pass
   * - 4
     - 94,556
     - 27,142
     - 35,112
     - -340
     - 10 of 12 pass

Workload figures at each setting (targets: latency at most 8, streams at least
990 beats per 1000 cycles):

.. list-table::
   :header-rows: 1

   * - figure
     - at 8
     - at 4
   * - read_hit_latency_cycles
     - 7
     - 8
   * - xbar_read_beats_per_kcycle
     - 1000
     - 1000
   * - xbar_write_beats_per_kcycle
     - 1000
     - 795
   * - mem_fill_beats_per_kcycle
     - 1000
     - 963
   * - mem_victim_beats_per_kcycle
     - 998
     - 878

Four words a cycle saves 5% of the cells, because registers dominate the
count (27,000 flip-flops, 6,900 of them holding write-miss data for the twelve
fill trackers, 3,100 in the response queue and 3,800 in each bank's
read-correct-write pipeline). At 4 a merged write lands in the cycle in which
the same bank's next write reads, so a bank takes one write every five cycles
and three stream targets are missed. The setting stays at 8.

At 4 the ``ecc_tag`` run also fails one check whose timing the bench assumes
for 8 words a cycle (a data finding and a tag finding in one cycle). That
setting is not in use, and the failure is listed here rather than fixed.

Neither setting comes near 50,000 cells. The count was listed as a miss
with this cause until the planned size was corrected to about 100,000
cells synthesized and about 123,000 as placed (*Gavle-L2 specification*,
section Size), which the own cell check now holds.

======================
Gavle-L2 design review
======================

The architecture was reviewed against the requirements before design work.
Each case in rows R1 to R13 and S1 to S6 was worked through the plan step by
step and showed a fault, and its fix now stands in the *Gavle-L2
specification*. Rows R1 to R13 come from the first review and rows S1 to S6
from a second one. Row C1 reviews the later change to how tags are written,
and rows C2 to C8 come from a review of the changed plan. Rows G1 to G4, in
section Speed grade 1.1 GHz, come from the review of the budgets of the
speed grade ``gavle_l2-1100`` (``clk`` at 909 ps) against the requirements
and the base's reports, and each of their runs and checks has run. Rows F1
and F2, in section Faults found after release 1.2, are faults of the
released design.
The last column names the coverage: a testbench run, the code proof
(``model/ols_codes.py``), the Murphi models (``make model``) or the layout
run, and in rows G1 to G4 a layout run, check or sign-off run of the grade.

At RTL freeze (RTL of commit 40be890) these had run and passed: the code
proof; all twelve testbench runs on the RTL; the same runs on the synthesized
and the routed netlist from three random starts and from all ones (sign-off's
gate-level check, which covers R10); the Murphi runs, each of whose
switched-off rules fails with its counterexample; the four-state reset test
on the RTL and the synthesized netlist (R12); the floorplan check and the
placed and routed timing of the first layout run (R11, R13). R3 and S1 are
exercised in the ``hazard`` run, not in ``evict``. C5 (four words a cycle) is
covered only by the bench runs made at that setting, in which ``workload``
and ``ecc_tag`` fail; the design uses eight.


.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With data bits (0,0) and (1,1) in error, bits (0,1) and (1,0) get two
       votes each. A rule that flagged such ties flagged 4,192 of the 4,560
       correctable double errors. A word read as all ones gave every bit
       four votes and passed as corrected.
     - high
     - A word is flagged only when its flipped bits and the checks still
       failing after them number more than two.
     - code proof of both codes, ``ecc_data`` and ``ecc_tag`` with double
       errors and no error response
   * - R2
     - A write to line A stalled in S1 behind the fill tracker of a read miss
       to A. The fill, or the miss's replay, needed S1 too, so both banks
       hung. A fifth miss to a set with four reserved ways blocked the four
       fills in the same way.
     - high
     - Fills, victim reads and scrub write-backs go to the bank arbiter from
       their trackers. Misses are not replayed. Every wait is decided in S1.
     - Murphi pipeline model, ``hazard``
   * - R3
     - Way 2 held line B and a miss to A reserved it. A read of B matched no
       tracker, hit way 2 after the fill and returned A's data. A write to B
       after the victim read was lost.
     - high
     - Trackers keep the victim line until the fill write, and S1 stalls
       requests to it. The victim leaves in the fill's memory command.
     - Murphi models, ``evict``
   * - R4
     - A dirty miss used three transfers on the memory command channel, so
       victim beats reached only 667 per 1,000 cycles.
     - high
     - One write-back-and-read command of two beats.
     - ``workload`` (``mem_victim_beats_per_kcycle``)
   * - R5
     - A tracker lives about 20 cycles at a fill latency of 16, so a miss
       every two cycles needs ten. Eight trackers gave about 800 fill beats
       per 1,000 cycles.
     - high
     - Twelve fill trackers, six a bank.
     - ``workload`` (``mem_fill_beats_per_kcycle``)
   * - R6
     - A scrub read had no line address until S2 corrected the tag. A demand
       write to that line in the next cycle matched nothing, and the later
       scrub write-back undid it.
     - high
     - S1 also stalls on the set in its bank's S2. The scrub tracker takes
       its line at the end of S2.
     - Murphi pipeline model, ``scrub``
   * - R7
     - A dirty victim's read lost the arbiter to a flood of write hits. The
       fill wrote the location first, and the late victim read sent the new
       line to the victim's address.
     - high
     - The victim is read before its command can leave, and victim reads
       rank above demand reads.
     - Murphi pipeline model, ``evict``
   * - R8
     - After a core reset with fills outstanding, a stale fill for tracker 3
       met a new tracker 3 and was returned as its line. A victim cut after
       its first beat made the next command its second beat.
     - high
     - The port ends are reset with the core. A fill naming an inactive
       tracker is discarded.
     - ``reset_core``, ``reset_ring``
   * - R9
     - Three errors in word 3 of a dirty line, then a write to word 0. The
       whole line was re-encoded and word 3 then read back clean. Scrub
       write-backs and victims did the same.
     - high
     - Uncorrectable words that a write does not fully overwrite are stored
       poisoned, and poison crosses the memory port both ways.
     - ``ecc_data``, ``evict``
   * - R10
     - The scrubber decoded never-written locations, 2,048 false
       uncorrectable words per bank per pass, and the counters depended on
       the start state.
     - medium
     - Data words are scrubbed only in valid ways. Every tag set is
       scrubbed.
     - ``scrub`` on the netlist from random and all-ones macro contents
   * - R11
     - The S2 result stalled S1 in the same cycle through the tag macro,
       correction and compare, about 1,108 ps at SS in LVT against 970.
     - medium
     - Every wait is decided in S1 from registered state.
     - layout run (placed timing of the S1 and S2 paths at SS)
   * - R12
     - A synchronous reset on every flip-flop added a gate before each of
       about 11,000 data flip-flops and a reset tree of 15,000 loads, about
       25% more cells.
     - medium
     - Only control state is reset.
     - layout run (cell count at first synthesis), four-state reset
       simulation
   * - R13
     - Two stacks of 126 um and a tag macro of 46.8 um in one column need
       298.8 um of the die height, with no margin left.
     - medium
     - The tag macros stand at the west end of their banks.
     - layout run (floorplan check)
   * - S1
     - A fill rewrote the tag row it had read, one cycle after a write hit
       in another way of the set read the same row. Whichever tag write came
       second undid the other, losing a dirty mark or putting an old tag
       over new data. A scrub tag write raced in the same way.
     - high
     - Fills never write the tag macro. Every tag write comes from S3 and
       is ordered by the same-set stall.
     - Murphi pipeline model, ``hazard``
   * - S2
     - With one tracker free, a read miss took it in S2 while a second
       request to the same bank passed S1 on the old count, then missed with
       no tracker and could be neither held nor replayed.
     - high
     - S1 counts a demand request in S2 as holding a tracker, and also as
       reserving a way of its set.
     - Murphi pipeline model, ``hazard``
   * - S3
     - A tag entry with three errors was re-encoded as valid by a later row
       write. Its line then missed without an error, and its dirty data was
       later written to a wrong address.
     - high
     - Flagged entries never hit, are never victims and are written back
       unchanged. A miss in such a set returns an error and takes no
       tracker. No command leaves before the flag is known.
     - ``ecc_tag``
   * - S4
     - Writes at a 1 KB stride kept one bank's data macros busy every cycle.
       Scrub accesses ranked below demand reads and never ran, and a fill
       waiting behind a scrub tracker held its tracker as long.
     - high
     - A scrub access that has waited 16 cycles, or that a fill waits on,
       ranks above demand reads, at the bank arbiter and at steering.
     - ``scrub``, Murphi pipeline model
   * - S5
     - The address map implied the lower half first and the pipeline the
       critical half first, with no half number in the response. Hits and
       misses could return the halves in different orders.
     - medium
     - Every read returns the lower half first, hit or miss, and fills
       arrive lower half first.
     - ``basic`` (reads with address bit 5 set, hits and misses)
   * - S6
     - After a core reset alone the scrubber ran at its default interval
       while the ring still read back the programmed one, and the reverse
       after a ring reset alone.
     - medium
     - The configuration is copied to the core continuously, and the status
       to the ring.
     - ``reset_core``, ``reset_ring``
   * - C1
     - Change reviewed: a miss writes its new tag in S3 and the fill writes
       data only. Between the two, the tag names the new line over old data.
       Requests to the new or victim line, scrub reads of the location and
       tag writes of the row were worked through. None shows a fault.
     - none
     - None needed. The tracker keeps both lines for the S1 compares until
       its fill write is certain, the fill buffer then keeps the way
       reserved until the write, and the scrubber skips reserved locations.
     - Murphi pipeline model, ``hazard``, ``evict``
   * - C2
     - A fill tracker was held for about 25 cycles at a fill latency of 16:
       allocation, victim read, correction and flags, two command beats,
       two fill beats, the fill write and the free seen in S1. Twelve
       trackers then carried 0.48 misses a cycle, about 960 victim beats per
       1,000 cycles, and scrub slots took more.
     - high
     - A tracker is freed when its first fill beat wins its data slot, and a
       dirty victim is read in the miss's own S3 slot instead of a later
       arbiter slot. Six trackers a bank are kept, and the S1 compares stay
       at 26 lines.
     - ``workload`` (``mem_victim_beats_per_kcycle``)
   * - C3
     - If S2 or S3 could hold, an S3 tag write made while S2 held would
       replace the tag macro's read data, and S2 would compare the wrong
       row, giving a false hit or a wrong tag write.
     - high
     - None needed. No stage after S1 holds, and every data slot is given
       when the request passes S1, so the case cannot arise.
     - pipeline assertions (one data access a bank and cycle, S1 never
       passing into a taken slot), ``hazard``
   * - C4
     - The interface said that hits go on while ``mem_req_ready`` is low,
       but S1 stalls every request to a bank whose trackers are all held.
     - medium
     - The interface now states that every request to such a bank waits,
       hits included, and that later requests wait behind it.
     - ``backpressure``, ``hazard`` (last tracker with hits behind it)
   * - C5
     - At ``WORDS_PER_CYCLE`` = 4 the lower beat left before the flags of
       the upper half existed, so an error in words 4 to 7 was missing from
       the first beat. A read miss answered from its first fill beat would
       miss poison that comes with the second.
     - medium
     - At 4 words a response is written into the queue only once both
       halves are flagged, so the error is on both beats and the first beat
       of a read hit leaves at edge 8. A read-miss answer starts only after
       both fill beats, as the RTL already does at 8.
     - the runs at ``WORDS_PER_CYCLE`` = 4 (planned), ``ecc_data``
   * - C6
     - A core reset of the minimum 4 cycles could pass unseen by the ring
       side's synchronizer. The core would start a new status transfer with
       a reloaded bus while the ring still sampled the old one, and a ring
       read could return a torn value.
     - low
     - The RTL holds each side's running flag low after its reset until
       the other side has sent it back, so the ring sees every core reset
       as a level and drops its copy before the core starts a new transfer.
       The ports are covered, the echo itself is not. An RTL copy without
       the echo passes ``reset_core``, because a zero-delay simulation
       captures the held bus whole even when the core reloaded it under a
       request that the ring had already synchronized.
     - ``reset_core``, which passes. It makes twelve core resets of exactly
       4 ``clk`` cycles, stepped through the status handshake and the
       ``ring_clk`` period (eight fall between two ``ring_clk`` edges),
       with counters above 255 and ring reads of the status registers
       around each. All 36 reads within the copy delay gave the whole value
       before the reset or 0, and every register read 0 once settled. An
       RTL copy whose upper counter byte lags one transfer fails the case.
   * - C7
     - The counters were not defined for a data read made in the same S3
       cycle in which the lookup finds an uncorrectable tag entry.
     - low
     - The data read counts only when the outcome uses it. A request turned
       into an error answer, and a scrub read of a flagged way, count their
       tag entries and no data word. The interface states the rule.
     - ``ecc_tag``
   * - C8
     - The performance streams were given as consecutive lines. A 64-byte
       step meets the same slice line eight times, since address bits [8:6]
       select the slice.
     - low
     - A stream is defined as consecutive slice line addresses
       ``{tag, set, bank}``.
     - ``workload``


Late changes
============

The two late changes (a demand write or fill cancels a pending scrub
write-back, and the sticky scrub flags of STATUS with their clear) were
reviewed against the requirements and against the revision's specification
and interface manual, which are the base documents with the patches in
``eco/`` applied. Rows L1 to L15 give the cases worked through the RTL
patches. One case showed a fault in the RTL: L9, a flag set for a
write-back that a write or fill cancels, although the requirements set it
when the scrubber writes a corrected line back. The second patch now sets
the flag at the write-back's macro write. L7 and L8 are outcomes that the
requirements leave open and that the revision now states, and L15 was a
fault of the revision's documents.

Each case was checked by reading and by the revision's testbench. Where the
table says that a case was met, a copy of the revision's RTL that printed
the event was run with the same bench, and the count is from that run.
Where it says that a copy with a rule broken fails, that copy was run with
the bench and failed as stated, while the revision passes. The runs are
recorded in *Revision testbench and mutants* in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - A demand write passes S1 on the line of a scrub tracker whose check
       is still in S3 to S5. The check ends with a write-back of the line
       it read before the write, which would land after the write's merged
       line.
     - high
     - None needed. The cancel clears the tracker's line, and when the
       check ends the tracker becomes idle without a write-back.
     - ``scrub``: its 240 writes stepped across the scrub reads meet a
       check in flight seven times. A copy without the write term of
       ``scrub_cancel`` fails ``scrub`` with stale data.
   * - L2
     - A demand write meets a tracker that waits for its write-back. If the
       write-back were granted in the cycle in which the write passes S1,
       it would take the write's S3 data slot or land after its merged
       line.
     - high
     - None needed. A write-back that is not urgent is granted only when S1
       takes no slot, and an urgent one blocks S1 of its bank. The one
       access a cycle and the cancel have assertions.
     - ``scrub`` meets the case once. A copy whose arbiter grants the
       write-back whatever S1 does fails ``scrub`` and ``hazard`` on the
       one-access assertion.
   * - L3
     - A write or fill arrives after the write-back has been granted. The
       write-back must land before the write's S3 read and before the fill
       write.
     - high
     - None needed. The write-back writes two cycles after its grant, the
       write's S3 read comes at least three cycles after it and the fill
       write at least four.
     - ``scrub``: writes pass S1 one, two, three and four cycles after a
       grant. ``hazard``: two fills ask four cycles after a grant. Data is
       checked on every later read.
   * - L4
     - A fill asks for the data slot of a location whose scrub tracker
       waits for its write-back or is still checking. The write-back holds
       the evicted line and would overwrite the fill.
     - high
     - None needed. The fill's request cancels the tracker in either state.
       A write-back granted in the same cycle writes one cycle before the
       fill.
     - ``hazard`` meets eight waiting trackers and one check in flight,
       ``scrub`` one check in flight. A copy without the fill term of
       ``scrub_cancel`` fails ``hazard`` with the evicted line's data in
       the missed line.
   * - L5
     - A fill whose second beat is late has its grant withdrawn and asks
       again later. Between the two requests a new scrub check of the
       location could start a write-back of the old line.
     - high
     - None needed. The fill buffer keeps the way reserved until its write,
       and the scrubber checks no data in a reserved way, so no write-back
       starts.
     - reading only. ``scrub`` has late second beats, but none at a
       location with a write-back pending.
   * - L6
     - A fill cancels a tracker in the cycle in which the tracker takes its
       line at the end of S2, so that the capture could make the line valid
       again.
     - medium
     - None needed. The cancel is assigned after the capture and wins, and
       a location with a fill pending is reserved, so its check reads no
       data.
     - reading only
   * - L7
     - A write cancels the write-back and is then answered with an error
       and dropped, because its line's tag entry became uncorrectable after
       the scrub read. The line then keeps its correctable error.
     - low
     - None. It takes a new tag upset within the few cycles between the
       scrub read's S2 and the write's S3, no data is lost, and the next
       read or scrub pass corrects the word.
     - not exercised
   * - L8
     - The requirements let a write proceed instead of stalling behind a
       pending write-back. A write-back that has waited 16 cycles takes the
       next data slot of its bank ahead of S1, so a write to its line waits
       until that write-back is granted, a few cycles at most.
     - low
     - None in the RTL. The wait is the bank's slot order and holds every
       request to the bank alike. The interface manual of the revision
       states it.
     - ``scrub`` checks that no write to a line under scrub is held more
       than one cycle beyond the fastest, but none of its writes meets an
       urgent write-back
   * - L9
     - A scrub check whose write-back a write or fill cancels sets the flag
       although nothing is written back. The interface manual said so only
       for a cancel after the line was loaded.
     - low
     - The flag is now set in the ``clk`` cycle in which the write-back is
       written into the bank's data macros. ``l2_rcw`` notes with the
       write-back buffer whether the check corrected a data word and raises
       ``scrub_wb_repaired`` in the cycle of the write-back's data slot. A
       write-back that a write or fill cancels, before or after its line is
       loaded, gets no slot and never sets the flag. The check's corrected
       words still count in the cycle after the check. The interface
       manual states the rule.
     - ``scrub``: a demand write to the line under scrub presented to S1
       one cycle later in each of nine trials. A write that meets the
       check in S3 to S5 or the first cycle of the wait cancels the
       write-back, counts the word twice and leaves STATUS clear, and a
       later one finds the write-back written and the flag set. A fill to
       the location that asks for its slot in the last cycle before the
       write-back's grant leaves the flag clear, and one in the grant's
       cycle or after it finds it set. ``reset_core``: exactly two of the
       set against clear trials keep the flag with the count cleared (the
       clear in the write's cycle and in the cycle before it), and a
       cancel after a core reset alone, behind the first access after it,
       leaves STATUS 0. ``reset_ring``: a cancelled and a written
       write-back during a ring reset, with STATUS read in the first frame
       after it. On a copy that sets the flag at the check, every cancel
       in these runs fails, and so does the count of the two kept flags.
   * - L10
     - A flag set and ERR_CLEAR[1] take effect in one ``clk`` cycle. If the
       clear won, a repaired line would go unreported.
     - medium
     - None needed. The set is kept, as for the counters.
     - ``reset_core``: 26 core resets, each moving a scrub write-back one
       cycle against an ERR_CLEAR of both bits. Exactly two trials must keep
       STATUS[1] with the count cleared: interval 134, whose macro write
       meets the clear in its cycle, and interval 135, whose write follows
       the clear. A copy in which the clear wins fails the first.
   * - L11
     - Flags after a core reset alone, and a clear written before it.
     - medium
     - None needed. A core reset clears both flags, and the first transfer
       after it only sets the reference of the clear toggles.
     - ``reset_core`` (STATUS[0] set before the reset, 0 after it)
   * - L12
     - Flags after a ring reset alone that follows an ERR_CLEAR[1]. The
       ring's toggle starts again from 0 while the core's stays at 1, so a
       core side that compared the toggles alone would clear the flags.
     - medium
     - None needed. The first transfer after either reset only sets the
       reference.
     - ``reset_ring``. A copy whose flag clear omits that rule fails it.
   * - L13
     - A STATUS read and an ERR_CLEAR[1] in the first ring frame after a
       ring reset. The status copy is not yet valid, and the clear may be
       written before the first transfer has completed.
     - low
     - None needed. The read gives 0 or the flags, and the clear waits in
       the ring until the transfers agree again.
     - ``reset_ring`` (the read gives 0 or the flag, and the flag reads 0
       after the clear). A copy that ignores an ERR_CLEAR[1] written before
       the transfers agree fails it. A copy that drops a pending clear at a
       load before agreement passes, because the first frame is committed
       after the first load, so that rule is not covered.
   * - L14
     - The flag clear also enables the clock gate of the corrected-data
       counter, which is then clocked without an event.
     - low
     - None needed. The counter adds zero in such a cycle.
     - ``scrub`` and ``ring`` (counters read after every ERR_CLEAR[1])
   * - L15
     - The revision's specification and interface manual were the base
       documents, which give the base rules (a write or fill waits on a
       scrub tracker, STATUS reads 0, ERR_CLEAR[1] is ignored) with remarks
       for the revision beside them.
     - medium
     - The patches in ``eco/`` now carry hunks of the specification, the
       interface manual and the microarchitecture manual that state the
       revision's outcomes in place of the base rules, and the revision's
       build copies ``doc/`` with ``rtl/`` and ``tb/``.
     - ``make build/eco/src/patched`` from an empty build folder


Speed grade 1.1 GHz
===================

The plan of the speed grade ``gavle_l2-1100`` was reviewed once against the
requirements and the 1.0 GHz design's reports, for its budgets. Rows G1 to
G4 give the cases that showed a fault, and their fixes stand in the
*Gavle-L2 specification*, section Speed grade 1.1 GHz. The figures of the
base come from the runs that the specification names there.

Each row's run or check has run on the grade's layout (``make flow-1100``
at 5128e41), and each passed; the results stand at the end of its row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The plan's budget table showed 79 ps of room on S2 and left out S3.
       At 909 ps every path between registers loses 91 ps. The S3 tag write,
       +37.3 ps at 1.0 GHz on the base, comes to about -54 ps, the S2 tag
       path into the hazard trackers is among the 100 worst paths of the
       release 1.1 revision, and the base's SS view has a minimum period of
       962.8 ps between registers, 53.8 ps over 909 ps.
     - high
     - The specification gives each worst stage's slack at 1.0 GHz and at
       909 ps. Every endpoint within about 116 ps of slack at 1.0 GHz (91
       ps and the flow's repair margin of 25 ps) needs work. The grade's
       first placed run gives the full table by stage with its endpoint
       counts.
     - the run record of the grade's first placed run at 909 ps (``make
       flow-1100-place``, then ``make stage-slack-1100``), with the table
       by stage and the endpoints of each stage short of zero and of the
       repair margin. Run: record *Speed grade 1.1 GHz: the first placed
       run at 909 ps* (worst -62.9 ps, the tag write and the victim
       select the two worst classes, 159 and 218 endpoints short of zero),
       closed as recorded in *Speed grade 1.1 GHz: closure at 909 ps*.
   * - G2
     - A late clock of 60 ps on the S4 correction registers was to borrow
       from S5. S5 carries the word flags across the die:
       ``u_bank0.u_rcw.g_line.flipped_q`` to ``u_hazard.scrub_state`` is
       one of the 100 worst paths of the release 1.1 revision (+37.4 to
       +54.8 ps), so with the late clock it would come to about -96 to -114
       ps at 909 ps. The S4 line registers also hold the reference register
       of the base's port delays, and the base's 51.3 ps of ``clk`` skew
       leaves 39.6 ps under the grade's 90.9 ps, less than the late clock.
     - high
     - No late clock on S4. A skew plan is used only where the stage report
       shows room in the stage after, and the skew of ``clk`` stays within
       90.9 ps.
     - the grade's clock-tree check, ``scripts/check_clock_tree.py`` with
       the grade's limits (``clk`` insertion at most 424 ps, skew at most
       90.9 ps) on its routed trees at SS and FF, run by ``make
       own-checks-1100``; its setup slack by stage at SS (``make
       stage-slack-1100`` on the routed layout) and its worst slack at SS
       and FF in its whole sign-off run. The stage report reads SS only, so
       slack by stage at FF has no report. Run: no skew plan was used;
       ``clk`` 331.5 to 390.7 ps with 59.2 ps of skew at SS, 193.9 to 227.8
       ps with 33.8 ps at FF (own checks passed); every class at +25 ps or
       more at SS on the routed layout; sign-off setup +25.6 ps and hold
       +21.2 ps.
   * - G3
     - The base's netlist fills 48.003% of the fixed core. One more
       pipeline stage of 256 flip-flops (about 74 um2) gives 48.10%, and a
       synthesis at 909 ps adds area too, so the grade would break the 48%
       starting utilization in the same outline.
     - high
     - The grade starts from the base's synthesized netlist, no larger than
       itself, and buys its speed after placement: sizing, threshold
       voltage up to the 35% SLVT limit, buffering, placement bounds and the
       clock tree. An RTL change gives back the area that it adds.
     - the grade's floorplan check: its floorplan (``flow/floorplan.tcl``)
       reports the starting utilization and stops above 48%, and ``make
       flow-check`` in ``make ci-1100-layout`` holds the placed grade to it;
       the cell plan (``make cell-plan``) of any patched netlist against the
       base's 99,558 cells. Run: starting utilization 48.00% from the
       base's 99,558 synthesized cells, and the floorplan and scan check
       passed (own checks); no RTL patch was made, so no patched netlist
       exists for the cell plan.
   * - G4
     - The locked limits fixed only the die area. A die of 200 x 378 um, or
       the base's die with its memory pins reordered, passed every target
       but would not fit the chip's slot.
     - medium
     - A ``[frozen]`` table in the grade's locked limits, against the base's
       final DEF, keeps the pins, pin order, outline, ports and the M8, M9
       and V8 layers.
     - sign-off check ``frozen`` of ``gavle_l2-1100``, in the grade's whole
       sign-off run (``make signoff-1100-run``). Run: ``frozen`` 7 of 7
       items passed in the grade's whole sign-off run (SIGNOFF PASS).

The review found these budgets to hold: the port budgets (364 + 515 + 30 ps
and 455 + 424 + 30 ps make 909 ps), hold at FF, which does not depend on
the period, the base's ``clk`` tree (404.6 ps of insertion and 51.3 ps of
skew at SS) against 424 and 90.9 ps, the static IR drop (about 2.0 and
2.2% on VDD and VSS against 3%) and the SLVT limit (11.2% used by the
base). The testbench checks most outcomes against bounds rather than exact
cycles, but some of its cases count cycles, for example the command beats
of two dirty misses held by ``mem_req_ready``, which it expects in four
consecutive cycles. Whether every such case still passes with a stage
added to a path was not examined; an RTL change must pass the testbench
unchanged, which would show it.


Faults found after release 1.2
==============================

Two faults of the released base, revision and speed grade were found at
their ports and in their constraints. Both are mended in the RTL and the
constraints that all three levels share, and the base and the speed grade
were laid out again from them, and the late-change revision was built again
on the new base by the ECO scripts, mended for it (record *A fill before
its command is sent, and the derate of the macros' checks*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - With ``mem_req_ready`` low, a read miss takes a tracker and its
       command waits at the port. A fill naming that tracker, sent before
       the command is transferred, was taken as the tracker's fill: the
       read was answered with its data, the line stored it, and the real
       fill later found the tracker free and was dropped. The tracker was
       counted as sent once its command was loaded into the port
       registers, so the same held for the second beat of a
       write-back-and-read. Only a memory fabric that breaks its own rule
       sends such a fill, but the *Gavle-L2 interface* (section Fills)
       promises to drop it.
     - medium
     - A tracker is issued when its command is loaded and counts as sent
       only once the port registers no longer hold its number, which is
       when the command's last beat has been transferred. Only a sent
       tracker takes a first fill beat.
     - ``backpressure``: four stray fill cases (each bank, a clean miss
       and a write-back-and-read), at ``WORDS_PER_CYCLE`` 8 and 4, in the
       base and in the revision. They fail on the RTL before the mend, at
       both settings, and ``make stray-fill-bad`` (in ``make ci``) sees
       them fail on an RTL copy without it.
   * - F2
     - The constraints derated the typical-only macros' clock-to-output
       arcs by 10% but not their setup and hold checks, so every macro
       input was timed against 50 ps where the *Gavle-L2 specification*
       (section Memories) counts 55.
     - medium
     - Every mode of the base, the revision and the speed grade derates
       the macros' check arcs by 1.10 early and late; the layouts were
       repaired against the derated checks.
     - the whole sign-off runs of the base, the revision and the speed
       grade on their new layouts (each SIGNOFF PASS, record above).


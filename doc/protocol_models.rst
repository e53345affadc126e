========================
Gavle-L2 protocol models
========================

The ordering rules of a Gavle-L2 bank are checked in two Murphi models before
the RTL that carries them. The message model (``model/murphi/messages.m``)
follows the transactions between the crossbar, the slice and the memory
fabric. The pipeline model (``model/murphi/pipeline.m``) follows one bank
cycle by cycle, S1 to S6 with its trackers and arbiter. Both are explicit
state models checked exhaustively by rumur at the smallest size at which
requests collide. ``make model`` generates each verifier, compiles it with
``cc -O2 -mcx16``, runs it at four threads and writes the sources, logs and
results to ``build/model/``.

Every rule that the models rely on is a boolean constant at the top of its
model. ``make model`` also runs each model once with one of these rules
switched off, and requires that run to fail with a named check, so that every
check has been seen to fail. All figures below are from ``make model`` on the
project machine (15 cores, four threads used).


Checks
======

Both models check ownership, data, order and deadlock, and the pipeline
model also checks that scrub accesses are not starved. Data values are kept
as the line they belong to and a version, which every accepted write
advances, so a value read from the wrong line or from a stale copy differs
from the expected one.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - kind
     - check
     - meaning
   * - ownership
     - ``one writer per line``
     - at most one agent can still write a line's data: a write hit between
       S2 and S6, a fill tracker of the line, a dirty victim of the line not
       yet in memory, or a scrub tracker holding the line at an unreserved
       location
   * - data
     - ``read returns the last write accepted before it``
     - checked by the crossbar on every read response
   * - data
     - ``write merges into the last write of its line``, ``write miss merges
       into the last write of its line``
     - a merge never starts from a stale copy
   * - data
     - ``victim data is the last write of its line``, ``memory reads the last
       write of the line``
     - memory receives a dirty victim before any read of that line, and the
       data it receives belongs to that line
   * - data
     - ``cached line holds its last write``, ``clean line matches memory``,
       ``line held nowhere else is current in memory``, ``one copy per line``
     - invariants over the tag and data arrays and the memory, checked in
       every state
   * - order
     - ``response overtakes an earlier request to its line``
     - each request records how many earlier requests to its line are
       outstanding when it is accepted, and its response must find none
   * - unexpected message
     - ``response for an id that is not outstanding``, ``fill for a tracker
       that does not wait for one``, ``miss in S2 finds no free fill
       tracker``, ``miss in S2 finds every way of its set reserved``, ``hit
       on a way that a fill reserves``, ``two data macro accesses in one
       cycle``, ``two tag macro accesses in one cycle``, and as built ``miss
       in S3 finds no free fill tracker``, ``command reuses a tracker number
       whose fill is still arriving``, ``dirty command without its victim
       buffered``, ``victim read finds no victim buffer entry reserved``,
       ``fill write from a buffer that is not writing``
     - a message or event arrives in a state that has no transition for it
   * - deadlock
     - no move changes the state (rumur's stuttering check), and ``every
       transaction and tracker can complete`` (liveness)
     - from every reachable state all transactions, trackers and scrub
       accesses can finish; the liveness pass runs on the message model and
       on the three small pipeline configurations
   * - starvation
     - ``demand traffic never passes an aged scrub access``
     - once a scrub read or write-back has waited the aging limit, no demand
       request enters S1 or leaves S1 ahead of it


Message model
=============

The model has three agents joined by four channels.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - message
     - channel
     - content
   * - read, write
     - crossbar to slice, in order
     - id, line, and for a write the new version of the line
   * - read response, write acknowledgement
     - slice to crossbar
     - id, and data for a read
   * - read, write-back-and-read
     - slice to memory, in order, four entries
     - tracker, line, and for a dirty miss the victim line and its data
   * - fill
     - memory to slice
     - tracker and data, in any order among trackers

The slice takes the request at the head of its channel. A hit is answered at
once, and a write hit updates the line and marks it dirty. A miss allocates
a free tracker, chooses any way that no fill reserves, writes the new tag
(dirty for a write) into that way at once and keeps the victim line. A dirty
victim is read before the command leaves, and the command then carries it.
A read miss is answered from the fill, and a write miss merges its data into
the fill and is acknowledged when the fill is written. A fill write waits
while the scrub tracker holds its way. The head request waits while its line
is the line or the victim line of an active tracker, while no tracker or no
way is free, or, for a write, while the scrub tracker holds its line. The
scrubber reads any valid, unreserved way (each read finds a correctable
error) and later writes the same data back. The memory performs each
command whole when it takes it from the channel, victim first, and returns
the fill later.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - size
     - value
   * - sets, ways, lines of the set
     - 1, 2, 3
   * - fill trackers, scrub trackers
     - 2, 1
   * - crossbar ids
     - 3
   * - memory command entries
     - 4

The run ``messages_reset`` adds a core reset in any state. It clears the
slice and both channels together with the crossbar's and memory fabric's
ends, keeps the memory contents and drops the dirty lines. Since a reset
leads to an idle state from anywhere, the liveness check is meaningful only
in the run without it.

Switches: ``VICTIM_LINE_STALL`` (the head request waits on victim lines) and
``ONE_COMMAND`` (the victim leaves in the fill's command; switched off, the
read leaves at allocation and the victim follows as its own write once it
has been read).


Pipeline model
==============

One rule is one clock cycle of a bank. It evaluates every stage from the
registers at the start of the cycle and writes the registers of the next
cycle. The environment acts between clocks: the crossbar offers a request,
the memory returns the fill of any tracker that waits for one, and the
scrubber asks for a scrub read of any location whenever its tracker is idle.
Two choices are left free and made between clocks as well: the victim way of
a miss (any way that no fill reserves, standing for the pseudo-LRU) and the
tracker granted when two trackers of the same class ask in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work in the model
   * - accept
     - the offered request enters the S1 register when it is free; a write
       keeps the port for its second beat, so nothing is accepted in the
       next cycle; a scrub read enters S1 when no request is offered, or
       first when it has aged
   * - S1
     - stall check, tag row read; a leaving request owns the data slot two
       cycles later
   * - S2
     - hit or miss from the row; a write hit on a clean line needs a tag
       write; a miss allocates a fill tracker for its victim way; a scrub
       read gets its line, or releases its tracker when the way is invalid
       or reserved, and may find a tag error
   * - S3
     - tag row write (the only one in the bank); data read for a hit or a
       checked scrub; misses leave the pipeline here
   * - S4
     - scrub result: clean releases the tracker, corrected leaves a pending
       write-back with the data read in S3
   * - S5
     - byte merge of a write hit
   * - S6
     - merged-line write and acknowledgement, or read response

The memory takes a tracker's command in the cycle after it is ready (dirty
victim read, or allocation for a clean victim). Tracker operations (fill
write, victim read, scrub write-back, in that order) take the data slot of
any cycle that no S3 read or S6 write holds, the unused S3 slot of a miss
included. A request leaves S1 only when none of these holds:

* the set equals the set in S2 (for a scrub read in S2 too)
* the set equals the set of a write hit in S3 to S6, or of the tag write in
  S3
* S3 writes the tag macro in this cycle
* S4 holds a write hit, which owns the slot two cycles later
* a fill write, a victim read or an urgent scrub write-back is still waiting
  after this cycle's grant
* (demand) the line is the line or the victim line of an active tracker
* (demand) no tracker is free, or no way of the set is free, counting a
  demand request in S2 as holding one of each
* (demand write) the line is held by a scrub tracker that knows its line

A scrub write-back is urgent when it has waited the aging limit or when a
fill write waits on its location. The aging limit is 2 cycles in the model
in place of 16, to keep the counter short.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - configuration
     - fill trackers
     - crossbar ids
     - scrubber
     - checks
   * - ``pipeline``
     - 2
     - 2
     - yes
     - all but liveness
   * - ``pipeline_one_tracker``
     - 1
     - 2
     - no
     - all, liveness included
   * - ``pipeline_one_id``
     - 2
     - 1
     - yes
     - all, liveness included

Every configuration has one bank of 2 sets by 2 ways, 2 lines a set and one
scrub tracker. Two ids allow one request in the pipeline or a tracker and a
second offered behind it. The one-tracker configuration is the smallest in
which two misses race for the last tracker, since with two trackers and two
ids that race needs a third transaction.

Switches: ``TAG_WRITE_IN_PIPELINE`` (switched off, a miss writes no tag and
the fill reads the row when it writes its data, then writes the row back two
cycles later, which is the scheme of design review case S1),
``COUNT_S2_REQUEST``,
``SCRUB_AGING``, ``TRACKERS_BYPASS_S1`` (switched off, tracker operations
need an empty S1), ``VICTIM_LINE_STALL``, ``S2_SET_STALL_ON_SCRUB`` and
``VICTIM_BEFORE_FILL_REQUEST`` (switched off, the read leaves at allocation,
the victim read ranks below demand reads and the victim follows as its own
write).

The configurations above set ``AS_BUILT`` false and so check the scheme of
the *Gavle-L2 specification*.


Pipeline as built
-----------------

With ``AS_BUILT`` true (the default of the source) the model follows the
*Gavle-L2 microarchitecture*. A miss takes its tracker at the end of S3 and
reads a dirty victim in its own S3 slot. In S5 the victim goes to the victim
buffer entry, or the tracker falls back to a victim read through the arbiter
once the entry is free, and a write miss is acknowledged. The memory takes
ready commands in any order and returns a fill in two beats, the second in
any later cycle. The first beat loads one of two fill buffers and asks for
the data slot three cycles ahead. The tracker is freed by the fill's first
grant, made with the first beat or once the buffer is complete. A grant
whose second beat has not arrived one cycle later is cancelled and asked
for again once the buffer is complete. The S1 stall terms are those of the
microarchitecture, with the tracker count raised by a tracker freed in the
same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - configuration
     - lines a set
     - crossbar ids
     - scrubber
     - checks
   * - ``pipeline_as_built``
     - 2
     - 2
     - no
     - all but liveness
   * - ``pipeline_as_built_one_id``
     - 2
     - 1
     - no
     - all, liveness included
   * - ``pipeline_as_built_scrub``
     - 2
     - 1
     - one access
     - all but liveness

Each has 2 sets of 2 ways, 2 fill trackers, 2 fill buffers and one victim
buffer entry. With the scrubber the full configuration did not finish in
600 seconds (over 100 million states), so the scrub configuration keeps one
crossbar id and lets the scrubber make a single access, of any location at
any time (``SCRUB_ONCE``). One id still lets requests collide, because a
read miss is answered from the first fill beat and a write miss from S5,
while its tracker and fill buffer stay active. The fill buffers and the
victim buffer entries are scalarsets, and a tracker drops its id, write data
and fill data with its first beat, as a buffer drops its tracker number once
the tracker is freed.

Switches, each switched off by one run that must fail:
``FILL_CLAIM_STALL`` (a fill grant holds S1 in the next cycle),
``FILL_AFTER_S3_WRITE_HIT`` (no fill grant while S3 holds a write hit),
``FILL_HOLD`` (S1 holds while a cancelled grant or a complete buffer of a
freed tracker waits), ``BUFFER_RESERVES_WAY`` (a busy fill buffer reserves
its way in S2 and counts in the S1 way check), ``REUSE_AFTER_SECOND_BEAT``
(the memory takes no command for a tracker number whose fill has only its
first beat), ``VICTIM_ENTRY_RESERVED`` (a granted victim read reserves a
victim buffer entry; switched off, it takes any empty entry in S5 and has no
second try, see below) and ``VICTIM_READ_BEFORE_S1`` (a waiting victim read
holds S1).

Victim buffer entries
---------------------

The entry reservation matters only when a granted victim read and another
victim compete for the last empty entry of the bank's victim buffer. That
needs a full buffer, a tracker that fell back to a victim read, and a second
claim on the entry that the first command frees, so with two entries four
dirty misses must be outstanding at once. ``pipeline_as_built_victim_entries``
holds them in one set, at the size of one bank's fill and victim path.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - size
     - value
   * - sets, ways, lines of the set
     - 1, 4, 8
   * - fill trackers, fill buffers, victim buffer entries
     - 4, 2, 2
   * - crossbar ids
     - 1
   * - scrubber
     - no

Every way starts with a dirty line of its own (``DIRTY_START``), as after
the writes that open the bench case, and memory holds the version before
each line's last write. One id is enough, because a write miss is
acknowledged from S5 while its tracker stays active, so three write misses
and a fourth miss of either kind hold four trackers while the memory takes
no command. The memory takes a ready command whenever it chooses, which
covers ``mem_req_ready`` held low for any time. A bank has 6 fill trackers,
but with one set of 4 ways at most 4 are active, and the same configuration
with 6 trackers gave the same 2,923,053 states (run by hand, 208 seconds on
four threads while other jobs shared the machine).

The configuration leaves out, besides what the as-built configurations
leave out:

* every other set, so no miss of another set competes for trackers, fill
  buffers or the arbiter
* the scrubber
* more than one crossbar id, so a read miss holds the id until its
  command is taken and its first fill beat arrives, and of four misses
  behind held commands only the last can be a read (the bench case of four
  read misses has four ids)
* lines that were never cached: every way starts valid and dirty, so the
  first four misses all have dirty victims
* liveness (deadlock is covered by the stuttering check)

The passing run is generated with ``--scalarset-schedules off``, which
drops the permutations of scalarset values that rumur keeps only to print
traces. With them the run did not finish in 300 seconds on four threads
(over 820,000 states, run by hand). The run that must fail keeps them, so
that its trace names each line and way the same throughout. On one thread
it reaches its counterexample after 61,510 states in 65 seconds with them
and in 9 seconds without (runs by hand).

With ``VICTIM_ENTRY_RESERVED`` switched off a granted victim read reserves
nothing. Its line takes an empty entry in S5 as a miss's own victim does,
so an empty entry counts as free for a grant only when no such arrival
takes it in the same cycle, and when none is left the check ``victim read
finds no victim buffer entry reserved`` fails. The model has no second try.
The RTL has one: ``l2_hazard`` sends a tracker whose line no entry took back
to victim read, for a line read in the miss's own S3 and for a victim read
alike. With the reservation a victim read always finds its entry, so the
second try is used only by a miss's own victim.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 10 8

   * - run
     - rule switched off
     - result
     - states
     - seconds
   * - ``messages``
     - none
     - passed
     - 690,436
     - 25
   * - ``messages_reset``
     - none (core reset added)
     - passed
     - 721,248
     - 29
   * - ``pipeline``
     - none
     - passed
     - 12,934,806
     - 200
   * - ``pipeline_one_tracker``
     - none
     - passed
     - 267,522
     - 7
   * - ``pipeline_one_id``
     - none
     - passed
     - 429,345
     - 16
   * - ``messages_no_victim_stall``
     - victim-line stall
     - one writer per line
     - 2,627
     - 0
   * - ``messages_victim_after_fill_request``
     - victim in the fill command
     - victim data is the last write of its line
     - 29,701
     - 1
   * - ``pipeline_original``
     - tags written in S3, S2 request counted
     - line held nowhere else is current in memory
     - 42,026
     - 2
   * - ``pipeline_original_one_tracker``
     - tags written in S3, S2 request counted
     - miss in S2 finds no free fill tracker
     - 169
     - 0
   * - ``pipeline_fill_tag_update``
     - tags written in S3
     - line held nowhere else is current in memory
     - 21,124
     - 0
   * - ``pipeline_no_s2_count``
     - S2 request counted
     - miss in S2 finds no free fill tracker
     - 169
     - 0
   * - ``pipeline_no_scrub_aging``
     - scrub aging
     - demand traffic never passes an aged scrub access
     - 9,235
     - 1
   * - ``pipeline_trackers_through_s1``
     - tracker operations bypass S1
     - deadlock
     - 8,327
     - 1
   * - ``pipeline_no_victim_stall``
     - victim-line stall, tags written in S3
     - hit on a way that a fill reserves
     - 21,128
     - 1
   * - ``pipeline_no_scrub_set_stall``
     - S2 set stall on a scrub read
     - one writer per line
     - 10,231
     - 1
   * - ``pipeline_victim_after_fill_request``
     - victim read before the fill request
     - victim data is the last write of its line
     - 1,542,365
     - 74
   * - ``pipeline_as_built``
     - none
     - passed
     - 9,175,683
     - 152
   * - ``pipeline_as_built_one_id``
     - none
     - passed
     - 586,153
     - 28
   * - ``pipeline_as_built_scrub``
     - none
     - passed
     - 11,835,178
     - 210
   * - ``pipeline_as_built_no_claim_stall``
     - S1 held after a fill grant
     - one writer per line
     - 394
     - 0
   * - ``pipeline_as_built_fill_on_write_hit``
     - no fill grant over an S3 write hit
     - two data macro accesses in one cycle
     - 25,728
     - 1
   * - ``pipeline_as_built_no_fill_hold``
     - S1 held for a freed fill
     - hit on a way that a fill reserves
     - 10,540
     - 1
   * - ``pipeline_as_built_no_buffer_way``
     - fill buffer reserves its way
     - one writer per line
     - 728
     - 0
   * - ``pipeline_as_built_early_reuse``
     - tracker reuse after the second beat
     - command reuses a tracker number whose fill is still arriving
     - 790
     - 0
   * - ``pipeline_as_built_victim_read_after_s1``
     - victim read holds S1
     - two data macro accesses in one cycle
     - 1,087,092
     - 74

A run that must fail runs on one thread and stops at its first
counterexample, so that its trace is the shortest and the same each time.
With the fill's own tag update, the fill races are found first, so
``pipeline_fill_tag_update`` and ``pipeline_no_victim_stall`` list their
first 100 counterexamples instead. The victim-line failure must be among
them when its stall is off and absent when it is on. Without the fill hold a
write hit on the held line breaks the writer count first, so
``pipeline_as_built_no_fill_hold`` lists 100 counterexamples as well, among
which the hit on the reserved way must be. The as-built runs that must fail
keep one id and no scrubber, ``pipeline_as_built_victim_read_after_s1``
also has 3 lines a set (see below), and
``pipeline_as_built_no_entry_reservation`` has the size of
``pipeline_as_built_victim_entries``. Generating and
compiling a verifier takes 9 seconds for the message model and 19 for the
pipeline model, and ``make model`` took 9 minutes 19 seconds in all before
the as-built runs were added. Those were run one at a time with the recipe
of ``make model``. They take 390 seconds for the three that pass and
76 seconds for the six that must fail, besides generating and compiling
each verifier, and the whole of ``make model`` has not been run with them.

The pipeline model was also run by hand with ``VICTIM_LINE_STALL`` alone
switched off. It passed, with 23,081,605 states in 382 seconds, which is too
long for ``make model``.


Counterexamples
===============

Each trace below is the one printed by its run, cut to the events that
matter. Cycles count clock rules from the first acceptance. Each becomes a
directed sequence in the named testbench run.

Tags written by the fill (review case S1)
-----------------------------------------

``pipeline_fill_tag_update`` finds two fills of one set whose row
read-modify-writes overlap: fill A reads the row and writes its data in
cycle c, fill B reads the row in c+1 and writes it in c+3 without A's tag,
so A's write-miss data is lost. ``pipeline_original`` finds the scrubber
form: a scrub read leaves S1 in c+1 between the fill's row read and its row
write, and its tag correction in c+3 invalidates the filled way. The write
hit form of the review case is 44 of the first 400 counterexamples of the
``pipeline_fill_tag_update`` configuration (run by hand with
``--max-errors 400``)::

  c     fill F (set 1, way 0) writes its data and reads the row
  c     write X (set 1, tag 1) in S2 hits way 1, which is clean
  c+1   X writes the row from its own read: way 1 dirty
  c+2   F writes the row it read in c: way 1 clean again
  c+4   X writes its line in S6; way 1 is clean and differs from memory
        -> invariant "clean line matches memory" failed

With tags written only in S3 these runs pass. Bench run ``hazard``: a clean
line X and a miss to another line of its set whose fill is held by the
memory model, then a write to X issued 0 to 4 cycles before the first fill
beat, then a miss that evicts X and a read of X. Bench run ``ecc_tag``: a
correctable upset in the tag row of a set with a write-miss fill in flight,
a scrub read of that set, then a read of the filled line.

Last fill tracker (review case S2)
----------------------------------

``pipeline_no_s2_count``::

  cycle 1   read A (set 1) in S1; the one tracker is free
  cycle 2   A misses in S2 and takes the tracker; read B (set 0) passes S1
            on the registered count, since the sets differ
  cycle 3   B misses in S2 with no tracker free
            -> miss in S2 finds no free fill tracker

With the S2 request counted, the one-tracker configuration passes, liveness
included. Bench run ``hazard``: five trackers of bank 0 held by misses whose
fills the memory model delays, then two read misses of bank 0 to different
sets in consecutive cycles; both must be answered.

Scrub starvation (review case S4)
---------------------------------

``pipeline_no_scrub_aging``::

  cycle 0   the scrubber asks for a scrub read of (set 1, way 0)
  cycle 1   read A (set 1) is in S1; read B is accepted behind it, ahead of
            the scrub read
  cycle 2   A misses in S2 and B waits in S1; the scrub read has now waited
            2 cycles and is aged
  cycle 4   B leaves S1, and read C is accepted ahead of the aged scrub read
            -> invariant "demand traffic never passes an aged scrub access"
               failed

With aging, no demand request passes an aged scrub access. Bench run
``scrub``: a write-hit stream at a 1 KB stride over sets 0 to 31 of bank 0
for 4,000 cycles with a correctable upset in set 40; CORR_DATA_B0 must count
it during the stream, and a miss whose victim is that location must finish.

Trackers behind S1 (review case R2)
-----------------------------------

``pipeline_trackers_through_s1``::

  cycle 1   write A (set 1) in S1
  cycle 2   A misses in S2 and allocates a tracker; a read of A is accepted
  cycle 3   the read of A waits in S1 on the tracker's line
  later     the fill returns; its data write needs S1, which the read holds,
            and no move changes the state -> deadlock

Bench run ``hazard``: a read miss to A followed in the next cycle by a read
and by a write to A, and five misses to one set.

Victim line (review case R3)
----------------------------

In the pipeline the victim-line compare matters only while the fill updates
the tag row itself. ``pipeline_no_victim_stall`` therefore switches off both,
and the scrubber, whose tag races would come first::

  cycle 0   line B (set 1) is clean in way 0
  cycle 1   read A (set 1) in S1
  cycle 2   A misses in S2 and reserves way 0, with victim B
  cycle 3   A is in S3 and writes no tag; read B passes S1, since no
            tracker holds B as its line
  cycle 4   B hits way 0 in S2, whose tag still names B until A's fill
            rewrites the row; had the fill data come first, B would read A
            -> hit on a way that a fill reserves

The message model has no arbiter, so there the victim read can wait behind
a later miss to the victim line. ``messages_no_victim_stall``::

  write miss B fills way 0, which is now dirty
  miss A takes way 0 with victim B; the victim read has not happened yet
  read B is at the head, matches no tracker line, misses and allocates
  way 1 -> invariant "one writer per line" failed (B's victim is not in
  memory, and B's read command would overtake it)

Bench run ``evict``: a dirty line V, a miss that evicts it, and a read and a
write of V in each of the ten cycles after the miss is accepted; the memory
model checks that V's write-back arrives before any read of V.

Scrub line unknown in S2 (review case R6)
-----------------------------------------

``pipeline_no_scrub_set_stall``::

  cycle 1   read A (set 1) in S1; a scrub read of (set 1, way 0) waits
  cycle 2   A misses in S2 and takes way 0; the scrub read enters S1
  cycle 3   A writes its tag in S3, so S1 waits on the tag port
  cycle 4   A's fill is written; the scrub read leaves S1; write A is accepted
  cycle 5   the scrub read is in S2 and its tracker does not know its line
            yet; write A passes S1, since S2 holds no demand request
  cycle 6   write A hits in S2 while the scrub tracker holds A
            -> invariant "one writer per line" failed; the scrub write-back
               would later restore the line as it was before the write

Bench run ``scrub``: a single-bit upset in line L, and a write to L in the
cycle after the scrub read of L's location enters S1; a read of L must
return the write.

Victim read after the fill (review case R7)
-------------------------------------------

``pipeline_victim_after_fill_request``::

  line B (set 1) is dirty in way 0; a read miss C (set 0) waits for its fill
  cycle c   read A (set 1) misses in S2 with victim B; A's read leaves at
            once and the victim read waits for a slot
  c+1       C's fill write takes the slot, since fill writes rank higher
  c+2       A's fill has returned, and its write takes the slot as well
  c+3       the victim read reads way 0, which now holds A
  c+4       memory writes A's data as line B
            -> victim data is the last write of its line

``messages_victim_after_fill_request`` finds the same order without the
arbiter. Bench run ``evict``: a dirty miss in bank 0 under a write-hit
stream to bank 0, with a fill latency of 2 cycles; the memory model compares
the victim data with the reference model.


Fill and victim paths as built
------------------------------

In these traces cycle c is the clock in which a first fill beat is taken.

``pipeline_as_built_no_claim_stall``::

  c     read miss A (set 1, way 0): the first beat is granted the slot of c+3,
        the tracker is freed and A is answered
  c+1   the second beat is late, so the grant is cancelled; write A is
        accepted and waits in S1 on the fill hold
  c+2   the second beat completes the buffer, which is granted at once
  c+3   without the claim stall write A leaves S1, and hits way 0 in S2
        while the buffer still holds A
        -> invariant "one writer per line" failed

Had write A been a hit on another line, its S3 read would have taken the
slot of c+5 that the fill holds. That form is among the first 1,000
counterexamples of the same configuration (run by hand with
``--max-errors 1000``).

``pipeline_as_built_fill_on_write_hit``::

  c     write hit X leaves S1; the first beat of a miss in the other set is
        granted the slot of c+3 and its tracker is freed
  c+1   the second beat is late, so the grant is cancelled
  c+2   X is in S3 and owns the slot of c+5 for its S6 write; the second
        beat completes the buffer, which is granted the slot of c+5
  c+5   -> two data macro accesses in one cycle

``pipeline_as_built_no_fill_hold`` has the same start as the first trace.
Without the hold, write A leaves S1 in c+2, while the buffer still waits
for its second beat, and its hit on way 0 fails the writer count at once and the
check ``hit on a way that a fill reserves`` one cycle later.

``pipeline_as_built_no_buffer_way``::

        write miss B (set 1, tag 1) has filled way 0 and marked it dirty in
        S3; its fill has not yet been written; read A (set 1, tag 0) is in S1
  c     B's first beat is granted and its tracker is freed; A leaves S1,
        since the freed tracker counts as free
  c+1   A misses in S2 and, with the buffer not reserving way 0, chooses it
  c+2   A takes a tracker in S3 with victim B and reads way 0 before B's
        fill data is written in c+3
        -> invariant "one writer per line" failed

``pipeline_as_built_early_reuse``::

        write miss W (set 1) holds tracker 0 and was acknowledged from S5;
        read R (set 0) is in S1
  c     W's first beat is granted and tracker 0 is freed; R leaves S1
  c+2   R misses in S3 and takes tracker 0; W's second beat has not arrived
        the memory takes R's command under tracker number 0
        -> command reuses a tracker number whose fill is still arriving

``pipeline_as_built_victim_read_after_s1``, with 3 lines a set::

        write misses A (set 1, victim line dirty) and B (set 0, victim line
        dirty) hold both trackers; A's victim fills the only victim buffer
        entry, so B waits for a victim read; read R (set 1, tag 0) is in S1
  c     the memory takes A's command, which frees the entry, and returns
        A's first beat; A's grant frees its tracker, so R leaves S1, and B's
        victim read is granted the same slot of c+2
        -> two data macro accesses in one cycle

With 2 lines a set, every line of a set is the line or the victim line of
one of the two trackers by the time the victim buffer entry is full, so no
demand request passes S1 in the cycle of a victim read. A scrub read can,
and ``pipeline_as_built_scrub`` with the stall switched off fails with the
same check after 3,288,470 states in 205 seconds (run by hand, one thread).

Victim read against a later miss's victim (``pipeline_as_built_no_entry_reservation``,
section Victim buffer entries). Lines A to D start dirty in ways 0 to 3 of
the set, and E to H are four other lines of it::

  cycle 1   write E in S1; in S2 (cycle 2) it misses and takes way 0 (A)
  cycle 5   A leaves S5 into entry 0; E is acknowledged and its command
            is ready
  cycle 11  write F (S1 in cycle 7, way 1) puts B into entry 1
  cycle 17  write G (S1 in cycle 13, way 2) finds both entries full in S5,
            and its tracker falls back to a victim read of C
  cycle 19  read H in S1; in S2 (cycle 20) it misses and takes way 3 (D)
  cycle 20  the memory has taken E's command, which frees entry 0; G's
            victim read is granted while H is in S2
  cycle 23  D leaves S5 and takes entry 0
  cycle 24  G's victim read reaches S5 with both entries full
            -> victim read finds no victim buffer entry reserved

With the reservation G's read reserves entry 0 in cycle 20, D finds no
entry in cycle 23 and H's tracker falls back to a victim read, and C fills
entry 0 in cycle 24. H can also be a write, and two trackers that both fell
back can claim the freed entry with reads granted in consecutive cycles,
which is the sequence of the ``backpressure`` case of four dirty read
misses behind ``mem_req_ready`` held low. The shortest counterexample is the
one above.

Bench run ``backpressure``, its last case of each bank: four dirty lines in
one set, then three write misses of the set behind ``mem_req_ready`` held
low, 40 cycles, and a read miss of the set. The memory takes the first
command OFFSET cycles (0 to 7, one trial each) after the read is issued and
then pauses 12 cycles after each command. Every dirty line must reach
memory once with its own data, every miss must be sent once, and all eight
lines must read back. In the RTL the victim read is granted in the cycle
after the first command's second beat frees entry 0, and it reaches S5 four
cycles later. At offsets 1, 2 and 3 the read miss is in S2, S3 and S4 at the
grant (S2 as in the trace above) and its victim leaves S5 3, 2 and 1 cycles
after it. At offsets 5 to 7 the fourth victim has fallen back as well and
the two reads are granted back to back. Offsets 0 and 4 reach neither.

The bench sees no difference at the ports when only the reservation is
removed, because the RTL then reads the line a second time. The run was made
on the RTL and on two copies of it, each with a patch from ``tests/cases/``:
``make victim-arrival-variant`` runs ``backpressure`` on the copy without the
reservation and ends when it passes, and ``make victim-arrival-bad`` runs it
on the copy without the reservation and the second try and passes only when
the run fails with a victim write-back that carries another line's data. The
second target was seen to fail when given the first copy's patch.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - RTL
     - ``backpressure``
     - the new case
   * - as designed
     - passed (90,036 cycles)
     - every trial passes
   * - ``victim_no_reservation.patch``: no entry reserved
     - passed (81,355 cycles)
     - every trial passes; the victim read of offsets 1 to 3 reached S5
       with both entries full and its line was read again once the second
       command had freed entry 1
   * - ``victim_no_second_try.patch``: no entry reserved and no second try
       (the model's rule switched off)
     - failed (25 checks, the bench's limit)
     - bank 0 fails at offsets 1 to 3 and 5 to 7 and passes at 0 and 4,
       and bank 1 fails at offset 1, after which the bench's limit of 25
       failed checks ends the run; memory receives another line's data as
       the victim, and the RTL's assertion that a dirty command finds its
       victim buffered fails

The new case alone also fails on a copy with control mutant 109 of the
sign-off draw at 18ba718, which reserves entry 0 of bank 1 whether or not
it is empty (bank 1 fails at offsets 0 to 3 before the bench's limit ends
the run, bank 0 passes). The whole ``backpressure`` run on the second copy
fails earlier already, in
its part with dirty victims of every way of both banks. The column of the
new case is from a copy of the bench in ``build/`` whose run calls only
that case (16 trials), with the settings that ``backpressure`` has when the
case starts. The second try on the first copy was seen in a display of
victim read grants and S5 arrivals added to a copy of the RTL in
``build/`` and not kept. Before the case was added, ``backpressure`` ran
84,279 cycles, and every note of the cases before it is unchanged.


Decisions for the specification
===============================

The models had to settle the following points, which the specification
states or must state.

1. Acceptance order is the order in which requests enter the S1 register,
   and the order of requests to one line is defined on it. A write keeps the
   port for its second beat, so nothing is accepted in the next cycle.

2. The tracker and way stalls apply to every demand request, hit or miss,
   since S1 cannot tell them apart. A demand request in S2 counts as holding
   a tracker and a way of its set whether it hits or not.

3. A demand or scrub read claims its S3 data slot when it leaves S1. It
   leaves only when S4 holds no write hit and no fill write, victim read or
   urgent scrub write-back is left waiting after the arbiter's grant of that
   cycle. Tracker operations may use the S3 slot of a miss, which a miss
   does not need.

4. Every tag write is a whole-row write in S3 of the row read in S1, with
   the request's change applied. A scrub tag correction writes the row back
   as read. The set stalls against S2 and S3 are what keep that row current.

5. A miss leaves the pipeline after S3. Its memory command leaves at the
   earliest in the cycle after its tracker is allocated, and a dirty miss's
   command only after the victim read. The tracker keeps its line and its
   victim line in the S1 compares until the fill data is written, for a
   clean victim too.

6. The scrub tracker holds its location from the cycle in which the scrub
   read leaves S1, and its line from the end of S2, until the line is found
   clean or written back. The victim choice does not avoid that location.
   A fill write to it waits for the write-back and makes it urgent.

7. A scrub read in S1 obeys the set stalls, the tag-port stall and the data
   slot rule, and none of the tracker, victim-line or scrub-line stalls.

8. For aging, a scrub read waits from its request until it enters S1, and a
   scrub write-back from S4 until it has its slot. An aged scrub read enters
   S1 ahead of the request at the port. An aged write-back holds S1 until it
   has its slot. Once aged, no demand request passes either.

9. A read hit is answered from S6 and a read miss from the fill. A write hit
   is acknowledged with its merged-line write in S6 and a write miss with
   its fill write. The *Gavle-L2 microarchitecture* acknowledges a write
   miss from S5, and the as-built runs check that order.

10. The victim-line compare is not needed by the pipeline's checks once
    tags are written in S3 and victim reads rank above demand reads, as the
    run by hand shows. It is needed as soon as a request to the victim line
    can overtake the victim read, as in the message model and with the
    fill's own tag update. It should stay, so that the order of a victim's
    write-back and its next read does not rest on arbiter timing.

11. The memory fabric performs each command whole and in channel order,
    victim first. Fills of different trackers may return in any order. A
    core reset that also resets the fabric's end drops only commands that
    the fabric has not taken. With it, no fill ever names an inactive
    tracker, so the rule that discards such a fill is a safeguard that the
    message model never reaches.


What the models leave out
=========================

Both models leave out the error correction itself, uncorrectable tag
entries and the error responses of their sets, poison, byte masks (a write
gives the whole line a new version), and the register ring and its reset.
The late change in which a demand write or a fill cancels a pending scrub
write-back is modelled only in the pipeline model's variant for the
revision (section on the revision's model below).

The message model has no cycle timing, beats or arbiter, one set, and no
second bank. Its scrub reads always find an error, and it has no scrub tag
correction.

The pipeline model leaves out:

* the second bank and the steering between the banks
* 64 sets, 4 ways and 6 trackers (2 sets, 2 ways and 2 trackers are kept)
* more than two outstanding transactions
* the response queue, its credits and ``xbar_rsp_ready``
* ``mem_req_ready`` (always ready) and the two beats of a command
* the two beats of a fill and ``mem_fill_ready``: a whole fill may arrive
  in any cycle
* ``WORDS_PER_CYCLE`` = 4, with its two-cycle S4
* the pseudo-LRU, the scrub interval and the scrub order, which are left
  free
* scrub waits between 3 and 16 cycles before an access turns urgent
* core reset
* liveness in the full configuration, whose state count is too large for
  rumur's liveness pass (the stuttering check covers deadlock there)

The as-built configurations also leave out:

* the scrubber together with two ids, and more than one scrub access in a
  run (the full scrubber with one id passed 16.9 million states in
  290 seconds without finishing)
* three lines a set in a passing run, so a demand request never meets a
  victim read in S1 there (with one id and no scrubber that run passed
  9.3 million states in 400 seconds on two threads without finishing)
* more than one victim buffer entry and more than two fill trackers, but
  for the victim buffer configuration, which has one set and no scrubber
  (section Victim buffer entries)
* the second bank, whose fills share the two fill buffers
* the memory's choice of which ready command to take, which is left free
  in place of the round robin, and the two beats of a write-back-and-read
  command
* the order of two complete fill buffers: the RTL writes the older one
  first, while the model takes the first in the order of the symmetry
  reduction
* liveness with two ids


Revision with the scrub write-back cancel
=========================================

In the late-change revision a demand write or a fill that meets a pending
scrub write-back no longer waits for it but cancels it, since its own
read-correct-write or fill stores a repaired line (*Gavle-L2
specification*, sections Hazards and stalls and Late changes). The change
is applied to the pipeline model as built by the patch
``model/murphi/pipeline-scrub-cancel.patch``, which ``make model`` applies
to a copy of ``model/murphi/pipeline.m``. The message model and the
specification's scheme (``AS_BUILT`` false) are not changed.

The patch removes the S1 stall of a demand write on the line of a scrub
tracker and the wait of a fill on the tracker's location, together with the
urgency that this wait gave the write-back. In their place a cancel is
raised in the cycle in which a demand write passes S1 on the tracker's line,
or a fill asks for the data slot of the tracker's location. The tracker
reacts by its state:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - tracker
     - cancel
   * - scrub read in S2, line not yet known
     - only a fill can match, and S2 then finds the location reserved and
       releases the tracker, as in the base revision
   * - check in S3 or S4, line known
     - the tracker drops its line (state ``S_CANCELLED``) and goes idle at
       the verdict without a write-back, whatever the check finds
   * - write-back pending
     - the tracker goes idle at once
   * - write-back granted
     - nothing is cancelled, and the write-back writes the data macros two
       cycles after its grant, ahead of the S3 read of a demand write and of
       a fill write

An error found by a cancelled check is still counted, as in the
specification.

Checks of the revision
----------------------

Every check of the pipeline model stays. The patch adds three checks and six
scenarios that a passing run must reach.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - kind
     - check
     - meaning
   * - data
     - ``scrub write-back lands over newer data``
     - when a write-back writes the data macros, the location holds the
       current version of the line that the write-back carries, so no newer
       write or fill is overwritten
   * - data
     - ``no correction is lost``
     - a location in which a check found an error keeps an owner that will
       rewrite it (the pending or granted write-back, a write hit in S2 to
       S6, or a fill tracker or buffer of the location) until one does, and
       the error is recorded whether or not the check was cancelled
   * - order
     - ``cancel meets a write-back already issued``
     - a demand write never cancels a write-back in the cycle in which the
       write-back is granted
   * - scenario
     - ``a write cancels a scrub tracker still checking its line``, ``a
       write cancels a pending scrub write-back``, ``a fill cancels a pending
       scrub write-back``, ``a fill asks for the location of a write-back
       granted in the same cycle``, ``a write passes S1 on the line of an
       issued scrub write-back``, ``a fill asks for the location of an issued
       scrub write-back``
     - rumur ``cover`` statements, so a run in which one is never reached
       fails

Ownership, order of responses and deadlock are checked as in the base model
(``one writer per line``, ``response overtakes an earlier request to its
line``, rumur's stuttering check, and the liveness property in the runs that
enable it).

Switches, each switched off by one run that must fail:
``CANCEL_IN_CHECK`` (a write cancels a tracker whose check is running),
``CANCEL_PENDING_BY_WRITE`` (a write cancels a pending write-back),
``CANCEL_BY_FILL`` (a fill cancels), ``FILL_CANCEL_WAY_COMPARE`` (the fill
is compared by set and way, not by set alone), ``CANCEL_BY_WRITE_ONLY`` (a
demand read does not cancel) and ``GRANT_YIELDS_TO_CANCEL`` (a write-back is
not granted while a demand write passes S1). ``CANCEL_RECALLS_ISSUED``,
switched on by hand, lets a later cancel also drop a write-back that was
granted. ``CROSSBAR_WRITES`` switched off limits the crossbar to reads.

Sizes
-----

Each configuration keeps 2 sets of 2 ways, 2 lines a set, 2 fill buffers,
one victim buffer entry and a scrubber that makes a single access
(``SCRUB_ONCE``).

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 9 8 19 20

   * - configuration
     - fill trackers
     - crossbar ids
     - aging limit
     - writes
     - checks
     - scenarios not required
   * - ``pipeline_cancel``
     - 2
     - 1
     - 2
     - yes
     - all but liveness
     - a fill drops a pending write-back
   * - ``pipeline_cancel_fill``
     - 2
     - 2
     - 3
     - no
     - all, liveness included
     - the three of writes
   * - ``pipeline_cancel_one_tracker``
     - 1
     - 1
     - 2
     - yes
     - all, liveness included
     - a fill drops a pending write-back, a fill in the grant cycle

``pipeline_cancel`` has the size of ``pipeline_as_built_scrub``. At this
size a demand write meets a scrub tracker in every phase (check, pending
write-back, granted write-back), and a fill asks for the location of a
write-back in the cycle of its grant or after it.

A fill that drops a pending write-back needs a larger size. The miss that
takes the way passes S1 only after the scrub read has left S2, so its fill
asks for the location in the write-back's second cycle at the earliest, and
at an aging limit of 2 the write-back is urgent by then. With one id no
other request holds the write-back off that long, even at an aging limit of
3. ``pipeline_cancel_fill_one_id`` fails on this scenario, and
``pipeline_cancel`` with an aging limit of 3 did not reach it in all of its
12,371,464 states (run by hand). ``pipeline_cancel_fill`` therefore has 2
ids and an aging limit of 3, and its crossbar issues reads only, because
with writes and 2 ids the run did not finish in 415 seconds (over 16.6
million states at an aging limit of 2, 8 threads, on a machine shared with
other jobs).

``pipeline_cancel_one_tracker`` adds the liveness check for the write
scenarios. With one fill tracker no other fill holds the arbiter off the
write-back, so a fill does not reach it in the cycle of its grant.

Results of the revision
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 24 10 6

   * - run
     - rule switched off
     - result
     - states
     - seconds
   * - ``pipeline_cancel``
     - none
     - passed
     - 11,803,820
     - 227
   * - ``pipeline_cancel_fill``
     - none
     - passed
     - 1,200,007
     - 91
   * - ``pipeline_cancel_one_tracker``
     - none
     - passed
     - 3,355,720
     - 162
   * - ``pipeline_cancel_not_in_check``
     - a write cancels a tracker whose check is running
     - one writer per line
     - 8,974
     - 0
   * - ``pipeline_cancel_write_keeps_write_back``
     - a write cancels a pending write-back
     - one writer per line
     - 12,433
     - 1
   * - ``pipeline_cancel_by_read``
     - a demand read does not cancel
     - no correction is lost
     - 10,501
     - 0
   * - ``pipeline_cancel_fill_any_way``
     - a fill is compared by set and way
     - no correction is lost
     - 122,181
     - 7
   * - ``pipeline_cancel_grant_same_cycle``
     - no grant while a demand write passes S1
     - cancel meets a write-back already issued
     - 12,433
     - 1
   * - ``pipeline_cancel_fill_ignored``
     - a fill cancels
     - scrub write-back lands over newer data
     - 747,097
     - 51
   * - ``pipeline_cancel_fill_one_id``
     - none (one id)
     - scenario "a fill cancels a pending scrub write-back" not reached
     - 47,426
     - 3

All figures are from one ``make model`` on the project machine, shared with
other jobs at the time, which ran all 35 runs of both models in 2,365
seconds. In the same run ``pipeline_as_built_scrub`` took 11,835,178 states
in 201 seconds, against 11,803,820 states in 227 seconds for
``pipeline_cancel`` at the same size.

A check ``cover "..." not hit`` is reported by rumur as an error, so every
passing run above has reached each scenario that it is required to reach.
The runs that must fail stop at their first counterexample on one thread.
``pipeline_cancel_fill_one_id`` must fail on the unreached scenario, which
shows that the scenario checks can fail.

Runs by hand
------------

With ``CANCEL_RECALLS_ISSUED`` switched on, a demand write passing S1 on the
line of a granted write-back, or a fill asking for its location, also drops
it before it writes the data macros. The model passed at the size of
``pipeline_cancel`` (11,839,700 states in 269 seconds, four threads) and of
``pipeline_cancel_fill`` (1,206,344 states in 61 seconds, two threads).
Dropping a granted write-back is therefore harmless in the model, because
the canceller rewrites the location afterwards. The revision does not drop
it, and its correctness does not rest on either choice.

A fill asked for the location of a scrub tracker only while the scrub read
was in S2, never during the check in S3 and S4. This was checked with a
temporary assertion and a scenario check on the S2 case, in the
``pipeline_cancel_fill`` configuration (1,200,007 states, no failure, the S2
case reached 2,818 times) and in the ``pipeline_cancel`` configuration
(11,803,820 states in 210 seconds, no failure, the S2 case reached 88,566
times). The check starts only on a location that no fill reserves, and a
miss that takes the way later receives its first fill beat after the
verdict. In the RTL the check ends one stage later, in S5, and a fill asks
for its slot one cycle after the memory port takes its first beat, so the
same order is expected there. That has not been checked on the RTL.

Counterexamples of the revision
-------------------------------

Cycles count as in the traces above: a request is in S1 in the cycle after
the crossbar port takes it, and the first request is in S1 in cycle 1. A
scrub read passes S1 in cycle e, is in S2 in e+1, reads the data macros in
S3 in e+2 and gives its verdict in S4 in e+3, so its write-back is pending
from e+4. In the RTL the verdict comes from S5, in e+4, and the write-back
is pending from e+5 (``l2_rcw`` raises ``scrub_done`` from S5). A fill beat
taken at the memory port in cycle f reaches the fill logic in f+1. The bench
runs below are therefore given as sweeps around the model's cycles, and each
names what must be seen at the ports.

In the bench, sets 0 and 1 of the model stand for two sets of one bank and
tags 0 and 1 for two tags, so that line A of set s in bank 0 is for example
``xbar_req_addr`` = 2^16 + 2^10 * s (*Gavle-L2 interface*, section
Addresses). The scrub read of a location comes in the sweep order of the
*Gavle-L2 specification*, section Scrubber, and the correctable error is one
flipped stored bit of a data word, put in through the macro model after the
line is written.

In every trace read A (set 1, tag 1) misses in cycle 2 and takes way 0. Its
fill beats are taken in cycles 4 and 5, the first is granted at once and
the fill writes way 0 in cycle 7. In the traces of writes and reads the
scrub read of (set 1, way 0) is in S1 from cycle 5, held there by the
fill's grant, and passes in cycle 6 (e = 6). It finds line A valid in S2, reads it in cycle 8
and finds a correctable error in cycle 9.

Write during the check (``pipeline_cancel_not_in_check``)::

  cycle 6   write A is taken at the port as the scrub read leaves S1
  cycle 7   write A waits in S1 on set 1 in S2
  cycle 8   write A passes S1 while the check of its line is in S3;
            without the cancel the tracker keeps line A
            -> invariant "one writer per line" failed
            (unless the write-back is granted in cycle 10, write A in S4
            holds it off in cycle 11, and it writes the old line A after
            write A's S6 write of cycle 13)

With the cancel, the check ends in cycle 9 without a write-back and write A
repairs the line in its own read-correct-write. Bench test: line A resident
in bank 0, one correctable upset in a data word of A, and a write of A with
a partial byte mask taken at the port 0 to 3 cycles after the scrub read of
A's location passes S1, one trial per offset. The write is acknowledged
within one cycle of an uncontended write hit, and a later read of A returns
the merged write and counts no correction, since the write repaired the
line. No scrub write-back of that location reaches the data macros after
the write's S6 write.

Write against a pending write-back (``pipeline_cancel_write_keeps_write_back``)::

  cycle 9   write A is taken at the port
  cycle 10  the write-back is pending and not yet urgent; S1 holds write A,
            which passes; without the cancel the write-back stays pending
            -> invariant "one writer per line" failed
            (granted after write A's S4 in cycle 13, it writes the old line
            A after write A's S6 write of cycle 15; at the aging limit of 2
            it turns urgent in cycle 11 and, granted then, writes in cycle
            13, but under the RTL's limit of 16 a stream of requests holds
            it off longer)

``pipeline_cancel_grant_same_cycle`` has the same trace, with the write-back
granted in cycle 10 as write A passes and cancels it
(``cancel meets a write-back already issued``). The write-back would write
the data macros in cycle 12, the slot of write A's S3 read. Bench test: as
above, with the write taken so that it is in S1 in the first cycle of the
pending write-back (e+5 in the RTL) while S1 is otherwise idle, and again
with other requests to the bank from e+5 on so that the write-back waits
when the write passes. Expected as above, and the assertion of
``l2_hazard`` that no write-back is granted in the cycle of a write's cancel
must hold.

Write after the grant (reached by ``pipeline_cancel``, no failing run, the
trace taken with a temporary assertion)::

  cycle 10  the write-back is granted (S1 is empty) for the slot of cycle 12;
            write A is taken at the port
  cycle 11  write A passes S1; the tracker is idle, so nothing is cancelled
  cycle 12  the write-back writes way 0
  cycle 13  write A reads way 0 in S3

Bench test: the same line and upset, with the write taken in the cycle of
the grant and up to three cycles later. The write's own read finds the line
already repaired and counts no correction, and a later read of A returns
the write.

Read during the check (``pipeline_cancel_by_read``)::

  cycle 6   read A is taken at the port
  cycle 8   read A passes S1 while the check is in S3; if a read cancels,
            the tracker drops its line
  cycle 9   the check finds the error and ends without a write-back; read A
            rewrites nothing
            -> invariant "no correction is lost" failed

Bench test: the same line and upset, with reads of A taken 1 to 8 cycles
after the scrub read passes S1. Every read returns A. The scrub write-back
of A's location is written, so a read of A after it counts no correction,
and the scrub flag of the bank is set.

Fill of another way of the set (``pipeline_cancel_fill_any_way``)::

  cycle 6   read C (set 1, tag 0) passes S1; in S2 it misses and takes
            way 1, and in S3 (cycle 8) it takes a tracker
  cycle 9   the scrub read of (set 1, way 0), held in S1 behind C,
            passes S1 (e = 9)
  cycle 10  C's first fill beat is taken and asks for (set 1, way 1) while
            the scrub read is in S2; compared by set alone, it cancels
  cycle 12  the check finds the error and ends without a write-back
            -> invariant "no correction is lost" failed

Bench test: an upset in (set s, way 0) and a miss to set s that takes way 1,
with its first fill beat at the memory port 1 cycle before to 6 cycles after
the scrub read of (set s, way 0) passes S1, one trial per offset. The scrub
write-back of way 0 is written in every trial, so a read of that line
afterwards counts no correction.

Fill against a pending write-back (``pipeline_cancel_fill_ignored``, two
ids, reads only, aging limit 3). The scrub read is asked for in cycle 0 and
passes S1 in cycle 6 (e = 6) behind read X (set 0, tag 1), which misses and
takes a tracker in cycle 4::

  cycle 7   A's fill writes way 0; read M (set 1, tag 0) waits in S1
  cycle 8   M passes S1 while the check is in S3
  cycle 9   the check finds the error; M misses and chooses way 0, whose
            victim A is clean; X's first fill beat is granted
  cycle 10  the write-back is pending, but X's grant holds the arbiter; M
            takes a tracker in S3
  cycle 11  read R (set 0, tag 1) passes S1 and the write-back, not yet
            urgent, yields; M's first fill beat asks for (set 1, way 0);
            without the cancel the write-back stays pending
  cycle 12  the write-back is urgent, but M's grant holds the arbiter
  cycle 13  the write-back is granted
  cycle 14  M's fill writes way 0
  cycle 15  the write-back writes line A over M
            -> scrub write-back lands over newer data

With the cancel the tracker goes idle in cycle 11. Bench test: the trials
of the revision's hazard run (a resident set with an upset in way 0, a miss
to the set whose victim is way 0 taken 0 to 2 cycles after the scrub read,
fills returned at once and demand requests to other sets keeping S1 of the
bank busy). A read of the missed line returns its memory data, and a read of
A returns A from memory.

Fill against a granted write-back (reached by ``pipeline_cancel``, no
failing run). Read M (set 1, tag 0) passes S1 in e+2, while the check is in
S3, misses and takes way 0. Two traces were taken with temporary
assertions. In the first (e = 6) the write-back is granted in e+4, its
first cycle, since S1 is empty, and M's first fill beat asks for way 0 in
e+5. In the second (e = 10) a write miss in set 0 is granted its fill in
e+3, which holds the write-back off in e+4, and M's first beat asks for way
0 in e+5, the cycle in which the write-back is granted. In both the
write-back writes way 0 two cycles after its grant and M's fill at least
one cycle later. Bench test: the fill trials above with S1 of the bank left
idle after the check, so that the write-back is granted at once, and M's
first beat 0 to 3 cycles after the grant. A read of M returns M.

What the revision's model leaves out
------------------------------------

Besides what the pipeline model as built leaves out:

* the verdict in S5, so the check window in the model is one cycle shorter
  than in the RTL (S3 and S4)
* the aging limit of 16, in place of which the runs use 2 or 3
* writes in the run with two ids, and two ids in the runs with writes
* the scrub flags, the counters and the register ring
* liveness at the size of ``pipeline_cancel``
* the message model, which has no cancel

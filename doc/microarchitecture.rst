===============================
Gavle-L2 microarchitecture
===============================

This manual describes the RTL of ``gavle_l2`` as built: the pipeline of each
bank, the waits that S1 decides, the bank arbiter, the fill trackers, the
scrub trackers and the queues at both ports. Cycle numbers count from the
rising edge at which a request is accepted (edge 0). The figures hold for
``WORDS_PER_CYCLE`` = 8, and the section on two correction passes gives what
changes at 4. Signal and register names are those of the RTL.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - contents
   * - ``l2_xbar_port``
     - two-entry skid buffer and head register of the request channel,
       write-beat assembly, response queue with its credits, response output
       registers
   * - ``l2_steer``
     - bank select of the head request, choice between the head and a scrub
       read for the S1 of each bank
   * - ``l2_hazard``
     - twelve fill trackers, two scrub trackers, the S1 stall term and the
       fill wait term
   * - ``l2_bank``
     - one bank: ``l2_tag``, ``l2_rcw``, the bank arbiter and the nine macro
       wrappers ``u_tag``, ``u_data0`` to ``u_data3``, ``u_check0`` to
       ``u_check3``
   * - ``l2_tag``
     - tag read, four tag correctors, compare, pseudo-LRU, victim choice, the
       tag-write stage and the reset sweep
   * - ``l2_rcw``
     - data read, ``WORDS_PER_CYCLE`` word correctors, word flags, byte
       merge, poison, re-encode and write, the write-data buffer and the
       scrub write-back buffer
   * - ``l2_fill_victim``
     - memory commands, write-miss data of each tracker, fill beats, fill
       buffers, victim buffers
   * - ``l2_scrub``
     - scrub timers and addresses, collection of the error findings for the
       register ring
   * - ``l2_ring``
     - register ring and the transfers between the two clock domains


Bank pipeline
=============

The head register of the crossbar port is S1. A request passes S1 into the
S2 register of its bank or waits there. Nothing after S1 ever waits: every
later stage advances each cycle, and every wait is decided in S1 from
registered state.

Request beats are registered at the port, in the head register when it can
take them and in the two-entry skid buffer otherwise. ``xbar_req_ready`` is
high in a cycle when the skid buffer holds at most one beat. The head takes
both beats of a write in one cycle when both are waiting, so a write that
waited in the skid buffer follows the previous request one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - cycle
     - work
   * - S1
     - 1
     - stall term from registered state, bank select, tag read launched with
       the set of the candidate
   * - S2
     - 2
     - four entries corrected, tag compare, victim way from the pseudo-LRU
       bits, the reserved ways and the valid bits; way of the data read
   * - S3
     - 3
     - entry flags from the registered syndromes, final outcome, tag row
       write, pseudo-LRU update, fill tracker allocation; data and check
       macros read at ``{set, way}``
   * - S4
     - 4
     - eight words corrected from the macro outputs, line, syndromes and
       flipped bits registered
   * - S5
     - 5
     - word flags, response written into the response queue, byte merge and
       poison of a write hit, victim line to the victim buffer, scrub result
   * - S6
     - 6
     - re-encode of a merged line and its write into the data and check
       macros, or re-encode of a scrubbed line into the scrub write-back
       buffer

The response queue passes the first beat to the output register in cycle 6,
and it is transferred at edge 7. A read hit therefore returns its first beat
7 edges after acceptance.

The S3 data read always uses the slot that S1 reserved. A hit reads its own
way, a miss whose victim is valid and dirty reads the victim, and a scrub
read reads its way when that way is valid and holds no reserved fill. A clean
miss leaves the slot unused.

Outcome in S3
-------------

S2 compares the corrected entries without their flags. S3 computes the flags
of the four entries and settles the outcome.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - outcome
     - condition and action
   * - hit
     - a way matches and its entry is not uncorrectable; a write hit sets
       the dirty bit in the tag-write stage and merges in S5
   * - error
     - no correctable entry matches and some entry of the set is
       uncorrectable; a read is answered with two beats, ``rdata`` 0 and
       error; a write is acknowledged with error and dropped; no tracker
   * - miss
     - no entry matches and no entry is uncorrectable; a fill tracker is
       allocated at the end of S3 and the new tag (valid, dirty for a write)
       is written into the victim way in S3; a write miss is acknowledged
       from S5

Since a miss in a set with an uncorrectable entry never allocates, a flagged
entry can never become a victim, even though S2 chooses the victim before
the flags are known.

Tag-write stage
---------------

S3 is the only stage that writes the tag macro. It writes the whole row when
S2 registered a need: a demand miss, a demand write hit on a clean line, or a
scrub read whose row has a nonzero syndrome. Every entry flagged
uncorrectable is written back with its stored bits. Every other entry is
written corrected and re-encoded, with the dirty bit or the new line applied.
A demand lookup corrects the entries it uses but repairs the stored row only
when it writes the row for one of these reasons. Fills never write the tag
macro.

During the 64 cycles after a core reset the tag port writes each row as all
zeros, the codeword of four invalid entries, and ``xbar_req_ready`` and
``mem_fill_ready`` stay low until both banks are done.


Data slots and the bank arbiter
===============================

The data and check macros of a bank serve one access a cycle. Ownership of
the macros in a cycle is decided two or three cycles ahead, always from
registered state.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - owner
     - decided
     - rule
   * - merged-line write
     - S1
     - a request that passes S1 in cycle t and hits as a write owns cycle
       t+5 (its S6); S1 in cycle t' waits while S4 holds a write hit, because
       that write owns t'+2
   * - fill write
     - t for t+3
     - granted whenever a fill asks, unless S3 holds a write hit (which will
       own t+3); the grant blocks S1 and the other owners in cycle t+1
   * - victim read
     - t for t+2
     - a tracker that could not keep its victim in S5 reads it again when a
       victim buffer entry is free
   * - S1 candidate
     - t for t+2
     - a demand request or a scrub read that passes S1 owns t+2 (its S3)
   * - scrub write-back
     - t for t+2
     - granted when nothing above wants the slot; when urgent it ranks
       above the S1 candidate

The order is merged write, fill write, victim read, S1 candidate, scrub
write-back. A scrub write-back is urgent when it has waited 16 cycles or
(base revision only) when a fill write waits on its location. A scrub read
that has waited 16 cycles takes the S1 of its bank ahead of the head
request. A scrub read and a scrub write-back of one bank never meet, since a
bank has one scrub tracker.


Two correction passes
=====================

With ``WORDS_PER_CYCLE`` = 4 each bank has four word correctors, and S4 takes
two cycles. The data and check macros keep the line at their outputs while
they are not accessed, so a read holds them for the cycle after its macro
cycle as well. In the first S4 cycle the correctors take words 0 to 3 and
in the second words 4 to 7. Each half is registered into the S5 line at the
end of its own cycle, and the S5 control registers are loaded at the end
of the second. S5 and S6 then work on the whole line as at 8, so the word
flags, the response error, the merge, the poison and the scrub result cover
all eight words. Every path through S4 (demand read, merged write, victim
read in S3 or from a tracker, scrub read, and a lookup that S3 settles as an
error or a clean miss) takes the same two cycles, so the stages stay in
order.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - stage
     - cycle at 8
     - cycle at 4
     - change
   * - S3
     - 3
     - 3
     - data and check macros read
   * - S4
     - 4
     - 4 and 5
     - lower half corrected in cycle 4, upper half in cycle 5; no macro
       access in cycle 4
   * - S5
     - 5
     - 6
     - none
   * - S6
     - 6
     - 7
     - none

The first beat of a read hit is transferred at edge 8, one cycle later than
at 8 words. When a scrub read of its bank holds S2 in the read's S1 cycle,
the first rule below refuses that S1 and the first beat is transferred at
edge 9, beyond the target of 8, or at edge 10 when that scrub read also
rewrites its tag row in S3. Since the response is written
into the queue from S5 as a whole line, ``xbar_rsp_error`` is set on both
beats when any word is uncorrectable. A read miss is answered from the fill
beats as at 8, and its queue entry is complete only after the second fill
beat, so both beats carry the poison of either fill beat.

The bank arbiter keeps the same order and adds these rules, all from
registered state or from the fill request.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rule
     - reason
   * - S1, a victim read and a scrub write-back are refused in cycle t when
       S2 of the bank is valid or a victim read was granted in t-1
     - a read placed in t+1 holds the macros in t+2
   * - S1 and a victim read are refused while S4 holds a merged write, in
       either of its two cycles
     - its write falls in t+3 and then in t+2, and a read needs both t+2
       and t+3
   * - S1 and a victim read are refused in a cycle in which a fill is
       granted
     - the fill writes in t+3, which a read in t+2 would hold
   * - a fill is refused while S3 holds a write hit or S4 holds a merged
       write
     - the S3 term is the rule at 8; the S4 term keeps the fill write clear
       of the merged write

A bank therefore passes S1 at most every second cycle, and its line rate is
half that of 8 words. A read-hit stream over both banks still fills the
response port, since each bank needs a read only every fourth cycle. A write
hit writes its merged line four cycles after its read, which is the cycle in
which the next write of the same bank would read when writes alternate
between the banks. That write passes S1 one cycle later, so a write-hit
stream uses the request port in four of every five cycles. A fill write
keeps S1 of its bank for two cycles instead of one, which slows miss streams
a little. The set compares of S1 cover both S4 cycles, because
``s4_merge`` is high in both.


S1 stall
========

The head request is the candidate of the bank named by its address bit 9.
The other bank's S1 may take a scrub read in the same cycle. The stall term
is one cone in ``l2_hazard`` (``stall_head``, ``stall_scrub``) whose inputs
are all registers, apart from the tracker frees of the current cycle, which
come from registered state through the fill arbiter.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - condition
     - applies to
     - reason
   * - the reset sweep is not done
     - both
     - the tag port belongs to the sweep
   * - the set matches the set in S2 of the bank
     - both
     - S2 reads the tag row before the request in S2 has written it; also
       covers the cycle in which a scrub tracker does not yet know its line
   * - the set matches S3 holding a tentative write hit, or S4, S5 or S6
       holding a merged write
     - both
     - the line is about to be rewritten
   * - S3 of the bank writes the tag macro this cycle
     - both
     - single-ported tag macro; also orders every tag update of a set
   * - the data slot of cycle t+2 is taken: S4 holds a write hit, a fill
       write was granted in cycle t-1, a victim read or an urgent scrub
       write-back asks
     - both
     - one access of the data macros a cycle
   * - a fill buffer of the bank whose tracker is already free still waits
       for its second beat or for its grant
     - both
     - the line's tag is in place, so a read before the fill write would
       return stale data
   * - the line equals the line or the valid victim line of an active fill
       tracker
     - demand
     - requests to one line are served in order, and a victim line is read
       from memory only after its write-back has left
   * - a demand write whose write-data entry is still to be read by an
       older write in S2, S3 or S4
     - demand write
     - two writes can leave the skid buffer back to back, and the bank keeps
       two write-data entries
   * - free trackers of the bank plus trackers freed this cycle do not
       exceed the demand requests in S2 of the bank
     - demand
     - a miss allocates in S3 and is never replayed; S3 always stalls S1 by
       its tag write, so only S2 needs counting
   * - four ways of the set are held by active trackers or busy fill
       buffers of the bank
     - demand
     - every way of the set is reserved
   * - a demand write whose line equals the known line of a pending scrub
       tracker
     - demand write
     - the write-back would undo the write (the late change lets the write
       proceed and cancel the write-back)
   * - no response credit
     - demand
     - every response has a queue entry before its request passes S1

Reads pass pending scrub trackers, since they correct what they read.


Fill trackers
=============

Each bank has six trackers (``tracker number = 6*bank + index``), each
holding the line, the victim line with its valid and dirty bits,
``{set, way}``, the miss kind and the crossbar id. Write data of a write
miss is held per tracker in ``l2_fill_victim``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - meaning and exit
   * - free
     - allocated at the end of S3 by a miss, lowest free index first
   * - victim wait
     - dirty victim read in the miss's own S3 slot; in S5 the line goes to a
       victim buffer entry (request) or, when both entries are taken, the
       tracker falls back to victim read
   * - victim read
     - waits for a free victim buffer entry, then reads through the arbiter
   * - request
     - command ready (clean miss from S3 on, dirty miss once its victim is
       buffered)
   * - issued
     - command loaded into the ``mem_req_*`` registers; sent once its last
       beat is transferred, which is when the registers no longer hold its
       number. Only a sent tracker takes a first fill beat
   * - filling
     - first fill beat taken; waits until its fill write is certain

A dirty miss may also go out in the cycle its victim leaves S5: the first
beat then takes its data and poison straight from S5 and the second beat
from the victim buffer entry loaded in the same cycle. Commands are chosen
round robin over ready trackers, and the two beats of a write-back-and-read
command are consecutive.

A tracker stays active, and its line and victim line are compared in S1,
until its fill write is certain. It is freed when its first fill beat wins
its data slot, or else when its complete fill buffer is granted. The fill
path keeps the upper half of a write miss's data from the first beat on, so
the tracker's own storage may be taken again. Three rules cover the cycles
between the free and the fill write:

* The fill buffer reserves its way for victim choice in S2 and counts in the
  reserved-way check of S1 until its write.
* When the second beat does not follow at once, the grant is cancelled and
  S1 of the bank holds until the fill is granted again.
* A command that reuses the tracker number waits until the second beat of
  the fill for that number has arrived.

A buffer remembers that its tracker was freed with the first beat, so a
tracker is never freed twice.


Fill path
=========

Fill beats are registered at the port. Each beat is merged with the held
write data of a write miss, encoded and stored in one of two fill buffers
that both banks share. A fill asks for its data slot with its first beat
(granted for cycle t+3). When the second beat arrives in the next cycle the
write goes ahead; otherwise the write is cancelled one stage before the macro
cycle and the fill asks again once it is complete. A buffer is reused only
after its write cycle. ``fill_poison`` on either beat poisons every word that
the write miss does not fully overwrite.

Each way of a fill buffer stays reserved until its write cycle. A fill whose
id names no sent tracker (issued, and its command no longer offered at the
port) is accepted and dropped.
``mem_fill_ready`` is high between the two beats of a fill, and before a
first beat only when a response credit is held for read-miss answers and a
fill buffer is free.

A fill write waits while a scrub tracker of its bank is pending at the same
``{set, way}`` (``fill_blocked``), and makes that scrub write-back urgent.
In the late-change revision ``fill_blocked`` is 0, and the same compare
cancels the scrub tracker (``scrub_cancel``).


Scrubbing
=========

Each bank has one scrub tracker and one write-back buffer. A scrub read is
issued every ``SCRUB_INTERVAL`` cycles (0 taken as 1) when the bank's scrub
tracker is idle, for locations in the order ``4*set + way``. It passes S1 like
a demand read and reads the tag row, which is rewritten in S3 if it has a
syndrome. The tracker takes its location in S1 and its line at the end of S2.
S5 checks the words when the way was valid, not reserved and not flagged.
Without a finding the tracker returns to idle. With one, S6 re-encodes the
corrected line, with its uncorrectable words poisoned, into the write-back
buffer, and the tracker waits for a data slot.

In the late-change revision ``scrub_cancel`` is raised by a demand write
that passes S1 (``head_accept``) on the tracker's line and by a pending fill
at the tracker's location. A tracker waiting for its slot becomes idle. A
tracker still reading clears ``scrub_tag_valid`` and becomes idle, instead
of waiting, when S5 ends its check. The write-back buffer may still be
loaded by that check, but nothing grants it.


Response queue and credits
==========================

Six entries of a whole line each take responses from S5 of either bank and
read-miss answers from the fill beats, in the order in which they are
written; the two beats of a read leave back to back. A credit is one free
entry. S1 takes a credit for every demand request. A read miss gives it back
in S3 when it allocates a tracker, and the fill side holds up to two credits
for read-miss answers. No response ever waits on ``xbar_rsp_ready`` inside a
bank.


Error counting
==============

Findings are raised per bank and registered in ``l2_scrub`` toward the ring.
A data word counts in S5 for every read of a valid line: demand hits (read
and write), victim reads in the miss's S3 slot and scrub checks. A victim
read again by its tracker does not count again. Tag entries count in S3 for every
lookup, all four of the row, for demand requests and scrub reads. Since a row
with a syndrome is rewritten in S3, a correctable tag error counts once, and
an uncorrectable entry counts at every lookup of its set. Within one bank
and cycle the error record keeps an uncorrectable finding before a
corrected one, a tag finding before a data finding, and the lowest way and
word.


Assertions
==========

The RTL carries concurrent assertions for the rules the design relies on:
at most one data-macro access a bank and cycle, S1 never passing into a
taken slot, no write-data entry loaded while still to be read, allocation
only of a free tracker, a dirty command only with its
victim buffered, a first fill beat only with a free buffer and a held
credit and response entries written only when free. An assertion rejects
every ``WORDS_PER_CYCLE`` other than 8 and 4. At 4 two more check that no
macro access follows a read in the next cycle and that S4 takes no new line
during its first pass.

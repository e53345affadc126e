======================
Gavle-L2 specification
======================

Gavle-L2 is one 32 KB slice of the eight-slice L2 cache of a
radiation-tolerant processor. It is implemented flat as the block
``gavle_l2`` on ASAP7 and closed at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). Each slice has two banks of 64 sets by 4 ways with 64-byte lines. The
cache writes back dirty lines and allocates on read and write misses. Every
64-bit data word carries 32 check bits, and every tag entry 24, of codes that
correct any two bit errors in one cycle by majority vote. A scrubber sweeps
every line and writes back the lines it corrects.

The ports, the request and response protocols, the registers and the outcome
of every collision are specified in the *Gavle-L2 interface*. The pipeline as
built, signal by signal, is given in the *Gavle-L2 microarchitecture*.


Names
=====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - level and RTL top
     - ``gavle_l2``, one flat level
   * - late-change revision
     - ``gavle_l2-eco``, with the same limits
   * - speed grade 1.1 GHz
     - ``gavle_l2-1100``, ``clk`` at 909 ps, in the same slot of the chip
       (section Speed grade 1.1 GHz)
   * - clocks
     - ``clk`` (1.0 ns), ``ring_clk`` (10 ns, asynchronous to ``clk``)
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), active low
   * - port prefixes
     - ``xbar_`` (west), ``mem_`` (east), ``ring_in`` and ``ring_out``
       (south), ``scan_`` (south)
   * - sizing parameter
     - ``WORDS_PER_CYCLE``, words corrected per cycle in each bank, 8

``WORDS_PER_CYCLE`` may be set from 4 to 8. At 4 the correction stage of a
bank takes two cycles per line and the bank's line rate halves. Eight is
planned, and the cell count of the first synthesis may move it within that
range. The RTL accepts 8 and 4, and the rules for 4 are given in section
Pipeline.

The block is not partitioned. A bank boundary would cut both critical paths
(the correction path and the hazard check from the west port) and add port
budgets that gain nothing at the first estimate of about 50,000 cells, nor
at the corrected plan of about 123,000 (section Size).


Address map
===========

The fields of the request address are given in the *Gavle-L2 interface*,
section Addresses. The bank bit selects ``u_bank0`` or ``u_bank1``. The set
addresses the row of the tag macro, and ``{set, way}`` (``4*set + way``)
addresses the row of every data and check macro of the bank. The slice stores
neither the byte offset nor the slice number. The 32-bit tag is stored in the
tag entry, so the line address ``{tag, set, bank}`` sent to memory is rebuilt
from the entry, the set and the bank.


Memories
========

All 18 macros are single-ported with whole-word writes. Every demand write is
therefore a read-correct-write of the full line.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 22 38

   * - per bank
     - macro
     - count
     - instances
     - row contents
   * - data
     - ``fakeram_256x128``
     - 4
     - ``u_data0`` to ``u_data3``
     - row ``{set, way}``: macro *k* holds line word 2k in [63:0] and word
       2k+1 in [127:64]
   * - check
     - ``fakeram_256x64``
     - 4
     - ``u_check0`` to ``u_check3``
     - row ``{set, way}``: macro *k* holds the checks of word 2k in [31:0]
       and of word 2k+1 in [63:32]
   * - tag
     - ``fakeram7_64x256``
     - 1
     - ``u_tag``
     - row ``set``: way *w* in bits [64w+59:64w] as ``{check[23:0],
       state[3:0], tag[31:0]}``, bits 64w+60 to 64w+63 zero

A tag entry is ``{state[3:0], tag[31:0]}`` (36 bits). State bit [32] is
valid, [33] is dirty, and [35:34] are reserved and zero. The pseudo-LRU
state (three bits a set) is held in flip-flops.

Each macro sits behind a wrapper (``l2_sram_data``, ``l2_sram_check``,
``l2_sram_tag``) with ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``, and the macro instance inside it is ``u_macro``. Read data appears
on ``rdata`` in the cycle after a read and holds until the next access. The
simulation models are the project's own and let the testbench flip a stored
bit through a package. The instance names above stay free of generate blocks
so that the models can find themselves in a flat netlist.

The kit's macros have typical timing only: 218 ps from clock to output and
50 ps setup and hold. Sign-off adds 10% to such views. Every figure below
that rests on them is marked as an estimate.


Codes
=====

Data code
---------

The data code is an orthogonal Latin square code of order 8 over GF(8). Data
bit (i, j) is bit ``8*i + j`` of the word. Its 32 checks fall into four groups
of eight, each check being the parity of the eight data bits on one line of
the 8 by 8 array.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - checks
     - bit (i, j) belongs to check
   * - [7:0]
     - i (rows)
   * - [15:8]
     - 8 + j (columns)
   * - [23:16]
     - 16 + (i XOR j)
   * - [31:24]
     - 24 + (a*i XOR j), with a the generator of GF(8) and the product
       taken modulo x^3 + x + 1

Every data bit lies in exactly four checks, and two data bits share at most
one. The code family and its single-step majority decode are described in
the reference paper on network-on-chip fault tolerance at low voltage,
section III.B, ECC-Based Mechanisms. The number of checks used here is the
project's own.

Tag code
--------

Two orthogonal Latin squares of order 6 do not exist, so the tag code cannot
be a strict orthogonal Latin square code. It keeps the same decode. The 36
entry bits form a 6 by 6 array with bit ``6*r + c`` at (r, c). Checks 0 to 5
are the rows, checks 6 to 11 the columns, and checks 12 to 23 are twelve
transversals that cover every cell exactly twice, with no two cells sharing
more than one of them. Every bit thus lies in four checks of six bits, and
two bits share at most one check. The transversals are found by a
deterministic search in ``model/ols_codes.py``, which writes them into a
generated RTL package and proves both codes.

Decode and flags
----------------

The syndrome is the stored checks XOR the checks recomputed from the stored
data. Each data bit receives one vote from each of its four checks that
fails, and a bit with at least three votes is flipped. This takes one cycle
from the macro output.

A word is flagged uncorrectable when the flipped bits and the checks that
still fail after the flipped bits are removed number more than two together.
Otherwise it is reported corrected when any syndrome bit was set. Every
pattern of up to two errors in data and check bits is then corrected and not
flagged, and a word read as all ones is flagged. The flag may be computed one
register stage after the correction, from the registered syndrome and
flipped bits.

Poison
------

A word that is uncorrectable and is not fully overwritten by a write is
stored poisoned, with fresh checks of its data and the eight row checks
inverted. The decode flags a poisoned word with up to two further errors, so
re-encoding never hides an error. Tag entries are never poisoned. An
uncorrectable tag entry is written back with its stored bits unchanged.
Poison crosses the memory port as given in the *Gavle-L2 interface*,
section Poison.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - module
     - function
   * - crossbar port
     - ``l2_xbar_port``
     - two-entry skid buffer on requests, response queue of six entries
       with its credits, registered ready and response
   * - request steering
     - ``l2_steer``
     - bank select, arbitration between port requests and scrub reads into
       S1
   * - hazard interlock
     - ``l2_hazard``
     - fill trackers, scrub trackers, the stall term
   * - tag lookup
     - ``l2_tag``
     - tag read, four tag correctors, compare, pseudo-LRU, the tag write
   * - read-correct-write
     - ``l2_rcw``
     - data and check read, ``WORDS_PER_CYCLE`` word correctors, byte merge,
       re-encode, write
   * - fill and victim
     - ``l2_fill_victim``
     - memory commands, fill assembly, merge of write misses and encode,
       two fill buffers shared by the banks, two victim buffer entries a
       bank
   * - scrubber
     - ``l2_scrub``
     - one scrub read per bank per interval, scrub write-backs
   * - register ring
     - ``l2_ring``
     - frames, registers, transfers to and from the core domain
   * - bank
     - ``l2_bank``
     - tag lookup, read-correct-write and the nine macros of one bank

Twelve fill trackers (six a bank) and one scrub tracker a bank are kept in
``l2_hazard``. A fill tracker holds its line, its victim line, the reserved
location ``{set, way}``, whether the victim is dirty, the miss kind and the
crossbar id. A miss allocates the lowest free tracker of its bank at the end
of S3. The data and mask of a write miss are held for its tracker in the
fill and victim unit.


Pipeline
========

A demand request runs through six stages, counted from the cycle in which the
port accepts it (cycle 0). The table shows the default of eight words a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - cycle
     - work
   * - S1
     - 1
     - hazard check against every tracker and the later stages, bank
       select, tag macro read
   * - S2
     - 2
     - four tag entries corrected and compared, hit way, victim way from
       pseudo-LRU, way of the data read
   * - S3
     - 3
     - tag-write stage: tag flags from the registered syndromes, final
       outcome, the bank's only tag write, fill tracker allocated at the end
       of the cycle on a miss, data and check macros read at ``{set, way}``
       for a hit, a dirty victim or a scrub check
   * - S4
     - 4
     - every word corrected, line and syndromes registered
   * - S5
     - 5
     - word flags, response into the response queue (hit, error answer or
       write-miss acknowledgement), byte merge, victim line to the victim
       buffer
   * - S6
     - 6
     - first response beat into the output register, or re-encode and write
       of the merged line

The first beat of a read hit is transferred at the port at edge 7 against
the target of 8. Nothing after S1 ever waits, and every later stage
advances each cycle.

At four words a cycle S4 corrects the lower half in cycle 4 and the upper
half in cycle 5, and the data macros of the bank stay idle in the cycle
after every read, which halves the bank's line rate. A response is written
into the queue only once the flags of both halves are known, so that
``xbar_rsp_error`` is on both beats, and the first beat of a read hit is
then transferred at edge 8, or at edge 9 or 10 when it meets a scrub read
of its bank (*Gavle-L2 microarchitecture*, section Two correction passes).
A read-miss
answer starts only after both fill beats, at either width, because poison
may come with the second beat only.

Each bank's data and check macros serve one access a cycle, and its tag
macro another. Each cycle of the data macros is given to one owner ahead of
time, from registered state: a fill write three cycles ahead, every other
owner two cycles ahead, and a merged-line write when its request passes S1,
for its S6. The bank arbiter grants, highest first: a merged-line write, a
fill write, a victim read again by its tracker, a scrub write-back that has
waited 16 cycles or that a fill waits on, the S1 candidate (a demand
request or a scrub read, for its S3), a scrub write-back. At steering a
scrub read takes S1 of a bank that the head request does not name, and of
any bank once it has waited 16 cycles. Fills, victim reads again and scrub
write-backs reach the arbiter straight from their trackers and never pass
S1, so a request stalled in S1 never blocks what it waits for. A miss is
never replayed. A read miss is answered from the fill beats, and a write
miss merges its data into the fill line before the line is encoded. A write
miss is acknowledged from S5, before its fill arrives.

A miss writes its new tag (valid, dirty for a write, clean for a read) into
its victim way in S3. A dirty victim is read in the miss's own S3 slot, the
data read that a hit would use, corrected in S4 and put into one of the
bank's two victim buffer entries in S5. Its command can leave in that
cycle, and the victim travels in the same command. When both entries are
taken the tracker reads the victim again through the arbiter once an entry
is free. A clean miss leaves its S3 slot unused, and its command can leave
in the cycle after S3. The fill later writes data and checks only.

Fill beats are merged with a write miss's data, encoded and kept in one of
two fill buffers that both banks share, so that fills to one bank can
arrive back to back. A fill asks for its data slot with its first beat.
When the second beat follows in the next cycle the write goes ahead, and the
tracker is freed in the cycle in which the first beat wins its slot. When
the second beat is late, the grant is cancelled, the bank's S1 holds, and
the complete buffer asks again, and the tracker is freed at that grant. A
fill buffer keeps its way reserved until its write. A freed tracker can be
allocated again at once, but its number is sent in a new command only after
the second beat of the old fill has arrived.

The response queue has six entries of a whole line, written in order from
S5 of either bank and from the first fill beat of a read miss. A credit is
one free entry. S1 takes a credit for every demand request, and a read miss
gives it back in S3 when it allocates a tracker. The fill side holds up to
two credits for read-miss answers and refills them before demand requests
take one. A read-miss answer is written into its entry with the first fill
beat and leaves once the second beat has completed it. No response waits on
``xbar_rsp_ready`` inside a bank.

The registers of each stage and the rules by which the data slots are given
are stated in the *Gavle-L2 microarchitecture*.


Hazards and stalls
==================

Requests to one line are performed in acceptance order. Every wait is
decided in S1 from registered state, so S2 never holds on its own tag
result. A request stalls in S1 while any of these holds:

* its line equals the line or the victim line of an active fill tracker,
* its set equals the set in its bank's S2, the set of a write hit in S3, or
  the set of a merged-line write in S4 to S6,
* its bank's tag macro is being written in this cycle,
* the data slot of its S3 is already given to another owner,
* a fill buffer of its bank whose tracker is already free still waits for
  its second beat or for its grant,
* every fill tracker of its bank is held, counting trackers freed in this
  cycle as free and a demand request in that bank's S2 as holding one, for
  hits as well as misses,
* all four ways of its set are reserved by active trackers or fill buffers,
  counting a demand request in S2 as reserving one,
* it is a demand write and its line equals the line of a scrub tracker
  (base revision only),
* it is a demand write and its bank's write-data entry is still to be read
  by an older write,
* no response credit is free.

S3 stalls S1 by its tag write on every miss, so only S2 has to be counted
against the free trackers. The head request is the only candidate of the
port, so every later request waits behind a stalled one, whatever its bank.

Fills never write the tag macro. Every tag write of a bank (a demand state
change, a miss allocation, a scrub tag correction) comes from S3, so the tag
updates of one set are ordered by the same-set stall. A fill tracker keeps
both its line and its victim line for the S1 compares until its fill write
is certain. From then on the fill buffer keeps the way reserved, and the
grant of the fill blocks S1 of its bank in the next cycle, so no request
reads the location before the new data is written.

Uncorrectable tag entries are never hit and never chosen as victims, and
every tag write leaves them with their stored bits. A request that misses in
a set holding such an entry is answered with an error and keeps no tracker.
The flag is known in S3, and no memory command leaves before it. A hit that
S3 finds on a flagged entry is handled as a miss in a flagged set.

The victim is chosen in S2 among the ways that are not reserved, by the rule
given in the *Gavle-L2 interface*, section Victim choice. The scrubber skips
reserved locations.

A scrub tracker is taken when a scrub read leaves S1 and receives its line
address when S2 has corrected the tag. It stays pending until the line is
found clean or its write-back is done. The same-set stall on S2 covers the
one cycle in which the line is not yet known. A fill write is compared by
location with the scrub trackers and waits behind a match. A demand read
passes a scrub tracker, because it corrects what it reads.

In the late-change revision neither a demand write nor a fill waits on a
scrub tracker. A demand write that passes S1 on the line of a scrub tracker,
and a fill that asks for the data slot of the tracker's location, cancel the
tracker's write-back, because the write's read-correct-write or the fill
stores a repaired line. A tracker that waits for its write-back becomes idle
at once. A tracker whose check is still in S3 to S5 drops its line and
becomes idle when the check ends, without a write-back, so that the check in
flight cannot start one. A write-back granted before the cancel writes the
data macros two cycles after its grant, which is before the S3 read of the
demand write and before the fill write (three cycles after the fill's
grant). A write-back is never granted in the cycle in which a demand write
of its bank passes S1, because an urgent write-back blocks S1 and any other
needs S1 idle. The scrubber then goes on with its next location, and the
findings of the cancelled check stay counted.

A scrub read that has waited 16 cycles at steering enters S1 ahead of a port
request, in the same way as at the bank arbiter, so a demand stream to one
bank cannot stop scrubbing.


Scrubber
========

Each bank has its own scrub pointer over the 256 locations ``{set, way}``,
taken in increasing order, and issues one scrub read every SCRUB_INTERVAL
cycles while scrubbing is enabled. A scrub read is not issued while the
bank's scrub tracker is pending. Every scrub read corrects the tag row of its
set. A tag row with a corrected entry is written back in S3. The data words
of the location are read and decoded only when its way is valid and not
reserved, so never-written locations raise no false errors. A line with a
corrected word is written back re-encoded, and its uncorrectable words are
written back poisoned. A clean line releases the tracker without a write.

The defaults (enabled, 64 cycles) give one pass of a bank in 16,384 cycles.
The registers and the pass bound that the testbench uses are given in the
*Gavle-L2 interface*, sections Registers and Scrubbing.

Error counting
--------------

Findings are taken where they are decoded. Tag entries count in S3, all four
of the row, for every demand lookup and scrub read. Data words count in S5
when S3 read the line for an outcome that uses it: a hit, a dirty victim or
a scrub check of a way that is valid, not reserved and not flagged. A data
read whose lookup S3 turns into an error answer is therefore not counted,
and neither is a victim read again by its tracker. Each bank registers its
counts and one error record a cycle in ``l2_scrub``. Within a bank the
record keeps an uncorrectable finding before a corrected one, a tag finding
before a data finding, and the lowest way and word. ``l2_ring`` then keeps
the record of bank 1 only when bank 0 has none or bank 1's alone is
uncorrectable. The counting rules as seen at the registers are given in the
*Gavle-L2 interface*, section Counters and error record.


Register ring and clock-domain crossings
========================================

``l2_ring`` runs on ``ring_clk``. It passes every byte to ``ring_out``
through one register stage, counts the bytes of a frame, decrements the hop
count of a passing request, takes a request with hop count 0, and substitutes
its reply bytes in the same slots. Each reply byte depends only on the same
byte of the request and on a sample of the register taken at the address
byte, which allows the one-cycle latency.

The configuration and status words cross between the domains on held buses,
as described below. A held bus is never sampled within one ``ring_clk``
period (10 ns) of its last load, in either direction. The handshake leaves
more than one period of the sending clock and two periods of the receiving
clock between a load and the sample that follows it, and the crossing paths
are bounded to one ``clk`` period, so a sample outside that bound always
takes a settled word.

Two transfers cross between the domains, each as a request and acknowledge
handshake on a held bus, repeated continuously:

* ring to core: SCRUB_CTRL, SCRUB_INTERVAL and an ERR_CLEAR toggle,
* core to ring: the six counters and LAST_ERROR.

The late-change revision adds a second toggle for ERR_CLEAR[1] to the
first transfer and the two scrub flags to the second, as given in section
Late changes.

The held bus is stable while the request crosses the receiver's two-stage
synchronizer, and it is sampled only after that. After its reset each side
holds a running flag low until the other side has seen it low and sent it
back through a second synchronizer, so every reset reaches the other side
as a level, however short. While either flag is low both sides abandon
their open handshakes and the ring side reads its status copy as 0. The
next transfer then restores agreement, so the two domains agree again after
either reset alone. A reset of either domain must not
clear the counters through the ERR_CLEAR toggle. The core side takes the
toggle value of the first transfer after either reset as its reference
without clearing. A round of each transfer completes well within the copy
delay stated in the *Gavle-L2 interface*, section Counters and error record.


Clocks, resets and test
=======================

``clk`` enters at the middle of the west edge and ``ring_clk`` at the south
edge. The two are asynchronous and form separate clock groups. In the
``shift`` mode both run at 10 ns.

Control state has a synchronous reset: valid bits, pipeline and tracker
state, counters, pseudo-LRU state, ring registers and clock-gate enables.
ASAP7 scan flip-flops have no reset pin. Data registers have no reset. Each
reset pin passes a two-stage synchronizer (``l2_sync``) in its own domain and
is held inactive while ``scan_mode`` is 1. After a core reset both banks write
every tag set as invalid, one set per cycle, with correct checks. A reset
takes effect within three rising edges of its clock after the pin falls.
Counting from edge 0, the first rising edge with the pin high, the sweep
writes set 0 at edge 2 and set 63 at edge 65, and requests and fills are
first taken at edge 67.

Clock gates (``l2_clock_gate`` on ``ICGx1_ASAP7_75t_R``) enable every
register group that shares an enable. Their SE pin is driven by
``scan_en``. Plain flip-flops are replaced by scan flip-flops after the
floorplan, and 16 chains are stitched by location after global placement.
Chains 0 to 14 hold the ``clk`` domain and are balanced in length, and chain
15 holds the ``ring_clk`` domain. No chain ends on the first stage of a
synchronizer, ``scan_en`` is buffered as a tree, and the macros are not in
the chains. The RTL drives ``scan_out`` to 0, and the layout flow connects
the chain ends.

The routed clock trees are held to the targets below at SS and FF, measured
with extracted wires and without the OCV derates at every clock pin of a
register, clock gate or macro. The insertion limit of ``clk`` is the
memory port's inside budget, the tighter of the two ports (1,000 ps less
500 ps outside and the 30 ps uncertainty), and each skew limit is a tenth
of the period. (Earlier issues of this section named the crossbar budget
for the same 470 ps, which it does not give: 1,000 less 400 and 30 is
570 ps.)

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock
     - insertion delay (ps)
     - skew (ps)
   * - ``clk``
     - at most 470
     - at most 100
   * - ``ring_clk``
     - at most 1,000
     - at most 1,000


Size
====

The first estimate was about 50,000 cells as placed, about 12,000 of them
scan flip-flops (see the first plan in section Floorplan). The first
synthesis of the full RTL at ``WORDS_PER_CYCLE`` 8 gave 99,576 cells, 27,138
of them flip-flops, and the routed layout holds about 123,000 standard
cells. The estimate was low mainly in its registers. Most of the flip-flops
hold data in buffers that the architecture requires.

- The twelve fill trackers hold the write data and byte mask of a write miss
  until its fill arrives, 576 flip-flops each and 6,912 in all.
- The response queue holds six entries of two 256-bit beats, 3,072
  flip-flops.
- Each bank's read-correct-write pipeline holds its corrected line, two write
  entries, the merged line and a scrub write-back line. With the fill buffers
  and the victim buffers these line registers take 11,360 flip-flops.

Each of these registers also has selection logic in front of it, so the
three groups take 44,105 cells, 44% of the netlist. The remaining logic is
also larger than estimated. The netlist has 72,420 cells that are neither
flip-flops nor macros, against about 38,000 in the whole estimate as placed,
and the correctors and encoders take 31,455 of them. Setting
``WORDS_PER_CYCLE`` to 4 saves only 5% of the cells (94,556), because it
halves the word correctors and leaves the registers as they are, and it
misses three stream targets (run record *Synthesis size against
WORDS_PER_CYCLE*). The setting stays at 8.

The planned size is therefore corrected to about 100,000 cells synthesized
and about 123,000 standard cells as placed. The sign-off limits give the
same plan as their cell count of 100,000. The routed layout of commit
07ba79e adds 24,042 standard cells to the 99,558 of synthesis, nearly all of
them buffers and inverters. The routed netlist is held to at most 20% above
the planned 123,000 standard cells (147,600), with macros and physical-only
cells not counted. The design is neither padded nor cut to meet a cell
count.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - figure
     - value
     - run
   * - first estimate, as placed
     - about 50,000 cells, about 12,000 flip-flops
     - first plan (section Floorplan)
   * - synthesized at ``WORDS_PER_CYCLE`` 8
     - 99,576 cells (99,558 standard cells and 18 macros), 27,138
       flip-flops
     - synthesis of commit 07ba79e (RTL of 40be890)
   * - synthesized at ``WORDS_PER_CYCLE`` 4
     - 94,556 cells, 27,142 flip-flops
     - run record *Synthesis size against WORDS_PER_CYCLE*
   * - routed layout
     - 123,600 standard cells and 18 macros
     - own cell check on the routed netlist of commit 07ba79e
   * - planned size
     - about 100,000 cells synthesized, about 123,000 standard cells as
       placed
     -
   * - limit on the routed netlist
     - 147,600 standard cells
     - own cell check

Where the cells are
-------------------

The table below divides the synthesized netlist into groups. Registers are
grouped by their source name in the synthesis register record, and each
clock gate goes with the registers that it gates. A combinational cell is
followed forward through combinational cells to the first register inputs,
macro input pins and output ports that it reaches. It counts as a corrector
or encoder when every path from it ends at a check bit or a corrector's
result register, or when it lies after a macro's read output or a registered
syndrome and reaches such an input. Any other cell goes to the group whose
registers, pins or ports it reaches by the most paths, and a tie goes to the
group listed first.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - registers
     - logic
     - cells
     - share of cells
   * - fill trackers' write data
     - 6,912
     - 1,194
     - 8,106
     - 8.1%
   * - response queue
     - 3,413
     - 10,122
     - 13,535
     - 13.6%
   * - line registers
     - 11,360
     - 11,104
     - 22,464
     - 22.6%
   * - correctors and encoders
     - 0
     - 31,455
     - 31,455
     - 31.6%
   * - tag path
     - 2,540
     - 5,709
     - 8,249
     - 8.3%
   * - the rest
     - 2,913
     - 12,836
     - 15,749
     - 15.8%
   * - macros
     -
     -
     - 18
     - 0.0%
   * - total
     - 27,138
     - 72,420
     - 99,576
     - 100.0%

The table was made by ``make cell-plan`` (``scripts/cell_plan.py``) on the
synthesis of the RTL frozen at commit 40be890 with the synthesis script of
commit 07ba79e. Its sums equal the netlist's and the synthesis report's
totals. Logic counts the 54 clock gates.

The groups hold these registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - registers
   * - fill trackers' write data
     - write data and byte masks of the twelve fill trackers
   * - response queue
     - the six entries with their state, the queue pointers and credits,
       and the response output registers
   * - line registers
     - the S4 line register of each bank (corrected data, syndromes and flip
       vectors), the write entries, the merged line, the scrub write-back
       line, the fill buffers with the held upper half of a write miss, and
       the victim buffer entries
   * - correctors and encoders
     - none, since every corrector and encoder result is registered in the
       line registers or the tag path
   * - tag path
     - tag lookup from S2 to S3 with pseudo-LRU, and the line, victim and
       scrub addresses of the trackers that S1 compares
   * - the rest
     - crossbar request registers (skid buffer and head), memory port
       registers, fill beat register, tracker state, bank slot control,
       pipeline control, scrubber, register ring and reset synchronizers

Of the line registers, 1,536 hold the syndromes and flip vectors from which
the flags are computed one stage after correction. The S5 flags are counted
with the correctors.


Floorplan
=========

Data flows from the west edge through the banks to the east edge. The die
was sized from the cell and macro area at 48% starting utilization (cells
and macros over the core area at the floorplan), with height to width about
1.6:1. The cell area was estimated until the first synthesis and then
recomputed by the same rule until RTL freeze, when the outline was fixed
(below).

.. list-table::
   :header-rows: 1
   :widths: 52 14 34

   * - item
     - count
     - area (um2)
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 8
     - 11,236
   * - ``fakeram_256x64``, 16.72 x 42 um
     - 8
     - 5,618
   * - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 2
     - 3,112
   * - standard cells, about 50,000 with about 12,000 scan flip-flops at
       0.36 um2 and the rest at about 0.10 um2 (first estimate; corrected in
       section Size)
     - 
     - 8,200
   * - total
     -
     - 28,140
   * - core at 48%
     -
     - 58,600
   * - core at 1.6:1
     -
     - 191 x 306 um

The long west and east edges carry the 612 crossbar and 607 memory pins.

Outline fixed at RTL freeze
---------------------------

The table above is the first plan. At RTL freeze (commit 40be890) the
outline was derived once from the frozen netlist by the same rule and then
fixed, so that later netlists, repairs and the late changes keep it. The
layout settings give the core as fixed numbers, and the floorplan stops if
a netlist would fill more than 48% of it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - standard cells of the frozen netlist (99,576 cells, synthesis at
       commit 40be890)
     - 15,977.6 um2
   * - macros (18)
     - 19,966.0 um2
   * - core at 48%
     - 74,882.5 um2
   * - core at 1.6:1, snapped to whole sites (0.054 um) and rows (0.27 um)
     - 216.324 x 346.140 um (74,878.4 um2; 48.00%, height over width
       1.6001)
   * - margin between core and die edge
     - 1.08 um on each side
   * - die
     - 218.484 x 348.300 um, 76,098.0 um2

Whole sites and rows leave the core 4 um2 short of an exact 48%, so the
frozen netlist fills 48.003% of it; the floorplan and its check judge
utilization to the 0.01% that they report. One more row or site would take
the die past 76,100 um2, the upper end of the outline goal (75,000 to
76,100 um2).

Banks
-----

Bank 0 fills the north part and bank 1 the south part. Their macros are
placed as mirror images about the horizontal center line, so both banks are
equally far from both ports. Each macro keeps orientation N or FN, so that
its M4 pins, which lie on its west edge in orientation N, face a channel and
stay on track.

In each bank a data macro stands on its check macro as one stack of 126 um,
with the check macro toward the middle band. Two stacks face each other,
pins inward, across a corrector channel of 24 um that holds four word
correctors, four encoders and the registers of that half line. Two such pairs
stand back to back, so a bank row is 114.9 um of stacks and channels. The
channel width follows from its contents. Four correctors with their flag
logic and four encoders take about 560 um2, and the half-line registers of
S4 to S6 about 470 um2, which fill about a third of the 3,020 um2 channel
and leave room for the 384 macro output bits, 192 from each side, that enter
it (estimate).

Each bank's tag macro stands at the west end of its bank row, next to the
middle band, in orientation FN with its pins facing east toward a channel of
about 10 um that holds its four tag correctors. A column of two stacks and a
tag macro would need 298.8 um of the 306 um height and leave no margin, so
the tag macros stand beside the stacks. A bank row is thus about 158 um wide,
and the west and east zones share the remaining 33 um. The west zone also
takes the space in the tag macro column above (bank 0) or below (bank 1) the
tag macro.

Zones
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - zone
     - contents
   * - west
     - crossbar port registers, skid buffer and response queue
   * - middle band (about 46 um)
     - request steering and the hazard trackers, equally far from both banks
   * - corrector channels
     - word correctors, encoders, merge and the half-line registers
   * - east
     - fill assembly, write-miss data, fill encode and the victim buffer
   * - south-west corner
     - register ring, beside its pins

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - edge
     - pins
     - layers
   * - west
     - ``xbar_*`` (612), ``clk`` at the middle, ``rst_n``
     - M4
   * - east
     - ``mem_*`` (607)
     - M4
   * - south
     - ``ring_in*``, ``ring_out*``, ``ring_clk``, ``ring_rst_n``,
       ``scan_*``
     - M5
   * - north
     - none
     -

Each bus is spread along its edge in bit order, with the request and
response bits of one byte next to each other, so that a byte's paths to
both banks are of equal length.


Power grid and layers
=====================

Signals use M1 to M7. M8 and M9 carry power only. The grid has M1 and M2
rails along the cell rows, M5 and M6 straps, M7 pieces only where the straps
stack up to M8, and M8 and M9 meshes. The block's supply pins are the M9
straps. The macros' supply pins are M4 stripes, which M5 straps over each
macro reach. The macros block M1 to M4 only, so signals cross them on M5 to
M7.

Static IR drop must stay within 3% per rail. It is analyzed with each
``fakeram_256x128`` and ``fakeram7_64x256`` at 5 mW and each
``fakeram_256x64`` at 3 mW while active, 74 mW for all 18, and the cells at
the activity of the testbench's workload run. The supply bumps are modeled
as 16 um squares on a 50 um grid centered on the die, VDD and VSS alternating
like a chessboard, and each bump feeds every M9 strap of its rail that lies
wholly under it. The M8 and M9 meshes have 2.0 um straps with each rail at a
10.8 um pitch, so that every bump covers at least one strap of its rail.


Timing budgets
==============

The core clock is 1.0 ns at SS (0.63 V, 100 C) with 5% OCV. Setup
uncertainty is 30 ps and hold uncertainty 8 ps, and hold is checked at FF
too. No multicycle or false path inside one clock is planned. SLVT cells
stay under 35% of all cells, and LVT and RVT are unrestricted.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - path
     - budget (ps)
     - note
   * - clock period less setup uncertainty
     - 970
     -
   * - macro clock to output, with 10% derate
     - 240
     - estimate
   * - macro setup and hold, with 10% derate
     - 55
     - estimate
   * - S4 correction: wires, syndrome trees, votes, flip, setup, after the
       macro output
     - 650
     - estimate, 890 with the macro
   * - S1 hazard check: port register, about 120 um to the trackers and
       back, 26 line compares of 39 bits, set compares, tracker counts
     - 650
     -
   * - S2 tag path: macro, tag correction, compare, hit way into the S2
       registers
     - 800
     - estimate
   * - S3 tag write: registered syndromes, flags, row assembly and encode to
       the tag macro pins
     - 700
     - estimate, includes macro setup
   * - crossbar input and output ports (1,000 less 400 and the uncertainty)
     - 570
     -
   * - memory input and output ports (1,000 less 500 and the uncertainty)
     - 470
     -
   * - ring ports at 10 ns with 4 ns outside
     - 5,970
     -
   * - scan ports in ``shift`` at 10 ns with 4 ns outside
     - 5,970
     -

The 26 line compares are the line and victim line of the twelve fill
trackers and the line of the two scrub trackers. Every output leaves from a
flip-flop. The held buses between the clock domains are bounded to one
``clk`` period at their destination instead of being cut, so that they
settle before the synchronized request samples them.


Protocol models
===============

The ordering and replay rules of this block are model-checked in Murphi
before the RTL of steering, hazard interlock, tag lookup, read-correct-write,
fill and victim path and scrubber is written (``make model``). One model
covers the messages (demand read and write, fill, write-back-and-read,
scrub read and write-back), and any message that a state does not expect is
an error. The other follows the bank pipeline cycle by cycle, S1 to S6 with
the fill and scrub trackers, the arbiter and the S3 tag write, and has only
the stalls and bypasses stated here. Both check ownership, data, order and
freedom from deadlock at the smallest size at which requests collide. Each
counterexample becomes a testbench case. Their runs, findings, the
choices made in them and what they leave out are recorded in the
*Gavle-L2 protocol models* document.


Verification
============

The testbench is self-checking against a transaction-level reference model,
is written from the *Gavle-L2 interface*, and has at most twelve runs that
take under 40 seconds together. It flips stored
bits through the macro models.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - checks
   * - workload
     - latency and the four throughput figures, activity for power
   * - basic
     - reads and writes, hits and misses, byte masks, ids
   * - ecc_data
     - 1, 2 and 3 errors in data and check bits, poison, counters
   * - ecc_tag
     - 1, 2 and 3 errors in tag entries, flagged sets
   * - hazard
     - same line, same set, scrub write-back, last tracker with hits behind
       it, fill and write hit in one set, late second fill beat, tracker
       number reused, fill to a location with a scrub write-back pending
   * - scrub
     - correction and write-back by the scrubber, interval, starvation,
       latency of demand writes to lines under scrub
   * - evict
     - victim line during eviction, dirty and poisoned victims
   * - reset_core
     - core reset alone in mid-traffic, access in the first cycle after,
       4-cycle core resets during status transfers
   * - reset_ring
     - ring reset alone in mid-traffic, access in the first cycle after
   * - ring
     - every register, hop counts, passing and replies
   * - backpressure
     - long back-pressure on every channel
   * - random
     - random traffic with errors, seed 1

In the project's simulator every run also checks the held-bus rule of
section Register ring and clock-domain crossings at the four clock gates
that load and sample the held buses. Sign-off's benches may use only the
ports of the design, so its bench and mutant checks run without it.

The twelve runs were also made with ``WORDS_PER_CYCLE`` = 4 on the RTL of
commit 40be890 (record *Synthesis size against WORDS_PER_CYCLE*): ten pass;
``workload`` misses three stream targets, and ``ecc_tag`` fails one check
whose timing the bench assumes for eight words a cycle.

Short scripts of the project cover a scan shift through every chain, a
four-state simulation in which no control output is unknown after reset,
and the targets that sign-off does not measure. The block is flat, so there
is no hierarchy to time flat.


Late changes
============

Two functional changes arrive after netlist freeze as ECOs on the routed
database. Outline, pins, macros, power grid and clock tree stay fixed. Cells
may be added, at most 500 existing instances may move, and new flip-flops
join existing clock leaves and scan chains. Each ECO is a script on the
routed database, proved equivalent to the changed RTL and signed off again.

1. A demand write or a fill that meets a line with a scrub write-back
   pending proceeds and cancels that write-back, since its own
   read-correct-write or fill repairs the line. The cancelled tracker drops
   any data it holds or is about to read. This changes only the stall term,
   which is one small cone beside the trackers in ``l2_hazard``.
2. STATUS[0] and STATUS[1] become sticky flags of banks 0 and 1, set when
   the scrubber writes back a line that had a corrected word, and cleared by
   writing 1 to ERR_CLEAR[1]. The flags live in the core domain and travel
   with the status transfer. The clear travels as a second toggle with the
   configuration transfer.

The flags of the second change are set where the scrub write-back is written
into the macros. In the cycle after a scrub check decides to write its line
back, ``l2_rcw`` loads its write-back buffer and notes beside it whether the
check found a corrected data word (``scrub_corrected``). In the cycle in
which the bank's slot for that write-back comes (``slot_scrub_wb``),
``l2_rcw`` raises ``scrub_wb_repaired`` if the note is set, so a line whose
findings are all uncorrectable sets nothing, and a write-back that a demand
write or a fill cancels, which never gets its slot, sets nothing either.
Each flag is a flip-flop in ``l2_ring`` beside its bank's corrected-data
counter and shares that counter's clock gate, whose enable gains the flag
set and clear. A set in the clearing cycle is kept, as for the counters. The
second toggle follows the ERR_CLEAR[0] path flop for flop
(``flag_clear_toggle``, ``flag_clear_pending``,
``config_hold.flag_clear_toggle``, ``flag_toggle_seen``,
``flag_toggle_applied``), with the same rule that the first transfer after
either reset only sets the reference. The flags join ``status_hold`` and
``status_copy`` above their existing fields, under the existing gates of the
status transfer. A core reset clears the flags. A ring reset leaves them and
drops a clear that has not yet reached the core. The change adds 13
flip-flops, 8 of them on the ``clk`` side.

The base design prepares for both only in its register map, which keeps
STATUS and the reserved bits for new status. No spare gates are placed,
because an ECO may add cells. New cells are legalized into free sites near
their loads.

The revision is built by ``make eco`` from the routed base. The patches in
``eco/`` are applied in order to copies of ``rtl/`` and ``tb/``, and the
changed RTL is synthesized with the operators and register polarities that
the base synthesis chose. Both RTL versions are elaborated without
optimization, and every register bit, clock-gate enable, macro input and
output whose logic the patches touch is listed. For these points the changed
netlist is compared with the netlist of the routed base itself, since layout
repairs rebuild cones of logic and move inverters, so that a net of the
synthesized base may no longer exist with its function. A net that both
build alike, or that a proof over a cut of shared nets shows equal or
complementary to a base net, is taken from the routed database. A base gate
of the same function that feeds only the changed point keeps its place and
gets new inputs, unless its output already stands for its old function
elsewhere in the patch. The remaining gates of the changed netlist are
copied. The layout
script applies this patch to the base's final database and removes the
gates that nothing reads any more. It places the new cells among the held
cells of the base, connects each new flip-flop to the nearest leaf of its
clock's tree and into the scan chain behind the nearest flip-flop of that
tree, repairs timing on the new cells first and then on the cells of failing
paths, and routes the changed nets again. Sign-off proves the result
equivalent to the synthesized changed RTL and compares it with the base
under its frozen items.


Speed grade 1.1 GHz
===================

The slice has a second speed grade, the level ``gavle_l2-1100``: the same
slice with ``clk`` at 909 ps (1.1 GHz) and every other target of
``gavle_l2``, in the same slot of the chip. The released base ``gavle_l2``
and its late-change revision ``gavle_l2-eco`` stay as released, and the late
changes are not carried to the grade in its first release. The grade is laid
out from the base's synthesized netlist of the frozen RTL by the base's
stages, in a build folder of its own (``build/gavle_l2-1100``), with the
constraints of ``constraints/gavle_l2-1100``, the settings of
``flow/gavle_l2-1100.tcl`` read after the base's, and its own sign-off
configuration and limits (``signoff/gavle_l2-1100.toml`` and its limits
file). ``make flow-1100-place`` builds it to detailed placement and ``make
flow-1100`` to GDS and the hand-off views.

Clocks and port budgets
-----------------------

The grade's ``func`` mode is the base's with ``clk`` at 909 ps. The
crossbar and the memory controller run on the same clock as the slice, so
the two ports keep their share of the cycle: 364 ps outside at the crossbar
port (40%) and 455 ps at the memory port (50%). The ring and scan shift stay
at 100 MHz, and the grade's ``shift`` mode is the base's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - base, ``gavle_l2``
     - grade, ``gavle_l2-1100``
   * - ``clk`` in ``func``
     - 1,000 ps
     - 909 ps
   * - setup corner
     - SS (0.63 V, 100 C), 5% OCV
     - the same
   * - uncertainty
     - 30 ps setup, 8 ps hold, hold also at FF
     - the same
   * - ``ring_clk``; both clocks in ``shift``
     - 10 ns (100 MHz)
     - the same
   * - clock period less setup uncertainty
     - 970 ps
     - 879 ps
   * - crossbar port (``xbar_*``, and ``scan_in`` and ``scan_out`` of
       chains 0 to 14 in ``func``): outside, inside after the uncertainty
     - 400 ps (40%), 570 ps
     - 364 ps (40%), 515 ps
   * - memory port (``mem_*``): outside, inside after the uncertainty
     - 500 ps (50%), 470 ps
     - 455 ps (50%), 424 ps
   * - ring ports, chain 15 in ``func``, scan ports in ``shift``: outside,
       inside after the uncertainty
     - 4 ns, 5,970 ps
     - the same
   * - crossings between ``clk`` and ``ring_clk``, each direction
     - bounded to one ``clk`` period, 1,000 ps
     - bounded to one ``clk`` period, 909 ps
   * - ``rst_n`` and ``ring_rst_n``
     - wire bounded to 500 ps
     - the same
   * - macro clock to output, setup and hold, with 10% derate (estimates)
     - 240 ps, 55 ps
     - the same

The port budgets add up to the cycle: 364 + 515 + 30 ps and 455 + 424 + 30
ps both make 909 ps. The outside delays are 40% and 50% of 909 ps rounded
to whole picoseconds. The held buses between the clock domains keep their
bound of one ``clk`` period at their destination, so the handshake of
section Register ring and clock-domain crossings holds unchanged. Hold does
not depend on the period, and the minimum outside delays stay 0, so the
hold budgets are the base's. The constraints are
``constraints/gavle_l2-1100/func.sdc`` and
``constraints/gavle_l2-1100/shift.sdc``, and the grade's limits give the
same clocks and ports to sign-off.

Macro power and static IR drop
------------------------------

The macros' power is the base's figure scaled with the clock (1,000 over
909 ps, a factor of 1.10), and the grade's limits give it to sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - macro
     - count
     - at 1.0 GHz (mW each)
     - at 1.1 GHz (mW each)
   * - ``fakeram_256x128``
     - 8
     - 5
     - 5.5
   * - ``fakeram7_64x256``
     - 2
     - 5
     - 5.5
   * - ``fakeram_256x64``
     - 8
     - 3
     - 3.3
   * - all 18
     -
     - 74
     - 81.4

Static IR drop must stay within 3% per rail, as in the base. The estimate
below scales the base's measured drop of each rail by the same factor of
1.10. It scales the whole drop, the cells' share as well as the macros',
and takes the cells' activity per cycle of the workload run as unchanged.
The base's figures are those of its whole sign-off run in the release 1.1
run (run record *Release 1.1 run: sign-off of both revisions from one
checkout*). They are the same as in the release 1.0 run (run record
*Release run: sign-off of both revisions from one checkout*), which located
the worst drop at ``u_bank0.u_check0`` (VDD) and ``u_bank0.u_check1``
(VSS).

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - rail
     - base, measured
     - grade, estimate
     - limit
   * - VDD
     - 1.78%
     - 1.96%, about 2.0%
     - 3%
   * - VSS
     - 2.03%
     - 2.23%, about 2.2%
     - 3%

The estimate leaves 1.04 and 0.77 percentage points under the limit. The
M8 and M9 meshes are the base's (section What is fixed and what may
change). The grade's whole sign-off run measures the drop of its own layout
in its ``ir`` check.

Clock trees
-----------

The grade's routed clock trees are measured as the base's (section Clocks,
resets and test): with extracted wires, without the OCV derates, at every
clock pin of a register, clock gate or macro, at SS and FF. The insertion
limit of ``clk`` follows the base's rule: the memory port's inside budget,
909 ps less 455 ps outside and the 30 ps uncertainty, 424 ps. The skew limit of ``clk`` is a tenth of the
period, taken unrounded as 90.9 ps. ``ring_clk`` keeps the base's limits.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 27 27

   * - clock
     - insertion delay, limit (ps)
     - skew, limit (ps)
     - base's tree at SS: insertion, skew (ps)
     - base's tree at FF: insertion, skew (ps)
   * - ``clk``
     - at most 424
     - at most 90.9
     - 353.2 to 404.6, 51.3
     - 206.3 to 236.3, 30.0
   * - ``ring_clk``
     - at most 1,000
     - at most 1,000
     - 172.9 to 184.7, 11.8
     - 99.0 to 108.1, 9.1

The base's figures are those of its own clock-tree check in the release 1.1
run (run record *Release 1.1 run: sign-off of both revisions from one
checkout*; *Gavle-L2 integration notes*, section Clocks). Against the
grade's limits the base's ``clk`` tree leaves 19.4 ps of insertion and
39.6 ps of skew at SS. The grade's own tree is measured by its own checks
(``make own-checks-1100``).

The grade's tree is built by the base's clock-tree stage. A skew plan, a
later clock on a group of registers, is used only where the stage report of
the grade's own layout shows room in the stage after those registers, and
the skew stays within 90.9 ps. The S4 registers take no late clock (section
Stage budgets at 909 ps).

Stage budgets at 909 ps
-----------------------

At 909 ps a path between registers of ``clk`` loses 91 ps of slack against
1.0 GHz, a path from or to the crossbar port 55 ps (570 to 515 ps inside)
and one from or to the memory port 46 ps (470 to 424 ps inside). The base's
100 worst setup paths at SS (one per endpoint) lie at +37.3 to +54.8 ps in
the flow's timing on the base layout of 3c68df8 (*Gavle-L2 closure note* at commit bfcea9d,
section Threshold-voltage mix). The base's SS Liberty view of the release
1.1 build has a minimum period of 962.8 ps between registers, 53.8 ps over
909 ps (*Gavle-L2 integration notes*, section Port timing). Every endpoint
within about 116 ps of slack at 1.0 GHz, the 91 ps and the flow's repair
margin of 25 ps, needs work in the grade's layout.

The table gives the worst stages. The figures at 909 ps are those at 1.0
GHz less the loss above, on the paths as the base's layout built them. They
are estimates, and every path that ends at a tag macro rests on the kit's
typical-only macro timing.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - stage, path
     - worst slack at 1.0 GHz (ps)
     - at 909 ps (ps)
     - run of the 1.0 GHz figure
   * - S3 tag write: ``u_bank0.u_lookup.s3_flipped`` to the write data of
       ``u_bank0.u_tag.u_macro`` (bank 1: +47.7)
     - +37.3
     - about -54 (-53.7)
     - base layout of 3c68df8, flow's timing (*Gavle-L2 closure note* at commit bfcea9d,
       section Threshold-voltage mix)
   * - victim line select into ``mem_req_wdata``: ``u_fill.current_tracker``
       and ``u_fill.victim_state`` to ``u_fill.mem_req_wdata``
     - +40.6 and +42.4
     - about -50 (-50.4 and -48.6)
     - the same
   * - fill data capture: ``mem_fill_valid`` to ``u_fill.beat_data`` (424 ps
       inside)
     - +48.4 (flow); +44.4 (sign-off)
     - about +2 (+2.4) in the flow's timing, 22.6 ps short of the repair
       margin; about -2 (-1.6) at sign-off
     - the same; sign-off: the base's whole run in the release 1.1 run, its
       worst path at ``func`` SS (*Gavle-L2 closure note* at commit bfcea9d, section Timing
       of both revisions by mode and corner)
   * - ``xbar_req_valid`` into the port's skid register ``u_port.skid``
       (515 ps inside)
     - +49.5
     - about -6 (-5.5)
     - base layout of 3c68df8, flow's timing
   * - S2 tag path into the hazard trackers: ``u_bank0.u_tag.u_macro`` to
       ``u_hazard.scrub_tag_valid``
     - one path among the 100 worst of the release 1.1 revision (+37.4 to
       +54.8); not among the base's 100 worst (above +54.8)
     - about -36 or worse on the revision's layout (-53.6 to -36.2); above
       -36.2 on the base's
     - revision of release 1.1, flow's timing (*Gavle-L2 closure note* at commit bfcea9d,
       section Congestion and threshold-voltage mix); base layout of
       3c68df8
   * - S5 flags: ``u_bank0.u_rcw.g_line.flipped_q`` to
       ``u_hazard.scrub_state``
     - one path among the 100 worst of the release 1.1 revision (+37.4 to
       +54.8); not among the base's 100 worst
     - -53.6 to -36.2 on the revision's layout; above -36.2 on the base's
     - the same

The victim select also reaches the enables of the copies of
``u_fill.u_wdata_gate`` (+52.7 ps on the base, about -38 ps at 909 ps).
S4 correction is fixed at one cycle by the architecture. No S4 path is
among the 100 worst of the base or of the release 1.1 revision, so its
worst slack at 1.0 GHz lies above +54.8 ps in the flow's timing and at 909
ps above about -36 ps. The S4 registers take no late clock: it would delay
every S5 path that starts at them, the S5 flags among them, which have no
room at 909 ps, and the reference register of the base's port delays is an
S4 line register (``u_bank0.u_rcw.g_line[0].data_q[494]``, *Gavle-L2
integration notes*, section Port timing).

The grade's own first placed run gives the full table by stage at 909 ps:
for each class of path its worst slack, its endpoints short of zero and of
the repair margin, and its worst path, from ``make stage-slack-1100
SLACK_STAGE=detail`` (``flow/stage_slack.tcl``) on the layout of ``make
flow-1100-place``. It stands in the run record of the grade's first placed
run. The slack of the grade's routed layout at SS and FF comes from its
whole sign-off run.

What is fixed and what may change
---------------------------------

The grade's abstract must fit the base's slot of the chip, so the grade
keeps the base's physical frame. A ``[frozen]`` table in the grade's
limits compares its layout with the base's final DEF (the DEF of the
release runs, SHA-256 ``c8006a7b``) in the sign-off check ``frozen``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fixed
     - as in the base
   * - outline
     - die 218.484 x 348.300 um, core 216.324 x 346.140 um (section
       Floorplan), held by ``frozen`` and by the die area goal of 75,000 to
       76,100 um2
   * - pins, pin order and ports
     - the base's pins and their order along each edge, and the same
       ports, held by ``frozen``
   * - M8, M9 and V8 wiring
     - the base's power meshes and their vias, held by ``frozen``
   * - placement grid
     - the base's rows (0.27 um) and sites (0.054 um)
   * - starting utilization
     - at most 48% of the same core. The grade starts from a netlist no
       larger than the base's: it uses the base's synthesized netlist,
       which fills 48.003% (section Floorplan), and the floorplan stops
       above 48% as in the base
   * - RTL and testbench
     - the frozen RTL; a change only as given below

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - may change
     - condition
   * - macro places and orientation
     - with a reason from a report, written in ``flow/gavle_l2-1100.tcl``.
       The grid below M8 connects to each macro where it stands; the M8 and
       M9 meshes do not move
   * - placement
     - regions and bounds of the standard cells
   * - sizing and threshold voltage
     - SLVT up to 35% of all cells (the base uses 11.2%, release 1.1 run)
   * - buffering
     - as the repairs need
   * - clock tree
     - within the limits of section Clock trees; a skew plan only where the
       report shows room in the stage after, and none on S4

An RTL change is made only where a report shows that the layout cannot
close a path. It stands as a patch applied to a copy of the frozen RTL, as
the late changes do, and gives back the area that it adds, so that the
netlist stays no larger than the base's and the starting utilization within
48%. It keeps every outcome and order of the *Gavle-L2 interface* and the
read-hit latency of at most 8 cycles (7 now, so at most one stage more on
that path), and the testbench passes on it unchanged.

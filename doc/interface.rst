==================
Gavle-L2 interface
==================

The block ``gavle_l2`` is one 32 KB slice of an eight-slice L2 cache. It
holds two banks of 64 sets by 4 ways with 64-byte lines, writes back dirty
lines, allocates on read and write misses, and protects every stored bit with
a code that corrects two errors per word. Requests arrive from the crossbar on
the west edge, lines move to and from the memory fabric on the east edge, and
a byte-wide register ring passes along the south edge. The crossbar and memory
ports run on ``clk`` (1.0 GHz). The ring runs on ``ring_clk`` (100 MHz), which
is asynchronous to ``clk``. The parameter ``WORDS_PER_CYCLE`` (8) changes only
the timing seen at the ports.

This manual gives what is seen at the ports and registers. The internal
structure is given in the *Gavle-L2 specification*.


Ports
=====

Every output comes from a flip-flop, and no path runs from an input to an
output without a flip-flop between them.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 10 49

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - own
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - own
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - ring reset, active low, asynchronous at the pin
   * - ``xbar_req_valid``
     - in
     - 1
     - ``clk``
     - request beat offered
   * - ``xbar_req_ready``
     - out
     - 1
     - ``clk``
     - request beat can be taken
   * - ``xbar_req_write``
     - in
     - 1
     - ``clk``
     - 1 for a write, 0 for a read (first beat)
   * - ``xbar_req_addr``
     - in
     - 48
     - ``clk``
     - byte address (first beat)
   * - ``xbar_req_id``
     - in
     - 6
     - ``clk``
     - transaction id (first beat)
   * - ``xbar_req_last``
     - in
     - 1
     - ``clk``
     - last beat of the request
   * - ``xbar_req_wdata``
     - in
     - 256
     - ``clk``
     - write data, 32 bytes
   * - ``xbar_req_wmask``
     - in
     - 32
     - ``clk``
     - byte enables of ``xbar_req_wdata``
   * - ``xbar_rsp_valid``
     - out
     - 1
     - ``clk``
     - response beat offered
   * - ``xbar_rsp_ready``
     - in
     - 1
     - ``clk``
     - response beat can be taken
   * - ``xbar_rsp_id``
     - out
     - 6
     - ``clk``
     - id of the request answered
   * - ``xbar_rsp_last``
     - out
     - 1
     - ``clk``
     - last beat of the response
   * - ``xbar_rsp_error``
     - out
     - 1
     - ``clk``
     - the response carries an error
   * - ``xbar_rsp_rdata``
     - out
     - 256
     - ``clk``
     - read data, 32 bytes
   * - ``mem_req_valid``
     - out
     - 1
     - ``clk``
     - command beat offered
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk``
     - command beat can be taken
   * - ``mem_req_line``
     - out
     - 39
     - ``clk``
     - line address to read
   * - ``mem_req_id``
     - out
     - 4
     - ``clk``
     - fill tracker number, 0 to 11
   * - ``mem_req_last``
     - out
     - 1
     - ``clk``
     - last beat of the command
   * - ``mem_req_victim``
     - out
     - 1
     - ``clk``
     - the command writes a victim line before it reads
   * - ``mem_req_victim_line``
     - out
     - 39
     - ``clk``
     - line address of the victim
   * - ``mem_req_wdata``
     - out
     - 256
     - ``clk``
     - victim data, 32 bytes
   * - ``mem_req_poison``
     - out
     - 1
     - ``clk``
     - the victim line holds an uncorrectable word
   * - ``mem_fill_valid``
     - in
     - 1
     - ``clk``
     - fill beat offered
   * - ``mem_fill_ready``
     - out
     - 1
     - ``clk``
     - fill beat can be taken
   * - ``mem_fill_id``
     - in
     - 4
     - ``clk``
     - fill tracker number
   * - ``mem_fill_last``
     - in
     - 1
     - ``clk``
     - last beat of the fill
   * - ``mem_fill_data``
     - in
     - 256
     - ``clk``
     - fill data, 32 bytes
   * - ``mem_fill_poison``
     - in
     - 1
     - ``clk``
     - the fill line is poisoned
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte present
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte present
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, holds both resets inactive
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

The crossbar side has 346 inputs and 266 outputs, and the memory side 264
inputs and 343 outputs. In functional use ``scan_en`` and ``scan_mode`` are
held at 0 and ``scan_out`` is ignored. Scan is described in the
*Gavle-L2 integration notes*, section Scan and test controls.


Handshakes
==========

The crossbar request, crossbar response, memory command and memory fill
channels are valid/ready channels. A beat is transferred at a rising edge of
``clk`` at which valid and ready are both high. Once a sender raises valid,
it holds valid and the payload unchanged until the beat is transferred, and
valid never waits for ready. The slice keeps these rules on its own outputs
and requires them on its inputs. Ready may be high while valid is low.

A request is *accepted* at the transfer of its last beat. Acceptance order is
the order of these transfers.

The environment must take every response beat and command beat and send
every fill, whatever the state of the slice's other channels. The slice can
hold ``mem_fill_ready`` low while a read-miss response waits for
``xbar_rsp_ready``, and it can hold ``xbar_req_ready`` low while a response
or command waits.


Addresses
=========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits of ``xbar_req_addr``
     - field
     - use
   * - [5:0]
     - byte in line
     - ignored, every request covers the whole line
   * - [8:6]
     - slice
     - decoded by the crossbar, ignored
   * - [9]
     - bank
     - selects bank 0 or 1
   * - [15:10]
     - set
     - selects one of 64 sets
   * - [47:16]
     - tag
     - 32 bits, stored in the tag entry

The memory port carries the line address ``{tag, set, bank}`` (39 bits,
``tag`` in bits [38:7], ``set`` in [6:1] and ``bank`` in [0]). The memory
fabric adds the slice number.

Byte *b* of a beat is bits [8b+7:8b] of the data bus and is enabled by bit
*b* of ``xbar_req_wmask``. The lower beat carries bytes 0 to 31 of the line
and the upper beat bytes 32 to 63. Word *w* of the line is bytes 8w to
8w+7, so the lower beat holds words 0 to 3 (word *w* in bits [64w+63:64w])
and the upper beat words 4 to 7.


Crossbar port
=============

Requests
--------

A read is one beat with ``xbar_req_last`` = 1. Its ``xbar_req_wdata`` and
``xbar_req_wmask`` are ignored.

A write is two beats with no other request between them. The lower half comes
first with ``xbar_req_last`` = 0, and the upper half follows with
``xbar_req_last`` = 1. The crossbar may leave idle cycles between the two
beats. ``xbar_req_write``, ``xbar_req_addr`` and ``xbar_req_id`` are taken from
the first beat and ignored on the second. Bytes whose mask bit is 1 replace the
stored bytes, and the other bytes keep their value. A write with no mask bit
set is handled like any other write. It allocates the line on a miss and marks
the line dirty.

An id is outstanding from the acceptance of its request until the transfer
of the last beat of its response. The crossbar never sends an id that is
outstanding.

Responses
---------

A read is answered by two beats, the lower half first, for hits and misses
alike. ``xbar_rsp_last`` is 1 on the second beat. A write is answered by one
acknowledgement beat with ``xbar_rsp_last`` = 1 and ``xbar_rsp_rdata`` = 0.
``xbar_rsp_id`` carries the request's id on every beat. The two beats of a
read response are consecutive transfers, with no other beat between them.

A read hit that meets no other traffic has its first beat transferred 7
edges after its acceptance (``WORDS_PER_CYCLE`` = 8), with
``xbar_rsp_ready`` high. A read miss is answered only after both beats of
its fill have been taken. A write miss is acknowledged as soon as its lookup
is done, without waiting for its fill. Its bytes are merged into the line
when the fill is written, and every later request to the line waits for
that write, so the early acknowledgement cannot be seen in the data.

A read returns the line as written by every write to that line accepted
before it and by none accepted after it. Requests to one line are performed
and answered in acceptance order. Responses to different lines may come back
in any order.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - case
     - read response
     - write acknowledgement
   * - every word of the line correct or corrected
     - ``xbar_rsp_error`` = 0
     - ``xbar_rsp_error`` = 0
   * - a word of the line uncorrectable, or a read miss whose fill is
       poisoned
     - ``xbar_rsp_error`` = 1 on both beats, data corrected as far as
       possible
     - ``xbar_rsp_error`` = 0, the write is performed, and every
       uncorrectable word that it does not fully overwrite is stored poisoned
   * - a miss in a set that holds an uncorrectable tag entry
     - ``xbar_rsp_error`` = 1 on both beats, ``xbar_rsp_rdata`` = 0
     - ``xbar_rsp_error`` = 1, the write is dropped

A word is fully overwritten when all eight of its mask bits are 1. A stored
poisoned word decodes as uncorrectable, so later reads of it return an error.
A write that allocates a line on a miss is acknowledged with
``xbar_rsp_error`` = 0, since the acknowledgement comes before the fill.

Response queue
--------------

The slice holds up to six responses in one queue. Up to two entries are
kept in reserve for read-miss answers, and an entry that is freed refills
this reserve first. A read-miss answer takes its entry when its first fill
beat arrives. Every other request enters a bank only with an entry reserved
for its answer, and a read miss gives that reservation back when it
allocates a fill tracker. With ``xbar_rsp_ready`` held low, at most four requests answered
from the banks (hits, write acknowledgements and error answers) are taken
into the banks. Later requests then wait in the port, and
``xbar_req_ready`` falls once its buffer is full. Fills wait with
``mem_fill_ready`` low once the reserve is used up.


Memory port
===========

Commands
--------

The slice sends one command for each miss that allocates a fill tracker.
Commands of different misses leave in no fixed order. The slice takes ready
commands round robin by tracker number.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - field
     - clean miss (one beat)
     - dirty miss, write-back and read (two beats)
   * - ``mem_req_victim``
     - 0
     - 1 on both beats
   * - ``mem_req_line``
     - line to read
     - line to read, on both beats
   * - ``mem_req_id``
     - tracker number
     - tracker number, on both beats
   * - ``mem_req_last``
     - 1
     - 0 on the first beat, 1 on the second
   * - ``mem_req_victim_line``
     - no meaning
     - victim line, on both beats
   * - ``mem_req_wdata``
     - no meaning
     - victim lower half on the first beat, upper half on the second
   * - ``mem_req_poison``
     - no meaning
     - 1 on both beats when the victim holds an uncorrectable word

The two beats of a write-back-and-read command are consecutive transfers on
the channel. The tracker number is ``6*bank + index`` with index 0 to 5, so
at most twelve commands are outstanding, six for each bank. A tracker
number is sent again only after both beats of the fill for its previous
command have been transferred. Victim data
leaves corrected, and an uncorrectable word leaves as corrected as possible.

The memory must perform commands in the order received, write the victim
line of a command before it reads that command's line, answer every command
with exactly one fill, and store the poison mark with a line so that a later
fill of that line carries it. Fills may return in any order.

Victim choice
-------------

A miss takes one way of its set for its line, and a dirty line in that way
leaves as the victim of its command. A way whose miss has not had its fill
written yet is not eligible. The lowest-numbered invalid eligible way is
taken. When every eligible way is valid, three pseudo-LRU bits of the set
choose. Bit 0 at 1 chooses the pair of ways 2 and 3 over the pair of ways 0
and 1, bit 1 at 1 way 1 over way 0, and bit 2 at 1 way 3 over way 2. A pair
or way with no eligible way is passed over for the other.

Every demand hit and every miss that takes a way sets bit 0 and the bit of
the way's pair to point away from that way (for way 2, bit 0 to 0 and bit 2
to 1). Scrub reads, error answers and fills leave the bits as they are. A
core reset sets every bit to 0. A miss in a set with an uncorrectable tag
entry takes no way, as given under Errors.

Fills
-----

A fill is two beats. The lower half comes first with ``mem_fill_last`` = 0,
and the upper half follows with ``mem_fill_last`` = 1. ``mem_fill_id``
carries the tracker number on both beats. ``mem_fill_poison`` set on either
beat marks the whole line poisoned.

The memory fabric must send the two beats of a fill in consecutive cycles,
with no other fill beat between them. Once the first beat is taken,
``mem_fill_ready`` stays high until the second beat is taken. The slice
also accepts a second beat that follows after idle cycles. Such a fill is
written later, and requests to its bank may wait until it is written.
Before a first beat, ``mem_fill_ready`` is high only while the slice has a
fill buffer free and a response entry in reserve.

A read miss is answered from the fill beats, and ``xbar_rsp_error`` is 1 on
both beats when either fill beat was poisoned. A write miss merges its
bytes into the fill line before the line is stored. A fill whose id names
no tracker that is waiting for its fill (a free tracker, one whose command
has not been sent, one whose fill has begun, or ids 12 to 15) is accepted
and discarded with no other effect. A command is sent once its last beat
is transferred: a fill for a tracker whose command is still offered on
``mem_req_*`` is discarded.

Poison
------

A dirty line that holds an uncorrectable word leaves with ``mem_req_poison``
= 1. A poisoned fill answers a read miss with ``xbar_rsp_error`` = 1 and is
stored with every word poisoned, except the words that a merged write miss
fully overwrites. A poisoned fill is not counted as an error when it
arrives. Its words count as uncorrectable when they are next decoded. A clean
line is dropped on eviction, so its poison mark stays in the memory.


Register ring
=============

Frames
------

A frame is six consecutive bytes with ``ring_in_valid`` high on all six.
Frames may follow each other with no gap. A frame that is cut short by
``ring_in_valid`` going low has no defined effect, and the next valid byte
starts a new frame.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - byte
     - request
     - reply
   * - 0
     - [7] = 0, [6] = write, [5:3] = 0, [2:0] = hop count
     - [7] = 1, [6] = write, [5:3] = 0, [2:0] = 0
   * - 1
     - register address
     - register address
   * - 2 to 5
     - write data, least significant byte first, ignored by a read
     - register value after the access, least significant byte first

Each slice passes every byte from ``ring_in`` to ``ring_out`` one
``ring_clk`` cycle later, with ``ring_out_valid`` following
``ring_in_valid``. A request with a hop count above 0 is passed on with the
hop count one lower. A request with hop count 0 is taken by this slice, which
sends its reply in the same six slots. A reply is passed on unchanged.
``ring_out_data`` has no meaning while ``ring_out_valid`` is low.

A read value is taken when the address byte arrives, so the four data bytes
come from one sample. A write updates the register when byte 5 arrives. The
reply to a write carries the value that the register holds after the write.
A write to a read-only register, a read-only bit or an unknown address is
ignored. Unknown addresses and reserved bits read 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 46 14 14

   * - address
     - name
     - fields
     - reset
     - access
   * - 0x00
     - SCRUB_CTRL
     - [0] scrubber enable
     - 0x00000001
     - RW
   * - 0x01
     - SCRUB_INTERVAL
     - [15:0] ``clk`` cycles between scrub reads of one bank, 0 acts as 1
     - 0x00000040
     - RW
   * - 0x02
     - ERR_CLEAR
     - [0] write 1 to clear every counter and LAST_ERROR, [1] write 1 to
       clear STATUS[1:0] (late-change revision)
     - 0x00000000
     - W, reads 0
   * - 0x04
     - CORR_DATA_B0
     - [15:0] corrected data words in bank 0
     - 0x00000000
     - RO
   * - 0x05
     - CORR_DATA_B1
     - [15:0] corrected data words in bank 1
     - 0x00000000
     - RO
   * - 0x06
     - CORR_TAG_B0
     - [15:0] corrected tag entries in bank 0
     - 0x00000000
     - RO
   * - 0x07
     - CORR_TAG_B1
     - [15:0] corrected tag entries in bank 1
     - 0x00000000
     - RO
   * - 0x08
     - UNCORR_B0
     - [15:0] uncorrectable data words and tag entries in bank 0
     - 0x00000000
     - RO
   * - 0x09
     - UNCORR_B1
     - [15:0] uncorrectable data words and tag entries in bank 1
     - 0x00000000
     - RO
   * - 0x0A
     - LAST_ERROR
     - [0] valid, [1] uncorrectable, [2] tag (1) or data (0), [3] bank,
       [9:4] set, [11:10] way, [14:12] word
     - 0x00000000
     - RO
   * - 0x0B
     - STATUS
     - reserved, reads 0. Late-change revision: [0] scrub flag of bank 0,
       [1] scrub flag of bank 1
     - 0x00000000
     - RO

Address 0x03 and addresses 0x0C to 0xFF are unknown addresses. In the base
revision ERR_CLEAR[1] is ignored and STATUS reads 0.

Counters and error record
-------------------------

The counters stop at 0xFFFF. A word with at least one bit corrected counts
as corrected, and a word or entry flagged uncorrectable counts in UNCORR_B0
or UNCORR_B1 only. The two banks count independently and may both count
in one cycle.

The data words of a line count, all eight, each time a bank reads the line
for a read hit, a write hit, a dirty victim or a scrub check of a valid
line. A clean miss, a write miss and a fill count no data word. A dirty
victim that is read a second time, because its bank's victim buffer was
full, counts only at its first read. A request that is answered with an
error because of an uncorrectable tag entry, and a scrub read of a way
whose own tag entry is uncorrectable, count their tag entries and no data
word.

In the late-change revision a demand write or a fill can cancel the
write-back of a scrub check. The check keeps the words it counted. A write
that cancels the write-back reads the line as stored, so it counts the same
corrected words once more.

The tag entries of a set count, all four, valid or not, at every lookup of
the set by a demand request or a scrub read. A read hit and a write hit on
a dirty line leave the tag row as stored, so a corrected entry counts again
at each lookup until a miss, a write hit on a clean line or a scrub read
rewrites the row. An uncorrectable entry counts at every lookup of its set.

LAST_ERROR is overwritten by every new finding. Where several findings fall
in one ``clk`` cycle, it keeps one of them, chosen in this order:
uncorrectable before corrected, then bank 0 before bank 1, then within the
bank a tag finding before a data finding, then the lowest way and the
lowest word. The word field is 0 for a tag finding. A finding in the cycle
in which an ERR_CLEAR takes effect is kept.

Counters and LAST_ERROR live in the core domain and are copied to the ring
domain continuously. SCRUB_CTRL, SCRUB_INTERVAL and ERR_CLEAR live in the
ring domain and are copied to the core domain continuously. Each copy is at
most 16 ``ring_clk`` cycles old, which is called the copy delay below. An
event and an ERR_CLEAR that meet within one copy delay may leave the event
counted or not. Either clock may stop while the other runs. The transfers
between the domains then wait and go on when it runs again.

Scrub flags
-----------

This section applies to the late-change revision. STATUS[0] and STATUS[1]
are sticky flags of banks 0 and 1. A flag is set when the scrubber writes
back a line of its bank that had at least one corrected data word, whether
or not the line also had uncorrectable words. Nothing else sets a flag: a
scrub check that finds the line clean, a write-back of a line whose only
findings are uncorrectable words, a tag row written back by the scrubber,
and every demand access, fill and victim read leave both flags as they are.
The flag is set when the line is loaded for its write-back, so a write-back
that a demand write or a fill then cancels has set it too, although the
cancelling access stores the repaired line.

Writing 1 to ERR_CLEAR[1] clears both flags and leaves the counters and
LAST_ERROR. Writing 1 to ERR_CLEAR[0] leaves both flags. One write with both
bits set clears all of them. The flags live in the core domain and are
copied to the ring domain with the counters, within the copy delay. A scrub
write-back and an ERR_CLEAR[1] that meet within one copy delay may leave the
flag set or clear, and where they take effect in one ``clk`` cycle the flag
stays set.

Scrubbing
---------

While SCRUB_CTRL[0] is 1, each bank makes one scrub read every
SCRUB_INTERVAL cycles of ``clk``. Each bank counts the interval from its
previous scrub read, or from the end of the reset sweep or the enable, and
issues its next read once the interval has passed and its scrub tracker is
idle. A scrub read checks one location
``{set, way}`` and the tag row of its set, and the locations are taken in
the order ``4*set + way``. The data words of a location are checked only
when its way is valid and has no fill pending. A line with a corrected word
is written back re-encoded, and its uncorrectable words are written back
poisoned. A corrected tag row is written back with its uncorrectable entries
unchanged. With no demand traffic, a full pass of both banks takes at most
``256 * (SCRUB_INTERVAL + 16)`` cycles of ``clk``, with an interval of 0
taken as 1. Scrubbing changes no data
that a read returns.


Reset
=====

Each reset pin is synchronized inside the slice, so its clock must run while
the pin is low. Each reset must be held low for at least 4 cycles of its
clock, and it takes effect within 3 rising edges of that clock after the pin
falls. Below, *edge 0* is the first rising edge of the domain's clock at
which its reset pin is high. No port accepts a transfer while the logic
behind it is in reset. While ``scan_mode`` is 1 both resets are held
inactive inside the slice.

Core reset
----------

A core reset drops every transaction, tracker and line. Dirty lines are not
written back, and no response is sent for a request accepted before the
reset. The crossbar's end and the memory fabric's end of this slice's ports
must be reset together with the core, so that no response, fill or half-sent
two-beat transfer survives on either side.

From the moment the reset takes effect, ``xbar_req_ready``,
``xbar_rsp_valid``, ``mem_req_valid`` and ``mem_fill_ready`` are low. After
edge 0 both banks write their 64 tag sets as invalid, one set per cycle.
``xbar_req_ready`` and ``mem_fill_ready`` stay low until this sweep ends.
Both are first high at edge 67. A request held valid from edge 0 on has its
first beat transferred at edge 67.

The counters, LAST_ERROR and the scrub flags return to 0. The core domain
uses the default configuration until the continuous copy delivers the ring's
values. An ERR_CLEAR written within one copy delay before the reset, or
during it, may be dropped or may take effect once the core runs again. The
ring domain runs on and keeps its configuration registers. A ring read of a
counter, of LAST_ERROR or of STATUS during a core reset, or within one copy
delay after its edge 0, returns the value before the reset, 0, or the
core's value since the reset. Afterwards it returns the core's value.

Ring reset
----------

The ring side of every slice and the ring controller are reset together.
While the ring domain is in reset, the slice ignores ``ring_in`` and holds
``ring_out_valid`` low, so frames are dropped. A frame whose first byte is
transferred at ``ring_clk`` edge 2 or later is handled. A frame that
overlaps the reset, edge 0 or edge 1 has no defined effect.

A ring reset restores SCRUB_CTRL and SCRUB_INTERVAL to their reset values.
The core runs on with its copy of the old configuration until the
continuous copy delivers the defaults. A ring reset clears no counter, no
LAST_ERROR and no scrub flag. Within one copy delay after edge 0, a read of
these registers returns either 0 or the core's value, and afterwards the
core's value. An ERR_CLEAR written within one copy delay before the ring
reset may be performed or dropped, and one written earlier has been
performed.


Requests that meet
==================

The table gives the outcome wherever requests can meet on one address or
resource. Where it says that the order is free, either order is correct and
the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two requests to one line
     - Performed and answered in acceptance order. A request to a line with
       a fill outstanding waits until the fill is written, then hits.
   * - a write miss, then a read of its line
     - The write is acknowledged before its fill arrives. The read waits
       until the fill, merged with the write's bytes, is written, and
       returns the merged line.
   * - requests to different lines of one set, or to different sets or
       banks
     - The order of performance and of responses is free. At most four
       lines of one set have fills outstanding. A further miss to that set
       waits until one of them is written.
   * - a request to the victim line of a miss in progress
     - Waits until that miss's fill is written. It then misses and reads the
       victim line from memory, which already holds the written-back data.
   * - a demand request to a line with a scrub write-back pending
     - A read is served at once. A write waits until the write-back is done
       or the line is found clean. In the late-change revision the write
       proceeds and cancels the write-back, so it never waits for the
       write-back. The data seen later is the same in every case.
   * - a fill to a location with a scrub write-back pending
     - The fill's data write waits until the write-back is done. In the
       late-change revision the fill is written at once and cancels the
       write-back. Not visible at the ports.
   * - a fill for a tracker that a core reset cleared
     - Cannot arrive while the memory fabric's end is reset with the core.
       ``mem_fill_ready`` is low during the reset and the sweep. A fill that
       arrived later would be judged as under Fills: discarded, unless it
       names a tracker allocated again since whose command has been sent,
       which takes it as its own fill.
   * - a fill naming an inactive tracker
     - Both beats are accepted and discarded. No state changes and no
       response is sent.
   * - a request to a set holding an uncorrectable tag entry
     - Served normally when it hits a correctable valid entry. Otherwise it
       is answered with an error as in the table under Errors, and it
       allocates no tracker and sends no command. The entry is never hit,
       never chosen as a victim and never rewritten, so the way stays out of
       use until a core reset. Each lookup counts the entry once in
       UNCORR_B0 or UNCORR_B1.
   * - two misses in one bank when one fill tracker is free
     - The first takes the tracker. While every tracker of a bank is held,
       every request to that bank waits, hits included, and every later
       request waits behind it, whatever its bank. They go on when a
       tracker of the bank is free. No request is lost.
   * - a fill and a write hit in one set
     - Both take effect. Fills never write the tag row, so the write hit's
       dirty mark and the miss's new tag, written when the miss was looked
       up, both remain.
   * - a scrub read and a demand request on one line or set
     - Not visible at the ports except in the counters and LAST_ERROR.
   * - ERR_CLEAR and a counted event
     - The order is free, as given under Counters and error record.
   * - ERR_CLEAR[1] and a scrub write-back of a corrected line
     - The order is free, as given under Scrub flags (late-change
       revision).
   * - two ring frames to one register
     - Performed in ring order. A read after a write returns the written
       value.
   * - ``xbar_req_ready`` low
     - The crossbar holds its request beat. The slice lowers it during reset
       and the sweep, and when a request waits in the slice.
   * - ``xbar_rsp_ready`` low
     - Responses wait in order. Requests are taken until the slice's queues
       fill, then ``xbar_req_ready`` falls. Read-miss fills may then wait
       with ``mem_fill_ready`` low.
   * - ``mem_req_ready`` low
     - Commands wait and keep their trackers. Requests go on until every
       tracker of a bank is held. Then requests wait as in the case of two
       misses with one tracker free, hits included.
   * - ``mem_fill_ready`` low
     - The memory holds its fill beat. The slice lowers it during reset and
       the sweep, and before a first beat while no fill buffer is free or
       no response entry is in reserve. It stays high between the two beats
       of a fill.
   * - the second fill beat after idle cycles
     - Accepted. The fill is written after its second beat, and requests to
       its bank may wait until then. Nothing else changes.
   * - ``ring_in`` bytes
     - The ring has no back-pressure. Every slice passes every byte on.

Nothing is lost, duplicated or reordered against the rules above under any
pattern of back-pressure.


Performance
===========

The figures are printed by the testbench's workload run. Each stream runs at
least 4,000 ``clk`` cycles with the scrubber on at its default interval. The
crossbar offers a request in every cycle, ``xbar_rsp_ready`` and
``mem_req_ready`` are held high, and the memory model sends the first fill
beat 16 cycles after the last beat of each command and the second beat in
the next cycle. Rates are counted from the stream's first beat to its last.
A beat of 32 bytes every cycle at 1.0 GHz is 32 GB/s.

Consecutive lines are consecutive slice line addresses ``{tag, set, bank}``,
the 39-bit value of the memory port. Each step adds 1 to the bank bit and
carries into the set and the tag, so successive requests alternate between
the banks and their byte addresses differ by 512 (address bit 9).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - figure
     - measured as
     - target
   * - ``read_hit_latency_cycles``
     - ``clk`` edges from the acceptance of a read hit to the transfer of
       its first response beat, largest over at least 64 read hits each
       sent after the previous response ended
     - at most 8
   * - ``xbar_read_beats_per_kcycle``
     - response beats per 1,000 cycles, read hits to consecutive lines
     - at least 990
   * - ``xbar_write_beats_per_kcycle``
     - request beats per 1,000 cycles, write hits to consecutive lines
     - at least 990
   * - ``mem_fill_beats_per_kcycle``
     - fill beats per 1,000 cycles, read misses to consecutive lines that
       evict no dirty line
     - at least 990
   * - ``mem_victim_beats_per_kcycle``
     - command beats with ``mem_req_victim`` = 1 per 1,000 cycles, write
       misses to consecutive lines that each evict a dirty line
     - at least 990

The targets hold at ``WORDS_PER_CYCLE`` = 8. At 4, the workload's read hits
take 8 edges, or 9 when one meets a scrub read of its bank, and the write,
fill and victim streams fall below 990.

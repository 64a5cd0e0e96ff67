Record and playback manager
===========================

The manager (``manager``, parameters ``BLOCKS_PER_DIE``, ``PAGES_PER_BLOCK`` and ``CYCLES_PER_MS``) decides which
page buffer is filled, which die and page each page is programmed to, which blocks are erased, and which page and
sector each playback stream reads next. It is the only source of ``flash_op_t`` and the only sink of
``flash_done_t`` and of page-map reads. The playback router (``playback_router``) carries the read bursts of the six
channels to the two playback decoders and to the manager. Both units run on ``clk_core`` and follow the lane rules of
:doc:`units`.

The record order lives in the flash. Every page map carries its global page sequence and the die of the next page
in record order, each die fills its good blocks from block 4 upward with pages in ascending order, and a playback
stream follows that chain. The manager keeps the bad-block table and a few positions a die in one ``ram_secded`` of
table words, and rebuilds them from the flash after every reset.

Recording
---------

Page buffers are filled one at a time. When the manager opens a page it names the channel on ``fill_channel``,
raises ``fill_valid`` and counts sectors on ``sector_done``, presenting the next slot on ``fill_slot`` from the cycle
after each pulse. The sixteenth ``sector_done`` closes the page. The next channel is taken in round robin from the
channel after the last one opened, and a channel qualifies when its ``pb_free`` is high, no program of the manager
still holds its buffer (``pb_free`` must have been seen low since the last program to it), it is not the channel of
the page waiting for its program, and one of its dies can take a page. A die can take a page when its current block
is erased and no erase runs on it. Within a channel the two dies alternate, and the other die is used when the due
one cannot take a page, so in steady recording the die order is 0, 2, 4, 6, 8, 10, 1, 3, 5, 7, 9, 11 (die 2 *c* +
*e* for channel *c* and chip enable *e*).

A page is programmed once the next page has been opened, so that the program can name the next page's die in
``op.next_die``. The program carries the die's current block and page, the next global page sequence in
``op.page_sequence`` and one bit in ``op.slot_valid`` for each filled slot, from slot 0 upward. A page closed while
recording is disabled names no next page (``next_die`` 0xFF). A page that waits for its program keeps the next page
from closing, so at most one closed page waits. The global page sequence grows by one with every program, whatever
its result.

A page closed when no die on another channel has a good block left is programmed without waiting, because the next
page can only be opened in the buffer that it holds. It names the other die of its channel when that die's current
block is erased, else its own die, and no next page (0xFF) when its own die then has no erased page left. The next
page is opened only on the die named, as soon as that die can take a page, unless the die has no good block left by
then. Recording therefore goes on until no die can take a page, and the last page is programmed while recording is
enabled.

An open page with at least one sector is closed early in three cases:

- every ingest has been ``idle`` for IDLE_TIMEOUT milliseconds (one millisecond is ``CYCLES_PER_MS`` cycles) and
  the ingests have settled,
- a write to FLUSH was made and the ingests have settled (the write also pulses ``ingest_flush`` for one cycle, so
  the ingests close their open sectors first),
- recording is disabled (CONTROL bit 0 low) and either the ingests have settled or a ``sector_done`` has just
  arrived.

The ingests have settled when every ingest has been ``idle`` and no ``sector_done`` has arrived for 8 cycles in a
row, counted from the cycle after the ``ingest_flush`` pulse at the earliest. An ingest turns idle as the record
router takes the last word of its sector, one or two cycles before that sector's ``sector_done``, so without the
wait a flush could close the page while its last sector is still moving, and that sector would reach the page
buffer without its bit in ``op.slot_valid``. A page closed early is programmed with only its filled slots marked. An
open page with no sector is dropped when recording is disabled and the ingests have settled.

Blocks and erase ahead
~~~~~~~~~~~~~~~~~~~~~~

Each die has a current block and a block ahead. A block is taken only if the bad-block table marks it good. The
current block must be erased before its first program, and the block ahead is the next good block above it, which is
erased while the current block fills. When the last page of the current block has been programmed, the block ahead
becomes current. A die with no good block left above its current one stops taking pages when that block is full,
and the other dies go on (see Recording for the dies of the last channel).

The erase of the block ahead waits until no active playback stream is about to read the die: every active stream
must either be waiting for new pages or have just played a page of that die and expect a different die next. The
erase of a current block that is needed for the next program does not wait. A die takes one operation at a time, so
the manager never confirms a second cached program on a die.

Failures
~~~~~~~~

A program that ends with FAIL or TIMEOUT loses its page. Its block is retired (marked 2 in the table below), the die
moves on to its block ahead, and LOST_PAGES, LAST_LOST and BLOCKS_RETIRED are updated. The pages already in the
retired block stay readable, and playback still reads them. An erase that fails marks its block bad (1) and counts in
BLOCKS_RETIRED, and the next good block is taken instead. Every retirement is also appended to the die's table in
flash. A result with TIMEOUT also makes the manager send ``OP_RESET`` to that die before its next operation, and a
page-map or marker read that timed out is issued again after that reset.

A failed program that retires the last good block of its die leaves that die unable to take a page. A page opened
on that die still fills and closes as usual. Once it is closed and waiting for its program, it is moved to the other
die of its channel when that die still has a good block, and is programmed there once that die can take a page. A
moved page that named the first die as its next die names the second one instead. The page before it keeps the first
die in ``next_die``, and a stream that follows it finds no page with the next sequence there and scans, so playback
loses nothing.

When neither die of the channel has a good block left, the page is dropped as soon as it is closed and waiting, so
it never holds the pages behind it. A dropped page takes the next global page sequence as a failed program does,
LOST_PAGES counts it and LAST_LOST names it, and its sectors are lost. The page before it names a die on which no
page follows, so streams cross that point by a scan.

Bad-block table
---------------

The table holds two bits a block in the table RAM: 0 good, 1 bad (never read or written), 2 retired (never written,
still read by playback). It is kept in flash in the first good block among blocks 0 to 3 of every die, as pages with
no sector slots whose page map has ``next_die`` = 0xBB. Their ``page_sequence`` field holds one record.

==========  ==============  ===============================================================================
Bits 31:30  Record          Bits 14:0
==========  ==============  ===============================================================================
0           header          zero, always in page 0 of the table block
1           entry           bits 14:13 state (1 bad, 2 retired), bits 12:0 block
3           end of scan     zero, written once the factory markers of every block have been read
==========  ==============  ===============================================================================

Entries follow the header in page order, and entries for retirements found during recording follow the end record.
A table fills at most one block. When only one page is left during the marker scan, further bad blocks are kept in
the RAM only, and the end record takes the last page.

Start after a reset
-------------------

After a core reset the manager rebuilds its state from the flash before it fills any page buffer or serves a stream.
The steps run for all twelve dies together, with one page-map read in flight a channel.

1. ``OP_RESET`` is sent to every die.
2. Page 0 of blocks 0, 1, 2 and 3 is read in turn until a table header is found. The table is then read page by
   page until the first page that is not a table page, and every entry is marked in the RAM. A table without an end
   record is taken as cut short and is rebuilt.
3. Without a table, the factory marker (``OP_READ_MARKER``, byte 16,384 of page 0) of every block is read. A marker
   with fewer than four bits set marks the block bad. Once blocks 0 to 3 are known, the first good one of them is
   erased and the header written, then an entry is written for each bad block from block 4 up as it is found, and
   the end record last. Bad blocks among 0 to 3 are marked in the RAM but get no entry. A die with no good reserved
   block keeps its table in RAM only.
4. Each die's write position is found by binary search over page maps: first over page 0 of the blocks from 4 up
   (skipping blocks marked bad), then over the pages of the last block whose page 0 holds a valid map, about
   log2(``BLOCKS_PER_DIE``) + log2(``PAGES_PER_BLOCK``) reads a die. A page counts as written when its map decodes
   with magic and version. The next page of each die is taken as erased, and its block ahead is erased anew.
5. TAIL is set to one above the highest global page sequence seen during the search, and recording may start.

The first start of a flash takes one marker read a block (49,152 for the full part) and later starts about 25 reads
a die. A page whose program was cut by the reset may be found written or not. The chain link from the newest page
to the page after it is broken by the reset, and playback crosses that point by a scan.

Playback
--------

There are two streams, one for each platform port, and stream *s* reads its sectors with ``op.tag`` = *s*, so they
go to decoder *s*. A stream keeps a read position on every die, the global page sequence of the last page it played
(its cursor), and the die it expects next.

A stream is started by a write to STREAM_CONTROL. From the oldest page, every die's position is set to page 0 of its
first block from 4 up that is not bad, and the stream has no cursor. After its cursor, the positions are set the same
way and the stream continues from the first page above the cursor written to STREAM_CURSOR. The stream then scans.

- **Scan.** Each die is judged once a scan, in the order the dies come free: the page map at the die's position is
  read, unless the position is at or beyond the die's write position. A 12-bit mask a stream records the dies already
  judged, and a die whose channel has a page-map read in flight waits. A scan that took the dies in a fixed order
  waited one program a die while all six instruments recorded, about 9.5 ms a scan. A map that does not decode, or
  whose sequence is not above the cursor, moves that position one page on (to page 0 of the next block that is not bad
  at a block end) and the same die is read again. The die with the lowest sequence above the cursor is taken next.
  When no die has such a page, the stream waits until a program completes and scans again.
- **Chain.** The page map of the expected die is read once the cursor is below TAIL − 1. It is taken when its
  sequence is one above the cursor (or, right after a scan, above the cursor), and otherwise the stream scans.
- **Sectors.** Each slot that the map marks valid is read with ``OP_READ_SECTOR``, in slot order, one read in flight
  a stream, and only while the decoder's ``free_slots`` is not zero. A slot's valid bit is taken from copy B of its
  map word when that word decodes, and from copy A otherwise. A slot whose map word does not decode in either copy is
  read as well, and the decoder judges it. After the last slot, the position moves one page on, the cursor
  takes the page's sequence and the expected die becomes the map's ``next_die``. A ``next_die`` of 0xFF starts a
  scan.

A stream stopped by STREAM_CONTROL issues nothing more. Reads already issued still complete, and their sectors still
reach the decoder. A failed program breaks the chain at its page. Its map is unreadable or names the next page, the
stream scans from the last page it played, and only the lost page is missed. Pages left unwritten in a retired block
are read once each and passed over.

Requests that meet
------------------

The engine serves one request at a time in this order of priority: a finished operation, a parsed page map, a die
reset, a startup job or table append, a waiting page moved or dropped from a die with no good block left (see
Failures), a playback read, the waiting program, a block search or erase. A die carries one operation at a time.

========================================================  ==================================================================
Requests that meet                                        Outcome
========================================================  ==================================================================
playback read and program waiting for the same die        the read is issued first when its stream can go on (free read-ahead
                                                          slot, map or cursor condition met), the program after its result
both streams want an operation                            stream 0 is served first, each has at most one read in flight
erase ahead and a stream about to read the die            the erase waits (see Blocks and erase ahead)
bus write and the manager's own update of a register      the bus write wins
register access to a cursor or counter and an engine      the bus takes the record store's port, the engine waits one
step on the record store                                  cycle
``sector_done`` and a close by idle timeout in one cycle  the sector counts and the page closes on a later cycle
table append and a page fill on the same channel          the append waits until the channel is neither open nor waiting
========================================================  ==================================================================

Ports
-----

Signals follow :doc:`units`. Triplicated signals carry the copy as their outer index ``[2:0]``.

==========================  =============================  ==============================================================
Port                        Width                          Meaning
==========================  =============================  ==============================================================
``fill_valid``              [2:0]                          a page buffer is open for the next sector
``fill_channel``            [2:0][2:0]                     its channel
``fill_slot``               [2:0][3:0]                     the slot for the next sector
``sector_done``             [2:0]                          from the record router, one pulse a sector
``pb_free``                 [5:0][2:0]                     from each channel
``op_valid``, ``op_ready``  [5:0][2:0]                     operation for channel *c*, held until taken
``op``                      [2:0] ``flash_op_t``           shared by all channels
``done_valid``, ``done``    [5:0][2:0], [5:0][2:0]         results, one pulse each
``map_*``                   word stream                    page maps and markers from the playback router (tag 2)
``map_channel``             [2:0][2:0]                     channel of the burst on ``map_*``
``free_slots``              [1:0][2:0][7:0]                read-ahead slots free in decoder 0 and 1
``ingest_idle``             [5:0][2:0]                     ``idle`` of each ingest
``ingest_flush``            [2:0]                          one-cycle pulse to every ingest's ``flush``
``rb_*``                    bus                            window 0x01
==========================  =============================  ==============================================================

The manager takes a page-map burst one byte a cycle and decodes each 9-byte map word in three extra cycles, so it
holds ``map_ready`` low for at least seven of every eight cycles. A read burst of 41 words takes about 440 cycles.
The decode of a map word waits while the engine reads and uses a table word, because the two share one source
register and one decoder. The channel's check bits on ``map_word``
are not used, because every map word is checked by its own code.

Registers
---------

========  ================  ======  =========  ===================================================================
Offset    Name              Access  Reset      Meaning
========  ================  ======  =========  ===================================================================
0x00      CONTROL           RW      0          bit 0: record enable
0x01      FLUSH             W       --         any write closes the open sectors and then the open page
0x02      IDLE_TIMEOUT      RW      100        bits 15:0: page idle timeout in milliseconds, 0 disables
0x03      STATE             RO      --         bit 31 running, 23:22 start phase (0 init, 1 table, 2 search,
                                               3 run), 21:16 engine step, 15 flush pending, 14 next page linked,
                                               13 program waiting, 12 page open, 11:7 sectors in the open page,
                                               6:3 its die, 2:0 its channel
0x04      STREAM0_CONTROL   W       --         bit 0 start from the oldest page, bit 1 start after the cursor,
                                               bit 2 stop (wins over the others)
0x05      STREAM0_CURSOR    RW      0          sequence of the last page played; written only while stopped
0x06      STREAM0_STATUS    RO      0          bit 31 active, 30:28 mode (0 stopped, 1 start, 2 scan, 3 map,
                                               4 sectors, 5 waiting), 27 cursor valid, 26 sector read in
                                               flight, 25 map read in flight, 24 scan found a page, 11:8 die of
                                               the last page played, 7:4 expected die, 3:0 die being scanned
0x08      STREAM1_CONTROL   W       --         as 0x04 for stream 1
0x09      STREAM1_CURSOR    RW      0          as 0x05
0x0A      STREAM1_STATUS    RO      0          as 0x06
0x10      TAIL              RO      --         global page sequence of the next program (found by the search)
0x11      PAGES_WRITTEN     RO      0          programs of data pages (block 4 and up) that ended OK
0x12      ERASES            RO      0          erases of data blocks (block 4 and up) that ended, OK or not
0x13      BLOCKS_RETIRED    RO      0          blocks retired after a program or erase failure
0x14      LOST_PAGES        RO      0          programs of data pages (block 4 and up) that ended with FAIL or
                                               TIMEOUT, and pages dropped (see Failures)
0x15      LAST_LOST         RO      0          global page sequence of the failed program whose result came
                                               last, or of the page dropped last. Results of different dies
                                               come in any order, so this is not always the highest sequence
                                               lost
0x16      DIES              RO      --         bits 27:16 die busy, 11:0 die can take a page
0x17      SCRUB             RO      0          table RAM: bits 31:16 uncorrectable, 15:0 corrected words
========  ================  ======  =========  ===================================================================

Counters saturate at 0xFFFFFFFF. The cursors and registers 0x11 to 0x15 live in the record store (see Structure).

Reset
-----

A core reset clears every register, the counters, the streams and the fill state, and starts the rebuild described
above. The table RAM and the distributed RAM stores keep their contents, but the table is rebuilt from the flash, a
cursor reads as zero until it is written, and the counters read as zero until the first steps after the reset have
cleared them. While the reset is asserted the manager
offers no operation, raises no ``fill_valid`` and holds ``map_ready`` low. Recording stays off until CONTROL bit 0 is
written again. ``done`` results and map bursts of operations issued before the reset are ignored, so the flash
channels must be reset together with the manager, as the flash channel page requires.

Playback router
---------------

=====================  =====================  ========================================================================
Port                   Width                  Meaning
=====================  =====================  ========================================================================
``rd_*``               word streams [5:0]     bursts from the six channels with ``rd_tag``
``dec_*``              word streams [1:0]     to the ``in_*`` ports of playback decoder 0 and 1
``map_*``              word stream            to the manager
``map_channel``        [2:0][2:0]             channel of the burst now on ``map_*``
=====================  =====================  ========================================================================

Each destination takes one burst at a time and keeps it until its ``last`` word has moved, so bursts never
interleave on a destination. A free destination grants the lowest channel above the one it served last that has a
burst waiting with its tag, else the lowest such channel, and passes words from the cycle after the grant. A burst
with tag 3 is taken and discarded. A reset ends every burst in progress, and while it is asserted no ``rd_ready`` is
high.

Structure
---------

The manager is three instances of ``manager_lane`` (``tmr[0]`` to ``tmr[2]``) around the stores below and one
write-word path. Each lane holds the control state in 488 flops, votes it with the state of its two peers, and
computes its next state, its copy of the operation and its copy of every store port except the table RAM's write
word.

=====================  ==========================================  ==================================================
Store                  Built from                                  Contents
=====================  ==========================================  ==================================================
table RAM              ``ram_secded`` of 2,048 words (8 EBR)       bad-block table, die records, program records,
                                                                   stream positions on each die, table and search
                                                                   jobs
record store           three copies of 16 x 32 distributed RAM     stream cursors, the sequence each stream is about
                                                                   to play or has found in a scan, the counters and
                                                                   LAST_LOST
slot store             three copies of 16 x 16 distributed RAM     slots still to read of each stream's page
class store            three copies of 16 x 3 distributed RAM      what the operation in flight on each die is for
word source register   72 flops                                    the table word just read or the page-map word
                                                                   just gathered, in its code
map byte register      72 flops                                    bytes of the page-map word being gathered
write word register    72 flops                                    the table RAM's next write word, in its code
=====================  ==========================================  ==================================================

The word source register is loaded outside the lanes from the table RAM's read port while a lane reads or uses a
table word (the two cycles after a read and the engine steps numbered from 32 up), and from the map byte register
otherwise. The choice is voted next to the register. Each lane decodes the register itself and registers the decoded
word, so no shared cell lies between the RAM's output multiplexer and a lane flop. The decoded word and the write
address are registered in each lane without a vote, because they depend on the lane's inputs only and an upset in
one copy is outvoted in the state it feeds or at the RAM.

The table RAM's write word is formed once, outside the lanes, by a fourth instance of ``manager_engine`` (``writer``),
the module that each ``manager_lane`` wraps with ``keep_hierarchy``. It takes the state voted in lane 0, which is
right while any two lanes hold it, and votes the three copies of every input. Synthesis keeps only the logic that
forms the write word. The copy decodes a registered copy of the word source register in its
code, and its result is encoded and registered before the RAM, so none of its flops holds a word outside a code and
none of its cells feeds a lane flop. The lanes keep their own write enable and address, voted inside the RAM.

Each lane writes its own copy of a distributed RAM store and reads all three, voting them bit by bit. A register read
of a cursor or counter takes the record store's read port in the cycle after ``rb_sel``, and a write of a cursor takes
its write port, so the engine steps that use the record store wait in those cycles. The counters are written to zero
during the first steps after a reset and read as zero until then.

The map byte register is not triplicated. Every map word carries its own SECDED code from the flash, so a flip in a
gathered byte is a single error in that word and is corrected when the word is decoded. Its shift enable and byte
choice are voted next to it.

The lanes keep one job flag a die for the startup jobs and, once running, for the table appends, and one stream bit a
channel for the owner of a page-map read, since every read before the run belongs to a startup job. The parser keeps
one read bit a slot and a found bit for the first two map words only.

=================================================================================  ====
State of one lane                                                                  Bits
=================================================================================  ====
record fill, waiting program, settle count and idle timer                          94
per-die flags (busy, reset, result, result failed, ready, erase wanted, erasing)   84
page-map parser (byte and word counts, words seen, sequence, next die, slot mask)  80
two playback streams (mode, dies, flags)                                           66
engine step, operation parameters and record store address                         61
global page sequence of the next program (TAIL)                                    32
startup phase, table and search jobs, table appends                                19
page-map read owner of each channel                                                18
register read address                                                              9
=================================================================================  ====

Unit test
---------

``tb/unit/manager/run.sh`` runs the manager and the playback router against a behavioural stand-in of the six
flash channels (operations answered after fixed delays, page maps and sectors served from a table of written pages)
with 16 blocks of 8 pages a die. The stand-in ingests turn idle two cycles before the ``sector_done`` of their last
sector, as the ingest and the record router do. The testbench checks the bad-block tables built from planted factory
markers, the die rotation and the chain links of every page, pages closed by the idle timeout, erase before every
program, a program failure (lost page, retired block, table append, chain mended by a scan), a map read that times
out, a reset in mid-record (table read back, tail found, recording continued), both streams against the record
order, one of them while recording goes on, and a flush written while the last sector of a partial page is still
moving (the page must mark all seven of its sectors). During the first playback every map is served with a double
error in copy A of its first word and of slot 15's word, so the sequence and the unused slot 15 of the partial page
must come from copy B. Three new parts are then recorded until no die can take a page, each after a core reset with
every data block marked bad but a few: the last good blocks on channel 0 (dies 0 and 1 go on alone once die 2 is
full), channel 0 alone from the start (the first pages close while die 1 erases its block ahead, so the next page
must wait for the die named), and one good block on every die. On each, every page of every good block must be
programmed while recording stays enabled, no page may be open or waiting, every page must name the die of the next
one and the last page none, nothing may be programmed after recording is disabled, and stream 0 must play the part
in record order. Four more parts each end the only good block of die 0 with a failed program of its second-to-last
page, held by the stand-in until the next page bound to die 0 is closed and waiting (with FAIL, and with TIMEOUT) or
still open. In the fourth, die 1 has no good block either. The page must be programmed on die 1 with the next
sequence and all its slots, or be dropped with LOST_PAGES 2, LAST_LOST naming it and the next program taking the
sequence after it. Every other sector must be recorded, nothing may be programmed on die 0 again, the only broken
chain link is the page before the moved one, and stream 0 must play every recorded page in order.
``tb/unit/manager/mutants.sh`` plants sixteen faults in copies of the RTL and passes only when the testbench fails on
each.

=====================================================  ==============================
Run                                                    Result
=====================================================  ==============================
``tb/unit/manager/run.sh``                             153 passed, 0 failed
the flush test on the RTL without the settle count      152 passed, 1 failed
copy B ignored for slot words (``copy_b_slot``)        149 passed, 4 failed
copy B ignored for words 0 and 1 (``copy_b_head``)     147 passed, 6 failed
the next page opened on any die (``next_follow``)      152 passed, 1 failed
no page moved or dropped (``stranded_page``)           126 passed, 27 failed
no page dropped (``stranded_drop``)                    146 passed, 7 failed
``tb/unit/manager/mutants.sh``                         16 of 16 caught
=====================================================  ==============================

Without the settle count the flush closed the page as the ingests turned idle, and the last sector was counted in
the next page instead (two pages for seven sectors). Without the rule that the next page opens on the die named, the
first two pages of the second part named die 1 and the pages after them opened on die 0.

Measured figures
----------------

Area is counted on the manager synthesized alone, lanes kept, full geometry, with

.. code-block:: sh

   yosys -p "read_slang --empty-blackboxes /usr/local/share/yosys/lattice/cells_bb_ecp5.v -Irtl/common \
     rtl/common/secded_pkg.sv rtl/common/ssr_pkg.sv rtl/common/ram_secded.sv \
     rtl/manager/manager_pkg.sv rtl/manager/manager.sv --top manager --keep-hierarchy; \
     hierarchy -top manager; synth_ecp5 -nowidelut -top manager; stat"

The last block of ``stat`` gives the whole unit and the blocks above it the parts. The log of this run reports no
combinational loop. A site is a LUT4, a CCU2C takes two and a TRELLIS_DPR16X4 six.

=========================================  ======  =====  =======  ======  =====  ===
Part                                       LUT4    CCU2C  DPR16X4  Sites   FF     EBR
=========================================  ======  =====  =======  ======  =====  ===
manager, whole                             14,033  866    39       15,999  2,369  8
``manager_lane``, largest of three         4,011   238    0        4,487   565    0
``ram_scrub_lane`` of the table RAM, each  110     25     0        160     53     0
outside the lanes                          1,691   78     39       2,081   515    8
manager before, whole                      14,550  846    39       16,476  2,369  8
``manager_lane`` before, largest           4,524   257    0        5,038   637    0
outside the lanes before                   614     0      39       848     290    8
=========================================  ======  =====  =======  ======  =====  ===

The row "outside the lanes" holds the stores, the source, map byte and write word registers, the write-word path
and the votes next to the RAM. The lane's 565 flops are its 488 voted state bits, its write enable and
address (12) and its decoded word (65), the last two without a vote. The row "before" is commit f2874e2 measured with
the same command and the same common modules.

The netlist cone check passes on the manager alone:

.. code-block:: sh

   flow/synth.sh -t manager -o build/manager
   flow/cone.sh build/manager/manager.json

It reports 617 triplicated bits, every one with its three copies, and no pair of copies sharing a cell,
and it fails on its three bad cases as it must.

Timing is measured out of context on the netlist of the cone check above, with the first seed of
``flow/seeds.txt`` and the heap placer:

.. code-block:: sh

   echo 'ctx.addClock("clk", 100)' > clocks.py
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json build/manager/manager.json \
     --pre-pack clocks.py --placer heap --seed 1 --report report.json

``flow/ooc.sh manager`` runs the same command with the static placer, which had not left its analytic placement
after 95 minutes on the netlist of commit 45dfdc9 and was stopped, so it has no row.

===========================  ============  =====  ===  ==========
Run                          TRELLIS_COMB  FF     EBR  Fmax (MHz)
===========================  ============  =====  ===  ==========
heap placer                  16,571        2,366  8    53.52
commit f2874e2, heap         17,044        2,366  8    55.41
===========================  ============  =====  ===  ==========

The critical path runs from a lane's state through the record store's read address, the distributed RAM, the vote
of its three copies and a 32-bit sequence compare to the engine's next step.

Limits
------

- The manager misses its out-of-context target of 100 MHz and the 75 MHz of ``clk_core`` (53.52 MHz with the heap
  placer). The engine's next-state logic after the record store's compares is the limit.
- The manager takes 15,999 sites against its budget of 4,500 and the 5,500 that the whole image needs at least.
  Each lane holds 488 voted state bits, a voter and the next-state logic for each, and one SECDED decoder. Sites of a
  lane attributed to the flops they feed (shared cells split evenly) are about 510 for the two streams, 460 for the
  engine step and record store address, 340 for the decoder and the registers beside it, 260 for the engine's block,
  215 for the page-map parser, 200 for TAIL, 200 for the register read multiplexer, 180 for the engine's die, 160
  for the record store's write data and 300 for the per-die flags with their voters. Reaching the budget needs the
  engine rebuilt as small machines that walk die and stream records held in the table RAM or in voted stores,
  instead of flags and stream records held in every lane.
- The settle wait of an early close assumes that an ingest reacts to ``ingest_flush`` and the record router pulses
  ``sector_done`` within 8 cycles of the ingest turning idle. Both hold while the open page buffer takes words
  (``pb_ready`` of a channel stays high while its page is open), and neither is checked by the manager.
- The erase of a block ahead is held back by the streams instead of fetching the next page into read-ahead first.
  Two streams at different places in the chain can hold it back until the current block is full, and the erase then
  stalls a stream for up to one erase time.
- A start after the cursor scans from the first block of every die, so its time grows with the amount recorded.
- One page-map read a channel and one sector read a stream are in flight at a time. A stream therefore waits for
  each sector's result before it asks for the next, and its rate depends on how soon the channel answers a sector
  read of a page already in the die's register.
- The flash channels must be reset with the manager. A map burst or result of an operation issued before a core
  reset that still arrives afterwards is taken as the answer to a new read.

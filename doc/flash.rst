Flash channel
=============

A flash channel (``flash_channel``, parameters ``CHANNEL``, ``PAGES_PER_BLOCK``, ``BLOCKS_PER_DIE`` and
``POLL_TICK_CYCLES``) drives one 8-bit ONFI bus with two dies, chip enables ``ce_n[0]`` and ``ce_n[1]``. It holds
the page buffer that the record router fills, the BCH encoder, a sequencer on ``clk_core`` and a PHY on
``clk_flash``. The page buffer is one ``ram_secded`` of 2,560 words: the data of sector slot *k* at words 128 *k*
to 128 *k* + 127 and its header at words 2,048 + 2 *k* and 2,048 + 2 *k* + 1. The sequencer turns operations from
the manager into micro-operations for the PHY, which it writes into an asynchronous FIFO (``async_fifo_tmr``,
4 entries). Bytes read from the bus come back through a second FIFO of 16 entries. The
sequencer asks for read bytes eight at a time and never has more than 16 on their way, so that FIFO cannot
overflow. Six instances are placed in the core, one a channel.

The part is a generic ONFI SLC die in asynchronous timing mode 5 at 1.8 V with cache programming. Its figures are
assumed: pages of 16,384 + 2,048 bytes, 128 pages a block, 4,096 blocks a die, tR 50 µs, tPROG 600 µs typical and
900 µs maximum, tBERS 3 ms typical and 10 ms maximum. A row address is block × ``PAGES_PER_BLOCK`` + page, sent as
three address cycles after two column cycles. ``PAGES_PER_BLOCK`` must be a power of two. There are no ready/busy
pins, so the sequencer polls READ STATUS (70h) and uses bits RDY (6), ARDY (5), FAILC (1) and FAIL (0).

Ports
-----

The ports are those of :doc:`units`. The following rules complete them.

=========================  ==================================================================================
Port                       Behaviour
=========================  ==================================================================================
``op_ready``               High when the slot of the die named by ``op.ce`` is empty and, for ``OP_PROGRAM``,
                           no other program holds the page buffer. It depends on ``op.ce`` and ``op.code``.
``done_valid``, ``done``   One-cycle pulse for each finished operation. ``done.ce``, ``block``, ``page`` and
                           ``tag`` are those of the operation. Two results never share a cycle. Both come
                           from the voted state without a register, so ``done`` is defined only while
                           ``done_valid`` is high.
``rd_*``                   Bursts of protected words, ``rd_last`` on the last one, ``rd_tag`` equal to
                           ``op.tag`` for the whole burst. Check bits are generated here. A burst ends before
                           the ``done`` of its operation.
``pb_ready``, ``pb_free``  Both high when no program holds the page buffer. A burst of 130 words fills slot
                           ``pb_slot``: words 0 to 127 go to the data of slot *k*, words 128 and 129 to its
                           header. A word counter restarts after each ``pb_last``.
``dq_o``, ``dq_oe``,       Voted from the three PHY lanes. ``ssr_top`` registers ``dq_o``, ``dq_oe``, ``cle``,
``cle``, ``ale``,          ``ale`` and ``ce_n`` once on ``clk_flash`` and puts ``we_n`` and ``re_n`` through
``ce_n``, ``we_n``,        ``ODDRX1F``, whose first half-cycle leaves on the same rising edge, so every pin
``re_n``, ``dq_i``         changes one cycle after the PHY's outputs. ``dq_i`` comes from one input register
                           on the rising edge of ``clk_flash``. These registers are single I/O registers,
                           listed under Protection.
``wp_n``                   Low during a core reset of the channel and while CONTROL bit 0 is set. It is not
                           registered and is combined with the other channels' into the WP_n pin (see
                           Registers).
=========================  ==================================================================================

Operations
----------

Every operation waits in the slot of its die until the die can take it. Bytes of a read are packed eight to a word,
the first byte in bits 7 to 0, and the last word is padded with zeros.

==================  ==========================================================  ===================  =================
Operation           Bus sequence                                                Read data            Result
==================  ==========================================================  ===================  =================
``OP_PROGRAM``      80h, column and row, sectors and page map, 15h, status      none                 FAIL from status
                    polls until the page is resolved
``OP_READ_SECTOR``  00h, column 0 and row, 30h, polls until ready, unless the   1,068 bytes,         OK
                    page is already in the die's page register, then 05h,       134 words
                    column 1,068 × ``sector``, E0h and 1,068 reads
``OP_READ_MAP``     as a sector read, column 17,088, 324 reads (both copies)    41 words             OK
``OP_READ_MARKER``  as a sector read, column 16,384, one read                   one word, byte 0     OK
``OP_READ_ID``      90h, address 00h, eight reads                               one word             OK
``OP_ERASE``        60h, row, D0h, polls until ready                            none                 FAIL from status
``OP_RESET``        FFh, polls until ready                                      none                 OK
other codes         no bus access                                               none                 FAIL
==================  ==========================================================  ===================  =================

An operation whose block is not below ``BLOCKS_PER_DIE`` or whose page is not below ``PAGES_PER_BLOCK`` fails
without a bus access, and a refused program releases the page buffer. A die that stays busy for 1,023 polls is
given up: every operation pending on it ends with ``STATUS_TIMEOUT`` and its page register is forgotten. The
manager then issues ``OP_RESET`` to it. A sector, map or marker read skips the page read (00h and 30h) while the
die's page register holds that page: the die's last page read was of the same block and page, no program, erase,
reset or ID read has run on the die since, and every operation taken for the die since then named the same block
and page.

Page program
------------

A program takes the page buffer as it stands and drops ``pb_free`` at once. For each slot *k* that
``op.slot_valid`` marks, it sends at column 1,068 *k* the 1,024 data bytes and the 16 header bytes, which pass
through the BCH encoder, and then the encoder's 28 parity bytes. A slot that is not marked is not written, and the
next marked slot starts with a change write column (85h). The page map follows at column 17,088 and again at
17,250. Each of its 18 words is sent as its eight bytes and its SECDED check byte. Words 0 and 1 come from the
operation (``page_sequence``, ``next_die``, ``block``, ``page``, the die 2 × ``CHANNEL`` + ``ce`` and the number
of marked slots). Word 2 + *k* comes from the header of slot *k* and is zero for a slot that is not marked. The page
is confirmed with CACHE PROGRAM (15h) and ``pb_free`` rises in the same cycle. A full page takes 368.4 µs from the
operation to ``pb_free`` in the unit test at 75 MHz, of which 362.8 µs is data on the bus.

Words leave the RAM through one source register outside the lanes. The word is corrected on its way in (the
syndrome of the RAM word selects the data bit to flip), and the register shifts down a byte for each byte that
leaves, so every lane takes byte 0 of the same register without a multiplexer. The encoder takes each byte one cycle
after it left, from a register of its own. The page map is built byte by byte as it leaves. Word 2 + *k* takes
header bytes 0 and 1, then 8 to 11, then 4 to 6, through three reads of the header words, the third shifted on to
byte 4, and the check byte is formed in one register of the channel from the eight bytes as they are sent. The
encoder's guard is read at the end of
every sector. When it reports an error, the sector is sent again from the page buffer after an 85h to its own
column, at most twice, and SECTORS_RESENT counts each time. The confirm therefore follows only a sector whose
parity passed its guard, or the third attempt.

Status and results
------------------

Every program is confirmed with 15h, so the die keeps one page in its array and may take the next one into its cache
register. The sequencer keeps for each die the page in the array and the page in the cache. A poll that finds RDY
set while a page sits in the cache resolves the page in the array with FAILC, because the die can only have moved
the cached page into the array after that page finished. The cached page then counts as the page in the array. A
poll that finds RDY and ARDY set with no cached page resolves the page in the array with FAIL. An erase is resolved
with FAIL once RDY and ARDY are set. Read operations do not use the fail bits.

Poll times are counted in ticks that both dies share, of ``POLL_TICK_CYCLES`` ``clk_core`` cycles (a power of two
up to 64, 64 by default), so a wait of *n* ticks of *T* cycles lasts *T* (*n* − 1) + 1 to *T* *n* cycles. A smaller
tick polls a die model with shortened busy times at the same proportion.

=================================  =======================  =============================================
Waiting for                        First poll after         Then every
=================================  =======================  =============================================
page read (tR)                     47 ticks                 4 ticks
reset                              4 ticks                  4 ticks
program or erase, no operation     63 ticks                 63 ticks
waiting for the die
program or erase, an operation     16 ticks at most         16 ticks
waiting for the die
=================================  =======================  =============================================

With the default tick at 75 MHz the longest waits are 40.1 µs, 3.4 µs, 53.8 µs and 13.7 µs. A poll holds the bus
for about 0.3 µs, so one die that waits with an operation behind it costs 2.2% of the bus and a die with nothing
behind it 0.6%.

Order of operations
-------------------

Each die has one slot. Operations for different dies are taken in any order and each is carried out as soon as its
die allows, so ``done`` results of the two dies can arrive in any order. Operations for one die run in the order in
which they were taken. The bus carries one job at a time, chosen in this order of priority: reading out a page whose
data is ready, a poll that is due, then starting an operation. The two dies take turns where both qualify.

=======================================================  ==========================================================
Requests that meet                                       Outcome
=======================================================  ==========================================================
a program for a die whose array still programs           loaded as soon as a poll has seen the die's cache free
a read or erase for a die with a page in its array       waits until a poll has resolved every page of the die
a read of the page that is in the die's page register    no page read, only the column change and the data
an operation for a die whose slot is occupied            not taken (``op_ready`` low) until the slot empties
a second program while the page buffer is held           not taken until the first is confirmed
``rd_ready`` held low during a read                      the read job holds the bus, the other die waits
=======================================================  ==========================================================

Sequencer
---------

The sequencer keeps only control state in its three lanes, 122 flops a lane. The parameters of the operations are
not held in lane flops, and neither are the check bytes of the words it builds.

=======================  ====  ================================================================================
Group                    Bits  Contents
=======================  ====  ================================================================================
die slots                30    for each die the slot state, whether the slot holds a program, whether the page
                               register holds the slot's page, array and cache pages present, ring position
                               ``head`` and poll timer
job                      32    step, job kind, die, next die to prefer, command phrase and position, last status,
                               poll limit reached, store read address, tick counter, page buffer held
program                  20    slot or page-map word, resends, column in place, page-map phase, copy and source,
                               slots sent, byte position in the source word, source word loaded
bytes and read words     29    byte counter, bytes still to request, bytes on their way, read word ready and
                               last
encoder and fill         11    encoder start, byte and last strobes, word counter of the router's sector
=======================  ====  ================================================================================

Each operation is written, when it is taken, into an operation store: three copies of a distributed RAM of eight
entries of 85 bits (code, block, page, sector, tag, slot mask, page sequence and next die), one entry for each die
and ring position. Lane *k* writes copy *k* from its own copy of ``op``. The slot's operation sits at the die's ring
position ``head``. A confirmed program advances ``head``, so its entry stays behind the slot as the page in the
cache and then in the array: the array page sits at ``head`` − array − cache and the cache page after it. The
results of a poll are read from those entries. Each lane takes its decisions and its copy of ``done`` and
``rd_tag`` from its own copy of the entry, without a vote, so an upset in one copy changes one lane's next state,
which the vote of the lane state removes, or one copy of an output, which the receiving lanes outvote. Lane 0 also
votes the three copies of the fields that its micro-operations carry to the pins: code, block, page, sector, page
sequence and next die. A second read port gives the block and page that the entry held before an operation is
taken, which decides whether the die's page register still holds the page. The busy polls of each die in a row sit
in three copies of a second distributed RAM of two entries, written by the job's poll step. Each lane reads and
counts on in its own copy.

Each step names the micro-operation that it sends and the strobes that move the registers. A command phrase is a
short program (command, column and row bytes, second command, wait) that a phrase register and a position step
through. The content of a micro-operation depends on the voted state and the store alone, so lane 0 forms it for all
three FIFO copies, and each lane drives only its own copy of the write strobe. Lanes 1 and 2 carry no command table,
column, address or page-map byte multiplexer.

PHY
---

The PHY executes one micro-operation at a time. A micro-operation is 11 bits, a kind and an 8-bit argument. The PHY
keeps the next one in a register ahead of the FIFO, so that a decision never waits on a FIFO read.

=============  ===============================================================================================
Kind           Action
=============  ===============================================================================================
``COMMAND``    one command cycle with CLE high
``ADDRESS``    one address cycle with ALE high
``DATA``       one data input cycle. Consecutive data cycles run at 48 MT/s
``READ``       *n* data output cycles at 40 MT/s, each byte written to the read FIFO
``WAIT``       *n* idle cycles of ``clk_flash``
``SELECT``     sets ``ce_n`` to bits 1:0 of the argument
=============  ===============================================================================================

The strobes change on half-cycles of the 120 MHz clock (4.17 ns). A command or address cycle takes four clock
cycles: CLE or ALE and DQ are set, WE_n is low for three half-cycles starting in the middle of the second cycle, and
the last cycle holds the signals. Data input takes two bytes in five cycles: WE_n is low three half-cycles and
high two (12.5 ns and 8.3 ns). The first byte of a pair is on DQ for three cycles, the second for two. A read cycle
takes three cycles, RE_n low three half-cycles and high three, and its byte is taken from ``dq_i`` four cycles after
the PHY drove RE_n low, that is from the input register's sample 25 ns after RE_n fell at the pin. Reads run slower
than writes because ``dq_i`` is sampled on rising edges only: with a 2.5-cycle read strobe every second byte would
have to be sampled on a falling edge.

The PHY holds back a micro-operation until the time since the last strobe allows it: 7 cycles before the first data
input after an address cycle (tADL), 8 cycles before the first read after a write strobe (tWHR), and 11 cycles
before a write after a read (tRHW, and tRHZ before DQ is driven again). It releases DQ one cycle before the first
RE_n strobe. The sequencer adds waits of 12 cycles after 30h, 15h, D0h and FFh (tWB) and of 36 cycles after a column
change (tCCS).

Interface timing budget
-----------------------

The figures below are at the pins, for outputs that all leave I/O registers clocked by the same edge. Pin-to-pin
skew within a channel, including the board, is assumed to be at most 1.0 ns.

==============  ===========  ==========================  ============
Parameter       Mode 5       Provided                    Margin
==============  ===========  ==========================  ============
tWP             10 ns min    12.5 ns                     2.5 ns
tWH             7 ns min     8.3 ns                      1.3 ns
tWC             20 ns min    20.8 ns (data)              0.8 ns
tCLS, tALS      10 ns min    20.8 ns                     10.8 ns
tCLH, tALH      5 ns min     12.5 ns                     7.5 ns
tCS             15 ns min    29.2 ns                     14.2 ns
tCH             5 ns min     8.3 ns                      3.3 ns
tDS             7 ns min     8.3 ns (second byte of a    1.3 ns
                             pair), 12.5 ns (first)
tDH             5 ns min     8.3 ns (second byte),       3.3 ns
                             12.5 ns (first)
tADL            70 ns min    79 ns                       9 ns
tWHR            80 ns min    87.5 ns                     7.5 ns
tRHW            100 ns min   112.5 ns                    12.5 ns
tWB             100 ns max   112.5 ns before the next    12.5 ns
                             command
tCCS            300 ns       312.5 ns, tCCS assumed      12.5 ns
tRP             10 ns min    12.5 ns                     2.5 ns
tREH            7 ns min     12.5 ns                     5.5 ns
tRC             20 ns min    25 ns                       5 ns
==============  ===========  ==========================  ============

The skew comes off the tDS margin of the second byte of a pair, which leaves 0.3 ns. This is the tightest figure of
the interface. A DQ output through ``ODDRX1F`` would let every byte change half a cycle earlier and give 5.5 ns.

Read capture. Let *d* be the time from the clock edge that launches RE_n low to the arrival of a DQ change at the
input register, less tREA. It is the sum of the RE_n clock-to-pin time, the board delay both ways and the input
buffer, minus the clock insertion at the input register, and it is assumed to lie between 2 ns and 6 ns. The die
drives valid data at most tREA = 16 ns after RE_n falls and, in EDO fashion, holds it until at least tRLOH = 5 ns
after the next falling edge, 25 ns later, or tRHOH = 15 ns after the last rising edge. The sample at 25 ns therefore
has a setup margin of 25 − 16 − *d* = 9 − *d* ns and a hold margin of 5 + *d* ns, less the register's own setup and
hold. For *d* from 2 to 6 ns the margins are at least 3 ns and 7 ns. The unit test runs with *d* = 3 ns, and the
same test passes with *d* = 8.8 ns and fails with *d* = 9.2 ns, which confirms the 9 ns bound.

Bus budget
----------

A page is 16 × 1,068 + 2 × 162 = 17,412 bytes, 362.8 µs at 20.83 ns a byte, and holds the bus for 368.4 µs in
the unit test. A sector read is 1,068 bytes at 25 ns, 26.7 µs, plus 0.6 µs for the column change, and a page read
costs 0.3 µs of bus besides its tR. At the budget's long-packet load (:doc:`budgets`), 1,227 pages a second and
6,201 sectors a second of playback a channel, writes take 45.2% of the bus time, reads 16.9%, page and map reads
0.5% and polls about 2.8%, 65.4% in all. With 6-byte packets, 1,532 pages a second, the writes rise to 56.4% and
the total to about 77%. Reads at 40 MT/s cost 2.8% more bus time than reads at 48 MT/s would.

Registers
---------

Window 0x18 + ``CHANNEL``. The counters live in a ``counter_bank`` of nine 24-bit counters in three voted copies of
distributed RAM, read with bits 31 to 24 zero, and wrap at 2\ :sup:`24`. BUS_BUSY, the fastest, wraps after 3.6 s of
continuous bus use, so a reader that takes the difference of two reads must read at least that often. The counters
are read-only and are cleared together through CONTROL bit 1. Unused addresses read as zero and writes to them are
ignored. Read data is valid in the cycle after ``rb_sel``.

======  =====================  ======  =====  ==============================================================
Offset  Name                   Access  Reset  Meaning
======  =====================  ======  =====  ==============================================================
0x00    PAGES_PROGRAMMED       RO      0      pages confirmed with 15h
0x01    PROGRAM_FAILURES       RO      0      program results with ``STATUS_FAIL``
0x02    ERASE_FAILURES         RO      0      erase results with ``STATUS_FAIL``
0x03    SECTORS_RESENT         RO      0      sectors sent again after a guard error
0x04    STATUS_POLLS           RO      0      status bytes read
0x05    TIMEOUTS               RO      0      results with ``STATUS_TIMEOUT``
0x06    BUS_BUSY               RO      0      ``clk_core`` cycles in which a job owns the bus, in units of 16
0x07    SCRUB_CORRECTED        RO      0      page buffer words the scrubber corrected
0x08    SCRUB_UNCORRECTABLE    RO      0      page buffer words the scrubber found uncorrectable
0x09    CONTROL                RW      0      bit 0 write protect (``wp_n`` low), bit 1 write 1 to clear the
                                              counters (reads as 0)
======  =====================  ======  =====  ==============================================================

The six channels share one WP_n pin for all twelve dies. ``ssr_core`` forms it without a register as (``wp_n`` of
channels 0, 1 and 2 all high) OR (``wp_n`` of channels 3, 4 and 5 all high), so the pin is low only while at least
one of channels 0 to 2 and at least one of channels 3 to 5 hold their ``wp_n`` low. CONTROL bit 0 set in one channel
alone leaves the pin high, and bit 0 set in channels 2 and 5 alone makes it low. To protect every die, bit 0 is set
in all six channels (one channel of each group of three is enough). To release them, bit 0 is cleared in all six
(all three of one group are enough). A core reset holds every channel's ``wp_n`` low, so the pin is low during the
reset and high after it.

The bank folds the events of a counter into its stored value when its pointer visits it, once in nine cycles plus
the register reads in between. A counter therefore shows an event at most 16 cycles after it, except while register
reads follow each other without a gap, and a clear takes effect over the next nine cycles in the same way. A
counter loses events only if more than seven of its kind arrive between two visits, which no event of this unit
can do.

Resets
------

The channel has two resets. Each one also holds the other domain's part of the channel in reset, through a bridge
that asserts at once and releases on the receiving clock, so the two FIFOs always restart empty on both sides.

=============================  =========================================================================
Reset                          Effect
=============================  =========================================================================
``rst`` (core)                 clears the sequencer, both die slots and the registers, starts a pass
                               of the counter bank that clears every counter, and holds the PHY, so
                               ``ce_n``, ``we_n`` and ``re_n`` are high and ``dq_oe`` is low (PHY
                               outputs, which reach the pins on the next ``clk_flash`` edge, see
                               :doc:`resets`), and ``wp_n`` is low
``rst_flash`` (flash domain)   holds the PHY and clears the sequencer and both die slots. The
                               registers and counters keep their values
=============================  =========================================================================

While either reset is asserted, and until the core side has been released, ``op_ready``, ``pb_ready``,
``pb_free``, ``done_valid`` and ``rd_valid`` are low. An operation offered in the first cycle after the release is
taken. RAM contents are kept, so the page buffer holds its old sectors, but no program holds it any more, and the
operation store and poll counts keep stale entries that no slot refers to until new operations are written. Every
operation taken before the reset is lost without a result, including a program whose data had already left and
any read data not yet delivered. A reset can cut a strobe short or leave a die inside a command, so the manager
must issue ``OP_RESET`` to both dies before any other operation, and must treat the pages of a program in flight as
not written.

Protection
----------

The sequencer, the registers and the PHY are each three lanes (``tmr``, ``registers.tmr`` and ``phy.tmr``) that vote
their state every cycle, so the cone check sees every one of them. Operation parameters and poll counts live in
three copies of distributed RAM, each written by its own lane. A lane decides from its own copy, so an upset in one
copy is removed by the vote of the lane state, as an upset in that lane's flops would be. These copies are not
scrubbed: an upset in one copy stays until the entry is written again by the next operation taken into that ring
position (for a poll count, until the die's next busy period starts), and a second upset in another copy of the same
entry before then would defeat the vote.

Lane 0 forms every micro-operation from its voted state and the voted fields of the store, so an upset in any lane's
flops or in one copy of the store never changes a micro-operation. The three FIFO copies get the same word and each
lane writes its own copy's strobe.

The RAM word is corrected as it enters the single source register, and bytes leave from that register. An upset in
the source register after its load is not corrected. It exposes the register from the load until its last byte
leaves, at least eight cycles and longer while the FIFO is full. The byte reaches the flash wrong and the encoder
takes the same wrong byte, so the sector code cannot see it. The encoder's input byte is a single register: an upset
there makes the flash copy of one byte disagree with its parity, which the sector code corrects on the way back. The
router's word is written into the RAM in the cycle it is taken, with no register.

Bytes from the pins are payload of the sector code (sector reads) or of the page map's own code (map reads) until
they are packed, so the read path holds them once. The voted output of the read FIFO shifts into one 64-bit register
of the channel, and the byte's share of the check byte is added into one 8-bit check register in the same cycle.
``rd_word`` is the two registers together. The check is linear in every bit it holds, so an upset in either register
while the word is built is one wrong bit of an otherwise valid codeword, which the decoder corrects. Page-map words
use the same check register with the bytes that lane 0 sends, so an upset there leaves one wrong check bit in that
word of one copy of the map, which the reader corrects. Status bytes are control and are taken by every lane from
its own copy of the read FIFO's output.

The encoder's parity store is covered by its guard: the guard bit tracks the parity of the store, the store is all
shifted out when the guard is read, so the guard alone shows an odd number of upsets in any bit that still reached
the flash. The pins and the read register's inputs are voted next to the logic that they drive. The reset bridge flops are per lane and not voted, as in
``sync_tmr``, so an upset there resets one lane for at most two cycles and the lane then takes the voted state
again.

The flash pins are registered once in ``ssr_top``. These are I/O registers that cannot be triplicated and are
unprotected: 13 output registers a channel (DQ 8, DQ output enable, CLE, ALE, CE_n 2), 8 input registers of DQ
and the two ``ODDRX1F`` of WE_n and RE_n, which is 126 registers and 12 ``ODDRX1F`` for six channels. An upset in
one of them lasts one ``clk_flash`` cycle on the bus.

Implementation
--------------

The figures are for one channel alone, from::

  yosys -p "read_slang --empty-blackboxes /usr/local/share/yosys/lattice/cells_bb_ecp5.v -Irtl/common -Irtl/bch \
    -f <the channel's packages and files> --top flash_channel --keep-hierarchy; hierarchy -top flash_channel; \
    synth_ecp5 -nowidelut -top flash_channel; stat"

Every lane is kept as its own module, as the cone check requires. A site counts a LUT4 as one, a CCU2C as two and a
TRELLIS_DPR16X4 as six.

=================================================  ======  =====  =====  =====  ======
Part                                               LUT4    CCU2C  DPR    FF     Sites
=================================================  ======  =====  =====  =====  ======
sequencer, three lanes                             2,262   117    0      366    2,496
PHY, three lanes                                   470     9      0      150    488
registers, three lanes                             147     12     0      33     171
counter bank lanes (``counter_bank``)              429     36     0      96     501
RAM scrub and read lanes (``ram_secded``)          273     27     0      81     327
BCH encoder lanes                                  237     0      0      48     237
FIFO lanes and synchronizers                       354     18     0      180    390
reset bridges                                      6       0      0      12     6
channel level: RAM banks and scrub word, encoder   1,279   0      126    659    2,035
store, source word and its correction, read word
and check register, operation store, poll counts,
counter bank and FIFO storage, votes
total                                              5,457   219    126    1,625  6,651
=================================================  ======  =====  =====  =====  ======

The channel also takes 10 DP16KD for the page buffer. Its 126 TRELLIS_DPR16X4 are 81 for the operation store
(three copies of 22 for the entries and 5 for the second read port), 9 for the poll counts, 18 for the counter bank
and 18 for the two FIFOs. Measured the same way with the same common parts, the previous structure of the channel
took 6,282 LUT4, 300 CCU2C, 132 TRELLIS_DPR16X4 and 1,710 FF, which is 7,674 sites. The budget of 3,500 sites is not
met, nor is 4,000. The common parts inside the channel take about 2,500 of the total: the protected RAM about 900
(its banks, output multiplexers and scrub lanes), the counter bank 609 with its storage and the FIFOs 480 with
theirs. The operation store and poll counts take 540 in distributed RAM. The BCH encoder takes about 520 (about 280
for the store update and its guard and 237 for its lanes), and the word correction on the way into the source
register about 220.

A sequencer lane holds 122 flops. Lanes 1 and 2 take about 740 sites each and lane 0, which also forms the
micro-operations and votes the fields of the store that they carry, 1,020. The two die slots (about 115 a lane),
the voters (one a flop) and the byte and read counters are the largest parts of lanes 1 and 2. The page-map bytes
with the vote of the page sequence and next die (about 125), the column and row bytes (about 90) and the command
table are the largest parts of lane 0's share. ``tools/cone_check.py`` passes on the out-of-context netlist: 313
triplicated bits, no shared cell.

The speeds below are from nextpnr out of context with the clocks that ``flow/ooc.sh flash_channel`` sets (100 MHz
on ``clk_core``, 160 MHz on ``clk_flash``), on the flattened netlist that the script synthesizes, with
``--placer heap`` and seed 1. The previous structure gave 76.9 MHz and 158.1 MHz the same way.

=====================  ==============  ===========================================================
Clock                  Fmax            Critical path
=====================  ==============  ===========================================================
``clk_core``           76.1 MHz        a lane's decision that a parity byte moved, which waits on
                                       the micro-operation FIFO's full test, into the encoder's
                                       guard, 13.2 ns
``clk_flash``          154.6 MHz       a PHY lane's phase into its own next state, 6.5 ns
=====================  ==============  ===========================================================

Both targets are missed, ``clk_core`` by 3.2 ns. The lane's decision waits on the FIFO's full test in the same
cycle, because micro-operations go straight into the FIFO. An output register in front of the FIFO would hide it,
but its content would have to be formed in all three lanes or be loaded from lane 0 into the other lanes' flops,
which the cone check forbids. The check register takes its page-map byte from lane 0's byte multiplexer, not from
the micro-operation: through the micro-operation and the check sum the path limited ``clk_core`` to 64.3 MHz (static
placer). With the static placer that ``flow/ooc.sh`` uses, placement of this netlist and of the previous one had
not converged after 40 minutes, with block RAMs still overlapping, so the table gives the heap placer's figures.

Verification
------------

``tb/unit/flash/run.sh`` builds the unit test with Verilator and runs it twice: against a developer die model
(``tb/unit/flash/flash_dev_die.sv``) and against the verification die model (``tb/models/onfi_die.sv``). The
testbench models the I/O registers and ``ODDRX1F`` of the top and a transport delay on every trace, 1.5 ns each way
unless ``FLASH_BOARD_DELAY`` sets another. Both die models check the mode 5 timing of every strobe and the command
sequences. The developer model reports FAILC as defined for cache programs, the status of the command before the
last one, and the test relies on it. The verification model's check of ascending columns within a page load rejects
the 85h that resends a sector, so the resend is tested with the developer model only.

The test resets both domains and checks that no port accepts a transfer in reset, offers an operation in the
first cycle after reset, reads the ID, erases, programs a full page and compares all 18,432 bytes in the die with a
page built by the testbench (with its own BCH parity and page map), checks that the page buffer is free before the
result and that the load took less than 372 µs, reads sectors back with and without ``rd_ready`` stalls and checks
that unstalled sector data streams in less than 28 µs, reads the page map, programs four pages with cache
programming on both dies, fails one page in a chain of cached pages and checks that the failure is reported for
that page, programs a partial page, reads bad-block markers, refuses an out-of-range program and an unknown code,
fails an erase, times out a die that never becomes ready, flips a bit of the encoder's parity store in the middle
of a sector and checks the resend, checks the registers, flips one bit and two bits of two RAM words and checks
that the scrubber corrects the first and that both are counted, and resets each domain in the middle of traffic.
Every read word is checked for a clean SECDED codeword and every cycle for agreement of the three copies of the
control outputs. A register read waits 16 cycles first, so that the bank has folded in the events before it.

The test also disturbs the restructured state: it flips bits of one copy of the operation store (the block of an
erase, the page and page sequence of a program), sets one copy of a die's poll count to the limit during an erase,
and flips the byte counter and the source position of lane 0 in the middle of a page load. The results, the erase
and the page in the die must come out as without the upsets. It flips a bit of the channel's check register while
a page-map word is built and expects exactly that check bit wrong in the die, with the word correcting to its data.
It changes the tag of a read in copy 0 of the store and expects the wrong tag on copy 0 of ``rd_tag`` alone. It
presets a counter to 2\ :sup:`24` − 1 in all three copies and expects it to wrap to zero with the next event.

``tb/unit/flash/mutants.sh`` plants one bug at a time in a copy of the channel and expects the test to fail on each:
wrong fail bit for a cached page, page map without the next die, read capture one cycle early, status read 48 ns
too soon, guard error ignored, page buffer released at once, second data strobe shortened, check byte of a read
word from the wrong byte position, page map without its check byte, the last read word filled up with a nonzero
byte, erase failures counted as program failures, scrub corrections not counted, lane 0 forming micro-operations
from one copy of the operation store, lane 0 forming page-map bytes from one copy of the page sequence and next
die, every lane counting polls in one copy, lane 0 forming micro-operations from its own unvoted state, the array
page placed without the cache page behind it, and the page register taken as holding whatever page the next read
names. A copy that does not build counts as missed.

==============================================  ==========================================================
Run                                             Result
==============================================  ==========================================================
``tb/unit/flash/run.sh``, developer die model   117 passed, 0 failed. A page load takes 368.4 µs
``tb/unit/flash/run.sh``, verification die      113 passed, 0 failed
model
``tb/unit/flash/mutants.sh``                    not run to its end with this version
``tools/cone_check.py`` on the out-of-context   PASS, 313 triplicated bits, no shared cell
netlist
``FLASH_BOARD_DELAY=4.4`` and ``4.6``           not rerun with this version; with the previous one, whose
                                                read capture is the same, 110 passed, 0 failed at *d* = 8.8
                                                ns and failures from the first read at *d* = 9.2 ns
``tb/top/run.sh short``                         57 passed, 0 failed
``tb/top/run.sh program_fail``                  31 passed, 0 failed, 13.4 ms simulated
==============================================  ==========================================================

Not covered: a timeout of a program or erase (the path that drops a cached page and the page in the array together),
two guard errors in one sector, upsets in lanes 1 and 2 and in steps other than a page load, and the fault
campaign.

Ingest and record router
========================

Each instrument port has an ingest unit (``ingest``, parameter ``PORT`` 0 to 5) between its SpaceWire codec and the
record router. The ingest packs the characters of its port into segments and sectors as defined in :doc:`formats`,
keeps up to 15 sectors in a FIFO of protected words, and hands each closed sector to the record router as one burst
of 130 words. The record router (``record_router``) moves these bursts, one at a time, into the page-buffer slot that
the manager names. Both units run on ``clk_core`` and follow the lane rules of :doc:`units`.

Ingest
------

Sector FIFO
~~~~~~~~~~~

The FIFO is one ``ram_secded`` of 2,048 words, divided into 15 slots. The data words of slot *s* (sector bytes 0
to 1,023) are at addresses 128 *s* to 128 *s* + 127, and its two header words (header bytes 0 to 7 and 8 to 15) are
at 1,920 + 2 *s* and 1,921 + 2 *s*, so every address is formed from the slot number without an adder. Addresses
1,950 to 2,047 are not used. One slot is filled at a time, and slots are filled and sent in ring order.

The FIFO holds 15 × 1,024 = 15,360 bytes of sector data, which lasts 768 µs at the 20.0 MB/s of one port at full
rate. The headers take 30 words of the 16 KiB RAM, so a sixteenth slot does not fit.

Bytes become words in an assembly word that is a codeword at every cycle. Each accepted byte is placed at its lane
of an otherwise zero word, that word is encoded, and its codeword is added to the assembly word. The code is linear,
so the sum is the codeword of the bytes gathered so far, and no byte is ever held outside the code. The byte in lane
7 completes the word, which is written to the RAM while the assembly word is cleared. The encoder sits next to the
RAM and takes its input from the three lanes through a vote. A lane decides a byte, a prefix patch, the header word or
the time word, registers that choice, and the encoder works on it in the next cycle. The RAM write and the update of
the assembly word follow in the cycle after that.

The prefix of a segment is written as two zero bytes when the segment opens, because its length is known only when
the segment ends. A full word that contains a byte of the open prefix is also copied into one of two held-word
registers. When the segment ends, the held word is written again with the codeword of the prefix bytes added to it,
so no read-modify-write of the RAM is needed. A prefix that starts in the last byte of a word spans two words, and
each is patched. A prefix still in the assembly word is patched there. The reader starts on a sector only after all
of its words, the header last, are in the RAM.

Segments and sectors
~~~~~~~~~~~~~~~~~~~~

The rules below are those of :doc:`formats`, with the choices that the format leaves to the ingest.

- A segment opens when its first character, data or end marker, is presented. Its prefix takes the next two bytes
  of the sector.
- If no sector is open, a sector opens at the same time in the next slot, provided a slot is free. Its time-code and
  sub-time are sampled in the first cycle in which the first character of the sector can be accepted.
- A sector takes its sequence from the counter bank when it closes (see Registers).
- A segment ends at an end marker (end marker EOP or EEP), when the sector is full (end marker none), or when the
  sector is closed early (end marker none).
- After a segment ends, the sector is closed if fewer than three bytes remain in it, so a segment never starts where
  its prefix and one data byte do not fit. Such a sector has a used length of 1,022 or 1,023 and flags 0.
- A sector that reaches 1,024 bytes is closed with flags 0. If its last byte was the last data byte of a packet, the
  end marker is stored in the next sector as a segment of length 0.
- A sector is closed early by the idle timeout or by ``flush``. The open segment, if any, ends with end marker none,
  the used length is the number of bytes written, and flags bit 0 is set.
- The sector sequence is 0 for the first sector after a reset and grows by one for each sector, wrapping at 2\ :sup:`32`.
- Bytes after the used length are zero up to the end of their word. Later words of the slot hold data of an older
  sector.

A close that is due while a segment has just been opened for a character that is still presented waits until that
character is accepted, so a segment of length 0 with end marker none is not produced. It can appear only if
``in_valid`` falls before the character is taken, which the word-stream rules forbid.

Character intake
~~~~~~~~~~~~~~~~

A character moves on a cycle where ``in_valid[k]`` and ``in_ready[k]`` are both high, at most one a cycle.
``in_ready`` is low in these cases:

==========================================  ===========================================  ==================
Case                                        Duration                                     Counted as withheld
==========================================  ===========================================  ==================
recording disabled (CONTROL bit 0 clear)    until enabled                                yes
no slot free and no sector open             until the router takes a sector               yes
opening a segment                           2 cycles before its first character          no
end of a segment                            1 or 2 cycles after the end marker           no
closing a sector                            4 to 6 cycles, see below                     no
core reset                                  while ``rst`` is high                        no
==========================================  ===========================================  ==================

When recording is disabled, a segment that was already opened for a presented character still takes that character.
A sector close also waits for the counter bank: the sequence is read in a cycle in which no register read of a
counter uses the bank's read port, and only once the bank has counted the previous close, which it does within eight
cycles that carry no such read. Sectors closed less than about ten cycles apart, or register reads of counters during
a close, therefore add cycles to it.

A packet of *L* bytes that fits in its sector takes at most *L* + 5 cycles: two to open its segment, one for each
character and the end marker, and up to two after the end marker. At 75 MHz this keeps pace with
a port at 20.0 million characters a second for every packet of one byte or more, and a run of empty packets is slowed
by withheld credit. Characters are never dropped: when the ingest holds ``in_ready`` low the codec's buffer fills and
the codec withholds credit from the instrument.

Stored bytes
~~~~~~~~~~~~

A packet of *L* bytes is stored as *L* + 2 bytes when it fits in the space left in its sector, and costs two bytes
more for each sector boundary it crosses. A sector loses at most two bytes at its end to the three-byte rule. The
stored bytes per received character are therefore at most (*L* + 2) / (*L* + 1) × 1,024 / 1,022.

===================  ==========================  ==========================================
Packet length *L*    stored bytes per packet     stored rate at 20.0 M characters a second
===================  ==========================  ==========================================
0 (end marker only)  2                           40.08 MB/s
1 byte               3                           30.06 MB/s
2 bytes              4                           26.72 MB/s
3 bytes              5                           25.05 MB/s
8 bytes              10                          22.27 MB/s
16 bytes             18                          21.22 MB/s
32 bytes             34                          20.65 MB/s
64 bytes             66                          20.35 MB/s
1,022 bytes          1,024                       20.06 MB/s
long packets         *L* + 2 per 1,022 bytes     20.04 MB/s
===================  ==========================  ==========================================

The table counts a packet's end marker as one character slot. On the line an end marker is a 4-bit control
character, so short packets arrive faster than 20.0 M characters a second and store faster than the table shows;
:doc:`budgets` gives the rates per line bit and the shortest packet for the no-drop guarantee.

The flash side of this budget and the shortest packet for the no-drop guarantee are derived in :doc:`budgets`.

Idle timeout and flush
~~~~~~~~~~~~~~~~~~~~~~

The open sector is closed early when no character has been accepted for TIMEOUT milliseconds. The timer counts whole
milliseconds of a free-running prescaler of 1,000 × ``CYCLES_PER_US`` cycles, so the close starts one cycle after a
point between TIMEOUT − 1 and TIMEOUT milliseconds after the last accepted character. TIMEOUT = 0 disables it. The idle time counts up from zero, restarts
on every accepted character, on a write of TIMEOUT and while no sector is open, and the close is requested when it
equals TIMEOUT.

The reset value is 100 ms, and the largest value 255 ms. An early close costs a whole flash sector, and at most ten a second a port is 10 KiB/s,
0.05% of a port at full rate. In return the last packet of a quiet instrument is in a closed sector at most 100 ms
after its end marker, and an instrument that pauses between bursts of a few milliseconds is not cut into partial
sectors. The timer counts milliseconds in eight bits because its bits are triplicated, and a 24-bit microsecond timer
with its register costs about a sixth of a lane.

A ``flush`` pulse closes the open sector at the next cycle in which the ingest can act on it. It is held until then,
so a pulse during the sequencing cycles is not lost. A flush while no sector is open does nothing. A flush that
arrives while the open sector is already closing is absorbed by that close and does not close the next sector.

Sector output
~~~~~~~~~~~~~

Closed sectors leave in the order they were closed, each as 130 words on ``sec_word`` with ``sec_last`` on word
129. The output word register is the second stage of a two-stage read path whose first stage is the RAM output,
which holds the last word read. A read is issued in every cycle in which the word on the RAM output moves on, so
with ``sec_ready`` high a word moves every cycle and a sector takes 130 cycles from its first word to its last,
1.7 µs at 75 MHz. The first word of a sector that closes into an empty FIFO is presented in the fourth cycle after
the last cycle of the close, and ``sec_valid`` is low for three cycles between two sectors. ``sec_ready`` reaches
the RAM's read enable in the same cycle through the lanes and the port vote of ``ram_secded``. A slot is free again
when its last word has moved.

Words leave as they were stored. A word that took an upset in the FIFO carries it to ``sec_word`` as a single-bit
error, which the flash channel corrects when the page-buffer word enters its source register, the point where words
become bytes again. Correcting it here as well would put a syndrome and a flip on all 72 bits of each of the six
ingests. The scrubber of the RAM repairs and counts errors in words that sit in the FIFO (SCRUB_CORRECTED and
SCRUB_UNCORRECTABLE), so an error seldom stays long enough to leave, and a second upset in the same word before the
scrubber passes gives an uncorrectable word, which the consumer detects.

``idle`` is high when no sector is open, no closed sector is waiting or leaving, and the write side is at rest.

Ports and parameters
~~~~~~~~~~~~~~~~~~~~

The ports are those of :doc:`units`.

==================  =======  ==========================================================
Parameter           Default  Meaning
==================  =======  ==========================================================
``PORT``            0        instrument port, written to header byte 0
``CYCLES_PER_US``   75       ``clk_core`` cycles in one microsecond; the idle timer's prescaler
                             counts 1,000 times as many, at most 131,072
``SCRUB_INTERVAL``  64       cycles between scrub reads of the RAM
==================  =======  ==========================================================

Registers
~~~~~~~~~

The window is 0x10 + ``PORT``. CONTROL, TIMEOUT and STATUS are held in the lanes. SECTORS and the counters from 0x04
are kept in a ``counter_bank`` of eight 32-bit counters (:doc:`units`). Every counter is cleared only by a reset and
wraps at 2\ :sup:`32`.

======  ===================  ======  ==========  ==========================================================
Offset  Name                 Access  Reset       Meaning
======  ===================  ======  ==========  ==========================================================
0x00    CONTROL              RW      0x00000001  bit 0: record enable
0x01    TIMEOUT              RW      100         bits 7:0: idle timeout in milliseconds, 0 disables. A
                                                 write restarts the idle timer
0x02    STATUS               RO      0           bits 3:0 closed sectors held, bit 4 sector open, bit 5
                                                 segment open, bit 6 sector leaving, bits 9:7 write-side
                                                 state
0x03    SECTORS              RO      0           sectors closed, equal to the sequence of the next sector
0x04    EARLY                RO      0           sectors closed early (idle timeout or flush)
0x05    PACKETS              RO      0           end markers accepted (EOP and EEP)
0x06    EEPS                 RO      0           EEPs accepted
0x07    BYTES                RO      0           data characters accepted
0x08    WITHHELD             RO      0           cycles with ``in_valid`` high and the character refused
                                                 because recording is disabled or no slot is free
0x09    SCRUB_CORRECTED      RO      0           words the scrubber corrected
0x0A    SCRUB_UNCORRECTABLE  RO      0           scrub reads that found an uncorrectable word (counted again
                                                 on every pass until the word is rewritten)
======  ===================  ======  ==========  ==========================================================

Other offsets read as zero and ignore writes. Read data is valid the cycle after ``rb_sel``. A read of a counter
uses the bank's read port in that cycle and returns the count that the bank holds. The bank adds events when its
pointer visits the counter, once in eight cycles that carry no counter read, so a read can lag the events by that
time. A counter loses events only if more than seven of them arrive between two visits. PACKETS and EEPS take at
most one event in four cycles, which leaves room for about twenty counter reads in a row, more than one command can
make.

BYTES and WITHHELD can count every cycle, faster than the bank visits them. Each lane therefore keeps their five low
bits, and the bank counts the carries out of them. The lane also keeps two more bits of the count, which match the
two low bits of the bank's carry count once the bank has added the last carry. A read returns the carry count above
the five low bits. While a carry is still to be added, the low bits read as 31, so the value read never exceeds the
count and successive reads never go down.

Requests that meet
~~~~~~~~~~~~~~~~~~

==========================================================  ===================================================
Requests                                                    Outcome
==========================================================  ===================================================
``flush`` and a character in the same cycle                 the flush acts first, unless the character is the
                                                            first of a segment already opened for it
idle timeout and a character in the same cycle              as for ``flush``
a sector closes and the reader frees a slot in one cycle    both are counted, the slot count is unchanged
a register read of a counter and a sector close             the register read takes the bank's read port and the
                                                            close waits
functional write and scrub write-back on one address        the scrub write-back is cancelled (``ram_secded``)
sector read and scrub read                                  the sector read goes first (``ram_secded``)
==========================================================  ===================================================

Resets
~~~~~~

A core reset clears the FIFO pointers, the open sector and the assembly word, and sets CONTROL and TIMEOUT to their
reset values. The four lane counters (see Protection) clear at the first clock edge while ``rst`` is high, which
every reset of ``clk_core`` has, because it is released through a synchronizer clocked by ``clk_core``. The counter bank writes zeros over its eight counters in the first eight cycles after the reset that
carry no counter read, SECTORS first. Closed sectors that had not left are lost, and a sector that was leaving is cut.
The RAM is not cleared, but no stale word is sent because the reader starts again at slot 0. While ``rst`` is high and in
the first cycle after it, ``in_ready`` and ``sec_valid`` are low. The register bus answers from the first cycle after
the reset.

A reset of an instrument port resets its codec only. The ingest relies on the codec to end a packet that the reset or
a link error cuts with an EEP, as ECSS-E-ST-50-12C requires of a receiver. A codec that only stops presenting
characters leaves the segment open, so the idle timeout closes the sector with end marker none and the next packet
of the port is joined to the cut one.

Protection
~~~~~~~~~~

All control state, the prefix fields and the registers are in the three lanes, and the counters are in the bank's
three voted copies. A lane votes two vectors with its peers. The first has a reset value and holds three groups, each
with its own next-state logic: the write side (phase, segment and sector flags, prefix offset, write slot, held-word
flags and the two low bits of the sequence), the read side (read slot, closed sectors held, reading, and the valid
and last flags of the RAM output and the output word) and the registers (CONTROL, TIMEOUT, the last bus access, the bank
request and the low bits of BYTES and WITHHELD). The second holds four counters that only count up and return to
zero: the write offset in the sector, the read count in the slot, the millisecond prescaler and the idle time. Their
flops return to zero through the flop's synchronous reset input, which takes no multiplexer, so they have no
asynchronous reset. The lanes register what a codeword is made of (a byte or a prefix pair with its lane, or the
header fields) and these registers are voted next to the encoder. The encoded word is registered, and the assembly
word, the held words and the output word are single codewords, as is the held read word inside ``ram_secded``. The assembly word replaces a triplicated
register of bytes: it never holds a byte outside the code, so an upset in it is a single-bit error in a codeword, which
the consumer corrects. Two upsets can meet in one word, because a held word is copied from a written
word and later written again with a second codeword. No stored bit is outside both a lane and a code.

Record router
-------------

The router serves one sector at a time. When ``fill_valid`` is high and at least one ingest has ``sec_valid`` high,
it picks the first such ingest after the one it served last (ingest 0 first after a reset) and samples
``fill_channel`` and ``fill_slot``. It then takes the 130 words of that ingest through a one-word buffer and
presents them to the named channel only, with ``pb_slot`` set to the sampled slot and ``pb_last`` with word 129. ``pb_word``,
``pb_last`` and ``pb_slot`` are shared by all channels, and ``pb_valid`` is high toward at most one channel.
``sec_ready`` is high toward the served ingest only, and neither ready depends on the other side in the same cycle. The
words pass unchanged: the router neither checks nor generates check bits, and its buffer word is a single
codeword while its control is in three lanes.

``sector_done`` is high for one cycle, the cycle after the last word moved to the channel. The router samples
``fill_*`` again no earlier than the second cycle after that pulse, so a manager that updates them in the cycle after
the pulse is always seen. A change of ``fill_*`` during a burst affects only the next burst. The router does not check
``pb_free``, so the manager must name only slots that may be filled.

A word enters the buffer in one cycle and leaves it in the next, so the router moves one word every two cycles and
adds 4 cycles to each burst for the selection, the pulse and the gap. A burst takes 264 cycles, 3.5 µs at 75 MHz,
with both sides ready. One port at full rate closes a sector every 51 µs, so six ports keep the router busy for 41%
of the time. The second buffer word that a word every cycle would need costs 72 flops and a 72-bit multiplexer, and
the router has the margin without it. Round robin covers the ingests with ``sec_valid`` high in the cycle of the
selection, starting after the ingest served last.

A core reset returns the router to waiting, with ingest 0 next. A burst in progress is cut and its slot holds part of
a sector. While ``rst`` is high, ``sec_ready``, ``pb_valid`` and ``sector_done`` are low.

Measured figures
----------------

Sizes are from ``yosys`` with ``read_slang --keep-hierarchy`` and ``synth_ecp5 -nowidelut`` on each unit alone
(``hierarchy -top ingest; synth_ecp5 -nowidelut -top ingest; stat``), read from the design hierarchy totals. Sites
count a LUT4 as one, a CCU2C as two and a TRELLIS_DPR16X4 as six. The ingest figure includes ``ram_secded`` and
``counter_bank``, which are reduced on their own, so it follows them. Timing is from ``flow/ooc.sh``, which places and
routes the unit out of context for the LFE5U-85F-7 in CABGA554 with a 100 MHz clock, seed 1, with the static placer
and again with ``--placer heap``.

=================  =====  =====  ========  =====  ======  =====  ===========  ==========
Unit               LUT4   CCU2C  DPR16X4   FF     DP16KD  sites  Fmax static  Fmax heap
=================  =====  =====  ========  =====  ======  =====  ===========  ==========
``ingest``         3,029  219    24        1,397  8       3,611  not placed   93.7 MHz
``record_router``  563    0      0         117    0       563    140.5 MHz    156.0 MHz
=================  =====  =====  ========  =====  ======  =====  ===========  ==========

With the same command and the same common modules the ingest took 3,436 LUT4, 228 CCU2C, 24 DPR16X4 and 1,550 FF
(4,036 sites) before the read path lost its correction and the idle timer moved to milliseconds. The ingest figure
divides as follows, from a run with ``ram_secded`` and ``counter_bank`` kept as their own modules.

====================================================  =====
Part                                                  sites
====================================================  =====
three ``ingest_lane`` instances                       1,620
three ``counter_bank`` lanes                          582
``counter_bank`` store (24 DPR16X4)                   144
three scrub lanes of ``ram_secded``                   306
``ram_secded`` outside its lanes                      about 490
encoder, votes, assembly, held and output words       about 480
====================================================  =====

Of a lane (540 sites), the register read multiplexer takes about 80, of which about 25 are the split read of BYTES
and WITHHELD, and the idle timer with TIMEOUT and its prescaler about 80 with their voters. These figures are the
drop when each part is removed from a copy of the RTL. Of the rest of the ingest, about 150 are the write word formed from the assembly and held words
with the code word, about 200 the encoder and the placement of a byte pair or header field in front of it, and about
100 the votes of the codeword source, the header fields and the time. ``ram_secded`` spends about 150 on the merge of
its four banks with its held read word and about 180 on the scrubber's correction.

The budget of 2,000 sites is not met. ``ram_secded`` with 2,048 words and ``counter_bank`` with eight counters take
about 1,520 sites together before any ingest logic, and the lanes hold the state that the registers and the
segment format need: the write and prefix offsets, the slot pointers and counts, the read count, CONTROL, TIMEOUT and
the idle timer, the bank requests and the low bits of the two fast counters.

The ingest does not meet 100 MHz. Its critical path lies inside ``counter_bank``, from the bank's pointer through
its read-address multiplexer into the distributed RAM, through the vote of the three copies and the 32-bit adder
into the RAM's write data. The ingest's side of that path is short: the bank's read address comes from lane flops,
and the bank's answer reaches only flops and the register read data. The static placer had not finished placing the
ingest after 75 minutes on a shared machine and was stopped, so only the heap figure is given. The router
meets 100 MHz.

Verification
------------

``tb/unit/ingest/run.sh`` and ``tb/unit/router/run.sh`` build the testbenches with Verilator and end with
"N passed, M failed". The ingest testbench decodes every word it takes, fails on an uncorrectable one, parses
every sector's corrected data against :doc:`formats`, rebuilds the packets from the
segments and compares them with the packets sent, checks the header (port, flags, used length, sequence, time at open)
and checks that no idle gap or flush falls inside a sector. Its phases are: random packets of 1 to 5,000 bytes with
EOP and EEP and stalls on both sides, short and empty packets into a stalled reader until the FIFO is full, packets
that end at and around sector boundaries, the idle timeout, a slow packet that lasts many timeouts (each accepted
character restarts the timer), flush with and without an open sector and in traffic,
sectors closed back to back by flushes a few cycles apart, alone and with bursts of counter reads that hold the
bank's pointer, record disable, single-bit upsets written into stored
words of the RAM, a single and a double error left for the scrubber and counted through the bank, single-bit upsets
in the held, code, assembly and output word registers (each upset leaves as a single error in at most one word, and
no word carries an error outside these phases), single-bit upsets in one lane's state and counters, the
counters, bursts of
back-to-back reads of BYTES and PACKETS during full-rate traffic (never decreasing, never above the count, lagging it
by fewer than four carries), a reset in mid-traffic followed by accesses in the first cycle after it, and the wrap of
the sequence and the counters with the lanes and the bank loaded near the end of their range. The router testbench drives six
sources and six sinks with random stalls and a manager that names the next slot one cycle after each pulse, and
checks word order, slot and channel, the pulse, round robin, lane upsets and a reset in mid-burst.

``tb/unit/ingest/mutate.py`` runs a testbench on copies of the RTL with one planted bug each, listed in
``mutants.txt`` beside each testbench, and fails unless every mutant makes the test fail.

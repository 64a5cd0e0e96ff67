Command unit and platform transmitters
======================================

The command unit (``command_unit``) is the only master of the register bus. It takes the characters that the two
platform codecs receive, checks and executes command packets, returns replies, keeps the time and builds
housekeeping packets. Each platform port has a transmitter (``platform_tx``) that cuts decoded sectors into playback
packets and merges them with the command unit's replies into the codec's transmit stream. The packet formats seen
on the ports are defined in :doc:`interface`.

Both units run on ``clk_core`` and follow the lane rules of :doc:`units`. The lanes hold control state only: phases,
byte counters, CRC registers and a few flags and small fields. The bytes of a command, the read data of its reply,
the registers SCRATCH and HOUSEKEEPING and the counters are kept in distributed RAM in three copies, each written by
its own lane, and the sector buffer of each transmitter is a ``ram_secded`` instance.

Command unit
------------

Each platform port has a receiver that takes one character a cycle. It checks the logical address and protocol
identifier as they arrive and accumulates the CRC-8 over every byte in a byte counter and an 8-bit register. Bytes 2
to 6 (command, transaction identifier, register address and length) go into a header buffer of the port, at the
reply positions that return them, and the bytes from offset 7 onward into a command buffer of 16 registers (64
bytes). The receiver keeps only what the judgement needs: the command kind, the length, whether the window exists
and whether the register range fits in it. When the end marker arrives, the packet is judged as the interface page
describes, and the CRC register then holds the status. A dropped packet frees the receiver at once. An answered
packet stays in the receiver, which then takes no characters (``rx_ready`` low, so credit is withheld on the link)
until its reply has been handed to the transmitter.

One executor serves both receivers and the housekeeping timer. In the cycle after a packet is judged, the executor
can take it. It reads the window and the first register from the header buffer in two cycles. A write of *n*
registers then takes *n* cycles with one bus write a cycle at ascending register numbers, and a read of *n* registers
takes *n* + 1 cycles with one bus read a cycle and each result captured in the cycle after its strobe. Read results go
into the reply buffer of the port. Neither a packet with a status other than 0x00 nor a no-operation command makes a
bus access. The reply's first character is offered in the cycle after the executor finishes.

A sender for each port then builds the reply a byte at a time from its byte counter: the DESTINATION register, the
protocol identifier, the header buffer, the status and the reply buffer, one byte of the word at a time. Each
character enters the sender's CRC register in the cycle in which it is sent, and the CRC byte follows the last data
byte.

Window 0x00 lies inside the command unit. Its registers are read and written in the same cycles as those of other
windows, but no ``rb_sel`` is raised. Accesses to other windows raise ``rb_sel`` of the window, with ``rb_write``,
``rb_addr`` and ``rb_wdata`` valid in the same cycle. The read data is taken in the cycle after the strobe as the OR
of the ``rb_rdata`` copies of every window that exists, of the window 0x00 register that was read and of the counter
bank. This relies on the rule below, which every window keeps.

* ``rb_rdata`` of a window is zero in every cycle except the cycle after a read strobe (``rb_sel`` high with
  ``rb_write`` low) of that window.

The OR is the largest part of each lane, because each lane combines its own copy of 25 windows of 32 bits.

Each lane reads only its own copy of the command, header, reply and register buffers. An upset in one copy
therefore reaches one lane only: the register bus copy, reply character or state bit that the lane derives from it
differs from the other two copies, and it is outvoted wherever that copy is stored (the vote of the lane's state in
the next cycle, the units' register lanes, and the codec's transmit FIFO copies). The buffers are not voted on
read, to keep 32 voters a buffer and port out of each lane.

Housekeeping is built like a read of the 16 registers listed on the interface page, into the reply buffer of the
port that HOUSEKEEPING selects, and sent by that port's sender. A housekeeping packet is built only while no other
housekeeping packet is being sent, so its serial number is the one it was built with.

The time-code and sub-time outputs are driven from the unit's state. A microsecond is ``CYCLES_PER_US`` cycles of
``clk_core`` (75 by default, so 75 MHz, and at most 128). The sub-time and the housekeeping period are counted with
the same microsecond prescaler, which restarts when a time-code arrives. The housekeeping timer counts elapsed
milliseconds up from zero and compares them with the period in the register store, so a packet comes due at most one
cycle after the millisecond that completes the period.

SCRATCH and HOUSEKEEPING are held in a register store of two 32-bit words in three copies of distributed RAM, written
by the bus and read by each lane from its own copy. The store shows HOUSEKEEPING except in the cycle where a read of
SCRATCH is captured. The housekeeping port bit is also kept in a flop, and HOUSEKEEPING reads back only its bits 16
to 0.

The statistics counters are held in a ``counter_bank`` of 12 counters of 16 bits (see :doc:`units`), one counter a
platform port for each kind of event, so the two ports never count into one counter in the same cycle. A counter
read takes the bank's read port in the cycle after the access, when the value is captured.

Ports
~~~~~

=====================  ==============================  ==============================================================
Port                   Width                           Meaning
=====================  ==============================  ==============================================================
``clk``, ``rst``       1, [2:0]                        ``clk_core`` and its reset
``rx_valid``           [1:0][2:0]                      characters from the codecs of port 6 (index 0) and port 7
``rx_ready``           [1:0][2:0]                      taken this cycle
``rx_char``            [1:0][2:0][8:0]                 character, as in :doc:`formats`
``tc_rx_valid``        [1:0][2:0]                      time-code received on port 6 or 7 (one-cycle pulse)
``tc_rx``              [1:0][2:0][7:0]                 its value
``reply_valid``        [1:0][2:0]                      reply or housekeeping character for the transmitter of port
                                                       6 or 7
``reply_ready``        [1:0][2:0]                      taken this cycle
``reply_char``         [1:0][2:0][8:0]                 character, ending with EOP
``time_code``          [2:0][7:0]                      last time-code received
``sub_time``           [2:0][23:0]                     microseconds since, saturating
``destination``        [2:0][7:0]                      DESTINATION register, for the playback headers
``flush``              [5:0][2:0]                      one-cycle pulse: close the open sector of instrument port 0 to 5
``port_reset``         [7:0][2:0]                      one-cycle pulse: reset port 0 to 7
``rb_sel``             [35:0][2:0]                     access strobe, indexed by window number. Index 0 and the
                                                       windows that do not exist are never raised
``rb_write``           [2:0]                           write when high
``rb_addr``            [2:0][7:0]                      register within the window
``rb_wdata``           [2:0][31:0]                     write data
``rb_rdata``           [35:0][2:0][31:0]               read data of each window, used the cycle after its strobe.
                                                       Zero in other cycles.
                                                       Index 0 and the windows that do not exist are not used
=====================  ==============================  ==============================================================

``flush`` and ``port_reset`` rise in the cycle after the CONTROL write. The logic that resets a port stretches the
pulse as its own reset release needs.

Registers (window 0x00)
~~~~~~~~~~~~~~~~~~~~~~~

Registers not listed read as zero and ignore writes.

=============  ==============  ======  ===========  ===============================================================
Offset         Name            Access  Reset        Meaning
=============  ==============  ======  ===========  ===============================================================
0x00           IDENTITY        R       0x53535201   "SSR" and interface version 1
0x01           SCRATCH         RW      0x00000000   no effect
0x02           TIME            R       0x00000000   bits 31 to 24: time-code as received, control flags in bits 31
                                                    and 30, bits 23 to 0: sub-time
0x03           HOUSEKEEPING    RW      0x00000000   bits 15 to 0: period in milliseconds (0 off), bit 16: port
                                                    (0 for port 6, 1 for port 7). A write restarts the period and
                                                    cancels a packet that is due but not yet built
0x04           DESTINATION     RW      0x00000020   bits 7 to 0: logical address at offset 0 of every packet sent
0x05           CONTROL         W       0x00000000   bits 5 to 0: flush instrument port 0 to 5, bits 15 to 8: reset
                                                    port 0 to 7, bit 16: clear every counter. Reads as zero
0x06, 0x07     EXECUTED        R       0x00000000   commands of port 6 (0x06) and port 7 (0x07) executed with
                                                    status 0x00
0x08, 0x09     REPLIES         R       0x00000000   replies handed to the transmitter of port 6 and port 7
0x0A, 0x0B     CRC_ERRORS      R       0x00000000   commands answered with status 0x01
0x0C, 0x0D     REJECTED        R       0x00000000   commands answered with status 0x02 to 0x04
0x0E, 0x0F     DROPPED         R       0x00000000   packets dropped without a reply
0x10, 0x11     HOUSEKEEPING    R       0x00000000   housekeeping packets built for port 6 and port 7
               _PACKETS
=============  ==============  ======  ===========  ===============================================================

Counters are 16 bits wide, read in bits 15 to 0, and wrap. Writes to them are ignored. A write of CONTROL with bit
16 set starts a pass of 12 cycles that writes zero into every counter, and events of those 12 cycles can be lost, so
the command that clears the counters may or may not count itself in EXECUTED. A counter shows an event at the
latest 14 cycles after it, one cycle more for every counter read in between. A counter loses events only if more
than seven arrive between two visits of the bank's pointer, which one port's commands cannot do.

A command counts in EXECUTED in the cycle after its last register access, so its own reads do not see it. A reply is
sent with the DESTINATION value at the time it is sent, so the reply to a write of DESTINATION already carries the
new value. The serial number of a housekeeping packet counts the housekeeping packets built since the reset, modulo
256, this one included. It is not cleared by CONTROL bit 16.

Platform transmitter
--------------------

The transmitter takes decoded sectors of 130 words into one of two slots of a 512-word ``ram_secded`` and plays them
in the order they came. A sector whose first word came with ``in_bad`` is taken in full, counted in BAD_SECTORS and
dropped. For each good sector the transmitter reads the header word, clamps the used length to 1,024 and parses the
segments from offset 0 while at least two bytes remain before the used length. A segment whose length reaches past
the used length is cut at the used length. Each segment becomes one playback packet with the header of the interface
page, so one sector can give several packets and a segment of length 0 gives a packet with a header only.

Bytes are fetched one at a time. A word read from the RAM is registered once, outside the lanes, as a protected
word, and each lane registers its check syndrome in the next cycle. Each byte is then corrected in the lane from
that word and the registered syndrome, and held in the lane until it is sent, so a single bit error in the sector
buffer never reaches the port. An uncorrectable word is sent as read. The next byte of the same word is ready two
cycles after a byte is taken, and a byte of another word five cycles after, so the transmitter offers about one
character every 2.5 cycles, above the link's rate of one every 3.75 cycles at 75 MHz.

Between packets, a reply or housekeeping packet that is waiting goes first, and it is passed through character by
character. The transmitter sends playback only while ``running`` is high. A reply that starts while ``running`` is
low is consumed and discarded, and a packet in progress when ``running`` falls is consumed without being sent. Both
count in CUT. While a packet is being cut, ``tx_valid`` falls even if a character was offered and not taken, which
is the one place where the handshake rule of :doc:`units` is not kept. The codec takes no character while its link is
not in Run and keeps no packet state across a link reset, so the transmitter is the only unit that drops the rest of a
cut packet, and the next packet goes out whole from its first character once the link is back in Run.

Ports
~~~~~

=====================  ==============================  ==============================================================
Port                   Width                           Meaning
=====================  ==============================  ==============================================================
``clk``, ``rst``       1, [2:0]                        ``clk_core`` and its reset
``in_*``               word stream                     decoded sectors from the playback decoder (its ``out_*``)
``in_bad``             [2:0]                           with the first word: sector uncorrectable
``reply_*``            [2:0], [2:0], [2:0][8:0]        replies and housekeeping from the command unit
                                                       (``reply_valid``, ``reply_ready``, ``reply_char``)
``destination``        [2:0][7:0]                      logical address for the playback headers
``running``            [2:0]                           the codec's link is in Run
``tx_*``               [2:0], [2:0], [2:0][8:0]        characters to the codec (``tx_valid``, ``tx_ready``,
                                                       ``tx_char``)
``rb_*``               bus                             window 0x22 + platform port
=====================  ==============================  ==============================================================

Registers (window 0x22 and 0x23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ======  ===========  ============================================================
Offset   Name               Access  Reset        Meaning
=======  =================  ======  ===========  ============================================================
0x00     PACKETS            R       0x00000000   playback packets sent
0x01     BYTES              R       0x00000000   segment data bytes sent in playback packets (headers not
                                                 counted)
0x02     BAD_SECTORS        R       0x00000000   uncorrectable sectors dropped
0x03     REPLIES            R       0x00000000   reply and housekeeping packets sent
0x04     CUT                R       0x00000000   packets cut or discarded because the link was not in Run
0x05     RAM_CORRECTED      R       0x00000000   words corrected by the sector buffer's scrubber
0x06     RAM_UNCORRECTABLE  R       0x00000000   uncorrectable words the scrubber found
0x07     STATUS             R                    bit 0: ``running``, bits 2 to 1: sector slots full, bit 3: a
                                                 sector is being played
0x08     CLEAR              W                    any write clears every counter. Reads as zero
=======  =================  ======  ===========  ============================================================

The counters are 32 bits wide, wrap, ignore writes and are held in a ``counter_bank`` of seven counters. A write of
CLEAR starts a pass of seven cycles that writes zero into every counter, and events of those cycles can be lost.
A counter shows an event at the latest nine cycles after it, one cycle more for every counter read in between. BYTES
takes at most one event every two cycles, so it cannot lose a count while fewer than seven counter reads of this
window fall between two visits of the bank's pointer. A read command of more than seven registers of this window
during playback breaks that bound.

Requests that meet
------------------

============================================================  ==============================================================
Requests                                                      Outcome
============================================================  ==============================================================
both receivers judge a packet in one cycle                    the nominal port's command is executed first
one receiver judges a packet while the other's waits          the waiting one is executed first
the oldest command's port still sends a reply                 the other port's command is executed first
housekeeping due and a command waiting                        the command first
a time-code on both ports in one cycle                        the nominal port's value is taken
reply waiting and a playback packet due                       the reply first, at the packet boundary
CONTROL bit 16 or CLEAR and a counter event together          the counter is cleared and the event can be lost
sector arrives while both slots are full                      ``in_ready`` stays low until a slot is played out
============================================================  ==============================================================

Resets
------

A reset of ``clk_core`` clears every register of both units to its reset value and empties the receivers, the
executor, the senders and the sector slots. The contents of the buffers are not cleared and are never read before
they are written again. While ``rst`` is high and in the first cycle after it falls, ``rx_ready``, ``reply_valid``,
``reply_ready``, ``in_ready`` and ``tx_valid`` are low, so no character or word moves. No other reset reaches these
units. A port reset from CONTROL resets a codec only, and the transmitter then sees ``running`` fall. The counter
banks are cleared by a pass of 12 cycles in the command unit and 7 cycles in the transmitter after the reset, and
a counter read in those cycles can return a value from before the reset.

Measured figures
----------------

Size is measured in sites, as the area budget is, with each unit synthesized alone and its lanes kept:

.. code-block:: sh

   yosys -p "read_slang --empty-blackboxes /usr/local/share/yosys/lattice/cells_bb_ecp5.v -Irtl/common -Irtl/bch \
     -f <file list> --top command_unit --keep-hierarchy; hierarchy -top command_unit; \
     synth_ecp5 -nowidelut -top command_unit; stat"

with the file list ``rtl/common/ssr_pkg.sv``, ``rtl/common/secded_pkg.sv``, ``rtl/cmd/cmd_pkg.sv``,
``rtl/common/counter_bank.sv`` and ``rtl/cmd/command_unit.sv``, and in the same way for ``platform_tx`` (with
``rtl/cmd/platform_pkg.sv``, ``rtl/common/ram_secded.sv`` and ``rtl/cmd/platform_tx.sv``). The totals are those of
the design hierarchy. A site is a LUT4, a CCU2C takes two and a DPR16X4 six. Speed comes from ``flow/ooc.sh`` for
each unit (nextpnr-ecp5 out of context for LFE5U-85F-7 CABGA554, ``--placer static``, 100 MHz) with seeds 1, 2 and
3.

================  =====  =====  =======  ===  ===  =====  ======  ===================
Unit              LUT4   CCU2C  DPR16X4  FF   EBR  Sites  Budget  Fmax (MHz), seeds
                                                                  1, 2 and 3
================  =====  =====  =======  ===  ===  =====  ======  ===================
command_unit      5,329  333    144      816  0    6,859  3,000   96.4, 93.3, 85.2
platform_tx       2,880  198    24       632  2    3,420  1,500   99.1, 100.5, 100.7
================  =====  =====  =======  ===  ===  =====  ======  ===================

Before the read data became an OR of the windows, the command unit measured 8,335 sites (6,793 LUT4, 339 CCU2C,
144 DPR16X4, 948 FF) and 95.7, 92.1 and 99.6 MHz. The platform transmitter is unchanged. Neither unit meets its area
budget. The command unit misses the 100 MHz out-of-context target with every seed, and the platform transmitter
with seed 1. The playback router, which :doc:`manager` describes, was not measured again. Its last figures are 744
LUT4 and 297 FF, and 125.1, 113.9 and 121.9 MHz.

The command unit's sites fall into the parts below. The lane parts come from the input cones of the lane's flops and
outputs, a cell shared by several cones being divided among them, and are given for the three lanes together.

=================================================  =====  ================================================
Part                                               Sites  Note
=================================================  =====  ================================================
read data OR of 25 windows, codec gating,          1,408  about 14 LUT4 a bit and lane, 4 of them for the
window 0x00 and counter sources                           gating of the eight codec windows
two receivers                                      1,106  CRC, byte counter, field checks, buffer writes
two senders                                        1,025  byte multiplexer, CRC, position, end of reply
executor and bus strobes                           655
time, sub-time and housekeeping timer              769
counter events and control pulses                  289
other logic shared by the lane's cones             96
buffers in distributed RAM (144 DPR16X4)           864    three copies of the command, header, reply and
                                                          register buffers, and the counter bank's copies
counter bank lanes                                 516
buffer write multiplexers and reset clear          135
=================================================  =====  ================================================

The OR, the buffers, the counter bank and the write multiplexers together take about 2,900 sites, so the control
logic of the lanes would have to fit in about 600 sites for the unit to reach 3,500. If the codecs drove zero
outside their read cycle, the gating would go and the unit would measure 6,582 sites (the same synthesis with no
gated window). Most of the buffer space is used: a command and a reply each take 16 words of 32 bits a port, and
only the register buffer (two words of 16) and the header buffer (eight bytes of 16) are sparse.

On seed 1 the longest path of the command unit runs, as before, from the counter bank's pointer through its read
address, the distributed RAM, the vote and the read OR into the write of the reply buffer. A sender compares the
reply length with its position less two rather than adding two to the length, which keeps an adder off the path from
the receiver state into the sender and costs about 70 sites against 82.4 MHz with seed 1.

The platform transmitter's lanes hold about 630 LUT4 and 42 CCU2C each for 91 flops. The syndrome of the fetched
word takes about 80 sites of a lane and the byte select with its correction about 170. The sector buffer's
``ram_secded`` with its scrub lanes and the counter bank take 1,278 sites of the 3,420, so the lanes would have to
fit in about 520 sites for the unit to reach 1,800. Two other correction schemes were synthesized and were larger:
the error position decoded from the syndrome once a word (2,370 sites in the lanes against 2,142) and a search of
the syndrome over the 64 columns, one a cycle (2,340). Neither was kept.

The cone check (``tools/cone_check.py``) passes on the out-of-context netlists of both units: 272 triplicated bits
of the command unit, no shared cell.

External interface
==================

The recorder is seen from outside through eight SpaceWire ports, six ONFI flash channels, the 25 MHz oscillator
input and the configuration pins. The pin of every signal, its bank and its I/O standard are listed in :doc:`pins`.
Ports 0 to 5 take instrument data, which is recorded and never answered. Port 6 (nominal) and port 7 (redundant)
carry commands to the register bus, replies, housekeeping and playback. Every port follows ECSS-E-ST-50-12C at the
character and exchange levels and runs at 200 Mb/s once the link is in Run.

Everything the recorder sends on a platform port is a SpaceWire packet in one of the four formats below. They share a
framing, so a receiver sorts them by the byte at offset 2, and a reply to an unknown command also by its length (see
`Reply packets`_).

Packet framing
--------------

=======  ==========================================================================================
Offset   Field
=======  ==========================================================================================
0        logical address. Commands carry the recorder's address 0xFE. Packets sent by the recorder
         carry the value of the DESTINATION register (reset 0x20)
1        protocol identifier 0xF0, a private value that is not one of the identifiers assigned in
         ECSS-E-ST-50-51C
2        packet type
3 on     fields of the type
=======  ==========================================================================================

=========  ============================================  ===========
Type       Packet                                        Direction
=========  ============================================  ===========
0x00       no-operation command                          to recorder
0x01       read registers command                        to recorder
0x02       write registers command                       to recorder
0x80       reply to no-operation                         from recorder
0x81       reply to read registers                       from recorder
0x82       reply to write registers                      from recorder
0x90       housekeeping                                  from recorder
0xA0       playback                                      from recorder
=========  ============================================  ===========

Multi-byte fields on the platform ports are sent most significant byte first. A register value is four bytes, bits
31 to 24 first.

CRC-8
-----

Commands, replies and housekeeping packets end with a CRC-8 followed by EOP. Playback packets carry no CRC, because
their data was checked by the sector code on its way out of flash.

The CRC is that of the SpaceWire RMAP protocol (ECSS-E-ST-50-52C): polynomial x\ :sup:`8` + x\ :sup:`2` +
x + 1, initial value 0x00, each byte fed least significant bit first, no final inversion. The CRC byte is placed
after the last covered byte as it stands, so the CRC computed over a whole packet including its CRC byte is 0x00. It
covers every byte from offset 0 up to the byte before it. ``tools/spw_crc8.py`` computes it and checks itself against
the first entries of the look-up table printed in ECSS-E-ST-50-52C, annex A.

=====================================================  ====
Bytes covered                                          CRC
=====================================================  ====
FE F0 01 07 00 00 01                                   24
FE F0 02 01 00 01 01 12 34 56 78                       9A
20 F0 82 01 00 00 01 01                                42
20 F0 81 07 00 00 00 01 53 53 52 01                    57
=====================================================  ====

Each CRC in the table is the output of ``python3 tools/spw_crc8.py`` given the covered bytes, for example
``python3 tools/spw_crc8.py FE F0 01 07 00 00 01`` prints 24. The command unit's testbench (``tb/unit/cmd/run.sh``)
sends the two commands of the example below and compares both replies byte for byte.

Command packets
---------------

===========  ======  ===================================================================
Offset       Bytes   Field
===========  ======  ===================================================================
0            1       logical address 0xFE
1            1       protocol identifier 0xF0
2            1       command: 0x00 no-operation, 0x01 read registers, 0x02 write registers
3            1       transaction identifier, returned in the reply
4            2       register address: window in bits 15 to 8, register in bits 7 to 0
6            1       length *n*: number of 32-bit registers, 1 to 16
7            4 *n*   write data, register at the address first (write only)
7 + 4 *n*    1       CRC-8 over offsets 0 to 6 + 4 *n*
===========  ======  ===================================================================

A read or no-operation command is 8 bytes and a write command is 8 + 4 *n* bytes, followed by EOP. The *n* registers
at register numbers *r* to *r* + *n* - 1 of the addressed window are read or written in ascending order. The address
and length of a no-operation command are returned in its reply and otherwise ignored.

A packet is judged after its end marker arrives. The checks are made in the order of the table below, and the first
that fails decides the outcome. Every packet that reaches the status checks is answered.

=================================================================  =============================  ==============
Condition                                                          Outcome                        Counted in
=================================================================  =============================  ==============
ends with EEP                                                      dropped, no reply              DROPPED
first byte is not 0xFE                                             dropped, no reply              DROPPED
second byte is not 0xF0                                            dropped, no reply              DROPPED
shorter than 8 bytes before EOP                                    dropped, no reply              DROPPED
CRC over the whole packet is not 0x00                              reply, status 0x01             CRC_ERRORS
command is not 0x00, 0x01 or 0x02                                  reply, status 0x02             REJECTED
length or packet length wrong for the command                      reply, status 0x03             REJECTED
read or write whose window does not exist, or *r* + *n* above 256  reply, status 0x04             REJECTED
none of the above                                                  executed, reply, status 0x00   EXECUTED
=================================================================  =============================  ==============

The length is wrong when a read or write gives *n* = 0 or *n* above 16. The packet length is wrong when a read or
no-operation command is not 8 bytes long or a write command is not 8 + 4 *n* bytes long. A packet longer than 72
bytes is not stored beyond offset 70, but its CRC and length are still checked, so it is answered with status 0x01
or 0x03. A register that a window does not implement reads as zero and ignores writes, with
status 0x00. The windows that exist are listed under `Register map`_.

Reply packets
-------------

A reply is sent on the port that the command came in on.

===========  ======  ===================================================================
Offset       Bytes   Field
===========  ======  ===================================================================
0            1       DESTINATION register
1            1       0xF0
2            1       0x80 OR the command byte
3            1       transaction identifier of the command
4            1       status
5            2       register address of the command
7            1       length byte of the command
8            4 *n*   read data, only in a reply to a read with status 0x00
8 + 4 *n*    1       CRC-8 over offsets 0 to 7 + 4 *n*
===========  ======  ===================================================================

======  ==========================================================
Status  Meaning
======  ==========================================================
0x00    executed
0x01    CRC error, nothing executed
0x02    unknown command, nothing executed
0x03    bad length, nothing executed
0x04    bad address, nothing executed
======  ==========================================================

Fields 2, 3, 5, 6 and 7 are copied from the command as received, even when its CRC failed, so in that case they may
be wrong. The type at offset 2 is 0x80 OR the command byte, so the reply to an unknown command can carry any type
from 0x80 up, including 0x90 and 0xA0 for the commands 0x10 and 0x20. Such a reply has status 0x01 or 0x02 and is
9 bytes long before its EOP, while a housekeeping packet is 73 bytes long and a playback packet at least 15, so a
receiver tells them apart by their length.

Example: with DESTINATION at its reset value, the command FE F0 02 01 00 01 01 12 34 56 78 9A EOP writes 0x12345678
to SCRATCH and is answered with 20 F0 82 01 00 00 01 01 42 EOP. The command FE F0 01 07 00 00 01 24 EOP reads
IDENTITY and is answered with 20 F0 81 07 00 00 00 01 53 53 52 01 57 EOP.

Housekeeping packets
--------------------

When the period field of HOUSEKEEPING is not zero, a housekeeping packet is sent on the port that its port bit
selects, once every period of milliseconds. It has the layout of a read reply with type 0x90, a serial number in
place of the transaction identifier, status 0x00, register address 0x0000, length 16 and the 16 registers below in
this order. Each is read when the packet is built, and all 16 are read in 17 consecutive cycles.

========  ==========  ==========================================================
Entry     Address     Register
========  ==========  ==========================================================
0         0x0002      TIME
1         0x0006      EXECUTED of port 6
2         0x0007      EXECUTED of port 7
3         0x0103      STATE of the manager
4         0x0111      PAGES_WRITTEN of the manager
5         0x0114      LOST_PAGES of the manager
6 to 13   0x0801 to   STATUS of the codec of port 0 to 7 (link state, credits and
          0x0F01      receive buffer fill)
14        0x2200      PACKETS of platform transmitter 0
15        0x2300      PACKETS of platform transmitter 1
========  ==========  ==========================================================

The serial number counts the housekeeping packets built since the core reset, modulo 256, this one included, so
the first packet after a reset carries 0x01. The period is counted from the write of HOUSEKEEPING. A packet that
comes due while the previous one has not yet been built, or is still being sent, is not queued twice, so at most one
housekeeping packet waits at any time.

Playback packets
----------------

Playback sends the recorded sectors in record order, as the manager's playback registers select them (see
:doc:`manager`). Each segment of a sector (see :doc:`formats`) becomes one playback packet on the platform port of
that playback stream.

===========  ======  ==========================================================================
Offset       Bytes   Field
===========  ======  ==========================================================================
0            1       DESTINATION register
1            1       0xF0
2            1       0xA0
3            1       instrument port (0 to 5), sector header byte 0
4            1       bits 1 to 0: end marker of the segment (0 none, 1 EOP, 2 EEP, 3 reserved),
                     bit 2: the sector was closed before it was full, bits 7 to 3: zero
5            4       sector sequence of the port
9            2       segment offset: position of the segment prefix in the sector data (0 to 1,022)
11           1       time-code of the sector
12           3       sub-time of the sector in microseconds
15           *m*     the segment's *m* data bytes (0 to 1,022)
===========  ======  ==========================================================================

Every playback packet ends with EOP, whatever its end marker field says. An instrument packet that was recorded in
one segment comes back as one playback packet with end marker EOP or EEP. A packet that spans *k* sectors comes back
as *k* playback packets of the same instrument port, the first *k* - 1 with end marker none and offsets that reach the
sector end, and each later one at offset 0 of the sector with the next sector sequence.

A user rejoins the parts with one buffer for each instrument port. A part with end marker none is held. A part at
offset 0 whose sector sequence is one above that of the held part is appended to it, and the packet is complete when
the appended part's end marker is EOP or EEP. When the sector sequence is not one above, a sector of that port was
lost, so the held part is discarded and the new part is treated as the tail of an unknown packet and discarded up to
its end marker. The same applies to the first part at offset 0 that a playback returns for a port, because the sector
format does not record whether the first segment of a sector continues a packet. Parts of different ports interleave
freely.

A sector that the decoder marks uncorrectable produces no playback packet. It is counted in BAD_SECTORS of the
platform transmitter, and the user sees it as a gap in that port's sector sequence. The time-code and sub-time are
those of the sector header (see :doc:`formats`) and are the same for every part from one sector.

Merging on a platform port
--------------------------

Replies and housekeeping packets of a port are merged with its playback packets only between packets. When both are
waiting at a packet boundary, the reply or housekeeping packet goes first, so it waits at most for the playback packet
in progress (1,038 characters: a header of 15, at most 1,022 data bytes and EOP).

While a platform link is not in Run, its replies and housekeeping packets are discarded whole and playback waits at
the packet boundary. A packet that is in progress when the link leaves Run is cut: its remaining characters are
discarded and it is counted in CUT of the platform transmitter. A cut playback packet is not sent again. Only the
packet in progress is lost, and the next packet on the port goes out whole once the link is back in Run.

Time
----

The recorder keeps the last time-code received on either platform port, all eight bits of it with the two control
flags in bits 7 and 6, and the microseconds since it arrived (sub-time, saturating at 0xFFFFFF). A new time-code
sets the sub-time to zero. Time-codes are taken as they come, without a check of their sequence. When both ports
deliver a time-code in the same cycle, the nominal port's is taken. After a core reset the time-code is 0 and the
sub-time counts from the end of the reset. Every sector header carries the time at which the sector was opened.

Register map
------------

Each unit instance owns a window of 256 registers of 32 bits. A window that is not in this table does not exist and
an access to it is answered with status 0x04.

============  ===========================================  ==========================
Window        Unit                                         Registers
============  ===========================================  ==========================
0x00          command unit                                 :doc:`cmd`
0x01          record and playback manager                  :doc:`manager`
0x08 to 0x0F  SpaceWire codec of port 0 to 7               :doc:`spacewire`
0x10 to 0x15  ingest of instrument port 0 to 5             :doc:`ingest`
0x18 to 0x1D  flash channel 0 to 5                         :doc:`flash`
0x20 to 0x21  playback decoder 0 to 1                      :doc:`bch`
0x22 to 0x23  platform transmitter of port 6 and 7         :doc:`cmd`
============  ===========================================  ==========================

The twelve dies share one WP_n pin, which the CONTROL registers of all six flash channels drive together. The rule
and the writes that protect or release every die are given under Registers in :doc:`flash`.

Requests that meet
------------------

===========================================  ==============================================================
Requests                                     Outcome
===========================================  ==============================================================
commands complete on both platform ports     executed one at a time, in the order in which their EOPs
                                             arrived, the nominal port first when both arrive in the same
                                             cycle. Each command is atomic: no other command's register
                                             access falls between its first and last access
one register written from both ports         the command executed later leaves its value
a command whose port still sends a reply     waits while complete commands of the other port are executed,
                                             so a port without credit never holds back the other. A
                                             housekeeping packet being sent on that port counts as a reply
housekeeping due while a command waits       the command goes first. Housekeeping is built when no command
                                             can be executed
a register's own update and a bus write      the bus write wins
a counter clear and a counter event          the counter is cleared and the event can be lost
reply and playback on one port               at a packet boundary, the reply or housekeeping packet first
sectors of several ingests at the router     round robin among the ingests with a sector waiting (see
                                             :doc:`ingest`)
record and playback at a page buffer         no conflict. The page buffer is used by record only, and read
                                             data streams past it to the decoders
scrubber write-back and a functional write   the functional write stays and the write-back is cancelled
playback read and the next program on a die  the read goes first
erase of a die and a stream's read-ahead     the erase of a block ahead waits until no active stream is about
                                             to read the die. The erase of a current block that the next
                                             program needs does not wait, and a stream that reads that die
                                             next waits for the erase (see :doc:`manager`)
===========================================  ==============================================================

Resets seen at the ports
------------------------

A core reset clears every register of the core to its reset value, so housekeeping is off, the counters are zero and
the time is zero. Counters held in a counter bank are cleared by a pass of one cycle a counter after the reset, and
a read in those cycles can return a value from before the reset. No platform port takes a character or sends a packet from the command unit or the platform
transmitters while the core is in reset and for the first cycle after it. A command packet whose characters were
partly received before the reset is lost. Characters that the codec still holds after the reset are taken as the
start of a new packet, so the tail of a cut command is dropped or answered with status 0x01.

A port reset (CONTROL register) resets one SpaceWire codec and its link. The command unit and the platform
transmitters are not reset by it. A reset of the platform port that carried the command can cut the reply to that
command. A port reset of an instrument port ends its packet in progress as described in :doc:`ingest`.

A reset of the flash domain or of one flash channel is described in :doc:`flash`, and the recovery of the record
order after a core reset in :doc:`manager`.

Data formats
============

Every format here is fixed. The RTL, the reference model, the BCH model and the testbench models all read it from
this page, and ``rtl/common/ssr_pkg.sv`` carries the same numbers as constants.

Protected word
--------------

Every RAM, the router and every buffer carry 72-bit words. Bits 63 to 0 hold eight payload bytes and bits 71 to 64
hold the SECDED check byte of a Hsiao (72,64) code, produced by ``secded_pkg::secded_encode``. Byte *i* of a word sits
in bits 8\ *i* + 7 to 8\ *i*, so the first byte of a stream is in bits 7 to 0. A word of all zeros is a valid
codeword, so block RAM needs no initialisation. The generator and the checker of the check bits on each interface
are listed in :doc:`units`.

The code is the one below, given as the check byte of each data bit. The check byte of a word is the XOR of the
entries of its set data bits, so check bit *r* (word bit 64 + *r*) is the parity of the data bits whose entry has
bit *r* set. Every entry has three or five bits set. On decode, a syndrome equal to the entry of a data bit
corrects that bit, a syndrome with one bit set is an error in the check byte, and any other non-zero syndrome is
uncorrectable. Every protected word in the core and every page-map word on flash uses this code. The table is the
output of ``python3 tools/gen_secded.py --table``, which also writes ``rtl/common/secded_pkg.sv``, and the
document check of ``make lint`` fails when it differs from the package.

=========  ====  ====  ====  ====  ====  ====  ====  ====
Data bits  +0    +1    +2    +3    +4    +5    +6    +7
=========  ====  ====  ====  ====  ====  ====  ====  ====
0 to 7     0x07  0x38  0xc1  0x0e  0x70  0x83  0x1c  0xe0
8 to 15    0x0b  0x34  0xc2  0x0d  0xb0  0x43  0x2c  0xd0
16 to 23   0x13  0x4c  0xa1  0x16  0x68  0x85  0x1a  0x61
24 to 31   0x86  0x58  0xa2  0x15  0xa8  0x45  0x2a  0x51
32 to 39   0x8a  0x54  0xa4  0x23  0x98  0x49  0x26  0x91
40 to 47   0x46  0xc8  0x31  0x4a  0x94  0x25  0x32  0x89
48 to 55   0x52  0x8c  0x62  0x19  0x64  0x92  0x29  0xc4
56 to 63   0x1f  0xe3  0x7c  0x8f  0xf1  0x3e  0xc7  0xf8
=========  ====  ====  ====  ====  ====  ====  ====  ====

Row *a* to *a* + 7 and column +\ *k* give the entry of data bit *a* + *k*. For example, data bit 0 alone gives the
check byte 0x07 and the codeword 0x07_0000000000000001.

Character
---------

Characters between a codec and the core are 9 bits wide.

========  ========  =========================
Bit 8     Bits 7:0  Meaning
========  ========  =========================
0         byte      data character
1         0x00      end of packet (EOP)
1         0x01      error end of packet (EEP)
========  ========  =========================

Other control codes never cross this interface. Time-codes travel on their own ports.

Segment
-------

An instrument's stream is stored as segments. A segment is a 2-byte prefix followed by 0 to 1,022 data bytes. It
never crosses a sector boundary, so a packet that spans *k* sectors is stored as *k* segments.

=======  ===========  ===============================================================
Byte     Bits         Field
=======  ===========  ===============================================================
0        7:0          length, bits 7:0 (data bytes that follow the prefix)
1        1:0          length, bits 9:8
1        5:2          zero
1        7:6          end marker: 0 none (packet continues), 1 EOP, 2 EEP, 3 reserved
=======  ===========  ===============================================================

A segment with end marker none is continued by the first segment of the next sector of the same port. A packet that
ends exactly at a sector boundary is closed by a segment of length 0 carrying its end marker. The segments of a
sector are parsed from offset 0 while at least two bytes remain before the used length given in the sector header.
The bytes after the used length are padding and have no defined value.

Sector
------

A sector is 1,024 data bytes of one port's stream followed by a 16-byte header.

=============  ==============================================================================================
Bytes          Field
=============  ==============================================================================================
0              port (0 to 5)
1              flags: bit 0 set when the sector was closed before it was full (idle timeout or flush command)
2 to 3         used length in bytes, 0 to 1,024, little-endian
4 to 7         sector sequence of this port, little-endian, cleared by a core reset
8              last time-code received on a platform port, all eight bits, control flags in bits 7 and 6
9 to 11        sub-time: microseconds since that time-code, saturating, taken when the sector was opened
12 to 15 zero
=============  ==============================================================================================

Inside the core a sector travels as 130 protected words: words 0 to 127 hold the data bytes and words 128 and 129
hold the header bytes.

On flash, a sector is its data, its header and its BCH parity, 1,068 bytes in that order. The BCH message is the
1,040 bytes of data and header, each byte taken most significant bit first. The code is a binary BCH code over
GF(2\ :sup:`14`) with t = 16 and 224 parity bits (28 bytes), shortened to 8,544 bits. The field polynomial, the
generator polynomial and the bit order of the parity are those of the bit-exact model (``model/bch``).

Page
----

A page holds 16 sector slots and two copies of the page map.

=================  ===========  ==============================
Column             Bytes        Content
=================  ===========  ==============================
1,068 *k*          1,068        sector slot *k* (0 to 15)
17,088             162          page map, copy A
17,250             162          page map, copy B
17,412 to 18,431   1,020        not written (erased value)
=================  ===========  ==============================

A sector slot that the page map marks invalid is not written. The page map is 18 protected words, each stored as its
8 payload bytes followed by its check byte (9 bytes). A reader takes each word from whichever copy decodes without an
uncorrectable error.

======  ============  ==========================================================
Word    Bits          Field
======  ============  ==========================================================
0       15:0          magic 0x5352
0       23:16         format version, 1
0       31:24         number of valid sector slots
0       63:32         global page sequence
1       7:0           this die (0 to 11)
1       15:8          die named for the next page when this page was
                      programmed, or 0xFF when none was named (see
                      :doc:`manager`, Recording and Failures), or 0xBB on a
                      bad-block table page (see :doc:`manager`, Bad-block
                      table); a reader that finds no page with the next
                      sequence on that die, or reads a value above 11, scans
                      for it
1       31:16         block
1       39:32         page within block
1       63:40         zero
2+k     2:0           port of slot *k*
2+k     3             slot *k* valid
2+k     4             slot *k* closed before it was full
2+k     7:5           zero
2+k     15:8          time-code of slot *k*
2+k     39:16         sub-time of slot *k*
2+k     63:40         sector sequence of slot *k*, bits 23:0
======  ============  ==========================================================

Dies are numbered 2 *c* + *e* for channel *c* (0 to 5) and chip enable *e* (0 or 1). Blocks 0 to 3 of every die are
reserved for the bad-block table and the playback progress record. Each die fills its good blocks from block 4 upward,
pages in ascending order, and the global page sequence grows by one for every page written in any die.

Read stream
-----------

Bytes read from flash reach the core as a stream of protected words, eight bytes a word with the first byte in bits
7 to 0, the last word padded with zeros. The flash sequencer generates the check bits where it packs the bytes. A
sector read returns 1,068 bytes (134 words) and a page-map read returns both copies, 324 bytes (41 words).

Command and reply packets
-------------------------

The packet formats seen on the platform ports are defined in :doc:`interface`.

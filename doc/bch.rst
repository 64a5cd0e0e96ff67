BCH code and decoder
====================

Every sector is stored on flash with a binary BCH code that corrects 16 bit errors. The message is the 1,040 bytes
of sector data and header, each byte taken most significant bit first, and the 224 parity bits (28 bytes) follow
it. The code is the narrow-sense BCH code of length 16,383 over GF(2\ :sup:`14`), shortened to 8,544 bits.
``model/bch/bch_model.py`` is the bit-exact model, and ``rtl/bch/bch_constants.svh`` is generated from it with
``--write-rtl``.

Code
----

The field is built on the primitive polynomial x\ :sup:`14` + x\ :sup:`5` + x\ :sup:`3` + x + 1 (0x402B), and
alpha is the class of x. The generator polynomial g(x) is the product of the minimal polynomials of alpha,
alpha\ :sup:`3` and so on to alpha\ :sup:`31`. These 16 polynomials are distinct and of degree 14, so g(x) has degree
224. In hexadecimal, with bit *i* the coefficient of x\ :sup:`i`::

    g(x) = 0x1_22f17556_14a4c377_fc816ca0_0bd3e8f4_07385c3f_4ddef681_c94db411

Bit *i* of the transmitted sector (byte *i* / 8, counted from the most significant bit of the byte) is the
coefficient of x\ :sup:`8543 - i`. The encoder is systematic: the parity is the remainder of
m(x) x\ :sup:`224` divided by g(x), and its first byte on flash holds the coefficients of x\ :sup:`223` to
x\ :sup:`216`.

Choice of t
-----------

The part's end-of-life raw bit error rate is taken as 1e-4. This figure is assumed and must be replaced by the
part's qualified value. The target is a probability of at most 1e-15 that a sector read is uncorrectable. A sector
of a t-error code has n = 8,320 + 14\ *t* bits, and it fails when more than *t* of them are wrong. With the number
of errors binomial with parameters *n* and 1e-4, the tail probabilities are:

===  =====  ===========  ================  ================
t    n      mean errors  P(more than t)    Poisson estimate
===  =====  ===========  ================  ================
15   8,530  0.8530       1.663e-15         1.684e-15
16   8,544  0.8544       8.530e-17         8.653e-17
17   8,558  0.8558       4.146e-18         4.214e-18
===  =====  ===========  ================  ================

The first term dominates each tail. For t = 16 it is e\ :sup:`-0.8544` x 0.8544\ :sup:`17` / 17! =
0.4255 x 0.06890 / 3.557e14 = 8.24e-17. For t = 15 the same term is 1.60e-15, above the target, so 16 is the
smallest t that meets it, with a margin of about 12. ``python3 model/bch/bch_model.py --derive`` prints this table
and the self-test fails if the arithmetic gives any other t.

A sector with more than 16 errors is either detected or miscorrected to another codeword. In the model, 13,100
sectors with 17 random errors were all detected and none was miscorrected (``--selftest --trials 0
--beyond-trials N`` with seeds 20240, 7 and 11), which bounds the miscorrection rate at 2.3e-4 with 95%
confidence. The expected rate is far lower: the words within 16 bits of some codeword make up
C(8544, 16) / 2\ :sup:`224` = 1.4e-18 of all words.

Encoder (``bch_encoder``)
-------------------------

The encoder sits beside the byte stream that goes to flash. It takes the message bytes as they pass, then hands out
the 28 parity bytes, most significant first, and reports its guard at the end of the sector. Its 224-bit parity
store advances eight message bits a cycle.

=================  ======  =========  ============================================================
Port               Width   Direction  Meaning
=================  ======  =========  ============================================================
``clk``            1       in         ``clk_core``
``rst``            [2:0]   in         reset of the lanes (the parity store has none)
``start``          [2:0]   in         clears the parity store, with the first byte or before it
``in_valid``       [2:0]   in         message byte present, taken in the same cycle
``in_byte``        [7:0]   in         message byte
``in_last``        [2:0]   in         with the 1,040th byte
``parity_valid``   [2:0]   out        parity byte present
``parity_ready``   [2:0]   in         caller takes the parity byte this cycle
``parity_byte``    [7:0]   out        parity byte, 28 of them, first byte is bits 223 to 216
``parity_last``    [2:0]   out        with the 28th parity byte
``done``           [2:0]   out        one-cycle pulse two cycles after the last parity byte moved
``guard_error``    [2:0]   out        with ``done``: the parity store was disturbed or the message
                                      was not 1,040 bytes, so the sector must be sent again
=================  ======  =========  ============================================================

Message bytes are taken without back-pressure, one a cycle at most. Bytes that arrive while the encoder is not
between ``start`` and ``in_last`` are ignored. ``start`` in any phase abandons the sector in progress.

The parity store is not triplicated. A guard bit beside it predicts the parity (XOR of all bits) of the store. Each
encoding step changes the store's parity by a fixed linear function of the old store and the byte, and the guard
bit is advanced by that function, computed from constant masks rather than from the new store. Each parity byte
that leaves takes its own parity out of the guard. At the end of the sector the guard must equal the parity of
what remains in the store, so any odd number of flipped bits in the store or the guard raises ``guard_error``. A
flip in the zero bits shifted in behind the leaving parity also raises it, although the output is correct, and
the sector is then sent again for nothing.

The byte counter and the phase are held in three lanes (``tmr``), voted at the store's control inputs. The counter
is an 11-bit linear feedback shift register (x\ :sup:`11` + x\ :sup:`9` + 1), so it needs no carry chain, and a
count is compared with the register state that many steps after its start value.

Decoder (``bch_decoder``)
-------------------------

The decoder takes raw sectors of 134 words, 1,068 bytes and four bytes of zero padding. Three stages work on three
sectors at once: the syndrome side on the sector being taken, the key-equation engine on the sector before it, and
the correction pass on the one before that. The raw sectors are kept in two slots of 134 words in a RAM that the
caller provides (the read-ahead buffer of the playback decoder) through the ``raw_*`` ports. The RAM must return a
word two cycles after its read, as ``ram_secded`` does with ``READ_LATENCY`` = 2.

Input and syndrome side
  Each word taken is passed on at once for the caller to write into its raw slot. The syndrome side reads the words
  back, at most one every eight cycles and never before the caller's write has settled, checks each with its SECDED
  code and steps its bytes, one a cycle, into the input remainders. These are the remainders of the received
  polynomial modulo the minimal polynomials of alpha, alpha\ :sup:`3` and so on to alpha\ :sup:`31`, 16 registers
  of 14 bits that advance eight bits a cycle. A minimal polynomial of degree 14 has few terms, so this costs less
  than forming the syndromes themselves. The pad bytes of the last word are not stepped.

Key-equation engine
  The engine has one GF(2\ :sup:`14`) multiplier. It first evaluates each syndrome S\ :sub:`v`, v = 32 down to 1,
  as the remainder of its class evaluated at alpha\ :sup:`v` by Horner's rule, 15 cycles a syndrome, and files it
  into a ring of 32 registers that turns one place at a time. An even syndrome needs no squaring, because
  alpha\ :sup:`2v` is a root of the same minimal polynomial as alpha\ :sup:`v`. It then runs the inversionless
  Berlekamp-Massey loop for binary codes with the locator and B held as 17 coefficients each, higher terms dropped.
  A coefficient takes three cycles: Lambda\ :sub:`i` times gamma, plus delta times B\ :sub:`i-1`, then the new
  coefficient times the syndrome at the head of the ring, added into the next discrepancy. The ring turns once a
  coefficient and 13 more times after the last, which moves its head up by two syndromes a round, and a syndrome
  index outside 1 to 32 selects zero. A first round with the locator held forms S\ :sub:`1` as the first
  discrepancy through the same steps, and 16 rounds follow. Finally coefficient k is multiplied by
  alpha\ :sup:`-8543k` (and by the last gamma, which leaves the roots in place), which moves the search to the first
  transmitted bit.

Correction pass
  The Chien search tests three bit positions a cycle in transmission order. Coefficient k is taken to the second
  and third position and to the next cycle by three chained multiplications by alpha\ :sup:`k`. The locator
  enters the search through a handoff register. In prologue cycle 4 the search registers are cleared and the
  handoff register takes the locator. In cycle 5 the search registers take the XOR of their step and the handoff
  register, which is then cleared again. The step logic of a search bit has room for the one extra
  input, so this costs less than a load multiplexer in front of each of the 238 search bits. The decode stage
  reads the raw words back from their slot, one every 21 or 22 cycles, checks them with the same SECDED check, and
  the roots of a cycle fall on three bits of the current byte and at most two of the next. A corrected byte is
  complete in three cycles of every eight and is registered. The packer places it in an eight-byte register, and
  two cycles after the last byte of a word the word is encoded with its SECDED check byte into the output word
  register, from which the caller writes it a cycle later. Only the first 130 words are written.

  Three positions a cycle is the least that sustains 25 MB/s. That rate allows 3,072 cycles for a sector of 1,024
  data bytes at 75 MHz, and the search covers 8,544 positions. Two positions a cycle would take 4,272 cycles and
  three take 2,848, to which the pass adds 7 prologue and 25 epilogue cycles.

Check pass and second attempt
  The check remainders are those of the corrected sector. They are stepped four bits a cycle from the output word
  register in the 16 cycles after each word is encoded, so the check sees exactly the word that goes to the buffer.
  The last word holds the four bytes 1,064 to 1,067. It is encoded in epilogue cycle 10, after the check of the word
  before has ended, and only its first eight nibbles are stepped. The remainders are all zero exactly when no bit
  reaches the top of any of them in 14 further steps with zero data, so four such steps are taken in epilogue
  cycles 20 to 23 and the top four bits of each are watched. The verdict is taken in cycle 24. A corrected sector
  with a non-zero check is decoded again: the syndrome side returns to its raw slot, and whatever was under way for
  the next sector is dropped and started again later. If the second attempt fails too, the sector is marked bad.
  The words of a bad sector are those left by the second attempt and carry no meaning. A sector whose last word
  does not come as the 134th fails its first attempt and is marked bad.

  The check remainders cannot share the input remainders. The raw slot of the next sector is free from the verdict
  before, so its syndrome side runs during the pass of a sector, while the check of that sector is stepped. Both
  sets of 224 bits are therefore live together, and one step logic shared by two register sets would need a
  multiplexer in front of all 224 bits, which costs more than the four-bit step logic of the check.

The model (``decode`` in ``bch_model.py``) follows the same steps, including the dropped terms, the search range and
the retry, so it predicts for every received sector whether the decoder corrects it, miscorrects it or marks it bad,
and which words it writes.

The flops of the syndrome steps, the remainders, the engine with its counters, the Chien search, the correction,
the packer and the output word register are single. An upset there gives a wrong result that the check pass
detects, and the second attempt starts again from the raw slot. For a sector with at most 16 errors a wrong decode
can never pass the check, because the locator flips at most 16 bits and the nearest other codeword is at least 17
bits from the received word. The packer and the output word register lie under the BCH code of the check pass,
because the check reads the output word register itself. An upset in a packed byte before the word is encoded
reaches both the buffer and the check, which then fails. An upset in the output word register after the check has
read it lies inside the word's SECDED code, which the reader of the buffer corrects. The word reads, the hand-offs
between the stages, the pass position and the write strobes are triplicated in the decoder lanes. The check
result is one flop, set while the top bits are watched and read once. Only an upset of that flop between the watch
and the read could let a failing sector pass, and the check fails only for an uncorrectable sector or after
another fault.

=============================  ==========  ===================================================================
Step                           Cycles      Note
=============================  ==========  ===================================================================
syndrome side                  1,072       134 word reads eight cycles apart, longer when the pass takes the
                                           read port
engine: syndromes              480         32 syndromes of 15 cycles
engine: ring to S\ :sub:`1`    32          the last filing and 31 turns
engine: Berlekamp-Massey       1,088       17 rounds of 64 cycles
engine: scaling                34
correction pass                2,880       7 prologue cycles, 2,848 search cycles, 25 for the last word and
                                           the check
sector, back to back           2,881       measured between verdicts
=============================  ==========  ===================================================================

The pass sets the rate, because the syndrome side and the engine (about 2,710 cycles together) of the next sector
run during it. At 75 MHz a sector takes 2,881 / 75 MHz = 38.4 us, which is 26,033 sectors a second or 26.7 MB/s of
sector data (1,024 bytes a sector) a decoder, against the 25 MB/s needed (3,072 cycles a sector). The check costs
25 cycles a sector because it runs on the encoded words as they are produced. The next sector but one is taken
only when the pass of a sector has given its verdict, because its raw slot is needed for a second attempt until
then. A sector that is decoded twice takes about 11,190 cycles from its first word to the
verdict, which happens only after an upset or for a sector that is uncorrectable anyway.

=====================  =================  =========  ===================================================
Port                   Width              Direction  Meaning
=====================  =================  =========  ===================================================
``clk``, ``rst``       1, [2:0]           in         ``clk_core`` and its reset
``in_valid``           [2:0]              in         raw word present
``in_ready``           [2:0]              out        raw word taken this cycle
``in_word``            [71:0]             in         raw protected word
``in_last``            [2:0]              in         with the 134th word
``space``              [2:0]              in         a destination for one more sector is free, needed
                                                     to take the first word of a sector
``sector_start``       [2:0]              out        first word of a sector taken
``raw_we``             [2:0]              out        write ``raw_wdata`` to the raw store, in the cycle
                                                     the word is taken
``raw_waddr``          [2:0][8:0]         out        raw slot (bit 8) and word (bits 7 to 0)
``raw_wdata``          [71:0]             out        raw word, the word being taken
``raw_re``             [2:0]              out        read the raw store
``raw_raddr``          [2:0][8:0]         out        raw slot and word
``raw_rdata``          [71:0]             in         word read, two cycles after ``raw_re``
``out_write``          [2:0]              out        decoded word to be written
``out_index``          [2:0][7:0]         out        word index in the sector, 0 to 129
``out_word``           [71:0]             out        decoded word with its check byte, valid with ``out_write``
``done``               [2:0]              out        one-cycle pulse, verdict on the sector
``bad``                [2:0]              out        with ``done``: uncorrectable
``corrected_bits``     [2:0][4:0]         out        with ``done``: bits flipped, valid when not bad
=====================  =================  =========  ===================================================

The caller may write a raw word up to one cycle after ``raw_we``. The decoder reads a word back two cycles after it
was taken at the earliest, so such a write has settled. ``raw_we`` and ``out_write`` are never high in the same cycle, so one write port
serves both. A word index can be written more than once, because the second attempt writes the sector again. The
caller must keep the destination of a sector until ``done``. A reset empties every stage. While ``rst`` is high
``in_ready`` is low, and a sector cut by the reset is never reported.

Playback decoder (``playback_decoder``)
---------------------------------------

The playback decoder holds a ``bch_decoder``, a read-ahead buffer of 6,144 words (one ``ram_secded`` with
``READ_LATENCY`` = 2, 24 block RAMs) and a ``counter_bank`` of five counters. Its ports are those of the units
page. The buffer holds 45 sector slots of 130 words and the decoder's two raw slots, laid out so that no address
needs an adder.

=================  =======================================================================
Buffer words       Content
=================  =======================================================================
0 to 5,759         words 0 to 127 of slot *s* at 128 *s*
5,760 to 5,849     words 128 and 129 of slot *s* at 5,760 + 2 *s*
5,850 to 5,871     unused
5,872 to 5,887     words 128 to 133 of raw slot *r* at 5,872 + 8 *r*
5,888 to 6,143     words 0 to 127 of raw slot *r* at 5,888 + 128 *r*
=================  =======================================================================

Decoded sectors are written into the slots in the order their raw sectors arrived, and they leave in the same
order on ``out_*``, 130 words each, with ``out_bad`` beside the first word. The verdict of each slot is kept in
three copies of distributed RAM, voted on read. A slot is taken when the first word of its raw sector is accepted
and freed when the last word of its decoded sector leaves. ``free_slots`` counts the slots that are neither holding
a sector nor taken by one still in the decoder. A read that the manager has issued but whose first word has not
arrived is not counted, so the manager subtracts its own reads in flight. With no slot free, the first word of the
next raw sector waits on ``in_ready``.

The buffer has one write port and one read port, shared as follows.

* Raw words and decoded words never come in the same cycle, because the decoder holds ``in_ready`` low in the
  cycle of each decoded word. Every write leaves a cycle later from registers.
* The decoder's raw reads win the read port. An output read is decided a cycle before it is issued, and when a raw
  read takes the port in that cycle it is dropped and decided again.
* An output word reaches its own output register two cycles after its read and is held there until it moves, so
  a word leaves every fourth cycle at most (150 MB/s).
* The scrubber of ``ram_secded`` takes the cycles without a functional access.

============  ======  ====  ===================================================================
Register      Bits    Type  Content
============  ======  ====  ===================================================================
0x00          23:0    RW    sectors decoded
0x01          23:0    RW    bits corrected in sectors that were not bad, in the data, the header and the
                            28 parity bytes
0x02          23:0    RW    uncorrectable sectors
0x03          7:0     RO    free slots
0x03          13:8    RO    decoded sectors waiting to leave
0x04          23:0    RW    read-ahead buffer, scrub corrections
0x05          23:0    RW    read-ahead buffer, scrub uncorrectable words
============  ======  ====  ===================================================================

The counters (0x00 to 0x02, 0x04 and 0x05) are kept in the counter bank, are 24 bits wide and wrap at
2\ :sup:`24`. Bits 31 to 24 read as zero. At the highest rate the sector counter wraps after 2\ :sup:`24` /
26,033 sectors a second = 644 s, so a reader that samples the counters at least every ten minutes can follow them.
A write to any of them clears all five, whatever the data. The bank clears them in one pass of five cycles, and a
read in those cycles may still return the old value of a counter not yet visited. The bits corrected in a sector
are added one every second cycle after its verdict, so a read in the 32 cycles after a verdict may miss some of
them.
Unused addresses read as zero and ignore writes.

A reset clears the slot and sector counts, frees every slot, empties the decoder and starts a clearing pass of the
counters. The buffer keeps its contents, but no stale word is sent because the reader starts again at slot 0.
While ``rst`` is high ``in_ready`` and ``out_valid`` are low and ``free_slots`` reads 45.

Verification
------------

``tb/unit/bch/run.sh`` runs the model's self-test, checks that the committed vectors and constants are those the
model writes, lints the units, and runs three testbenches in Verilator against the vectors in ``tests/cases/bch``
(38 sectors, seed 20240). The vectors cover sectors with 0, 1, 2, 8, 15 and 16 errors, errors at the first and
last bit, a 16-bit burst, errors only in the header or only in the parity, two patterns whose first syndrome is
zero (they exercise the branch of the key equation that keeps B), 17 and 40 errors, and a page of 16 sectors with
16 errors in sectors 0 and 15. The decoder testbench gives the decoder a ``ram_secded`` of read latency two as its
raw store, checks that sectors back to back take at most 3,072 cycles (25 MB/s at 75 MHz) and that no raw word is
read back within two cycles of its write, flips a discrepancy register of the engine and a Chien register during a
decode and expects the second attempt to deliver the right sector, flips a Chien register in a stream of three
sectors while the next locator waits (the work on the next sector must be dropped and done again, with exactly one
second attempt), flips a packed byte and expects exactly one second attempt and the right sector, flips lane
flops, and cuts a sector short at its 100th word, which must be marked bad while the next sector decodes. The
playback testbench fills every slot, checks the counters, a clear by a write, counting after the clear and the
unused addresses, and sets a counter to 2\ :sup:`24` - 1 in all three copies and expects it to read zero after
one more sector. The encoder testbench flips store bits and expects ``guard_error``. The last line of the script
reads "N passed, M failed" and its exit status is non-zero on any failure. ``BCH_UNIT_OUT`` names another output folder.

Implementation results
----------------------

Sizes are from ``yosys`` on each unit alone, counted in the last block of ``stat`` (design hierarchy), with::

    yosys -p "read_slang --empty-blackboxes /usr/local/share/yosys/lattice/cells_bb_ecp5.v -Irtl/common -Irtl/bch
      rtl/common/secded_pkg.sv rtl/common/ssr_pkg.sv rtl/common/ram_secded.sv rtl/common/counter_bank.sv
      rtl/bch/bch_pkg.sv rtl/bch/bch_syndrome.sv rtl/bch/bch_decoder.sv rtl/bch/playback_decoder.sv
      --top playback_decoder --keep-hierarchy; hierarchy -top playback_decoder;
      synth_ecp5 -nowidelut -top playback_decoder; stat"

and the same with ``--top bch_decoder`` and without the RAM and counter files for the decoder. A site is a LUT4, a
CCU2C takes two and a TRELLIS_DPR16X4 six. No multiplier block is used.

======================  ======  =====  =======  =====  =====  ===
Unit                    LUT4    CCU2C  DPR16X4  sites  FF     EBR
======================  ======  =====  =======  =====  =====  ===
``playback_decoder``    5,471   196    27       6,025  3,443  24
``bch_decoder``         3,421   73     0        3,567  2,718  0
======================  ======  =====  =======  =====  =====  ===

With the same command and the same common modules, the decoder before this structure (a packer in each of the three
decoder lanes, the locator loaded into the search through a multiplexer, 32-bit counters) gave 5,845 LUT4, 208
CCU2C, 33 DPR16X4, 6,459 sites, 3,224 FF and 24 EBR, and ``bch_decoder`` alone 3,820 sites. The playback decoder now
divides as follows.

==============================================================  =====
Part                                                            sites
==============================================================  =====
decoder datapath                                                2,784
three decoder lanes                                             771
three playback lanes                                            705
three ``counter_bank`` lanes                                    423
three scrub lanes of ``ram_secded``                             345
``ram_secded``, ``counter_bank`` and write path outside lanes   997
==============================================================  =====

Within the decoder datapath the Chien search is the largest part: its multiplications and two of its three sums
take about 710 sites, measured by synthesizing the decoder with them removed. Removed in the same way, the check
remainders take about 200 and the SECDED check of the read words about 160. The single packer with its output word
register replaces three packers of 83 sites each and the vote of their words (72). The handoff register of the
search saves 84 sites against the load multiplexer, and the one-hot class select of the engine 33 against a binary
multiplexer. The counters of 24 bits save 163 sites against 32 bits.

Timing is from ``flow/ooc.sh playback_decoder``, which runs ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static --seed 1`` with a 100 MHz clock on the netlist of ``flow/synth.sh``.

======================  ==========  ===================================================================
Unit                    Fmax (MHz)  Critical path
======================  ==========  ===================================================================
``playback_decoder``    99.93       an engine step flag through the operand select and the multiplier
                                    into the accumulator (10.0 ns, 7.7 ns of it routing)
======================  ==========  ===================================================================

``playback_decoder`` misses 100 MHz by 0.07 MHz with seed 1, and the clock of the unit is 75 MHz. It packs into
6,115 TRELLIS_COMB, 3,443 TRELLIS_FF, 27 TRELLIS_RAMW and 24 DP16KD.

``tools/cone_check.py`` passes on the flattened netlist of ``playback_decoder`` from ``flow/ooc.sh`` with 199
triplicated bits and no shared cell, and fails on the same unit synthesized with ``flow/synth.sh --flat-lanes``.
The lanes read the engine's completion, the check result and the count of corrected bits, each from a datapath
flop.

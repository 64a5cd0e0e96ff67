Protection against single upsets
================================

Every flop of the design is either triplicated with a voter in front of it or holds part of a word that a code
protects. Every RAM holds SECDED words. A single upset anywhere in protected state is therefore masked or corrected
before it reaches a pin.

Triplicated state
-----------------

Control state lives in lane modules, three instances each, as described in :doc:`units`. Each lane votes its own
state with the state of its two peers and computes its next state from the voted value, so an upset in one copy is
outvoted on the next clock and overwritten. The triplicated state includes the link and exchange FSMs, the
serializers and deserializers, the credit counters and link timers, the flash sequencers and PHY FSMs, every buffer
pointer, the manager's state, every register, the bytes being assembled into words and the registers in which check
bits are generated or checked. The small clock-crossing FIFOs hold three copies of their storage in distributed RAM
and vote on read, because the characters they carry are outside any code.

Synthesis keeps the three copies apart because each lane carries ``keep_hierarchy``, so yosys neither merges the
three next-state cones nor lets ABC share logic between them. ``tools/cone_check.py`` proves it on the synthesized
netlist: for every triplicated flop it walks the combinational input cone back to flops, RAM outputs and ports, and it
fails when the cones of two copies of one bit share a cell. CI runs it on every build, and it is seen to fail on a
build made with ``keep_hierarchy`` removed.

Departures from a voter on every flop
-------------------------------------

Several units keep registers that are triplicated without a voter in front of them, or single registers that hold
a value inside a code, where a voter would cost more than the masking needs. Each is listed on its unit's page and
here. None of them holds state across more than a bounded number of cycles without being rewritten from voted or
coded state, except where noted.

==============================================  ===============================================================
Registers                                       Why an upset is still masked
==============================================  ===============================================================
two-flop synchronizer chains of the codec       each copy samples its own source copy and reloads every
(copy *k* from source copy *k*), first stage    cycle, so an upset lasts one cycle in one copy and is outvoted
of ``sync_tmr``                                 in the lane state it feeds; ``sync_tmr`` votes its second stage
full and empty compares of ``async_fifo_tmr``   each lane compares its own Gray register, which is rewritten
                                                from the voted pointer every cycle, so an upset misleads one
                                                lane for at most two cycles and writes at most one FIFO copy
flags recomputed every cycle in codec and       rewritten from voted state on the next clock, one copy only
manager lanes, the manager's decoded table
word and write port
counter bank pending counts                     the three counts of the visited counter are voted where they
                                                meet the adder, and the visit empties them
counter bank write value                        one adder outside the lanes sums the vote of the three stored
                                                copies and the voted pending count and writes all three
                                                copies; an upset in any copy or count is outvoted before the
                                                sum, but a fault in the adder's own logic reaches all three
                                                copies, which the cone check does not see because the copies
                                                are distributed RAM
codec token FIFOs, read from each lane's own    one upset word reaches one copy of a character once, and the
copy                                            consumers vote their three copies
flash micro-operations built by lane 0 for all  lane 0 builds them from its voted state, so an upset in any
three FIFO copies                               copy of the state is outvoted; a fault in lane 0's own logic
                                                reaches all three copies, which the cone check does not see
                                                because the FIFO copies are distributed RAM
flash operation store and manager record        three copies of distributed RAM voted on read but not
stores                                          scrubbed, so two upsets in different copies of one entry
                                                before it is rewritten defeat the vote
flash source register, manager page-map byte    single registers inside the word's SECDED code or the
register, decoder datapath                      sector's BCH code, checked where the word or sector is used
==============================================  ===============================================================

Coded state
-----------

=======================================  ======================================  ==========================
Where                                    Code                                    Generator and checker
=======================================  ======================================  ==========================
every RAM, the router, word registers    SECDED (72,64), Hsiao                   :doc:`units`
sectors on flash                         BCH, t = 16 over GF(2^14)               :doc:`bch`
page maps on flash                       SECDED (72,64), two copies              :doc:`flash`
BCH encoder parity register              second register compared per sector     :doc:`bch`
decoder arithmetic                       second syndrome pass on the output      :doc:`bch`
=======================================  ======================================  ==========================

Scrubbing
---------

Each RAM scrubs itself. Its scrub engine waits 64 cycles, reads one address in the next cycle in which the read port
is idle and registers the word. One shared decoder outside the copies finds the erroneous bit from the syndrome, and
the engine writes the word back, corrected or unchanged, in the next cycle in which neither port is used, so the
copies of the engine need no syndrome of their own and the write-back never meets a functional read of the same
word. A word with two errors has no single bit to flip and is written back as it was read. A functional write
anywhere in the RAM between the scrub read and its write-back cancels the write-back, because the functional word
may be newer, and the same address is read again at the next cycle in which the read port is idle. Corrected and
uncorrectable words are counted from two event flops that the shared decoder sets. A scrub read never changes what
the functional port sees: the RAM output holds the last functional read. A full pass over a 6,144-word read-ahead
buffer takes at least 393,216 cycles, 5.2 ms.

Common modules
--------------

Every unit instantiates the counter bank, the protected RAM and the clock-crossing FIFO, so their lanes are built
to hold as little triplicated logic as the masking allows.

``counter_bank`` keeps its counters in three copies of distributed RAM. A lane holds the visit pointer and the
clearing flag, which it votes, and a 3-bit pending count for each counter, which it does not vote. Each lane votes
the three stored copies into its own ``read_value``, because units feed that value into lane flops. The write value
is formed once outside the lanes. One adder sums the vote of the stored copies and the vote of the three lanes'
pending counts for the visited counter, and each lane writes that sum into its own copy at its own address. A
clearing pass forces both operands to zero.

In ``ram_scrub_lane`` the interval timer is the low part of the scrub position and the address its high part, so one
carry chain steps both and the address moves on the timer's carry at the end of a write-back. The interval must be a
power of two. In a RAM whose depth is not a power of two the last address also adds the gap to the next power of
two, which wraps the address to zero without a multiplexer. A cancelled write-back leaves the timer expired.

``ram_secded`` builds banks of up to 2,048 words in synthesis, each eight 2048x9 blocks, so a RAM of 2,048 words
needs no output multiplexer and the read-ahead buffer of 6,144 words merges three banks instead of twelve. The block
count is the same as with 512x36 pairs. Simulation keeps banks of 512 words (``BANK_ADDRESS_BITS`` = 9), whose
names the unit testbenches use to place upsets. The common unit test simulates the 2,048-word banks as well. The
block RAM model of the gate-level runs (``tb/gate/dp16kd.sv``) covers the 512x36 configuration only and stops on a
netlist with 2048x9 blocks, and the fault campaign samples RAM bits as 512 words of 36 bits.

``async_fifo_tmr`` keeps each pointer in binary with the write or read enable as the carry input, and loads its Gray
register from the next pointer. Full and empty compare the lane's own Gray register with the synchronized one.
``sync_tmr`` takes its first stage from the lane's own source copy and votes the second stage, so metastability that
settles differently in the three copies still gives all lanes one value.

The figures below are sites (LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4) of each module synthesized alone in the
configurations that the units use::

    yosys -q -p "read_slang --empty-blackboxes /usr/local/share/yosys/lattice/cells_bb_ecp5.v -Irtl/common \
      rtl/common/secded_pkg.sv rtl/common/ssr_pkg.sv rtl/common/sync_tmr.sv rtl/common/<module>.sv \
      --top <module> --keep-hierarchy -G <parameter>=<value>; hierarchy -top <module>; \
      synth_ecp5 -nowidelut -top <module>; stat"

=========================================  ==========================  ======  =====  ==========================
Configuration                              Used by                     Before  After  After: LUT4, CCU2C, DPR
=========================================  ==========================  ======  =====  ==========================
``counter_bank`` 16 x 32                   none (largest)              909     776    600, 16, 24
``counter_bank`` 12 x 16                   command unit                588     519    431, 8, 12
``counter_bank`` 9 x 32                    flash channel               717     593    417, 16, 24
``counter_bank`` 8 x 32                    ingest                      726     548    372, 16, 24
``counter_bank`` 7 x 32                    platform transmitter        669     536    360, 16, 24
``counter_bank`` 5 x 32                    playback decoder            636     470    294, 16, 24
``ram_secded`` 512, no counters            platform transmitter        748     610    562, 24, 0
``ram_secded`` 2,048, counters             manager                     1,104   948    798, 75, 0
``ram_secded`` 2,048, no counters          ingest                      873     624    570, 27, 0
``ram_secded`` 2,560, latency 2            flash channel               961     728    674, 27, 0
``ram_secded`` 6,144, latency 2            playback decoder            1,162   749    689, 30, 0
``async_fifo_tmr`` 16 x 8                  flash channel read data     255     210    138, 18, 6
``async_fifo_tmr`` 16 x 11                 flash channel micro-ops     282     237    147, 18, 9
=========================================  ==========================  ======  =====  ==========================

The three scrub lanes of a RAM take 156 sites at 2,048 words (306 before), 177 at 2,560 (327), 189 at 6,144 (345)
and 144 at 512 words (288) without counters, and 480 (537) with the two 16-bit counters of the manager's table
RAM. A counter bank of 16 x 32 spends 144 sites on its distributed RAM, 96 on the three lanes' read votes, 68 on the
shared adder with its vote and 468 on the lanes' pointers and pending counts.

Each unit that uses these modules, synthesized alone from ``flow/rtl_files.f`` with ``--keep-hierarchy`` and
``synth_ecp5 -nowidelut``, changes as follows (sites, the units' own sources unchanged):

=====================  =====  ======  =====
Unit                   Count  Before  After
=====================  =====  ======  =====
ingest                 6      4,036   3,614
flash channel          6      7,674   7,196
playback decoder       2      6,459   5,863
platform transmitter   2      3,420   3,139
command unit           1      8,335   8,266
manager                1      16,476  16,354
=====================  =====  ======  =====

Over the whole image that is 7,345 sites fewer. Out of context (``flow/ooc.sh``, seed of ``flow/seeds.txt``) the
units reach 98.3 MHz (ingest), 77.0 MHz on ``clk_core`` and 169.5 MHz on ``clk_flash`` (flash channel), 99.8 MHz
(playback decoder), 99.6 MHz (platform transmitter) and 92.8 MHz (command unit).

Unprotected state
-----------------

The following registers cannot be triplicated and are listed here with their count.

=========================================  =====  =============================================
Register                                   Count  Reason
=========================================  =====  =============================================
ODDRX1F output registers, SpaceWire         32     I/O cell, one per port output pair bit
ODDRX1F output registers, flash strobes     24     I/O cell, WE_n and RE_n of six channels
block RAM output and address registers      190    inside the EBR primitive
flash pin registers                         126    one per pin bit on ``clk_flash`` in ``ssr_top``
                                                   (``dq_o``, ``dq_oe``, ``cle``, ``ale``, ``ce_n``,
                                                   ``dq_i``), so every pin changes on one edge
scrub event flops                          34     two in each protected RAM, see below
=========================================  =====  =============================================

An upset in a scrub event flop adds or loses one count of a corrected or uncorrectable word. It reaches no data
and no control state, so the flops are kept single to spare three copies of a 72-bit syndrome decoder in every
RAM.

An upset in an EBR address register returns a wrong but well-formed word, which SECDED cannot see. The fault campaign
samples RAM contents only and does not cover these registers.

Fault campaign
--------------

The campaign runs the synthesized netlist in Verilator, flips every triplicated flop and a sample of bits in every
RAM, one at a time at a random cycle, and compares the traffic at the pins with the reference model at transaction
level. Its report gives the number of sites of each kind, covered and not covered. Its state is given in
:doc:`verification`.

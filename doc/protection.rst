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
(copy *k* from source copy *k*)                 cycle, so an upset lasts one cycle in one copy and is outvoted
                                                in the lane state it feeds
flags recomputed every cycle in codec and       rewritten from voted state on the next clock, one copy only
manager lanes, the manager's decoded table
word and write port
counter bank pending counts                     each lane writes only its own stored copy; the copies are voted
                                                on every read and rewritten from the vote on the next visit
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

Each RAM scrubs itself. Its scrub engine reads one address every 64 cycles in which the read port is idle and
registers the word. One shared decoder outside the copies finds the erroneous bit from the syndrome, and the engine
writes the word back, corrected or unchanged, in the next cycle in which neither port is used, so the copies of the
engine need no syndrome of their own and the write-back never meets a functional read of the same word. A word with
two errors has no single bit to flip and is written back as it was read. A functional write anywhere in the RAM
between the scrub read and its write-back cancels the write-back, because the functional word may be newer, and the
same address is scrubbed again at the next turn. Corrected and uncorrectable words are counted from two event flops
that the shared decoder sets. A scrub read never changes what the functional port sees: the RAM output holds the
last functional read. A full pass over a 6,144-word read-ahead buffer takes at least 393,216 cycles, 5.2 ms.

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

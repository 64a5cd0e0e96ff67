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

SpaceWire codec
===============

``spw_codec`` is one SpaceWire port at the character and exchange levels of ECSS-E-ST-50-12C. Eight instances are
used: ports 0 to 5 face the instruments and ports 6 and 7 the platform. The codec is generic, so an instrument port
transmits data as soon as its core side offers it, although the recorder never does.

The codec spans four clock domains:

==============  ====================  ==========================================================================
Domain          Clock                 Contents
==============  ====================  ==========================================================================
receive         ``rx_clk``            capture on both edges, deserializer, character decoder, edge counters
oscillator      ``clk_osc``           disconnect detector
core            ``clk``               link state machine, credit, receive buffer, counters, registers
transmit        ``clk_fast``          serializer and DS encoder
==============  ====================  ==========================================================================

Tokens cross from the receive domain to the core, and from the core to the transmit domain, through token FIFOs
of eight words. Each token is an 11-bit word of a 3-bit kind and a byte. A FIFO is stored in three copies of
distributed RAM, and its pointers are 4-bit Johnson counters, which change one bit a step, cross a clock boundary
through a two-flop chain without conversion and address the RAM directly. All control state is triplicated in lanes
as :doc:`units` requires, including the deserializer, the serializer, the credit counters and the counters. The ports
are listed in :doc:`units`.

==========================  =========  ============================================================================
Parameter                   Default    Meaning
==========================  =========  ============================================================================
``CORE_MHZ``                75         frequency of ``clk`` in MHz, sets the link timers
``CONTROL_RESET``           0x07       reset value of CONTROL (enable, start and autostart)
``DISCONNECT_CYCLES``       18         disconnect timer in ``clk_osc`` cycles
``SLOW_DIVIDER``            10         ``clk_fast`` cycles per bit at the start rate
==========================  =========  ============================================================================

Receive front end
-----------------

``rx_clk`` is D xor S, formed in ``ssr_top``, so it has one edge for every bit. A flop on the rising edge and a flop
on the falling edge each capture ``din``. Each flop takes the bit whose arrival made the edge, provided that its clock
path is longer than its data path by less than the spacing of two edges less the hold time. That window and the report
that checks it on every routed image are in :doc:`clocks`. A transmitter leaves reset with D and S low and every
character has an even number of bits, so the even bits of the stream always arrive on rising edges. On each rising
edge the last rising-edge bit and the last falling-edge bit form a pair, and the pair goes through one more register,
whose three copies are voted, before the decoder. The decoder therefore takes two bits a cycle, and a pair never
straddles two characters. A bit that the three capture flops resolve differently reaches every lane and every copy of
the token FIFO alike.

After reset the decoder looks for the NULL pattern (ESC then FCT, ``x1110100`` in line order, first bit unknown) on
pair boundaries. The first match sets character alignment. From then on the first pair of a character holds its
parity and data-control flags, a control character takes one more pair and a data character four more, least
significant bit first. The parity bit of each character must make the parity over the previous character's data
or control bits, its own parity bit and its own flag odd. A mismatch is a parity error.

The decoder writes each character into the receive FIFO word at the write pointer as it arrives: the low nibble of a
data character after its second data pair, the high nibble and the kind after its last pair, and the kind of a
control character after its second pair. The write pointer passes over the word only after the parity bit of the
character that follows has checked it. A bit flipped on the line therefore never reaches the receive buffer. It shows
as a parity error before the damaged character would have been stored, and the packet is closed by EEP. The cost is
that a character waits until the first pair of the next character has arrived, which also means that the last
character before the line falls silent is never delivered. This is safe because the peer sends NULLs whenever it has
nothing else to send in Started, Connecting and Run, so a character waits only for the first two bits of the next
one, 10 ns at 200 Mb/s, plus one ``rx_clk`` cycle of the pair register. A line that stops is a disconnect, and the
held character is lost with the link.

==========  ===============  ==========================================================
Kind        Token            Meaning
==========  ===============  ==========================================================
0           NULL             ESC followed by FCT
1           FCT              flow control token
2           DATA             data character, byte in the value field
3           EOP              end of packet
4           EEP              error end of packet
5           TIME_CODE        ESC followed by a data character, time in the value field
6           PARITY_ERROR     parity error, the decoder stops
7           ESCAPE_ERROR     ESC followed by ESC, EOP or EEP, the decoder stops
==========  ===============  ==========================================================

After a parity or escape error the decoder sends nothing more until its domain is reset. The core drains the token
FIFO every cycle, while a token can arrive at most every second ``rx_clk`` cycle and is seen by the core about three
``clk`` cycles later, so the FIFO holds at most four tokens. Its write side therefore has no full flag, and its read
pointer does not cross back to the receive domain.

The receive domain has no reset port. Its reset is driven directly by a hold flop in the core, held while the link
state machine is in ErrorReset, and is asserted and released asynchronously. The release is not synchronized to
``rx_clk``, because that clock runs only while the peer sends, and a release on the peer's first edges would lose
the first bits of its first NULL. A peer that sends one NULL and then its FCTs, as ECSS-E-ST-50-12C allows, then
never connects (the top-level test showed it). The line is silent at the release when the peer is in its own
exchange of silence. Where the peer is already sending, a flop can go metastable on the release and the first
character is lost, which the peer's continuing NULLs make good. The core holds its read pointer of the receive
token FIFO at zero while the link is in ErrorReset, so both sides of the FIFO are emptied together.

Disconnect detection
--------------------

Each receive lane keeps two 3-bit Johnson counters, one counting rising and one counting falling edges of
``rx_clk``. Each copy is sampled in ``clk_osc`` through a two-flop chain of its own. The oscillator domain sees
activity whenever the sampled pair differs from the previous sample. Counting both edges makes the detector
independent of the bit rate: at 2 Mb/s an edge still arrives every 500 ns. At 100 MHz ``rx_clk`` one 40 ns sample
spans at most four edges of each kind, five when a sample resolves late, inside the six states of a counter, so a
sample never aliases to the previous value.

The detector is armed by the first activity after the receiver is enabled (the link leaves ErrorReset) and disarmed
when the receiver is reset. An armed detector declares a disconnect after 18 samples without activity, flips a toggle,
and stays quiet until it is disarmed. The toggle reaches the core through a two-flop chain.

=====================================================================  ==========================
Step                                                                   Time after the last edge
=====================================================================  ==========================
first sample after the edge, one more if the first flop is metastable  0 to 80 ns
two synchronizer stages and the compare                                80 ns
18 samples without activity                                            720 ns
toggle through the chain into ``clk`` and the state machine            27 to 53 ns at 75 MHz
total                                                                  827 to 933 ns
=====================================================================  ==========================

The standard's window is 727 to 1,000 ns, and the unit test requires it. In the unit test the link leaves Run
866.5 ns after the last edge on the wire.

Link state machine
------------------

The state machine runs in ``clk`` and follows the standard's exchange level. Timers count ``clk`` cycles from
``CORE_MHZ``: 480 cycles for 6.4 µs and 960 cycles for 12.8 µs at 75 MHz. One timer serves every timed state. It is
loaded on entry to a state and steps once a cycle to its end state, and each timed state lasts one cycle more than
its count (6.413 µs and 12.813 µs). The timer is a 10-bit maximal-length shift register (x\ :sup:`10` + x\ :sup:`7`
+ 1), which needs no carry chain. It is loaded with the state that lies 480 or 960 steps before the state 1.

============  ================  ================  ==========================================================
State         Transmitter       Receiver          Leaves for
============  ================  ================  ==========================================================
ErrorReset    reset (silent)    reset             ErrorWait after 6.4 µs, unless held by ENABLE clear or
                                                  PORT_RESET set
ErrorWait     reset (silent)    enabled           Ready after 12.8 µs
Ready         reset (silent)    enabled           Started when the link is enabled
Started       NULLs             enabled           Connecting once a NULL has been received (also one received
                                                  in ErrorWait or Ready), ErrorReset after 12.8 µs
Connecting    FCTs and NULLs    enabled           Run on an FCT, ErrorReset after 12.8 µs
Run           everything        enabled           stays
============  ================  ================  ==========================================================

The link is enabled when DISABLE is clear and either START is set or AUTOSTART is set and a NULL has been received.
Every state other than ErrorReset goes to ErrorReset on a disconnect, parity or escape error. Started, Connecting and
Run also go there when DISABLE is set, and every state goes there while ENABLE is clear or PORT_RESET is set, and
after a ``port_reset`` pulse. A character sequence error is an FCT, N-char or time-code received in ErrorWait, Ready or Started, or an N-char or
time-code received in Connecting. A credit error is an FCT that would raise the transmit credit above 56, or an
N-char received with no receive credit outstanding. Both send the link to ErrorReset. A reset of ``clk_fast`` alone
(see below) also sends a link in Started, Connecting or Run to ErrorReset without counting an error.

ErrorReset resets the transmitter, so the line falls silent and the peer detects a disconnect. This is the exchange
of silence that recovers the link after every error.

Flow control
------------

The receive buffer holds 32 characters in three copies of distributed RAM, each of two 16-word banks. Its write
address is the read pointer plus the count of characters held. The codec sends an FCT whenever the buffer has room
for every character already credited plus eight more. One place is kept free for the EEP that closes a packet cut by
a link error, so the rule is *buffer count + outstanding + 8 <= 31*, and at most 31 characters are ever outstanding,
within the standard's 56. Characters still in the token FIFO count as outstanding. A consumer that holds
``rx_ready`` low therefore withholds credit and never loses a character.

The depth is set by the credit round trip. With the buffer empty, the next FCT leaves while 23 characters are still
outstanding, 1.1 µs of data at 200 Mb/s, and the peer must receive it before it runs out of credit. The codec's own
transmitter acts on an FCT in roughly 0.2 µs (token FIFO, serializer, line, receiver and synchronizers), so a
consumer that takes every character sees the full line rate. A buffer of 16 would leave seven characters (0.35 µs).
With the codec itself as the peer, the unit test's full-rate case built with a buffer of 16 still measured 20.4
against 20.55 characters a microsecond, but a peer that acts on an FCT a few hundred nanoseconds later would be held
back, so the buffer is kept at 32.

The transmit credit rises by eight for every FCT received and falls by one for every N-char sent. Both credits read
as zero from the first cycle of ErrorReset and are cleared there, in the same state change that resets both token
FIFOs.

Transmitter
-----------

The core side writes at most one token every second cycle straight into the transmit FIFO, at the word that the
write pointer names, and advances the pointer. A pending time-code goes first, then an FCT that is due, then a
character from ``tx_char`` when there is transmit credit. The FIFO holds at most seven tokens, so the word at the
write pointer is always free. A time-code is written there in the cycle after its ``tc_tx_valid`` pulse, and the
pointer passes over it when it may go.

The serializer in ``clk_fast`` reads the token at the head of the FIFO in place, choosing its bits by the index of the
pair being sent, and advances its read pointer after the token's last pair, so it keeps no copy of the token. It
takes the length of the character from the token during its first pair and keeps it. It sends
a NULL whenever the FIFO is empty. A NULL (ESC and FCT) and a time-code (ESC and a data character) go out as two
characters. The first character after the transmitter leaves reset is always a NULL, even when a token is already
waiting, so the peer's receiver has aligned before it meets an FCT.

The serializer emits two bits a cycle on ``dout[1:0]`` and ``sout[1:0]``, bit 0 first, for the ``ODDRX1F`` in
``ssr_top``. In Run the rate is 200 Mb/s. In Started and Connecting, and for the rest of a character under way when
the link enters Run, it sends one bit every ``SLOW_DIVIDER`` cycles of ``clk_fast`` (10 Mb/s at 100 MHz) and repeats
the bit in both halves. The rate is chosen at each character boundary from the synchronized Run state. D carries the
bit and S toggles whenever D does not, so D xor S changes once for every bit. Every character has an even number of
bits, so the first bit of each pair has an even index: S is the inverse of D on it and equal to D on the second bit.
The parity bit of each character makes the parity over the previous character's data or control bits, its own parity
bit and its flag odd. The transmitter starts from reset with D and S low and a parity history of zero.

Core-side ports
---------------

``rx_valid``, ``rx_char`` and ``rx_ready`` present the receive buffer show-ahead. ``rx_char`` is combinational
from the read port of the lane's own buffer copy, so the consumer should register it before further logic. A
character moves on every cycle where ``rx_valid`` and ``rx_ready`` are both high. Data characters are 0x00 to 0xFF,
EOP is 0x100 and EEP is 0x101.

``tx_ready`` is high in Run when there is transmit credit, the transmit FIFO has room, no time-code or FCT waits and
no token was written in the previous cycle. It does not depend on ``tx_valid``. On ``tx_char`` bit 8 clear sends a data character, bit 8 set with bit 0 clear sends
EOP, and bit 8 set with bit 0 set sends EEP.

``tx_ready`` is low in every cycle in which the link is not in Run, so nothing is taken while ``running`` is low.
Characters taken before the link leaves Run and still in the transmit FIFO are lost with it. The transmit side keeps
no packet state, so the first character taken after a restart is the first that the far end receives. The unit that
drives ``tx_char`` must therefore drop the rest of a packet that was in progress when ``running`` fell, or the rest is
joined to its next packet at the far end. The far end closes the part it received with an EEP.

A time-code received in Run gives a one-cycle pulse on ``tc_rx_valid`` with the time in ``tc_rx``. ``tc_rx`` is
valid only while ``tc_rx_valid`` is high. A pulse on ``tc_tx_valid`` in Run queues ``tc_tx`` for sending. Outside
Run it is dropped. ``running`` is high in Run.

A one-cycle pulse on ``port_reset`` resets the port exactly as PORT_RESET does when it is set for one cycle (see
Resets). It takes effect in the next cycle, as a CONTROL write does, and leaves CONTROL unchanged. The command unit
drives it from its own CONTROL register.

Registers
---------

The window is 0x08 + port. Every register is 32 bits. Counters are 8 bits wide in bits 7 to 0, saturate at 0xFF
and take the low eight bits of any value written to them, so software clears one by writing zero. Registers 7 to 255
read as zero and ignore writes.

========  ======================  ======  ===========  ====================================================
Index     Name                    Access  Reset        Meaning
========  ======================  ======  ===========  ====================================================
0         CONTROL                 rw      0x00000007   bit 0 ENABLE, bit 1 START, bit 2 AUTOSTART,
                                                       bit 3 DISABLE, bit 4 PORT_RESET, bits 31:5 read zero
1         STATUS                  r       0x00000000   bits 2:0 link state (0 ErrorReset, 1 ErrorWait,
                                                       2 Ready, 3 Started, 4 Connecting, 5 Run), bit 3 running,
                                                       bits 9:4 transmit credit, bits 15:10 receive credit
                                                       outstanding (both zero in ErrorReset), bits 25:16
                                                       characters in the receive buffer
2         DISCONNECT_ERRORS       rw      0            disconnects while the receiver was enabled
3         PARITY_ERRORS           rw      0            parity errors
4         ESCAPE_ERRORS           rw      0            escape errors
5         CREDIT_ERRORS           rw      0            credit errors
6         SEQUENCE_ERRORS         rw      0            character sequence errors
========  ======================  ======  ===========  ====================================================

Characters and packets are not counted in the codec. The ingest unit counts the packets, EEPs and bytes of each
instrument port, and the command unit and the platform transmitter count what passes on the platform ports. An
error costs the link at least the 19.2 µs of ErrorReset and ErrorWait, so a counter of eight bits tells a link that
fails now and then from one that fails without pause, and software reads and clears it.

The counters are held in three voted copies of an 8-word distributed RAM, each at the address of its register
index. An error sets a pending bit for its counter, and one bit is enough because every error takes the link to
ErrorReset for 6.4 µs. A pointer visits one counter a cycle, adds its pending bit to the voted word and writes the
sum back, so every word is rewritten within five cycles. A bus read or write of a counter holds the pointer for that
cycle. A register read shows every error that happened at least seven ``clk`` cycles before its strobe, one cycle
more for every counter access in between.

After ``rst`` the pointer makes one pass that writes zero into every counter, in the first five cycles. Counters read
as zero during the pass, and a bus write to a counter in these cycles can be overwritten by it.

Requests that meet
------------------

================================================  ==============================================================
Case                                              Outcome
================================================  ==============================================================
bus write and an error on one counter together    the written value is stored, and the error and the one
                                                  still pending for that counter are dropped
bus access to a counter and the pointer's visit   the visit waits a cycle, and its events stay pending
time-code, FCT and character ready together       time-code first, then FCT, then the character
``tc_tx_valid`` while a time-code waits           the newer time-code replaces the waiting one
``tc_tx_valid`` outside Run                       dropped
``port_reset`` and a CONTROL write together       both act: the port is reset, and CONTROL takes the written
                                                  value, so a written PORT_RESET holds the reset on
================================================  ==============================================================

Resets
------

=======================  ========================================  ==================================================
Reset                    Clears                                    What the neighbours see
=======================  ========================================  ==================================================
``rst`` (clk)            everything: link state, credits, receive  ``rx_valid``, ``tx_ready``, ``tc_rx_valid`` and
                         buffer, counters, CONTROL to its reset    ``running`` low during the reset and after it
                         value. Holds the receive domain and both  until there is something to offer. The peer sees
                         token FIFOs in reset.                     silence and a disconnect.
``rst_fast``             serializer and the read side of the       The line falls silent. The serializer stays silent
                         transmit FIFO                             after the reset until the core has reset the
                                                                   FIFO's write side, and the core takes the link
                                                                   through ErrorReset without counting an error.
                                                                   Characters taken from ``tx_char`` in the few
                                                                   cycles before the core notices are lost.
``rst_osc``              disconnect detector                       No disconnect is detected during the reset. If an
                                                                   odd number of disconnects was detected since the
                                                                   last ``rst``, the reset shows once more as a
                                                                   disconnect.
link reset (ErrorReset)  receive domain, both token FIFOs,         The receive buffer keeps delivering. A packet cut
                         credits, serializer                       by leaving Run is closed by an EEP written after
                                                                   its last character. ``tx_ready`` is low until
                                                                   the link is back in Run, and characters in the
                                                                   transmit FIFO are lost.
port reset (PORT_RESET   as the link reset, and the receive        ``rx_valid`` and ``tx_ready`` are low while
or ``port_reset``)       buffer is emptied. The link is held in    PORT_RESET is set and in the cycle after a
                         ErrorReset until PORT_RESET is cleared,   ``port_reset`` pulse. If the consumer had taken
                         and at least 6.4 µs.                      part of a packet, the first character after the
                                                                   port reset is an EEP. No other EEP is added.
=======================  ========================================  ==================================================

Counters and CONTROL are kept by every reset except ``rst``. The ingest behind an instrument port relies on the EEP
rules above to end every packet that a reset or a link error cuts.

Protection
----------

Every state flop of the codec is one of three copies, and each lane votes its own copy with the other two before it
computes the next state. Registers that hold no state of their own and are reloaded every cycle are three copies
without a vote: the capture flops and the three pairs before the voted pair register in the receiver, the registered
token, times and counter events in the core, the flags that the core recomputes every cycle (the domain holds, the
rate, the sampled disconnect toggle, the ``port_reset`` pulse, the EEP owed after a cut packet, the push and
time-code strobes and the FCT room), the last sample of the disconnect detector, ``rb_rdata``, the output pair of the
serializer and every two-flop synchronizer. Copy *k* of a synchronizer samples source copy *k* only. An upset in one
of these registers, or a synchronizer copy that resolves a cycle after its peers, disturbs one lane for a cycle or
two, and the vote of the next cycle repairs it. The pending bits of the counters are three copies without a vote as
well. Each lane adds its own bit into its own copy of the counter RAM, the vote of the next visit outvotes a copy
that took an upset, and the visit empties the bit. No register of the codec lies inside a code.

The token FIFOs, the receive buffer and the counters are held in three copies of distributed RAM, and each lane
writes only its own copy. The counters are voted where a lane reads them, so an upset in one copy is outvoted until
the visiting pointer rewrites the word, within five cycles. Each lane reads its copy of the counter RAM at the address
held in its own pointer flops rather than the voted one, which keeps the read, add and write-back within a cycle. An
upset pointer copy misreads one RAM copy for one cycle, and the vote of the three copies masks it.

The token FIFOs and the receive buffer are not voted on read. Each lane reads its own copy, so an upset word misleads
one lane, whose state the vote of its peers repairs, and a character upset in one copy of the receive buffer reaches
one copy of ``rx_char`` once, as an upset output flop would, for the consumer's lanes to outvote. Every word is
rewritten as the FIFO or the buffer wraps. ``dout`` and ``sout`` are voted next to the output, because the
``ODDRX1F`` behind them exists once.

Outputs that another lane group reads (the edge counters, the disconnect toggle, the transmitter's armed flag, the
holds, the rate and the FIFO pointers) leave the lanes straight from their flops. On the netlist that
``flow/ooc.sh spw_codec`` synthesizes, ``tools/cone_check.py`` counts 236 triplicated bits, none without its three
copies, and no pair of copies whose input cones share a cell.

Agreement with the exchange model
---------------------------------

The codec follows the three rules that :doc:`model_check` derives. The transmitter fills every idle slot with a
NULL and always begins with one. A link error or port reset resets both token FIFOs and clears both credits in the
same state change, since the holds are registered together with the state and no credit can change while the link
is in ErrorReset. An FCT is sent only when the buffer has room for all outstanding credit plus eight, with
characters in the token FIFO counted as outstanding.

The state transitions match the exchange model, which leaves out DISABLE and time-codes. The model arms the
disconnect detector with the first NULL, while the codec arms it with the first edge after the receiver is enabled, as
the standard specifies.

Measured figures
----------------

Synthesis with ``synth_ecp5 -nowidelut`` and placement out of context on the LFE5U-85F-7, one instance, seed 1, from
``flow/ooc.sh spw_codec``. The cell counts are those of the unit with its lanes kept, from the statistics that
``flow/synth.sh`` takes before it flattens the netlist. A site counts a LUT4 as one, a CCU2C as two and a
TRELLIS_DPR16X4 as six.

=====================  ==========
Resource               Count
=====================  ==========
LUT4                   1,486
CCU2C                  81
TRELLIS_DPR16X4        42
sites                  1,900
TRELLIS_FF             708
DP16KD                 0
=====================  ==========

=============  ===========  ============
Clock          Constraint   Fmax
=============  ===========  ============
``clk``        100 MHz      118.6 MHz
``clk_fast``   133 MHz      143.9 MHz
``rx_clk``     143 MHz      175.6 MHz
``clk_osc``    25 MHz       247.9 MHz
=============  ===========  ============

``rx_clk`` is constrained at 143 MHz so that paths from one edge to the other are checked against 3.5 ns, the
shortest edge spacing with 1.5 ns of D/S skew (see :doc:`clocks`). The only such path is the wire from the
falling-edge capture flop to the pair register. The longest path from a flop of one clock to a flop of another is
2.45 ns (``clk`` to the falling edge of ``rx_clk``, the receive hold into the asynchronous reset of an edge counter),
and the longest into the first flop of a synchronizer is 1.93 ns (``clk`` to ``clk_osc``).

The ``clk`` critical path runs from a state copy through the error decode and the next state to the load of the
link timer, and the ``clk_fast`` path from the read pointer through the token FIFO and the bit select to the output
pair. The same placement with seeds 2, 3 and 4 reaches 113.7, 112.9 and 114.5 MHz on ``clk`` and 144.1, 149.9 and
148.2 MHz on ``clk_fast``, so every clock passes on every seed.

The cells by module kind, summed over the instances of one codec:

=====================================  =========  =====  ======  =====  =====  ======
Module                                 Instances  LUT4   CCU2C   DPR    FF     sites
=====================================  =========  =====  ======  =====  =====  ======
``spw_link_lane``                      3          924    81      0      378    1,086
``spw_tx_lane``                        3          252    0       0      69     252
``spw_rx_lane``                        3          225    0       0      81     225
``spw_disconnect_lane``                3          75     0       0      42     75
``spw_sync_lane``                      24         0      0       0      132    0
``spw_reset_lane``                     3          0      0       0      6      0
``spw_codec`` (RAM, write enables)     1          10     0       42     0      262
total                                             1,486  81      42     708    1,900
=====================================  =========  =====  ======  =====  =====  ======

The 42 TRELLIS_DPR16X4 are the receive buffer (two banks of three 4-bit slices in three copies, 18), the two token
FIFOs (three slices in three copies each, 18) and the counters (two slices in three copies, 6). The area budget of
1,500 sites a codec is not met. Of a link lane's 362 sites, about 75 serve the counters (vote, increment and
saturation of the word, the pending bits and their events, the pointer and the RAM addresses), about 40 the register
read, 25 the link timer, and the rest the state machine, both credits, the buffer and token pointers and
time-codes. These shares are taken from the input cone of each register of the lane, with a cell that several cones
share divided among them. Eight ports take 15,200 sites, with 336 TRELLIS_DPR16X4.

Unit test
---------

``tb/unit/spw/run.sh`` links two codecs D/S out to D/S in, with 1.0 to 2.2 ns of skew per wire and transmit clocks
that differ by 0.13 %, and checks:

* start at 10 Mb/s (90 to 111 ns a bit) and the switch to 200 Mb/s in Run (198 to 202 Mb/s over 2 µs),
* 200 packets each way with random lengths, random EEPs and random stalls on both sides, received exactly,
* a consumer that stops: the buffer fills to 24 to 31 characters, no credit error, nothing lost,
* a consumer that never stops: at least 18 characters a microsecond from A to B, where the line carries about 20.5
  with these packets, 100 packets received exactly, and at least 24 characters credited to the idle peer,
* a time-code, that credit held equals credit given when idle, and that registers 7 to 12 read zero after a write,
* a counter write keeping its low eight bits, and the disconnect counter saturating at 0xFF over the port resets,
* a disconnect on one wire in mid-traffic: detection time, one disconnect on each side by exchange of silence,
* a bit inverted on D and S together (a parity error): one parity error, recovery, the cut packet closed by EEP,
* a long packet stalled on credit and cut by a disconnect, and once more by a port reset of its sender, then dropped
  by its producer: the cut part arrives closed by EEP, and the packet offered next, while the link is still in
  ErrorReset, arrives whole after the restart,
* a port reset one cycle long, once from ``port_reset`` and once from two CONTROL writes in a row, taken while the
  link side has a packet open: no transfer offered in the reset cycle, Run left, CONTROL unchanged, recovery, the
  packet the consumer had begun closed by EEP and no EEP on its own,
* a port reset in mid-traffic, and a reset of ``clk``, ``clk_fast`` or ``clk_osc`` of one codec alone, each with
  no transfer offered during the reset, a register read in the first cycle after it, and recovery, and counters
  cleared by the reset of ``clk`` and kept by every other reset,
* DISABLE holding the link out of Run while the other end, which never hears a NULL, sends no FCT, and ENABLE clear
  holding it in ErrorReset with no disconnect counted,
* a behavioural peer sending NULLs at 2, 10, 100 and 200 Mb/s: no disconnect while it sends, one when it stops,
* the same peer sending ESC ESC, an FCT in Ready, and eight FCTs in a row after the handshake: one escape, one
  sequence and one credit error,
* on the wire, that the first character after every silence is a NULL and no FCT comes before it,
* over the whole run and at both ends, that ``tx_ready`` is never high while the link is not in Run,
* over the whole run and at both ends, that ErrorReset never lasts less than 6.40 µs and, when not held, ends 6.40 to
  6.43 µs after entry, that ErrorWait ends in Ready 12.80 to 12.83 µs after entry, and that Started and Connecting
  time out 12.80 to 12.83 µs after entry and never later.

A second test, ``tb_spw_x``, runs one codec looped back to itself in Icarus with four-state values. It checks that
``rx_valid``, ``tx_ready``, ``tc_rx_valid``, ``running``, ``dout`` and ``sout`` are never unknown after the resets
are released, that a register reads zero in the first cycle after reset, and that the looped codec reaches Run and
gets back a packet that it sends. ``run.sh`` adds the counts of both tests in its last line.

A packet may be lost or cut at a link error, and the test allows at most 18 lost packets, the number that the
characters in flight between ``tx_ready`` and the receive buffer can hold. The test's producers drop the rest of a
packet when ``running`` falls, as the core side requires. Every packet received must be an exact copy of the next one
sent, or a copy cut short and closed by EEP, in the order they were sent.

The command unit's testbench (``tb/unit/cmd/run.sh``) also runs the platform transmitter into a codec linked to a
second codec. A reply is cut by a port reset and by a disconnect once the far end has 11 of its characters, and a
playback packet is cut in the same ways after 100. The far end must receive the cut part closed by EEP, and then the
next reply or the next segment whole.

``tb/unit/spw/mutants.sh`` plants fifteen bugs, one at a time, in a copy of the RTL and requires the tests to fail
on each: a late disconnect timer, a NULL sent as two FCTs, FCTs sent in Started, no parity check, no escape error, no
credit error on too many FCTs, credit given beyond the buffer's room, a receive buffer of 16 characters, no EEP after
a cut packet, counters that wrap, credit kept across ErrorReset, an ErrorReset of 6.3 µs, serializer outputs without
a reset value, ``port_reset`` ignored, and an EEP written into the emptied buffer after a one-cycle port reset. Removing the rule that the first character
after reset is a NULL is not caught, because in this design the first token reaches the serializer through the
FIFO's synchronizer only after the serializer has begun its first NULL. The rule is kept as a guard that does not
depend on that latency.

Limitations
-----------

The transmitter has two rates only, 10 and 200 Mb/s. The receive capture flops are fabric flops, and the capture
window is left to the routed figures that :doc:`clocks` describes. ``rx_char`` is not registered in the codec.

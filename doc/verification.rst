Verification
============

The recorder is verified at its pins. The top-level testbench ``tb/top/tb_ssr.sv`` places ``ssr_top`` between eight
bit-level SpaceWire peers and twelve ONFI die models, drives the register bus through command packets on the
platform ports, and checks what reaches the flash and what comes back as playback against the packets that the
instruments sent. The models are written from ECSS-E-ST-50-12C, the ONFI asynchronous interface and the formats of
:doc:`formats` and :doc:`interface`, not from the RTL. They are checked against each other by
``tb/models/test_models.sv`` before they are used on the design.

Models
------

SpaceWire peer
~~~~~~~~~~~~~~

``tb/models/spw_peer.sv`` is one end of a link with its own bit clock. It encodes and decodes DS, keeps the link state
machine (ErrorReset 6.4 µs, ErrorWait 12.8 µs, Ready, Started, Connecting, Run, with the 12.8 µs timeout in Started
and Connecting), sends NULLs, FCTs with credit in eights up to 56, data, EOP, EEP and time-codes, and detects a
disconnect after 850 ns without a transition. It starts at 10 Mb/s and moves to its run rate in Run. The bit period
wanders in a random walk within ±1% and every edge carries up to ±1% jitter, each instance from its own seed. A
transmitter that is not enabled holds D and S low, so its first bit after a reset is a rising edge of D xor S.

=================================  =================================================================
Knob or task                       Use
=================================  =================================================================
``send_packet``                    queue bytes with an end marker (EOP, EEP or none)
``get_packet``                     next received packet, with its end marker or the mark of a cut
                                   packet
``get_sent``                       next packet as it really left the transmitter
``run_mbps``, ``start_mbps``       bit rates, 200 and 10 Mb/s by default
``drift_limit``, ``jitter_frac``   wander and jitter of the bit period
``rx_hold``                        stop granting credit
``rx_in_progress``                 characters received so far of the packet still open
``disconnect``                     stop the line for a set time after the character being sent
``nulls_before_fct``               NULLs sent in Connecting before the first FCT, 1 by default
``strict``                         any protocol violation by the far end is a test error
``credit_waits``                   NULLs sent in Run while data waited for credit, which counts the
                                   credit that the far end withheld
=================================  =================================================================

Errors are injected from the test, one at a time: parity error, a flipped bit of a data character, ESC followed by
ESC, EOP or EEP, characters beyond credit, FCTs beyond 56, a silence of a set length, a data character replaced by a
control character and an EOP replaced by a data character, an N-Char before Run, D and S toggled together and a wrong
start-up rate. These are the bit flip, character replacement and error-termination cases of SpaceWire EGSE practice.
Characters beyond credit are sent only once the peer's credit is spent, so the far end must have stopped granting
it.

In strict mode the peer reports as a test error every parity, escape, credit and character-sequence error, every
disconnect, every simultaneous change of D and S other than both falling into silence, every bit period outside
10 Mb/s ±1 Mb/s before the first FCT or below 4.5 ns after it, and every transmission that does not start from D and
S low. Each kind is also counted.

The sent log is what the scoreboard compares against. A link reset loses whatever the far end had not taken before
it went silent, so every packet that was on the wire in the last 1.5 µs (``uncertain_ns``) before a reset of the
peer is marked uncertain. The last character before that point is uncertain as well, because a receiver passes a
character on only once the parity of the next one has checked it, and ``uncertain_chars`` adds more characters for
a far end that empties its receive buffer (65 around a port reset). An uncertain packet may arrive cut after its
first sure bytes, and when no byte is sure it may not arrive at all. An injected error also ends the sure part of
its packet at the damaged character.

ONFI die
~~~~~~~~

``tb/models/onfi_die.sv`` is one die of an asynchronous SDR part. Its figures are assumed and can be changed at run
time, so the short test uses 8 blocks of 8 pages and short busy times.

==================  ===========================  ==================
Figure              Full size (assumed)          Short test
==================  ===========================  ==================
page                16,384 + 2,048 B             same
pages a block       128                          8
blocks a die        4,096                        8
tR                  50 µs                        5 µs
tPROG               600 µs typical, 900 µs max   20 µs
tBERS               3 ms typical, 10 ms max      60 µs
cache busy          3 µs                         3 µs
reset busy          5 µs                         5 µs
==================  ===========================  ==================

The row address is block × pages a block + page in three cycles after two column cycles, so a reduced geometry packs
its rows as a part with that many pages a block would, and as the flash channel does. The die takes RESET (FFh), READ
ID (90h), READ STATUS (70h), READ (00h-30h), the return to data output (00h), CHANGE READ COLUMN (05h-E0h), PAGE
PROGRAM (80h-10h), CACHE PROGRAM (80h-15h), CHANGE WRITE COLUMN (85h) and BLOCK ERASE (60h-D0h). Status bit 0 is
FAIL, bit 1 FAILC, bit 5 ARDY, bit 6 RDY and bit 7 WP_n. FAIL reports the last program or erase once it has ended.
FAILC reports the operation issued before the last one, from the moment the last one enters the array, so the result
of a page inside a cache chain is in FAILC as soon as RDY returns after the next page's confirm (the ONFI status
field definition, where FAILC is valid with RDY set). Storage is sparse and erased bytes read 0xFF. Factory bad
blocks carry 0x00 at column 16,384 of page 0. Program and erase failures are injected by row, by block or for the
next program, and raw bit errors are added on every page read at a set rate. A failed page keeps the data it was
sent, so a test can read its page map. A page can also be loaded before the run as a program would have left it
(``load_page``), so a run can start from a flash that already holds tables and pages. ``sector_errors`` flips a
fixed pattern of that many bits in every written sector slot named by ``sector_error_slots`` (slots 0 and 15 by
default) on every read of a page outside the reserved blocks 0 to 3. The pattern is the same on every read of a slot
and differs between slots. Its first bit lies in the sector header and its second in the parity, and the others are
anywhere in the 1,068 bytes.

Every strobe is checked against timing mode 5. A violation is a test error that names the die and the time.

=========================================  ====================
Parameter                                  Limit (ns)
=========================================  ====================
tWP, tRP                                   10 min
tWH, tREH                                  7 min
tWC, tRC                                   20 min
tCLS, tALS                                 10 min
tCLH, tALH, tCH, tDH                       5 min
tCS                                        15 min
tDS                                        7 min
tWHR                                       80 min
tADL                                       70 min
tCCS (assumed, the part names no figure)   300 min
tRHW                                       100 min
tRR                                        20 min
tWB                                        100, no command before
tCLR, tAR                                  10 min
=========================================  ====================

Read data is driven at tREA = 16 ns after RE_n falls (tCEA = 25 ns after CE_n) and held until tRHOH = 15 ns after RE_n
rises or tRLOH = 5 ns after the next fall, whichever is later. Outside that window the die drives the complement of
the byte, so a capture at the wrong time reads wrong data. Besides timing, the die reports a command while busy, a
wrong number of address cycles, an address outside the part, a program of a page twice or below the last page
programmed in its block, a column written below one already written in the same load, data input outside a load, and
a program or erase of a factory bad block. The testbench also reports two drivers on a channel's DQ bus.

Reference model and page checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/models/ref_model.sv`` works at transaction level. The page checker reads every programmed page of the die
models and checks it against :doc:`formats`: both page-map copies equal and their check bytes right, magic, version,
this die, block and page, a unique global page sequence, no recording page in blocks 0 to 3, invalid slots and the
columns after the maps left erased, and each valid sector header against its page-map entry (port, closed flag, used
length, sequence, time-code and sub-time, zero bytes 12 to 15). A page whose map names 0xBB as the next die is a
bad-block table page of :doc:`manager`. It must lie in blocks 0 to 3, have no slot, and carry a header, entry or end
record, and its entries are collected per die. Sectors are then taken per port in record order (global page
sequence, then slot) and their segments parsed into packets. A sequence that restarts at zero follows a core reset,
and any other jump is a gap.

Playback packets are rejoined as :doc:`interface` describes, with one buffer a port. The first part at offset 0 that
a playback returns for a port, and the first after a lost sector, is discarded up to its end marker, over as many
sectors as that takes, because the sector format does not say whether it continues a packet. This holds even for
sector sequence 0. The packets that a stream should deliver are therefore computed from the pages in flash, from the
first page the stream plays: the recorded packets of each port less the one that opens each run of sectors.

The comparison ``tb_pkg::compare_packets`` walks the packets each instrument sent in order. Every one must be found
once and in order, except those marked as possibly lost, and no packet may appear that was not sent. A packet that
a link reset cut must come back as a prefix with EEP. A possibly lost packet with no sure byte is passed over when
the packet received matches a later one exactly, so it cannot take a short EEP packet sent after it. Where the
page checker found a gap in a port's sectors, one run of whole packets may be missing for each gap, and the run ends
at the next packet that matches exactly.

Short test
----------

The short test runs the recorder from power-up on 8 blocks of 8 pages a die, with die 3 block 6 and die 8 block 4
marked bad by their factory markers. Its phases follow each other in simulated time, and the flash start phase of
the manager (table build and marker scan of every die) runs under the first three.

==================  ==============================================================================================
Phase               Content
==================  ==============================================================================================
links               all eight links reach Run from 10 Mb/s, each peer on its own drifting clock
commands            IDENTITY and SCRATCH on both platform ports, a bad CRC, an unknown command, a zero length, a
                    missing window and a range beyond 256 answered with status 1 to 4, a command ending with EEP
                    dropped, a four-register read
record              two rounds of 4 to 10 packets of 1 to 300 bytes on each instrument port with reply credit
                    held on port 6 in between, then parity, escape, disconnect, character replacement, bit-flip
                    and extra-FCT errors on ports 0 to 5 in mid-packet, characters beyond credit on port 3 while its
                    ingest refuses characters, a port reset of port 2 in mid-packet, more traffic and a flush
flash check         the recorder is waited for through its registers (manager STATE and DIES, ingest STATUS),
                    every programmed page is checked, bad-block tables must name the factory bad blocks, and each
                    port's recorded packets are compared in order with what its peer really sent
playback            stream 0 from the oldest page on port 6 and stream 1 after a cursor on the first page on port
                    7 run together. Both are rejoined and compared with the packets recorded in the pages each
                    stream plays
core reset          oscillator loss holds the core in reset, no platform port offers a character in the first
                    cycle after it, links recover, the first command is answered, SCRATCH is back at zero
model checks        no protocol violation seen by a peer, no ONFI timing or protocol violation, no bus
                    contention and no stray packet, over the whole run
==================  ==============================================================================================

Link-drop test
--------------

The run ``cut`` uses the geometry and the build of the short test and checks the rule of :doc:`interface` for a
packet cut on a platform port. All three cases are on port 7, whose peer grants credit as it receives. Commands
that set up and read back each case go through port 6.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case
     - Stimulus
     - Checks
   * - port reset
     - A read of 16 registers of window 0x08 on port 7, whose reply (73 bytes and EOP) is longer than the 56
       characters of credit. Once the peer holds 11 characters of it, a write of CONTROL with bit 15 set on port
       6. Then two reads of IDENTITY on port 7.
     - The peer gets the reply cut, with its header and the first register as specified and nothing after the
       cut. Port 7 returns to Run and codec 7 STATUS shows Run. The first IDENTITY read is answered whole with
       ``20 F0 81 <tid> 00 00 00 01 53 53 52 01 <crc>`` and EOP, and so is the second. EXECUTED and REPLIES of
       port 7 count three, CRC_ERRORS, REJECTED and DROPPED do not move, CUT of platform transmitter 1 counts one
       and DISCONNECT_ERRORS of codec 7 does not move.
   * - disconnect
     - As the port reset, with the peer's line stopped for 3 µs in place of the CONTROL write.
     - As the port reset, with DISCONNECT_ERRORS of codec 7 counting one.
   * - playback
     - Five packets of 200 to 900 bytes on each instrument port, a flush, then stream 1 from the oldest page on
       port 7. The peer stops its line for 3 µs once it holds 30 characters of the first playback packet, from the
       third on, that is at least 115 characters long.
     - The recording is checked as in the short test. The playback packets expected are built from the sectors
       in flash in record order, one a segment, with the header of :doc:`interface`. The packet under way arrives
       cut and is a prefix of the one expected, the packets before it arrive whole, the next segment in record
       order is the first packet after the link is back in Run, every later one arrives whole and in order with
       nothing added, and CUT of platform transmitter 1 counts one.
   * - model checks
     - the whole run
     - as in the short test

The run simulates 3.68 ms, most of it the manager's start phase before the recording is flushed, and takes about
two minutes on the short test's build (``NOBUILD=1``).

Long runs
---------

The long runs start from power-up as the short test does, on a reduced geometry, and each checks one finding of
:doc:`design_review` against the figures of the specification, or a rule of :doc:`manager`. They run outside CI,
one at a time with ``tb/top/run.sh <run>``, and each also ends with the model checks of the short test. ``rates``
and ``playback`` use blocks of 32 pages, so a die erases four times as often per page written as the part with 128
pages a block, which loads the read-ahead harder than the part does. ``fill_channel`` and ``fill_all`` use the
short test's 8 blocks of 8 pages, and the others 16 blocks of 8 pages. All but ``rates`` and ``playback`` use the
short busy times.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Stimulus
     - Checks
   * - ``rates``
     - Typical tPROG, tBERS and tR. Fifty 1,000-byte packets a port, then both playback streams start once 8 pages
       are written and play on ports 6 and 7 while all six instrument ports send phases of 8, 16, 32 and 64-byte
       packets at full rate (2 ms each, ``+phase_us``) and of 2 and 1-byte packets (half as long).
     - In each phase at or above the shortest packet of :doc:`budgets` (6 bytes), WITHHELD of every ingest does
       not move and no instrument waits for credit (``credit_waits``). Both platform ports receive at least 90% of
       19.05 M characters a second in every phase. After the flush, PACKETS of every ingest equals the packets its
       instrument sent, the pages hold every packet in order, and what each stream played is an exact prefix of
       the recording. Below the shortest packet the withheld cycles are printed and not checked.
   * - ``playback``
     - Maximum tPROG (900 µs) and tBERS (10 ms). 1,000-byte packets at full rate on all six ports from the start
       to past the end of the measurement. Both streams start once 12 pages are written, and the characters
       received on ports 6 and 7 are counted every 100 µs for the window and 3 ms more (``+window_ms``, 100 by
       default, ``+play_ms``).
     - Every window of ``window_ms``, in steps of 100 µs from 1 ms after a port's first playback character, holds
       at least 19 M characters a second on each platform port. At least one erase ends during the measurement,
       no instrument waits for credit in it and every instrument still has data queued at its end. After the
       flush the recording is complete and both streams played an exact prefix of it.
   * - ``program_fail``
     - 600 packets of 1 to 300 bytes on each port at full rate. The next program of die 5 fails once two pages are
       written.
     - The failure comes while every instrument still sends. LOST_PAGES is 1, BLOCKS_RETIRED at least 1, and
       LAST_LOST is the global page sequence in the map of the page that the die was sent. For every port the
       sector sequences missing from flash, from 0 to SECTORS - 1 of its ingest, are exactly those the failed page
       held, and the packets missing are one run at that gap. Stream 0 plays from three pages before the lost page
       to three after it, an exact prefix of the recording.
   * - ``reset``
     - Packets of 1 to 600 bytes at full rate until 108 pages are written, so every die has begun its second
       block, then a core reset by oscillator loss in mid-record. Recording goes on, then a flush. Stream 0 from
       the oldest page is reset in mid-playback, after which stream 0 plays from the oldest page again and stream 1
       from four pages before the old tail.
     - After the start phase TAIL is the newest global page sequence in flash plus one. Every die holds ascending
       global sequences in row order, with pages beyond the old tail after the reset. Of the packets each port sent
       before the reset, those recorded are all of them up to one point, with no hole, and every packet sent later
       is recorded in order. Stream 1 plays exactly to the end and stream 0 an exact prefix.
   * - ``scrub``
     - The record and playback phases of the short test on 16 blocks.
     - Corrected and uncorrectable counts are zero for the manager's table RAM, every ingest RAM, every page
       buffer, both read-ahead buffers and both transmitters' sector RAMs, and neither decoder reports a corrected
       bit or an uncorrectable sector. The codec receive buffers and the command unit's buffers are three voted
       copies without a code, so they have no count.
   * - ``bch``
     - 16 bit errors (t) in sectors 0 and 15 of every recording page on every read. Sixty packets of 1 to 1,000
       bytes a port, a flush, both streams from the oldest page.
     - The recording is complete, with at least 4 full pages. ``bch_pages.py`` finds the parity of every written
       sector equal to the bit-exact model's and the model corrects every error pattern. Both streams play the
       recording exactly, and each decoder reports every recorded sector decoded, 16 bits corrected for each
       sector in slot 0 or 15 and no uncorrectable sector.
   * - ``interleaved``
     - Six 8,192-byte packets recorded together behind one short packet a port.
     - Recording complete and playback rejoined over nine sectors a packet.
   * - ``fill_channel``
     - Before power-up, block 0 of every die holds a bad-block table (header, one entry a bad
       block, end record) that leaves three good data blocks: blocks 4 and 5 of die 0 and block 4 of die 2, so the
       last good blocks lie on channel 0. Pages 0 to 6 of block 4 of dies 0 and 2 hold earlier pages with valid
       maps and no slot, global sequences 0 to 13 in the recorder's die order. Each bad block is also factory bad
       in its die model. Recording is enabled after the start phase, then ten times one packet of 1 to 100 bytes
       on port 0, FLUSH once ingest 0 has taken it, and 150 µs of idle time. Two more packets follow in the same
       way, and recording is then disabled.
     - TAIL is 14 and the tables and earlier pages are unchanged. After the ten packets, with recording still
       enabled: every page of every good block holds a recording page, the ten new pages carry sequences 14 to
       23, one sector each, each die's rows ascend, and each map names the die of the next page or none (0xFF).
       STATE shows no flush pending, no page waiting for its program and no page open, DIES shows no die that can
       take a page, PAGES_WRITTEN is 10 and LOST_PAGES 0, and port 0's ten packets are recorded in order. The two
       later packets program nothing and stay in ingest 0 as two closed sectors, and every sector that an ingest
       closed is in flash or still held. Disabling recording programs nothing more.
   * - ``fill_all``
     - The tables leave one good data block a die (block 5 of die 8, block 4 of the others),
       and pages 0 to 5 of it hold earlier pages (72). Each instrument port sends 240 packets of 1 to 1,000 bytes
       at full rate, more than the 24 pages left can take. Recording is disabled at the end.
     - The flash checks of ``fill_channel`` with TAIL 72 and 24 new pages of 16 sectors, and each port's recorded
       packets are the first ones its instrument sent, in order. Once the flash is full, every ingest holds 15
       closed sectors and withholds credit, each instrument waits for credit with its link in Run, no page is
       programmed, and every sector closed is in flash or held. Disabling recording programs nothing more.
   * - ``last_block_fail``
     - The tables leave block 4 as the only good data block of die 0, blocks 4 to 7 of dies 1 and 2, and no other;
       pages 0 to 5 of block 4 of dies 0 and 2 hold earlier pages (TAIL 260). Die 0 answers its program of block 4
       page 6 with FAIL after 600 to 900 µs, every other program ends OK. With recording enabled, six rounds of one
       packet of 1 to 300 bytes on port 0 or 1, a FLUSH once it is sent and 5 to 40 µs of idle time, then 150
       packets of 250 to 300 bytes on each of ports 0 and 1. Stream 0 then plays from the oldest page.
     - A page bound to die 0 is waiting when the failure comes. LOST_PAGES is 1, LAST_LOST 260 names the failed
       page, BLOCKS_RETIRED is 1 and the retirement is in die 0's table in flash. PAGES_WRITTEN grows after the
       failure, the waiting page is programmed on die 1, every sector closed is in flash but those of the failed
       page, both ports' packets are recorded in order, and at the end no flush is pending, no page waits and the
       ingests hold nothing. Stream 0 plays every recorded packet of both ports up to the newest page.
   * - ``last_block_timeout``
     - As ``last_block_fail``, but die 0 stays busy on that program until the flash channel gives it up
       (TIMEOUT, about 55 ms later).
     - The checks of ``last_block_fail``, with the result TIMEOUT.
   * - ``last_block_open``
     - As ``last_block_fail``, but the page bound to die 0 is still open when the failure comes and is closed only
       after it.
     - The checks of ``last_block_fail``, with the page open at the failure.
   * - ``last_block_channel``
     - As ``last_block_fail``, but die 1 has no good data block and die 3 has blocks 4 to 7.
     - The page waiting for die 0 is dropped: LOST_PAGES is 2 and LAST_LOST names the dropped page, recording
       goes on over dies 2 and 3, and every sector closed is in flash but those of the failed and the dropped
       page. Stream 0 plays the rest.

The old plan kept one 23-bit entry a page in the manager's 8 EBRs, 6,411 entries or 0.10% of the part's 6.29 M
pages. Scaled to the 1,536 pages of the reduced geometry it would hold 1.6 pages, and ``reset`` writes 108 before
its reset, 70 times that. The absolute figure, 105 MB of recording, is beyond a simulation.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each long run's own checks, and those of ``cut``, were seen to fail once with ``+break=<run>``, which damages its
stimulus or its expectation, or on the design itself. The runs with a damage were stopped once their checks had
failed, except ``cut``, which ran to its end. The load checks of ``playback``, the busy check of ``rates``, the
flush race's losses in every run, the answer and segment after a cut in ``cut`` and the fill checks of
``fill_channel`` and ``fill_all`` (see `Long-run results`_) failed on the design. The checks of the last-block
runs failed either on the design of e9412d2 or with ``+break=last_block`` (11 passed, 16 or 17 failed), which lets
the program end OK, flushes the page that would be held open, makes the newest page map unreadable and sends two
packets on port 2; ``last_block_channel`` was not run with it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Plusarg
     - Damage
     - Checks that failed
   * - ``+break=rates``
     - ingest 0 refuses characters for 200 µs in the 8-byte phase
     - 8-byte phase (15,151 cycles withheld, instruments waited 5,002 characters for credit). A first try with
       ``+phase_us=300`` disabled the ingest after its phase had ended and failed nothing
   * - ``+break=playback``
     - the user of port 6 holds its credit for 2 ms
     - not run. The window check failed on the design itself in the run with ``+window_ms=2 +play_ms=6`` (no
       window with a character), and the load checks failed in the full run
   * - ``+break=program_fail``
     - no program failure injected
     - failure on die 5 (none by 8.29 ms), failure reported (0 lost pages, 0 retired blocks)
   * - ``+break=reset +reset_pages=12``
     - TAIL expected one higher
     - tail found after the reset (TAIL 13, newest page 11 of 12)
   * - ``+break=scrub``
     - one bit of every word in the first bank of the manager's table RAM flipped after recording
     - manager table RAM (0x1E8, 488 words corrected)
   * - ``+break=cut``
     - the link of port 7 is neither reset nor stopped in any case
     - in the port reset and disconnect cases the return to Run, the cut reply (73 bytes, end EOP) and CUT (0),
       and DISCONNECT_ERRORS (0); in the playback case the return to Run, the cut packet (none), the next
       segment, the segments after it and CUT (0). 32 passed, 12 failed
   * - ``+break=bch +sector_errors=17``
     - one parity bit of the first sector flipped in the dump, and t + 1 errors in sectors 0 and 15
     - ``bch_pages.py`` (1 sector with parity other than the model's, 23 patterns the model does not correct), both
       decoders (0 bits corrected of 391, 23 uncorrectable sectors) and the playback comparison of every port

The checks of the implementation flow fail in ``make lint`` on cases of their own (:doc:`flow`). The receive capture
report fails on a routed delay table with one flop's data arriving after its clock and on one with a flop missing.
The release seed gate fails on a stand-in run that meets every clock but returns 1 for the committed seed. CI's
summary fails a pack whose clock constraint names a net that the netlist lacks, although the pack stage is a known
miss.

Running
-------

==========================================  ==============================================================
Command                                     Runs
==========================================  ==============================================================
``make -C tb models``                       the model testbench in Verilator
``tb/top/run.sh short``                     the short top-level test, also ``make sim`` in CI
``tb/top/run.sh cut``                       the link-drop test, on the short test's build, also ``make sim``
                                            in CI
``tb/top/run.sh rates``                     a long run, one of those in `Long runs`_, outside CI
``tb/top/run.sh fill_channel``              a fill run on the short test's build (also ``fill_all``), both
                                            also ``make sim`` in CI
``tb/top/run.sh last_block_fail``           a run of a die's last good block lost, on the short test's build
                                            (also ``last_block_open`` and ``last_block_channel``), all also
                                            ``make sim`` in CI; ``last_block_timeout`` takes 30 minutes and
                                            runs in ``make release`` only
``python3 tb/models/bch_pages.py DUMP``     written sectors against the bit-exact BCH model, called by
                                            ``tb/top/run.sh bch``
``tb/top/coverage.sh short reset``          the named runs with line coverage, merged, fails under 90% of
                                            RTL lines
``tb/top/four_state.sh``                    four-state run in Icarus, fails on an unknown output after reset
==========================================  ==============================================================

Each run ends with the line ``N passed, M failed`` and exits non-zero when a check fails, when the run times out or
when the line is missing. ``+seed=N`` changes every random choice. ``+debug_port=N`` traces the link states of one
port on both sides, ``+debug_die=N`` traces the commands that one die receives, and ``+debug_ops`` traces every
operation between the manager and the flash channels, every sector leaving an ingest and every page-buffer slot
filled. ``RTL=<directory>`` takes the design and ``tb/sim_models`` from another checkout, such as an archive of one
commit, while the testbench stays that of the working tree. Products go to ``build/tb2`` or to ``OUT``.
``EXTRA=<plusargs>`` adds plusargs ahead of the run's own, and ``NOBUILD=1`` reuses the binary that ``OUT`` already
holds, so that runs of one geometry can share a build. ``+break=<run>`` damages the stimulus or the expectation of a
long run or of ``cut`` as listed under `Checks seen to fail`_.

The short test builds in 2.5 to 4.5 minutes on 15 cores, depending on the other load, and simulates 4.24 ms in
3 to 4 minutes. With the testbench of 5e0412c on fb19709 it simulated 4.245 ms in 319 s at a load of about 85 (56
passed, 1 failed, the flush race on port 2); its build at that load took far longer than in CI and is not a
figure for CI. The manager's flash start phase takes about 2 ms of that on 8 blocks a die, because each marker
read waits for the sequencer's first status poll 40 µs after the page read. The long runs use 16 blocks of 8 pages
(``rates`` and ``playback`` 16 blocks of 32 pages).

The four-state run places ``ssr_top`` alone in Icarus with silent SpaceWire inputs and a flash bus that floats high,
so a driven unknown shows as ``x`` on it. For 200 µs after every reset is released, each change of the SpaceWire
outputs, the flash strobes, chip enables, CLE, ALE, WP_n and DQ must carry no ``x`` or ``z``. The links keep
trying to start and the manager scans the flash, so every output moves.

Test plan
---------

Review findings are numbered as in :doc:`design_review`. Each state is that of the commit named in its cell, with
the testbench of this page. The tests of the short run are listed by phase.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 16

   * - Test
     - Covers
     - Finding
     - State
   * - ``test_models``
     - Page checker, bad-block table pages and playback rejoin on pages and parts built from the formats, each check
       on a damaged copy, a first packet over three sectors discarded whole. Peer against peer at 200 Mb/s with
       drift and jitter, 80 random packets both ways, credit stall, time-code, every injected error seen by the far
       end with the right counter and recovery by exchange of silence, packets around each error. Die model driven
       by a scripted host on a packed reduced geometry: ID, erase, program, cache program, change of read and write
       column, bad-block marker, injected failures, raw bit errors, a page loaded before the run. Every timing and
       protocol check of both models fires once on a bad input.
     - R4, R5
     - passing, 107 checks (testbench only)
   * - ``short``: links and commands
     - Eight links to Run, IDENTITY and SCRATCH on both platform ports, status 1 to 4, EEP-ended command dropped,
       four-register read.
     - none
     - passing on 984f66c and fb19709
   * - ``short``: record
     - Short packets with stalls on six ports, injected errors in mid-packet, characters beyond credit, port reset
       in mid-packet, flush, bad-block tables, page check and in-order comparison per port.
     - R1, R5, S4
     - failing on 984f66c and fb19709: the last sector of port 2 is lost at the flush (see below)
   * - ``short``: playback
     - Both streams at once, stream 1 after a cursor, playback packet format, rejoining by the rule of
       :doc:`interface` and comparison with the pages each stream plays.
     - S1
     - passing on 984f66c and fb19709
   * - ``short``: core reset
     - Oscillator loss holds the core in reset, the platform port offers nothing in the first cycle after it, links
       recover, first command answered, SCRATCH at its reset value.
     - none
     - passing on 984f66c and fb19709
   * - ``short``: model checks
     - No protocol violation seen by any peer, no ONFI violation, no bus contention, no stray packet.
     - R4
     - passing on 984f66c and fb19709
   * - ``cut``
     - A reply cut by a port reset and by a disconnect, then IDENTITY on the same port. A playback packet cut by a
       disconnect, then every later segment in record order.
     - none
     - passing with the codec that keeps no packet state (45 passed, 0 failed); on d1ea6e8 each reply and the
       playback packet were cut and counted once in CUT, but the IDENTITY reply after each reply cut never reached
       the line and the segment after the cut playback packet was missing (41 passed, 4 failed)
   * - ``interleaved``
     - Six 8,192-byte packets recorded together behind one short packet a port, playback rejoined over nine sectors
       a packet.
     - S1
     - failing on fb19709: ports 0 to 4 record and rejoin all three packets, port 5 loses its last sector and
       with it its long packet at the flush
   * - ``program_fail``
     - A program failure at full rate: exactly the failed page's sectors missing and reported, playback across the
       lost page.
     - R8, S2, S3
     - failing on fb19709: exactly the failed page's 16 sectors missing, LAST_LOST names it, playback exact across
       it; port 0 loses its last sector at the flush
   * - ``reset``
     - Core reset in mid-record after 108 pages and in mid-playback: tail search, fill order, order and
       completeness.
     - R2
     - failing on fb19709: tail found, ascending fill, only a tail lost; port 2 loses its last sector at the flush;
       playback after the reset in mid-playback not reached before the run was stopped; passing on the sources of
       83e589b (42 passed, 0 failed) once the end of stream 1 is taken after 2 ms without a packet
   * - ``scrub``
     - Record and playback, then no scrub correction or double error in any RAM and no false correction by the
       decoders.
     - R10
     - failing on fb19709: every RAM's counts zero and no false correction; port 2 loses its last sector at the
       flush
   * - ``rates``
     - Six ports at full rate with 8, 16, 32 and 64-byte packets while both platform ports play back, drop and
       credit-withhold counters against the shortest packet.
     - R1
     - failing on fb19709: no credit withheld and no packet dropped at any length, but playback starved while
       recording; port 4 loses its last sector at the flush
   * - ``playback``
     - Maximum tPROG and tBERS with six ports recording at full rate, 19 MB/s on each platform port in every
       window.
     - R3, S6
     - failing on fb19709: 20 MB/s on both ports in every 20 ms window once a stream delivers, but 10 ms before
       the first character and the recording held back by withheld credit (55%), no erase in the measurement
   * - ``bch``
     - t errors in sectors 0 and 15 of whole pages, parity against the bit-exact model, corrections counted.
     - R5
     - failing on fb19709: parity of 180 sectors equal to the model's, 368 bits corrected by each decoder,
       playback exact; port 4 loses its last sector at the flush
   * - ``fill_channel``
     - The last good blocks on one channel: every good block filled, every page programmed while recording is
       enabled, later data held in the ingest.
     - none
     - passing (31 passed, 0 failed); failing on d1ea6e8, one page programmed of ten, the next waiting for its
       program (see below)
   * - ``fill_all``
     - A flash that fills evenly: every good block filled, the last page programmed while recording is enabled,
       later data held and credit withheld.
     - none
     - passing (37 passed, 0 failed); failing on d1ea6e8, 23 pages programmed of 24, the last waiting for its
       program
   * - ``last_block_fail``
     - A failed program retires die 0's last good block while a page bound to die 0 waits: recording goes on
       over dies 1 and 2 and only the failed page is lost.
     - none
     - passing (28 passed, 0 failed); failing on e9412d2 (16 passed, 12 failed), nothing programmed after the
       failure and the ingests withholding credit (``runs/last-block-failure.rst``)
   * - ``last_block_timeout``
     - As ``last_block_fail`` with TIMEOUT.
     - none
     - passing (28 passed, 0 failed); failing on e9412d2 (16 passed, 12 failed)
   * - ``last_block_open``
     - As ``last_block_fail`` with the page still open at the failure.
     - none
     - passing (28 passed, 0 failed); failing on e9412d2 (16 passed, 12 failed)
   * - ``last_block_channel``
     - Neither die of channel 0 has a good block left: the waiting page is dropped and counted.
     - none
     - passing (27 passed, 0 failed); failing on e9412d2 (15 passed, 12 failed)
   * - ``coverage.sh``
     - RTL line coverage of the named runs, merged.
     - none
     - passing on the sources of 83e589b with the short, link-drop, fill and three long runs merged (95.0%);
       failing on 984f66c with the short test alone (89.7%)
   * - ``four_state.sh``
     - No unknown on any output for 200 µs after every reset is released, in Icarus.
     - none
     - passing on fe6279b and on the sources of 83e589b

Results
-------

``make -C tb models`` ends with ``107 passed, 0 failed``. The comparison check that passes over a lost packet
before a short EEP packet fails on the previous comparison function (``98 passed, 1 failed``), the FAILC check fails
on the previous die model, and every other new model check has its damaged case in the same testbench.

The flash channel's unit test, which also runs against this die model, ends with ``103 passed, 0 failed`` against
it on 984f66c, where the previous die model gave ``101 passed, 2 failed`` (a failed page in a cache chain reported
good, program failures counted 0).

The short test was run on archives of each commit below, each with the testbench of its time. The design changed
between them, and the first four results mostly show faults of the testbench, fixed as listed further down.

============  ====================  ===========================================================================
Commit        Result                Cause of the failures
============  ====================  ===========================================================================
23a7d67       26 passed, 16 failed  die model row layout (no page map readable), so nothing recorded
fe6279b       35 passed, 21 failed  flash checked before the start phase ended, credit injection without effect
d9886fe       55 passed, 2 failed   one sector lost at the flush (design), one byte short at a disconnect
                                    (testbench)
07c7242       54 passed, 3 failed   as d9886fe, and a check that wanted a packet of every port from stream 1
984f66c       56 passed, 1 failed   one sector of port 2 lost at the flush (design)
fb19709       56 passed, 1 failed   the same, with the testbench of 5e0412c
============  ====================  ===========================================================================

On 984f66c the short test records 24 sectors in 2 pages on dies 0 and 2 with die 4's page left open and empty,
builds the bad-block tables of all twelve dies (26 table pages, entries for die 3 block 6 and die 8 block 4), plays
154 packets on stream 0 and 39 on stream 1 and ends at 4.24 ms of simulated time with no protocol, timing or
contention violation. It built in 263 s and ran in 196 s (7.7 minutes) with the machine at a load of about 22
from other jobs, and built in 423 s and ran in 224 s while four other simulations and a coverage build ran beside
it. The first build of this page's work took 150 s at a lower load. The simulation runs at 45 s to 75 s a
millisecond, and the manager's start phase fills about 2 ms of the 4.24 ms.

``tb/top/four_state.sh`` passes on fe6279b and 984f66c (11,682 output changes checked, none unknown, 9 to 12 minutes
in Icarus) and on the sources of 83e589b (13,518 output changes checked, none unknown). On a copy of the design whose CLE pin register loads only while ALE is high it fails with ``x`` on CLE
of every channel from the start of the check, in a 20 µs run.

``tb/top/coverage.sh`` on 984f66c with the short test alone gives 89.7% (3,069 of 3,422 RTL lines) and fails. The
manager (83.8%), the command unit (85.6%), the record router (88.0%), the SpaceWire link (89.6%) and transmitter
(87.7%) are below 90%. ``tb/top/coverage.sh short program_fail reset scrub interleaved`` on 984f66c gives 93.5%
(3,199 of 3,422 lines) and passes, in 44 minutes beside other jobs. That run used this testbench before its last
comparison and die-model corrections, which change the checks but hardly the stimulus. The command unit, the record
router and the SpaceWire link and transmitter stay below 90%. The command unit's missing lines are housekeeping,
time-codes, commands that complete on both platform ports in one cycle and packets with a wrong address or protocol
identifier, which no test sends.

``tb/top/coverage.sh short cut fill_channel fill_all program_fail scrub interleaved last_block_fail last_block_open
last_block_channel`` on the sources of 8b9c0bc gives 95.4% (3,252 of 3,409 lines) and passes, every run passing its
own checks, in 25 minutes beside other jobs. The manager reaches 95.0% (1,171 of 1,232 lines).
The command unit (88.6%), the record router (88.0%) and the BCH encoder (82.4%) stay below 90%.

Long-run results
~~~~~~~~~~~~~~~~

The long runs were run on the design of fb19709 with the testbench of 5e0412c (``bch`` with that of 1d768e9, whose
``bch`` run is the same), each built once for its geometry and run four at a time beside other jobs at a load of
30 to 110 on 15 cores, so the wall times are two to three times those of a quiet machine. ``interleaved`` was run
with the testbench of fb19709, whose ``interleaved`` run is the same.

=================  ==========  ==========  ======================  ==============================================
Run                Simulated   Wall        Result                  Failures
=================  ==========  ==========  ======================  ==============================================
``rates``          18.6 ms     1,952 s     35 passed, 13 failed    playback starved in all six phases (6), stream
                                                                   1 played no whole packet (6), flush loss on
                                                                   port 4 (1)
``playback``       59.8 ms     6,300 s     8 passed, 2 failed,     no erase and instruments held back by credit in
                                           stopped after the        the measurement (2)
                                           window checks
``program_fail``   13.0 ms     1,308 s     29 passed, 2 failed     flush loss on port 0 (2)
``reset``          25.2 ms     3,808 s     24 passed, 1 failed,    flush loss on port 2 (1)
                                           stopped in playback
``scrub``          5.0 ms      604 s       58 passed, 1 failed     flush loss on port 2 (1)
``bch``            15.0 ms     1,443 s     31 passed, 1 failed     flush loss on port 4 (1)
``interleaved``    6.3 ms      395 s       19 passed, 2 failed     flush loss on port 5 (2)
=================  ==========  ==========  ======================  ==============================================

In ``rates`` no ingest withheld a cycle and no instrument waited for credit in any phase, the 2 and 1-byte phases
included, and every ingest took all 25,339 packets that its instrument sent. The 1,619 sectors in 102 pages hold every
packet in order on five ports. Port 4 lacks the 131 one-byte packets of its last sector, which the flush closed,
because of the manager's flush race (see `Design failures`_). Both playback streams were started once 8 pages were
written, at 7.21 ms, and over the next 11 ms delivered almost nothing: no character on either platform port in the
8, 16, 32, 64 and 2-byte phases and 0.32 M characters a second on port 6 in the last. Stream 0 returned 24 parts
(one whole packet a port), stream 1 two parts. What was played is exact. The phases are shorter than their nominal
length, because an end marker takes 4 bits on the link and not 10 (8-byte packets took 1.88 ms for the nominal 2 ms).

In ``program_fail`` the failure on die 5 came at 3.73 ms with every instrument sending. LOST_PAGES was 1, one block
was retired and LAST_LOST named page 8, the page in the failed program. The sectors missing from flash were exactly
that page's 16: sequences 0x16 and 0x17 of ports 0 and 1 and 0x15 to 0x17 of ports 2 to 5. Port 0 also lacks its
last sector (0x5D), the one the flush closed, so its sector and packet checks fail. Stream 0 started after page 5
passed the lost page to page 11 and played an exact prefix on every port, 510 parts.

In ``bch`` the 180 sectors written in 12 pages all carry the bit-exact model's parity, and the model corrects each of
the 23 error patterns (368 bits) in slots 0 and 15. Both decoders decoded the 180 sectors, corrected 368 bits each
and found no uncorrectable sector, and both streams rejoined exactly the recorded packets. Port 4 lacks its last
packet (627 bytes), which lay in the sector that the flush closed.

In ``scrub`` every counter of the manager's table RAM, the six ingest RAMs, the six page buffers, both read-ahead
buffers and both transmitters' sector RAMs read zero after record and playback, and the decoders decoded 24 and 8
sectors with no corrected bit and no uncorrectable sector.

In ``reset`` 108 pages were written by 17.04 ms, when the core was reset with all six instruments sending. The
start phase after the reset ended at 18.35 ms, and TAIL was 108, one above the newest page in flash (107 of 108
pages). After the flush the flash held 134 pages and 2,138 sectors that decode, every die's pages ascend in global
sequence, and 26 pages lie beyond the old tail. The reset lost only a tail of each port's packets sent before it,
28 to 37 packets a port, with no hole, and every packet sent after it was recorded in order except the last
packets of port 2, which the flush race lost. The run was stopped at 25.2 ms, after the core reset in mid-playback
and the restart of both streams, while stream 1 was still playing the 30 pages after its cursor, so the checks of
playback after that reset did not run.

On the sources of 83e589b, with one build of the 16-block geometry for all but ``rates``, ``program_fail`` gives 31
passed, 0 failed (13.40 ms, 386 s), ``bch`` 32 passed, 0 failed with all 181 sectors carrying the model's parity
and the model correcting all 23 patterns (14.68 ms, 425 s), ``scrub`` 59 passed, 0 failed (4.95 ms, 144 s) and
``interleaved`` 21 passed, 0 failed (6.25 ms, 182 s). The flush race of fb19709 no longer loses a sector in any of
them. ``rates`` gives 42 passed, 6 failed (19 ms, 504 s), the six playback-rate checks, and ``reset`` ran to its end
for the first time (32.29 ms, 930 s) with 36 passed, 6 failed: every check of the reset in mid-record passed, and
after the reset in mid-playback stream 1, started four pages before the old tail, delivered 1 to 7 packets a port
before 200 µs without a playback character ended the run's wait, so its comparison with the recording failed on
every port. That wait was shorter than the 1.31 ms that a stream may wait for a die (:doc:`budgets`, Read-ahead),
so the run now takes the end of stream 1 after 2 ms without a packet. With that change ``reset`` gives 42 passed, 0
failed (60.06 ms, 1,713 s): stream 1 plays every packet recorded after its cursor on every port, and stream 0 an
exact prefix from the oldest page.

``playback`` was run with ``+window_ms=20 +play_ms=45``, because the 100 ms window over 103 ms would have taken
longer than the time available. A rate held in every 20 ms window is held in every 100 ms window of the same span.
Both streams were started at 14.82 ms and delivered nothing for about 10 ms: the first character came near 24.8 ms
on port 6 and 25.4 ms on port 7 (from the count of windows). From then on both ports carried at least 400,459
characters in every 20 ms window (20.02 M characters a second, 141 and 135 windows), and the slowest millisecond
carried 20,022, so playback ran at the full link rate. It did so at the cost of the recording: the instruments,
sending 1,000-byte packets, waited 2,976,231 characters for credit in the 45 ms, 55% of what six ports can send, and
no erase ended because no block filled. The run therefore fails both checks of its load, and the rate it shows is
not a rate under full-rate recording. A window counted from the start command would fail as well, because of the
10 ms before the first character.
The window checks came after about 6,300 s. The run was stopped after 8,070 s, while the instruments' remaining data
still drained into the recording, so its recording and playback comparisons did not run.

A second run with ``+window_ms=2 +play_ms=6``, stopped after its window check, saw no playback character in the
6 ms after the start commands (0 windows, both ports fail) and no instrument waiting for credit, which agrees with
``rates``: while the streams scan, recording runs at full rate and playback starves.

``fill_channel`` and ``fill_all`` were run on d1ea6e8 with one build of the short test's geometry (``NOBUILD=1``
for the second). ``fill_channel`` gave 21 passed, 10 failed in 4.99 ms simulated and 123 to 176 s. Die 2's last page was
programmed, and die 0's page 7 of block 4, closed by the next flush, then waited for its program: STATE read
0x80C0A080 and DIES 0x00000001 to the end, block 5 of die 0 stayed erased, ingest 0 held the next ten sectors, and
the waiting page was programmed only once recording was disabled. ``fill_all`` gave 23 passed, 14 failed in 7.34 ms
and 185 to 272 s. It programmed 23 pages of 24 (368 sectors), and each port's recorded packets were the first it sent,
but the last page (die 1, block 4, page 7) waited for its program with STATE 0x80C02808 while the ingests filled,
held 15 sectors each and withheld credit, and it too was programmed only once recording was disabled. With the
manager's rule of :doc:`manager` for the last channel, ``fill_channel`` gives 31 passed, 0 failed (4.40 ms, 110 s)
and ``fill_all`` 37 passed, 0 failed (6.56 ms, 161 s), each with only its last page naming no next die. Both run in
CI beside ``cut`` on the short test's build.


Design failures
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Failure
     - Evidence
   * - A flush can close a page before the last sector that the record router is writing into it is counted, so
       that sector is programmed into the page buffer but not marked valid in the page map. It is lost although its
       ingest counted it as closed.
     - Short test on d9886fe with ``+debug_ops``: channel 2 page buffer slot 5 filled at 2,112.175 µs (port 5,
       its sector 6, closed by the flush), ``sector_done`` for slot 5 at 2,112.189 µs, then the program taken at
       2,112.256 µs with ``slot_valid`` 001F. Ingest 5 reports 7 sectors closed and the flash holds 6. On 07c7242
       channel 1 slot 8 (port 2) is done at 2,066.620 µs and its page programmed at 2,066.687 µs with 00FF. On
       984f66c port 2 loses its last 5 packets in the same way. On fb19709 (``scrub`` with ``+debug_ops``) channel 1
       slot 8 (port 2, its sector 5, closed by the flush) is filled at 2,838.810 µs, ``sector_done`` follows at
       2,838.823 µs and the program is taken at 2,838.890 µs with ``slot_valid`` 00FF. Every long run on fb19709
       loses the last sector of one port in this way.
   * - Playback starves while six instruments record at full rate. A stream scans the dies one at a time and each
       map read waits until the program running on its die has ended, so a scan of twelve dies takes about twelve
       program times before the first sector read. Both platform ports stay nearly idle for 11 ms, against the
       19 MB/s a port of the requirements. How the sector reads fare afterwards was not traced.
     - ``rates`` on fb19709: streams started at 7.21 ms, no playback character on port 6 or 7 from 7.4 ms to
       16.2 ms, 24 parts on stream 0 and 2 on stream 1 by 18.5 ms. With ``+debug_ops`` (``+phase_us=500``) the
       first operation after the start is channel 0's map read of die 0 block 4 page 0 at 7,824.78 µs, taken
       0.17 µs after die 0's program ended (done op 1 at 7,824.60 µs), then stream 1's read of the same page. Die 1
       is read only at 8,585.18 µs, right after its program ends, while the programs of dies 2 to 11 end in
       between (channel 1 die 2 at 7,945.22 µs, channel 2 die 4 at 8,044.33 µs and so on) with no read. In the same
       1.4 ms fifteen programs were taken and four map reads, no sector read.
   * - With both streams playing at maximum tPROG and tBERS, six instruments sending 1,000-byte packets are held
       back by withheld credit, which the specification rules out for packets of 3 bytes or more. The likely cause is
       that the streams' reads, which go ahead of the waiting program on a die, keep the page buffers from draining,
       but this was not traced.
     - ``playback`` on fb19709 (``+window_ms=20 +play_ms=45``): from 14.82 ms to 59.83 ms the instrument peers
       waited 2,976,231 characters for credit (55% of six ports), ERASES did not move, while ports 6 and 7 carried
       20.02 M characters a second from about 25 ms on.
   * - The stored-rate budget of :doc:`budgets` takes an end marker as a 10-bit character, so a packet of *L* bytes
       as (*L* + 1) × 50 ns. EOP and EEP are 4-bit control characters in ECSS-E-ST-50-12C, so the packet takes
       *L* × 50 + 20 ns and short packets arrive faster than budgeted. By the page's own arithmetic the bus share
       is then 113% at 3 bytes, 102% at 5 bytes and 99.5% at 6 bytes, so the shortest packet for the no-drop
       guarantee is 6 bytes, not 3.
     - ``rates`` on fb19709: 10,000 one-byte packets a port took 708 µs (14 bits each at 200 Mb/s, 700 µs), not
       the 1 ms that 10-bit end markers give. No credit was withheld in that phase, but it is shorter than the
       768 µs that an ingest holds, so it does not show that the recorder keeps up.
   * - The manager's start phase on a new flash takes about 1.5 ms on 8 blocks of 8 pages, nearly all of it marker
       reads that each wait for the first status poll 3,000 cycles after the page read, one read in flight a
       channel. This is not a functional fault, but it sets the length of the short test, and a full part takes
       49,152 such reads (about 1 s a channel).
     - ``+debug_ops``: marker reads (``OP_READ_MARKER``) on one channel 41 µs apart from 0.67 ms to 1.9 ms, the first
       recording page filled at 1.93 ms.
   * - ``playback_decoder`` did not elaborate in Icarus on 23a7d67 (``voted.bad[voted.read_slot]``, a variable
       index into a member of a voted structure), so the four-state run could not run there. It elaborates on
       b7b5b46 and later.
     - ``tb/top/four_state.sh`` on an archive of 23a7d67.

Testbench faults found and fixed
--------------------------------

The first result on 3cc18c6 blamed the design for faults that were partly the testbench's. These were fixed and are
listed so that older results can be read.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Effect
   * - The die model decoded a row as block × 128 + page whatever its pages a block, while the flash channel packs a
       reduced geometry as block × ``PAGES_PER_BLOCK`` + page, as :doc:`flash` states.
     - Every page-map read of block 1 and above on 8 pages a block was refused as outside the part, so the manager
       never finished its start phase. This, and not the sequencer, kept the recorder from programming a page.
   * - The page checker took bad-block table pages for recording pages.
     - Reserved-block and duplicate-sequence errors on every table page.
   * - The flash was taken as idle after 200 µs without a program or a busy die, but a page load keeps the bus busy
       for about 370 µs before its die turns busy, and the start phase has long gaps.
     - The flash was checked before the recording pages were written. The test now waits on the manager's STATE and
       DIES, the ingests' STATUS and the flash strobes.
   * - Characters beyond credit were sent whenever the peer's queue was empty, which is no credit error, and spoiled
       the peer's credit count.
     - A credit error appeared much later, when the ingest first withheld credit, as an unexpected disconnect and
       53 link resets. The error is now sent only with the peer's credit spent, while the ingest of that port is
       disabled through its own CONTROL. The manager's CONTROL bit 0 does not stop an ingest.
   * - The peer counted as sure the last character before its line fell silent, and after a port reset the
       characters in the codec's emptied receive buffer.
     - One byte short in a packet cut by a disconnect, against :doc:`spacewire` (a character is passed on only after
       the next parity has checked it).
   * - The die model moved FAIL into FAILC only when the next page ended, so while that page was in the array FAILC
       reported the page two back.
     - A failed page inside a cache chain was reported good to a sequencer that reads FAILC when RDY returns, which
       is how :doc:`flash` resolves it. This was the disagreement on FAIL and FAILC in the flash channel's unit
       test.
   * - The in-order comparison matched a possibly lost packet with nothing sure in it against any short EEP packet
       that followed it, and did not resynchronise after the sectors of a lost page.
     - False mismatches after a core reset and after a program failure.
   * - A sector of 1,022 or 1,023 bytes without the closed flag was an error, but :doc:`ingest` closes a sector as
       full once a prefix and one data byte no longer fit.
     - Page check errors in the long runs.
   * - The program failure was injected into the next program of die 5, which was a bad-block table page of the
       start phase.
     - No lost page reported. The failure is now injected once two recording pages are written.
   * - Around a core reset only packets sent in the last 2 ms or 3 ms were taken as possibly lost, but a packet
       can wait in its ingest through the whole start phase.
     - False losses on every port when the reset follows the start phase.
   * - The playback rejoin took a sector sequence that restarts at 0 for a sector played out of order.
     - False errors in a playback that crosses a core reset of the recording.
   * - The playback check waited at most 20 ms of simulated time, less than a long run's playback takes.
     - The last packets of two ports missing in ``program_fail``.
   * - The playback rejoin kept a first part at offset 0 when its sector sequence was 0, and after a discarded first
       part took the next sector's part as a new packet.
     - Neither is what :doc:`interface` prescribes. Only the second would have shown, as a false packet after a
       discarded packet of three sectors or more.
   * - An unpacked array of queues declared inside a task loses entries in Verilator 5.046 (a push to one element
       shows in another), and ``program_fail`` kept the failed page's sectors a port in such an array. They are
       now kept in one queue and filtered by port.
     - The first ``program_fail`` run on fb19709 compared every port's missing sectors against an empty set.
   * - ``program_fail`` and ``reset`` took only the number of lost pages, the gap count and a comparison that lets
       any packet sent before a reset be lost as proof of their findings.
     - A recorder that lost the wrong sectors at a program failure, or every packet sent before a core reset,
       would have passed. The runs now check the missing sectors against the failed page and the loss at a reset
       against a tail.

Not covered
-----------

A reset of the fast domain or of one flash channel alone, time-codes sent to the platform ports and their value in
the sector headers, the page-map chain (die of the next page) and housekeeping packets are not checked. Random raw
bit errors are off in every run, and only ``bch`` makes the decoders correct bits, with fixed patterns in two slots.
An uncorrectable sector in the top-level test is seen only with ``+sector_errors=17``. ``playback`` was run with
windows of 20 ms over 45 ms, not with the 100 ms window of the specification over a longer span (see `Long-run
results`_). Its windows start 1 ms after a port's first character, so the time a stream takes to deliver its first
character is not counted, and the 10 ms of fb19709 passed that check. ``+break=playback`` was not run.

Gate-level runs
---------------

Netlist simulation
~~~~~~~~~~~~~~~~~~

``tb/top/gate.sh`` synthesizes ``ssr_top`` with ``flow/synth_units.sh`` at 8 blocks of 8 pages a die
(``BLOCKS_PER_DIE`` and ``PAGES_PER_BLOCK``), because the manager's flash start phase on a full-size part would
scan 49,152 blocks a channel. The netlist is therefore that of the committed RTL at the geometry of the smoke test,
not the release netlist itself. The JSON netlist is written as Verilog by yosys after three changes that do not
alter its logic: the scope records are deleted, the trim, lock and global-reset parameters of ``EHXPLLL`` and
``ODDRX1F`` are dropped because the stand-ins have none, and every name is replaced by a short one except the four
nets that the testbench reads and the numbered cells of the fault campaign (``site_N``). With the hierarchical
names kept, Verilator took 24 minutes and wrote 1.4 GB of C++.

The netlist is built under ``tb/top/tb_ssr.sv`` with ``GATE_LEVEL`` defined, which removes the probes into the
design's hierarchy, and with ``tb/gate/gate_top.sv`` in place of ``ssr_top``. That module instantiates the netlist,
stops the run when the testbench asks for another geometry than the netlist's, and passes on ``clk_core``,
``rst_core``, ``dq_oe`` and ``dq_i``.

=====================================================  ==============================================================
Cells                                                  Model
=====================================================  ==============================================================
``LUT4``, ``CCU2C``, ``TRELLIS_FF``,                   installed yosys models, ``common_sim.vh`` and ``ccu2c_sim.vh``
``TRELLIS_DPR16X4``                                    under ``/usr/local/share/yosys/lattice``
``$_TBUF_``                                            installed ``/usr/local/share/yosys/simcells.v``
``EHXPLLL``, ``OSCG``, ``ODDRX1F``                     ``tb/sim_models/ecp5_cells.sv``
``DP16KD``                                             ``tb/gate/dp16kd.sv``
=====================================================  ==============================================================

The installed library holds ``DP16KD`` only as a black box. ``tb/gate/dp16kd.sv`` models the two configurations
that synthesis uses. Both have no output register, a chip-select decode of ``0b000`` on both ports and clock inputs
that are not inverted, and the word address is taken from the top bits of ``AD[13:0]`` as the ECP5 and ECP5-5G
Memory Usage Guide gives it for each port width.

===========  ==================================================  ============  ====================================
Words, bits  Ports                                               Word address  RAMs
===========  ==================================================  ============  ====================================
512 x 36     written through port A with byte enables on         ``AD[13:5]``  playback sector buffers, manager
             ``ADA[3:0]``, read through port B                                 tables, second page buffer bank
2,048 x 9    both ports read and write, the read returning the   ``AD[13:3]``  ingest buffers, first page buffer
             old word (``READBEFOREWRITE``)                                    bank, playback read-ahead banks
===========  ==================================================  ============  ====================================

The output latch of a port is cleared by its reset whether or not the port is enabled, synchronously or
asynchronously as ``RESETMODE`` gives it. A read of the word written in the same cycle returns the old word on
either port. Any other port width, output register mode, reset mode, chip-select decode, clock inversion or write
mode at 9 bits, and initial contents other than zero, stop the Verilator build at elaboration with a message that
names the parameters (``$fatal``, which ``tb/top/gate.sh`` turns into an error with ``-Werror-USERFATAL`` because
its other warnings do not stop the build). A write through port B at 36 bits, and a synchronous reset in the cycle
of a write on the same port at 9 bits, stop the run.

The C++ that Verilator writes for the netlist (355 MB for the netlist of f6c485b) is compiled without
optimization, because it takes hours at ``-Os``. The fault campaign's flip tasks and pin monitor
(``FAULT_CAMPAIGN``) are part of every build, so the smoke test and every campaign run share one binary, and a
build whose sources have not changed is skipped.

Smoke test
~~~~~~~~~~

``+test=smoke`` brings all eight links to Run, reads IDENTITY on port 6, enables recording, sends four packets of
1 to 200 bytes on each instrument port, flushes, waits until the recorder is idle, checks every programmed page and
each port's recorded packets, plays stream 0 from the oldest page and compares the rejoined packets. The model
checks of the short test close the run. ``tb/top/gate.sh`` passes when the run ends with ``N passed, 0 failed``,
and fails on a synthesis, netlist or build error, on a missing summary line and after four hours of wall time.

Fault campaign
~~~~~~~~~~~~~~

``tools/fault_campaign.py`` runs the smoke test on the same build, first without faults and then with single
flips. The fault-free run must pass the testbench's own checks, so that it stands for the reference model, and it
writes a signature of the pins every microsecond: every change of a SpaceWire output, the flash bus, the flash
strobes and controls, with its time, folded into 64 bits. A run with flips compares its signature at each
microsecond and stops at the first difference. The comparison is exact in time, so it is stricter than the
transaction-level comparison of the testbench.

Sites are taken from the JSON netlist by their place in the hierarchy, not by name.

=============================  ======================================================================================
Kind                           Rule
=============================  ======================================================================================
triplicated flop               under a ``tmr[k]`` level, or under a level whose index runs over exactly 0, 1 and 2
flop outside a lane            every other flop that no pin drives and that drives no pin; these are expected to lie
                               inside a code
unprotected I/O register       a flop outside a lane next to a pin or tristate buffer, and both registers of every
                               ``ODDRX1F``; listed and not flipped
block RAM bit                  a bit of the word array in ``DP16KD``, sampled per block over its 512 x 36 or
                               2,048 x 9 words as its port widths give them; a block of any other width stops the
                               campaign
distributed RAM bit            a bit of ``TRELLIS_DPR16X4``, sampled per cell
=============================  ======================================================================================

A flip inverts the stored value of one flop or memory bit at a chosen time (``fault_flip`` in the generated
``fault_sites.svh``). Each run takes its flips from a schedule between 5% and 85% of the fault-free run, at evenly
spread slots with a random offset. The next flip in the same three lanes waits 0.5 µs (several periods of the
25 MHz clock), the next in the same word register outside a lane 20 µs, and each memory word is flipped at most
once a run, so that a vote or a code never meets two wrong bits. The selected sites are divided among runs that
run side by side.

A run whose pins differ is narrowed down to its site: the last flip before the difference is run alone, and if
that does not reproduce it, the flips before the difference are halved until one remains, which must reproduce it
alone. The run is then repeated without that site. ``build/gate3/fault/report.txt`` gives the sites of each kind by
unit (by RAM for block RAM), how many were flipped and how many were covered by a run that ended without a
difference, and every site whose flip reached the pins. The campaign fails when a site reaches the pins, when a
difference cannot be narrowed to one site and when a run ends without the monitor's closing line.

============================================================  =====================================================
Command                                                       Runs
============================================================  =====================================================
``tb/top/gate.sh``                                            synthesis, netlist, build and the smoke test
``python3 tools/fault_campaign.py``                           every protected flop, 24 bits in every block RAM and
                                                              2 in every distributed RAM, over the whole smoke
                                                              test in four runs
``python3 tools/fault_campaign.py --small``                   300 flops, 1 bit in every block RAM and in 40
                                                              distributed RAMs, over the first 0.4 ms
``python3 tools/fault_campaign.py --small --plant io``        as ``--small`` with one flash CLE pin register added,
                                                              which must be caught
============================================================  =====================================================

Results
~~~~~~~

The netlist is that of f6c485b at 8 blocks of 8 pages a die, with the testbench of the same commit. It holds
92,838 ``LUT4``, 5,033 ``CCU2C``, 35,636 ``TRELLIS_FF``, 162 ``DP16KD`` (144 of 2,048 x 9 and 18 of 512 x 36),
1,521 ``TRELLIS_DPR16X4`` and 28 ``ODDRX1F``. The earlier netlist of a7fd358, built from 512 x 36 blocks only,
held 158,212 ``LUT4``, 7,205 ``CCU2C``, 45,168 ``TRELLIS_FF``, 162 ``DP16KD`` and 1,206 ``TRELLIS_DPR16X4``.

===================================  =====================================  =====================================
Step                                 f6c485b (15 cores, load 10 to 50)      a7fd358 (15 cores, load 30 to 100)
===================================  =====================================  =====================================
synthesis, ``flow/synth_units.sh``   4 min 16 s at ``-j 12``                11 min 17 s at ``-j 4``
site numbering and netlist           41 s                                   1.5 min
Verilator, short names               13.5 min, 355 MB of C++ in 608 files   25 min, 0.9 GB of C++
Verilator, hierarchical names kept   not run                                24 min, 1.4 GB of C++ (stopped)
C++ at ``-O0``                       4.4 min at 14 jobs                     8 min at a load of 30, 55 min at a
                                                                            load of 100, at 4 jobs
C++ at ``-Os``, 4 jobs               not run                                1.5 min of CPU a file for 656 files
                                                                            (stopped)
===================================  =====================================  =====================================

On the netlist of f6c485b the build with the pin monitor and the flip tasks simulates at 123 ns a second while the
links start, and more slowly once they carry traffic (89 µs in about 23 minutes). The smoke test takes 2.666 ms
and ends with ``24 passed, 0 failed`` on the RTL of f6c485b, in 143 s, so on the netlist it would take about six
hours. ``tb/top/gate.sh`` was run with a time-out of 2,500 s (``GATE_TIMEOUT=2500``) and failed for want of its
summary line. Up to the time-out its log equals the RTL log line for line, with the same times: all eight links
in Run at 54 µs, IDENTITY read on port 6 at 56 µs, recording enabled at 58 µs and the flush command accepted at
89 µs. These checks pass through the codecs, the command unit and the platform transmitter, whose sector buffer is
a pair of 512 x 36 blocks. The instruments' packets are sent into the ingest buffers of 2,048 x 9 blocks after
58 µs, but the next check of the test, which compares the programmed pages, comes at 2.159 ms, so the run shows
nothing yet of the 2,048 x 9 banks.

On the netlist of a7fd358, which held 512 x 36 blocks only, the smoke test ended with ``22 passed, 2 failed`` after
3.0 ms of simulated time, in 84 minutes of wall time and 50.5 minutes of CPU (0.9 µs a second). It ran on a build
made by hand with the options of ``tb/top/gate.sh`` but without the pin monitor and flip tasks. The same test on
the RTL of a7fd358 gives the same result in 157 s, and its log equals the netlist's line for line, including the
times of every check and the counters and registers that the failure diagnostics print. All eight links reach Run,
IDENTITY is read, one page with the sectors of ports 0 to 4 is programmed and decodes, the bad-block tables name
the factory bad blocks, ports 0 to 4 record their four packets and play back the three that follow the discarded
first part, and no protocol, timing or contention violation is seen. Port 5 records nothing: its ingest reports one
sector closed, and the flash holds none. This is the flush loss listed under design failures above, and both
failures are this one loss (record check and playback check of port 5).

The fault campaign's netlist of f6c485b has the following sites.

===========================  ==================  ==========
Kind                         Unit                Sites
===========================  ==================  ==========
triplicated flop             flash_channel       5,796
triplicated flop             spw_codec           5,694
triplicated flop             ingest              4,896
triplicated flop             manager             1,773
triplicated flop             playback_decoder    1,224
triplicated flop             platform_tx         822
triplicated flop             command_unit        792
triplicated flop             clock_reset         99
triplicated flop             playback_router     63
triplicated flop             record_router       45
flop outside a lane          playback_decoder    5,662
flop outside a lane          flash_channel       3,954
flop outside a lane          ingest              3,468
flop outside a lane          manager             506
flop outside a lane          platform_tx         436
flop outside a lane          playback_router     208
flop outside a lane          record_router       72
unprotected I/O register     ssr_top             182
block RAM bit                162 blocks          2,985,984
distributed RAM bit          1,521 cells         97,344
===========================  ==================  ==========

The unprotected I/O registers are the 56 registers of the 28 ``ODDRX1F`` and 126 flops beside the flash pins
(``dq_o``, ``dq_oe``, ``cle``, ``ale``, ``ce_n`` and ``dq_i`` of each channel, one register on every other flash
pin in ``ssr_top``), which :doc:`protection` does not list yet. The 48 capture flops of the SpaceWire receivers
take their data from the pins but are triplicated and counted as such.

The build with the pin monitor and the flip tasks simulated at 54 ns a second on the netlist of a7fd358, 16 times
slower than the build without them, and at 123 ns a second on that of f6c485b (30 µs in 243 s). The cause has not
been found. A full campaign (the 2.7 ms smoke test, once without faults and in four runs with them) would take
about six hours a run at that speed, and the small mode over its 0.4 ms about 55 minutes a run, so neither has
been run, and almost none of the sites above has been covered.

The small mode was run with shorter windows on f6c485b. Over 0.03 ms (``--small --window-ms 0.03``) the
fault-free run took 243 s and the campaign stopped before its run with flips, with ``21 flips fall after 95% of
the run, too close to its end to be seen``: the waits between two flips in one register do not fit its 502 flips
into 24 µs, and a window of about 0.12 ms is the shortest that fits them. Over 0.12 ms
(``--small --window-ms 0.12``) the fault-free run had passed 89 µs but not 120 µs after 33 minutes and was
stopped, and the campaign ended with ``fault campaign: FAIL: fault-free run failed``, so it has no result on this
netlist. Its site list (``sites.tsv``) samples the 2,048 x 9 blocks over words 5 to 2,043 and bits 0 to 8, and
the 512 x 36 blocks over their 512 words and 36 bits.

On a7fd358 the comparison was seen to fail with the campaign build and a fault-free trace: a single flip of the
command-latch pin register of flash channel 1 (``flash[1].cle_q``) at 30 µs gives ``FAULT pins differ at 31000 ns``.
Fifty flips of protected sites, one every microsecond from 5 µs to 54.5 µs (30 triplicated flops, 15 of them in
the codecs, 10 flops outside the lanes from ten different registers and 10 block RAM bits in eight RAMs), give no
difference up to 60.5 µs, and the closing signature equals the fault-free one. The schedules and sites of both
runs were written by hand from the campaign's site list, not by the tool. In the first 60.5 µs the links start and
the first command is answered, so the data paths have carried little traffic when those sites are flipped.
